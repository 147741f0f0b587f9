diff --git a/designs/bms_top.json b/designs/bms_top.json
index 6fcd139..550d227 100644
--- a/designs/bms_top.json
+++ b/designs/bms_top.json
@@ -80,7 +80,8 @@
       "+test=commands",
       "+test=backpressure",
       "+test=config_latch",
-      "+test=div_sync"
+      "+test=div_sync",
+      "+test=error_summary"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/model/bms_model.py b/model/bms_model.py
index 3e59243..bcd691e 100644
--- a/model/bms_model.py
+++ b/model/bms_model.py
@@ -612,3 +612,57 @@ def reset_answer_edge(phase):
 
 def empty_scan_cycles():
     return SCAN_WORD_CYCLES * IDS // 4
+
+
+# REGISTER MAP REVISION 2
+# The ID register tells the revisions apart. Revision 2 adds ERROR_SUMMARY, which holds no
+# state: each bit is the OR of one unit's error bits, those whose setting raises IRQ_STATUS [11],
+# as that unit's status register reads at the same time. The buffer overflow bits do not count.
+ID_REVISION_1 = 0x424D5301
+ID_REVISION_2 = 0x424D5302
+ID_VALUES = {1: ID_REVISION_1, 2: ID_REVISION_2}
+ERROR_SUMMARY_ADDR = 0x0018
+
+LANE_SATURATION = 1 << 6
+LANE_COMMAND_ERROR = 1 << 7
+LANE_OVERRUN = 1 << 11
+LANE_ORDER_ERROR = 1 << 12
+LANE_ABORTED = 1 << 13
+LANE_REFUSED = 1 << 14
+LANE_ERROR_MASK = (LANE_SATURATION | LANE_COMMAND_ERROR | LANE_OVERRUN | LANE_ORDER_ERROR
+                   | LANE_ABORTED | LANE_REFUSED)
+CARRIER_SATURATION = 1 << 2
+CARRIER_REFUSED = 1 << 3
+CARRIER_OVERFLOW = 1 << 4
+CARRIER_ERROR_MASK = CARRIER_SATURATION | CARRIER_REFUSED
+EST_REFUSED = 1 << 2
+EST_OVERFLOW = 1 << 3
+EST_ERROR_MASK = EST_REFUSED
+MEAS_REFUSED = 1 << 2
+MEAS_ERROR_MASK = MEAS_REFUSED
+
+SUMMARY_LANE_SHIFT = 0
+SUMMARY_CARRIER_SHIFT = 8
+SUMMARY_EST_BIT = 1 << 12
+SUMMARY_MEAS_BIT = 1 << 13
+
+
+def error_summary(lane_status, carrier_status, est_status, meas_status):
+    """ERROR_SUMMARY from the words that LANE_STATUS of lanes 0 to 7, CARRIER_STATUS of
+    carriers 0 to 3, EST_STATUS and MEAS_STATUS read at the same time."""
+    if len(lane_status) != LANES:
+        raise ValueError(f"{len(lane_status)} LANE_STATUS words, expected {LANES}")
+    if len(carrier_status) != CARRIERS:
+        raise ValueError(f"{len(carrier_status)} CARRIER_STATUS words, expected {CARRIERS}")
+    summary = 0
+    for lane, word in enumerate(lane_status):
+        if _field(word, 0, U32_MAX, "LANE_STATUS") & LANE_ERROR_MASK:
+            summary |= 1 << (SUMMARY_LANE_SHIFT + lane)
+    for carrier, word in enumerate(carrier_status):
+        if _field(word, 0, U32_MAX, "CARRIER_STATUS") & CARRIER_ERROR_MASK:
+            summary |= 1 << (SUMMARY_CARRIER_SHIFT + carrier)
+    if _field(est_status, 0, U32_MAX, "EST_STATUS") & EST_ERROR_MASK:
+        summary |= SUMMARY_EST_BIT
+    if _field(meas_status, 0, U32_MAX, "MEAS_STATUS") & MEAS_ERROR_MASK:
+        summary |= SUMMARY_MEAS_BIT
+    return summary
diff --git a/rtl/bms_regs.sv b/rtl/bms_regs.sv
index f84685c..59695ce 100644
--- a/rtl/bms_regs.sv
+++ b/rtl/bms_regs.sv
@@ -101,7 +101,7 @@ module bms_regs
 
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
-  localparam logic [31:0] ID_VALUE = 32'h424D_5301;
+  localparam logic [31:0] ID_VALUE = 32'h424D_5302;
 
   // Word offsets in the global, carrier and estimate blocks
   localparam logic [2:0] REG_ID = 3'd0;
@@ -110,6 +110,7 @@ module bms_regs
   localparam logic [2:0] REG_STATUS_CLEAR = 3'd3;
   localparam logic [2:0] REG_IRQ_ENABLE = 3'd4;
   localparam logic [2:0] REG_IRQ_STATUS = 3'd5;
+  localparam logic [2:0] REG_ERROR_SUMMARY = 3'd6;
   localparam logic [2:0] REG_CARRIER_CMD = 3'd0;
   localparam logic [2:0] REG_THRESHOLD = 3'd1;
   localparam logic [2:0] REG_CARRIER_STATUS = 3'd2;
@@ -652,9 +653,15 @@ module bms_regs
   always_comb begin
     status_word = '0;
 
-    if (read_address.in_global && read_address.offset == {1'b0, REG_STATUS}) begin
-      status_word = {21'd0, fifo_empty, meas_busy, est_busy, scan_pending, phase_moved,
-                     sync_busy && core_rst_n, div4_rst_n, core_rst_n};
+    if (read_address.in_global) begin
+      case (read_address.offset[2:0])
+        REG_STATUS:        status_word = {21'd0, fifo_empty, meas_busy, est_busy, scan_pending, phase_moved,
+                                          sync_busy && core_rst_n, div4_rst_n, core_rst_n};
+        REG_ERROR_SUMMARY: status_word = {18'd0, meas_refused, est_refused, hyp_saturated | carrier_refused,
+                                          lane_saturation | lane_command_error | overrun | order_error | aborted
+                                          | lane_refused};
+        default:           status_word = '0;
+      endcase
     end
 
     if (read_address.in_lane) begin
diff --git a/tb/bms_top_tb.sv b/tb/bms_top_tb.sv
index 311c2e6..13ff3af 100644
--- a/tb/bms_top_tb.sv
+++ b/tb/bms_top_tb.sv
@@ -10,6 +10,7 @@ module bms_top_tb;
   localparam logic [15:0] STATUS_CLEAR_ADDR = 16'h000C;
   localparam logic [15:0] IRQ_ENABLE_ADDR = 16'h0010;
   localparam logic [15:0] IRQ_STATUS_ADDR = 16'h0014;
+  localparam logic [15:0] ERROR_SUMMARY_ADDR = 16'h0018;
   localparam logic [15:0] EST_CFG_ADDR = 16'h0600;
   localparam logic [15:0] EST_CMD_ADDR = 16'h0604;
   localparam logic [15:0] EST_STATUS_ADDR = 16'h0608;
@@ -40,7 +41,19 @@ module bms_top_tb;
   localparam logic [31:0] PEAK_SCAN = 32'h2;
   localparam logic [31:0] CLEAR_STICKY = 32'h4;
 
-  localparam logic [31:0] ID_VALUE = 32'h424D5301;
+  // error bits gathered by ERROR_SUMMARY
+  localparam logic [31:0] LANE_ERROR_BITS = 32'h0000_78C0;
+  localparam logic [31:0] CARRIER_ERROR_BITS = 32'h0000_000C;
+  localparam logic [31:0] REFUSED_BIT = 32'h0000_0004;        // EST_STATUS and MEAS_STATUS
+  localparam int SUMMARY_CARRIER = 8;
+  localparam int SUMMARY_EST = 12;
+  localparam int SUMMARY_MEAS = 13;
+  localparam logic [3:0] CAPTURE_SYMBOL = 4'd6;
+  localparam logic [3:0] OTHER_SYMBOL = 4'd7;
+  localparam logic [15:0] QUIET_LEVEL = 16'd100;
+  localparam logic [15:0] FULL_SCALE = 16'h7FFF;
+
+  localparam logic [31:0] ID_VALUE = 32'h424D5302;
   localparam logic [31:0] MARK = 32'hC0DE0000;
 
   // register kinds for the read-back model
@@ -68,6 +81,14 @@ module bms_top_tb;
   localparam int READY_HIGH = 1;
   localparam int READY_RANDOM = 2;
 
+  // lane errors raised from the RE bus and the command stage
+  localparam int OVERRUN = 0;
+  localparam int ORDER_ERROR = 1;
+  localparam int ABORT = 2;
+  localparam int REFUSAL = 3;
+  localparam int OPEN_CAPTURE = 4;
+  localparam int OPEN_ORDER_ERROR = 5;
+
   // DUT PORTS
   logic        clk_core = 1'b0;
   logic        div_sync = 1'b0;
@@ -2168,19 +2189,473 @@ module bms_top_tb;
       while (!scan_over) #(SCAN_PERIOD_NS);
     endtask
 
+    // ERROR SUMMARY
+    // The bench keeps its own view of which units are in error, split the way the resets treat them.
+    logic [7:0] capture_flags = '0;    // overrun, order error, abort
+    logic [7:0] refusals = '0;
+    logic [7:0] saturations = '0;
+    logic [7:0] open_captures = '0;
+    logic [5:0] other_errors = '0;     // carriers, estimation, measurement
+    int slot_serial = 0;
+    int refusal_serial = 0;
+
+    function logic [31:0] expected_summary();
+      return {18'd0, other_errors, capture_flags | refusals | saturations};
+    endfunction
+
+    function string kind_name(input int kind);
+      case (kind)
+        OVERRUN: return "an overrun";
+        ORDER_ERROR: return "an order error";
+        ABORT: return "an abort";
+        REFUSAL: return "a refused command";
+        OPEN_CAPTURE: return "an open capture";
+        default: return "an order error in an open capture";
+      endcase
+    endfunction
+
+    function void queue_beat(input logic [6:0] slot, input logic [3:0] symbol, input int lane_a, input int sc_a,
+                             input int lane_b, input int sc_b, input logic [15:0] level);
+      beats[beat_index] = {4'd1, 1'b0, slot, symbol, 1'b0, 3'(lane_a), 12'(sc_a), 1'b0, 3'(lane_b), 12'(sc_b),
+                           level, level, level, level, 16'd0};
+      beat_queue.push_back(beat_index);
+      beat_index++;
+    endfunction
+
+    function logic [6:0] fresh_slot();
+      slot_serial++;
+      return 7'(slot_serial);
+    endfunction
+
+    // The slot is rewritten after the arm, since the capture window must keep the one latched there.
+    task arm_at(input int lane, input logic [6:0] slot);
+      write_reg(lane_addr(lane, SLOT_SYMBOL), {20'd0, CAPTURE_SYMBOL, 1'b0, slot});
+      arm_lane(lane);
+      write_reg(lane_addr(lane, SLOT_SYMBOL), {20'd0, CAPTURE_SYMBOL, 1'b0, slot ^ 7'h40});
+      saturations[lane] = 1'b0;
+    endtask
+
+    task release_lane(input int lane);
+      command(lane_addr(lane, LANE_CMD), RELEASE);
+      lane_state(lane, 2'd0, "release");
+    endtask
+
+    // Each capture takes a slot of its own, so that no RE of an earlier symbol meets the order check.
+    // Where the window starts above subcarrier 1, REs below it come first, then an RE of another
+    // symbol, then the same REs again: the other symbol restarts the order check, so none is an error.
+    task raise_lane_error(input int lane, input int kind);
+      logic [6:0] slot;
+      logic [31:0] status;
+      int first;
+      if (kind == REFUSAL) begin
+        case (refusal_serial % 3)
+          0: command(lane_addr(lane, LANE_CMD), START);
+          1: command(lane_addr(lane, LANE_CMD), RELEASE);
+          default: command(lane_addr(lane, LANE_CMD), ARM | START);
+        endcase
+        refusal_serial++;
+        status = 32'h4000;
+        refusals[lane] = 1'b1;
+      end else begin
+        slot = fresh_slot();
+        arm_at(lane, slot);
+        first = int'(shadow(lane_addr(lane, SUBCARRIER)) & 32'h0FFF);
+        if (first >= 2) begin
+          queue_beat(slot, CAPTURE_SYMBOL, lane, first - 2, lane, first - 1, QUIET_LEVEL);
+          queue_beat(slot, OTHER_SYMBOL, lane, first + 3, lane, first + 4, QUIET_LEVEL);
+          queue_beat(slot, CAPTURE_SYMBOL, lane, first - 2, lane, first - 1, QUIET_LEVEL);
+        end
+        case (kind)
+          OVERRUN: begin
+            queue_beat(slot, CAPTURE_SYMBOL, lane, first + 1, lane, first + 2, QUIET_LEVEL);
+            status = 32'h0800;
+          end
+          ORDER_ERROR, OPEN_ORDER_ERROR: begin
+            queue_beat(slot, CAPTURE_SYMBOL, lane, first, lane, first, QUIET_LEVEL);
+            status = 32'h1200;
+            if (kind == ORDER_ERROR) begin
+              queue_beat(slot, CAPTURE_SYMBOL, lane, first + 1, lane, first + 2, QUIET_LEVEL);
+              queue_beat(slot, CAPTURE_SYMBOL, lane, first + 3, lane, first + 4, QUIET_LEVEL);
+              status = 32'h1300;
+            end
+          end
+          default: begin
+            queue_beat(slot, CAPTURE_SYMBOL, lane, first, lane, first + 1, QUIET_LEVEL);
+            status = 32'h0200;
+            if (kind == ABORT) begin
+              queue_beat(slot, OTHER_SYMBOL, lane, first + 2, lane, first + 3, QUIET_LEVEL);
+              status = 32'h2000;
+            end
+          end
+        endcase
+        wait_beats();
+        if (kind != OPEN_CAPTURE) capture_flags[lane] = 1'b1;
+        open_captures[lane] = kind == OPEN_CAPTURE || kind == OPEN_ORDER_ERROR;
+      end
+      read_check(lane_addr(lane, LANE_STATUS), 32'h7B00, status, $sformatf("lane %0d after %s", lane, kind_name(kind)));
+    endtask
+
+    task clear_lane(input int lane);
+      command(lane_addr(lane, LANE_CLEAR), 32'h1);
+      capture_flags[lane] = 1'b0;
+      refusals[lane] = 1'b0;
+    endtask
+
+    task refuse_carrier(input int carrier);
+      command(carrier_addr(carrier, CARRIER_CMD), CLEAR_METRICS | PEAK_SCAN);
+      read_check(carrier_addr(carrier, CARRIER_STATUS), 32'h0B, 32'h08, $sformatf("carrier %0d refused whole", carrier));
+      other_errors[carrier] = 1'b1;
+    endtask
+
+    task clear_carrier_sticky(input int carrier);
+      command(carrier_addr(carrier, CARRIER_CMD), CLEAR_STICKY);
+      read_check(carrier_addr(carrier, CARRIER_STATUS), 32'h1C, 32'h0, $sformatf("carrier %0d sticky bits cleared", carrier));
+      other_errors[carrier] = 1'b0;
+    endtask
+
+    task refuse_estimate();
+      write_reg(EST_CFG_ADDR, {4'd0, 4'd12, 8'd0, 16'd3});
+      command(EST_CMD_ADDR, 32'h1);
+      wait_for(EST_STATUS_ADDR, 32'h4, 32'h4, 100, "estimate into slot 12 refused");
+      other_errors[SUMMARY_EST - SUMMARY_CARRIER] = 1'b1;
+    endtask
+
+    task refuse_measurement();
+      write_reg(MEAS_CFG_ADDR, 32'h0000_000C);
+      command(MEAS_CMD_ADDR, 32'h1);
+      wait_for(MEAS_STATUS_ADDR, 32'h4, 32'h4, 100, "measurement of slot 12 refused");
+      other_errors[SUMMARY_MEAS - SUMMARY_CARRIER] = 1'b1;
+    endtask
+
+    task measurement_record(input int slot, input int count);
+      logic [191:0] record;
+      pop_meas_record(record, 20000);
+      if (record[63:48] !== {4'd2, 4'(slot), 8'(count)} || record[32] !== 1'b0 || record[159:144] !== 16'd0)
+        fail($sformatf("measurement of slot %0d gives beats %h %h", slot, record[63:0], record[191:128]));
+    endtask
+
+    task measure_slot(input int slot, input int count);
+      write_reg(MEAS_CFG_ADDR, 32'(slot));
+      command(MEAS_CMD_ADDR, 32'h1);
+      wait_for(MEAS_STATUS_ADDR, 32'h7, 32'h2, 5000, $sformatf("measurement of slot %0d", slot));
+      other_errors[SUMMARY_MEAS - SUMMARY_CARRIER] = 1'b0;
+      measurement_record(slot, count);
+    endtask
+
+    task error_raised(input string what);
+      read_check(IRQ_STATUS_ADDR, 32'h800, 32'h800, $sformatf("error bit after %s", what));
+      command(IRQ_STATUS_ADDR, 32'h800);
+    endtask
+
+    // The status registers are read between two reads of ERROR_SUMMARY, which must agree.
+    task check_summary(input string what);
+      logic [31:0] summary, again, derived, data;
+      read_reg(ERROR_SUMMARY_ADDR, summary);
+      derived = '0;
+      for (int lane = 0; lane < 8; lane++) begin
+        read_reg(lane_addr(lane, LANE_STATUS), data);
+        derived[lane] = |(data & LANE_ERROR_BITS);
+      end
+      for (int carrier = 0; carrier < 4; carrier++) begin
+        read_reg(carrier_addr(carrier, CARRIER_STATUS), data);
+        derived[SUMMARY_CARRIER + carrier] = |(data & CARRIER_ERROR_BITS);
+      end
+      read_reg(EST_STATUS_ADDR, data);
+      derived[SUMMARY_EST] = |(data & REFUSED_BIT);
+      read_reg(MEAS_STATUS_ADDR, data);
+      derived[SUMMARY_MEAS] = |(data & REFUSED_BIT);
+      read_reg(ERROR_SUMMARY_ADDR, again);
+      if (summary !== expected_summary())
+        fail($sformatf("%s: ERROR_SUMMARY reads %h, expected %h", what, summary, expected_summary()));
+      if (derived !== expected_summary())
+        fail($sformatf("%s: status registers give the summary %h, expected %h", what, derived, expected_summary()));
+      if (again !== summary) fail($sformatf("%s: ERROR_SUMMARY reads %h, then %h", what, summary, again));
+    endtask
+
+    // The handler of the interrupt section. With late_lane in range, that lane's refusal arises
+    // between the handler's first step and its clears, and must set IRQ_STATUS bit 11 again.
+    task handle_interrupt(input int late_lane);
+      logic [31:0] status, summary, now, unit;
+      read_reg(IRQ_STATUS_ADDR, status);
+      if (status[11] !== 1'b1) fail($sformatf("handler: IRQ_STATUS reads %h without the error bit", status));
+      command(IRQ_STATUS_ADDR, status);
+      read_reg(ERROR_SUMMARY_ADDR, summary);
+      if (summary !== expected_summary())
+        fail($sformatf("handler: ERROR_SUMMARY reads %h after IRQ_STATUS was cleared, expected %h", summary,
+                       expected_summary()));
+      if (late_lane >= 0) begin
+        raise_lane_error(late_lane, REFUSAL);
+        read_check(IRQ_STATUS_ADDR, 32'h800, 32'h800, "handler: error bit set again by a later error");
+      end
+      for (int index = 0; index < 14; index++) begin
+        if (!summary[index]) continue;
+        if (index < SUMMARY_CARRIER) begin
+          read_reg(lane_addr(index, LANE_STATUS), unit);
+          if ((unit & LANE_ERROR_BITS) == 0) fail($sformatf("handler: LANE_STATUS of lane %0d reads %h", index, unit));
+          clear_lane(index);
+        end else if (index < SUMMARY_EST) begin
+          read_reg(carrier_addr(index - SUMMARY_CARRIER, CARRIER_STATUS), unit);
+          if ((unit & CARRIER_ERROR_BITS) == 0)
+            fail($sformatf("handler: CARRIER_STATUS of carrier %0d reads %h", index - SUMMARY_CARRIER, unit));
+          clear_carrier_sticky(index - SUMMARY_CARRIER);
+        end else begin
+          fail($sformatf("handler: summary bit %0d, which this run leaves clear here", index));
+        end
+        read_reg(ERROR_SUMMARY_ADDR, now);
+        if (now !== expected_summary())
+          fail($sformatf("handler: ERROR_SUMMARY reads %h after unit %0d was cleared, expected %h", now, index,
+                         expected_summary()));
+      end
+    endtask
+
+    // Reads of ERROR_SUMMARY and ID during the reset where transfers are taken, and in the first
+    // cycle after the release.
+    task reset_with_reads(input int domain, input string name);
+      logic [31:0] data;
+      int resp;
+      assert_reset(domain);
+      if (domain != DIV2) begin
+        core_cycles(14);
+        axil_read(ERROR_SUMMARY_ADDR, data, resp);
+        if (resp != OKAY) fail($sformatf("ERROR_SUMMARY read during the %s answered %0d", name, resp));
+        if (domain == DIV4 && data !== expected_summary())
+          fail($sformatf("ERROR_SUMMARY reads %h during the %s, expected %h", data, name, expected_summary()));
+        axil_read(ID_ADDR, data, resp);
+        if (resp != OKAY || data !== ID_VALUE)
+          fail($sformatf("ID read during the %s gives %h, answered %0d", name, data, resp));
+      end
+      while (core_cycle < reset_assert_cycle[domain] + 36) @(core_drive_ev);
+      if (axil_busy) fail("bench: AXI4-Lite master still busy at the release");
+      release_reset(domain);
+
+      // bits that each reset keeps, clears or sets
+      if (domain != DIV4) begin
+        capture_flags |= open_captures;
+        open_captures = '0;
+      end
+      if (domain == CORE) begin
+        refusals = '0;
+        saturations = '0;
+        other_errors = '0;
+      end
+
+      axil_read(ERROR_SUMMARY_ADDR, data, resp);
+      if (resp != OKAY || data !== expected_summary())
+        fail($sformatf("first read of ERROR_SUMMARY after the %s gives %h, answered %0d, expected %h", name, data, resp,
+                       expected_summary()));
+      axil_read(ID_ADDR, data, resp);
+      if (resp != OKAY || data !== ID_VALUE)
+        fail($sformatf("ID read after the %s gives %h, answered %0d", name, data, resp));
+      if (domain == DIV2) shadow_reset();
+      if (domain != DIV4) wait_sync_done($sformatf("configuration sync after the %s", name));
+      check_summary($sformatf("after the %s", name));
+    endtask
+
+    task run_error_summary();
+      int kind;
+      int clear_order [12] = '{3, 9, 0, 7, 11, 5, 8, 1, 2, 10, 6, 4};
+      logic [6:0] slot;
+
+      for (int lane = 0; lane < 8; lane++) begin
+        write_reg(lane_addr(lane, SUBCARRIER), 32'h0001_0002);
+        write_reg(lane_addr(lane, RE_COUNT), 32'd4);
+      end
+      check_summary("after power-up");
+      command(IRQ_STATUS_ADDR, 32'h800);
+
+      // each lane alone, with every kind of error on every lane
+      for (int round = 0; round < 4; round++) begin
+        for (int lane = 0; lane < 8; lane++) begin
+          kind = (lane + round) % 4;
+          raise_lane_error(lane, kind);
+          error_raised($sformatf("%s on lane %0d", kind_name(kind), lane));
+          check_summary($sformatf("lane %0d alone after %s", lane, kind_name(kind)));
+          clear_lane(lane);
+          check_summary($sformatf("lane %0d cleared after %s", lane, kind_name(kind)));
+          read_check(IRQ_STATUS_ADDR, 32'h800, 32'h0, $sformatf("error bit after the clear of lane %0d", lane));
+          if (kind == ORDER_ERROR) release_lane(lane);
+        end
+      end
+
+      // each carrier alone
+      for (int carrier = 0; carrier < 4; carrier++) begin
+        refuse_carrier(carrier);
+        error_raised($sformatf("a refusal on carrier %0d", carrier));
+        check_summary($sformatf("carrier %0d alone", carrier));
+        clear_carrier_sticky(carrier);
+        check_summary($sformatf("carrier %0d cleared", carrier));
+        read_check(IRQ_STATUS_ADDR, 32'h800, 32'h0, $sformatf("error bit after the clear of carrier %0d", carrier));
+      end
+
+      // interrupt handler over two units, then over a third that arose during it
+      write_reg(IRQ_ENABLE_ADDR, 32'h800);
+      command(IRQ_STATUS_ADDR, 32'hFFF);
+      div2_cycles(2);
+      if (irq !== 1'b0) fail("irq high before any error");
+      raise_lane_error(5, REFUSAL);
+      refuse_carrier(2);
+      div2_cycles(2);
+      if (irq !== 1'b1) fail("irq low with an error in two units");
+      handle_interrupt(0);
+      handle_interrupt(-1);
+      check_summary("after the handler");
+      read_check(IRQ_STATUS_ADDR, 32'h800, 32'h0, "error bit after the handler");
+      div2_cycles(2);
+      if (irq !== 1'b0) fail("irq high after the handler");
+      write_reg(IRQ_ENABLE_ADDR, 32'h0);
+
+      // every unit in error at once
+      for (int lane = 0; lane < 8; lane++) raise_lane_error(lane, lane % 4);
+      for (int carrier = 0; carrier < 4; carrier++) refuse_carrier(carrier);
+      check_summary("every lane and carrier in error");
+      refuse_estimate();
+      check_summary("estimation refused");
+      refuse_measurement();
+      check_summary("every unit in error");
+      if (expected_summary() !== 32'h3FFF) fail("bench: not every unit in error");
+      reset_with_reads(DIV4, "div4 reset");
+
+      // cleared one unit at a time, leaving estimation and measurement
+      foreach (clear_order[k]) begin
+        if (clear_order[k] < 8) clear_lane(clear_order[k]);
+        else clear_carrier_sticky(clear_order[k] - 8);
+        check_summary($sformatf("unit %0d cleared among others", clear_order[k]));
+      end
+      release_lane(1);
+      release_lane(5);
+
+      // full-scale REs at scale 0, swept on every lane and twice into each carrier's metrics
+      for (int lane = 0; lane < 8; lane++) begin
+        write_reg(lane_addr(lane, SUBCARRIER), 32'h0001_0000);
+        write_reg(lane_addr(lane, RE_COUNT), 32'd12);
+        write_reg(lane_addr(lane, SEGMENT), 32'h0000_0101);
+        write_reg(lane_addr(lane, SCALE), 32'd0);
+      end
+      for (int carrier = 0; carrier < 4; carrier++) command(carrier_addr(carrier, CARRIER_CMD), CLEAR_METRICS);
+      for (int carrier = 0; carrier < 4; carrier++)
+        wait_for(carrier_addr(carrier, CARRIER_STATUS), 32'h1, 32'h0, 3000, $sformatf("clear of carrier %0d", carrier));
+      slot = fresh_slot();
+      for (int lane = 0; lane < 8; lane++) arm_at(lane, slot);
+      for (int sc = 0; sc < 12; sc++)
+        for (int carrier = 0; carrier < 4; carrier++)
+          queue_beat(slot, CAPTURE_SYMBOL, 2 * carrier, sc, 2 * carrier + 1, sc, FULL_SCALE);
+      wait_beats();
+      for (int lane = 0; lane < 8; lane++) wait_held(lane);
+      sweep_lanes(0, 7);
+      for (int lane = 0; lane < 8; lane++)
+        read_check(lane_addr(lane, LANE_STATUS), 32'h40, 32'h40, $sformatf("saturation of lane %0d", lane));
+      saturations = '1;
+      for (int carrier = 0; carrier < 4; carrier++) begin
+        wait_for(carrier_addr(carrier, CARRIER_STATUS), 32'h4, 32'h4, 200,
+                 $sformatf("metric saturation of carrier %0d", carrier));
+        other_errors[carrier] = 1'b1;
+      end
+      check_summary("every unit saturated or refused");
+
+      // accepted starts clear estimation and measurement
+      estimate_with(32'd5, 6);
+      other_errors[SUMMARY_EST - SUMMARY_CARRIER] = 1'b0;
+      check_summary("estimate accepted");
+      measure_slot(0, 6);
+      check_summary("measurement accepted");
+
+      // a start during a measurement is refused, and the next accepted start clears it
+      command(MEAS_CMD_ADDR, 32'h1);
+      command(MEAS_CMD_ADDR, 32'h1);
+      wait_for(MEAS_STATUS_ADDR, 32'h4, 32'h4, 100, "measurement start refused during a measurement");
+      other_errors[SUMMARY_MEAS - SUMMARY_CARRIER] = 1'b1;
+      check_summary("measurement refused while busy");
+      wait_for(MEAS_STATUS_ADDR, 32'h3, 32'h2, 5000, "measurement done after the refused start");
+      measurement_record(0, 6);
+      measure_slot(0, 6);
+      check_summary("measurement accepted after the refusal");
+
+      // sticky clear of three carriers, and a release and an arm of lanes 6 and 7
+      clear_carrier_sticky(2);
+      check_summary("carrier 2 cleared among saturated units");
+      clear_carrier_sticky(1);
+      clear_carrier_sticky(3);
+      check_summary("carriers 1 and 3 cleared");
+      release_lane(6);
+      release_lane(7);
+      check_summary("saturation kept over a release");
+      write_reg(lane_addr(6, RE_COUNT), 32'd288);
+      write_reg(lane_addr(7, RE_COUNT), 32'd288);
+      write_reg(lane_addr(6, SCALE), 32'd20);
+      write_reg(lane_addr(7, SCALE), 32'd20);
+      slot = fresh_slot();
+      arm_at(6, slot);
+      check_summary("saturation of lane 6 cleared by its arm");
+      arm_at(7, slot);
+      check_summary("saturation of lane 7 cleared by its arm");
+
+      // an estimate overflow on carrier 3 raises no summary bit
+      for (int sc = 0; sc < 288; sc++) queue_beat(slot, CAPTURE_SYMBOL, 6, sc, 7, sc, QUIET_LEVEL);
+      wait_beats();
+      wait_held(6);
+      wait_held(7);
+      wait_armed(6);
+      wait_armed(7);
+      estimate_with({4'd0, 4'd1, 6'd0, 2'd3, 6'd0, 10'd7}, 144);
+      read_check(EST_STATUS_ADDR, 32'hC, 32'h8, "estimate overflow without a refusal");
+      check_summary("estimate overflow");
+      release_lane(6);
+      release_lane(7);
+
+      // core reset: lanes 1 and 2 in open captures, refusals and saturations to be cleared
+      for (int lane = 0; lane < 6; lane++) release_lane(lane);
+      check_summary("saturation kept over the releases");
+      raise_lane_error(0, OVERRUN);
+      raise_lane_error(1, OPEN_ORDER_ERROR);
+      raise_lane_error(2, OPEN_CAPTURE);
+      raise_lane_error(3, REFUSAL);
+      raise_lane_error(6, ABORT);
+      raise_lane_error(7, REFUSAL);
+      refuse_carrier(1);
+      refuse_estimate();
+      refuse_measurement();
+      check_summary("before the core reset");
+      reset_with_reads(CORE, "core reset");
+      read_check(lane_addr(1, LANE_STATUS), 32'h7B00, 32'h3000, "core reset: open capture of lane 1 aborted");
+      read_check(lane_addr(2, LANE_STATUS), 32'h7B00, 32'h2000, "core reset: open capture of lane 2 aborted");
+      foreach (clear_order[k]) begin
+        if (clear_order[k] < 8 && (capture_flags[clear_order[k]] || refusals[clear_order[k]])) begin
+          clear_lane(clear_order[k]);
+          check_summary($sformatf("lane %0d cleared after the core reset", clear_order[k]));
+        end
+      end
+
+      // div2 reset: an overrun kept and an open capture aborted
+      raise_lane_error(3, OVERRUN);
+      raise_lane_error(5, OPEN_CAPTURE);
+      check_summary("before the div2 reset");
+      reset_with_reads(DIV2, "div2 reset");
+      read_check(lane_addr(5, LANE_STATUS), 32'h7B00, 32'h2000, "div2 reset: open capture of lane 5 aborted");
+      clear_lane(3);
+      check_summary("lane 3 cleared after the div2 reset");
+      clear_lane(5);
+      check_summary("lane 5 cleared after the div2 reset");
+      check_no_records("error summary");
+    endtask
+
   endclass
 
   // MAIN
   initial begin : main
     Steps steps;
     string base;
+    bit vectors;
     void'($value$plusargs("test=%s", test_name));
+    vectors = test_name != "error_summary";
     base = {"tests/cases/", test_name};
-    $readmemh({base, ".params.hex"}, params);
-    $readmemh({base, ".beats.hex"}, beats);
-    $readmemh({base, ".records.hex"}, records);
+    if (vectors) begin
+      $readmemh({base, ".params.hex"}, params);
+      $readmemh({base, ".beats.hex"}, beats);
+      $readmemh({base, ".records.hex"}, records);
+    end
     case (test_name)
       "workload": watchdog_cycles = 200000;
+      "error_summary": watchdog_cycles = 80000;
       default: watchdog_cycles = 120000;
     endcase
 
@@ -2200,9 +2675,10 @@ module bms_top_tb;
       "config_latch": steps.run_config_latch();
       "div_sync": steps.run_div_sync();
       "noise_sweep": steps.run_noise_sweep();
+      "error_summary": steps.run_error_summary();
       default: fail($sformatf("no run named %s", test_name));
     endcase
-    if (mark_count == 0) fail("no vectors read");
+    if (vectors && mark_count == 0) fail("no vectors read");
     finish_run();
   end
 
diff --git a/tests/test_model.py b/tests/test_model.py
index cd8c65b..c9ea7c8 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -466,3 +466,110 @@ def test_reset_answer_edge():
 def test_empty_scan_limit():
     assert bms.empty_scan_cycles() == 256 * 3
     assert bms.empty_scan_cycles() < bms.EMPTY_SCAN_LIMIT
+
+
+# REGISTER MAP REVISION 2
+LANE_ERROR_BITS = [6, 7, 11, 12, 13, 14]
+CARRIER_ERROR_BITS = [2, 3]
+
+
+def summary_of(lanes=None, carriers=None, est=0, meas=0):
+    return bms.error_summary(lanes or [0] * 8, carriers or [0] * 4, est, meas)
+
+
+def test_revision_ids():
+    assert bms.ID_REVISION_1 == 0x424D5301
+    assert bms.ID_REVISION_2 == 0x424D5302
+    assert bms.ID_VALUES == {1: 0x424D5301, 2: 0x424D5302}
+    assert bms.ERROR_SUMMARY_ADDR == 0x0018
+
+
+def test_error_masks_name_the_interrupt_error_bits():
+    assert bms.LANE_ERROR_MASK == sum(1 << bit for bit in LANE_ERROR_BITS) == 0x78C0
+    assert bms.CARRIER_ERROR_MASK == 0xC
+    assert bms.EST_ERROR_MASK == bms.MEAS_ERROR_MASK == 0x4
+    assert not bms.CARRIER_ERROR_MASK & bms.CARRIER_OVERFLOW
+    assert not bms.EST_ERROR_MASK & bms.EST_OVERFLOW
+
+
+def test_error_summary_zero():
+    assert summary_of() == 0
+
+
+def test_error_summary_each_lane_bit_alone():
+    for lane in range(8):
+        for bit in LANE_ERROR_BITS:
+            lanes = [0] * 8
+            lanes[lane] = 1 << bit
+            assert summary_of(lanes=lanes) == 1 << lane, (lane, bit)
+
+
+def test_error_summary_each_carrier_bit_alone():
+    for carrier in range(4):
+        for bit in CARRIER_ERROR_BITS:
+            carriers = [0] * 4
+            carriers[carrier] = 1 << bit
+            assert summary_of(carriers=carriers) == 1 << (8 + carrier), (carrier, bit)
+
+
+def test_error_summary_estimate_and_measurement_alone():
+    assert summary_of(est=1 << 2) == 1 << 12
+    assert summary_of(meas=1 << 2) == 1 << 13
+
+
+def test_error_summary_ignores_other_bits():
+    # lane: ready, armed, sweeping, estimating, sweep done, estimate done, capture state, the
+    # unused bits 10 and 15 to 31
+    lane_other = 0xFFFFFFFF & ~bms.LANE_ERROR_MASK
+    assert lane_other == 0xFFFF873F
+    # carrier: clearing, peak scan, buffer overflow, detections and the unused bits
+    carrier_other = 0xFFFFFFFF & ~bms.CARRIER_ERROR_MASK
+    # estimate: busy, done, overflow, count; measurement: busy, done
+    est_other = 0xFFFFFFFF & ~bms.EST_ERROR_MASK
+    meas_other = 0xFFFFFFFF & ~bms.MEAS_ERROR_MASK
+    assert summary_of([lane_other] * 8, [carrier_other] * 4, est_other, meas_other) == 0
+    # typical busy words with no error
+    assert summary_of([0x301 | 0x3F] * 8, [0x07FF0003] * 4, 0x8C0B, 0x3) == 0
+
+
+def test_error_summary_overflow_bits_do_not_count():
+    assert summary_of(carriers=[bms.CARRIER_OVERFLOW] * 4) == 0
+    assert summary_of(est=bms.EST_OVERFLOW) == 0
+    assert summary_of(carriers=[1 << 4, 1 << 4 | 1 << 3, 1 << 4, 1 << 2], est=1 << 3 | 1 << 2) == 0x1A00
+
+
+def test_error_summary_combinations():
+    lanes = [0, 1 << 6 | 1 << 14, 0x1, 1 << 11, 0x300, 1 << 13 | 1 << 12, 0, bms.LANE_ERROR_MASK]
+    carriers = [1 << 3, 0, 1 << 2 | 1 << 3 | 1 << 4, 1 << 1]
+    assert summary_of(lanes, carriers, 0x1, 0x7) == 0b10_0101_1010_1010
+    everything = summary_of([bms.LANE_ERROR_MASK] * 8, [bms.CARRIER_ERROR_MASK] * 4, 0x4, 0x4)
+    assert everything == 0x3FFF
+    assert summary_of([0xFFFFFFFF] * 8, [0xFFFFFFFF] * 4, 0xFFFFFFFF, 0xFFFFFFFF) == 0x3FFF
+
+
+def test_error_summary_random_words():
+    rng = random.Random(18)
+    for _ in range(2000):
+        # sparse words, so that units with no error are common
+        lanes = [rng.getrandbits(32) & rng.getrandbits(32) & rng.getrandbits(32) for _ in range(8)]
+        carriers = [rng.getrandbits(32) & rng.getrandbits(32) for _ in range(4)]
+        est = rng.getrandbits(16) & rng.getrandbits(16)
+        meas = rng.getrandbits(3)
+        expected = 0
+        for lane, word in enumerate(lanes):
+            expected |= any(word >> bit & 1 for bit in LANE_ERROR_BITS) << lane
+        for carrier, word in enumerate(carriers):
+            expected |= any(word >> bit & 1 for bit in CARRIER_ERROR_BITS) << (8 + carrier)
+        expected |= (est >> 2 & 1) << 12 | (meas >> 2 & 1) << 13
+        assert bms.error_summary(lanes, carriers, est, meas) == expected
+
+
+def test_error_summary_checks_its_arguments():
+    with pytest.raises(ValueError):
+        bms.error_summary([0] * 7, [0] * 4, 0, 0)
+    with pytest.raises(ValueError):
+        bms.error_summary([0] * 8, [0] * 5, 0, 0)
+    with pytest.raises(ValueError):
+        bms.error_summary([0] * 8, [0] * 4, 1 << 32, 0)
+    with pytest.raises(ValueError):
+        bms.error_summary([0] * 8, [0] * 4, 0, -1)
