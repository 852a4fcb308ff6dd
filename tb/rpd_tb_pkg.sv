// ============================================================================
// rpd_tb_pkg.sv : testbench types and voting arithmetic
// ============================================================================

`timescale 1ns / 1ps

package rpd_tb_pkg;

  // Every function below but frame_outcome carries no_inline_task. The
  // simulator otherwise inlines each call, which grew the compiled bench past
  // what the C++ compiler builds in reasonable time.

  // ==========================================================================
  // Configuration sets
  // ==========================================================================

  // Node 0 registers 0x01 to 0x09
  typedef logic [9:1][31:0] config_set_t;

  localparam int REG_ID               = 'h00;
  localparam int REG_CONTROL          = 'h01;
  localparam int REG_MIN_COUNT        = 'h02;
  localparam int REG_ROW_WINDOW       = 'h03;
  localparam int REG_COLUMN_WINDOW    = 'h04;
  localparam int REG_DISPARITY_WINDOW = 'h05;
  localparam int REG_CENTER           = 'h06;
  localparam int REG_PITCH_SLOPE      = 'h07;
  localparam int REG_ROLL_SLOPE       = 'h08;
  localparam int REG_HEIGHT           = 'h09;
  localparam int REG_COMMIT           = 'h0F;
  localparam int REG_STATUS           = 'h10;
  localparam int REG_FRAME_COUNT      = 'h11;
  localparam int REG_NO_PLANE_COUNT   = 'h12;
  localparam int REG_RESULT_HIGH      = 'h13;
  localparam int REG_RESULT_LOW       = 'h14;

  localparam int REG_PART_ID          = 'h00;
  localparam int REG_VOTE_COUNT       = 'h10;
  localparam int REG_REPLAY_COUNT     = 'h11;
  localparam int REG_RANGE_COUNT      = 'h12;

  localparam logic [31:0] PART_ID_BASE = 32'h5250_0100;
  localparam logic [31:0] TOP_ID_BASE  = 32'h5250_0001;

  function automatic config_set_t default_set();
    /*verilator no_inline_task*/
    config_set_t set;
    set[REG_CONTROL]          = 32'h0000_0431;
    set[REG_MIN_COUNT]        = 32'h0000_0008;
    set[REG_ROW_WINDOW]       = 32'h03FF_0000;
    set[REG_COLUMN_WINDOW]    = 32'h07FF_0000;
    set[REG_DISPARITY_WINDOW] = 32'h07FF_0001;
    set[REG_CENTER]           = 32'h0400_0200;
    set[REG_PITCH_SLOPE]      = 32'h0008_0080;
    set[REG_ROLL_SLOPE]       = 32'h0002_0FF8;
    set[REG_HEIGHT]           = 32'h0000_0008;
    return set;
  endfunction

  // Implemented register bits
  function automatic logic [31:0] register_mask(int address);
    /*verilator no_inline_task*/
    case (address)
      REG_CONTROL:          return 32'h0000_0F71;
      REG_MIN_COUNT:        return 32'h0000_FFFF;
      REG_ROW_WINDOW:       return 32'h03FF_03FF;
      REG_COLUMN_WINDOW:    return 32'h07FF_07FF;
      REG_DISPARITY_WINDOW: return 32'h07FF_07FF;
      REG_CENTER:           return 32'h07FF_03FF;
      REG_PITCH_SLOPE:      return 32'h0FFF_0FFF;
      REG_ROLL_SLOPE:       return 32'h0FFF_0FFF;
      REG_HEIGHT:           return 32'hFFFF_000F;
      default:              return 32'h0000_0000;
    endcase
  endfunction

  function automatic config_set_t masked_set(config_set_t set);
    /*verilator no_inline_task*/
    config_set_t result;
    for (int address = 1; address <= 9; address++)
      result[address] = set[address] & register_mask(address);
    return result;
  endfunction

  // ==========================================================================
  // Decoded fields
  // ==========================================================================

  typedef struct {
    int track_enable;
    int filter_shift;
    int lost_limit;
    int min_count;
    int row_min;
    int row_max;
    int col_min;
    int col_max;
    int disp_min;
    int disp_max;
    int row_center;
    int col_center;
    int pitch_base;
    int pitch_step;
    int roll_base;
    int roll_step;
    int height_shift;
    int height_base;
  } config_fields_t;

  function automatic int signed12(logic [11:0] value);
    /*verilator no_inline_task*/
    return int'($signed(value));
  endfunction

  function automatic config_fields_t decode_set(config_set_t set);
    /*verilator no_inline_task*/
    config_fields_t fields;
    fields.track_enable = int'(set[REG_CONTROL][0]);
    fields.filter_shift = int'(set[REG_CONTROL][6:4]);
    fields.lost_limit   = int'(set[REG_CONTROL][11:8]);
    fields.min_count    = int'(set[REG_MIN_COUNT][15:0]);
    fields.row_min      = int'(set[REG_ROW_WINDOW][9:0]);
    fields.row_max      = int'(set[REG_ROW_WINDOW][25:16]);
    fields.col_min      = int'(set[REG_COLUMN_WINDOW][10:0]);
    fields.col_max      = int'(set[REG_COLUMN_WINDOW][26:16]);
    fields.disp_min     = int'(set[REG_DISPARITY_WINDOW][10:0]);
    fields.disp_max     = int'(set[REG_DISPARITY_WINDOW][26:16]);
    fields.row_center   = int'(set[REG_CENTER][9:0]);
    fields.col_center   = int'(set[REG_CENTER][26:16]);
    fields.pitch_base   = signed12(set[REG_PITCH_SLOPE][11:0]);
    fields.pitch_step   = signed12(set[REG_PITCH_SLOPE][27:16]);
    fields.roll_base    = signed12(set[REG_ROLL_SLOPE][11:0]);
    fields.roll_step    = signed12(set[REG_ROLL_SLOPE][27:16]);
    fields.height_shift = int'(set[REG_HEIGHT][3:0]);
    fields.height_base  = int'($signed(set[REG_HEIGHT][31:16]));
    return fields;
  endfunction

  // ==========================================================================
  // Samples and heights
  // ==========================================================================

  function automatic int sample_col(logic [31:0] sample);
    /*verilator no_inline_task*/
    return int'(sample[31:21]);
  endfunction

  function automatic int sample_row(logic [31:0] sample);
    /*verilator no_inline_task*/
    return int'(sample[20:11]);
  endfunction

  function automatic int sample_disp(logic [31:0] sample);
    /*verilator no_inline_task*/
    return int'(sample[10:0]);
  endfunction

  function automatic logic [31:0] make_sample(int col, int row, int disp);
    /*verilator no_inline_task*/
    logic [31:0] sample;
    sample[31:21] = col[10:0];
    sample[20:11] = row[9:0];
    sample[10:0]  = disp[10:0];
    return sample;
  endfunction

  function automatic bit sample_voted(config_fields_t fields, logic [31:0] sample);
    /*verilator no_inline_task*/
    int row;
    int col;
    int disp;
    row  = sample_row(sample);
    col  = sample_col(sample);
    disp = sample_disp(sample);
    return disp != 0
        && row  >= fields.row_min  && row  <= fields.row_max
        && col  >= fields.col_min  && col  <= fields.col_max
        && disp >= fields.disp_min && disp <= fields.disp_max;
  endfunction

  function automatic longint sat12(longint value);
    /*verilator no_inline_task*/
    if (value > 2047)
      return 2047;
    if (value < -2048)
      return -2048;
    return value;
  endfunction

  function automatic longint height_of(config_fields_t fields, int pitch, int roll, logic [31:0] sample);
    /*verilator no_inline_task*/
    longint dy;
    longint dx;
    longint slope_pitch;
    longint slope_roll;
    longint term;
    dy          = longint'(sample_row(sample)) - longint'(fields.row_center);
    dx          = longint'(sample_col(sample)) - longint'(fields.col_center);
    slope_pitch = sat12(longint'(fields.pitch_base) + pitch * fields.pitch_step);
    slope_roll  = sat12(longint'(fields.roll_base) + roll * fields.roll_step);
    term        = longint'(sample_disp(sample)) * 256 - slope_pitch * dy - slope_roll * dx;
    return (term >>> fields.height_shift) - longint'(fields.height_base);
  endfunction

  function automatic int bank_of(int roll, int height);
    /*verilator no_inline_task*/
    return ((roll & 3) + ((height >> 3) & 3)) & 3;
  endfunction

  function automatic int bin_index(int pitch, int roll, int height);
    /*verilator no_inline_task*/
    return pitch * 512 + roll * 64 + height;
  endfunction

  // ==========================================================================
  // Tracker
  // ==========================================================================

  typedef struct {
    bit tracked;
    int pitch_estimate;
    int roll_estimate;
    int height_estimate;
    int lost_count;
    int frame_number;
  } tracker_t;

  function automatic tracker_t tracker_reset();
    /*verilator no_inline_task*/
    tracker_t tracker;
    tracker.tracked         = 0;
    tracker.pitch_estimate  = 0;
    tracker.roll_estimate   = 0;
    tracker.height_estimate = 0;
    tracker.lost_count      = 0;
    tracker.frame_number    = 0;
    return tracker;
  endfunction

  function automatic int pitch_start_of(tracker_t tracker);
    /*verilator no_inline_task*/
    int start;
    start = ((tracker.pitch_estimate + 128) >> 8) - 3;
    if (start < 0)
      start = 0;
    if (start > 24)
      start = 24;
    return start;
  endfunction

  // Voted pitch bins
  function automatic int window_first(tracker_t tracker);
    /*verilator no_inline_task*/
    return tracker.tracked ? pitch_start_of(tracker) : 0;
  endfunction

  function automatic int window_last(tracker_t tracker);
    /*verilator no_inline_task*/
    return tracker.tracked ? pitch_start_of(tracker) + 7 : 31;
  endfunction

  // Resync result
  localparam logic [63:0] RESYNC_RESULT = 64'h2000_0000_0000_0000;

  // Tracker update
  function automatic tracker_t tracker_next(tracker_t tracker, config_set_t set, logic [63:0] result);
    /*verilator no_inline_task*/
    config_fields_t fields;
    int             limit;
    fields = decode_set(set);
    limit  = fields.lost_limit == 0 ? 1 : fields.lost_limit;
    if (result[61]) begin
      tracker              = tracker_reset();
      tracker.frame_number = 1;
      return tracker;
    end
    if (result[63]) begin
      tracker.height_estimate = int'(result[55:42]);
      tracker.pitch_estimate  = int'(result[41:29]);
      tracker.roll_estimate   = int'(result[28:18]);
      tracker.tracked         = fields.track_enable != 0;
      tracker.lost_count      = 0;
    end else if (tracker.tracked) begin
      tracker.lost_count++;
      if (tracker.lost_count >= limit) begin
        tracker.tracked    = 0;
        tracker.lost_count = 0;
      end
    end
    tracker.frame_number++;
    return tracker;
  endfunction

  // ==========================================================================
  // Candidates and bank conflicts
  // ==========================================================================

  typedef struct packed {
    logic [3:0][31:0] votes;
    logic [3:0][31:0] ranges;
  } vote_totals_t;

  // Candidates per partition
  function automatic vote_totals_t add_sample_votes(vote_totals_t totals, config_fields_t fields,
                                                    tracker_t tracker, logic [31:0] sample);
    /*verilator no_inline_task*/
    longint height;
    if (!sample_voted(fields, sample))
      return totals;
    for (int pitch = window_first(tracker); pitch <= window_last(tracker); pitch++)
      for (int roll = 0; roll < 8; roll++) begin
        height = height_of(fields, pitch, roll, sample);
        if (height >= 0 && height <= 63)
          totals.votes[pitch % 4]++;
        else
          totals.ranges[pitch % 4]++;
      end
    return totals;
  endfunction

  // A sample is conflict-free when no two votes of one lane cycle meet on a
  // bank in any partition.
  function automatic bit sample_conflict_free(config_fields_t fields, tracker_t tracker,
                                              logic [31:0] sample, int lanes);
    /*verilator no_inline_task*/
    int     candidate_pitch [64];
    int     candidate_roll [64];
    int     count;
    int     index;
    bit     [3:0] used;
    longint height;
    if (!sample_voted(fields, sample))
      return 0;
    for (int part = 0; part < 4; part++) begin
      count = 0;
      for (int pitch = window_first(tracker); pitch <= window_last(tracker); pitch++)
        if (pitch % 4 == part)
          for (int roll = 0; roll < 8; roll++) begin
            candidate_pitch[count] = pitch;
            candidate_roll[count]  = roll;
            count++;
          end
      for (int cycle = 0; cycle * lanes < count; cycle++) begin
        used = '0;
        for (int lane = 0; lane < lanes; lane++) begin
          index = cycle * lanes + lane;
          if (index < count) begin
            height = height_of(fields, candidate_pitch[index], candidate_roll[index], sample);
            if (height >= 0 && height <= 63) begin
              if (used[bank_of(candidate_roll[index], int'(height))])
                return 0;
              used[bank_of(candidate_roll[index], int'(height))] = 1;
            end
          end
        end
      end
    end
    return 1;
  endfunction

  // ==========================================================================
  // Frame outcome
  // ==========================================================================

  typedef struct packed {
    logic [63:0]  result;
    vote_totals_t totals;
  } frame_outcome_t;

  int unsigned accumulator [16384];

  function automatic longint quotient_of(longint numerator, longint divisor);
    /*verilator no_inline_task*/
    if (numerator >= 0)
      return (numerator * 256) / divisor;
    return -(((-numerator) * 256) / divisor);
  endfunction

  // Frame model
  function automatic frame_outcome_t frame_outcome(tracker_t tracker, config_set_t set,
                                                   logic [31:0] samples [$]);
    frame_outcome_t outcome;
    config_fields_t fields;
    longint         height;
    int             index;
    int             peak_index;
    int unsigned    peak_count;
    int             minimum;
    int             first;
    int             last;
    int             peak_pitch;
    int             peak_roll;
    int             peak_height;
    int             pitch;
    int             roll;
    longint         weight;
    longint         sum;
    longint         sum_pitch;
    longint         sum_roll;
    longint         sum_height;
    longint         pitch_measured;
    longint         roll_measured;
    longint         height_measured;
    int             pitch_estimate;
    int             roll_estimate;
    int             height_estimate;
    bit             plane;

    fields  = decode_set(set);
    outcome = '0;
    first   = window_first(tracker);
    last    = window_last(tracker);
    foreach (accumulator[i])
      accumulator[i] = 0;

    // Voting
    foreach (samples[i]) begin
      outcome.totals = add_sample_votes(outcome.totals, fields, tracker, samples[i]);
      if (sample_voted(fields, samples[i]))
        for (pitch = first; pitch <= last; pitch++)
          for (roll = 0; roll < 8; roll++) begin
            height = height_of(fields, pitch, roll, samples[i]);
            if (height >= 0 && height <= 63) begin
              index = bin_index(pitch, roll, int'(height));
              if (accumulator[index] < 65535)
                accumulator[index]++;
            end
          end
    end

    // Peak, lowest index among equal counts
    peak_index = 0;
    peak_count = accumulator[0];
    for (index = 1; index < 16384; index++)
      if (accumulator[index] > peak_count) begin
        peak_index = index;
        peak_count = accumulator[index];
      end
    minimum = fields.min_count == 0 ? 1 : fields.min_count;
    plane   = peak_count >= minimum;

    // Neighborhood fit and filter
    pitch_estimate  = tracker.pitch_estimate;
    roll_estimate   = tracker.roll_estimate;
    height_estimate = tracker.height_estimate;
    if (plane) begin
      peak_pitch  = peak_index / 512;
      peak_roll   = (peak_index / 64) % 8;
      peak_height = peak_index % 64;
      sum         = 0;
      sum_pitch   = 0;
      sum_roll    = 0;
      sum_height  = 0;
      for (int a = -1; a <= 1; a++)
        for (int b = -1; b <= 1; b++)
          for (int c = -1; c <= 1; c++) begin
            pitch  = peak_pitch + a;
            roll   = peak_roll + b;
            weight = 0;
            if (pitch >= first && pitch <= last && roll >= 0 && roll <= 7
                && peak_height + c >= 0 && peak_height + c <= 63)
              weight = longint'(accumulator[bin_index(pitch, roll, peak_height + c)]);
            sum        += weight;
            sum_pitch  += weight * a;
            sum_roll   += weight * b;
            sum_height += weight * c;
          end
      pitch_measured  = peak_pitch * 256 + quotient_of(sum_pitch, sum);
      roll_measured   = peak_roll * 256 + quotient_of(sum_roll, sum);
      height_measured = peak_height * 256 + quotient_of(sum_height, sum);
      if (!tracker.tracked) begin
        pitch_estimate  = int'(pitch_measured);
        roll_estimate   = int'(roll_measured);
        height_estimate = int'(height_measured);
      end else begin
        pitch_estimate  += int'((pitch_measured - longint'(pitch_estimate)) >>> fields.filter_shift);
        roll_estimate   += int'((roll_measured - longint'(roll_estimate)) >>> fields.filter_shift);
        height_estimate += int'((height_measured - longint'(height_estimate)) >>> fields.filter_shift);
      end
    end

    // Result word
    outcome.result[63]    = plane;
    outcome.result[62]    = tracker.tracked;
    outcome.result[61]    = 1'b0;
    outcome.result[60:56] = tracker.frame_number[4:0];
    outcome.result[55:42] = height_estimate[13:0];
    outcome.result[41:29] = pitch_estimate[12:0];
    outcome.result[28:18] = roll_estimate[10:0];
    outcome.result[17:16] = 2'b00;
    outcome.result[15:0]  = peak_count[15:0];
    return outcome;
  endfunction

  // ==========================================================================
  // Directed samples and sets
  // ==========================================================================

  function automatic void shuffle_samples(ref logic [31:0] samples [$]);
    /*verilator no_inline_task*/
    logic [31:0] swap;
    int          other;
    for (int i = samples.size() - 1; i > 0; i--) begin
      other          = $urandom_range(i, 0);
      swap           = samples[i];
      samples[i]     = samples[other];
      samples[other] = swap;
    end
  endfunction

  // With zero slopes every sample votes height disp - height_base in every
  // bin, and the windows choose which sample groups count.
  function automatic config_set_t window_set(int second);
    /*verilator no_inline_task*/
    config_set_t set;
    set = default_set();
    set[REG_PITCH_SLOPE] = 32'h0000_0000;
    set[REG_ROLL_SLOPE]  = 32'h0000_0000;
    if (second == 0) begin
      set[REG_MIN_COUNT]        = 32'd11;
      set[REG_ROW_WINDOW]       = {16'd511, 16'd0};
      set[REG_COLUMN_WINDOW]    = {16'd1023, 16'd0};
      set[REG_DISPARITY_WINDOW] = {16'd2047, 16'd1};
      set[REG_HEIGHT]           = 32'h0000_0008;
    end else begin
      set[REG_MIN_COUNT]        = 32'd12;
      set[REG_ROW_WINDOW]       = {16'd1023, 16'd256};
      set[REG_COLUMN_WINDOW]    = {16'd2047, 16'd512};
      set[REG_DISPARITY_WINDOW] = {16'd2047, 16'd16};
      set[REG_HEIGHT]           = 32'h0003_0008;
    end
    return set;
  endfunction

  // Group sizes give a different peak count for each mix of the two sets'
  // row and column windows (11, 21, 14, 18). With the defaults only the
  // center group is in range (9).
  function automatic void window_frame(ref logic [31:0] samples [$]);
    /*verilator no_inline_task*/
    samples.delete();
    repeat (1)  samples.push_back(make_sample(200, 100, 24));
    repeat (10) samples.push_back(make_sample(700, 400, 24));
    repeat (2)  samples.push_back(make_sample(1500, 800, 24));
    repeat (4)  samples.push_back(make_sample(1500, 100, 24));
    repeat (8)  samples.push_back(make_sample(200, 800, 24));
    repeat (9)  samples.push_back(make_sample(1024, 512, 24));
  endfunction

  // Pitch slope g and roll slope 4r, with rows and columns on multiples of
  // 256 from the center, give height = disp + g * m + 4 * r * k exactly.
  function automatic config_set_t geometry_set(bit track_enable);
    /*verilator no_inline_task*/
    config_set_t set;
    set = default_set();
    set[REG_CONTROL][0]  = track_enable;
    set[REG_PITCH_SLOPE] = 32'h0001_0000;
    set[REG_ROLL_SLOPE]  = 32'h0004_0000;
    set[REG_MIN_COUNT]   = 32'd4;
    return set;
  endfunction

  function automatic logic [31:0] geometry_sample(int m, int k, int height);
    /*verilator no_inline_task*/
    return make_sample(1024 - 256 * k, 512 - 256 * m, height);
  endfunction

  typedef enum int {
    FLAT,          // one position: every counter of the window gets each sample
    HALVES,        // heights 20 and 21 in turn: one word, both halves
    BEHIND_REPLAY, // flat samples behind samples with two conflicts a cycle
    ONE_BANK,      // height disp - 8r: a lane cycle's votes all in one bank
    STRADDLE       // height disp + 4r across a multiple of 8, mixed with flat
  } pattern_t;

  // Flat samples vote height 5 or 20, so that the contested word is the peak
  // or lies next to it. Heights 32 to 63 of one-bank samples reach every bank.
  function automatic logic [31:0] pattern_sample(pattern_t pattern, int i, int m);
    /*verilator no_inline_task*/
    case (pattern)
      FLAT:          return geometry_sample(m, 0, 20);
      HALVES:        return geometry_sample(m, 0, 20 + i % 2);
      BEHIND_REPLAY: return $urandom_range(1, 0) == 1 ? geometry_sample(m, 0, 5)
                                                      : geometry_sample(m, 2, $urandom_range(7, 1));
      ONE_BANK:      return geometry_sample(m, -2, $urandom_range(63, 32));
      default:       return $urandom_range(1, 0) == 1 ? geometry_sample(m, 0, 20)
                                                      : geometry_sample(m, 1, $urandom_range(23, 16));
    endcase
  endfunction

  // Pitch slope 64 * (g - g0), so that samples on row 256 vote pitch g0
  // alone, in acquisition
  function automatic config_set_t placement_set(int pitch);
    /*verilator no_inline_task*/
    config_set_t set;
    set = geometry_set(0);
    set[REG_PITCH_SLOPE] = {4'h0, 12'd64, 4'h0, 12'(-64 * pitch)};
    return set;
  endfunction

  // Pitch slope 128 * g, with rows at the center row + 256, so that a sample
  // votes pitch bin g alone when its disparity carries 128 * g
  function automatic config_set_t packing_set();
    /*verilator no_inline_task*/
    config_set_t set;
    set = geometry_set(0);
    set[REG_PITCH_SLOPE] = {4'h0, 12'd128, 4'h0, 12'd0};
    return set;
  endfunction

  // The packing slopes in tracked mode, where a sample takes four cycles
  function automatic config_set_t forwarding_set();
    /*verilator no_inline_task*/
    config_set_t set;
    set = packing_set();
    set[REG_CONTROL][0] = 1'b1;
    return set;
  endfunction

  // Height height + step * r at roll r, in pitch bin g alone
  function automatic logic [31:0] packing_sample(int pitch, int step, int height);
    /*verilator no_inline_task*/
    return make_sample(1024 - 64 * step, 768, height + 128 * pitch);
  endfunction

  // Result fields for messages
  function automatic string result_text(logic [63:0] result);
    /*verilator no_inline_task*/
    return $sformatf("%h (plane %0d tracked %0d resync %0d frame %0d height %0d pitch %0d roll %0d count %0d)",
                     result, result[63], result[62], result[61], result[60:56], result[55:42],
                     result[41:29], result[28:18], result[15:0]);
  endfunction

endpackage
