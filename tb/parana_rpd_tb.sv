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
  logic        rst_n          = 1'b1;
  logic        disp_valid     = 1'b0;
  logic        disp_last      = 1'b0;
  logic [31:0] disp_data      = '0;
  wire         disp_ready;
  wire         plane_valid;
  wire  [63:0] plane_data;
  logic        plane_ready    = 1'b0;
  logic        ring_clk       = 1'b0;
  logic        ring_rst_n     = 1'b1;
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
    if (frames_closed.size() > 0)
      fail($sformatf("the run ends with %0d frames closed by disp_last and no result for them",
                     frames_closed.size()));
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
        fail($sformatf("watchdog: the run did not end within %0.0f ns", deadline));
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
    ring_out_log[int'(ring_cycle % 64)] = {ring_out_valid, ring_out_sop, ring_out_data};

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
      entered = ring_in_log[int'((ring_cycle - 10) % 64)];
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
      ring_sent_slot[int'(ring_sent % 256)] = ring_cycle;
      ring_sent = ring_sent + 1;
    end else begin
      beat       = '0;
      beat.sop   = 1'($urandom);
      beat.data  = 8'($urandom);
      beat.check = 1'b1;
    end

    // Replaced read data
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
    ring_in_log[int'(ring_cycle % 64)] = {check, replaced, beat.valid, beat.sop, beat.data};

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

  // Packet beats with random idles
  function automatic void add_packet(ref ring_beat_t beats [$], input logic [7:0] bytes [$]);
    foreach (bytes[i]) begin
      if (i > 0)
        while ($urandom_range(99, 0) < ring_idle_percent)
          beats.push_back({1'b0, 1'($urandom), 8'($urandom), 1'b1});
      beats.push_back({1'b1, i == 0, bytes[i], 1'b1});
    end
  endfunction

  // Beats without a start of packet
  function automatic void add_loose_beats(ref ring_beat_t beats [$], input logic [7:0] bytes [$]);
    foreach (bytes[i])
      beats.push_back({1'b1, 1'b0, bytes[i], 1'b1});
  endfunction

  // One process serves every ring transfer, and another the heavier checks
  // below. The simulator inlines each task call, so writing these out at
  // every call would grow the compiled bench beyond what the compiler
  // handles in reasonable time.
  typedef enum int { RING_BEATS, RING_READ, RING_WRITE } ring_kind_t;

  class ring_request;
    ring_kind_t  kind;
    int          node;
    int          address;
    logic [31:0] value;
    bit          check;
    logic [31:0] expected;
    string       what;
    string       place;
    ring_beat_t  beats [$];
    int          response_first;
    longint      slots [$];
  endclass

  ring_request ring_requests [$];
  longint      ring_requests_made = 0;
  longint      ring_requests_done = 0;

  initial begin : ring_server
    ring_request request;
    logic [7:0]  bytes [$];
    ring_beat_t  beats [$];
    longint      first;
    longint      data_slots [$];
    logic [9:0]  left;
    int          index;
    forever begin
      wait (ring_requests_made > ring_requests_done);
      request = ring_requests.pop_front();

      // Packet
      if (request.kind != RING_BEATS) begin
        packet_bytes(bytes, request.kind == RING_READ ? 1 : 2, request.node, request.address,
                     request.kind == RING_READ ? $urandom : request.value);
        beats.delete();
        add_packet(beats, bytes);
        request.beats = beats;
        request.response_first = request.kind == RING_READ ? 2 : -1;
        request.place          = $sformatf("node %0d address %h", request.node, request.address);
      end

      // Beats
      wait_ring_ready();
      @(negedge ring_clk);
      #1;
      first = ring_pushed;
      foreach (request.beats[i])
        ring_enqueue(request.beats[i]);
      while (ring_sent < ring_pushed)
        @(negedge ring_clk);
      #1;
      request.slots.delete();
      for (longint number = first; number < ring_pushed; number++)
        request.slots.push_back(ring_sent_slot[int'(number % 256)]);

      // Read data
      if (request.response_first >= 0) begin
        data_slots.delete();
        index = 0;
        foreach (request.beats[i])
          if (request.beats[i].valid) begin
            if (index >= request.response_first && index < request.response_first + 4)
              data_slots.push_back(request.slots[i]);
            index++;
          end
        while (ring_cycle < data_slots[3] + 10)
          @(negedge ring_clk);
        #1;
        request.value = '0;
        for (int i = 0; i < 4; i++) begin
          left = ring_out_log[int'((data_slots[i] + 10) % 64)];
          if (left[9] !== 1'b1 || left[8] !== 1'b0)
            fail($sformatf("read of %s: data beat %0d is not on ring_out in ring cycle %0d", request.place,
                           i + 2, data_slots[i] + 10));
          request.value = {request.value[23:0], left[7:0]};
        end
        if (request.check && request.value !== request.expected)
          fail($sformatf("%s: %s reads %h, expected %h", request.what, request.place, request.value,
                         request.expected));
      end
      ring_requests_done++;
    end
  end

  // Callers wait on each change of the done count rather than with wait().
  // The simulator inlines this task, and a wait() at each of its 90 call
  // sites became a trigger of its own, evaluated in every time step, which
  // took about half of each run's time.
  task automatic ring_transfer(ring_request request);
    longint ticket;
    ring_requests.push_back(request);
    ring_requests_made++;
    ticket = ring_requests_made;
    while (ring_requests_done < ticket)
      @(ring_requests_done);
  endtask

  task automatic ring_send(ring_beat_t beats [$], output longint slots [$]);
    ring_request request;
    request                = new();
    request.kind           = RING_BEATS;
    request.beats          = beats;
    request.response_first = -1;
    request.check          = 0;
    ring_transfer(request);
    slots = request.slots;
  endtask

  // Beats with a read response
  task automatic ring_send_read(ring_beat_t beats [$], int response_first, string what, output logic [31:0] value);
    ring_request request;
    request                = new();
    request.kind           = RING_BEATS;
    request.beats          = beats;
    request.response_first = response_first;
    request.check          = 0;
    request.what           = what;
    request.place          = what;
    ring_transfer(request);
    value = request.value;
  endtask

  task automatic ring_access(ring_kind_t kind, int node, int address, logic [31:0] value, bit check,
                             string what, output logic [31:0] result);
    ring_request request;
    request          = new();
    request.kind     = kind;
    request.node     = node;
    request.address  = address;
    request.value    = value;
    request.check    = check;
    request.expected = value;
    request.what     = what;
    ring_transfer(request);
    result = request.value;
  endtask

  task automatic ring_write(int node, int address, logic [31:0] value);
    logic [31:0] unused;
    ring_access(RING_WRITE, node, address, value, 0, "", unused);
  endtask

  task automatic ring_read(int node, int address, output logic [31:0] value);
    ring_access(RING_READ, node, address, 32'h0, 0, "", value);
  endtask

  task automatic ring_expect(int node, int address, logic [31:0] expected, string what);
    logic [31:0] unused;
    ring_access(RING_READ, node, address, expected, 1, what, unused);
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
    longint       close_cycle;
    int           epoch_required;
    int           epoch_cap;
    bit           tracked;
    bit           conflict_free;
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
    record.close_cycle    = 0;
    record.epoch_required = 0;
    record.epoch_cap      = -1;
    record.tracked        = 0;
    record.conflict_free  = 0;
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
      frame_open.close_cycle    = cycle;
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

  // Conflict-free samples of a case frame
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
    epoch_floor          = matched;
    last_outcome         = matched_outcome;
    last_outcome_valid   = 1;
    record.totals        = matched_outcome.totals;
    record.conflict_free = frame_conflict_free(epoch_set[matched], record.samples);
    tracker              = tracker_next(tracker, epoch_set[matched], result);
  endtask

  // Results are checked when they first appear on plane_data.
  task automatic result_offered(logic [63:0] result);
    frame_record record;
    int          index;
    index             = results_since_reset;
    last_result_cycle = clk_cycle;
    result_wait       = 0;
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
    if (plane_valid === 1'b1 && rst_n && main_reset_seen && (!sink_valid || accepted || !same_reset))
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

    // Longest input stall
    if (plane_valid === 1'b1 && !plane_ready && offer_active && disp_ready === 1'b0) begin
      if (clk_cycle - stall_start > stall_longest)
        stall_longest = clk_cycle - stall_start;
    end else begin
      stall_start = clk_cycle;
    end

    sink_valid      = plane_valid === 1'b1 && rst_n && main_reset_seen;
    sink_ready      = plane_ready;
    sink_data       = plane_data;
    sink_reset_mark = main_reset_count;
  end

  // ==========================================================================
  // Result of every frame
  // ==========================================================================

  // A frame closed by disp_last must give a result. The wait counts the
  // cycles in which a closed frame has none and the result port is free,
  // and restarts at each result. The limit covers a full FIFO of samples
  // whose votes all meet in one bank, and a frame end behind them.
  localparam int RESULT_WAIT_LIMIT = 40000;

  int result_wait = 0;

  always @(negedge clk) begin : result_watch
    if (frames_closed.size() == 0 || !rst_n)
      result_wait = 0;
    else if (plane_valid !== 1'b1 || plane_ready)
      result_wait++;
    if (result_wait >= RESULT_WAIT_LIMIT) begin
      fail($sformatf("no result for %0d cycles while %0d frames closed by disp_last wait for one; the oldest closed in clk cycle %0d",
                     RESULT_WAIT_LIMIT, frames_closed.size(), frames_closed[0].close_cycle));
      finish_run();
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  int     main_reset_count   = 0;
  bit     main_reset_seen    = 0;
  longint main_release_cycle = 0;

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

  // The defaults follow as if committed.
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

  // Early packet after a ring reset
  logic [7:0] early_packet [$];
  int         early_packet_slot = 0;

  // The assertion is asynchronous, so ring_out_valid falls well before the
  // next ring_clk edge, even with a beat on ring_out.
  task automatic ring_reset_begin(real offset);
    @(negedge ring_clk);
    #(offset);
    ring_rst_n = 1'b0;
    ring_reset_assert();
    #1;
    if (ring_out_valid !== 1'b0)
      fail("ring_out_valid is not low 1 ns after ring_rst_n fell");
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
    ring_rst_n      = 1'b1;
    ring_ready_slot = ring_cycle + 5;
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

  task automatic write_set_body(config_set_t set);
    for (int address = 1; address <= 9; address++)
      ring_write(0, address, set[address]);
    staging = masked_set(set);
  endtask

  task automatic staging_body(string what);
    for (int address = 1; address <= 9; address++)
      ring_expect(0, address, staging[address], what);
  endtask

  task automatic commit_body(output longint last_slot);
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


  // STATUS bit 8 stays high until the set has landed and the handshake is idle.
  task automatic landed_body();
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
  // Operation service
  // ==========================================================================

  typedef enum int {
    OP_STATUS,
    OP_STATUS_FINAL,
    OP_STAGING,
    OP_PARTITION_COUNTS,
    OP_LANDED,
    OP_WRITE_SET,
    OP_COMMIT,
    OP_IDENTITY
  } operation_kind_t;

  class operation;
    operation_kind_t kind;
    config_set_t     set;
    string           what;
    longint          slot;
  endclass

  operation operations [$];
  longint   operations_made = 0;
  longint   operations_done = 0;

  initial begin : operation_service
    operation request;
    forever begin
      wait (operations_made > operations_done);
      request = operations.pop_front();
      case (request.kind)
        OP_STATUS:           status_group_body(0);
        OP_STATUS_FINAL:     status_group_body(1);
        OP_STAGING:          staging_body(request.what);
        OP_PARTITION_COUNTS: partition_counts_body();
        OP_LANDED:           landed_body();
        OP_WRITE_SET:        write_set_body(request.set);
        OP_COMMIT:           commit_body(request.slot);
        OP_IDENTITY:         identity_body();
      endcase
      operations_done++;
    end
  end

  // Waits on the done count, as ring_transfer does
  task automatic operate(operation_kind_t kind, config_set_t set, string what, output longint slot);
    operation request;
    longint   ticket;
    request      = new();
    request.kind = kind;
    request.set  = set;
    request.what = what;
    operations.push_back(request);
    operations_made++;
    ticket = operations_made;
    while (operations_done < ticket)
      @(operations_done);
    slot = request.slot;
  endtask

  task automatic check_status_group(bit final_read);
    longint unused;
    operate(final_read ? OP_STATUS_FINAL : OP_STATUS, '0, "", unused);
  endtask

  task automatic check_staging(string what);
    longint unused;
    operate(OP_STAGING, '0, what, unused);
  endtask

  task automatic check_partition_counts();
    longint unused;
    operate(OP_PARTITION_COUNTS, '0, "", unused);
  endtask

  task automatic wait_landed();
    longint unused;
    operate(OP_LANDED, '0, "", unused);
  endtask

  task automatic write_set(config_set_t set);
    longint unused;
    operate(OP_WRITE_SET, set, "", unused);
  endtask

  // Commit, with its last beat's slot
  task automatic commit(output longint last_slot);
    operate(OP_COMMIT, '0, "", last_slot);
  endtask

  task automatic commit_set(config_set_t set);
    longint unused;
    operate(OP_WRITE_SET, set, "", unused);
    operate(OP_COMMIT, '0, "", unused);
  endtask

  task automatic read_identity();
    longint unused;
    operate(OP_IDENTITY, '0, "", unused);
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

  // Queued beats taken and results sent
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
  task automatic status_group_body(bit final_read);
    logic [31:0] frame_count;
    logic [31:0] frame_count_after;
    logic [31:0] no_plane;
    logic [31:0] high;
    logic [31:0] low;
    logic [31:0] status;
    int          found;
    int          newest;
    int          addresses [$];
    logic [31:0] values [6];
    addresses = '{REG_FRAME_COUNT, REG_NO_PLANE_COUNT, REG_RESULT_HIGH, REG_RESULT_LOW, REG_STATUS, REG_FRAME_COUNT};
    for (int attempt = 0; attempt < 4; attempt++) begin
      foreach (addresses[i])
        ring_read(0, addresses[i], values[i]);
      frame_count       = values[0];
      no_plane          = values[1];
      high              = values[2];
      low               = values[3];
      status            = values[4];
      frame_count_after = values[5];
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

  // Partition counters of the last frame
  task automatic partition_counts_body();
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
  logic [35:0] file_beats [131072];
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

  // Arrays are filled with the sentinel first, so a short file ends there.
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

  task automatic identity_body();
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

  // Conflict rate counters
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
      replay_total += longint'(replays[part]);
      vote_total   += longint'(votes[part]);
    end
  endtask

  // Mean spacing of accepted beats that waited for a full FIFO, where the
  // samples then leaving the FIFO (some 256 beats earlier) are conflict-free.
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

    // Configuration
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
      if (case_status[i][47:40] == 8'h00 && int'(case_status[i][39:32]) == REG_FRAME_COUNT)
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

  // The last sample carries disp_last, or a zero-disparity beat closes the frame.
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

  // Frame feeder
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

  // Conflicts under the set a frame was voted with, from the state before it
  function automatic bit frame_conflict_free(config_set_t set, logic [31:0] samples [$]);
    config_fields_t fields;
    fields = decode_set(set);
    foreach (samples[i])
      if (sample_voted(fields, samples[i]) && !sample_conflict_free(fields, tracker, samples[i], lanes))
        return 0;
    return 1;
  endfunction

  // Partition counters after a frame. Replays must appear exactly when some
  // lane cycle met a bank conflict.
  task automatic check_frame_counters();
    logic [31:0] replays;
    logic [31:0] votes;
    longint      replay_sum;
    bit          conflict_free;
    if (frames_done.size() == 0 || !last_outcome_valid)
      return;
    conflict_free = frames_done[frames_done.size() - 1].conflict_free;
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

  // One frame checked on its own
  task automatic checked_frame(logic [31:0] samples [$], int spacing);
    foreach (samples[i])
      push_beat(samples[i], i == samples.size() - 1, spacing - 1);
    wait_quiet(80000);
    check_frame_counters();
  endtask

  task automatic pattern_frame(pattern_t pattern, int count, int spacing, int m);
    logic [31:0] samples [$];
    for (int i = 0; i < count; i++)
      samples.push_back(pattern_sample(pattern, i, m));
    checked_frame(samples, spacing);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  //
  // Design review findings and the runs that cover them:
  //   R1   latency_conflicts: votes to one word at beat spacings of 1 to 5
  //        cycles, exact peak counts, neighborhood weights and VOTE_COUNT,
  //        and words taken from R3 and W1 in every bank and half;
  //        long_cases: one counter taken from W1 at every count to 63,500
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
  //   S4   ties: eight equal maxima in one scan word, seven in one partition,
  //        and equal maxima in all four partitions with the lowest index in
  //        partitions 0, 2, 3 and 1 in turn; saturation (in ties): saturated
  //        equal maxima in all four partitions
  //   C1   every run: a frame closed by disp_last without a result fails
  //        (result watch), and so does a run that ends with one waiting;
  //        resets: rst_n at points through a frame end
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
  //   M9        every run: the result watch; resets: rst_n through a
  //             frame end

  // Register map and configuration
  task automatic test_config();
    logic [31:0] value;
    logic [31:0] written [10];
    logic [7:0]  unmapped [$];
    int          commands [$];
    ring_beat_t  beats [$];
    logic [7:0]  bytes [$];
    logic [7:0]  other [$];
    longint      slots [$];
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
      ring_write(0, int'(unmapped[i]), $urandom);
      ring_expect(0, int'(unmapped[i]), 32'h0, "unmapped address");
    end
    for (int part = 1; part <= 4; part++) begin
      ring_write(part, 'h01, $urandom);
      ring_expect(part, 'h01, 32'h0, "unmapped partition address");
      ring_expect(part, 'h13, 32'h0, "unmapped partition address");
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

    // A write takes effect at its last beat, so a read right behind sees it.
    beats.delete();
    packet_bytes(bytes, 2, 0, REG_MIN_COUNT, 32'h0000_1357);
    add_loose_beats(beats, bytes);
    beats[0].sop = 1'b1;
    packet_bytes(other, 1, 0, REG_MIN_COUNT, $urandom);
    add_loose_beats(beats, other);
    beats[6].sop = 1'b1;
    ring_send_read(beats, 8, "read right behind a write", value);
    if (value !== 32'h0000_1357)
      fail($sformatf("a read right behind a write returns %h, expected 00001357", value));
    staging[REG_MIN_COUNT] = 32'h0000_1357;

    // STATUS bit 8 is high right behind a commit, since the handshake back
    // to the ring domain takes more than the three cycles to beat 2
    for (int round = 0; round < 2; round++) begin
      beats.delete();
      packet_bytes(bytes, 2, 0, REG_COMMIT, $urandom);
      add_loose_beats(beats, bytes);
      beats[0].sop = 1'b1;
      packet_bytes(other, 1, 0, REG_STATUS, $urandom);
      add_loose_beats(beats, other);
      beats[6].sop = 1'b1;
      ring_send_read(beats, 8, "STATUS right behind a commit", value);
      epoch_set.push_back(staging);
      epoch_last_commit = epoch_set.size() - 1;
      if (value[8] !== 1'b1)
        fail($sformatf("STATUS reads %h right behind a commit, without bit 8", value));
      wait_landed();
    end

    // A start of packet in mid-packet abandons the earlier packet.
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

    // Beats after the sixth pass unchanged, even when they look like a packet.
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

    // Two quick commits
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

  // Replay packing rows at four lanes
  // A row holds a sample whose votes crowd one bank (height step per roll,
  // then height at roll 0) and up to four probes (step, height). Each probe
  // votes roll r - 4 at the height that the sample gives roll r, which is
  // where a queued vote of rolls 4 to 7 lands if its roll bit 2 is lost, so 4
  // samples and 3 of each probe then make that bin the peak. The rows queue a
  // loser of every rank and lane in every bank, except four losers in bank 2,
  // which no linear height profile gives.
  localparam int PACKING_ROWS = 16;

  int packing_rows [PACKING_ROWS][10] = '{
      '{  7,   7,  -1,  35,  -1,  51,  -1,  43,  -1,  59},
      '{ -7,  54,  -6,  26,   2,  17,   2,   8,  -2,  11},
      '{ -7,  70,   4,  42,   2,  33,   2,  24,   6,   3},
      '{ -5,  42,  -2,  22,   2,   8,   2,   1,   0,   0},
      '{ -6,  48,  -1,  19,  -4,  20,  -4,  18,   0,   0},
      '{ -6,  64,  -1,  35,  10,   8, -12,  58,   0,   0},
      '{ -7,  62,   5,  34,   2,  25,   2,  16, -11,  46},
      '{  2,   4,  -9,  34,   4,   6,   0,   0,   0,   0},
      '{  2,  12,  -9,  42,   4,  14,   0,   0,   0,   0},
      '{ -2,  18,   1,   4,  -1,   7,   0,   0,   0,   0},
      '{  5,   6,   6,  25,  -2,  47,   0,   0,   0,   0},
      '{ -6,  72,  -1,  43,  10,  16, -12,  66,   0,   0},
      '{ -7,  46,  -4,  18,   2,   9,  -2,   8,   0,   0},
      '{  1,   1,  -2,  14,   0,   0,   0,   0,   0,   0},
      '{ -3,  42,  10,   4,   6,   3,   0,   0,   0,   0},
      '{ -6,  56,  -1,  27, -11,  42, -10,  44,   0,   0}
  };

  // Forwarding pairs in pitch bin 12, voted in tracked mode from pitch bin 9,
  // where partition 0 takes each sample in four lane cycles. Sample A votes
  // height K - 8r, so all its votes fall in one bank and queue behind each
  // other. Sample B votes the chosen roll at A's height, and no other roll in
  // that bank, so its vote reaches the bank one or two cycles after A's and
  // takes the word from R3 or from W1. Each row gives K and the roll, and
  // each bank has a lower and an upper half for both spacings.
  localparam int FORWARDING_ROWS = 16;

  int forwarding_rows [FORWARDING_ROWS][2] = '{
      '{36, 4}, '{37, 4},   // R3, bank 0
      '{76, 7}, '{77, 7},   // R3, bank 1
      '{84, 7}, '{85, 7},   // R3, bank 2
      '{28, 3}, '{29, 3},   // R3, bank 3
      '{34, 3}, '{35, 3},   // W1, bank 0
      '{76, 6}, '{77, 6},   // W1, bank 1
      '{84, 6}, '{85, 6},   // W1, bank 2
      '{26, 2}, '{27, 2}    // W1, bank 3
  };

  function automatic void forwarding_frame(ref logic [31:0] samples [$], input int height, input int roll,
                                           input int pairs);
    samples.delete();
    repeat (pairs) begin
      samples.push_back(packing_sample(12, -8, height));
      samples.push_back(packing_sample(12, 16, height - 24 * roll));
    end
  endfunction

  // Votes to one word at spacings of 1 to 5 cycles, replay queues filled by
  // heights straddling a multiple of 8, and queue entries packed from every
  // loser rank and lane in each partition. Spacings below one sample's lane
  // cycles arise only behind replays. The 10-cycle latency from a partition's
  // input register to its bank is internal and cannot be seen at these ports.
  task automatic test_latency_conflicts();
    pattern_t    patterns [$];
    logic [31:0] samples [$];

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
        pattern_frame(patterns[p], 40, spacing, 0);
      end

    // Acquisition frames also take the frame number past 31.
    commit_set(geometry_set(0));
    wait_landed();
    for (int round = 0; round < 2; round++)
      foreach (patterns[p]) begin
        scene = $sformatf("latency_conflicts: %s in acquisition", patterns[p].name());
        pattern_frame(patterns[p], 24, round * 2 + 1, 0);
      end

    // Replay packing in every partition
    // Pitch bins 0 to 3 come first in their partitions, so each sample's
    // votes take its first two lane cycles and the queues drain before the
    // next sample.
    commit_set(packing_set());
    wait_landed();
    foreach (packing_rows[row]) begin
      scene = $sformatf("latency_conflicts: replay packing, one-bank step %0d from height %0d",
                        packing_rows[row][0], packing_rows[row][1]);
      samples.delete();
      for (int part = 0; part < 4; part++) begin
        repeat (4) samples.push_back(packing_sample(part, packing_rows[row][0], packing_rows[row][1]));
        for (int probe = 2; probe < 10; probe += 2)
          if (packing_rows[row][probe] != 0)
            repeat (3) samples.push_back(packing_sample(part, packing_rows[row][probe],
                                                        packing_rows[row][probe + 1]));
      end
      shuffle_samples(samples);
      checked_frame(samples, 1);
    end

    // Forwarding pairs. The set lands after the next frame has started, so
    // that frame keeps the packing set, and tracking starts after the one
    // behind it.
    commit_set(forwarding_set());
    wait_landed();
    forwarding_frame(samples, forwarding_rows[0][0], forwarding_rows[0][1], 4);
    checked_frame(samples, 1);
    checked_frame(samples, 1);
    foreach (forwarding_rows[row]) begin
      scene = $sformatf("latency_conflicts: forwarding pairs from height %0d at roll %0d",
                        forwarding_rows[row][0], forwarding_rows[row][1]);
      forwarding_frame(samples, forwarding_rows[row][0], forwarding_rows[row][1], 13);
      checked_frame(samples, 1);
    end

    if (results_since_reset < 33)
      fail($sformatf("only %0d results, so the frame number did not wrap", results_since_reset));
    check_status_group(1);
  endtask

  // The W1 forwarding pairs of bank 0 count one counter to 63,500, so that a
  // vote taken from W1 meets every count up to there, 0xF7FF among them.
  // Partition 0 takes a pair in eight cycles, about 254,000 cycles in all.
  task automatic test_long_forwarding();
    logic [31:0] samples [$];

    scene             = "long_cases: W1 forwarding to a count of 63,500";
    check_mode        = CHECK_MODEL;
    ring_idle_percent = 0;
    start_run(3, 2);
    read_identity();
    commit_set(forwarding_set());
    wait_landed();

    // Discarded frame, then one that starts the tracking
    push_beat(make_sample(0, 0, 0), 1, 0);
    forwarding_frame(samples, 35, 3, 4);
    checked_frame(samples, 1);

    // Long frame
    forwarding_frame(samples, 35, 3, 31750);
    foreach (samples[i])
      push_beat(samples[i], i == samples.size() - 1, 0);
    wait_quiet(300000);
    check_frame_counters();
    check_status_group(1);
  endtask

  // Counts past 2047 in each partition, after the long frame and in its
  // tracked window. A sample votes all eight rolls of one pitch bin at one
  // height, and roll 0 wins the tie, so the peak scan must carry count bit 11
  // of the bank that holds roll 0 (banks 3, 0, 1 and 2 in partitions 0 to 3).
  localparam int HIGH_COUNT = 2048;

  task automatic test_high_counts();
    logic [31:0] samples [$];
    int          heights [4];
    logic [63:0] result;

    heights = '{28, 4, 12, 20};
    for (int part = 0; part < 4; part++) begin
      scene = $sformatf("long_cases: count %0d in bank %0d of partition %0d", HIGH_COUNT, heights[part] >> 3,
                        part);
      samples.delete();
      repeat (HIGH_COUNT) samples.push_back(packing_sample(12 + part, 0, heights[part]));
      checked_frame(samples, 1);
      result = results_seen[results_seen.size() - 1];
      if (result[15:0] != 16'(HIGH_COUNT))
        fail($sformatf("the frame's peak count is %0d, expected %0d", result[15:0], HIGH_COUNT));
    end
    check_status_group(1);
  endtask

  // Protocol model test plan. M8 is the workload run.
  task automatic test_counterexamples();
    logic [31:0] samples [$];
    int          pitches [$];
    int          disp;

    check_mode        = CHECK_MODEL;
    ring_idle_percent = 0;
    scene             = "counterexamples";
    pitches           = '{5, 10, 15, 24, 31, 2, 19};
    start_run(3, 2);
    read_identity();
    commit_set(geometry_set(1));
    wait_landed();
    pattern_frame(FLAT, 20, 1, 0);

    // M1 to M3 at random spacings
    for (int round = 0; round < 4; round++) begin
      scene = $sformatf("counterexamples: M1 to M3, round %0d", round);
      samples.delete();
      for (int i = 0; i < 60; i++)
        samples.push_back(pattern_sample(i % 3 == 0 ? HALVES : i % 3 == 1 ? BEHIND_REPLAY : STRADDLE, i, 0));
      foreach (samples[i])
        push_beat(samples[i], i == samples.size() - 1, $urandom_range(4, 0));
      wait_quiet(80000);
      check_frame_counters();
    end

    // M4 one-bank lane cycles
    scene = "counterexamples: M4";
    pattern_frame(ONE_BANK, 80, 1, 0);

    // M5 replay queues near the stall threshold
    scene = "counterexamples: M5";
    samples.delete();
    for (int i = 0; i < 80; i++)
      samples.push_back($urandom_range(2, 0) == 0 ? pattern_sample(ONE_BANK, i, 0) : pattern_sample(FLAT, i, 0));
    foreach (samples[i])
      push_beat(samples[i], i == samples.size() - 1, 0);
    wait_quiet(80000);
    check_frame_counters();

    // M6 back-to-back frames
    scene = "counterexamples: M6";
    for (int frame = 0; frame < 6; frame++) begin
      samples.delete();
      for (int i = 0; i < 30 + frame * 10; i++)
        samples.push_back(pattern_sample(frame % 2 == 0 ? STRADDLE : BEHIND_REPLAY, i, 0));
      push_frame(samples, 0, 0);
    end
    wait_quiet(150000);
    check_partition_counts();

    // M7 frame end with votes queued
    scene = "counterexamples: M7";
    for (int round = 0; round < 3; round++) begin
      samples.delete();
      for (int i = 0; i < 20; i++)
        samples.push_back(pattern_sample(FLAT, i, 0));
      for (int i = 0; i < 4 + round * 4; i++)
        samples.push_back(pattern_sample(ONE_BANK, i, 0));
      foreach (samples[i])
        push_beat(samples[i], i == samples.size() - 1, 0);
      wait_quiet(80000);
      check_frame_counters();
    end

    // Peaks placed in every partition, so that the replays and the peak scan
    // of each one decide results
    foreach (pitches[g]) begin
      scene = $sformatf("counterexamples: peaks at pitch bin %0d", pitches[g]);
      commit_set(placement_set(pitches[g]));
      wait_landed();
      pattern_frame(ONE_BANK, 40, 1, 1);
      pattern_frame(STRADDLE, 40, 1, 1);
      pattern_frame(BEHIND_REPLAY, 40, 2, 1);

      // Height disp - 8r with disp up to 119 leaves the lower rolls out of
      // range, so the peak and its runners-up fall on varied rolls, heights
      // and halves
      for (int round = 0; round < 2; round++) begin
        samples.delete();
        for (int group = 0; group < 4; group++) begin
          disp = $urandom_range(119, 32);
          repeat (12 - group) samples.push_back(geometry_sample(1, -2, disp));
        end
        shuffle_samples(samples);
        checked_frame(samples, 1);
      end
    end
    check_status_group(1);
  endtask

  // Each reset alone and together, at the minimum length, with an access in
  // the first cycle after the release, and at each cycle of a transfer.
  task automatic test_resets();
    logic [31:0] samples [$];
    logic [31:0] value;
    longint      last_slot;
    longint      assert_cycle;
    int          results;
    int          latency;

    check_mode = CHECK_MODEL;
    window_frame(samples);

    // Power-up with both resets at their minimum length. A beat is offered
    // and a packet sent in the first cycle after each release.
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

    // Packets on the first three ring edges after the release
    scene = "resets: packets before the ring is ready";
    for (int slot = 0; slot < 3; slot++) begin
      packet_bytes(early_packet, 2, 0, REG_MIN_COUNT, 32'h0000_0BAD);
      early_packet_slot = slot;
      ring_reset(2 + slot, ring_offset());
      ring_expect(0, REG_MIN_COUNT, default_set()[REG_MIN_COUNT],
                  $sformatf("MIN_COUNT after a packet on edge %0d from the release", slot));

      // No transfer was in flight, so every status register stays cleared
      for (int address = REG_FRAME_COUNT; address <= REG_RESULT_LOW; address++)
        ring_expect(0, address, 32'h0, "status after a ring reset with no transfer in flight");
      for (int part = 1; part <= 4; part++)
        for (int address = REG_VOTE_COUNT; address <= REG_RANGE_COUNT; address++)
          ring_expect(part, address, 32'h0, "partition counter after a ring reset with no transfer in flight");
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
      wait_disp_ready(5000);
      if (clk_cycle - main_release_cycle < 512)
        fail("disp_ready rose before the banks can be clear");
      check_staging("staging after rst_n");
      check_status_group(0);
      wait_results(3, 30000);
    end
    stop_feed();
    check_status_group(1);

    // rst_n at points through a frame end, counted from its last beat:
    // every 60 cycles, and every 5 over the 200 before its result, where the
    // peak responses, the merge, the readback and the fit lie. A reference
    // frame gives that latency, from the same state. The frame discarded
    // after each release sends no frame end, so the merge of the frame after
    // it must wait for that frame's own peaks.
    main_reset(2, main_offset());
    wait_disp_ready(5000);
    push_beat(make_sample(0, 0, 0), 1, 0);
    push_frame(samples, 0, 0);
    wait_quiet(40000);
    wait_clk(600);
    push_frame(samples, 0, 0);
    wait_quiet(40000);
    latency = int'(last_result_cycle - frames_done[frames_done.size() - 1].close_cycle);
    for (int point = 0; point <= latency; point += point < latency - 200 ? 60 : 5) begin
      scene = $sformatf("resets: rst_n %0d cycles after a frame's last beat, %0d before its result",
                        point, latency - point);
      wait_clk(600);
      push_frame(samples, 0, 0);
      for (int waited = 0; frames_closed.size() == 0 && waited < 5000; waited++)
        @(negedge clk);
      if (frames_closed.size() == 0)
        fail("the frame before the reset was not taken");
      wait_clk(point);
      main_reset(2, main_offset());
      wait_disp_ready(5000);
      push_beat(make_sample(0, 0, 0), 1, 0);
      push_frame(samples, 0, 0);
      wait_quiet(40000);
    end

    // ring_rst_n alone in traffic. The clk domain goes on, and the defaults
    // follow at a frame start.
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

    // ring_rst_n in each ring cycle of a transfer, held over two frame
    // starts. The frames use the old or the new set whole, then the defaults.
    for (int point = 1; point <= 10; point++) begin
      scene = $sformatf("resets: ring_rst_n in ring cycle %0d after a commit", point);
      commit_set(window_set(0));
      wait_landed();
      feed_enable = 1;
      wait_results(results_since_reset + 1, 20000);
      write_set(window_set(1));
      commit(last_slot);
      while (ring_cycle + 1 < last_slot + longint'(point))
        @(negedge ring_clk);
      ring_reset_begin(ring_offset());
      wait_results(results_since_reset + 2, 20000);
      ring_reset_end(ring_offset());
      wait_results(results_since_reset + 3, 20000);
      stop_feed();
      if (epoch_floor != epoch_set.size() - 1)
        fail("the defaults did not follow a ring reset during a transfer");
    end

    // rst_n in each clk cycle of a transfer. The frames use the old or the
    // new set whole, and the new one once it has landed.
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

    // Two commits during rst_n
    for (int round = 0; round < 2; round++) begin
      scene = $sformatf("resets: two commits during rst_n, round %0d", round);
      fork
        main_reset(2000, main_offset());
        begin
          wait_clk(5);
          write_set(window_set(round % 2));
          commit(last_slot);
          write_set(window_set((round + 1) % 2));
          commit(last_slot);
          if (rst_n !== 1'b0)
            fail("the bench's second commit came after the release of rst_n");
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

  task automatic workload_figures();
    real spacing;
    int  pairs;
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
    foreach (ring_in_log[i])
      ring_in_log[i] = '0;
    foreach (ring_out_log[i])
      ring_out_log[i] = '0;
    start_clocks();
    $display("parana_rpd_tb: +test=%s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);

    // Power-up
    // Both resets start high for four ring_clk periods, so that each reset
    // synchronizer fills with ones and its output falls with the first
    // reset. A simulated register that starts at a random value clears only
    // on that falling edge: behind a closed clock gate, one whose reset
    // started low stayed at its random value through the reset.
    repeat (4) @(negedge ring_clk);

    // Case runs set their pace here and share one call of run_case
    case (test_name)
      "basic": begin
        deadline         = 3.0e6;
        disp_gap_percent = 10;
        disp_gap_max     = 3;
        poll_status      = 1;
        names            = '{"basic"};
      end
      "tracked": begin
        deadline          = 6.0e6;
        disp_gap_percent  = 30;
        disp_gap_max      = 6;
        ready_mode        = READY_RANDOM;
        ready_percent     = 70;
        ring_idle_percent = 20;
        poll_status       = 1;
        names             = '{"tracked"};
      end
      "empty_weak": begin
        deadline         = 3.0e6;
        disp_gap_percent = 20;
        disp_gap_max     = 4;
        ready_mode       = READY_RANDOM;
        ready_percent    = 80;
        names            = '{"empty_weak"};
      end
      "framing": begin
        deadline         = 3.0e6;
        disp_gap_percent = 20;
        disp_gap_max     = 4;
        names            = '{"framing"};
      end
      "ties": begin
        deadline = 10.0e6;
        names    = '{"ties", "zero_limits", "arithmetic", "saturation"};
      end
      "workload": begin
        deadline        = 20.0e6;
        classify_frames = 1;
        sample_counts   = 1;
        names           = '{"workload"};
      end
      "backpressure": begin
        deadline   = 20.0e6;
        ready_mode = READY_STRETCHES;
        names      = '{"tracked"};
      end
      "long_cases": begin
        deadline = 10.0e6;
        names    = '{"frame_wrap"};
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
    foreach (names[i])
      run_case(names[i]);
    if (test_name == "long_cases") begin
      test_long_forwarding();
      test_high_counts();
    end

    if (test_name == "workload")
      workload_figures();
    if (test_name == "backpressure") begin
      if (stall_longest < 1000)
        fail($sformatf("the input never stalled behind a held result (longest %0d cycles)", stall_longest));
      note($sformatf("longest input stall behind a held result: %0d cycles", stall_longest));
    end
    finish_run();
  end

endmodule
