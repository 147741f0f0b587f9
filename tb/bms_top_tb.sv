// Self-checking testbench of the Olallie-BMS top, driven by the vectors in tests/cases.
`timescale 1ns/1ps

module bms_top_tb;

  // REGISTER MAP
  localparam logic [15:0] ID_ADDR = 16'h0000;
  localparam logic [15:0] CAPABILITY_ADDR = 16'h0004;
  localparam logic [15:0] STATUS_ADDR = 16'h0008;
  localparam logic [15:0] STATUS_CLEAR_ADDR = 16'h000C;
  localparam logic [15:0] IRQ_ENABLE_ADDR = 16'h0010;
  localparam logic [15:0] IRQ_STATUS_ADDR = 16'h0014;
  localparam logic [15:0] EST_CFG_ADDR = 16'h0600;
  localparam logic [15:0] EST_CMD_ADDR = 16'h0604;
  localparam logic [15:0] EST_STATUS_ADDR = 16'h0608;
  localparam logic [15:0] MEAS_CFG_ADDR = 16'h0610;
  localparam logic [15:0] MEAS_CMD_ADDR = 16'h0614;
  localparam logic [15:0] MEAS_STATUS_ADDR = 16'h0618;

  localparam logic [15:0] LANE_CMD = 16'h00;
  localparam logic [15:0] SLOT_SYMBOL = 16'h04;
  localparam logic [15:0] SUBCARRIER = 16'h08;
  localparam logic [15:0] RE_COUNT = 16'h0C;
  localparam logic [15:0] M0 = 16'h10;
  localparam logic [15:0] SEGMENT = 16'h14;
  localparam logic [15:0] SCALE = 16'h18;
  localparam logic [15:0] LANE_STATUS = 16'h20;
  localparam logic [15:0] SWEEP_CYCLES = 16'h24;
  localparam logic [15:0] SWEEP_PASSES = 16'h28;
  localparam logic [15:0] LANE_CLEAR = 16'h2C;

  localparam logic [15:0] CARRIER_CMD = 16'h00;
  localparam logic [15:0] THRESHOLD = 16'h04;
  localparam logic [15:0] CARRIER_STATUS = 16'h08;

  localparam logic [31:0] ARM = 32'h1;
  localparam logic [31:0] START = 32'h2;
  localparam logic [31:0] RELEASE = 32'h8;
  localparam logic [31:0] CLEAR_METRICS = 32'h1;
  localparam logic [31:0] PEAK_SCAN = 32'h2;
  localparam logic [31:0] CLEAR_STICKY = 32'h4;

  localparam logic [31:0] ID_VALUE = 32'h424D5301;
  localparam logic [31:0] MARK = 32'hC0DE0000;

  // register kinds for the read-back model
  localparam int NOT_RW = 0;
  localparam int KIND_SLOT_SYMBOL = 1;
  localparam int KIND_SUBCARRIER = 2;
  localparam int KIND_RE_COUNT = 3;
  localparam int KIND_M0 = 4;
  localparam int KIND_SEGMENT = 5;
  localparam int KIND_SCALE = 6;
  localparam int KIND_THRESHOLD = 7;
  localparam int KIND_IRQ_ENABLE = 8;
  localparam int KIND_EST_CFG = 9;
  localparam int KIND_MEAS_CFG = 10;

  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int DROPPED = -1;

  localparam int CORE = 0;
  localparam int DIV2 = 1;
  localparam int DIV4 = 2;

  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;

  // DUT PORTS
  logic        clk_core = 1'b0;
  logic        div_sync = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_div2_n = 1'b0;
  logic        rst_div4_n = 1'b0;
  logic        re_valid = 1'b0;
  logic [2:0]  re_lane_a = '0;
  logic [2:0]  re_lane_b = '0;
  logic [11:0] re_sc_a = '0;
  logic [11:0] re_sc_b = '0;
  logic [15:0] re_i_a = '0;
  logic [15:0] re_q_a = '0;
  logic [15:0] re_i_b = '0;
  logic [15:0] re_q_b = '0;
  logic [6:0]  re_slot = '0;
  logic [3:0]  re_symbol = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [15:0] s_axil_awaddr = '0;
  logic [2:0]  s_axil_awprot = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [15:0] s_axil_araddr = '0;
  logic [2:0]  s_axil_arprot = '0;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        irq;
  logic [63:0] m_axis_tdata;
  logic [7:0]  m_axis_tkeep;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b0;
  logic        scan_clk = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  bms_top dut (.*);

  // RUN STATE
  string test_name = "workload";
  int failures = 0;
  int unsigned watchdog_cycles = 400000;
  bit finishing = 1'b0;

  realtime period_ns = 0.8138;
  bit core_clock_held = 1'b0;
  int unsigned core_cycle = 0;
  logic [1:0] bench_phase = 2'd0;
  logic [1:0] last_phase = 2'd0;
  event core_drive_ev, core_sample_ev, div2_drive_ev, div2_sample_ev, div4_drive_ev, div4_sample_ev;

  int hypotheses = 16;
  int passes = 64;

  logic [31:0] params [0:4095];
  logic [127:0] beats [0:16383];
  logic [63:0] records [0:16383];
  int param_index = 0;
  int beat_index = 0;
  int record_index = 0;
  int mark_count = 0;

  // FAILURE AND END OF RUN
  function automatic void fail(input string reason);
    failures++;
    $display("BENCH FAIL %s: %s (core cycle %0d)", test_name, reason, core_cycle);
    if (failures >= 25) finish_run();
  endfunction

  function automatic void finish_run();
    if (finishing) return;
    finishing = 1'b1;
    $display("FIGURE cycles %0d", core_cycle);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d checks failed", test_name, failures);
    $finish;
  endfunction

  // CLOCK AND DIVIDER PHASE
  initial begin : clock
    realtime high_time;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    high_time = period_ns / 2.0;
    forever begin
      #(period_ns - high_time);
      while (core_clock_held) #(period_ns);
      clk_core = 1'b1;
      #(high_time);
      clk_core = 1'b0;
    end
  end

  // A write made from a class method does not wake the dut's logic in Verilator, so the steps
  // set these and the phase process copies them to the pins just after each drive point.
  logic want_div_sync = 1'b0;
  logic want_rst_core_n = 1'b0;
  logic want_rst_div2_n = 1'b0;
  logic want_rst_div4_n = 1'b0;

  // The bench keeps its own copy of the divider phase, loaded by div_sync like the dut's.
  always @(posedge clk_core) bench_phase <= div_sync ? 2'd0 : bench_phase + 2'd1;

  // Inputs change a quarter period after a core edge and outputs are sampled a quarter period
  // before the next one, so no race with the dut's clock edges is possible.
  initial begin : phases
    logic [1:0] next_phase;
    forever begin
      @(posedge clk_core);
      #(period_ns / 4.0);
      core_cycle++;
      if (last_phase[0] && !bench_phase[0]) -> div2_drive_ev;
      if (last_phase[1] && !bench_phase[1]) -> div4_drive_ev;
      last_phase = bench_phase;
      -> core_drive_ev;
      #0.001;
      div_sync = want_div_sync;
      rst_core_n = want_rst_core_n;
      rst_div2_n = want_rst_div2_n;
      rst_div4_n = want_rst_div4_n;
      #(period_ns / 2.0 - 0.001);
      next_phase = div_sync ? 2'd0 : bench_phase + 2'd1;
      -> core_sample_ev;
      if (bench_phase[0] && !next_phase[0]) -> div2_sample_ev;
      if (bench_phase[1] && !next_phase[1]) -> div4_sample_ev;
    end
  end

  always @(core_drive_ev) begin
    if (core_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d core cycles", watchdog_cycles));
      finish_run();
    end
  end

  // VECTORS
  function automatic logic [31:0] take();
    take = params[param_index];
    param_index++;
  endfunction

  function automatic void expect_mark();
    logic [31:0] value;
    value = take();
    if (value !== (MARK | mark_count))
      fail($sformatf("vectors out of step: word %0d is %h, expected mark %0d", param_index - 1, value, mark_count));
    mark_count++;
  endfunction

  function automatic logic [63:0] next_record();
    next_record = records[record_index];
    record_index++;
  endfunction

  // RESET STATE
  bit axil_drop = 1'b0;
  bit master_in_reset = 1'b1;
  bit receiver_in_reset = 1'b1;
  bit monitors_on = 1'b0;
  int unsigned reset_assert_cycle [3] = '{0, 0, 0};
  bit in_reset [3] = '{1'b1, 1'b1, 1'b1};
  int unsigned quiet_until [3] = '{0, 0, 0};
  int unsigned release_cycle = 0;

  function automatic bit domain_quiet(input int domain);
    return !monitors_on || in_reset[domain] || core_cycle < quiet_until[domain];
  endfunction

  // AXI4-LITE MASTER
  bit axil_busy = 1'b0;
  int bready_percent = 100;
  int rready_percent = 100;
  int unsigned last_write_cycle = 0;
  bit write_response_due = 1'b0;
  bit read_response_due = 1'b0;

  function automatic bit chance(input int percent);
    return $urandom_range(99) < percent;
  endfunction

  // One master process drives the pins and runs every transfer; the steps hand it one request at a time.
  bit request_pending = 1'b0;
  bit request_write;
  logic [15:0] request_addr;
  logic [31:0] request_data;
  logic [3:0] request_strb;
  int request_aw_delay, request_w_delay;
  int response_code;
  logic [31:0] response_data;

  task automatic axil_idle();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    write_response_due = 1'b0;
    read_response_due = 1'b0;
  endtask

  initial begin : axil_master
    bit aw_done, w_done, ar_done;
    forever begin
      @(div2_drive_ev);
      if (axil_drop) axil_idle();
      if (!request_pending) continue;
      aw_done = !request_write;
      w_done = !request_write;
      ar_done = request_write;
      response_code = DROPPED;
      response_data = '0;
      s_axil_awaddr = request_addr;
      s_axil_araddr = request_addr;
      s_axil_wdata = request_data;
      s_axil_wstrb = request_strb;
      s_axil_awprot = 3'($urandom_range(7));
      s_axil_arprot = 3'($urandom_range(7));
      for (int cycle = 0; ; cycle++) begin
        s_axil_awvalid = !aw_done && cycle >= request_aw_delay;
        s_axil_wvalid = !w_done && cycle >= request_w_delay;
        s_axil_arvalid = !ar_done;
        s_axil_bready = request_write && chance(bready_percent);
        s_axil_rready = !request_write && chance(rready_percent);
        @(div2_sample_ev);
        if (axil_drop) begin
          @(div2_drive_ev);
          axil_idle();
          break;
        end
        if (write_response_due && s_axil_bvalid && s_axil_bready) begin
          response_code = int'(s_axil_bresp);
          break;
        end
        if (read_response_due && s_axil_rvalid && s_axil_rready) begin
          response_code = int'(s_axil_rresp);
          response_data = s_axil_rdata;
          break;
        end
        if (s_axil_awvalid && s_axil_awready) aw_done = 1'b1;
        if (s_axil_wvalid && s_axil_wready) w_done = 1'b1;
        if (request_write && aw_done && w_done && !write_response_due) begin
          write_response_due = 1'b1;
          last_write_cycle = core_cycle + 1;
        end
        if (s_axil_arvalid && s_axil_arready) begin
          ar_done = 1'b1;
          read_response_due = 1'b1;
        end
        if (cycle > 1000) begin
          fail($sformatf("AXI4-Lite %s of %h not answered", request_write ? "write" : "read", request_addr));
          break;
        end
        @(div2_drive_ev);
      end
      request_pending = 1'b0;
      if (!axil_drop) begin
        @(div2_drive_ev);
        axil_idle();
      end
    end
  end

  // AXI4-Lite slave rules: responses hold until taken, and none comes unasked
  initial begin : axil_monitor
    logic held_b, held_r;
    logic [1:0] last_bresp, last_rresp;
    logic [31:0] last_rdata;
    held_b = 1'b0;
    held_r = 1'b0;
    forever begin
      @(div2_sample_ev);
      if (domain_quiet(DIV2) || axil_drop) begin
        held_b = 1'b0;
        held_r = 1'b0;
      end else begin
        if (held_b && (!s_axil_bvalid || s_axil_bresp !== last_bresp))
          fail("write response changed before it was taken");
        if (held_r && (!s_axil_rvalid || s_axil_rdata !== last_rdata || s_axil_rresp !== last_rresp))
          fail("read response changed before it was taken");
        if (s_axil_bvalid && !write_response_due) fail("write response with no write outstanding");
        if (s_axil_rvalid && !read_response_due) fail("read response with no read outstanding");
        held_b = s_axil_bvalid && !s_axil_bready;
        held_r = s_axil_rvalid && !s_axil_rready;
        last_bresp = s_axil_bresp;
        last_rresp = s_axil_rresp;
        last_rdata = s_axil_rdata;
      end
      if (monitors_on && in_reset[DIV2] && core_cycle > reset_assert_cycle[DIV2] + 6 &&
          (s_axil_awready || s_axil_wready || s_axil_arready))
        fail("AXI4-Lite ready high while rst_div2_n is asserted");
    end
  end

  // SHADOW REGISTER FILE
  logic [31:0] shadow_value [0:16383];
  logic [31:0] shadow_known [0:16383];

  function automatic logic [15:0] lane_addr(input int lane, input logic [15:0] offset);
    return 16'h0100 + 16'(lane) * 16'h0040 + offset;
  endfunction

  function automatic logic [15:0] carrier_addr(input int carrier, input logic [15:0] offset);
    return 16'h0400 + 16'(carrier) * 16'h0020 + offset;
  endfunction

  function automatic int rw_kind(input logic [15:0] addr);
    if (addr == IRQ_ENABLE_ADDR) return KIND_IRQ_ENABLE;
    if (addr == EST_CFG_ADDR) return KIND_EST_CFG;
    if (addr == MEAS_CFG_ADDR) return KIND_MEAS_CFG;
    if (addr >= 16'h0100 && addr < 16'h0300) begin
      case (addr[5:0])
        6'h04: return KIND_SLOT_SYMBOL;
        6'h08: return KIND_SUBCARRIER;
        6'h0C: return KIND_RE_COUNT;
        6'h10: return KIND_M0;
        6'h14: return KIND_SEGMENT;
        6'h18: return KIND_SCALE;
        default: return NOT_RW;
      endcase
    end
    if (addr >= 16'h0400 && addr < 16'h0480 && addr[4:0] == 5'h04) return KIND_THRESHOLD;
    return NOT_RW;
  endfunction

  // Read-back value of a full-width write: fields masked, zero comb and segment fields read as one.
  function automatic logic [31:0] readback(input int kind, input logic [31:0] data);
    logic [31:0] value;
    case (kind)
      KIND_SLOT_SYMBOL: value = data & 32'h0000_0F7F;
      KIND_SUBCARRIER: begin
        value = data & 32'h000F_0FFF;
        if (value[19:16] == 4'd0) value[19:16] = 4'd1;
      end
      KIND_RE_COUNT: value = data & 32'h0000_03FF;
      KIND_M0: value = data & 32'h0000_0FFF;
      KIND_SEGMENT: begin
        value = data & 32'h0000_3F3F;
        if (value[5:0] == 6'd0) value[5:0] = 6'd1;
        if (value[13:8] == 6'd0) value[13:8] = 6'd1;
      end
      KIND_SCALE: value = data & 32'h0000_001F;
      KIND_THRESHOLD: value = data;
      KIND_IRQ_ENABLE: value = data & 32'h0000_0FFF;
      KIND_EST_CFG: value = data & 32'h0F03_03FF;
      KIND_MEAS_CFG: value = data & 32'h0001_0F0F;
      default: value = '0;
    endcase
    return value;
  endfunction

  function automatic void shadow_set(input logic [15:0] addr, input logic [31:0] value, input logic [31:0] known);
    shadow_value[addr[15:2]] = value;
    shadow_known[addr[15:2]] = known;
  endfunction

  function automatic void shadow_reset();
    for (int lane = 0; lane < 8; lane++) begin
      shadow_set(lane_addr(lane, SLOT_SYMBOL), 32'h0, '1);
      shadow_set(lane_addr(lane, SUBCARRIER), 32'h0001_0000, ~32'h0000_0FFF);
      shadow_set(lane_addr(lane, RE_COUNT), 32'd512, '1);
      shadow_set(lane_addr(lane, M0), 32'h0, '1);
      shadow_set(lane_addr(lane, SEGMENT), 32'h0000_0106, '1);
      shadow_set(lane_addr(lane, SCALE), 32'h0, '1);
    end
    for (int carrier = 0; carrier < 4; carrier++) shadow_set(carrier_addr(carrier, THRESHOLD), '1, '1);
    shadow_set(IRQ_ENABLE_ADDR, 32'h0, '1);
    shadow_set(EST_CFG_ADDR, 32'h0, ~32'h0F03_03FF);
    shadow_set(MEAS_CFG_ADDR, 32'h0, ~32'h0001_0F0F);
  endfunction

  function automatic logic [31:0] shadow(input logic [15:0] addr);
    return shadow_value[addr[15:2]];
  endfunction

  // RE BUS DRIVER
  int beat_queue [$];
  int unsigned beats_driven = 0;

  initial begin : re_driver
    logic [127:0] beat;
    forever begin
      @(div2_drive_ev);
      if (beat_queue.size() > 0) begin
        beat = beats[beat_queue.pop_front()];
        beats_driven++;
      end else begin
        beat = '0;
      end
      re_valid = beat[124];
      re_slot = beat[122:116];
      re_symbol = beat[115:112];
      re_lane_a = beat[110:108];
      re_sc_a = beat[107:96];
      re_lane_b = beat[94:92];
      re_sc_b = beat[91:80];
      re_i_a = beat[79:64];
      re_q_a = beat[63:48];
      re_i_b = beat[47:32];
      re_q_b = beat[31:16];
    end
  end

  // REPORT STREAM RECEIVER
  int tready_mode = READY_HIGH;
  int tready_percent = 50;
  logic [63:0] partial [$];
  logic [191:0] scan_records [$];
  logic [191:0] meas_records [$];
  int unsigned beats_taken = 0;
  int unsigned last_beat_cycle = 0;

  function automatic void take_beat(input logic [63:0] data, input logic last);
    logic [191:0] record;
    logic [3:0] kind;
    partial.push_back(data);
    beats_taken++;
    last_beat_cycle = core_cycle;
    if (partial.size() > 3) begin
      fail($sformatf("record of more than three beats, first %h", partial[0]));
      partial.delete();
      return;
    end
    if (!last) return;
    record = '0;
    foreach (partial[k]) record[64 * k +: 64] = partial[k];
    kind = partial[0][63:60];
    if ((kind == 4'd1 || kind == 4'd3) && partial.size() == 1) scan_records.push_back(record);
    else if (kind == 4'd2 && partial.size() == 3) meas_records.push_back(record);
    else fail($sformatf("record of type %0d with %0d beats, first %h", kind, partial.size(), partial[0]));
    partial.delete();
  endfunction

  initial begin : receiver
    logic held;
    logic [63:0] held_data;
    logic held_last;
    held = 1'b0;
    forever begin
      @(div4_drive_ev);
      if (receiver_in_reset) m_axis_tready = 1'b0;
      else if (tready_mode == READY_RANDOM) m_axis_tready = chance(tready_percent);
      else m_axis_tready = tready_mode == READY_HIGH;
      @(div4_sample_ev);
      if (domain_quiet(DIV4)) begin
        held = 1'b0;
      end else begin
        if (held && (!m_axis_tvalid || m_axis_tdata !== held_data || m_axis_tlast !== held_last))
          fail($sformatf("stream beat %h changed before it was taken", held_data));
        if (m_axis_tkeep !== 8'hFF) fail($sformatf("tkeep is %h", m_axis_tkeep));
        if (m_axis_tvalid && m_axis_tready && !receiver_in_reset) take_beat(m_axis_tdata, m_axis_tlast);
        held = m_axis_tvalid && !m_axis_tready;
        held_data = m_axis_tdata;
        held_last = m_axis_tlast;
      end
      if (monitors_on && in_reset[DIV4] && core_cycle > reset_assert_cycle[DIV4] + 12 && m_axis_tvalid)
        fail("tvalid high while rst_div4_n is asserted");
    end
  end

  // SCAN MODE
  localparam realtime SCAN_PERIOD_NS = 10.0;
  localparam logic [63:0] EMPTY_SCAN_CARRIER_3 = 64'h3300_0000_FFFF_FFFF;
  bit scan_wanted = 1'b0;
  bit scan_over = 1'b0;

  task automatic scan_clock_cycles(input int count);
    repeat (count) begin
      #(SCAN_PERIOD_NS / 2.0) scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 2.0) scan_clk = 1'b0;
    end
  endtask

  // The core clock stops low before scan_mode rises, so no tree sees a runt edge at the switch.
  initial begin : scan_sequence
    do @(core_drive_ev); while (!scan_wanted);
    core_clock_held = 1'b1;
    #(4.0 * period_ns);
    scan_mode = 1'b1;
    #(SCAN_PERIOD_NS);
    if (m_axis_tvalid !== 1'b1 || m_axis_tdata !== EMPTY_SCAN_CARRIER_3)
      fail($sformatf("scan mode: stream shows %b %h, not the held end-of-scan beat", m_axis_tvalid, m_axis_tdata));
    if (s_axil_awready !== 1'b1 || s_axil_arready !== 1'b1) fail("scan mode: AXI4-Lite not ready while idle");

    // beat held over scan clocks
    scan_clock_cycles(4);
    if (m_axis_tvalid !== 1'b1 || m_axis_tdata !== EMPTY_SCAN_CARRIER_3)
      fail("scan mode: stream beat changed before it was taken");

    // resets straight from the pins
    rst_div2_n = 1'b0;
    rst_div4_n = 1'b0;
    scan_clock_cycles(2);
    if (m_axis_tvalid !== 1'b0) fail("scan mode: tvalid still high after rst_div4_n and two scan_clk edges");
    if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0)
      fail("scan mode: AXI4-Lite ready still high after rst_div2_n and two scan_clk edges");
    scan_over = 1'b1;
  end

  // LANE OPERATIONS
  int unsigned arm_cycle [8];
  int armed_re_count [8];
  int armed_m0 [8];

  // An RE count of 0 captures 1,024 REs and sweeps one word.
  function automatic int words_of(input int re_count);
    return re_count == 0 ? 1 : (re_count + 1) / 2;
  endfunction

  function automatic int sweep_time(input int re_count);
    int words = words_of(re_count);
    int pass_cycles = words > hypotheses + 8 ? words : hypotheses + 8;
    return (passes - 1) * pass_cycles + words;
  endfunction

  // PEAK SCANS
  int scan_threshold [4];
  int scan_count [4];
  int scan_first [4];

  function automatic void check_measurement(input logic [191:0] record, input logic [63:0] expected [3],
                                            input string what);
    for (int k = 0; k < 3; k++) begin
      if (record[64 * k +: 64] !== expected[k])
        fail($sformatf("%s beat %0d is %h, expected %h", what, k, record[64 * k +: 64], expected[k]));
    end
  endfunction

  // TEST STEPS
  // The steps are class methods, which Verilator compiles once each, where it would inline a
  // module task at every call site. They drive no dut pin directly.
  class Steps;

    logic [31:0] measured_config [$];
    logic [63:0] measured_record [$];

    task core_cycles(input int count);
      repeat (count) @(core_drive_ev);
    endtask

    task div2_cycles(input int count);
      repeat (count) @(div2_drive_ev);
    endtask

    task axil_acquire();
      while (axil_busy || master_in_reset) @(div2_drive_ev);
      axil_busy = 1'b1;
    endtask

    task axil_write(input logic [15:0] addr, input logic [31:0] data, output int resp,
                    input logic [3:0] strb = 4'hF, input int aw_delay = 0, input int w_delay = 0);
      axil_acquire();
      request_write = 1'b1;
      request_addr = addr;
      request_data = data;
      request_strb = strb;
      request_aw_delay = aw_delay;
      request_w_delay = w_delay;
      request_pending = 1'b1;
      while (request_pending) @(div2_drive_ev);
      resp = response_code;
      axil_busy = 1'b0;
    endtask

    task axil_read(input logic [15:0] addr, output logic [31:0] data, output int resp);
      axil_acquire();
      request_write = 1'b0;
      request_addr = addr;
      request_pending = 1'b1;
      while (request_pending) @(div2_drive_ev);
      resp = response_code;
      data = response_data;
      axil_busy = 1'b0;
    endtask

    // REGISTER ACCESS
    task write_expect(input logic [15:0] addr, input logic [31:0] data, input int expected,
                      input string what = "");
      int resp;
      axil_write(addr, data, resp);
      if (resp == OKAY && rw_kind(addr) != NOT_RW) shadow_set(addr, readback(rw_kind(addr), data), '1);
      if (resp != expected)
        fail($sformatf("write %h to %h answered %0d, expected %0d %s", data, addr, resp, expected, what));
    endtask

    task write_reg(input logic [15:0] addr, input logic [31:0] data);
      write_expect(addr, data, OKAY);
    endtask

    task read_reg(input logic [15:0] addr, output logic [31:0] data);
      int resp;
      axil_read(addr, data, resp);
      if (resp != OKAY) fail($sformatf("read of %h answered %0d", addr, resp));
    endtask

    task read_check(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] expected,
                    input string what);
      logic [31:0] data;
      read_reg(addr, data);
      if ((data & mask) !== (expected & mask))
        fail($sformatf("%s: %h reads %h, expected %h under mask %h", what, addr, data, expected & mask, mask));
    endtask

    task poll(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] value,
              input int limit, input string what, output logic [31:0] data);
      int unsigned start = core_cycle;
      forever begin
        read_reg(addr, data);
        if ((data & mask) == value) break;
        if (core_cycle - start > limit) begin
          fail($sformatf("%s: %h stays %h, waiting for %h under mask %h", what, addr, data, value, mask));
          break;
        end
      end
    endtask

    task wait_for(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] value,
                  input int limit, input string what);
      logic [31:0] data;
      poll(addr, mask, value, limit, what, data);
    endtask

    task check_registers(input string what);
      logic [31:0] data;
      logic [15:0] addr;
      for (int lane = 0; lane < 8; lane++) begin
        for (int offset = 4; offset <= 'h18; offset += 4) begin
          addr = lane_addr(lane, 16'(offset));
          read_reg(addr, data);
          if ((data & shadow_known[addr[15:2]]) !== (shadow(addr) & shadow_known[addr[15:2]]))
            fail($sformatf("%s: lane %0d register %h reads %h, written %h", what, lane, addr, data, shadow(addr)));
        end
      end
      for (int carrier = 0; carrier < 4; carrier++) begin
        addr = carrier_addr(carrier, THRESHOLD);
        read_check(addr, '1, shadow(addr), what);
      end
      read_check(IRQ_ENABLE_ADDR, '1, shadow(IRQ_ENABLE_ADDR), what);
      read_check(EST_CFG_ADDR, shadow_known[EST_CFG_ADDR[15:2]], shadow(EST_CFG_ADDR), what);
      read_check(MEAS_CFG_ADDR, shadow_known[MEAS_CFG_ADDR[15:2]], shadow(MEAS_CFG_ADDR), what);
    endtask

    // Queues the next burst of the vectors; returns the count.
    task send_beats(output int count);
      count = int'(take());
      for (int k = 0; k < count; k++) beat_queue.push_back(beat_index + k);
      beat_index += count;
    endtask

    task wait_beats();
      while (beat_queue.size() > 0) @(div2_drive_ev);
      div2_cycles(2);
    endtask

    task send_and_wait();
      int count;
      send_beats(count);
      wait_beats();
    endtask

    task pop_scan_record(output logic [191:0] record, input int limit);
      int unsigned start = core_cycle;
      while (scan_records.size() == 0) begin
        if (core_cycle - start > limit) begin
          fail("peak scan record not received");
          record = '0;
          return;
        end
        @(core_drive_ev);
      end
      record = scan_records.pop_front();
    endtask

    task pop_meas_record(output logic [191:0] record, input int limit);
      int unsigned start = core_cycle;
      while (meas_records.size() == 0) begin
        if (core_cycle - start > limit) begin
          fail("measurement record not received");
          record = '0;
          return;
        end
        @(core_drive_ev);
      end
      record = meas_records.pop_front();
    endtask

    // Waits until the stream has been idle for the given number of core cycles.
    task wait_stream_idle(input int idle);
      while (core_cycle - last_beat_cycle < idle) @(core_drive_ev);
    endtask

    // RESETS AND DIVIDER SYNC
    task assert_reset(input int domain);
      @(core_drive_ev);
      in_reset[domain] = 1'b1;
      reset_assert_cycle[domain] = core_cycle;
      $display("note: %s asserted at core cycle %0d (%0t)", domain == CORE ? "rst_core_n" : domain == DIV2 ?
               "rst_div2_n" : "rst_div4_n", core_cycle, $realtime);
      case (domain)
        CORE: want_rst_core_n = 1'b0;
        DIV2: begin
          want_rst_div2_n = 1'b0;
          master_in_reset = 1'b1;
          axil_drop = 1'b1;
        end
        default: begin
          want_rst_div4_n = 1'b0;
          receiver_in_reset = 1'b1;
          partial.delete();
        end
      endcase
    endtask

    task release_reset(input int domain);
      @(core_drive_ev);
      case (domain)
        CORE: want_rst_core_n = 1'b1;
        DIV2: begin
          want_rst_div2_n = 1'b1;
          axil_drop = 1'b0;
          master_in_reset = 1'b0;
        end
        default: begin
          want_rst_div4_n = 1'b1;
          receiver_in_reset = 1'b0;
        end
      endcase
      in_reset[domain] = 1'b0;
      quiet_until[domain] = core_cycle + 12;
      release_cycle = core_cycle;
      $display("note: reset released at core cycle %0d (%0t)", core_cycle, $realtime);
    endtask

    // A pulse in a cycle with phase 3 is aligned; any other phase moves the dividers.
    task sync_pulse(input logic [1:0] phase);
      do @(core_drive_ev); while (bench_phase != phase);
      want_div_sync = 1'b1;
      @(core_drive_ev);
      want_div_sync = 1'b0;
    endtask

    task power_up();
      in_reset = '{1'b1, 1'b1, 1'b1};
      core_cycles(6);
      sync_pulse(bench_phase);
      core_cycles(12);
      @(core_drive_ev);
      want_rst_core_n = 1'b1;
      want_rst_div2_n = 1'b1;
      want_rst_div4_n = 1'b1;
      in_reset = '{1'b0, 1'b0, 1'b0};
      quiet_until = '{core_cycle + 12, core_cycle + 12, core_cycle + 12};
      master_in_reset = 1'b0;
      receiver_in_reset = 1'b0;
      axil_drop = 1'b0;
      monitors_on = 1'b1;
      shadow_reset();
      wait_for(STATUS_ADDR, 32'h7, 32'h3, 400, "ready after power-up");
    endtask

    // The sync ends under 100 core cycles after the domain sees the release; the margin covers
    // the reset synchronizers and the status read.
    task wait_sync_done(input string what);
      wait_for(STATUS_ADDR, 32'h5, 32'h1, 600, what);
      if (core_cycle - release_cycle > 140)
        fail($sformatf("%s: sync busy until %0d core cycles after the release", what, core_cycle - release_cycle));
    endtask

    task configure_lane(input int lane);
      logic [31:0] words [6];
      foreach (words[k]) words[k] = take();
      write_lane(lane, words);
    endtask

    task write_lane(input int lane, input logic [31:0] words [6]);
      for (int k = 0; k < 6; k++) write_reg(lane_addr(lane, 16'(4 + 4 * k)), words[k]);
    endtask

    task command(input logic [15:0] addr, input logic [31:0] data);
      write_expect(addr, data, OKAY, "(command)");
    endtask

    task arm_lane(input int lane);
      command(lane_addr(lane, LANE_CMD), ARM);
      arm_cycle[lane] = core_cycle;
      armed_re_count[lane] = int'(shadow(lane_addr(lane, RE_COUNT)));
      armed_m0[lane] = int'(shadow(lane_addr(lane, M0)));
    endtask

    task lane_state(input int lane, input logic [1:0] state, input string what);
      wait_for(lane_addr(lane, LANE_STATUS), 32'h300, 32'(state) << 8, 3000,
               $sformatf("%s: lane %0d capture state", what, lane));
    endtask

    // Seeds take ceil(N / 4) + H + 16 cycles after the arm is taken.
    task wait_armed(input int lane);
      int unsigned ready = arm_cycle[lane] + (1600 + 2 * armed_m0[lane] + 3) / 4 + hypotheses + 16 + 40;
      while (core_cycle < ready) @(core_drive_ev);
      read_check(lane_addr(lane, LANE_STATUS), 32'h3, 32'h3, $sformatf("lane %0d ready and armed", lane));
    endtask

    task wait_held(input int lane);
      lane_state(lane, 2'd3, "capture");
    endtask

    task start_sweep(input int lane);
      command(IRQ_STATUS_ADDR, 32'(1) << lane);
      command(lane_addr(lane, LANE_CMD), START);
    endtask

    task wait_sweep(input int lane);
      logic [31:0] status, lane_status, carrier_status;
      poll(IRQ_STATUS_ADDR, 32'(1) << lane, 32'(1) << lane, sweep_time(armed_re_count[lane]) + 2000,
           $sformatf("sweep done of lane %0d", lane), status);
      if (!status[lane]) begin
        read_reg(lane_addr(lane, LANE_STATUS), lane_status);
        read_reg(carrier_addr(lane / 2, CARRIER_STATUS), carrier_status);
        read_reg(STATUS_ADDR, status);
        fail($sformatf("lane %0d not done: LANE_STATUS %h, CARRIER_STATUS %h, STATUS %h", lane, lane_status,
                       carrier_status, status));
        return;
      end
      read_check(lane_addr(lane, LANE_STATUS), 32'h14, 32'h10, $sformatf("lane %0d done and not sweeping", lane));
      read_check(lane_addr(lane, SWEEP_CYCLES), '1, sweep_time(armed_re_count[lane]),
                 $sformatf("sweep cycles of lane %0d", lane));
      read_check(lane_addr(lane, SWEEP_PASSES), '1, passes, $sformatf("sweep passes of lane %0d", lane));
    endtask

    task sweep_lanes(input int first, input int last);
      for (int lane = first; lane <= last; lane++) wait_armed(lane);
      for (int lane = first; lane <= last; lane++) start_sweep(lane);
      for (int lane = first; lane <= last; lane++) wait_sweep(lane);
    endtask

    task clear_carrier(input int carrier);
      command(carrier_addr(carrier, CARRIER_CMD), CLEAR_METRICS);
      wait_for(carrier_addr(carrier, CARRIER_STATUS), 32'h1, 32'h0, 3000,
               $sformatf("clear of carrier %0d", carrier));
    endtask

    task start_scan(input int carrier);
      scan_threshold[carrier] = int'(take());
      scan_count[carrier] = int'(take());
      scan_first[carrier] = record_index;
      record_index += scan_count[carrier];
      write_reg(carrier_addr(carrier, THRESHOLD), scan_threshold[carrier]);
      command(IRQ_STATUS_ADDR, 32'h400);
      command(carrier_addr(carrier, CARRIER_CMD), PEAK_SCAN);
    endtask

    task collect_scan(input int carrier);
      logic [191:0] record;
      for (int k = 0; k < scan_count[carrier]; k++) begin
        pop_scan_record(record, 40000);
        if (record[63:0] !== records[scan_first[carrier] + k]) begin
          fail($sformatf("carrier %0d scan record %0d is %h, expected %h", carrier, k, record[63:0],
                         records[scan_first[carrier] + k]));
          break;
        end
      end
      wait_for(carrier_addr(carrier, CARRIER_STATUS), 32'h2, 32'h0, 2000,
               $sformatf("scan of carrier %0d finished", carrier));
      read_check(carrier_addr(carrier, CARRIER_STATUS), 32'h07FF_0000, 32'(scan_count[carrier] - 1) << 16,
                 $sformatf("detections of carrier %0d", carrier));
      read_check(IRQ_STATUS_ADDR, 32'h400, 32'h400, "peak scan done");
    endtask

    task scan_carrier(input int carrier);
      start_scan(carrier);
      collect_scan(carrier);
    endtask

    // A scan with no detection, timed from the write of its command to its end-of-scan beat.
    task timed_empty_scan(input int carrier);
      int unsigned command_cycle;
      int limit, taken;
      limit = int'(take());
      start_scan(carrier);
      command_cycle = last_write_cycle;
      if (scan_count[carrier] != 1) fail($sformatf("vectors expect detections in the timed scan of carrier %0d", carrier));
      collect_scan(carrier);
      taken = int'(last_beat_cycle - command_cycle);
      $display("note: scan of carrier %0d with no detection: end-of-scan beat %0d core cycles after the command",
               carrier, taken);
      if (taken > limit)
        fail($sformatf("scan of carrier %0d with no detection takes %0d core cycles, limit %0d", carrier, taken, limit));
    endtask

    // ESTIMATES AND MEASUREMENTS
    task estimate_with(input logic [31:0] config_word, input int count);
      logic [31:0] status;
      write_reg(EST_CFG_ADDR, config_word);
      command(IRQ_STATUS_ADDR, 32'h100);
      command(EST_CMD_ADDR, 32'h1);
      poll(EST_STATUS_ADDR, 32'h3, 32'h2, 3000, $sformatf("estimate %h done", config_word), status);
      if (status[2]) fail($sformatf("estimate %h refused", config_word));
      if (status[3] !== (count > 140)) fail($sformatf("estimate %h overflow bit %b", config_word, status[3]));
      if (count <= 140 && status[15:8] != 8'(count))
        fail($sformatf("estimate %h gives %0d per antenna, expected %0d", config_word, status[15:8], count));
      for (int lane = 2 * config_word[17:16]; lane < 2 * config_word[17:16] + 2; lane++)
        read_check(lane_addr(lane, LANE_STATUS), 32'h28, 32'h20, $sformatf("estimate done on lane %0d", lane));
      read_check(IRQ_STATUS_ADDR, 32'h100, 32'h100, "estimate done");
    endtask

    task estimate();
      logic [31:0] config_word;
      int count;
      config_word = take();
      count = int'(take());
      estimate_with(config_word, count);
    endtask

    task measure();
      logic [31:0] config_word;
      logic [63:0] expected [3];
      logic [191:0] record;
      config_word = take();
      foreach (expected[k]) expected[k] = next_record();
      write_reg(MEAS_CFG_ADDR, config_word);
      command(IRQ_STATUS_ADDR, 32'h200);
      command(MEAS_CMD_ADDR, 32'h1);
      wait_for(MEAS_STATUS_ADDR, 32'h7, 32'h2, 5000, $sformatf("measurement %h done", config_word));
      pop_meas_record(record, 20000);
      check_measurement(record, expected, $sformatf("measurement %h", config_word));
      read_check(IRQ_STATUS_ADDR, 32'h200, 32'h200, "measurement done");
      measured_config.push_back(config_word);
      foreach (expected[k]) measured_record.push_back(expected[k]);
    endtask

    // Alternates two earlier measurements, the gap before each pair of starts one div2 cycle longer
    // than before, so that the starts meet every phase of the engine's internal sequencing.
    task alternate_measurements(input int first, input int second, input int rounds);
      logic [63:0] expected [3];
      logic [191:0] record;
      int which;
      for (int k = 0; k < rounds; k++) begin
        which = k % 2 == 0 ? first : second;
        foreach (expected[j]) expected[j] = measured_record[3 * which + j];
        write_reg(MEAS_CFG_ADDR, measured_config[which]);
        div2_cycles(k / 2);
        command(MEAS_CMD_ADDR, 32'h1);
        pop_meas_record(record, 20000);
        check_measurement(record, expected, $sformatf("measurement %h, round %0d", measured_config[which], k));
      end
      read_check(MEAS_STATUS_ADDR, 32'h7, 32'h2, "alternated measurements done and accepted");
    endtask

    // Every queued record must have been checked by the end of a run.
    task check_no_records(input string what);
      wait_stream_idle(64);
      if (scan_records.size() != 0)
        fail($sformatf("%s: %0d unexpected scan records, first %h", what, scan_records.size(), scan_records[0][63:0]));
      if (meas_records.size() != 0)
        fail($sformatf("%s: %0d unexpected measurement records", what, meas_records.size()));
      scan_records.delete();
      meas_records.delete();
    endtask

    // COMMON START
    task identify();
      logic [31:0] data;
      read_check(ID_ADDR, '1, ID_VALUE, "ID");
      read_reg(CAPABILITY_ADDR, data);
      hypotheses = int'(data[7:0]);
      passes = int'(data[15:8]);
      if (hypotheses % 4 != 0 || hypotheses < 12 || hypotheses > 24)
        fail($sformatf("CAPABILITY gives H = %0d", hypotheses));
      if (passes != (1024 + hypotheses - 1) / hypotheses)
        fail($sformatf("CAPABILITY gives %0d passes at H = %0d", passes, hypotheses));
      if (data[19:16] != 4'd8 || data[31:20] != 0) fail($sformatf("CAPABILITY reads %h", data));
    endtask

    // WORKLOAD
    task run_workload();
      logic [31:0] data;
      int unsigned irq_cycle, start_cycle;
      int latency, full, carrier;

      expect_mark();
      for (int lane = 0; lane < 8; lane++) configure_lane(lane);
      for (int c = 0; c < 4; c++) clear_carrier(c);
      for (int lane = 0; lane < 8; lane++) arm_lane(lane);
      for (int lane = 0; lane < 8; lane++) lane_state(lane, 2'd1, "armed");
      send_and_wait();
      for (int lane = 0; lane < 8; lane++) wait_held(lane);
      for (int lane = 0; lane < 8; lane++) wait_armed(lane);

      // sweep of lane 0 timed from its start write to the interrupt
      write_reg(IRQ_ENABLE_ADDR, 32'h1);
      command(IRQ_STATUS_ADDR, 32'hFFF);
      div2_cycles(2);
      if (irq !== 1'b0) fail("irq high with no enabled status bit");
      command(lane_addr(0, LANE_CMD), START);
      start_cycle = last_write_cycle;
      irq_cycle = 0;
      fork
        begin
          int unsigned limit = core_cycle + 40000;
          while (irq !== 1'b1 && core_cycle < limit) @(core_sample_ev);
          irq_cycle = core_cycle;
        end
      join_none
      for (int lane = 1; lane < 8; lane++) start_sweep(lane);
      while (irq_cycle == 0) @(core_drive_ev);
      latency = int'(irq_cycle - start_cycle);
      for (int lane = 0; lane < 8; lane++) wait_sweep(lane);
      if (irq !== 1'b1) fail("irq low while the sweep done bit of lane 0 is set and enabled");
      if (latency > sweep_time(512) + 200 || latency < sweep_time(512))
        fail($sformatf("start to interrupt takes %0d core cycles, sweep time %0d", latency, sweep_time(512)));
      read_reg(lane_addr(0, SWEEP_CYCLES), data);
      $display("FIGURE sweep_cycles %0d", data);
      read_reg(lane_addr(0, SWEEP_PASSES), data);
      $display("FIGURE sweep_passes %0d", data);
      $display("FIGURE hypotheses %0d", hypotheses);
      $display("FIGURE sweep_latency_cycles %0d", latency);
      read_check(IRQ_STATUS_ADDR, 32'hFF, 32'hFF, "sweep done of every lane");
      command(IRQ_STATUS_ADDR, 32'h1);
      core_cycles(8);
      if (irq !== 1'b0) fail("irq high after its status bit was cleared");
      expect_mark();

      for (int c = 0; c < 4; c++) scan_carrier(c);
      expect_mark();

      // plain measurement, then a TRS pair on carrier 1
      estimate();
      measure();
      estimate();
      data = take();
      for (int lane = 2; lane < 4; lane++) begin
        command(lane_addr(lane, LANE_CMD), RELEASE);
        lane_state(lane, 2'd0, "release");
        write_reg(lane_addr(lane, SLOT_SYMBOL), data);
        arm_lane(lane);
      end
      send_and_wait();
      for (int lane = 2; lane < 4; lane++) begin
        wait_held(lane);
        wait_armed(lane);
      end
      estimate();
      measure();
      measure();
      expect_mark();

      full = int'(take());
      for (int k = 0; k < full; k++) begin
        carrier = int'(take());
        scan_carrier(carrier);
      end
      expect_mark();
      read_check(STATUS_ADDR, 32'h7FF, 32'h403, "idle status");
      check_no_records("workload");
    endtask

    // SINGLE-DOMAIN RESETS
    task run_reset(input int domain);
      logic [31:0] data, est_word, slot_word, scale_word;
      logic [63:0] meas_expected [3];
      logic [191:0] record;
      logic [191:0] received [$];
      int est_count, slow_count, reset_at, resp_inflight, resp_first, resp_during, meas_accepted;
      int count, gap, missing;
      int unsigned slow_start;
      string name;

      name = domain == CORE ? "core reset" : domain == DIV2 ? "div2 reset" : "div4 reset";

      // carrier 0 swept and estimated
      expect_mark();
      configure_lane(0);
      configure_lane(1);
      for (int c = 0; c < 3; c++) clear_carrier(c);
      arm_lane(0);
      arm_lane(1);
      send_and_wait();
      wait_held(0);
      wait_held(1);
      sweep_lanes(0, 1);
      est_word = take();
      est_count = int'(take());
      estimate_with(est_word, est_count);
      expect_mark();

      // traffic set-up
      scan_threshold[0] = int'(take());
      scan_count[0] = int'(take());
      scan_first[0] = record_index;
      record_index += scan_count[0];
      data = take();
      foreach (meas_expected[k]) meas_expected[k] = next_record();
      write_reg(MEAS_CFG_ADDR, data);
      configure_lane(2);
      slow_count = int'(take());
      reset_at = int'(take());
      expect_mark();
      configure_lane(4);
      configure_lane(5);
      slot_word = take();
      scale_word = take();
      expect_mark();
      write_reg(IRQ_ENABLE_ADDR, 32'h7FF);
      write_reg(carrier_addr(0, THRESHOLD), scan_threshold[0]);
      arm_lane(2);
      lane_state(2, 2'd1, "slow lane armed");
      if (irq !== 1'b1) fail("irq low with sweep and estimate done bits enabled");

      // records, a measurement and a capture in flight
      tready_mode = READY_RANDOM;
      tready_percent = 50;
      command(IRQ_STATUS_ADDR, 32'h600);
      command(carrier_addr(0, CARRIER_CMD), PEAK_SCAN);
      command(MEAS_CMD_ADDR, 32'h1);
      meas_accepted = 1;
      while (scan_records.size() < 30) @(core_drive_ev);
      wait_for(MEAS_STATUS_ADDR, 32'h7, 32'h2, 3000, "first measurement");
      command(MEAS_CMD_ADDR, 32'h1);
      meas_accepted++;
      slow_start = beats_driven;
      for (int k = 0; k < slow_count; k++) beat_queue.push_back(beat_index + k);
      beat_index += slow_count;
      while (beats_driven < slow_start + reset_at) @(div2_drive_ev);

      // a write in flight as the reset asserts
      resp_inflight = DROPPED;
      fork
        begin
          int resp;
          axil_write(lane_addr(5, SCALE), scale_word, resp);
          resp_inflight = resp;
          if (resp == OKAY) shadow_set(lane_addr(5, SCALE), readback(KIND_SCALE, scale_word), '1);
        end
      join_none
      while (!write_response_due) @(div2_drive_ev);
      assert_reset(domain);

      // accesses during the reset; the release comes 37 core cycles after the assertion all the same
      if (domain != DIV2) begin
        core_cycles(domain == CORE ? 12 : 16);
        read_reg(STATUS_ADDR, data);
        if (domain == CORE && data[0] !== 1'b0) fail("STATUS core ready high during rst_core_n");
        if (domain == DIV4 && data[1] !== 1'b0) fail("STATUS div4 ready high during rst_div4_n");
        if (domain == CORE) begin
          axil_write(lane_addr(6, M0), 32'h123, resp_during);
          if (resp_during != SLVERR) fail($sformatf("lane register write during rst_core_n answered %0d", resp_during));
          if (resp_during == OKAY) shadow_set(lane_addr(6, M0), 32'h123, '1);
        end
      end else begin
        core_cycles(14);
        if (irq !== 1'b0) fail("irq high during rst_div2_n");
      end
      while (core_cycle < reset_assert_cycle[domain] + 36) @(core_drive_ev);
      if (axil_busy) fail("bench: AXI4-Lite master still busy at the release");
      release_reset(domain);

      // an access in the first cycle after the release
      axil_write(lane_addr(4, SLOT_SYMBOL), slot_word, resp_first);
      if (resp_first == OKAY) shadow_set(lane_addr(4, SLOT_SYMBOL), readback(KIND_SLOT_SYMBOL, slot_word), '1);
      if (domain == DIV2) shadow_reset();
      if (domain == DIV2 && resp_first == OKAY)
        shadow_set(lane_addr(4, SLOT_SYMBOL), readback(KIND_SLOT_SYMBOL, slot_word), '1);
      if (domain == DIV4 && resp_first != OKAY) fail("write after rst_div4_n not answered OKAY");
      if (domain == DIV4 && resp_inflight != OKAY) fail("write in flight at rst_div4_n not answered OKAY");
      wait_sync_done($sformatf("configuration sync after the %s", name));

      // the records that come out
      tready_mode = READY_HIGH;
      wait_stream_idle(400);
      while (scan_records.size() > 0) received.push_back(scan_records.pop_front());
      count = received.size();
      gap = 0;
      for (int k = 0; k < count; k++) begin
        while (gap <= 3 && k + gap < scan_count[0] && received[k][63:0] !== records[scan_first[0] + k + gap]) gap++;
        if (gap > 3 || k + gap >= scan_count[0]) begin
          fail($sformatf("%s: scan record %0d is %h, not in the expected series", name, k, received[k][63:0]));
          break;
        end
      end
      missing = scan_count[0] - count;
      $display("note: %s: %0d of %0d scan records, %0d measurement records, write in flight answered %0d, first write %0d",
               name, count, scan_count[0], meas_records.size(), resp_inflight, resp_first);
      if (domain == DIV2 && missing != 0) fail($sformatf("%s: %0d scan records lost", name, missing));
      if (domain == DIV4 && (missing != gap || missing > 3))
        fail($sformatf("%s: %0d scan records lost, %0d in one gap", name, missing, gap));
      if (domain == CORE && gap != 0) fail($sformatf("%s: scan records lost before the reset", name));
      if (domain == CORE && count == 0) fail("core reset: no scan record came out");
      if (meas_records.size() > meas_accepted) fail($sformatf("%s: duplicated measurement record", name));
      if (domain == DIV2 && meas_records.size() != meas_accepted)
        fail($sformatf("%s: %0d of %0d measurement records", name, meas_records.size(), meas_accepted));
      while (meas_records.size() > 0) begin
        record = meas_records.pop_front();
        check_measurement(record, meas_expected, $sformatf("%s: measurement", name));
      end
      read_check(STATUS_ADDR, 32'h4F0, 32'h400, $sformatf("%s: scan over and FIFO empty", name));

      // state that each reset leaves
      for (int lane = 0; lane < 8; lane++)
        read_check(lane_addr(lane, LANE_STATUS), 32'h1, 32'h1, $sformatf("%s: lane %0d ready", name, lane));
      case (domain)
        CORE: begin
          for (int lane = 0; lane < 8; lane++)
            read_check(lane_addr(lane, LANE_STATUS), 32'h314, 32'h0, $sformatf("core reset: lane %0d reset", lane));
          read_check(IRQ_STATUS_ADDR, 32'h7FF, 32'h0, "core reset: interrupt bits of core units");
          if (irq !== 1'b0) fail("core reset: irq high with no enabled status bit");
        end
        DIV2: begin
          read_check(lane_addr(0, LANE_STATUS), 32'h302, 32'h302, "div2 reset: lane 0 still holds its symbol");
          read_check(lane_addr(1, LANE_STATUS), 32'h302, 32'h302, "div2 reset: lane 1 still holds its symbol");
          read_check(IRQ_STATUS_ADDR, 32'h1FF, 32'h0, "div2 reset: IRQ_STATUS");
          if (irq !== 1'b0) fail("div2 reset: irq high after the release");
        end
        default: begin
          read_check(IRQ_STATUS_ADDR, 32'h103, 32'h103, "div4 reset: IRQ_STATUS kept");
          if (irq !== 1'b1) fail("div4 reset: irq low after the release");
        end
      endcase
      if (domain != DIV4) begin
        read_check(lane_addr(2, LANE_STATUS), 32'h2300, 32'h2000, $sformatf("%s: capture of lane 2 aborted", name));
        command(lane_addr(2, LANE_CMD), START);
        wait_for(lane_addr(2, LANE_STATUS), 32'h4000, 32'h4000, 100, $sformatf("%s: sweep of the aborted capture refused", name));
        read_check(lane_addr(2, LANE_STATUS), 32'h4, 32'h0, $sformatf("%s: aborted capture not swept", name));
      end else begin
        read_check(lane_addr(2, LANE_STATUS), 32'h2000, 32'h0, "div4 reset: capture of lane 2 not aborted");
      end
      check_registers($sformatf("%s: read-back", name));

      // lanes 4 and 5 use what read-back shows
      if (domain == DIV2) begin
        data = take();
        write_reg(lane_addr(4, SUBCARRIER), data);
        write_reg(lane_addr(5, SUBCARRIER), data);
        data = take();
        write_reg(lane_addr(4, RE_COUNT), data);
        write_reg(lane_addr(5, RE_COUNT), data);
        configure_lane(2);
      end
      if (resp_first != OKAY) write_reg(lane_addr(4, SLOT_SYMBOL), slot_word);
      if (domain != DIV2 && resp_inflight != OKAY) write_reg(lane_addr(5, SCALE), scale_word);
      check_registers($sformatf("%s: read-back before the arm", name));
      clear_carrier(1);
      clear_carrier(2);
      arm_lane(4);
      arm_lane(5);
      send_and_wait();
      wait_held(4);
      wait_held(5);
      sweep_lanes(4, 5);
      scan_carrier(2);
      expect_mark();

      // lane 2 captures again after an abort; after a div4 reset its capture went on
      if (domain != DIV4) begin
        command(lane_addr(2, LANE_CLEAR), 32'h1);
        arm_lane(2);
        send_and_wait();
      end
      wait_held(2);
      sweep_lanes(2, 2);
      scan_carrier(1);
      if (domain == DIV2) begin
        estimate_with({est_word[31:28], 4'd1, est_word[23:0]}, est_count);
        measure();
      end
      if (domain == CORE) begin
        write_reg(EST_CFG_ADDR, est_word);
        command(EST_CMD_ADDR, 32'h1);
        wait_for(EST_STATUS_ADDR, 32'h4, 32'h4, 200, "core reset: estimate on free lanes refused");
      end
      expect_mark();
      check_no_records(name);
    endtask

    // ESTIMATES
    task run_estimates();
      logic [31:0] config_word, data;
      int count;

      expect_mark();
      for (int lane = 0; lane < 8; lane++) configure_lane(lane);
      for (int c = 0; c < 4; c++) clear_carrier(c);
      for (int lane = 0; lane < 8; lane++) arm_lane(lane);
      send_and_wait();
      for (int lane = 0; lane < 8; lane++) wait_held(lane);
      sweep_lanes(0, 7);
      expect_mark();
      for (int c = 0; c < 4; c++) scan_carrier(c);
      expect_mark();

      // a second start and a measurement while the first estimate runs are refused
      config_word = take();
      count = int'(take());
      write_reg(EST_CFG_ADDR, config_word);
      write_reg(MEAS_CFG_ADDR, 32'h0);
      command(IRQ_STATUS_ADDR, 32'h100);
      command(EST_CMD_ADDR, 32'h1);
      read_check(STATUS_ADDR, 32'h100, 32'h100, "estimate busy in STATUS");
      read_check(lane_addr(1, LANE_STATUS), 32'h28, 32'h08, "lane 1 estimating");
      command(EST_CMD_ADDR, 32'h1);
      command(MEAS_CMD_ADDR, 32'h1);
      wait_for(EST_STATUS_ADDR, 32'h4, 32'h4, 100, "second estimate start refused");
      wait_for(MEAS_STATUS_ADDR, 32'h4, 32'h4, 100, "measurement during an estimate refused");
      wait_for(EST_STATUS_ADDR, 32'h3, 32'h2, 3000, "first estimate done");
      read_check(EST_STATUS_ADDR, 32'hFF0C, 32'(count) << 8 | 32'h4, "first estimate count, refusal kept");
      estimate();
      read_check(EST_STATUS_ADDR, 32'h4, 32'h0, "refusal cleared by an accepted start");
      estimate();
      estimate();
      write_reg(EST_CFG_ADDR, {4'd0, 4'd12, 8'd0, 16'd1});
      command(EST_CMD_ADDR, 32'h1);
      wait_for(EST_STATUS_ADDR, 32'h4, 32'h4, 100, "estimate into slot 12 refused");
      expect_mark();

      for (int k = 0; k < 5; k++) measure();
      read_check(MEAS_STATUS_ADDR, 32'h4, 32'h0, "measurement refusal cleared");

      // starts in every phase
      alternate_measurements(2, 1, 64);                      // slots 8 and 4, the shortest

      command(lane_addr(7, LANE_CMD), RELEASE);
      lane_state(7, 2'd0, "release");
      write_reg(EST_CFG_ADDR, {4'd0, 4'd10, 8'd3, 16'd640});
      command(EST_CMD_ADDR, 32'h1);
      wait_for(EST_STATUS_ADDR, 32'h4, 32'h4, 100, "estimate with a free lane refused");
      write_reg(MEAS_CFG_ADDR, 32'h0000_000C);
      command(MEAS_CMD_ADDR, 32'h1);
      wait_for(MEAS_STATUS_ADDR, 32'h4, 32'h4, 100, "measurement of slot 12 refused");
      write_reg(MEAS_CFG_ADDR, 32'h0001_0C00);
      command(MEAS_CMD_ADDR, 32'h1);
      core_cycles(40);
      read_check(MEAS_STATUS_ADDR, 32'h5, 32'h4, "measurement with partner 12 refused");
      expect_mark();

      // a strong second symbol on carrier 2, measured against the first as a TRS pair
      data = take();
      for (int lane = 4; lane < 6; lane++) begin
        command(lane_addr(lane, LANE_CMD), RELEASE);
        lane_state(lane, 2'd0, "release");
        write_reg(lane_addr(lane, SLOT_SYMBOL), data);
        arm_lane(lane);
      end
      send_and_wait();
      for (int lane = 4; lane < 6; lane++) begin
        wait_held(lane);
        wait_armed(lane);
      end
      estimate();
      measure();
      measure();
      expect_mark();
      check_no_records("estimates");
    endtask

    // SATURATION
    task run_saturation();
      logic [31:0] data;

      expect_mark();
      configure_lane(0);
      configure_lane(1);
      clear_carrier(0);
      for (int k = 0; k < 4; k++) begin
        data = take();
        write_reg(lane_addr(0, SLOT_SYMBOL), data);
        write_reg(lane_addr(1, SLOT_SYMBOL), data);
        arm_lane(0);
        arm_lane(1);
        send_and_wait();
        wait_held(0);
        wait_held(1);
        sweep_lanes(0, 1);
        for (int lane = 0; lane < 2; lane++) begin
          command(lane_addr(lane, LANE_CMD), RELEASE);
          lane_state(lane, 2'd0, "release");
        end
      end
      data = take();
      read_check(lane_addr(0, LANE_STATUS), 32'h40, 32'(data[0]) << 6, "lane 0 saturation at -12 dBFS");
      read_check(lane_addr(1, LANE_STATUS), 32'h40, 32'(data[1]) << 6, "lane 1 saturation at -12 dBFS");
      expect_mark();
      scan_carrier(0);
      scan_carrier(0);
      read_check(carrier_addr(0, CARRIER_STATUS), 32'h4, 32'h0, "carrier 0 metric saturation");
      expect_mark();

      // full-scale REs at scale 0
      configure_lane(2);
      configure_lane(3);
      clear_carrier(1);
      command(IRQ_STATUS_ADDR, 32'h800);
      arm_lane(2);
      arm_lane(3);
      send_and_wait();
      wait_held(2);
      wait_held(3);
      sweep_lanes(2, 3);
      data = take();
      read_check(lane_addr(2, LANE_STATUS), 32'h40, 32'(data[0]) << 6, "lane 2 saturation at full scale");
      read_check(lane_addr(3, LANE_STATUS), 32'h40, 32'(data[1]) << 6, "lane 3 saturation at full scale");
      data = take();
      wait_for(carrier_addr(1, CARRIER_STATUS), 32'h4, 32'(data[0]) << 2, 200, "carrier 1 metric saturation");
      read_check(IRQ_STATUS_ADDR, 32'h800, 32'h800, "error bit after saturation");
      scan_carrier(1);
      command(carrier_addr(1, CARRIER_CMD), CLEAR_STICKY);
      wait_for(carrier_addr(1, CARRIER_STATUS), 32'h1C, 32'h0, 200, "carrier 1 sticky bits cleared");
      expect_mark();

      // full-scale REs at shift 20
      configure_lane(0);
      configure_lane(1);
      clear_carrier(0);
      arm_lane(0);
      arm_lane(1);
      send_and_wait();
      wait_held(0);
      wait_held(1);
      sweep_lanes(0, 1);
      data = take();
      read_check(lane_addr(0, LANE_STATUS), 32'h40, 32'(data[0]) << 6, "lane 0 saturation at shift 20");
      read_check(lane_addr(1, LANE_STATUS), 32'h40, 32'(data[1]) << 6, "lane 1 saturation at shift 20");
      scan_carrier(0);
      expect_mark();
      check_no_records("saturation");
    endtask

    // CAPTURE ERRORS
    task run_capture_errors();
      logic [31:0] data;
      int count, arm_at;
      int unsigned start;

      expect_mark();
      for (int lane = 0; lane < 4; lane++) configure_lane(lane);
      clear_carrier(0);
      clear_carrier(1);
      command(IRQ_STATUS_ADDR, 32'hFFF);

      // overrun: armed while its symbol passes
      start = beats_driven;
      send_beats(count);
      arm_at = int'(take());
      while (beats_driven < start + arm_at) @(div2_drive_ev);
      arm_lane(0);
      wait_beats();
      read_check(lane_addr(0, LANE_STATUS), 32'h3B00, 32'h0800, "overrun of lane 0");
      read_check(IRQ_STATUS_ADDR, 32'h800, 32'h800, "error bit after an overrun");
      command(lane_addr(0, LANE_CLEAR), 32'h1);
      read_check(lane_addr(0, LANE_STATUS), 32'h7800, 32'h0, "lane 0 sticky bits cleared");
      expect_mark();

      // order error, abort, and REs after the capture is held
      for (int lane = 0; lane < 4; lane++) arm_lane(lane);
      send_and_wait();
      wait_held(0);
      wait_held(1);
      wait_held(3);
      read_check(lane_addr(0, LANE_STATUS), 32'h7B00, 32'h0300, "lane 0 capture after an overrun");
      read_check(lane_addr(1, LANE_STATUS), 32'h7B00, 32'h1300, "order error of lane 1");
      read_check(lane_addr(2, LANE_STATUS), 32'h7B00, 32'h2000, "abort of lane 2");
      read_check(lane_addr(3, LANE_STATUS), 32'h7B00, 32'h0300, "lane 3 held, later REs ignored");
      command(lane_addr(3, LANE_CMD), ARM);
      wait_for(lane_addr(3, LANE_STATUS), 32'h4000, 32'h4000, 100, "arm refused while held");
      read_check(lane_addr(3, LANE_STATUS), 32'h300, 32'h300, "lane 3 still held");
      command(lane_addr(2, LANE_CMD), START);
      wait_for(lane_addr(2, LANE_STATUS), 32'h4000, 32'h4000, 100, "sweep of a free lane refused");
      read_check(lane_addr(2, LANE_STATUS), 32'h4, 32'h0, "lane 2 not sweeping");
      for (int lane = 0; lane < 4; lane++) if (lane != 2) wait_armed(lane);
      start_sweep(0);
      start_sweep(1);
      start_sweep(3);
      wait_sweep(0);
      wait_sweep(1);
      wait_sweep(3);
      expect_mark();

      // release and arm again
      data = take();
      command(lane_addr(3, LANE_CMD), RELEASE);
      lane_state(3, 2'd0, "release");
      write_reg(lane_addr(3, SLOT_SYMBOL), data);
      arm_lane(3);
      lane_state(3, 2'd1, "armed again");
      send_and_wait();
      wait_held(3);
      sweep_lanes(3, 3);
      expect_mark();

      scan_carrier(0);
      scan_carrier(1);
      for (int lane = 0; lane < 4; lane++) begin
        command(lane_addr(lane, LANE_CLEAR), 32'h1);
        read_check(lane_addr(lane, LANE_STATUS), 32'h7800, 32'h0, "sticky bits cleared");
      end
      expect_mark();

      // RE count of 0 on lane 0, two REs on lane 1, then an estimate of one word
      for (int lane = 0; lane < 2; lane++) begin
        command(lane_addr(lane, LANE_CMD), RELEASE);
        lane_state(lane, 2'd0, "release");
        configure_lane(lane);
      end
      clear_carrier(0);
      arm_lane(0);
      arm_lane(1);
      send_and_wait();
      wait_held(0);
      wait_held(1);
      sweep_lanes(0, 0);
      scan_carrier(0);
      wait_armed(1);
      estimate();
      measure();
      expect_mark();

      timed_empty_scan(1);
      expect_mark();
      check_no_records("capture errors");
    endtask

    // COMMANDS AND REGISTERS
    task run_commands();
      logic [31:0] data;
      logic [15:0] addr;
      logic [15:0] unlisted [23] = '{16'h0018, 16'h00FC, 16'h011C, 16'h0130, 16'h013C, 16'h0300, 16'h0304,
                                   16'h0318, 16'h03FC, 16'h040C, 16'h0480, 16'h0484, 16'h04E4, 16'h0500,
                                   16'h05FC, 16'h060C, 16'h061C, 16'h0620, 16'h0700, 16'h8104, 16'h8404,
                                   16'h8600, 16'hFFFC};
      logic [15:0] commands [6] = '{16'h0100, 16'h012C, 16'h0400, 16'h0604, 16'h0614, 16'h000C};
      logic [3:0] strobes [8] = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0110, 4'b1001, 4'b0000, 4'b1111};
      logic [31:0] previous, word, merged;
      int resp, policy;
      bit good;
      int resp_scan, resp_estimate, resp_measure, refused;

      // reset values
      read_check(STATUS_ADDR, 32'h7FF, 32'h403, "STATUS after reset");
      read_check(IRQ_STATUS_ADDR, '1, 32'h0, "IRQ_STATUS after reset");
      for (int lane = 0; lane < 8; lane++) begin
        read_check(lane_addr(lane, LANE_STATUS), 32'h7FFF, 32'h1, "LANE_STATUS after reset");
        read_check(lane_addr(lane, LANE_CMD), '1, 32'h0, "LANE_CMD reads 0");
        read_check(lane_addr(lane, LANE_CLEAR), '1, 32'h0, "LANE_CLEAR reads 0");
      end
      for (int c = 0; c < 4; c++) begin
        read_check(carrier_addr(c, CARRIER_STATUS), 32'h07FF_001F, 32'h0, "CARRIER_STATUS after reset");
        read_check(carrier_addr(c, CARRIER_CMD), '1, 32'h0, "CARRIER_CMD reads 0");
      end
      read_check(EST_STATUS_ADDR, 32'hF, 32'h0, "EST_STATUS after reset");
      read_check(MEAS_STATUS_ADDR, 32'h7, 32'h0, "MEAS_STATUS after reset");
      foreach (commands[k]) read_check(commands[k], '1, 32'h0, "command register reads 0");
      check_registers("reset values");

      // fields, aliases and unlisted addresses
      for (int lane = 0; lane < 8; lane++) write_reg(lane_addr(lane, SLOT_SYMBOL), 32'(17 * lane + 5) | 32'(lane + 3) << 8);
      for (int c = 0; c < 4; c++) write_reg(carrier_addr(c, THRESHOLD), 32'h1000_0000 * (c + 1) + 32'h55);
      write_reg(lane_addr(6, SUBCARRIER), 32'hFFFC_FFFF);
      write_reg(lane_addr(7, SUBCARRIER), 32'h0000_0123);
      write_reg(lane_addr(6, RE_COUNT), 32'hFFFF_FC02);
      write_reg(lane_addr(6, M0), '1);
      write_reg(lane_addr(6, SEGMENT), 32'h0);
      write_reg(lane_addr(7, SEGMENT), '1);
      write_reg(lane_addr(6, SCALE), 32'hFFFF_FFF4);
      write_reg(IRQ_ENABLE_ADDR, '1);
      write_reg(EST_CFG_ADDR, '1);
      write_reg(MEAS_CFG_ADDR, '1);
      check_registers("field masks");
      write_reg(IRQ_ENABLE_ADDR, 32'h0);
      foreach (unlisted[k]) begin
        write_reg(unlisted[k], '1);
        read_check(unlisted[k], '1, 32'h0, "unlisted address reads 0");
      end
      for (int lane = 0; lane < 8; lane++) begin
        write_reg(lane_addr(lane, LANE_STATUS), '1);
        write_reg(lane_addr(lane, SWEEP_CYCLES), '1);
        write_reg(lane_addr(lane, SWEEP_PASSES), '1);
      end
      write_reg(ID_ADDR, '1);
      write_reg(CAPABILITY_ADDR, '1);
      write_reg(STATUS_ADDR, '1);
      write_reg(EST_STATUS_ADDR, '1);
      write_reg(MEAS_STATUS_ADDR, '1);
      write_reg(carrier_addr(0, CARRIER_STATUS), '1);
      check_registers("after writes to unlisted and read-only addresses");
      identify();
      read_check(STATUS_ADDR, 32'h7FF, 32'h403, "STATUS after writes elsewhere");
      for (int lane = 0; lane < 8; lane++)
        read_check(lane_addr(lane, LANE_STATUS), 32'h7FFF, 32'h1, "LANE_STATUS after writes elsewhere");
      read_check(carrier_addr(0, CARRIER_STATUS), 32'h1F, 32'h0, "CARRIER_STATUS after writes elsewhere");

      // Write strobes may be used, ignored or answered SLVERR when partial; the first write picks
      // the policy and every later write must follow it.
      addr = carrier_addr(2, THRESHOLD);
      write_reg(addr, 32'h0);
      previous = 32'h0;
      foreach (strobes[k]) begin
        word = 32'h1122_3344 + 32'h1213_1415 * k;
        merged = previous;
        for (int b = 0; b < 4; b++) if (strobes[k][b]) merged[8 * b +: 8] = word[8 * b +: 8];
        axil_write(addr, word, resp, strobes[k]);
        read_reg(addr, data);
        if (k == 0) begin
          policy = resp == SLVERR ? 2 : data == merged ? 0 : 1;
          if (policy == 0) $display("note: write strobes are used");
          else if (policy == 1) $display("note: write strobes are ignored");
          else $display("note: partial write strobes are answered SLVERR");
        end
        case (policy)
          0: good = resp == OKAY && data == merged;
          1: good = resp == OKAY && data == word;
          default: good = strobes[k] == 4'hF ? resp == OKAY && data == word : data == previous;
        endcase
        if (!good) fail($sformatf("write of %h with strobe %b answered %0d, reads %h after %h", word, strobes[k],
                                  resp, data, previous));
        previous = data;
      end
      shadow_set(addr, previous, '1);

      // address and data on either side of each other
      axil_write(lane_addr(7, M0), 32'h0000_0ABC, resp, 4'hF, 3, 0);
      if (resp != OKAY) fail("write with data before address not OKAY");
      else shadow_set(lane_addr(7, M0), 32'hABC, '1);
      axil_write(lane_addr(7, SCALE), 32'h0000_0011, resp, 4'hF, 0, 3);
      if (resp != OKAY) fail("write with address before data not OKAY");
      else shadow_set(lane_addr(7, SCALE), 32'h11, '1);
      check_registers("after strobes and split writes");
      bready_percent = 40;
      rready_percent = 40;

      // interrupt enable and status
      command(lane_addr(0, LANE_CMD), START);
      wait_for(lane_addr(0, LANE_STATUS), 32'h4000, 32'h4000, 100, "sweep of a free lane refused");
      wait_for(IRQ_STATUS_ADDR, 32'h800, 32'h800, 100, "error bit after a refusal");
      if (irq !== 1'b0) fail("irq high with no enable");
      write_reg(IRQ_ENABLE_ADDR, 32'h800);
      div2_cycles(2);
      if (irq !== 1'b1) fail("irq low with the error bit set and enabled");
      clear_carrier(3);
      write_reg(carrier_addr(3, THRESHOLD), '1);
      command(carrier_addr(3, CARRIER_CMD), PEAK_SCAN);
      wait_for(IRQ_STATUS_ADDR, 32'h400, 32'h400, 4000, "peak scan done");
      begin
        logic [191:0] record;
        pop_scan_record(record, 2000);
        if (record[63:0] !== 64'h3300_0000_FFFF_FFFF) fail($sformatf("empty scan record %h", record[63:0]));
      end
      command(IRQ_STATUS_ADDR, 32'h0);
      read_check(IRQ_STATUS_ADDR, 32'hFFF, 32'hC00, "W1C of nothing");
      command(IRQ_STATUS_ADDR, 32'h400);
      read_check(IRQ_STATUS_ADDR, 32'hFFF, 32'h800, "W1C of the scan bit alone");
      if (irq !== 1'b1) fail("irq low with the error bit still set");
      command(IRQ_STATUS_ADDR, 32'h800);
      div2_cycles(2);
      if (irq !== 1'b0) fail("irq high after its bit was cleared");
      command(lane_addr(0, LANE_CLEAR), 32'h1);
      read_check(lane_addr(0, LANE_STATUS), 32'h7800, 32'h0, "refusal bit cleared");
      write_reg(IRQ_ENABLE_ADDR, 32'h0);

      // captures for the refusals
      expect_mark();
      for (int lane = 0; lane < 6; lane++) configure_lane(lane);
      for (int c = 0; c < 3; c++) clear_carrier(c);
      for (int lane = 0; lane < 6; lane++) arm_lane(lane);
      send_and_wait();
      for (int lane = 0; lane < 6; lane++) wait_held(lane);
      expect_mark();
      command(lane_addr(0, LANE_CMD), 32'h4);
      core_cycles(40);
      read_check(EST_STATUS_ADDR, 32'h7, 32'h0, "estimate bit of LANE_CMD ignored");
      read_check(lane_addr(0, LANE_STATUS), 32'h4008, 32'h0, "estimate bit of LANE_CMD ignored");
      sweep_lanes(0, 3);

      // while lane 4 sweeps
      wait_armed(4);
      start_sweep(4);
      wait_for(lane_addr(4, LANE_STATUS), 32'h4, 32'h4, 100, "lane 4 sweeping");
      command(carrier_addr(2, CARRIER_CMD), CLEAR_METRICS);
      command(carrier_addr(2, CARRIER_CMD), PEAK_SCAN);
      command(lane_addr(4, LANE_CMD), ARM);
      command(lane_addr(4, LANE_CMD), RELEASE);
      command(lane_addr(4, LANE_CMD), START);
      write_reg(EST_CFG_ADDR, {4'd0, 4'd2, 8'd2, 16'd333});
      command(EST_CMD_ADDR, 32'h1);
      read_check(lane_addr(4, LANE_STATUS), 32'h4, 32'h4, "bench: lane 4 still sweeping after the refusals");
      wait_for(carrier_addr(2, CARRIER_STATUS), 32'h8, 32'h8, 100, "clear and scan refused while a lane sweeps");
      wait_for(lane_addr(4, LANE_STATUS), 32'h4000, 32'h4000, 100, "arm, release and start refused while sweeping");
      wait_for(EST_STATUS_ADDR, 32'h4, 32'h4, 100, "estimate refused while a lane sweeps");
      wait_sweep(4);
      read_check(lane_addr(4, LANE_STATUS), 32'h300, 32'h300, "lane 4 still holds its symbol");
      read_check(STATUS_ADDR, 32'hF0, 32'h0, "no scan pending after the refused scan");
      if (scan_records.size() != 0) fail("records from a refused scan");
      command(carrier_addr(2, CARRIER_CMD), CLEAR_STICKY);
      wait_for(carrier_addr(2, CARRIER_STATUS), 32'h1C, 32'h0, 100, "sticky bits of carrier 2 cleared");
      scan_carrier(2);
      expect_mark();

      // scans pending and running
      tready_mode = READY_LOW;
      start_scan(0);
      start_scan(1);
      core_cycles(200);
      read_check(STATUS_ADDR, 32'hF0, 32'h30, "scans of carriers 0 and 1 pending or running");
      read_check(carrier_addr(1, CARRIER_STATUS), 32'h2, 32'h2, "scan of carrier 1 pending");
      command(lane_addr(2, LANE_CMD), START);
      command(lane_addr(0, LANE_CMD), START);
      command(carrier_addr(1, CARRIER_CMD), PEAK_SCAN);
      command(carrier_addr(1, CARRIER_CMD), CLEAR_METRICS);
      command(carrier_addr(0, CARRIER_CMD), CLEAR_METRICS);
      wait_for(lane_addr(2, LANE_STATUS), 32'h4000, 32'h4000, 100, "sweep refused while the scan is pending");
      wait_for(lane_addr(0, LANE_STATUS), 32'h4000, 32'h4000, 100, "sweep refused while the scan runs");
      wait_for(carrier_addr(1, CARRIER_STATUS), 32'h8, 32'h8, 100, "second scan and clear of carrier 1 refused");
      wait_for(carrier_addr(0, CARRIER_STATUS), 32'h8, 32'h8, 100, "clear of carrier 0 refused");
      read_check(lane_addr(0, LANE_STATUS), 32'h4, 32'h0, "lane 0 not sweeping");
      read_check(lane_addr(2, LANE_STATUS), 32'h4, 32'h0, "lane 2 not sweeping");
      tready_mode = READY_RANDOM;
      collect_scan(0);
      collect_scan(1);
      expect_mark();

      // estimate and measurement conditions
      write_reg(EST_CFG_ADDR, {4'd0, 4'd12, 8'd1, 16'd222});
      command(EST_CMD_ADDR, 32'h1);
      wait_for(EST_STATUS_ADDR, 32'h4, 32'h4, 100, "estimate into slot 12 refused");
      write_reg(EST_CFG_ADDR, {4'd0, 4'd1, 8'd3, 16'd222});
      command(EST_CMD_ADDR, 32'h1);
      core_cycles(40);
      read_check(EST_STATUS_ADDR, 32'h5, 32'h4, "estimate on carrier 3 with free lanes refused");
      estimate();
      write_reg(MEAS_CFG_ADDR, 32'h0000_0C05);
      command(MEAS_CMD_ADDR, 32'h1);
      wait_for(MEAS_STATUS_ADDR, 32'h4, 32'h4, 100, "measurement with partner slot 12 refused");
      measure();
      command(lane_addr(0, LANE_CMD), RELEASE);
      lane_state(0, 2'd0, "release");
      command(lane_addr(0, LANE_CLEAR), 32'h1);
      command(lane_addr(0, LANE_CMD), RELEASE);
      wait_for(lane_addr(0, LANE_STATUS), 32'h4000, 32'h4000, 100, "release of a free lane refused");
      expect_mark();

      // commands during the configuration sync after a core reset: SLVERR means no effect
      write_reg(EST_CFG_ADDR, {4'd0, 4'd12, 8'd0, 16'd0});
      write_reg(MEAS_CFG_ADDR, 32'h0000_000C);
      assert_reset(CORE);
      core_cycles(14);
      axil_read(lane_addr(6, SCALE), data, resp);
      if (resp != SLVERR) fail($sformatf("lane register read during rst_core_n answered %0d", resp));
      while (core_cycle < reset_assert_cycle[CORE] + 36) @(core_drive_ev);
      release_reset(CORE);
      axil_write(carrier_addr(3, CARRIER_CMD), PEAK_SCAN, resp_scan);
      if (resp_scan != SLVERR) fail($sformatf("scan command in the first cycle after a core reset answered %0d", resp_scan));
      axil_write(EST_CMD_ADDR, 32'h1, resp_estimate);
      axil_write(MEAS_CMD_ADDR, 32'h1, resp_measure);
      refused = 0;
      for (int round = 0; round < 40; round++) begin
        axil_write(lane_addr(6, LANE_CMD), ARM, resp);
        if (resp == OKAY) break;
        if (resp != SLVERR) fail("arm during the sync not answered");
        refused++;
      end
      if (refused == 0 && resp_measure != SLVERR) fail("no command answered SLVERR during the configuration sync");
      wait_sync_done("sync after a core reset");
      lane_state(6, 2'd1, "arm answered OKAY after the sync");
      read_check(EST_STATUS_ADDR, 32'h4, resp_estimate == OKAY ? 32'h4 : 32'h0, "estimate start during the sync");
      read_check(MEAS_STATUS_ADDR, 32'h4, resp_measure == OKAY ? 32'h4 : 32'h0, "measurement start during the sync");
      core_cycles(3000);
      if (scan_records.size() != 0) fail("scan command answered SLVERR ran");
      command(lane_addr(7, LANE_CMD), ARM);
      lane_state(7, 2'd1, "arm after the sync");
      check_no_records("commands");
    endtask

    // BACKPRESSURE
    task run_backpressure();
      logic [31:0] config_word;
      logic [63:0] meas_expected [3];
      logic [191:0] record;
      int unsigned taken;

      expect_mark();
      configure_lane(4);
      configure_lane(5);
      clear_carrier(2);
      arm_lane(4);
      arm_lane(5);
      send_and_wait();
      wait_held(4);
      wait_held(5);
      sweep_lanes(4, 5);
      estimate();
      expect_mark();

      // the whole scan with tready low
      tready_mode = READY_LOW;
      start_scan(2);
      config_word = take();
      foreach (meas_expected[k]) meas_expected[k] = next_record();
      taken = beats_taken;
      core_cycles(100);
      read_check(STATUS_ADDR, 32'hF0, 32'h40, "scan of carrier 2 running");
      command(lane_addr(4, LANE_CMD), START);
      wait_for(lane_addr(4, LANE_STATUS), 32'h4000, 32'h4000, 100, "sweep refused during the scan");
      command(carrier_addr(2, CARRIER_CMD), CLEAR_METRICS);
      wait_for(carrier_addr(2, CARRIER_STATUS), 32'h8, 32'h8, 100, "clear refused during the scan");
      write_reg(MEAS_CFG_ADDR, config_word);
      command(MEAS_CMD_ADDR, 32'h1);
      core_cycles(3000);
      read_check(carrier_addr(2, CARRIER_STATUS), 32'h2, 32'h2, "scan of carrier 2 stalled");
      read_check(STATUS_ADDR, 32'h400, 32'h0, "report FIFO not empty during the stall");
      read_check(MEAS_STATUS_ADDR, 32'h4, 32'h0, "measurement accepted during the stall");
      read_check(lane_addr(4, LANE_STATUS), 32'h4, 32'h0, "lane 4 not sweeping");
      if (beats_taken != taken) fail("beats taken with tready low");
      tready_mode = READY_RANDOM;
      tready_percent = 30;
      collect_scan(2);
      pop_meas_record(record, 4000);
      check_measurement(record, meas_expected, "measurement during a stalled scan");
      expect_mark();

      // the refused sweep and clear changed no metric; an accepted sweep does
      scan_carrier(2);
      tready_percent = 70;
      command(lane_addr(4, LANE_CLEAR), 32'h1);
      wait_armed(4);
      start_sweep(4);
      wait_for(lane_addr(4, LANE_STATUS), 32'h4, 32'h4, 100, "second sweep of lane 4 running");
      read_check(lane_addr(4, LANE_STATUS), 32'h10, 32'h0, "sweep done bit cleared by the next start");
      wait_sweep(4);
      scan_carrier(2);
      expect_mark();
      check_no_records("backpressure");
    endtask

    // CONFIGURATION LATCHED AT ARM
    task run_config_latch();
      logic [31:0] later [6];
      logic [31:0] moved;

      expect_mark();
      configure_lane(0);
      configure_lane(1);
      clear_carrier(0);
      arm_lane(0);
      arm_lane(1);
      send_and_wait();
      wait_held(0);
      wait_held(1);
      foreach (later[k]) later[k] = take();
      write_lane(0, later);
      write_lane(1, later);
      moved = take();
      expect_mark();

      // writes before and during the sweep
      wait_armed(0);
      start_sweep(0);
      for (int k = 0; k < 5; k++) begin
        write_reg(lane_addr(0, SLOT_SYMBOL), k % 2 == 1 ? moved : later[0]);
        write_reg(lane_addr(0, M0), later[3] + 32'(k));
        core_cycles(150);
      end
      write_reg(lane_addr(0, SLOT_SYMBOL), moved);
      write_reg(lane_addr(0, M0), later[3]);
      read_check(lane_addr(0, LANE_STATUS), 32'h4, 32'h4, "bench: lane 0 still sweeping after the writes");
      wait_sweep(0);
      scan_carrier(0);
      estimate();
      measure();
      expect_mark();

      // a core reset, then the lanes run on the register file
      check_registers("before the core reset");
      assert_reset(CORE);
      core_cycles(36);
      release_reset(CORE);
      wait_sync_done("sync after a core reset");
      check_registers("after the core reset");
      lane_state(0, 2'd0, "free after the core reset");
      lane_state(1, 2'd0, "free after the core reset");
      clear_carrier(0);
      arm_lane(0);
      arm_lane(1);
      send_and_wait();
      wait_held(0);
      wait_held(1);
      sweep_lanes(0, 0);
      scan_carrier(0);
      wait_armed(1);
      estimate();
      measure();
      expect_mark();
      check_no_records("config latch");
    endtask

    // NOISE-ONLY SWEEP
    // At 12 or 24 hypotheses the last pass holds IDs 1,024 to 1,031. Were their energies added,
    // they would land on IDs 0 to 7 and double those metrics, so each metric of IDs 0 to 7 must
    // lie within 0.5 to 1.5 times the median metric of IDs 8 to 1,023.
    logic [31:0] noise_metric [1024];

    task take_metrics(input int carrier);
      int unsigned start = core_cycle;
      logic [63:0] record;
      foreach (noise_metric[n]) noise_metric[n] = '0;
      while (scan_records.size() < scan_count[carrier] && core_cycle - start < 40000) @(core_drive_ev);
      foreach (scan_records[k]) begin
        record = scan_records[k][63:0];
        if (record[63:60] == 4'd1 && record[57:56] == 2'(carrier)) noise_metric[record[49:40]] = record[31:0];
      end
    endtask

    task check_noise(input int carrier);
      logic [31:0] rest [$];
      logic [31:0] low, high;
      longint median;
      int outside;
      for (int n = 8; n < 1024; n++) rest.push_back(noise_metric[n]);
      rest.sort();
      median = (longint'(rest[507]) + longint'(rest[508])) / 2;
      low = noise_metric[0];
      high = noise_metric[0];
      for (int n = 1; n < 8; n++) begin
        if (noise_metric[n] < low) low = noise_metric[n];
        if (noise_metric[n] > high) high = noise_metric[n];
      end
      $display("note: noise_sweep H = %0d carrier %0d: IDs 0 to 7 from %0d to %0d (%.3f to %.3f of the median), %s",
               hypotheses, carrier, low, high, real'(low) / real'(median), real'(high) / real'(median),
               $sformatf("IDs 8 to 1023 median %0d, from %0d to %0d; bound 0.5 to 1.5 times the median", median,
                         rest[0], rest[1015]));
      outside = 0;
      for (int n = 0; n < 8; n++)
        if (2 * longint'(noise_metric[n]) > 3 * median || 2 * longint'(noise_metric[n]) < median) outside++;
      if (outside != 0)
        fail($sformatf("carrier %0d: %0d of IDs 0 to 7 outside 0.5 to 1.5 times the median %0d of IDs 8 to 1023",
                       carrier, outside, median));
    endtask

    task run_noise_sweep();
      $display("note: noise_sweep at H = %0d from bms_pkg, %0d passes", bms_pkg::HYPOTHESES, passes);
      if (hypotheses != bms_pkg::HYPOTHESES)
        fail($sformatf("CAPABILITY gives H = %0d, bms_pkg %0d", hypotheses, bms_pkg::HYPOTHESES));

      // noise on every lane
      expect_mark();
      for (int lane = 0; lane < 8; lane++) configure_lane(lane);
      for (int c = 0; c < 4; c++) clear_carrier(c);
      for (int lane = 0; lane < 8; lane++) arm_lane(lane);
      for (int lane = 0; lane < 8; lane++) lane_state(lane, 2'd1, "armed");
      send_and_wait();
      for (int lane = 0; lane < 8; lane++) wait_held(lane);
      sweep_lanes(0, 7);
      for (int lane = 0; lane < 8; lane++)
        read_check(lane_addr(lane, LANE_STATUS), 32'h40, 32'h0, $sformatf("lane %0d saturation on noise", lane));
      expect_mark();

      // no detection at 1.5 times the median metric
      for (int c = 0; c < 4; c++) begin
        start_scan(c);
        if (scan_count[c] != 1) fail($sformatf("vectors expect %0d detections on carrier %0d", scan_count[c] - 1, c));
        collect_scan(c);
      end
      check_no_records("scans at 1.5 times the median");
      expect_mark();

      // every metric through a zero threshold
      for (int c = 0; c < 4; c++) begin
        start_scan(c);
        take_metrics(c);
        collect_scan(c);
        check_noise(c);
        read_check(carrier_addr(c, CARRIER_STATUS), 32'h14, 32'h0, $sformatf("carrier %0d saturation and overflow", c));
        check_no_records($sformatf("scan of every metric of carrier %0d", c));
      end
      expect_mark();
    endtask

    // DIVIDER SYNC
    task run_div_sync();
      read_check(STATUS_ADDR, 32'h8, 32'h0, "phase-moved bit after power-up");
      for (int k = 0; k < 3; k++) begin
        axil_acquire();
        sync_pulse(2'd3);
        axil_busy = 1'b0;
        div2_cycles(5);
      end
      read_check(STATUS_ADDR, 32'h8, 32'h0, "aligned div_sync");

      // a misaligned pulse inside a core reset
      assert_reset(CORE);
      core_cycles(12);
      axil_acquire();
      sync_pulse(2'd1);
      axil_busy = 1'b0;
      core_cycles(20);
      release_reset(CORE);
      wait_sync_done("sync after a core reset");
      read_check(STATUS_ADDR, 32'h8, 32'h0, "misaligned div_sync inside a core reset");

      // misaligned pulses with every domain running
      for (int phase = 0; phase < 3; phase++) begin
        axil_acquire();
        sync_pulse(2'(phase));
        axil_busy = 1'b0;
        wait_for(STATUS_ADDR, 32'h8, 32'h8, 100, $sformatf("phase-moved bit after a pulse at phase %0d", phase));
        read_check(ID_ADDR, '1, ID_VALUE, "ID after a phase move");
        command(STATUS_CLEAR_ADDR, 32'h0);
        read_check(STATUS_ADDR, 32'h8, 32'h8, "STATUS_CLEAR without bit 3");
        command(STATUS_CLEAR_ADDR, 32'h8);
        read_check(STATUS_ADDR, 32'h8, 32'h0, "phase-moved bit cleared");
      end
      axil_acquire();
      sync_pulse(2'd3);
      axil_busy = 1'b0;
      div2_cycles(5);
      read_check(STATUS_ADDR, 32'h8, 32'h0, "aligned div_sync after the moves");

      // the engine still works in the new phase
      expect_mark();
      configure_lane(0);
      clear_carrier(0);
      arm_lane(0);
      send_and_wait();
      wait_held(0);
      sweep_lanes(0, 0);
      scan_carrier(0);
      expect_mark();
      check_no_records("div_sync");

      reset_meets_request();
      expect_mark();
      run_scan_mode();
    endtask

    // CORE RESET MEETING AN OPEN WRITE
    // A command write leaves its request open in the core stage for about 20 core cycles, and the
    // read behind it waits for that. The reset falls in a core cycle with the phase from the vectors.
    task reset_meets_request();
      logic [31:0] data;
      logic [1:0] phase, prior;
      int answer_edge, resp;
      int unsigned answered;
      bit read_done;

      phase = 2'(take());
      answer_edge = int'(take());
      prior = phase - 2'd1;
      command(STATUS_CLEAR_ADDR, 32'h0);
      answered = 0;
      read_done = 1'b0;
      fork
        begin
          axil_read(ID_ADDR, data, resp);
          read_done = 1'b1;
        end
        begin
          while (answered == 0) begin
            @(core_sample_ev);
            if (s_axil_rvalid === 1'b1) answered = core_cycle;
          end
        end
      join_none
      while (!read_response_due) @(core_drive_ev);
      do @(core_drive_ev); while (bench_phase != prior);
      if (answered != 0) fail("bench: read answered before the core reset");
      assert_reset(CORE);

      while (!read_done) @(core_drive_ev);
      $display("note: read behind an open write answered %0d core edges after rst_core_n fell in phase %0d",
               int'(answered - reset_assert_cycle[CORE]), phase);
      if (answered != reset_assert_cycle[CORE] + answer_edge)
        fail($sformatf("read behind an open write answered %0d core edges after rst_core_n fell in phase %0d, expected %0d",
                       int'(answered - reset_assert_cycle[CORE]), phase, answer_edge));
      if (resp != OKAY || data !== ID_VALUE) fail($sformatf("read of ID during rst_core_n gives %h, answered %0d", data, resp));
      while (core_cycle < reset_assert_cycle[CORE] + 36) @(core_drive_ev);
      release_reset(CORE);
      wait_sync_done("sync after a core reset that met an open write");
    endtask

    // SCAN MODE
    // The run ends in scan mode, since the clocks and resets do not come back from it in phase.
    task run_scan_mode();
      int unsigned limit;
      read_check(carrier_addr(3, THRESHOLD), '1, '1, "threshold of carrier 3 at its reset value");
      clear_carrier(3);
      tready_mode = READY_LOW;
      command(carrier_addr(3, CARRIER_CMD), PEAK_SCAN);
      limit = core_cycle + 4000;
      while (m_axis_tvalid !== 1'b1 && core_cycle < limit) @(core_sample_ev);
      if (m_axis_tvalid !== 1'b1) fail("end-of-scan beat of carrier 3 not offered");
      scan_wanted = 1'b1;
      while (!scan_over) #(SCAN_PERIOD_NS);
    endtask

  endclass

  // MAIN
  initial begin : main
    Steps steps;
    string base;
    void'($value$plusargs("test=%s", test_name));
    base = {"tests/cases/", test_name};
    $readmemh({base, ".params.hex"}, params);
    $readmemh({base, ".beats.hex"}, beats);
    $readmemh({base, ".records.hex"}, records);
    case (test_name)
      "workload": watchdog_cycles = 200000;
      default: watchdog_cycles = 120000;
    endcase

    steps = new;
    steps.power_up();
    steps.identify();
    case (test_name)
      "workload": steps.run_workload();
      "reset_core": steps.run_reset(CORE);
      "reset_div2": steps.run_reset(DIV2);
      "reset_div4": steps.run_reset(DIV4);
      "estimates": steps.run_estimates();
      "saturation": steps.run_saturation();
      "capture_errors": steps.run_capture_errors();
      "commands": steps.run_commands();
      "backpressure": steps.run_backpressure();
      "config_latch": steps.run_config_latch();
      "div_sync": steps.run_div_sync();
      "noise_sweep": steps.run_noise_sweep();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    if (mark_count == 0) fail("no vectors read");
    finish_run();
  end

endmodule
