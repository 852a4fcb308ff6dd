// ============================================================================
// parana_rpd_tb.sv : self-checking testbench of parana_rpd
// ============================================================================

`timescale 1ns / 1ps

module parana_rpd_tb;

  import rpd_tb_pkg::*;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk            = 1'b0;
  logic        rst_n          = 1'b0;
  logic        disp_valid     = 1'b0;
  logic        disp_last      = 1'b0;
  logic [31:0] disp_data      = '0;
  wire         disp_ready;
  wire         plane_valid;
  wire  [63:0] plane_data;
  logic        plane_ready    = 1'b0;
  logic        ring_clk       = 1'b0;
  logic        ring_rst_n     = 1'b0;
  logic        ring_in_valid  = 1'b0;
  logic        ring_in_sop    = 1'b0;
  logic [7:0]  ring_in_data   = '0;
  wire         ring_out_valid;
  wire         ring_out_sop;
  wire  [7:0]  ring_out_data;
  logic        test_mode      = 1'b0;
  logic        scan_en        = 1'b0;
  logic [9:0]  scan_in        = '0;
  wire  [9:0]  scan_out;

  parana_rpd dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .disp_valid     (disp_valid),
    .disp_last      (disp_last),
    .disp_data      (disp_data),
    .disp_ready     (disp_ready),
    .plane_valid    (plane_valid),
    .plane_data     (plane_data),
    .plane_ready    (plane_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sop    (ring_in_sop),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Run control and reporting
  // ==========================================================================

  string  test_name   = "";
  string  scene       = "start";
  int     seed        = 1;
  real    clk_period  = 8.333;
  real    ring_period = 40.0;
  real    deadline    = 0.0;
  longint clk_cycle   = 0;
  int     failures    = 0;
  int     lanes       = 4;

  task automatic fail(string message);
    if (failures >= 25)
      return;
    failures++;
    $display("BENCH FAIL at %0.1f ns (clk cycle %0d), %s: %s", $realtime, clk_cycle, scene, message);
    if (failures >= 25) begin
      $display("BENCH FAIL: stopped after %0d failures", failures);
      $finish;
    end
  endtask

  task automatic note(string message);
    $display("%0.1f ns, %s: %s", $realtime, scene, message);
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", clk_cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", failures);
    $finish;
  endtask

  // Watchdog on simulated time
  initial begin : watchdog
    wait (deadline > 0.0);
    forever begin
      #1000;
      if ($realtime > deadline) begin
        fail("watchdog: the run did not end in time");
        finish_run();
      end
    end
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always @(posedge clk)
    clk_cycle <= clk_cycle + 1;

  task automatic start_clocks();
    real ring_phase;
    ring_phase = real'($urandom_range(39000, 0)) / 1000.0;
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(ring_phase);
        forever #(ring_period / 2.0) ring_clk = ~ring_clk;
      end
    join_none
  endtask

  // ==========================================================================
  // Ring driver and monitor
  // ==========================================================================

  typedef struct packed {
    logic       valid;
    logic       sop;
    logic [7:0] data;
    logic       check;
  } ring_beat_t;

  ring_beat_t  ring_queue [$];
  longint      ring_cycle            = 0;
  longint      ring_pushed           = 0;
  longint      ring_sent             = 0;
  longint      ring_sent_slot [256];
  logic [11:0] ring_in_log [64];
  logic [9:0]  ring_out_log [64];
  int          ring_beat_index       = 0;
  logic [7:0]  ring_header           = '0;
  bit          ring_packet_open      = 0;
  bit          ring_reset_low_before = 0;
  bit          ring_reset_seen       = 0;
  longint      ring_ready_slot       = 64'd1 << 40;
  int          ring_idle_percent     = 0;

  // Slot t is driven at the falling edge that opens it, and ring_out in
  // slot t + 10 is compared with the beat of slot t.
  always @(negedge ring_clk) begin : ring_slot
    ring_beat_t  beat;
    logic [11:0] entered;
    bit          replaced;
    bit          check;

    ring_cycle = ring_cycle + 1;
    ring_out_log[ring_cycle % 64] = {ring_out_valid, ring_out_sop, ring_out_data};

    // Reset and unknown values
    if (!ring_rst_n && ring_reset_low_before)
      idle_in_reset: assert (ring_out_valid === 1'b0)
        else fail("ring_out_valid is not low during ring_rst_n");
    if (ring_reset_seen && ring_rst_n)
      ring_known: assert (!$isunknown({ring_out_valid, ring_out_sop}))
        else fail("ring_out_valid or ring_out_sop is unknown after reset");
    ring_reset_low_before = !ring_rst_n;

    // Forwarding through five nodes
    if (ring_cycle >= 10) begin
      entered = ring_in_log[(ring_cycle - 10) % 64];
      if (entered[11]) begin
        if (ring_out_valid !== entered[9])
          fail($sformatf("ring_out_valid is %b in ring cycle %0d; the beat that entered in cycle %0d had valid %b",
                         ring_out_valid, ring_cycle, ring_cycle - 10, entered[9]));
        else if (entered[9] && ring_out_sop !== entered[8])
          fail($sformatf("ring_out_sop is %b in ring cycle %0d; the beat that entered in cycle %0d had sop %b",
                         ring_out_sop, ring_cycle, ring_cycle - 10, entered[8]));
        else if (entered[9] && !entered[10] && ring_out_data !== entered[7:0])
          fail($sformatf("ring_out_data is %h in ring cycle %0d; the beat that entered in cycle %0d had %h and passes unchanged",
                         ring_out_data, ring_cycle, ring_cycle - 10, entered[7:0]));
      end
    end

    // Next beat
    if (ring_queue.size() > 0) begin
      beat = ring_queue.pop_front();
      ring_sent_slot[ring_sent % 256] = ring_cycle;
      ring_sent = ring_sent + 1;
    end else begin
      beat       = '0;
      beat.sop   = 1'($urandom);
      beat.data  = 8'($urandom);
      beat.check = 1'b1;
    end

    // Data beats of a read to a node are replaced by that node
    replaced = 0;
    if (beat.valid) begin
      if (beat.sop) begin
        ring_beat_index  = 0;
        ring_header      = beat.data;
        ring_packet_open = 1;
      end else if (ring_beat_index < 255) begin
        ring_beat_index++;
      end
      replaced = ring_packet_open && !beat.sop && ring_header[7:4] == 4'd1 && ring_header[3:0] <= 4'd4
              && ring_beat_index >= 2 && ring_beat_index <= 5;
    end
    check = beat.check && ring_rst_n && ring_cycle >= ring_ready_slot;
    ring_in_log[ring_cycle % 64] = {check, replaced, beat.valid, beat.sop, beat.data};

    ring_in_valid = beat.valid;
    ring_in_sop   = beat.sop;
    ring_in_data  = beat.data;
  end

  function automatic void ring_enqueue(ring_beat_t beat);
    ring_queue.push_back(beat);
    ring_pushed++;
  endfunction

  task automatic wait_ring_ready();
    while (!ring_rst_n || ring_cycle + 1 < ring_ready_slot)
      @(negedge ring_clk);
  endtask

  // Sends a sequence of beats and returns the slot of each
  task automatic ring_send(ring_beat_t beats [$], output longint slots [$]);
    longint first;
    wait_ring_ready();
    @(negedge ring_clk);
    #1;
    first = ring_pushed;
    foreach (beats[i])
      ring_enqueue(beats[i]);
    while (ring_sent < ring_pushed)
      @(negedge ring_clk);
    #1;
    slots.delete();
    for (longint number = first; number < ring_pushed; number++)
      slots.push_back(ring_sent_slot[number % 256]);
  endtask

  function automatic void packet_bytes(ref logic [7:0] bytes [$], input int command, input int node,
                                       input int address, input logic [31:0] value);
    bytes.delete();
    bytes.push_back({command[3:0], node[3:0]});
    bytes.push_back(address[7:0]);
    bytes.push_back(value[31:24]);
    bytes.push_back(value[23:16]);
    bytes.push_back(value[15:8]);
    bytes.push_back(value[7:0]);
  endfunction

  // Valid beats of a packet, with idle beats between them at random
  function automatic void add_packet(ref ring_beat_t beats [$], input logic [7:0] bytes [$]);
    foreach (bytes[i]) begin
      if (i > 0)
        while ($urandom_range(99, 0) < ring_idle_percent)
          beats.push_back({1'b0, 1'($urandom), 8'($urandom), 1'b1});
      beats.push_back({1'b1, i == 0, bytes[i], 1'b1});
    end
  endfunction

  // Beats that follow a packet without a start of packet
  function automatic void add_loose_beats(ref ring_beat_t beats [$], input logic [7:0] bytes [$]);
    foreach (bytes[i])
      beats.push_back({1'b1, 1'b0, bytes[i], 1'b1});
  endfunction

  task automatic ring_write(int node, int address, logic [31:0] value);
    ring_beat_t beats [$];
    logic [7:0] bytes [$];
    longint     slots [$];
    packet_bytes(bytes, 2, node, address, value);
    add_packet(beats, bytes);
    ring_send(beats, slots);
  endtask

  // Value carried by ring_out ten cycles after the given data beat slots
  task automatic ring_response(longint data_slots [$], int node, int address, output logic [31:0] value);
    logic [9:0] left;
    while (ring_cycle < data_slots[3] + 10)
      @(negedge ring_clk);
    #1;
    value = '0;
    for (int i = 0; i < 4; i++) begin
      left = ring_out_log[(data_slots[i] + 10) % 64];
      if (left[9] !== 1'b1 || left[8] !== 1'b0)
        fail($sformatf("read of node %0d address %h: data beat %0d is not on ring_out in ring cycle %0d",
                       node, address, i + 2, data_slots[i] + 10));
      value = {value[23:0], left[7:0]};
    end
  endtask

  task automatic ring_read(int node, int address, output logic [31:0] value);
    ring_beat_t beats [$];
    logic [7:0] bytes [$];
    longint     slots [$];
    longint     data_slots [$];
    int         index;
    packet_bytes(bytes, 1, node, address, $urandom);
    add_packet(beats, bytes);
    ring_send(beats, slots);
    index = 0;
    foreach (beats[i])
      if (beats[i].valid) begin
        if (index >= 2)
          data_slots.push_back(slots[i]);
        index++;
      end
    ring_response(data_slots, node, address, value);
  endtask

  task automatic ring_expect(int node, int address, logic [31:0] expected, string what);
    logic [31:0] value;
    ring_read(node, address, value);
    if (value !== expected)
      fail($sformatf("%s: node %0d address %h reads %h, expected %h", what, node, address, value, expected));
  endtask

  // ==========================================================================
  // Disparity stream
  // ==========================================================================

  typedef struct packed {
    logic [7:0]  gap;
    logic        last;
    logic [31:0] data;
  } stream_beat_t;

  class frame_record;
    logic [31:0]  samples [$];
    bit           throwaway;
    int           first_accept;
    int           last_accept;
    int           epoch_required;
    int           epoch_cap;
    bit           tracked;
    vote_totals_t totals;
  endclass

  stream_beat_t stream_queue [$];
  stream_beat_t offer;
  bit           offer_active      = 0;
  bit           offer_ready       = 0;
  bit           offer_waited      = 0;
  int           offer_reset_mark  = 0;
  int           offer_gap_done    = 0;
  bit           stream_flush      = 0;
  int           accept_count      = 0;
  longint       accept_cycle [$];
  bit           accept_waited [$];
  bit           accept_conflict_free [$];
  frame_record  frame_open;
  frame_record  frames_closed [$];
  frame_record  frames_done [$];
  bit           expect_throwaway  = 1;
  bit           cap_at_first_beat = 0;
  int           disp_gap_percent  = 0;
  int           disp_gap_max      = 1;

  // Configuration epochs: every committed set and the defaults after each
  // ring reset, in order. A frame uses one of them whole, and never one
  // older than the previous frame's.
  config_set_t  epoch_set [$];
  int           epoch_floor       = 0;
  int           epoch_landed      = 0;
  int           epoch_last_commit = 0;
  int           landed_at_close   = 0;
  config_set_t  staging;

  function automatic frame_record new_record();
    frame_record record;
    record                = new();
    record.throwaway      = 0;
    record.first_accept   = -1;
    record.last_accept    = -1;
    record.epoch_required = 0;
    record.epoch_cap      = -1;
    record.tracked        = 0;
    record.totals         = '0;
    return record;
  endfunction

  // A frame must use at least the set that had landed when the previous
  // frame's last beat was taken.
  function automatic void beat_accepted(stream_beat_t beat, longint cycle);
    if (frame_open == null)
      frame_open = new_record();
    if (frame_open.first_accept < 0) begin
      frame_open.first_accept = accept_count;
      if (cap_at_first_beat)
        frame_open.epoch_cap = epoch_set.size() - 1;
    end
    frame_open.samples.push_back(beat.data);
    accept_cycle.push_back(cycle);
    accept_waited.push_back(offer_waited);
    accept_conflict_free.push_back(1'b0);
    accept_count++;
    if (beat.last) begin
      frame_open.last_accept    = accept_count - 1;
      frame_open.throwaway      = expect_throwaway;
      frame_open.epoch_required = landed_at_close;
      landed_at_close           = epoch_landed;
      expect_throwaway          = 0;
      frames_closed.push_back(frame_open);
      frame_open = null;
    end
  endfunction

  function automatic void push_beat(logic [31:0] data, bit last, int gap);
    stream_queue.push_back({8'(gap), last, data});
  endfunction

  function automatic int random_gap();
    if (disp_gap_percent > 0 && $urandom_range(99, 0) < disp_gap_percent)
      return $urandom_range(disp_gap_max, 1);
    return 0;
  endfunction

  // disp_ready is registered, so the value sampled at a falling edge decides
  // the transfer at the next rising edge.
  always @(negedge clk) begin : disp_driver
    if (offer_active && offer_ready && offer_reset_mark == main_reset_count) begin
      beat_accepted(offer, clk_cycle);
      offer_active = 0;
    end

    if (stream_flush) begin
      stream_queue.delete();
      offer_active   = 0;
      offer_gap_done = 0;
      stream_flush   = 0;
    end

    if (!offer_active && stream_queue.size() > 0) begin
      if (offer_gap_done < int'(stream_queue[0].gap)) begin
        offer_gap_done++;
      end else begin
        offer          = stream_queue.pop_front();
        offer_active   = 1;
        offer_waited   = 0;
        offer_gap_done = 0;
      end
    end

    disp_valid = offer_active;
    if (offer_active) begin
      disp_data = offer.data;
      disp_last = offer.last;
    end else begin
      disp_data = $urandom;
      disp_last = 1'($urandom);
    end

    if (main_reset_seen) begin
      ready_known: assert (!$isunknown(disp_ready))
        else fail("disp_ready is unknown after reset");
      if (!rst_n)
        ready_in_reset: assert (disp_ready === 1'b0)
          else fail("disp_ready is high while rst_n is low");
    end

    offer_ready      = disp_ready === 1'b1;
    offer_reset_mark = main_reset_count;
    if (offer_active && !offer_ready)
      offer_waited = 1;
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  typedef enum int { CHECK_CASE, CHECK_MODEL } check_mode_t;

  typedef struct packed {
    logic [31:0] frame_count;
    logic [31:0] no_plane_count;
    logic [63:0] result;
    logic        status_known;
    logic [7:0]  status;
    logic        optional;
  } snapshot_t;

  check_mode_t    check_mode           = CHECK_MODEL;
  logic [63:0]    case_results [$];
  logic [63:0]    results_seen [$];
  int             results_since_reset  = 0;
  int             no_plane_since_reset = 0;
  longint         last_result_cycle    = 0;
  tracker_t       tracker;
  frame_outcome_t last_outcome;
  bit             last_outcome_valid   = 0;
  snapshot_t      snapshots [$];
  int             snapshot_floor       = 0;
  config_set_t    case_set;
  bit             classify_frames      = 0;

  function automatic void push_snapshot(logic [63:0] result, bit status_known);
    snapshot_t snapshot;
    snapshot.frame_count    = results_since_reset;
    snapshot.no_plane_count = no_plane_since_reset;
    snapshot.result         = result;
    snapshot.status_known   = status_known;
    snapshot.status         = {tracker.lost_count[3:0], 3'b000, tracker.tracked};
    snapshot.optional       = 0;
    snapshots.push_back(snapshot);
  endfunction

  // Conflict-free samples and vote totals of a case frame, for the figures
  function automatic void classify(frame_record record, logic [63:0] result);
    config_fields_t fields;
    tracker_t       state;
    record.tracked = result[62];
    record.totals  = '0;
    if (record.throwaway)
      return;
    fields        = decode_set(case_set);
    state         = tracker_reset();
    state.tracked = result[62];
    if (results_seen.size() >= 2)
      state.pitch_estimate = int'(results_seen[results_seen.size() - 2][41:29]);
    foreach (record.samples[i]) begin
      record.totals = add_sample_votes(record.totals, fields, state, record.samples[i]);
      accept_conflict_free[record.first_accept + i] = sample_conflict_free(fields, state, record.samples[i], lanes);
    end
  endfunction

  task automatic check_model_result(frame_record record, logic [63:0] result);
    frame_outcome_t outcome;
    frame_outcome_t matched_outcome;
    int             first;
    int             last;
    int             matched;
    string          expected;
    first    = epoch_floor > record.epoch_required ? epoch_floor : record.epoch_required;
    last     = record.epoch_cap >= 0 ? record.epoch_cap : epoch_set.size() - 1;
    matched  = -1;
    expected = "";
    for (int epoch = first; epoch <= last && matched < 0; epoch++) begin
      outcome = frame_outcome(tracker, epoch_set[epoch], record.samples);
      if (outcome.result == result) begin
        matched         = epoch;
        matched_outcome = outcome;
      end else begin
        expected = {expected, $sformatf("\n    configuration %0d gives %s", epoch, result_text(outcome.result))};
      end
    end
    if (matched < 0) begin
      fail($sformatf("result %0d (frame of %0d beats) is %s, and no whole configuration gives it:%s",
                     results_since_reset, record.samples.size(), result_text(result), expected));
      tracker = tracker_next(tracker, epoch_set[last], result);
      last_outcome_valid = 0;
      return;
    end
    epoch_floor        = matched;
    last_outcome       = matched_outcome;
    last_outcome_valid = 1;
    record.totals      = matched_outcome.totals;
    tracker            = tracker_next(tracker, epoch_set[matched], result);
  endtask

  // Results are checked when they first appear on plane_data
  task automatic result_offered(logic [63:0] result);
    frame_record record;
    int          index;
    index             = results_since_reset;
    last_result_cycle = clk_cycle;
    results_seen.push_back(result);
    if (frames_closed.size() == 0) begin
      fail($sformatf("result %s appeared with no frame closed by disp_last", result_text(result)));
      return;
    end
    record = frames_closed.pop_front();
    frames_done.push_back(record);
    if (check_mode == CHECK_CASE) begin
      if (index >= case_results.size())
        fail($sformatf("result %0d is %s, beyond the case's %0d results", index, result_text(result),
                       case_results.size()));
      else if (result !== case_results[index])
        fail($sformatf("result %0d is %s, expected %s", index, result_text(result),
                       result_text(case_results[index])));
      if (classify_frames)
        classify(record, result);
    end else if (record.throwaway) begin
      if (result !== RESYNC_RESULT)
        fail($sformatf("first result after rst_n is %s, expected %s", result_text(result),
                       result_text(RESYNC_RESULT)));
      tracker            = tracker_next(tracker, epoch_set[epoch_floor], RESYNC_RESULT);
      last_outcome_valid = 0;
    end else begin
      check_model_result(record, result);
    end
    results_since_reset++;
    if (!result[63])
      no_plane_since_reset++;
    push_snapshot(result, check_mode == CHECK_MODEL);
  endtask

  // ==========================================================================
  // Result sink and port assertions
  // ==========================================================================

  typedef enum int { READY_ALWAYS, READY_RANDOM, READY_STRETCHES } ready_mode_t;

  ready_mode_t ready_mode      = READY_ALWAYS;
  int          ready_percent   = 100;
  int          stretch_left    = 0;
  bit          stretch_low     = 0;
  bit          sink_valid      = 0;
  bit          sink_ready      = 0;
  logic [63:0] sink_data       = '0;
  int          sink_reset_mark = 0;
  longint      stall_start     = 0;
  longint      stall_longest   = 0;

  always @(negedge clk) begin : result_sink
    bit accepted;
    bit same_reset;

    same_reset = sink_reset_mark == main_reset_count;
    accepted   = sink_valid && sink_ready && same_reset;

    // Port rules
    if (main_reset_seen) begin
      valid_known: assert (!$isunknown(plane_valid))
        else fail("plane_valid is unknown after reset");
      if (!rst_n)
        valid_in_reset: assert (plane_valid === 1'b0)
          else fail("plane_valid is high while rst_n is low");
      if (plane_valid === 1'b1)
        data_known: assert (!$isunknown(plane_data))
          else fail("plane_data is unknown while plane_valid is high");
    end
    if (sink_valid && !sink_ready && same_reset && rst_n) begin
      valid_held: assert (plane_valid === 1'b1)
        else fail("plane_valid fell before the result was accepted");
      data_held: assert (plane_valid !== 1'b1 || plane_data === sink_data)
        else fail($sformatf("plane_data changed from %h to %h while plane_valid was high and plane_ready low",
                            sink_data, plane_data));
    end

    // A new result on the port
    if (plane_valid === 1'b1 && rst_n && (!sink_valid || accepted || !same_reset))
      result_offered(plane_data);

    // plane_ready for this cycle
    case (ready_mode)
      READY_ALWAYS:
        plane_ready = 1'b1;
      READY_RANDOM:
        plane_ready = $urandom_range(99, 0) < ready_percent;
      READY_STRETCHES: begin
        if (stretch_left == 0) begin
          stretch_low  = !stretch_low;
          stretch_left = stretch_low ? $urandom_range(9000, 3000) : $urandom_range(60, 1);
        end
        stretch_left--;
        plane_ready = !stretch_low;
      end
    endcase

    // Longest full stall of the input behind a waiting result
    if (plane_valid === 1'b1 && !plane_ready && offer_active && disp_ready === 1'b0) begin
      if (clk_cycle - stall_start > stall_longest)
        stall_longest = clk_cycle - stall_start;
    end else begin
      stall_start = clk_cycle;
    end

    sink_valid      = plane_valid === 1'b1 && rst_n;
    sink_ready      = plane_ready;
    sink_data       = plane_data;
    sink_reset_mark = main_reset_count;
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  int     main_reset_count   = 0;
  bit     main_reset_seen    = 0;
  longint main_release_cycle = 0;
  longint ring_release_slot  = 0;

  function automatic void main_reset_assert();
    main_reset_count++;
    main_reset_seen      = 1;
    frame_open           = null;
    frames_closed.delete();
    expect_throwaway     = 1;
    results_since_reset  = 0;
    no_plane_since_reset = 0;
    results_seen.delete();
    tracker              = tracker_reset();
    last_outcome_valid   = 0;
  endfunction

  // The status registers clear at once, and a snapshot whose transfer the
  // reset cut short may follow. The outputs of the ten cycles in flight are
  // not compared.
  function automatic void ring_reset_assert();
    snapshot_t cleared;
    snapshot_t late;
    ring_reset_seen  = 1;
    ring_ready_slot  = 64'd1 << 40;
    ring_packet_open = 0;
    for (int i = 0; i < 64; i++)
      ring_in_log[i][11] = 1'b0;
    staging              = default_set();
    cleared              = '0;
    cleared.status_known = 1;
    if (snapshots.size() > 0) begin
      late          = snapshots[snapshots.size() - 1];
      late.optional = 1;
      snapshots.push_back(cleared);
      snapshots.push_back(late);
    end else begin
      snapshots.push_back(cleared);
    end
  endfunction

  // The defaults follow as if committed
  function automatic void ring_reset_release();
    epoch_set.push_back(default_set());
    epoch_last_commit = epoch_set.size() - 1;
  endfunction

  // Each reset is held low for a whole number of periods, asserted and
  // released at the same offset after a falling edge.
  task automatic main_reset(int cycles, real offset);
    @(negedge clk);
    #(offset);
    rst_n = 1'b0;
    main_reset_assert();
    repeat (cycles) @(negedge clk);
    #(offset);
    rst_n              = 1'b1;
    main_release_cycle = clk_cycle;
  endtask

  // Packet queued to enter ring_in in the given cycle after the release
  logic [7:0] early_packet [$];
  int         early_packet_slot = 0;

  task automatic ring_reset_begin(real offset);
    @(negedge ring_clk);
    #(offset);
    ring_rst_n = 1'b0;
    ring_reset_assert();
  endtask

  task automatic ring_reset_end(real offset);
    @(negedge ring_clk);
    #1;
    if (early_packet.size() > 0) begin
      repeat (early_packet_slot) ring_enqueue('0);
      foreach (early_packet[i])
        ring_enqueue({1'b1, i == 0, early_packet[i], 1'b0});
      early_packet.delete();
    end
    @(negedge ring_clk);
    #(offset);
    ring_rst_n        = 1'b1;
    ring_release_slot = ring_cycle;
    ring_ready_slot   = ring_cycle + 5;
    ring_reset_release();
  endtask

  task automatic ring_reset(int cycles, real offset);
    ring_reset_begin(offset);
    repeat (cycles - 2) @(negedge ring_clk);
    ring_reset_end(offset);
  endtask

  function automatic real main_offset();
    return real'($urandom_range(int'(clk_period * 400.0), 200)) / 1000.0;
  endfunction

  function automatic real ring_offset();
    return real'($urandom_range(15000, 500)) / 1000.0;
  endfunction

  task automatic both_resets(int main_cycles, int ring_cycles);
    real main_at;
    real ring_at;
    main_at = main_offset();
    ring_at = ring_offset();
    fork
      main_reset(main_cycles, main_at);
      ring_reset(ring_cycles, ring_at);
    join
  endtask

  // ==========================================================================
  // Configuration
  // ==========================================================================

  task automatic write_set(config_set_t set);
    for (int address = 1; address <= 9; address++)
      ring_write(0, address, set[address]);
    staging = masked_set(set);
  endtask

  task automatic check_staging(string what);
    for (int address = 1; address <= 9; address++)
      ring_expect(0, address, staging[address], what);
  endtask

  // Returns the slot of the commit packet's last beat
  task automatic commit(output longint last_slot);
    ring_beat_t beats [$];
    logic [7:0] bytes [$];
    longint     slots [$];
    packet_bytes(bytes, 2, 0, REG_COMMIT, $urandom);
    add_packet(beats, bytes);
    ring_send(beats, slots);
    last_slot = slots[slots.size() - 1];
    epoch_set.push_back(staging);
    epoch_last_commit = epoch_set.size() - 1;
  endtask

  task automatic commit_set(config_set_t set);
    longint last_slot;
    write_set(set);
    commit(last_slot);
  endtask

  // STATUS bit 8 stays high until the set has landed and the handshake is idle
  task automatic wait_landed();
    logic [31:0] status;
    int          polls;
    int          target;
    target = epoch_last_commit;
    polls  = 0;
    do begin
      ring_read(0, REG_STATUS, status);
      polls++;
    end while (status[8] && polls < 200);
    if (status[8])
      fail("STATUS bit 8 did not clear after a commit or a ring reset");
    else if (target > epoch_landed)
      epoch_landed = target;
  endtask

  // ==========================================================================
  // Waiting
  // ==========================================================================

  task automatic wait_clk(int cycles);
    repeat (cycles) @(negedge clk);
    #0.1;
  endtask

  task automatic wait_disp_ready(int timeout);
    int waited;
    waited = 0;
    while (disp_ready !== 1'b1 && waited < timeout) begin
      @(negedge clk);
      waited++;
    end
    #0.1;
    if (disp_ready !== 1'b1)
      fail($sformatf("disp_ready did not rise within %0d cycles", timeout));
  endtask

  // Until every queued beat is taken and every closed frame has its result
  task automatic wait_quiet(int timeout);
    int waited;
    waited = 0;
    while ((stream_queue.size() > 0 || offer_active || frames_closed.size() > 0 || sink_valid)
           && waited < timeout) begin
      @(negedge clk);
      waited++;
    end
    #0.1;
    if (stream_queue.size() > 0 || offer_active)
      fail($sformatf("%0d beats not taken after %0d cycles; disp_ready is %b",
                     stream_queue.size() + int'(offer_active), timeout, disp_ready));
    else if (frames_closed.size() > 0)
      fail($sformatf("%0d frames closed by disp_last have no result after %0d cycles",
                     frames_closed.size(), timeout));
    else if (sink_valid)
      fail("a result is still waiting on plane_valid");
  endtask

  task automatic wait_results(int count, int timeout);
    int waited;
    waited = 0;
    while (results_since_reset < count && waited < timeout) begin
      @(negedge clk);
      waited++;
    end
    #0.1;
    if (results_since_reset < count)
      fail($sformatf("%0d results after %0d cycles, expected %0d", results_since_reset, timeout, count));
  endtask

  // ==========================================================================
  // Status registers
  // ==========================================================================

  function automatic bit snapshot_matches(int index, logic [31:0] frame_count, logic [31:0] no_plane,
                                          logic [63:0] result, logic [7:0] status);
    return snapshots[index].frame_count == frame_count && snapshots[index].no_plane_count == no_plane
        && snapshots[index].result == result
        && (!snapshots[index].status_known || snapshots[index].status == status);
  endfunction

  // Reads the status group and finds the snapshot that it belongs to. The
  // group is read again when FRAME_COUNT moves during the reads. A final read
  // must give the last snapshot, or the cleared one before a late copy.
  task automatic check_status_group(bit final_read);
    logic [31:0] frame_count;
    logic [31:0] frame_count_after;
    logic [31:0] no_plane;
    logic [31:0] high;
    logic [31:0] low;
    logic [31:0] status;
    int          found;
    int          newest;
    for (int attempt = 0; attempt < 4; attempt++) begin
      ring_read(0, REG_FRAME_COUNT, frame_count);
      ring_read(0, REG_NO_PLANE_COUNT, no_plane);
      ring_read(0, REG_RESULT_HIGH, high);
      ring_read(0, REG_RESULT_LOW, low);
      ring_read(0, REG_STATUS, status);
      ring_read(0, REG_FRAME_COUNT, frame_count_after);
      if (frame_count == frame_count_after) begin
        found  = -1;
        newest = snapshots.size() - 1;
        if (final_read) begin
          if (snapshot_matches(newest, frame_count, no_plane, {high, low}, status[7:0]))
            found = newest;
          else if (snapshots[newest].optional
                   && snapshot_matches(newest - 1, frame_count, no_plane, {high, low}, status[7:0]))
            found = newest - 1;
        end else begin
          for (int i = snapshot_floor; i <= newest && found < 0; i++)
            if (snapshot_matches(i, frame_count, no_plane, {high, low}, status[7:0]))
              found = i;
        end
        if (found < 0)
          fail($sformatf("FRAME_COUNT %0d NO_PLANE_COUNT %0d RESULT %h%h STATUS %h match no%s snapshot; the last one sent is FRAME_COUNT %0d NO_PLANE_COUNT %0d RESULT %h STATUS %h",
                         frame_count, no_plane, high, low, status, final_read ? " final" : "",
                         snapshots[newest].frame_count, snapshots[newest].no_plane_count,
                         snapshots[newest].result, snapshots[newest].status));
        else
          snapshot_floor = found;
        if (status[31:9] != 0 || status[3:1] != 0)
          fail($sformatf("STATUS %h has unused bits set", status));
        return;
      end
    end
    note("the status group changed during every read");
  endtask

  // VOTE_COUNT and RANGE_COUNT of the last frame, counted by the bench
  task automatic check_partition_counts();
    if (!last_outcome_valid)
      return;
    for (int part = 0; part < 4; part++) begin
      ring_expect(part + 1, REG_VOTE_COUNT, last_outcome.totals.votes[part], "VOTE_COUNT of the last frame");
      ring_expect(part + 1, REG_RANGE_COUNT, last_outcome.totals.ranges[part], "RANGE_COUNT of the last frame");
    end
  endtask

  // ==========================================================================
  // Test cases from the reference model
  // ==========================================================================

  logic [39:0] file_config [256];
  logic [35:0] file_beats [65536];
  logic [63:0] file_results [256];
  logic [47:0] file_status [256];
  logic [39:0] case_config [$];
  logic [35:0] case_beats [$];
  logic [47:0] case_status [$];

  function automatic bit file_exists(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 0;
    $fclose(descriptor);
    return 1;
  endfunction

  // Arrays are filled with the sentinel first, so a file read short ends there
  task automatic load_case(string name, output bit loaded);
    string path;
    int    lasts;
    loaded = 0;
    path   = {"tests/cases/", name};
    if (!file_exists({path, ".config"}) || !file_exists({path, ".beats"})
        || !file_exists({path, ".results"}) || !file_exists({path, ".status"})) begin
      fail($sformatf("case %s: one of %s.config, .beats, .results or .status is missing", name, path));
      return;
    end
    foreach (file_config[i])
      file_config[i] = '1;
    foreach (file_beats[i])
      file_beats[i] = '1;
    foreach (file_results[i])
      file_results[i] = '1;
    foreach (file_status[i])
      file_status[i] = '1;
    $readmemh({path, ".config"}, file_config);
    $readmemh({path, ".beats"}, file_beats);
    $readmemh({path, ".results"}, file_results);
    $readmemh({path, ".status"}, file_status);

    case_config.delete();
    case_beats.delete();
    case_results.delete();
    case_status.delete();
    foreach (file_config[i]) begin
      if (file_config[i] === '1)
        break;
      case_config.push_back(file_config[i]);
    end
    lasts = 0;
    foreach (file_beats[i]) begin
      if (file_beats[i] === '1)
        break;
      case_beats.push_back(file_beats[i]);
      lasts += int'(file_beats[i][32]);
    end
    foreach (file_results[i]) begin
      if (file_results[i] === '1)
        break;
      case_results.push_back(file_results[i]);
    end
    foreach (file_status[i]) begin
      if (file_status[i] === '1)
        break;
      case_status.push_back(file_status[i]);
    end
    if (case_beats.size() == 0 || lasts != case_results.size()) begin
      fail($sformatf("case %s has %0d beats with %0d frame ends, and %0d results", name, case_beats.size(),
                     lasts, case_results.size()));
      return;
    end
    case_set = default_set();
    foreach (case_config[i])
      if (case_config[i][39:32] >= 1 && case_config[i][39:32] <= 9)
        case_set[case_config[i][39:32]] = case_config[i][31:0];
    case_set = masked_set(case_set);
    loaded   = 1;
  endtask

  function automatic void clear_bench_state();
    epoch_set.delete();
    epoch_set.push_back(default_set());
    epoch_floor       = 0;
    epoch_landed      = 0;
    epoch_last_commit = 0;
    landed_at_close   = 0;
    staging           = default_set();
    snapshots.delete();
    snapshot_floor    = 0;
    frames_done.delete();
    accept_count      = 0;
    accept_cycle.delete();
    accept_waited.delete();
    accept_conflict_free.delete();
    cap_at_first_beat = 0;
  endfunction

  task automatic start_run(int main_cycles, int ring_cycles);
    clear_bench_state();
    stream_flush = 1;
    both_resets(main_cycles, ring_cycles);
  endtask

  task automatic read_identity();
    logic [31:0] value;
    ring_read(0, REG_ID, value);
    if ((value & 32'hFFFF_00FF) != TOP_ID_BASE || value[15:8] < 3 || value[15:8] > 5) begin
      fail($sformatf("node 0 ID reads %h, expected 5250_0001 + LANES * 100 with LANES of 3 to 5", value));
      lanes = 4;
    end else begin
      lanes = int'(value[15:8]);
    end
    for (int part = 0; part < 4; part++)
      ring_expect(part + 1, REG_PART_ID, PART_ID_BASE + part, "partition ID");
  endtask

  // Partition counters of one case frame, for the conflict rate
  longint replay_total = 0;
  longint vote_total   = 0;

  task automatic sample_conflict_counters(int index);
    logic [31:0] votes [4];
    logic [31:0] votes_after [4];
    logic [31:0] replays [4];
    frame_record record;
    bit          same;
    if (index >= frames_done.size() || frames_done[index].throwaway)
      return;
    for (int part = 0; part < 4; part++) begin
      ring_read(part + 1, REG_VOTE_COUNT, votes[part]);
      ring_read(part + 1, REG_REPLAY_COUNT, replays[part]);
      ring_read(part + 1, REG_VOTE_COUNT, votes_after[part]);
    end
    record = frames_done[index];
    same   = 1;
    for (int part = 0; part < 4; part++)
      same = same && votes[part] == votes_after[part] && votes[part] == record.totals.votes[part];
    if (!same) begin
      note($sformatf("VOTE_COUNT of frame %0d (%0d %0d %0d %0d) differs from the bench's count (%0d %0d %0d %0d) or moved; not counted",
                     index, votes[0], votes[1], votes[2], votes[3], record.totals.votes[0],
                     record.totals.votes[1], record.totals.votes[2], record.totals.votes[3]));
      return;
    end
    for (int part = 0; part < 4; part++) begin
      if (replays[part] > votes[part])
        fail($sformatf("partition %0d REPLAY_COUNT %0d exceeds VOTE_COUNT %0d", part, replays[part], votes[part]));
      replay_total += replays[part];
      vote_total   += votes[part];
    end
  endtask

  // Mean spacing of accepted beats that waited for a full FIFO, where the
  // samples then leaving the FIFO (some 256 beats earlier) are conflict-free
  function automatic void cycles_per_sample(bit tracked, output real spacing, output int pairs);
    longint total;
    bit     eligible;
    total = 0;
    pairs = 0;
    foreach (frames_done[f])
      if (!frames_done[f].throwaway && frames_done[f].tracked == tracked)
        for (int j = frames_done[f].first_accept + 321; j <= frames_done[f].last_accept; j++) begin
          eligible = accept_waited[j];
          for (int k = j - 320; k <= j - 200 && eligible; k++)
            eligible = accept_conflict_free[k];
          if (eligible) begin
            total += accept_cycle[j] - accept_cycle[j - 1];
            pairs++;
          end
        end
    spacing = pairs > 0 ? real'(total) / real'(pairs) : 0.0;
  endfunction

  bit poll_status   = 0;
  bit sample_counts = 0;

  task automatic run_case(string name);
    bit          loaded;
    logic [31:0] value;
    logic [31:0] expected [10];
    int          count;
    longint      limit;
    int          next_frame;
    int          address;

    scene = {"case ", name};
    load_case(name, loaded);
    if (!loaded)
      return;
    check_mode = CHECK_CASE;
    start_run(4, 3);

    // Configuration, read back before the commit
    for (address = 1; address <= 9; address++)
      expected[address] = staging[address];
    foreach (case_config[i]) begin
      address = int'(case_config[i][39:32]);
      ring_write(0, address, case_config[i][31:0]);
      if (address >= 1 && address <= 9)
        expected[address] = case_config[i][31:0] & register_mask(address);
    end
    for (address = 1; address <= 9; address++)
      ring_expect(0, address, expected[address], "configuration read back");
    for (address = 1; address <= 9; address++)
      staging[address] = expected[address];
    commit_set(staging);
    wait_landed();
    read_identity();

    // Stream and results
    foreach (case_beats[i])
      push_beat(case_beats[i][31:0], case_beats[i][32], random_gap());
    count      = case_results.size();
    limit      = clk_cycle + 40000 + case_beats.size() * 80;
    next_frame = 1;
    while (results_since_reset < count && clk_cycle < limit) begin
      if (sample_counts && results_since_reset > next_frame) begin
        sample_conflict_counters(next_frame);
        next_frame++;
      end else if (poll_status) begin
        check_status_group(0);
      end else begin
        wait_clk(100);
      end
    end
    if (results_since_reset < count)
      fail($sformatf("%0d of %0d results in the time allowed", results_since_reset, count));
    if (sample_counts)
      while (next_frame < count) begin
        sample_conflict_counters(next_frame);
        next_frame++;
      end
    wait_quiet(50000);
    wait_clk(2000);
    if (results_since_reset != count)
      fail($sformatf("%0d results, and the case has %0d", results_since_reset, count));

    // Status after the last result
    check_status_group(1);
    foreach (case_status[i])
      if (case_status[i][47:40] == 0 && case_status[i][39:32] == REG_FRAME_COUNT)
        for (int poll = 0; poll < 20; poll++) begin
          ring_read(0, REG_FRAME_COUNT, value);
          if (value == case_status[i][31:0])
            break;
        end
    foreach (case_status[i])
      ring_expect(int'(case_status[i][47:40]), int'(case_status[i][39:32]), case_status[i][31:0],
                  "status after the last result");
  endtask

  // ==========================================================================
  // Directed frames
  // ==========================================================================

  function automatic void shuffle_samples(ref logic [31:0] samples [$]);
    logic [31:0] swap;
    int          other;
    for (int i = samples.size() - 1; i > 0; i--) begin
      other          = $urandom_range(i, 0);
      swap           = samples[i];
      samples[i]     = samples[other];
      samples[other] = swap;
    end
  endfunction

  // The last sample carries disp_last, or a zero-disparity beat closes the frame
  function automatic void push_frame(logic [31:0] samples [$], int gap_percent, int gap_max);
    bit closing_beat;
    int gap;
    closing_beat = samples.size() == 0 || $urandom_range(1, 0) == 1;
    foreach (samples[i]) begin
      gap = (gap_percent > 0 && $urandom_range(99, 0) < gap_percent) ? $urandom_range(gap_max, 1) : 0;
      push_beat(samples[i], !closing_beat && i == samples.size() - 1, gap);
    end
    if (closing_beat)
      push_beat(make_sample($urandom_range(2047, 0), $urandom_range(1023, 0), 0), 1, 0);
  endfunction

  // Frame feeder for traffic during resets
  bit          feed_enable      = 0;
  logic [31:0] feed_samples [$];
  int          feed_gap_percent = 0;

  always @(negedge clk) begin : frame_feeder
    logic [31:0] samples [$];
    if (feed_enable && stream_queue.size() < 16) begin
      samples = feed_samples;
      shuffle_samples(samples);
      push_frame(samples, feed_gap_percent, 3);
    end
  end

  task automatic stop_feed();
    feed_enable = 0;
    wait_quiet(60000);
  endtask

  // Zero slopes, so every sample votes height disp - height_base in every
  // bin, and the windows choose which sample groups count
  function automatic config_set_t window_set(int second);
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
  // row and column windows (11, 21, 14, 18); with the defaults only the
  // center group is in range (9).
  function automatic void window_frame(ref logic [31:0] samples [$]);
    samples.delete();
    repeat (1)  samples.push_back(make_sample(200, 100, 24));
    repeat (10) samples.push_back(make_sample(700, 400, 24));
    repeat (2)  samples.push_back(make_sample(1500, 800, 24));
    repeat (4)  samples.push_back(make_sample(1500, 100, 24));
    repeat (8)  samples.push_back(make_sample(200, 800, 24));
    repeat (9)  samples.push_back(make_sample(1024, 512, 24));
  endfunction

  // Pitch slope g and roll slope 4r, with rows and columns on multiples of
  // 256 from the center: height = disp + g * m + 4 * r * k exactly
  function automatic config_set_t geometry_set(bit track_enable);
    config_set_t set;
    set = default_set();
    set[REG_CONTROL][0]  = track_enable;
    set[REG_PITCH_SLOPE] = 32'h0001_0000;
    set[REG_ROLL_SLOPE]  = 32'h0004_0000;
    set[REG_MIN_COUNT]   = 32'd4;
    return set;
  endfunction

  function automatic logic [31:0] geometry_sample(int m, int k, int height);
    return make_sample(1024 - 256 * k, 512 - 256 * m, height);
  endfunction

  typedef enum int {
    FLAT,          // one position: every counter of the window gets each sample
    HALVES,        // heights 20 and 21 in turn: one word, both halves
    BEHIND_REPLAY, // flat samples behind samples with two conflicts a cycle
    ONE_BANK,      // height disp - 8r: a lane cycle's votes all in one bank
    STRADDLE       // height disp + 4r across a multiple of 8, mixed with flat
  } pattern_t;

  // Sample i of a pattern; flat samples vote height 5 or 20, so that the
  // contested word is the peak or next to it
  function automatic logic [31:0] pattern_sample(pattern_t pattern, int i);
    case (pattern)
      FLAT:          return geometry_sample(0, 0, 20);
      HALVES:        return geometry_sample(0, 0, 20 + i % 2);
      BEHIND_REPLAY: return $urandom_range(1, 0) ? geometry_sample(0, 0, 5)
                                                 : geometry_sample(0, 2, $urandom_range(7, 1));
      ONE_BANK:      return geometry_sample(0, -2, $urandom_range(63, 56));
      default:       return $urandom_range(1, 0) ? geometry_sample(0, 0, 20)
                                                 : geometry_sample($urandom_range(1, 0), 1, $urandom_range(23, 16));
    endcase
  endfunction

  function automatic bit frame_conflict_free(logic [31:0] samples [$]);
    config_fields_t fields;
    fields = decode_set(epoch_set[epoch_set.size() - 1]);
    foreach (samples[i])
      if (sample_voted(fields, samples[i]) && !sample_conflict_free(fields, tracker, samples[i], lanes))
        return 0;
    return 1;
  endfunction

  // Partition counters after a frame: the bench's VOTE_COUNT and RANGE_COUNT,
  // and replays exactly when some lane cycle met a bank conflict
  task automatic check_frame_counters(bit conflict_free);
    logic [31:0] replays;
    logic [31:0] votes;
    longint      replay_sum;
    check_partition_counts();
    replay_sum = 0;
    for (int part = 1; part <= 4; part++) begin
      ring_read(part, REG_REPLAY_COUNT, replays);
      ring_read(part, REG_VOTE_COUNT, votes);
      if (replays > votes)
        fail($sformatf("partition %0d REPLAY_COUNT %0d exceeds VOTE_COUNT %0d", part - 1, replays, votes));
      replay_sum += longint'(replays);
    end
    if (conflict_free && replay_sum != 0)
      fail($sformatf("a frame without bank conflicts has REPLAY_COUNT %0d", replay_sum));
    if (!conflict_free && replay_sum == 0)
      fail("a frame with bank conflicts has no replays");
  endtask

  // One frame of a pattern at a fixed beat spacing, checked on its own
  task automatic pattern_frame(pattern_t pattern, int count, int spacing);
    logic [31:0] samples [$];
    bit          conflict_free;
    for (int i = 0; i < count; i++)
      samples.push_back(pattern_sample(pattern, i));
    conflict_free = frame_conflict_free(samples);
    foreach (samples[i])
      push_beat(samples[i], i == samples.size() - 1, spacing - 1);
    wait_quiet(80000);
    check_frame_counters(conflict_free);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  //
  // Design review findings and the runs that cover them:
  //   R1   latency_conflicts: votes to one word at beat spacings of 1 to 5
  //        cycles, exact peak counts, neighborhood weights and VOTE_COUNT
  //   R2   workload: acquisition with the FIFO full and frame ends in the
  //        stream, every frame's VOTE_COUNT; counterexamples: M4, M5
  //   R3   basic, tracked, workload: back-to-back frames with the next
  //        frame already in the FIFO; counterexamples: M6
  //   R5   empty_weak: empty, one-sample, below and above min_count frames
  //   R6   framing: frames closed by a zero-disparity beat and by an
  //        out-of-window last sample
  //   R7   workload: conflict-free cycles per sample and the conflict rate;
  //        latency_conflicts: heights straddling a multiple of 8
  //   R8   config: a window change written across a frame start;
  //        resets: ring_rst_n and rst_n in each cycle of a transfer
  //   R9   resets: an access in the first cycle after each reset, both
  //        resets at their minimum length, alone and together
  //   R12  workload: cycle figures at the LANES read from the ID register
  //   R4, R10 and R11 are layout findings with nothing to simulate.
  //
  // Protocol model test plan:
  //   M1 to M3  latency_conflicts, counterexamples: one word at spacings of
  //             1 to 5 cycles, other words and bubbles between, both halves
  //   M4, M5    counterexamples: one-bank lane cycles until the lanes stall,
  //             and replay queues held near the threshold
  //   M6, M7    counterexamples: back-to-back frames, and a frame end with
  //             votes still queued
  //   M8        workload

  task automatic test_cases(string names [$]);
    foreach (names[i])
      run_case(names[i]);
  endtask

  // Register map, packet rules and a configuration change across frames
  task automatic test_config();
    logic [31:0] value;
    logic [31:0] written [10];
    logic [7:0]  unmapped [$];
    int          commands [$];
    ring_beat_t  beats [$];
    logic [7:0]  bytes [$];
    logic [7:0]  other [$];
    longint      slots [$];
    longint      data_slots [$];
    longint      last_slot;
    logic [31:0] samples [$];
    config_set_t next_set;

    scene             = "config: register map";
    check_mode        = CHECK_MODEL;
    ring_idle_percent = 30;
    start_run(3, 2);
    read_identity();

    // Reset values
    check_staging("reset value");
    ring_expect(0, REG_COMMIT, 32'h0, "COMMIT");
    for (int address = REG_FRAME_COUNT; address <= REG_RESULT_LOW; address++)
      ring_expect(0, address, 32'h0, "status reset value");
    for (int part = 1; part <= 4; part++)
      for (int address = REG_VOTE_COUNT; address <= REG_RANGE_COUNT; address++)
        ring_expect(part, address, 32'h0, "partition counter reset value");

    // Every register written and read
    for (int address = 1; address <= 9; address++) begin
      written[address] = $urandom;
      ring_write(0, address, written[address]);
      staging[address] = written[address] & register_mask(address);
    end
    check_staging("written value");
    ring_write(0, REG_ID, $urandom);
    ring_write(0, REG_STATUS, $urandom);
    for (int address = REG_FRAME_COUNT; address <= REG_RESULT_LOW; address++)
      ring_write(0, address, $urandom);
    ring_expect(0, REG_ID, TOP_ID_BASE + lanes * 32'h100, "ID after a write");
    for (int address = REG_FRAME_COUNT; address <= REG_RESULT_LOW; address++)
      ring_expect(0, address, 32'h0, "read-only register after a write");
    for (int part = 1; part <= 4; part++) begin
      ring_write(part, REG_PART_ID, $urandom);
      for (int address = REG_VOTE_COUNT; address <= REG_RANGE_COUNT; address++)
        ring_write(part, address, $urandom);
      ring_expect(part, REG_PART_ID, PART_ID_BASE + part - 1, "partition ID after a write");
      for (int address = REG_VOTE_COUNT; address <= REG_RANGE_COUNT; address++)
        ring_expect(part, address, 32'h0, "partition counter after a write");
    end

    // Unmapped addresses
    unmapped = '{8'h0A, 8'h0E, 8'h15, 8'h40, 8'hFF};
    foreach (unmapped[i]) begin
      ring_write(0, unmapped[i], $urandom);
      ring_expect(0, unmapped[i], 32'h0, "unmapped address");
    end
    for (int part = 1; part <= 4; part++) begin
      ring_write(part, 8'h01, $urandom);
      ring_expect(part, 8'h01, 32'h0, "unmapped partition address");
      ring_expect(part, 8'h13, 32'h0, "unmapped partition address");
    end
    check_staging("staging after writes to unmapped addresses");

    // Other commands and other nodes pass unchanged
    commands = '{0, 3, 4, 15};
    foreach (commands[i]) begin
      beats.delete();
      packet_bytes(bytes, commands[i], 0, REG_MIN_COUNT, $urandom);
      add_packet(beats, bytes);
      ring_send(beats, slots);
    end
    for (int node = 5; node <= 15; node += 5) begin
      ring_write(node, REG_MIN_COUNT, $urandom);
      ring_read(node, REG_ID, value);
    end
    check_staging("staging after other commands and nodes");

    // A write takes effect at its last beat, so a read right behind sees it
    beats.delete();
    packet_bytes(bytes, 2, 0, REG_MIN_COUNT, 32'h0000_1357);
    add_loose_beats(beats, bytes);
    beats[0].sop = 1'b1;
    packet_bytes(other, 1, 0, REG_MIN_COUNT, $urandom);
    add_loose_beats(beats, other);
    beats[6].sop = 1'b1;
    ring_send(beats, slots);
    data_slots = slots[8:11];
    ring_response(data_slots, 0, REG_MIN_COUNT, value);
    if (value !== 32'h0000_1357)
      fail($sformatf("a read right behind a write returns %h, expected 00001357", value));
    staging[REG_MIN_COUNT] = 32'h0000_1357;

    // A start of packet in mid-packet abandons the earlier packet
    scene = "config: packet framing";
    for (int cut = 1; cut <= 5; cut++) begin
      beats.delete();
      packet_bytes(bytes, 2, 0, REG_CONTROL, $urandom);
      bytes = bytes[0:cut - 1];
      add_packet(beats, bytes);
      value = $urandom;
      packet_bytes(other, 2, 0, REG_ROW_WINDOW, value);
      add_packet(beats, other);
      ring_send(beats, slots);
      staging[REG_ROW_WINDOW] = value & register_mask(REG_ROW_WINDOW);
      check_staging($sformatf("staging after a write cut after %0d beats", cut));
    end
    for (int cut = 2; cut <= 5; cut++) begin
      beats.delete();
      packet_bytes(bytes, 1, 0, REG_CONTROL, $urandom);
      bytes = bytes[0:cut - 1];
      add_packet(beats, bytes);
      ring_send(beats, slots);
      ring_expect(0, REG_CONTROL, staging[REG_CONTROL], "read after a cut read");
    end

    // Beats after the sixth pass unchanged, even when they look like a packet
    beats.delete();
    value = $urandom;
    packet_bytes(bytes, 2, 0, REG_COLUMN_WINDOW, value);
    add_packet(beats, bytes);
    packet_bytes(other, 2, 0, REG_CONTROL, $urandom);
    add_loose_beats(beats, other);
    ring_send(beats, slots);
    staging[REG_COLUMN_WINDOW] = value & register_mask(REG_COLUMN_WINDOW);
    beats.delete();
    packet_bytes(bytes, 1, 1, REG_PART_ID, $urandom);
    add_packet(beats, bytes);
    packet_bytes(other, 2, 0, REG_CONTROL, $urandom);
    add_loose_beats(beats, other);
    ring_send(beats, slots);
    check_staging("staging after beats beyond the sixth");
    ring_expect(0, REG_COMMIT, 32'h0, "COMMIT after writes");

    // A window change written across a frame start applies whole from the
    // frame start after its commit. Samples are offered slowly, so each is
    // voted as it arrives and the frame has started before the commit.
    scene             = "config: window change across a frame start";
    ring_idle_percent = 0;
    commit_set(window_set(0));
    wait_landed();
    window_frame(samples);
    for (int round = 0; round < 3; round++) begin
      next_set = window_set((round + 1) % 2);
      push_frame(samples, 100, 20);
      wait_quiet(40000);
      wait_clk(1500);

      cap_at_first_beat = 1;
      shuffle_samples(samples);
      for (int i = 0; i < 12; i++)
        push_beat(samples[i], 0, 20);
      wait (stream_queue.size() == 0 && !offer_active);
      ring_write(0, REG_ROW_WINDOW, next_set[REG_ROW_WINDOW]);
      for (int i = 12; i < samples.size(); i++)
        push_beat(samples[i], i == samples.size() - 1, 20);
      wait_quiet(40000);
      wait_clk(1500);

      for (int i = 0; i < 12; i++)
        push_beat(samples[i], 0, 20);
      wait (stream_queue.size() == 0 && !offer_active);
      write_set(next_set);
      commit(last_slot);
      wait_landed();
      for (int i = 12; i < samples.size(); i++)
        push_beat(samples[i], i == samples.size() - 1, 20);
      wait_quiet(40000);
      cap_at_first_beat = 0;

      push_frame(samples, 0, 0);
      wait_quiet(40000);
      if (epoch_floor != epoch_set.size() - 1)
        fail("the committed window set did not apply from the next frame start");
    end

    // Two commits in quick succession leave the later set
    scene = "config: two commits in quick succession";
    push_frame(samples, 0, 0);
    write_set(window_set(0));
    commit(last_slot);
    ring_write(0, REG_MIN_COUNT, 32'd9);
    staging[REG_MIN_COUNT] = 32'd9;
    commit(last_slot);
    wait_landed();
    wait_quiet(40000);
    push_frame(samples, 0, 0);
    push_frame(samples, 0, 0);
    wait_quiet(40000);
    if (epoch_floor != epoch_set.size() - 1)
      fail("the later of two quick commits is not in effect");
    check_status_group(1);
    check_partition_counts();
  endtask

  // Votes to one word at spacings of 1 to 5 cycles, and replay queues filled
  // by heights straddling a multiple of 8. Spacings below one sample's lane
  // cycles arise only behind replays. The 10-cycle latency from a partition's
  // input register to its bank is internal and cannot be seen at these ports.
  task automatic test_latency_conflicts();
    pattern_t patterns [$];

    scene             = "latency_conflicts";
    check_mode        = CHECK_MODEL;
    ring_idle_percent = 0;
    start_run(3, 2);
    read_identity();
    commit_set(geometry_set(1));
    wait_landed();
    patterns = '{FLAT, HALVES, BEHIND_REPLAY, ONE_BANK, STRADDLE};

    // Tracked after the first frame
    for (int spacing = 1; spacing <= 5; spacing++)
      foreach (patterns[p]) begin
        scene = $sformatf("latency_conflicts: %s at a beat spacing of %0d", patterns[p].name(), spacing);
        pattern_frame(patterns[p], 40, spacing);
      end

    // Acquisition, which also takes the frame number past 31
    commit_set(geometry_set(0));
    wait_landed();
    for (int round = 0; round < 2; round++)
      foreach (patterns[p]) begin
        scene = $sformatf("latency_conflicts: %s in acquisition", patterns[p].name());
        pattern_frame(patterns[p], 24, round * 2 + 1);
      end
    if (results_since_reset < 33)
      fail($sformatf("only %0d results, so the frame number did not wrap", results_since_reset));
    check_status_group(1);
  endtask

  // Cases from the protocol models' test plan; M8, the sustained run with the
  // FIFO full, is the workload run
  task automatic test_counterexamples();
    logic [31:0] samples [$];
    bit          conflict_free;

    check_mode        = CHECK_MODEL;
    ring_idle_percent = 0;
    scene             = "counterexamples";
    start_run(3, 2);
    read_identity();
    commit_set(geometry_set(1));
    wait_landed();
    pattern_frame(FLAT, 20, 1);

    // M1 to M3: one word at random spacings, with other words and bubbles
    // between, in both halves
    for (int round = 0; round < 4; round++) begin
      scene = $sformatf("counterexamples: M1 to M3, round %0d", round);
      samples.delete();
      for (int i = 0; i < 60; i++)
        samples.push_back(pattern_sample(i % 3 == 0 ? HALVES : i % 3 == 1 ? BEHIND_REPLAY : STRADDLE, i));
      conflict_free = frame_conflict_free(samples);
      foreach (samples[i])
        push_beat(samples[i], i == samples.size() - 1, $urandom_range(4, 0));
      wait_quiet(80000);
      check_frame_counters(conflict_free);
    end

    // M4: back-to-back samples with every vote of a lane cycle in one bank,
    // until the lanes stall
    scene = "counterexamples: M4";
    pattern_frame(ONE_BANK, 80, 1);

    // M5: replay queues held near the stall threshold
    scene = "counterexamples: M5";
    samples.delete();
    for (int i = 0; i < 80; i++)
      samples.push_back($urandom_range(2, 0) == 0 ? pattern_sample(ONE_BANK, i) : pattern_sample(FLAT, i));
    conflict_free = frame_conflict_free(samples);
    foreach (samples[i])
      push_beat(samples[i], i == samples.size() - 1, 0);
    wait_quiet(80000);
    check_frame_counters(conflict_free);

    // M6: back-to-back frames, the next one already in the FIFO at each end
    scene = "counterexamples: M6";
    for (int frame = 0; frame < 6; frame++) begin
      samples.delete();
      for (int i = 0; i < 30 + frame * 10; i++)
        samples.push_back(pattern_sample(frame % 2 == 0 ? STRADDLE : BEHIND_REPLAY, i));
      push_frame(samples, 0, 0);
    end
    wait_quiet(150000);
    check_partition_counts();

    // M7: a frame end while votes wait in the replay queues and pipelines
    scene = "counterexamples: M7";
    for (int round = 0; round < 3; round++) begin
      samples.delete();
      for (int i = 0; i < 20; i++)
        samples.push_back(pattern_sample(FLAT, i));
      for (int i = 0; i < 4 + round * 4; i++)
        samples.push_back(pattern_sample(ONE_BANK, i));
      foreach (samples[i])
        push_beat(samples[i], i == samples.size() - 1, 0);
      wait_quiet(80000);
      check_frame_counters(0);
    end
    check_status_group(1);
  endtask

  // Each reset alone and together, at the minimum length, with an access in
  // the first cycle after the release, and at each cycle of a transfer
  task automatic test_resets();
    logic [31:0] samples [$];
    logic [31:0] value;
    longint      last_slot;
    longint      assert_cycle;
    int          results;

    check_mode = CHECK_MODEL;
    window_frame(samples);

    // Power-up: both resets at their minimum length, a beat offered and a
    // packet sent in the first cycle after each release
    scene = "resets: both at the minimum length after power-up";
    clear_bench_state();
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    wait_clk($urandom_range(20, 1));
    packet_bytes(early_packet, 2, 0, REG_CONTROL, 32'h0000_0000);
    early_packet_slot = 0;
    fork
      both_resets(2, 2);
      begin
        wait (rst_n == 1'b0);
        @(negedge clk);
        #0.1;
        push_beat(make_sample(0, 0, 0), 1, 0);
      end
    join
    wait_disp_ready(5000);
    if (clk_cycle - main_release_cycle < 512)
      fail($sformatf("disp_ready rose %0d cycles after rst_n, before the banks can be clear",
                     clk_cycle - main_release_cycle));
    ring_expect(0, REG_CONTROL, default_set()[REG_CONTROL], "CONTROL after a packet in the first ring cycle");
    wait_quiet(20000);
    read_identity();
    if (results_since_reset != 1)
      fail($sformatf("%0d results for the beat offered in the first cycle, expected one", results_since_reset));
    push_frame(samples, 0, 0);
    wait_quiet(40000);
    check_status_group(1);

    // Packets starting on each of the first three ring_clk edges from the
    // one that samples ring_rst_n high
    scene = "resets: packets before the ring is ready";
    for (int slot = 0; slot < 3; slot++) begin
      packet_bytes(early_packet, 2, 0, REG_MIN_COUNT, 32'h0000_0BAD);
      early_packet_slot = slot;
      ring_reset(2 + slot, ring_offset());
      ring_expect(0, REG_MIN_COUNT, default_set()[REG_MIN_COUNT],
                  $sformatf("MIN_COUNT after a packet on edge %0d from the release", slot));
    end

    // rst_n alone in traffic, at the minimum length and longer
    commit_set(window_set(0));
    wait_landed();
    feed_samples     = samples;
    feed_gap_percent = 10;
    for (int round = 0; round < 4; round++) begin
      scene       = $sformatf("resets: rst_n alone in traffic, round %0d", round);
      feed_enable = 1;
      wait_results(results_since_reset + 2, 20000);
      wait_clk($urandom_range(1500, 1));
      main_reset(round < 2 ? 2 : $urandom_range(40, 3), main_offset());
      check_staging("staging after rst_n");
      check_status_group(0);
      wait_disp_ready(5000);
      if (clk_cycle - main_release_cycle < 512)
        fail("disp_ready rose before the banks can be clear");
      wait_results(3, 30000);
    end
    stop_feed();
    check_status_group(1);

    // ring_rst_n alone in traffic: the clk domain goes on, and the defaults
    // follow at a frame start
    for (int round = 0; round < 3; round++) begin
      scene = $sformatf("resets: ring_rst_n alone in traffic, round %0d", round);
      commit_set(window_set(round % 2));
      wait_landed();
      feed_enable = 1;
      wait_results(results_since_reset + 2, 20000);
      results      = results_since_reset;
      assert_cycle = clk_cycle;
      ring_reset(round == 0 ? 2 : $urandom_range(30, 3), ring_offset());
      check_staging("staging after ring_rst_n");
      ring_read(0, REG_FRAME_COUNT, value);
      if (value != 0 && results_since_reset == results && last_result_cycle + 2000 < assert_cycle)
        fail($sformatf("FRAME_COUNT reads %0d after ring_rst_n with no result since, expected 0", value));
      check_status_group(0);
      wait_results(results_since_reset + 4, 20000);
      stop_feed();
      if (epoch_floor != epoch_set.size() - 1)
        fail("the defaults did not apply after ring_rst_n");
    end

    // Both resets together at their minimum length in traffic
    for (int round = 0; round < 3; round++) begin
      scene = $sformatf("resets: both at the minimum length in traffic, round %0d", round);
      commit_set(window_set(round % 2));
      wait_landed();
      feed_enable = 1;
      wait_results(results_since_reset + 1, 20000);
      wait_clk($urandom_range(1000, 1));
      both_resets(2, 2);
      wait_disp_ready(5000);
      wait_results(3, 30000);
      stop_feed();
      if (epoch_floor != epoch_set.size() - 1)
        fail("the defaults are not in effect after both resets");
    end

    // ring_rst_n asserted in each ring cycle of a transfer and held over two
    // frame starts: the frames use the old or the new set whole, then the
    // defaults
    for (int point = 0; point < 14; point++) begin
      scene = $sformatf("resets: ring_rst_n %0d ring cycles after a commit", point);
      commit_set(window_set(0));
      wait_landed();
      feed_enable = 1;
      wait_results(results_since_reset + 1, 20000);
      write_set(window_set(1));
      commit(last_slot);
      while (ring_cycle < last_slot + point)
        @(negedge ring_clk);
      ring_reset_begin(ring_offset());
      wait_results(results_since_reset + 2, 20000);
      ring_reset_end(ring_offset());
      wait_results(results_since_reset + 3, 20000);
      stop_feed();
      if (epoch_floor != epoch_set.size() - 1)
        fail("the defaults did not follow a ring reset during a transfer");
    end

    // rst_n asserted in each clk cycle of a transfer: the later frames use
    // the old or the new set whole, and the new one once it has landed
    for (int point = 0; point < 48; point++) begin
      scene = $sformatf("resets: rst_n %0d cycles after a commit", point);
      write_set(window_set(point % 2));
      commit(last_slot);
      wait_clk(point);
      main_reset(2, main_offset());
      wait_disp_ready(5000);
      wait_landed();
      push_beat(make_sample(0, 0, 0), 1, 0);
      push_frame(samples, 0, 0);
      wait_quiet(40000);
      if (epoch_floor != epoch_set.size() - 1)
        fail("the set committed before rst_n did not land whole");
    end

    // Two commits while rst_n is held low: the later set lands whole
    for (int round = 0; round < 2; round++) begin
      scene = $sformatf("resets: two commits during rst_n, round %0d", round);
      fork
        main_reset(600, main_offset());
        begin
          wait_clk(5);
          write_set(window_set(round % 2));
          commit(last_slot);
          write_set(window_set((round + 1) % 2));
          commit(last_slot);
        end
      join
      wait_disp_ready(5000);
      wait_landed();
      push_beat(make_sample(0, 0, 0), 1, 0);
      push_frame(samples, 0, 0);
      push_frame(samples, 0, 0);
      wait_quiet(40000);
      if (epoch_floor != epoch_set.size() - 1)
        fail("the later of two commits during rst_n is not in effect");
    end
    check_status_group(1);
    check_partition_counts();
  endtask

  task automatic test_workload();
    real spacing;
    int  pairs;
    classify_frames = 1;
    sample_counts   = 1;
    run_case("workload");
    scene = "workload figures";
    foreach (frames_done[f]) begin
      int conflict_free;
      int waited;
      conflict_free = 0;
      waited        = 0;
      for (int j = frames_done[f].first_accept; j <= frames_done[f].last_accept; j++) begin
        conflict_free += int'(accept_conflict_free[j]);
        waited        += int'(accept_waited[j]);
      end
      note($sformatf("frame %0d: %s, %0d beats, %0d conflict-free samples, %0d beats waited for disp_ready",
                     f, frames_done[f].throwaway ? "discarded" : frames_done[f].tracked ? "tracked" : "acquisition",
                     frames_done[f].last_accept - frames_done[f].first_accept + 1, conflict_free, waited));
    end
    cycles_per_sample(1, spacing, pairs);
    if (pairs < 100)
      fail($sformatf("only %0d conflict-free tracked samples behind a full FIFO", pairs));
    else
      $display("FIGURE tracked_cycles_per_sample %0.3f", spacing);
    note($sformatf("tracked spacing over %0d samples, ceil(16 / LANES) = %0d at LANES = %0d",
                   pairs, (16 + lanes - 1) / lanes, lanes));
    cycles_per_sample(0, spacing, pairs);
    if (pairs < 100)
      fail($sformatf("only %0d conflict-free acquisition samples behind a full FIFO", pairs));
    else
      $display("FIGURE acquisition_cycles_per_sample %0.3f", spacing);
    note($sformatf("acquisition spacing over %0d samples, ceil(64 / LANES) = %0d", pairs, (64 + lanes - 1) / lanes));
    if (vote_total == 0)
      fail("no frame's partition counters could be read for the conflict rate");
    else
      $display("FIGURE conflict_rate_pct %0.2f", 100.0 * real'(replay_total) / real'(vote_total));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    string names [$];

    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 8.333;
    void'($urandom(seed));
    tracker  = tracker_reset();
    staging  = default_set();
    deadline = 1.0e9;
    start_clocks();
    $display("parana_rpd_tb: +test=%s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);

    case (test_name)
      "basic": begin
        deadline         = 3.0e6;
        disp_gap_percent = 10;
        disp_gap_max     = 3;
        poll_status      = 1;
        run_case("basic");
      end
      "tracked": begin
        deadline          = 6.0e6;
        disp_gap_percent  = 30;
        disp_gap_max      = 6;
        ready_mode        = READY_RANDOM;
        ready_percent     = 70;
        ring_idle_percent = 20;
        poll_status       = 1;
        run_case("tracked");
      end
      "empty_weak": begin
        deadline         = 3.0e6;
        disp_gap_percent = 20;
        disp_gap_max     = 4;
        ready_mode       = READY_RANDOM;
        ready_percent    = 80;
        run_case("empty_weak");
      end
      "framing": begin
        deadline         = 3.0e6;
        disp_gap_percent = 20;
        disp_gap_max     = 4;
        run_case("framing");
      end
      "ties": begin
        deadline = 10.0e6;
        names    = '{"ties", "zero_limits", "arithmetic"};
        test_cases(names);
      end
      "workload": begin
        deadline = 20.0e6;
        test_workload();
      end
      "backpressure": begin
        deadline   = 20.0e6;
        ready_mode = READY_STRETCHES;
        run_case("tracked");
        if (stall_longest < 1000)
          fail($sformatf("the input never stalled behind a held result (longest %0d cycles)", stall_longest));
        note($sformatf("longest input stall behind a held result: %0d cycles", stall_longest));
      end
      "resets": begin
        deadline = 40.0e6;
        test_resets();
      end
      "config": begin
        deadline = 10.0e6;
        test_config();
      end
      "latency_conflicts": begin
        deadline = 10.0e6;
        test_latency_conflicts();
      end
      "counterexamples": begin
        deadline = 10.0e6;
        test_counterexamples();
      end
      default:
        fail({"unknown +test=", test_name});
    endcase
    finish_run();
  end

endmodule
