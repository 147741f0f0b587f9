// Four-state check that no control output of the Olallie-BMS top is unknown after a reset.
`timescale 1ns/1ps

module four_state_tb;

  localparam real PERIOD_NS = 0.8138;
  localparam int SETTLE_CYCLES = 16;                    // core cycles from a release to the first check
  localparam int RUN_CYCLES = 400;
  localparam int DOMAIN_RESET_CYCLES = 32;
  localparam int REPORT_LIMIT = 10;

  localparam logic [15:0] ID_ADDR = 16'h0000;
  localparam logic [15:0] STATUS_ADDR = 16'h0008;
  localparam logic [15:0] UNLISTED_ADDR = 16'h0FF0;

  // DUT PORTS
  logic        clk_core = 1'b0;
  logic        div_sync = 1'bx;
  logic        rst_core_n = 1'b0;
  logic        rst_div2_n = 1'b0;
  logic        rst_div4_n = 1'b0;
  logic        re_valid = 1'b0;
  logic [2:0]  re_lane_a = 'x;
  logic [2:0]  re_lane_b = 'x;
  logic [11:0] re_sc_a = 'x;
  logic [11:0] re_sc_b = 'x;
  logic [15:0] re_i_a = 'x;
  logic [15:0] re_q_a = 'x;
  logic [15:0] re_i_b = 'x;
  logic [15:0] re_q_b = 'x;
  logic [6:0]  re_slot = 'x;
  logic [3:0]  re_symbol = 'x;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [15:0] s_axil_awaddr = 'x;
  logic [2:0]  s_axil_awprot = 'x;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [31:0] s_axil_wdata = 'x;
  logic [3:0]  s_axil_wstrb = 'x;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b1;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [15:0] s_axil_araddr = 'x;
  logic [2:0]  s_axil_arprot = 'x;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b1;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        irq;
  logic [63:0] m_axis_tdata;
  logic [7:0]  m_axis_tkeep;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b1;
  logic        scan_clk = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [35:0] scan_in = 'x;
  logic [35:0] scan_out;

  bms_top dut (.*);

  always #(PERIOD_NS / 2.0) clk_core = ~clk_core;

  // CONTROL OUTPUTS
  logic        checking = 1'b0;
  int          failures = 0;
  int          checked_cycles = 0;
  string       phase = "power-up";

  function automatic string unknown_outputs();
    string names = "";
    if ($isunknown(s_axil_awready)) names = {names, " s_axil_awready"};
    if ($isunknown(s_axil_wready)) names = {names, " s_axil_wready"};
    if ($isunknown(s_axil_bvalid)) names = {names, " s_axil_bvalid"};
    if ($isunknown(s_axil_bresp)) names = {names, " s_axil_bresp"};
    if ($isunknown(s_axil_arready)) names = {names, " s_axil_arready"};
    if ($isunknown(s_axil_rvalid)) names = {names, " s_axil_rvalid"};
    if ($isunknown(s_axil_rresp)) names = {names, " s_axil_rresp"};
    if ($isunknown(irq)) names = {names, " irq"};
    if ($isunknown(m_axis_tvalid)) names = {names, " m_axis_tvalid"};
    if ($isunknown(m_axis_tlast)) names = {names, " m_axis_tlast"};
    if ($isunknown(m_axis_tkeep)) names = {names, " m_axis_tkeep"};
    if ($isunknown(scan_out)) names = {names, " scan_out"};
    return names;
  endfunction

  always @(negedge clk_core) begin
    if (checking) begin
      string names;
      names = unknown_outputs();
      checked_cycles++;
      if (names != "") begin
        failures++;
        if (failures <= REPORT_LIMIT) $display("unknown at %0t ps (%s):%s", $realtime, phase, names);
      end
    end
  end

  // STIMULUS
  // Inputs change on the falling core edge, half a period from every
  // sampling edge of the three domains.
  task automatic core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic read_register(logic [15:0] address);
    @(negedge clk_core);
    s_axil_araddr = address;
    s_axil_arprot = 3'b000;
    s_axil_arvalid = 1'b1;
    do @(posedge dut.div2_clk); while (!s_axil_arready);
    @(negedge clk_core);
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 'x;
    s_axil_arprot = 'x;
    do @(posedge dut.div2_clk); while (!s_axil_rvalid);
  endtask

  // Data written to an unlisted address has no effect, so it stays unknown.
  task automatic write_unlisted();
    @(negedge clk_core);
    s_axil_awaddr = UNLISTED_ADDR;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    fork
      begin
        do @(posedge dut.div2_clk); while (!s_axil_awready);
        @(negedge clk_core);
        s_axil_awvalid = 1'b0;
        s_axil_awaddr = 'x;
      end
      begin
        do @(posedge dut.div2_clk); while (!s_axil_wready);
        @(negedge clk_core);
        s_axil_wvalid = 1'b0;
      end
    join
    do @(posedge dut.div2_clk); while (!s_axil_bvalid);
  endtask

  task automatic run_traffic();
    core_cycles(120);
    read_register(ID_ADDR);
    read_register(STATUS_ADDR);
    write_unlisted();
  endtask

  task automatic domain_reset(string name, ref logic reset_n);
    phase = {name, " reset"};
    @(negedge clk_core);
    reset_n = 1'b0;
    core_cycles(DOMAIN_RESET_CYCLES);
    reset_n = 1'b1;
    phase = {"after ", name, " reset"};
    core_cycles(SETTLE_CYCLES);
    run_traffic();
    core_cycles(RUN_CYCLES / 2);
  endtask

  initial begin
    // POWER-UP RESET
    core_cycles(8);
    div_sync = 1'b0;
    core_cycles(8);
    div_sync = 1'b1;
    core_cycles(1);
    div_sync = 1'b0;
    core_cycles(32);

    // RELEASE
    rst_core_n = 1'b1;
    rst_div2_n = 1'b1;
    rst_div4_n = 1'b1;
    phase = "after release";
    core_cycles(SETTLE_CYCLES);
    checking = 1'b1;
    run_traffic();
    core_cycles(RUN_CYCLES);

    // EACH DOMAIN ALONE
    domain_reset("core", rst_core_n);
    domain_reset("div2", rst_div2_n);
    domain_reset("div4", rst_div4_n);

    if (failures == 0 && checked_cycles > 0) begin
      $display("FOUR-STATE PASS: control outputs known on %0d core cycles from %0d cycles after release",
               checked_cycles, SETTLE_CYCLES);
    end else begin
      $display("FOUR-STATE FAIL: %0d of %0d checked core cycles with an unknown control output",
               failures, checked_cycles);
      $error("control output unknown");
    end
    $finish;
  end

  initial begin
    #(200_000 * PERIOD_NS);
    $display("FOUR-STATE FAIL: timeout in %s", phase);
    $error("timeout");
    $finish;
  end

endmodule
