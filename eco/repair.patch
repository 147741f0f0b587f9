diff --git a/model/bms_model.py b/model/bms_model.py
index bcd691e..0965dd3 100644
--- a/model/bms_model.py
+++ b/model/bms_model.py
@@ -383,7 +383,7 @@ def _segment_outputs(chips, i, q, segment, scale):
         acc_q = (acc_q + (1 << (scale - 1))) >> scale
     y_i = np.clip(acc_i, I16_MIN, I16_MAX)
     y_q = np.clip(acc_q, I16_MIN, I16_MAX)
-    clipped = bool((y_i != acc_i).any() or (y_q != acc_q).any())
+    clipped = (y_i != acc_i).any(axis=1) | (y_q != acc_q).any(axis=1)
     return y_i, y_q, clipped
 
 
@@ -397,12 +397,12 @@ def sweep(res, cfg, hypotheses=HYPOTHESES):
 
     seeds = [c_init(n, cfg.slot, cfg.symbol) for n in range(passes * hypotheses)]
     chips = chip_matrix(seeds, cfg.m0, 4 * words)
-    y_i, y_q, saturated = _segment_outputs(chips, i, q, cfg.det_segment, cfg.scale)
+    y_i, y_q, clipped = _segment_outputs(chips, i, q, cfg.det_segment, cfg.scale)
 
     # pass energies
+    # Hypotheses past ID 1,023 in the last pass set no flag.
     energy = (y_i * y_i + y_q * y_q).sum(axis=1)
-    if (energy > U32_MAX).any():
-        saturated = True
+    saturated = bool(clipped[:IDS].any() or (energy[:IDS] > U32_MAX).any())
     energy = np.minimum(energy, U32_MAX)
 
     totals = [int(e) for e in energy]
@@ -450,8 +450,8 @@ def estimate(res, cfg, n_id):
     i, q = _re_arrays(res, cfg)
 
     chips = chip_matrix([c_init(n_id, cfg.slot, cfg.symbol)], cfg.m0, 4 * words)
-    y_i, y_q, saturated = _segment_outputs(chips, i, q, cfg.est_segment, cfg.scale)
-    return [(int(a), int(b)) for a, b in zip(y_i[0], y_q[0])], saturated
+    y_i, y_q, clipped = _segment_outputs(chips, i, q, cfg.est_segment, cfg.scale)
+    return [(int(a), int(b)) for a, b in zip(y_i[0], y_q[0])], bool(clipped[0])
 
 
 # MEASUREMENT
diff --git a/rtl/bms_cfg_stage.sv b/rtl/bms_cfg_stage.sv
index 92aa21b..ee63189 100644
--- a/rtl/bms_cfg_stage.sv
+++ b/rtl/bms_cfg_stage.sv
@@ -44,6 +44,9 @@ module bms_cfg_stage
   input  logic                         est_done,
   input  logic                         meas_busy,
   input  logic                         meas_done,
+  input  logic [3:0]                   measured_slot,      // latched by the running measurement
+  input  logic [3:0]                   measured_partner,
+  input  logic                         measured_trs,
 
   // COMMAND PULSES
   output logic [LANES-1:0]             router_arm,
@@ -113,6 +116,7 @@ module bms_cfg_stage
   logic clear_allowed;
   logic scan_allowed;
   logic est_allowed;
+  logic est_slot_measured;
   logic meas_allowed;
 
   logic lane_single;
@@ -230,7 +234,9 @@ module bms_cfg_stage
   assign clear_allowed = !scan_pending[carrier] && !sweeping[{carrier, 1'b0}] && !sweeping[{carrier, 1'b1}];
   assign scan_allowed = !hyp_clearing[carrier] && !scan_pending[carrier]
                       && !sweeping[{carrier, 1'b0}] && !sweeping[{carrier, 1'b1}];
-  assign est_allowed = !est_busy && est_slot < 4'(EST_SLOTS)
+  assign est_slot_measured = meas_busy && (est_slot == measured_slot
+                                           || (measured_trs && est_slot == measured_partner));
+  assign est_allowed = !est_busy && est_slot < 4'(EST_SLOTS) && !est_slot_measured
                      && (est_lanes & ~(held & armed & idle)) == '0;
   assign meas_allowed = !meas_busy && !est_busy && meas_slot < 4'(EST_SLOTS) && meas_partner < 4'(EST_SLOTS);
 
@@ -402,6 +408,11 @@ module bms_cfg_stage
   acknowledge_on_even: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
     acknowledge_toggle != $past(acknowledge_toggle) && $past(div2_up) |-> !$past(phase_odd));
 
+  // The engine shows meas_busy only from the cycle after meas_start, so no
+  // estimate may be judged in the cycle of meas_start.
+  meas_start_guarded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
+    meas_start |-> request_busy);
+
   sync_before_requests: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
     !(sync_issue && request_busy));
 
diff --git a/rtl/bms_est_store.sv b/rtl/bms_est_store.sv
index 48e1348..b629ca2 100644
--- a/rtl/bms_est_store.sv
+++ b/rtl/bms_est_store.sv
@@ -40,6 +40,7 @@ module bms_est_store
   logic [3:0]  slot;
   logic [1:0]  last_seen;
   logic [1:0][7:0]  estimate_count;                        // k of the next estimate
+  logic [7:0]  smaller_count;
   logic [1:0]  fill;                                       // buffer being filled
   logic [1:0]  antenna_valid;
   logic [1:0]  antenna_last;
@@ -96,6 +97,8 @@ module bms_est_store
   endfunction
 
   // GRANT
+  assign smaller_count = estimate_count[1] < estimate_count[0] ? estimate_count[1] : estimate_count[0];
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       busy <= 1'b0;
@@ -115,8 +118,8 @@ module bms_est_store
       end else if (busy && last_seen == 2'b11 && full == 0 && closed == 0) begin
         busy <= 1'b0;
         done <= 1'b1;
-        last_count <= estimate_count[0];
-        count[slot] <= estimate_count[0];
+        last_count <= smaller_count;
+        count[slot] <= smaller_count;
       end
 
       if (dropped != 0) begin
diff --git a/rtl/bms_lane.sv b/rtl/bms_lane.sv
index f03ab50..63b5507 100644
--- a/rtl/bms_lane.sv
+++ b/rtl/bms_lane.sv
@@ -31,6 +31,8 @@ module bms_lane (
   localparam int PER_QUARTER = HYPOTHESES / QUARTERS;
   localparam int PASS_BITS = $clog2(PASSES + 1);
   localparam int CYCLE_BITS = $clog2(PASSES * 256 + 1);
+  localparam int LAST_PASS_IDS = bms_pkg::IDS - (PASSES - 1) * HYPOTHESES;
+  localparam logic [HYPOTHESES-1:0] LAST_PASS_MASK = {HYPOTHESES{1'b1}} >> (HYPOTHESES - LAST_PASS_IDS);
 
   // Scan chains are stitched in layout.
   assign scan_out = '0;
@@ -97,6 +99,7 @@ module bms_lane (
   logic                  segment_first;
   logic                  segment_end;
   logic                  clip_check;
+  logic                  clip_last_pass;
   logic                  estimate_valid;
   logic                  estimate_last;
   logic                  energy_first;
@@ -132,6 +135,7 @@ module bms_lane (
     .segment_first        (segment_first),
     .segment_end          (segment_end),
     .clip_check           (clip_check),
+    .clip_last_pass       (clip_last_pass),
     .estimate_valid       (estimate_valid),
     .estimate_last        (estimate_last),
     .energy_first         (energy_first),
@@ -278,8 +282,14 @@ module bms_lane (
 
   // SATURATION
   // In an estimate the other correlators are stopped and their flags are stale.
-  assign saturation_event = (clip_check && (estimating ? clipped[0] : |clipped))
-                            || (energy_check && |energy_saturated);
+  // In the last pass the correlators from LAST_PASS_IDS on hold IDs above 1,023, so their flags are masked.
+  logic [HYPOTHESES-1:0] clip_counted;
+  logic [HYPOTHESES-1:0] energy_counted;
+
+  assign clip_counted = clipped & (clip_last_pass ? LAST_PASS_MASK : '1);
+  assign energy_counted = energy_saturated & (last_pass_end ? LAST_PASS_MASK : '1);
+  assign saturation_event = (clip_check && (estimating ? clipped[0] : |clip_counted))
+                            || (energy_check && |energy_counted);
 
   // OUTPUTS
   bms_lane_out u_out (
diff --git a/rtl/bms_lane_ctrl.sv b/rtl/bms_lane_ctrl.sv
index 3038cb8..6192d6d 100644
--- a/rtl/bms_lane_ctrl.sv
+++ b/rtl/bms_lane_ctrl.sv
@@ -27,6 +27,7 @@ module bms_lane_ctrl #(
   output logic                  segment_first,
   output logic                  segment_end,
   output logic                  clip_check,
+  output logic                  clip_last_pass,
   output logic                  estimate_valid,
   output logic                  estimate_last,
   output logic                  energy_first,
@@ -161,6 +162,7 @@ module bms_lane_ctrl #(
   assign segment_first = tag[3].segment_first;
   assign segment_end = tag[4].segment_end;
   assign clip_check = tag[5].segment_end;
+  assign clip_last_pass = tag[5].last_pass;
   assign estimate_valid = tag[5].segment_end && estimating;
   assign estimate_last = tag[5].pass_end;
   assign energy_first = tag[6].segment_end && tag[6].first_segment;
@@ -204,14 +206,14 @@ module bms_lane_ctrl #(
       saturation <= 1'b0;
       error <= 1'b0;
     end else begin
+      // An arm wins over seeds_armed of the same cycle, which belongs to the arm before.
       if (arm) begin
         armed <= 1'b0;
         sweep_done <= 1'b0;
         estimate_done <= 1'b0;
         saturation <= 1'b0;
         error <= 1'b0;
-      end
-      if (seeds_armed) begin
+      end else if (seeds_armed) begin
         armed <= 1'b1;
       end
 
diff --git a/rtl/bms_meas_engine.sv b/rtl/bms_meas_engine.sv
index c20cd16..d8e68ec 100644
--- a/rtl/bms_meas_engine.sv
+++ b/rtl/bms_meas_engine.sv
@@ -24,6 +24,9 @@ module bms_meas_engine
   // status
   output logic                      busy,
   output logic                      done,
+  output logic [3:0]                measured_slot,
+  output logic [3:0]                partner_slot,
+  output logic                      measured_trs,
 
   // record, beat 0 in [63:0]
   output logic                      rec_valid,
@@ -56,9 +59,6 @@ module bms_meas_engine
   // SEQUENCE STATE
   step_t       step;
   logic        launch;                                     // start pulse to the divider or CORDIC
-  logic [3:0]  measured_slot;
-  logic [3:0]  partner_slot;
-  logic        measured_trs;
   logic [7:0]  estimates;                                  // n
   logic [7:0]  cross_estimates;                            // min(n, n2) for TRS, else 0
   logic        antenna;
diff --git a/rtl/bms_peak_detect.sv b/rtl/bms_peak_detect.sv
index 139a9d9..d12ff3a 100644
--- a/rtl/bms_peak_detect.sv
+++ b/rtl/bms_peak_detect.sv
@@ -61,11 +61,12 @@ module bms_peak_detect
   logic         emit_end;
 
   // NEXT CARRIER
+  // Round robin from the carrier after the last one scanned
   always_comb begin
-    start_carrier = 2'd0;
-    for (int c = CARRIERS - 1; c >= 0; c--) begin
-      if (pending[c]) begin
-        start_carrier = 2'(c);
+    start_carrier = carrier;
+    for (int offset = CARRIERS; offset >= 1; offset--) begin
+      if (pending[2'(carrier + 2'(offset))]) begin
+        start_carrier = 2'(carrier + 2'(offset));
       end
     end
   end
@@ -140,7 +141,7 @@ module bms_peak_detect
       step <= IDLE;
       running <= 1'b0;
       finishing <= 1'b0;
-      carrier <= '0;
+      carrier <= 2'(CARRIERS - 1);                        // so that carrier 0 goes first after reset
       scan_threshold <= '0;
       count <= '0;
       word_addr <= '0;
diff --git a/rtl/bms_regs.sv b/rtl/bms_regs.sv
index 59695ce..240ea0b 100644
--- a/rtl/bms_regs.sv
+++ b/rtl/bms_regs.sv
@@ -63,6 +63,9 @@ module bms_regs
   input  logic [7:0]                    est_last_count,
   input  logic                          meas_busy,
   input  logic                          meas_done,
+  input  logic [3:0]                    measured_slot,
+  input  logic [3:0]                    measured_partner,
+  input  logic                          measured_trs,
   input  logic                          fifo_empty,
   input  logic                          phase_moved,
 
@@ -779,6 +782,9 @@ module bms_regs
     .est_done(est_done),
     .meas_busy(meas_busy),
     .meas_done(meas_done),
+    .measured_slot(measured_slot),
+    .measured_partner(measured_partner),
+    .measured_trs(measured_trs),
     .router_arm(router_arm),
     .router_release(router_release),
     .router_flags_clear(router_flags_clear),
diff --git a/rtl/bms_seed_unit.sv b/rtl/bms_seed_unit.sv
index c90a2d0..791b961 100644
--- a/rtl/bms_seed_unit.sv
+++ b/rtl/bms_seed_unit.sv
@@ -51,7 +51,7 @@ module bms_seed_unit #(
       seeds_armed <= 1'b0;
     end else begin
       fresh <= state == SEEDS;
-      seeds_armed <= arming && state == SEEDS && step == STEP_BITS'(HYPOTHESES - 1);
+      seeds_armed <= !arm && arming && state == SEEDS && step == STEP_BITS'(HYPOTHESES - 1);
 
       case (state)
         JUMP: begin
diff --git a/rtl/bms_top.sv b/rtl/bms_top.sv
index 7a7e1fd..965abe4 100644
--- a/rtl/bms_top.sv
+++ b/rtl/bms_top.sv
@@ -665,6 +665,9 @@ module bms_top
   logic                         meas_trs;
   logic                         meas_busy;
   logic                         meas_done;
+  logic [3:0]                   measured_slot;
+  logic [3:0]                   measured_partner;
+  logic                         measured_trs;
   logic                         meas_valid;
   logic [191:0]                 meas_data;
   logic                         meas_ready;
@@ -687,6 +690,9 @@ module bms_top
     .rd_index(est_rd_index),
     .busy(meas_busy),
     .done(meas_done),
+    .measured_slot(measured_slot),
+    .partner_slot(measured_partner),
+    .measured_trs(measured_trs),
     .rec_valid(meas_valid),
     .rec_data(meas_data)
   );
@@ -763,6 +769,9 @@ module bms_top
     .est_last_count(est_last_count),
     .meas_busy(meas_busy),
     .meas_done(meas_done),
+    .measured_slot(measured_slot),
+    .measured_partner(measured_partner),
+    .measured_trs(measured_trs),
     .fifo_empty(report_fifo_empty),
     .phase_moved(phase_moved),
     .cfg_sc_first(cfg_sc_first),
diff --git a/tb/bms_top_tb.sv b/tb/bms_top_tb.sv
index 13ff3af..26033df 100644
--- a/tb/bms_top_tb.sv
+++ b/tb/bms_top_tb.sv
@@ -1,4 +1,4 @@
-// Self-checking testbench of the Olallie-BMS top, driven by the vectors in tests/cases.
+// Self-checking testbench of the Olallie-BMS top, driven by the vectors in tests/cases or by its own stimulus.
 `timescale 1ns/1ps
 
 module bms_top_tb;
@@ -142,7 +142,12 @@ module bms_top_tb;
   // RUN STATE
   string test_name = "workload";
   int failures = 0;
+  int part_failures = 0;
+  string part_label = "";                  // folded test, empty in the run's own part
   int unsigned watchdog_cycles = 400000;
+  int unsigned watchdog_start = 0;
+  int unsigned own_cycles = 0;             // length of the run's own part
+  event part_expired;
   bit finishing = 1'b0;
 
   realtime period_ns = 0.8138;
@@ -166,14 +171,15 @@ module bms_top_tb;
   // FAILURE AND END OF RUN
   function automatic void fail(input string reason);
     failures++;
-    $display("BENCH FAIL %s: %s (core cycle %0d)", test_name, reason, core_cycle);
-    if (failures >= 25) finish_run();
+    part_failures++;
+    $display("BENCH FAIL %s: %s%s (core cycle %0d)", test_name, part_label, reason, core_cycle);
+    if (part_failures >= 25) finish_run();
   endfunction
 
   function automatic void finish_run();
     if (finishing) return;
     finishing = 1'b1;
-    $display("FIGURE cycles %0d", core_cycle);
+    $display("FIGURE cycles %0d", own_cycles > 0 ? own_cycles : core_cycle);
     if (failures == 0) $display("BENCH PASS");
     else $display("BENCH FAIL %s: %0d checks failed", test_name, failures);
     $finish;
@@ -229,10 +235,17 @@ module bms_top_tb;
     end
   end
 
+  // A folded test that runs out of time is stopped, and the run goes on with the next one.
   always @(core_drive_ev) begin
-    if (core_cycle > watchdog_cycles) begin
+    if (core_cycle - watchdog_start > watchdog_cycles) begin
       fail($sformatf("watchdog: run still going after %0d core cycles", watchdog_cycles));
-      finish_run();
+      if (part_label == "") begin
+        finish_run();
+      end else begin
+        watchdog_start = core_cycle;
+        watchdog_cycles = 400000;
+        -> part_expired;
+      end
     end
   end
 
@@ -860,6 +873,61 @@ module bms_top_tb;
       wait_for(STATUS_ADDR, 32'h7, 32'h3, 400, "ready after power-up");
     endtask
 
+    // FOLDED TESTS
+    // A test folded into another run starts from a fresh power-up with its own watchdog budget
+    // and with the bench state that a run of its own would start with.
+    task power_cycle(input string part, input int unsigned budget);
+      @(core_drive_ev);
+      want_rst_core_n = 1'b0;
+      want_rst_div2_n = 1'b0;
+      want_rst_div4_n = 1'b0;
+      reset_assert_cycle = '{core_cycle, core_cycle, core_cycle};
+      master_in_reset = 1'b1;
+      axil_drop = 1'b1;
+      receiver_in_reset = 1'b1;
+      partial.delete();
+
+      // transfer of a stopped test
+      while (request_pending) @(div2_drive_ev);
+      axil_busy = 1'b0;
+
+      part_label = {part, ": "};
+      part_failures = 0;
+      watchdog_start = core_cycle;
+      watchdog_cycles = budget;
+      $display("note: %s from a power-up at core cycle %0d", part, core_cycle);
+
+      tready_mode = READY_HIGH;
+      tready_percent = 50;
+      bready_percent = 100;
+      rready_percent = 100;
+      beat_queue.delete();
+      beat_index = 0;
+      scan_records.delete();
+      meas_records.delete();
+      measured_config.delete();
+      measured_record.delete();
+
+      power_up();
+      identify();
+    endtask
+
+    task run_folded(input string part, input int unsigned budget);
+      power_cycle(part, budget);
+      fork
+        case (part)
+          "meas_count": run_meas_count();
+          "meas_torn": run_meas_torn();
+          "lane_high_ids": run_lane_high_ids();
+          "rearm": run_rearm();
+          "scan_order": run_scan_order();
+          default: fail($sformatf("no test named %s", part));
+        endcase
+        @(part_expired);
+      join_any
+      disable fork;
+    endtask
+
     // The sync ends under 100 core cycles after the domain sees the release; the margin covers
     // the reset synchronizers and the status read.
     task wait_sync_done(input string what);
@@ -2638,6 +2706,443 @@ module bms_top_tb;
       check_no_records("error summary");
     endtask
 
+    // STIMULUS MADE IN THE BENCH
+    bit chips [$];
+    logic [63:0] detected [$];
+
+    function void queue_pair(input logic [6:0] slot, input logic [3:0] symbol, input int lane_a, input int sc_a,
+                             input logic [15:0] i_a, input logic [15:0] q_a, input int lane_b, input int sc_b,
+                             input logic [15:0] i_b, input logic [15:0] q_b);
+      beats[beat_index] = {4'd1, 1'b0, slot, symbol, 1'b0, 3'(lane_a), 12'(sc_a), 1'b0, 3'(lane_b), 12'(sc_b),
+                           i_a, q_a, i_b, q_b, 16'd0};
+      beat_queue.push_back(beat_index);
+      beat_index++;
+    endfunction
+
+    // Repeatable RE values from -2,000 to 2,000, alike in every simulator.
+    function logic [15:0] sample(input int index);
+      logic [31:0] hash;
+      hash = 32'(index) * 32'h9E37_79B1 + 32'h7F4A_7C15;
+      hash = hash ^ (hash >> 15);
+      hash = hash * 32'h85EB_CA6B;
+      hash = hash ^ (hash >> 13);
+      return 16'(int'(hash % 32'd4001) - 2000);
+    endfunction
+
+    // Chips c(2 m0) onwards of the CSI-RS sequence of an ID, in the order a pass reads them.
+    function void make_chips(input int id, input logic [6:0] slot, input logic [3:0] symbol, input int m0,
+                             input int count);
+      logic [30:0] x1, x2;
+      longint a;
+      int jump;
+      a = 14 * longint'(slot) + longint'(symbol) + 1;
+      x1 = 31'd1;
+      x2 = 31'((1024 * a * longint'(2 * id + 1) + longint'(id)) % (longint'(1) << 31));
+      jump = 1600 + 2 * m0;
+      chips.delete();
+      for (int k = 0; k < jump + count; k++) begin
+        if (k >= jump) chips.push_back(x1[0] ^ x2[0]);
+        x1 = {x1[3] ^ x1[0], x1[30:1]};
+        x2 = {x2[3] ^ x2[2] ^ x2[1] ^ x2[0], x2[30:1]};
+      end
+    endfunction
+
+    // REs from subcarrier 0 up that carry an ID's QPSK sequence, two to a beat (count even).
+    task queue_sequence(input int lane, input logic [6:0] slot, input logic [3:0] symbol, input int m0, input int id,
+                        input int amplitude, input int count);
+      logic [15:0] level [4];
+      make_chips(id, slot, symbol, m0, 2 * count);
+      for (int re = 0; re < count; re += 2) begin
+        for (int k = 0; k < 4; k++) level[k] = chips[2 * re + k] ? 16'(-amplitude) : 16'(amplitude);
+        queue_pair(slot, symbol, lane, re, level[0], level[1], lane, re + 1, level[2], level[3]);
+      end
+    endtask
+
+    function logic [31:0] estimate_word(input int id, input int carrier, input int slot);
+      return {4'd0, 4'(slot), 6'd0, 2'(carrier), 6'd0, 10'(id)};
+    endfunction
+
+    // Both lanes of a carrier on one symbol, each with its own RE count.
+    task arm_carrier(input int carrier, input logic [6:0] slot, input int count_0, input int count_1);
+      int lane;
+      for (int antenna = 0; antenna < 2; antenna++) begin
+        lane = 2 * carrier + antenna;
+        write_reg(lane_addr(lane, SLOT_SYMBOL), {20'd0, CAPTURE_SYMBOL, 1'b0, slot});
+        write_reg(lane_addr(lane, SUBCARRIER), 32'h0001_0000);
+        write_reg(lane_addr(lane, RE_COUNT), 32'(antenna == 0 ? count_0 : count_1));
+        write_reg(lane_addr(lane, M0), 32'd37);
+        write_reg(lane_addr(lane, SEGMENT), 32'h0000_0106);
+        write_reg(lane_addr(lane, SCALE), 32'd0);
+        arm_lane(lane);
+      end
+    endtask
+
+    task capture_random(input int carrier, input logic [6:0] slot, input int count);
+      for (int sc = 0; sc < count; sc++)
+        queue_pair(slot, CAPTURE_SYMBOL, 2 * carrier, sc, sample(4 * sc), sample(4 * sc + 1), 2 * carrier + 1, sc,
+                   sample(4 * sc + 2), sample(4 * sc + 3));
+      wait_beats();
+      for (int lane = 2 * carrier; lane < 2 * carrier + 2; lane++) begin
+        wait_held(lane);
+        wait_armed(lane);
+      end
+    endtask
+
+    task take_measurement(input logic [31:0] config_word, output logic [191:0] record);
+      write_reg(MEAS_CFG_ADDR, config_word);
+      command(IRQ_STATUS_ADDR, 32'h200);
+      command(MEAS_CMD_ADDR, 32'h1);
+      wait_for(MEAS_STATUS_ADDR, 32'h7, 32'h2, 20000, $sformatf("measurement %h done", config_word));
+      pop_meas_record(record, 20000);
+    endtask
+
+    function void same_record(input logic [191:0] record, input logic [191:0] expected, input string what);
+      for (int k = 0; k < 3; k++) begin
+        if (record[64 * k +: 64] !== expected[64 * k +: 64])
+          fail($sformatf("%s: beat %0d is %h, expected %h", what, k, record[64 * k +: 64], expected[64 * k +: 64]));
+      end
+    endfunction
+
+    // A peak scan at the given threshold, its detections left in detected.
+    task scan_above(input int carrier, input logic [31:0] threshold);
+      logic [191:0] record;
+      write_reg(carrier_addr(carrier, THRESHOLD), threshold);
+      command(IRQ_STATUS_ADDR, 32'h400);
+      command(carrier_addr(carrier, CARRIER_CMD), PEAK_SCAN);
+      detected.delete();
+      forever begin
+        pop_scan_record(record, 40000);
+        if (record[63:60] != 4'd1) break;
+        detected.push_back(record[63:0]);
+      end
+      if (record[63:0] !== {4'd3, 2'd0, 2'(carrier), 13'd0, 11'(detected.size()), threshold})
+        fail($sformatf("scan of carrier %0d ends with %h after %0d detections", carrier, record[63:0], detected.size()));
+    endtask
+
+    // MEASUREMENT COUNT
+    // The lane with more REs gives estimates that no measurement uses, so every pair of counts
+    // must give the record of 30 REs on both lanes.
+    task run_meas_count();
+      int counts [3][2] = '{'{30, 30}, '{36, 30}, '{30, 36}};
+      logic [191:0] equal, record;
+
+      for (int k = 0; k < 3; k++) begin
+        if (k > 0) begin
+          release_lane(0);
+          release_lane(1);
+        end
+        arm_carrier(0, 7'd21, counts[k][0], counts[k][1]);
+        capture_random(0, 7'd21, 36);
+        estimate_with(estimate_word(333, 0, 1), 15);
+        take_measurement(32'h0000_0101, record);
+        if (k == 0) begin
+          equal = record;
+          if (record[63:48] !== 16'h210F) fail($sformatf("measurement of 30 REs a lane begins %h", record[63:0]));
+        end else begin
+          same_record(record, equal, $sformatf("measurement of %0d and %0d REs", counts[k][0], counts[k][1]));
+        end
+      end
+      check_no_records("meas_count");
+    endtask
+
+    // TORN MEASUREMENT
+    // The read of MEAS_STATUS waits behind the estimate command, so a busy bit there shows that the
+    // command was taken while the measurement ran.
+    task estimate_during_measurement(input logic [31:0] meas_word, input logic [31:0] est_word, input bit refused,
+                                     input logic [191:0] expected, input string what);
+      logic [31:0] status;
+      logic [191:0] record;
+      write_reg(EST_CFG_ADDR, est_word);
+      write_reg(MEAS_CFG_ADDR, meas_word);
+      command(IRQ_STATUS_ADDR, 32'hB00);
+      command(MEAS_CMD_ADDR, 32'h1);
+      command(EST_CMD_ADDR, 32'h1);
+      read_reg(MEAS_STATUS_ADDR, status);
+      if (status[0] !== 1'b1) fail($sformatf("bench: %s: measurement over before the estimate command", what));
+      if (refused) begin
+        wait_for(EST_STATUS_ADDR, 32'h4, 32'h4, 100, $sformatf("%s: estimate refused", what));
+        wait_for(EST_STATUS_ADDR, 32'h1, 32'h0, 3000, $sformatf("%s: estimate not running", what));
+      end else begin
+        wait_for(EST_STATUS_ADDR, 32'h7, 32'h2, 3000, $sformatf("%s: estimate accepted and done", what));
+        read_check(EST_STATUS_ADDR, 32'hFF08, 32'h8C00, $sformatf("%s: 140 estimates a lane", what));
+      end
+      wait_for(MEAS_STATUS_ADDR, 32'h7, 32'h2, 20000, $sformatf("%s: measurement done", what));
+      pop_meas_record(record, 20000);
+      same_record(record, expected, what);
+      read_check(IRQ_STATUS_ADDR, 32'h800, refused ? 32'h800 : 32'h0, $sformatf("%s: error interrupt bit", what));
+      read_check(ERROR_SUMMARY_ADDR, 32'h1000, refused ? 32'h1000 : 32'h0, $sformatf("%s: estimation error", what));
+    endtask
+
+    task run_meas_torn();
+      logic [191:0] plain, pair, other, record;
+
+      // slots 10 and 6 share an estimate SRAM
+      arm_carrier(0, 7'd33, 280, 280);
+      capture_random(0, 7'd33, 280);
+      estimate_with(estimate_word(101, 0, 10), 140);
+      estimate_with(estimate_word(202, 0, 11), 140);
+      estimate_with(estimate_word(303, 0, 6), 140);
+      take_measurement(32'h0000_0A0A, plain);
+      take_measurement(32'h0001_0B0A, pair);
+      take_measurement(32'h0000_0606, other);
+      if (other[191:64] === plain[191:64]) fail("bench: IDs 101 and 303 give one measurement");
+
+      // into the measured slot
+      estimate_during_measurement(32'h0000_0A0A, estimate_word(303, 0, 10), 1'b1, plain,
+                                  "estimate into slot 10 while it is measured");
+      take_measurement(32'h0000_0A0A, record);
+      same_record(record, plain, "slot 10 after the refused estimate");
+
+      // into the partner slot
+      estimate_during_measurement(32'h0001_0B0A, estimate_word(303, 0, 11), 1'b1, pair,
+                                  "estimate into slot 11 while it is the TRS partner");
+      take_measurement(32'h0001_0B0A, record);
+      same_record(record, pair, "slots 10 and 11 after the refused estimate");
+
+      // into another slot
+      estimate_with(estimate_word(101, 0, 6), 140);
+      estimate_during_measurement(32'h0001_0B0A, estimate_word(303, 0, 6), 1'b0, pair,
+                                  "estimate into slot 6 during a TRS measurement of slots 10 and 11");
+      take_measurement(32'h0000_0606, record);
+      same_record(record, other, "slot 6 written during a measurement");
+      check_no_records("meas_torn");
+    endtask
+
+    // SATURATION PAST ID 1,023
+    // 126 REs at amplitude 1,000 give a segment sum of 252,000 for the ID they carry, which clips
+    // at scale 2 to an energy of 32,767^2. Every other ID stays far below 10^9.
+    task run_lane_high_ids();
+      int ids [2] = '{1025, 1023};
+      bit clips;
+
+      $display("note: lane_high_ids at H = %0d, last pass IDs %0d to %0d", hypotheses, (passes - 1) * hypotheses,
+               passes * hypotheses - 1);
+      write_reg(lane_addr(0, SLOT_SYMBOL), {20'd0, CAPTURE_SYMBOL, 1'b0, 7'd45});
+      write_reg(lane_addr(0, SUBCARRIER), 32'h0001_0000);
+      write_reg(lane_addr(0, RE_COUNT), 32'd126);
+      write_reg(lane_addr(0, M0), 32'd9);
+      write_reg(lane_addr(0, SEGMENT), 32'h0000_013F);
+      write_reg(lane_addr(0, SCALE), 32'd2);
+
+      foreach (ids[k]) begin
+        clips = ids[k] <= 1023;
+        clear_carrier(0);
+        command(IRQ_STATUS_ADDR, 32'h800);
+        arm_lane(0);
+        queue_sequence(0, 7'd45, CAPTURE_SYMBOL, 9, ids[k], 1000, 126);
+        wait_beats();
+        wait_held(0);
+        sweep_lanes(0, 0);
+        read_check(lane_addr(0, LANE_STATUS), 32'h40, clips ? 32'h40 : 32'h0,
+                   $sformatf("lane saturation with the sequence of ID %0d", ids[k]));
+        read_check(ERROR_SUMMARY_ADDR, 32'h1, clips ? 32'h1 : 32'h0,
+                   $sformatf("lane 0 error with the sequence of ID %0d", ids[k]));
+        read_check(IRQ_STATUS_ADDR, 32'h800, clips ? 32'h800 : 32'h0,
+                   $sformatf("error interrupt bit with the sequence of ID %0d", ids[k]));
+        scan_above(0, 32'd1_000_000_000);
+        if (clips && (detected.size() != 1 || detected[0] !== {4'd1, 2'd0, 2'd0, 6'd0, 10'(ids[k]), 8'd0, 32'd1073676289}))
+          fail($sformatf("sequence of ID %0d: %0d detections above 10^9, first %h", ids[k], detected.size(),
+                         detected.size() > 0 ? detected[0] : 64'h0));
+        if (!clips && detected.size() != 0)
+          fail($sformatf("sequence of ID %0d: %0d detections above 10^9, first %h", ids[k], detected.size(), detected[0]));
+        release_lane(0);
+      end
+      check_no_records("lane_high_ids");
+    endtask
+
+    // RE-ARM DURING THE SEED COMPUTATION
+    // Lane 0 is armed on a first configuration and released, and its second arm comes at a range of
+    // offsets around the end of the first arm's seed computation. The second configuration's long
+    // jump keeps its seeds busy for some 500 cycles, so an armed bit raised by the first arm shows.
+    localparam int REARM_LANE = 0;
+    localparam int REARM_ID = 612;
+    localparam logic [31:0] REARM_THRESHOLD = 32'd100_000_000;
+    logic [63:0] rearm_reference [$];
+
+    task write_rearm_config(input bit second);
+      if (second) begin
+        write_reg(lane_addr(REARM_LANE, SLOT_SYMBOL), 32'h0000_094D);     // slot 77, symbol 9
+        write_reg(lane_addr(REARM_LANE, RE_COUNT), 32'd8);
+        write_reg(lane_addr(REARM_LANE, M0), 32'd1200);
+      end else begin
+        write_reg(lane_addr(REARM_LANE, SLOT_SYMBOL), 32'h0000_060A);     // slot 10, symbol 6
+        write_reg(lane_addr(REARM_LANE, RE_COUNT), 32'd64);
+        write_reg(lane_addr(REARM_LANE, M0), 32'd20);
+      end
+    endtask
+
+    // Sends the second configuration's REs, polls until the lane reads armed and held, and then
+    // starts the sweep. Returns the cycles from the arm's write to the first read of the armed bit.
+    // A read of LANE_STATUS takes some 10 core cycles, so the lone arm's rise may read up to two
+    // reads late.
+    task rearm_sweep(input int unsigned arm_write, input int lone_rise, input string what, output int rise);
+      logic [31:0] status;
+      int unsigned seen;
+      int earliest;
+      earliest = lone_rise - 24;
+      rise = lone_rise;
+      queue_sequence(REARM_LANE, 7'd77, 4'd9, 1200, REARM_ID, 1000, 8);
+      seen = 0;
+      forever begin
+        read_reg(lane_addr(REARM_LANE, LANE_STATUS), status);
+        if (status[1] && seen == 0) seen = core_cycle;
+        if (status[1] && status[9:8] == 2'd3) break;
+        if (core_cycle - arm_write > 3000) begin
+          fail($sformatf("%s: lane %0d not armed and held: LANE_STATUS %h", what, REARM_LANE, status));
+          return;
+        end
+      end
+      rise = int'(seen - arm_write);
+
+      // The sweep waits after an early rise, so that the lane's own assertions leave the report whole.
+      if (rise < earliest) begin
+        fail($sformatf("%s: armed bit read %0d cycles after the arm, %0d after a lone arm", what, rise, lone_rise));
+        while (core_cycle < arm_write + earliest + 40) @(core_drive_ev);
+      end
+      command(lane_addr(REARM_LANE, LANE_CMD), START);
+      wait_sweep(REARM_LANE);
+    endtask
+
+    function void compare_rearm(input string what);
+      bit same = detected.size() == rearm_reference.size();
+      foreach (detected[k]) if (same && detected[k] !== rearm_reference[k]) same = 1'b0;
+      if (!same)
+        fail($sformatf("%s: %0d detections, first %h, against %0d of the lone arm, first %h", what, detected.size(),
+                       detected.size() > 0 ? detected[0] : 64'h0, rearm_reference.size(),
+                       rearm_reference.size() > 0 ? rearm_reference[0] : 64'h0));
+    endfunction
+
+    task run_rearm();
+      int unsigned first_write, second_write, launch;
+      int lone_rise, rise, first_offset, last_offset, early;
+      bit found;
+      string what;
+
+      write_reg(lane_addr(REARM_LANE, SUBCARRIER), 32'h0001_0000);
+      write_reg(lane_addr(REARM_LANE, SEGMENT), 32'h0000_0104);
+      write_reg(lane_addr(REARM_LANE, SCALE), 32'd0);
+
+      // lone arm of the second configuration
+      write_rearm_config(1'b1);
+      clear_carrier(REARM_LANE / 2);
+      command(IRQ_STATUS_ADDR, 32'(1) << REARM_LANE);
+      arm_lane(REARM_LANE);
+      rearm_sweep(last_write_cycle, 0, "lone arm", lone_rise);
+      scan_above(REARM_LANE / 2, REARM_THRESHOLD);
+      rearm_reference = detected;
+      found = 1'b0;
+      foreach (detected[k])
+        if (detected[k] === {4'd1, 2'd0, 2'(REARM_LANE / 2), 6'd0, 10'(REARM_ID), 8'd0, 32'd256_000_000}) found = 1'b1;
+      if (!found) fail($sformatf("lone arm: no detection of ID %0d with metric 16,000^2", REARM_ID));
+      release_lane(REARM_LANE);
+
+      // The first arm's seeds end some 200 + H cycles after its write.
+      first_offset = 190 + hypotheses;
+      last_offset = 250 + hypotheses;
+      $display("note: rearm: lone arm reads armed %0d cycles after its write, second arm %0d to %0d cycles after the first",
+               lone_rise, first_offset, last_offset);
+
+      early = 0;
+      for (int offset = first_offset; offset <= last_offset; offset += 2) begin
+        write_rearm_config(1'b0);
+        clear_carrier(REARM_LANE / 2);
+        command(IRQ_STATUS_ADDR, 32'(1) << REARM_LANE);
+
+        // Both arms are written one core cycle after a clk_div2 edge, so their offset is exact.
+        @(div2_drive_ev);
+        @(core_drive_ev);
+        launch = core_cycle;
+        arm_lane(REARM_LANE);
+        first_write = last_write_cycle;
+        command(lane_addr(REARM_LANE, LANE_CMD), RELEASE);
+        write_rearm_config(1'b1);
+        read_check(lane_addr(REARM_LANE, LANE_STATUS), 32'h4300, 32'h0, "release before the second arm");
+        if (core_cycle >= launch + offset) fail($sformatf("bench: second arm at %0d cycles not reached in time", offset));
+        while (core_cycle < launch + offset) @(core_drive_ev);
+        arm_lane(REARM_LANE);
+        second_write = last_write_cycle;
+        if (second_write - first_write != offset)
+          fail($sformatf("bench: arms %0d cycles apart, planned %0d", second_write - first_write, offset));
+
+        what = $sformatf("second arm %0d cycles after the first", offset);
+        rearm_sweep(second_write, lone_rise, what, rise);
+        if (rise < lone_rise - 24) early++;
+        scan_above(REARM_LANE / 2, REARM_THRESHOLD);
+        compare_rearm(what);
+        release_lane(REARM_LANE);
+      end
+      if (early > 0) $display("note: rearm: armed bit early at %0d offsets", early);
+      read_check(lane_addr(REARM_LANE, LANE_STATUS), 32'h4000, 32'h0, "no lane command refused");
+      check_no_records("rearm");
+    endtask
+
+    // PEAK SCAN ORDER
+    // Carriers 0 and 1 are scanned again as soon as each is idle, so a scan that always starts the
+    // lowest pending carrier would never reach carrier 3.
+    task take_scan_ends(inout int order [$]);
+      logic [191:0] record;
+      while (scan_records.size() > 0) begin
+        record = scan_records.pop_front();
+        order.push_back(int'(record[57:56]));
+        if (record[63:0] !== {4'd3, 2'd0, record[57:56], 13'd0, 11'd0, 32'hFFFF_FFFF})
+          fail($sformatf("scan record %h, expected an empty end of scan", record[63:0]));
+      end
+    endtask
+
+    task run_scan_order();
+      int order [$];
+      int position, commanded;
+      int unsigned start;
+      logic [31:0] status;
+      string list;
+
+      for (int c = 0; c < 4; c++) begin
+        write_reg(carrier_addr(c, THRESHOLD), '1);
+        clear_carrier(c);
+      end
+      command(IRQ_STATUS_ADDR, 32'h400);
+      command(carrier_addr(0, CARRIER_CMD), PEAK_SCAN);
+      command(carrier_addr(1, CARRIER_CMD), PEAK_SCAN);
+      command(carrier_addr(3, CARRIER_CMD), PEAK_SCAN);
+      commanded = 3;
+
+      // rescans of carriers 0 and 1
+      position = 0;
+      start = core_cycle;
+      while (position == 0 && order.size() < 8) begin
+        for (int c = 0; c < 2; c++) begin
+          read_reg(carrier_addr(c, CARRIER_STATUS), status);
+          if (!status[1]) begin
+            command(carrier_addr(c, CARRIER_CMD), PEAK_SCAN);
+            commanded++;
+          end
+        end
+        take_scan_ends(order);
+        foreach (order[k]) if (order[k] == 3 && position == 0) position = k + 1;
+        if (core_cycle - start > 20000) begin
+          fail($sformatf("only %0d scans in 20,000 cycles", order.size()));
+          break;
+        end
+      end
+      list = "";
+      foreach (order[k]) list = {list, $sformatf(" %0d", order[k])};
+      $display("note: scan_order: scans ended in carrier order%s", list);
+      if (position == 0 || position > 3)
+        fail($sformatf("scan of carrier 3 not among the first three, carriers%s", list));
+
+      // the queue drains
+      start = core_cycle;
+      while (order.size() < commanded && core_cycle - start < 8000) begin
+        @(core_drive_ev);
+        take_scan_ends(order);
+      end
+      if (order.size() != commanded) fail($sformatf("%0d scans ended of %0d commanded", order.size(), commanded));
+      read_check(STATUS_ADDR, 32'hF0, 32'h0, "no scan pending");
+      for (int c = 0; c < 4; c++)
+        read_check(carrier_addr(c, CARRIER_STATUS), 32'h8, 32'h0, $sformatf("no command of carrier %0d refused", c));
+      check_no_records("scan_order");
+    endtask
+
   endclass
 
   // MAIN
@@ -2679,6 +3184,21 @@ module bms_top_tb;
       default: fail($sformatf("no run named %s", test_name));
     endcase
     if (vectors && mark_count == 0) fail("no vectors read");
+    own_cycles = core_cycle;
+
+    // folded tests
+    case (test_name)
+      "estimates": begin
+        steps.run_folded("meas_count", 60000);
+        steps.run_folded("meas_torn", 60000);
+      end
+      "saturation": steps.run_folded("lane_high_ids", 60000);
+      "commands": begin
+        steps.run_folded("rearm", 300000);
+        steps.run_folded("scan_order", 60000);
+      end
+      default: ;
+    endcase
     finish_run();
   end
 
diff --git a/tests/test_model.py b/tests/test_model.py
index c9ea7c8..2828579 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -205,6 +205,15 @@ def test_pass_layout_with_twelve_hypotheses():
         bms.sweep(res, cfg, hypotheses=14)
 
 
+def test_ids_past_the_last_set_no_saturation():
+    cfg = bms.LaneConfig(re_count=126, det_segment=63, scale=2)
+    for hypotheses in (12, 24):
+        high = bms.sweep(planted_res(1025, cfg, 1000, 0, seed=3), cfg, hypotheses=hypotheses)
+        assert not high.saturated
+        last = bms.sweep(planted_res(1023, cfg, 1000, 0, seed=3), cfg, hypotheses=hypotheses)
+        assert last.saturated
+
+
 def test_sweep_cycles():
     assert bms.sweep_cycles(512, 16) == 16384
     assert bms.sweep_cycles(2, 16) == 63 * 24 + 1
