# ------------------------------------------------------------------------------
# tb.patch   ECO 2: edge flag checks in the testbench
# ------------------------------------------------------------------------------

diff -ruN a/tb/parana_rpd_tb.sv b/tb/parana_rpd_tb.sv
--- a/tb/parana_rpd_tb.sv
+++ b/tb/parana_rpd_tb.sv
@@ -92,6 +92,7 @@
       fail($sformatf("the run ends with %0d frames closed by disp_last and no result for them",
                      frames_closed.size()));
     $display("FIGURE cycles %0d", clk_cycle);
+    $display("edge flags: %0d of %0d results", edge_results, results_total);
     if (failures == 0)
       $display("BENCH PASS");
     else
@@ -599,6 +600,8 @@
   bit             last_outcome_valid   = 0;
   snapshot_t      snapshots [$];
   int             snapshot_floor       = 0;
+  int             results_total        = 0;
+  int             edge_results         = 0;
   config_set_t    case_set;
   bit             classify_frames      = 0;
 
@@ -700,6 +703,8 @@
       check_model_result(record, result);
     end
     results_since_reset++;
+    results_total++;
+    edge_results += int'(result[16]);
     if (!result[63])
       no_plane_since_reset++;
     push_snapshot(result, check_mode == CHECK_MODEL);
@@ -1150,6 +1155,7 @@
     logic [31:0] status;
     int          found;
     int          newest;
+    int          mixed;
     int          addresses [$];
     logic [31:0] values [6];
     addresses = '{REG_FRAME_COUNT, REG_NO_PLANE_COUNT, REG_RESULT_HIGH, REG_RESULT_LOW, REG_STATUS, REG_FRAME_COUNT};
@@ -1176,7 +1182,16 @@
             if (snapshot_matches(i, frame_count, no_plane, {high, low}, status[7:0]))
               found = i;
         end
+        // RESULT_LOW's bit 16 against its other bits
+        mixed = -1;
         if (found < 0)
+          for (int i = snapshot_floor; i <= newest && mixed < 0; i++)
+            if (snapshot_matches(i, frame_count, no_plane, {high, low ^ 32'h0001_0000}, status[7:0]))
+              mixed = i;
+        if (mixed >= 0)
+          fail($sformatf("RESULT_LOW %h has bit 16 of %b beside the other bits of the snapshot of result %s",
+                         low, low[16], result_text(snapshots[mixed].result)));
+        else if (found < 0)
           fail($sformatf("FRAME_COUNT %0d NO_PLANE_COUNT %0d RESULT %h%h STATUS %h match no%s snapshot; the last one sent is FRAME_COUNT %0d NO_PLANE_COUNT %0d RESULT %h STATUS %h",
                          frame_count, no_plane, high, low, status, final_read ? " final" : "",
                          snapshots[newest].frame_count, snapshots[newest].no_plane_count,
@@ -1223,14 +1238,22 @@
   endfunction
 
   // Arrays are filled with the sentinel first, so a short file ends there.
+  // Results and status come from the patched model's files in
+  // tests/cases/eco2, and so do the stream and configuration of a case that
+  // only ECO 2 has.
   task automatic load_case(string name, output bit loaded);
     string path;
+    string expected_path;
     int    lasts;
-    loaded = 0;
-    path   = {"tests/cases/", name};
+    loaded        = 0;
+    path          = {"tests/cases/", name};
+    expected_path = {"tests/cases/eco2/", name};
+    if (file_exists({expected_path, ".beats"}))
+      path = expected_path;
     if (!file_exists({path, ".config"}) || !file_exists({path, ".beats"})
-        || !file_exists({path, ".results"}) || !file_exists({path, ".status"})) begin
-      fail($sformatf("case %s: one of %s.config, .beats, .results or .status is missing", name, path));
+        || !file_exists({expected_path, ".results"}) || !file_exists({expected_path, ".status"})) begin
+      fail($sformatf("case %s: one of %s.config, %s.beats, %s.results or %s.status is missing", name, path, path,
+                     expected_path, expected_path));
       return;
     end
     foreach (file_config[i])
@@ -1243,8 +1266,8 @@
       file_status[i] = '1;
     $readmemh({path, ".config"}, file_config);
     $readmemh({path, ".beats"}, file_beats);
-    $readmemh({path, ".results"}, file_results);
-    $readmemh({path, ".status"}, file_status);
+    $readmemh({expected_path, ".results"}, file_results);
+    $readmemh({expected_path, ".status"}, file_status);
 
     case_config.delete();
     case_beats.delete();
@@ -1574,6 +1597,16 @@
   //        resets: rst_n at points through a frame end
   //   R4, R10 and R11 are layout findings with nothing to simulate.
   //
+  // ECO 2, the edge flag in result bit 16 and RESULT_LOW bit 16:
+  //   every run: each result against the patched model, and the status
+  //        group against the results sent
+  //   tracked: case edges, with peaks on each face of the accumulator, on
+  //        both edges of the tracked window and inside both, lost frames
+  //        with a weak peak on a face or an edge, and a resync frame
+  //   resets: rst_n, and then ring_rst_n, in each cycle of an edge frame's
+  //        status transfer, with RESULT_LOW's bit 16 checked against its
+  //        other bits
+  //
   // Protocol model test plan:
   //   M1 to M3  latency_conflicts, counterexamples: one word at spacings of
   //             1 to 5 cycles, other words and bubbles between, both halves
@@ -2292,6 +2325,88 @@
     end
     check_status_group(1);
     check_partition_counts();
+
+    test_edge_status_resets();
+  endtask
+
+  // Waits for the next result on plane_data, to just after the falling edge
+  // that first shows it
+  task automatic wait_next_result(int timeout);
+    int target;
+    int waited;
+    target = results_since_reset + 1;
+    waited = 0;
+    do begin
+      @(negedge clk);
+      #0.1;
+      waited++;
+    end while (results_since_reset < target && waited < timeout);
+    if (results_since_reset < target)
+      fail($sformatf("no result within %0d cycles", timeout));
+  endtask
+
+  // With the reset slopes, samples at the center column and row vote height
+  // 20 in every pitch and roll bin, so bin (0, 0, 20) wins in either mode
+  // and lies on two faces. The sample count sets the peak count.
+  function automatic void push_edge_frame(int count);
+    for (int i = 0; i < count; i++)
+      push_beat(make_sample(1024, 512, 20), i == count - 1, 0);
+  endfunction
+
+  // The status transfer of an edge frame starts when its result is loaded
+  // and takes about 30 clk cycles, or 7 ring cycles, with two synchronizer
+  // stages each way. rst_n falls before each of the 60 clk edges after the
+  // falling edge that shows the result, and ring_rst_n in each of the 12
+  // ring cycles after it. The status group must then hold the edge frame's
+  // snapshot whole, the one before it, or zero after a ring reset, and
+  // RESULT_LOW's bit 16 must belong with its other bits.
+  localparam int EDGE_RESET_CLK_POINTS  = 60;
+  localparam int EDGE_RESET_RING_POINTS = 12;
+
+  task automatic test_edge_status_resets();
+    real offset;
+
+    check_mode = CHECK_MODEL;
+    commit_set(default_set());
+    wait_landed();
+    main_reset(2, main_offset());
+    wait_disp_ready(5000);
+    for (int point = 0; point < EDGE_RESET_CLK_POINTS; point++) begin
+      scene = $sformatf("resets: rst_n %0d cycles into an edge frame's status transfer", point);
+      push_beat(make_sample(0, 0, 0), 1, 0);
+      wait_next_result(5000);
+      push_edge_frame(8 + point % 8);
+      wait_next_result(20000);
+      while (clk_cycle < last_result_cycle + longint'(point))
+        @(negedge clk);
+      offset = main_offset();
+      #(offset);
+      rst_n = 1'b0;
+      main_reset_assert();
+      repeat (2) @(negedge clk);
+      #(offset);
+      rst_n              = 1'b1;
+      main_release_cycle = clk_cycle;
+      wait_disp_ready(5000);
+      check_status_group(0);
+    end
+    push_beat(make_sample(0, 0, 0), 1, 0);
+    wait_quiet(5000);
+    check_status_group(1);
+
+    for (int point = 0; point < EDGE_RESET_RING_POINTS; point++) begin
+      scene = $sformatf("resets: ring_rst_n %0d ring cycles into an edge frame's status transfer", point);
+      push_beat(make_sample(0, 0, 0), 1, 0);
+      wait_next_result(5000);
+      push_edge_frame(8 + point % 8);
+      wait_next_result(20000);
+      repeat (point) @(negedge ring_clk);
+      ring_reset(2, ring_offset());
+      repeat (20) @(negedge ring_clk);
+      check_status_group(1);
+    end
+    wait_quiet(20000);
+    check_status_group(1);
   endtask
 
   task automatic workload_figures();
@@ -2379,7 +2494,7 @@
         ready_percent     = 70;
         ring_idle_percent = 20;
         poll_status       = 1;
-        names             = '{"tracked"};
+        names             = '{"tracked", "edges"};
       end
       "empty_weak": begin
         deadline         = 3.0e6;
diff -ruN a/tb/rpd_tb_pkg.sv b/tb/rpd_tb_pkg.sv
--- a/tb/rpd_tb_pkg.sv
+++ b/tb/rpd_tb_pkg.sv
@@ -405,6 +405,7 @@
     int             roll_estimate;
     int             height_estimate;
     bit             plane;
+    bit             edge_flag;
 
     fields  = decode_set(set);
     outcome = '0;
@@ -440,6 +441,7 @@
     plane   = peak_count >= minimum;
 
     // Neighborhood fit and filter
+    edge_flag       = 0;
     pitch_estimate  = tracker.pitch_estimate;
     roll_estimate   = tracker.roll_estimate;
     height_estimate = tracker.height_estimate;
@@ -465,6 +467,9 @@
             sum_roll   += weight * b;
             sum_height += weight * c;
           end
+      // A neighbor outside the accumulator or the voted window sets the edge flag
+      edge_flag = peak_pitch == first || peak_pitch == last || peak_roll == 0 || peak_roll == 7
+               || peak_height == 0 || peak_height == 63;
       pitch_measured  = peak_pitch * 256 + quotient_of(sum_pitch, sum);
       roll_measured   = peak_roll * 256 + quotient_of(sum_roll, sum);
       height_measured = peak_height * 256 + quotient_of(sum_height, sum);
@@ -487,7 +492,8 @@
     outcome.result[55:42] = height_estimate[13:0];
     outcome.result[41:29] = pitch_estimate[12:0];
     outcome.result[28:18] = roll_estimate[10:0];
-    outcome.result[17:16] = 2'b00;
+    outcome.result[17]    = 1'b0;
+    outcome.result[16]    = edge_flag;
     outcome.result[15:0]  = peak_count[15:0];
     return outcome;
   endfunction
@@ -625,9 +631,9 @@
   // Result fields for messages
   function automatic string result_text(logic [63:0] result);
     /*verilator no_inline_task*/
-    return $sformatf("%h (plane %0d tracked %0d resync %0d frame %0d height %0d pitch %0d roll %0d count %0d)",
+    return $sformatf("%h (plane %0d tracked %0d resync %0d frame %0d height %0d pitch %0d roll %0d edge %0d count %0d)",
                      result, result[63], result[62], result[61], result[60:56], result[55:42],
-                     result[41:29], result[28:18], result[15:0]);
+                     result[41:29], result[28:18], result[16], result[15:0]);
   endfunction
 
 endpackage
