// ============================================================================
// rpd_tb_pkg.sv : testbench types and voting arithmetic
// ============================================================================

`timescale 1ns / 1ps

package rpd_tb_pkg;

  // ==========================================================================
  // Configuration sets
  // ==========================================================================

  // Node 0 registers 0x01 to 0x09, indexed by address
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

  // Implemented bits of each register; the others read as 0
  function automatic logic [31:0] register_mask(int address);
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
    return int'($signed(value));
  endfunction

  function automatic config_fields_t decode_set(config_set_t set);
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
    return int'(sample[31:21]);
  endfunction

  function automatic int sample_row(logic [31:0] sample);
    return int'(sample[20:11]);
  endfunction

  function automatic int sample_disp(logic [31:0] sample);
    return int'(sample[10:0]);
  endfunction

  function automatic logic [31:0] make_sample(int col, int row, int disp);
    logic [31:0] sample;
    sample[31:21] = col[10:0];
    sample[20:11] = row[9:0];
    sample[10:0]  = disp[10:0];
    return sample;
  endfunction

  function automatic bit sample_voted(config_fields_t fields, logic [31:0] sample);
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
    if (value > 2047)
      return 2047;
    if (value < -2048)
      return -2048;
    return value;
  endfunction

  function automatic longint height_of(config_fields_t fields, int pitch, int roll, logic [31:0] sample);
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
    return ((roll & 3) + ((height >> 3) & 3)) & 3;
  endfunction

  function automatic int bin_index(int pitch, int roll, int height);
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
    int start;
    start = ((tracker.pitch_estimate + 128) >> 8) - 3;
    if (start < 0)
      start = 0;
    if (start > 24)
      start = 24;
    return start;
  endfunction

  // Pitch bins voted in the frame that follows this tracker state
  function automatic int window_first(tracker_t tracker);
    return tracker.tracked ? pitch_start_of(tracker) : 0;
  endfunction

  function automatic int window_last(tracker_t tracker);
    return tracker.tracked ? pitch_start_of(tracker) + 7 : 31;
  endfunction

  // Result of the frame discarded after a reset
  localparam logic [63:0] RESYNC_RESULT = 64'h2000_0000_0000_0000;

  function automatic bit result_plane(logic [63:0] result);
    return result[63];
  endfunction

  // State after a frame, from its result and the set it was voted with
  function automatic tracker_t tracker_next(tracker_t tracker, config_set_t set, logic [63:0] result);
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

  // Adds one sample's in-range and out-of-range candidates per partition
  function automatic vote_totals_t add_sample_votes(vote_totals_t totals, config_fields_t fields,
                                                    tracker_t tracker, logic [31:0] sample);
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

  // True when no two votes of one lane cycle meet on a bank in any partition
  function automatic bit sample_conflict_free(config_fields_t fields, tracker_t tracker,
                                              logic [31:0] sample, int lanes);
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
    if (numerator >= 0)
      return (numerator * 256) / divisor;
    return -(((-numerator) * 256) / divisor);
  endfunction

  // Votes one frame's samples and returns its result and vote totals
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
              weight = accumulator[bin_index(pitch, roll, peak_height + c)];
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
        pitch_estimate  += int'((pitch_measured - pitch_estimate) >>> fields.filter_shift);
        roll_estimate   += int'((roll_measured - roll_estimate) >>> fields.filter_shift);
        height_estimate += int'((height_measured - height_estimate) >>> fields.filter_shift);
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

  // Readable form of a result for failure messages
  function automatic string result_text(logic [63:0] result);
    return $sformatf("%h (plane %0d tracked %0d resync %0d frame %0d height %0d pitch %0d roll %0d count %0d)",
                     result, result[63], result[62], result[61], result[60:56], result[55:42],
                     result[41:29], result[28:18], result[15:0]);
  endfunction

endpackage
