// Top of Olallie-BMS with eight lanes and the shared spine units.
module bms_top
  import bms_pkg::*;
(
  // clocks and resets
  input  logic        clk_core,
  input  logic        div_sync,
  input  logic        rst_core_n,
  input  logic        rst_div2_n,
  input  logic        rst_div4_n,

  // RE bus
  input  logic        re_valid,
  input  logic [2:0]  re_lane_a,
  input  logic [2:0]  re_lane_b,
  input  logic [11:0] re_sc_a,
  input  logic [11:0] re_sc_b,
  input  logic [15:0] re_i_a,
  input  logic [15:0] re_q_a,
  input  logic [15:0] re_i_b,
  input  logic [15:0] re_q_b,
  input  logic [6:0]  re_slot,
  input  logic [3:0]  re_symbol,

  // AXI4-Lite slave
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [15:0] s_axil_awaddr,
  input  logic [2:0]  s_axil_awprot,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [15:0] s_axil_araddr,
  input  logic [2:0]  s_axil_arprot,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        irq,

  // report stream
  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tkeep,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  // scan
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [35:0] scan_in,
  output logic [35:0] scan_out
);

  // CLOCKS AND RESETS
  logic       core_clk;
  logic       div2_clk;
  logic       div4_clk;
  logic       core_rst_n;
  logic       div2_rst_n;
  logic       div4_rst_n;
  logic [1:0] ph;
  logic       phase_moved;
  logic       phase_moved_clear;

  bms_clock_reset u_clock_reset (
    .clk_core(clk_core),
    .div_sync(div_sync),
    .rst_core_n(rst_core_n),
    .rst_div2_n(rst_div2_n),
    .rst_div4_n(rst_div4_n),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .phase_moved_clear(phase_moved_clear),
    .core_clk(core_clk),
    .div2_clk(div2_clk),
    .div4_clk(div4_clk),
    .core_rst_n(core_rst_n),
    .div2_rst_n(div2_rst_n),
    .div4_rst_n(div4_rst_n),
    .ph(ph),
    .phase_moved(phase_moved)
  );

  // RE CAPTURE
  logic        cap_valid;
  logic [2:0]  cap_lane_a;
  logic [2:0]  cap_lane_b;
  logic [11:0] cap_sc_a;
  logic [11:0] cap_sc_b;
  logic [15:0] cap_i_a;
  logic [15:0] cap_q_a;
  logic [15:0] cap_i_b;
  logic [15:0] cap_q_b;
  logic [6:0]  cap_slot;
  logic [3:0]  cap_symbol;

  bms_re_capture u_re_capture (
    .clk(div2_clk),
    .rst_n(div2_rst_n),
    .re_valid(re_valid),
    .re_lane_a(re_lane_a),
    .re_lane_b(re_lane_b),
    .re_sc_a(re_sc_a),
    .re_sc_b(re_sc_b),
    .re_i_a(re_i_a),
    .re_q_a(re_q_a),
    .re_i_b(re_i_b),
    .re_q_b(re_q_b),
    .re_slot(re_slot),
    .re_symbol(re_symbol),
    .cap_valid(cap_valid),
    .cap_lane_a(cap_lane_a),
    .cap_lane_b(cap_lane_b),
    .cap_sc_a(cap_sc_a),
    .cap_sc_b(cap_sc_b),
    .cap_i_a(cap_i_a),
    .cap_q_a(cap_q_a),
    .cap_i_b(cap_i_b),
    .cap_q_b(cap_q_b),
    .cap_slot(cap_slot),
    .cap_symbol(cap_symbol)
  );

  // ROUTER
  logic [LANES-1:0][11:0] cfg_sc_first;
  logic [LANES-1:0][3:0]  cfg_comb;
  logic [LANES-1:0][9:0]  cfg_re_count;
  logic [LANES-1:0][6:0]  cfg_slot;
  logic [LANES-1:0][3:0]  cfg_symbol;
  logic [LANES-1:0]       capture_arm;
  logic [LANES-1:0]       capture_release;
  logic [LANES-1:0]       capture_flags_clear;
  logic [LANES-1:0][1:0]  capture_state;
  logic [LANES-1:0]       capture_overrun;
  logic [LANES-1:0]       capture_order_error;
  logic [LANES-1:0]       capture_aborted;
  logic [LANES-1:0]       mem_we;
  logic [LANES-1:0][7:0]  mem_waddr;
  logic [LANES-1:0][63:0] mem_wdata;

  bms_router u_router (
    .div2_clk(div2_clk),
    .core_clk(core_clk),
    .div2_rst_n(div2_rst_n),
    .core_rst_n(core_rst_n),
    .phase_odd(ph[0]),
    .cap_valid(cap_valid),
    .cap_lane_a(cap_lane_a),
    .cap_lane_b(cap_lane_b),
    .cap_sc_a(cap_sc_a),
    .cap_sc_b(cap_sc_b),
    .cap_i_a(cap_i_a),
    .cap_q_a(cap_q_a),
    .cap_i_b(cap_i_b),
    .cap_q_b(cap_q_b),
    .cap_slot(cap_slot),
    .cap_symbol(cap_symbol),
    .cfg_sc_first(cfg_sc_first),
    .cfg_comb(cfg_comb),
    .cfg_re_count(cfg_re_count),
    .cfg_slot(cfg_slot),
    .cfg_symbol(cfg_symbol),
    .arm(capture_arm),
    .release_capture(capture_release),
    .flags_clear(capture_flags_clear),
    .state(capture_state),
    .overrun(capture_overrun),
    .order_error(capture_order_error),
    .aborted(capture_aborted),
    .mem_we(mem_we),
    .mem_waddr(mem_waddr),
    .mem_wdata(mem_wdata)
  );

  // LANES AND CAPTURE MEMORIES
  logic [LANES-1:0][7:0]  lane_cap_raddr;
  logic [LANES-1:0]       lane_cap_ren;
  logic [LANES-1:0][63:0] cap_rdata;
  logic [LANES-1:0]       cfg_valid;
  logic [4:0]             cfg_addr;
  logic [31:0]            cfg_data;
  logic [LANES-1:0]       lane_nrg_valid;
  logic [LANES-1:0][4:0]  lane_nrg_index;
  logic [LANES-1:0][31:0] lane_nrg_data;
  logic [LANES-1:0]       lane_est_valid;
  logic [LANES-1:0][31:0] lane_est_data;
  logic [LANES-1:0]       lane_est_last;
  logic [LANES-1:0][7:0]  lane_status_raw;
  logic [LANES-1:0][3:0]  lane_scan_out;                   // stitched by the layout flow

  bms_capture_mem u_capture_mem_0 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .wr_en(mem_we[0]),
    .wr_addr(mem_waddr[0]),
    .wr_data(mem_wdata[0]),
    .rd_en(lane_cap_ren[0]),
    .rd_addr(lane_cap_raddr[0]),
    .rd_data(cap_rdata[0])
  );

  bms_lane u_lane_0 (
    .clk_core(core_clk),
    .rst_n(core_rst_n),
    .cap_raddr(lane_cap_raddr[0]),
    .cap_ren(lane_cap_ren[0]),
    .cap_rdata(cap_rdata[0]),
    .cfg_valid(cfg_valid[0]),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .nrg_valid(lane_nrg_valid[0]),
    .nrg_index(lane_nrg_index[0]),
    .nrg_data(lane_nrg_data[0]),
    .est_valid(lane_est_valid[0]),
    .est_data(lane_est_data[0]),
    .est_last(lane_est_last[0]),
    .status(lane_status_raw[0]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(lane_scan_out[0])
  );

  bms_capture_mem u_capture_mem_1 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .wr_en(mem_we[1]),
    .wr_addr(mem_waddr[1]),
    .wr_data(mem_wdata[1]),
    .rd_en(lane_cap_ren[1]),
    .rd_addr(lane_cap_raddr[1]),
    .rd_data(cap_rdata[1])
  );

  bms_lane u_lane_1 (
    .clk_core(core_clk),
    .rst_n(core_rst_n),
    .cap_raddr(lane_cap_raddr[1]),
    .cap_ren(lane_cap_ren[1]),
    .cap_rdata(cap_rdata[1]),
    .cfg_valid(cfg_valid[1]),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .nrg_valid(lane_nrg_valid[1]),
    .nrg_index(lane_nrg_index[1]),
    .nrg_data(lane_nrg_data[1]),
    .est_valid(lane_est_valid[1]),
    .est_data(lane_est_data[1]),
    .est_last(lane_est_last[1]),
    .status(lane_status_raw[1]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(lane_scan_out[1])
  );

  bms_capture_mem u_capture_mem_2 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .wr_en(mem_we[2]),
    .wr_addr(mem_waddr[2]),
    .wr_data(mem_wdata[2]),
    .rd_en(lane_cap_ren[2]),
    .rd_addr(lane_cap_raddr[2]),
    .rd_data(cap_rdata[2])
  );

  bms_lane u_lane_2 (
    .clk_core(core_clk),
    .rst_n(core_rst_n),
    .cap_raddr(lane_cap_raddr[2]),
    .cap_ren(lane_cap_ren[2]),
    .cap_rdata(cap_rdata[2]),
    .cfg_valid(cfg_valid[2]),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .nrg_valid(lane_nrg_valid[2]),
    .nrg_index(lane_nrg_index[2]),
    .nrg_data(lane_nrg_data[2]),
    .est_valid(lane_est_valid[2]),
    .est_data(lane_est_data[2]),
    .est_last(lane_est_last[2]),
    .status(lane_status_raw[2]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(lane_scan_out[2])
  );

  bms_capture_mem u_capture_mem_3 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .wr_en(mem_we[3]),
    .wr_addr(mem_waddr[3]),
    .wr_data(mem_wdata[3]),
    .rd_en(lane_cap_ren[3]),
    .rd_addr(lane_cap_raddr[3]),
    .rd_data(cap_rdata[3])
  );

  bms_lane u_lane_3 (
    .clk_core(core_clk),
    .rst_n(core_rst_n),
    .cap_raddr(lane_cap_raddr[3]),
    .cap_ren(lane_cap_ren[3]),
    .cap_rdata(cap_rdata[3]),
    .cfg_valid(cfg_valid[3]),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .nrg_valid(lane_nrg_valid[3]),
    .nrg_index(lane_nrg_index[3]),
    .nrg_data(lane_nrg_data[3]),
    .est_valid(lane_est_valid[3]),
    .est_data(lane_est_data[3]),
    .est_last(lane_est_last[3]),
    .status(lane_status_raw[3]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(lane_scan_out[3])
  );

  bms_capture_mem u_capture_mem_4 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .wr_en(mem_we[4]),
    .wr_addr(mem_waddr[4]),
    .wr_data(mem_wdata[4]),
    .rd_en(lane_cap_ren[4]),
    .rd_addr(lane_cap_raddr[4]),
    .rd_data(cap_rdata[4])
  );

  bms_lane u_lane_4 (
    .clk_core(core_clk),
    .rst_n(core_rst_n),
    .cap_raddr(lane_cap_raddr[4]),
    .cap_ren(lane_cap_ren[4]),
    .cap_rdata(cap_rdata[4]),
    .cfg_valid(cfg_valid[4]),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .nrg_valid(lane_nrg_valid[4]),
    .nrg_index(lane_nrg_index[4]),
    .nrg_data(lane_nrg_data[4]),
    .est_valid(lane_est_valid[4]),
    .est_data(lane_est_data[4]),
    .est_last(lane_est_last[4]),
    .status(lane_status_raw[4]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[19:16]),
    .scan_out(lane_scan_out[4])
  );

  bms_capture_mem u_capture_mem_5 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .wr_en(mem_we[5]),
    .wr_addr(mem_waddr[5]),
    .wr_data(mem_wdata[5]),
    .rd_en(lane_cap_ren[5]),
    .rd_addr(lane_cap_raddr[5]),
    .rd_data(cap_rdata[5])
  );

  bms_lane u_lane_5 (
    .clk_core(core_clk),
    .rst_n(core_rst_n),
    .cap_raddr(lane_cap_raddr[5]),
    .cap_ren(lane_cap_ren[5]),
    .cap_rdata(cap_rdata[5]),
    .cfg_valid(cfg_valid[5]),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .nrg_valid(lane_nrg_valid[5]),
    .nrg_index(lane_nrg_index[5]),
    .nrg_data(lane_nrg_data[5]),
    .est_valid(lane_est_valid[5]),
    .est_data(lane_est_data[5]),
    .est_last(lane_est_last[5]),
    .status(lane_status_raw[5]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[23:20]),
    .scan_out(lane_scan_out[5])
  );

  bms_capture_mem u_capture_mem_6 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .wr_en(mem_we[6]),
    .wr_addr(mem_waddr[6]),
    .wr_data(mem_wdata[6]),
    .rd_en(lane_cap_ren[6]),
    .rd_addr(lane_cap_raddr[6]),
    .rd_data(cap_rdata[6])
  );

  bms_lane u_lane_6 (
    .clk_core(core_clk),
    .rst_n(core_rst_n),
    .cap_raddr(lane_cap_raddr[6]),
    .cap_ren(lane_cap_ren[6]),
    .cap_rdata(cap_rdata[6]),
    .cfg_valid(cfg_valid[6]),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .nrg_valid(lane_nrg_valid[6]),
    .nrg_index(lane_nrg_index[6]),
    .nrg_data(lane_nrg_data[6]),
    .est_valid(lane_est_valid[6]),
    .est_data(lane_est_data[6]),
    .est_last(lane_est_last[6]),
    .status(lane_status_raw[6]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[27:24]),
    .scan_out(lane_scan_out[6])
  );

  bms_capture_mem u_capture_mem_7 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .wr_en(mem_we[7]),
    .wr_addr(mem_waddr[7]),
    .wr_data(mem_wdata[7]),
    .rd_en(lane_cap_ren[7]),
    .rd_addr(lane_cap_raddr[7]),
    .rd_data(cap_rdata[7])
  );

  bms_lane u_lane_7 (
    .clk_core(core_clk),
    .rst_n(core_rst_n),
    .cap_raddr(lane_cap_raddr[7]),
    .cap_ren(lane_cap_ren[7]),
    .cap_rdata(cap_rdata[7]),
    .cfg_valid(cfg_valid[7]),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .nrg_valid(lane_nrg_valid[7]),
    .nrg_index(lane_nrg_index[7]),
    .nrg_data(lane_nrg_data[7]),
    .est_valid(lane_est_valid[7]),
    .est_data(lane_est_data[7]),
    .est_last(lane_est_last[7]),
    .status(lane_status_raw[7]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[31:28]),
    .scan_out(lane_scan_out[7])
  );

  // LANE OUTPUT REGISTERS
  logic [LANES-1:0]       nrg_valid;
  logic [LANES-1:0][4:0]  nrg_index;
  logic [LANES-1:0][31:0] nrg_data;
  logic [LANES-1:0]       est_valid;
  logic [LANES-1:0][31:0] est_data;
  logic [LANES-1:0]       est_last;
  logic [LANES-1:0][7:0]  lane_status;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      nrg_valid <= '0;
      est_valid <= '0;
    end else begin
      nrg_valid <= lane_nrg_valid;
      est_valid <= lane_est_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    nrg_index <= lane_nrg_index;
    nrg_data <= lane_nrg_data;
    est_data <= lane_est_data;
    est_last <= lane_est_last;
    lane_status <= lane_status_raw;
  end

  // HYPOTHESIS ACCUMULATORS
  logic [LANES-1:0]             sweep_start;
  logic [CARRIERS-1:0]          hyp_clear;
  logic [CARRIERS-1:0]          hyp_sticky_clear;
  logic [CARRIERS-1:0]          peak_rd_req;
  logic [7:0]                   peak_rd_addr;
  logic [CARRIERS-1:0][127:0]   hyp_scan_rdata;
  logic [CARRIERS-1:0]          hyp_scan_rvalid;
  logic [CARRIERS-1:0]          hyp_clearing;
  logic [CARRIERS-1:0]          hyp_saturated;
  logic [CARRIERS-1:0]          hyp_overflow;
  logic [CARRIERS-1:0]          hyp_busy;
  logic [LANES-1:0][31:0]       sweep_passes;
  logic [LANES-1:0][31:0]       sweep_cycles;

  bms_hyp_accum u_hyp_accum_0 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .nrg_valid(nrg_valid[1:0]),
    .nrg_index(nrg_index[1:0]),
    .nrg_data(nrg_data[1:0]),
    .sweep_start(sweep_start[1:0]),
    .clear(hyp_clear[0]),
    .sticky_clear(hyp_sticky_clear[0]),
    .scan_req(peak_rd_req[0]),
    .scan_addr(peak_rd_addr),
    .scan_rdata(hyp_scan_rdata[0]),
    .scan_rvalid(hyp_scan_rvalid[0]),
    .clearing(hyp_clearing[0]),
    .saturated(hyp_saturated[0]),
    .overflow(hyp_overflow[0]),
    .sweep_passes(sweep_passes[1:0]),
    .sweep_cycles(sweep_cycles[1:0]),
    .busy(hyp_busy[0])
  );

  bms_hyp_accum u_hyp_accum_1 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .nrg_valid(nrg_valid[3:2]),
    .nrg_index(nrg_index[3:2]),
    .nrg_data(nrg_data[3:2]),
    .sweep_start(sweep_start[3:2]),
    .clear(hyp_clear[1]),
    .sticky_clear(hyp_sticky_clear[1]),
    .scan_req(peak_rd_req[1]),
    .scan_addr(peak_rd_addr),
    .scan_rdata(hyp_scan_rdata[1]),
    .scan_rvalid(hyp_scan_rvalid[1]),
    .clearing(hyp_clearing[1]),
    .saturated(hyp_saturated[1]),
    .overflow(hyp_overflow[1]),
    .sweep_passes(sweep_passes[3:2]),
    .sweep_cycles(sweep_cycles[3:2]),
    .busy(hyp_busy[1])
  );

  bms_hyp_accum u_hyp_accum_2 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .nrg_valid(nrg_valid[5:4]),
    .nrg_index(nrg_index[5:4]),
    .nrg_data(nrg_data[5:4]),
    .sweep_start(sweep_start[5:4]),
    .clear(hyp_clear[2]),
    .sticky_clear(hyp_sticky_clear[2]),
    .scan_req(peak_rd_req[2]),
    .scan_addr(peak_rd_addr),
    .scan_rdata(hyp_scan_rdata[2]),
    .scan_rvalid(hyp_scan_rvalid[2]),
    .clearing(hyp_clearing[2]),
    .saturated(hyp_saturated[2]),
    .overflow(hyp_overflow[2]),
    .sweep_passes(sweep_passes[5:4]),
    .sweep_cycles(sweep_cycles[5:4]),
    .busy(hyp_busy[2])
  );

  bms_hyp_accum u_hyp_accum_3 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .nrg_valid(nrg_valid[7:6]),
    .nrg_index(nrg_index[7:6]),
    .nrg_data(nrg_data[7:6]),
    .sweep_start(sweep_start[7:6]),
    .clear(hyp_clear[3]),
    .sticky_clear(hyp_sticky_clear[3]),
    .scan_req(peak_rd_req[3]),
    .scan_addr(peak_rd_addr),
    .scan_rdata(hyp_scan_rdata[3]),
    .scan_rvalid(hyp_scan_rvalid[3]),
    .clearing(hyp_clearing[3]),
    .saturated(hyp_saturated[3]),
    .overflow(hyp_overflow[3]),
    .sweep_passes(sweep_passes[7:6]),
    .sweep_cycles(sweep_cycles[7:6]),
    .busy(hyp_busy[3])
  );

  // PEAK DETECTOR
  logic [CARRIERS-1:0]          peak_scan_start;
  logic [CARRIERS-1:0][31:0]    threshold;
  logic [CARRIERS-1:0]          peak_pending;
  logic                         peak_scan_done;
  logic [CARRIERS-1:0][10:0]    peak_detections;
  logic                         peak_valid;
  logic [63:0]                  peak_data;
  logic                         peak_ready;

  bms_peak_detect u_peak_detect (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_start(peak_scan_start),
    .threshold(threshold),
    .accum_busy(hyp_busy),
    .rd_data(hyp_scan_rdata),
    .rd_valid(hyp_scan_rvalid),
    .rec_ready(peak_ready),
    .rd_req(peak_rd_req),
    .rd_addr(peak_rd_addr),
    .pending(peak_pending),
    .scan_done(peak_scan_done),
    .detections(peak_detections),
    .rec_valid(peak_valid),
    .rec_data(peak_data)
  );

  // ESTIMATE STORE
  logic                         est_start;
  logic [1:0]                   est_carrier;
  logic [3:0]                   est_slot;
  logic                         est_busy;
  logic                         est_done;
  logic                         est_overflow;
  logic [EST_SLOTS-1:0][7:0]    est_count;
  logic [7:0]                   est_last_count;
  logic                         est_rd_req;
  logic [3:0]                   est_rd_slot;
  logic                         est_rd_antenna;
  logic [7:0]                   est_rd_index;
  logic [31:0]                  est_rd_data;
  logic                         est_rd_valid;

  bms_est_store u_est_store (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .start(est_start),
    .start_carrier(est_carrier),
    .start_slot(est_slot),
    .est_valid(est_valid),
    .est_data(est_data),
    .est_last(est_last),
    .rd_req(est_rd_req),
    .rd_slot(est_rd_slot),
    .rd_antenna(est_rd_antenna),
    .rd_index(est_rd_index),
    .busy(est_busy),
    .done(est_done),
    .overflow(est_overflow),
    .count(est_count),
    .last_count(est_last_count),
    .rd_data(est_rd_data),
    .rd_valid(est_rd_valid)
  );

  // MEASUREMENT ENGINE
  logic                         meas_start;
  logic [3:0]                   meas_slot;
  logic [3:0]                   meas_partner;
  logic                         meas_trs;
  logic                         meas_busy;
  logic                         meas_done;
  logic                         meas_valid;
  logic [191:0]                 meas_data;
  logic                         meas_ready;

  bms_meas_engine u_meas_engine (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .start(meas_start),
    .slot(meas_slot),
    .partner(meas_partner),
    .trs(meas_trs),
    .count(est_count),
    .rd_data(est_rd_data),
    .rd_valid(est_rd_valid),
    .rec_ready(meas_ready),
    .rd_req(est_rd_req),
    .rd_slot(est_rd_slot),
    .rd_antenna(est_rd_antenna),
    .rd_index(est_rd_index),
    .busy(meas_busy),
    .done(meas_done),
    .rec_valid(meas_valid),
    .rec_data(meas_data)
  );

  // REPORT STREAM
  logic                         report_fifo_empty;

  bms_report u_report (
    .core_clk(core_clk),
    .div4_clk(div4_clk),
    .core_rst_n(core_rst_n),
    .div4_rst_n(div4_rst_n),
    .ph(ph),
    .scan_en(scan_en),
    .peak_valid(peak_valid),
    .peak_data(peak_data),
    .peak_ready(peak_ready),
    .meas_valid(meas_valid),
    .meas_data(meas_data),
    .meas_ready(meas_ready),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .fifo_empty(report_fifo_empty)
  );

  // REGISTERS
  bms_regs u_regs (
    .div2_clk(div2_clk),
    .core_clk(core_clk),
    .div2_rst_n(div2_rst_n),
    .core_rst_n(core_rst_n),
    .div4_rst_n(div4_rst_n),
    .ph(ph),
    .scan_en(scan_en),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awprot(s_axil_awprot),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arprot(s_axil_arprot),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .irq(irq),
    .lane_status(lane_status),
    .capture_state(capture_state),
    .overrun(capture_overrun),
    .order_error(capture_order_error),
    .aborted(capture_aborted),
    .sweep_passes(sweep_passes),
    .sweep_cycles(sweep_cycles),
    .hyp_clearing(hyp_clearing),
    .hyp_saturated(hyp_saturated),
    .hyp_overflow(hyp_overflow),
    .scan_pending(peak_pending),
    .scan_detections(peak_detections),
    .scan_done(peak_scan_done),
    .est_busy(est_busy),
    .est_done(est_done),
    .est_overflow(est_overflow),
    .est_last_count(est_last_count),
    .meas_busy(meas_busy),
    .meas_done(meas_done),
    .fifo_empty(report_fifo_empty),
    .phase_moved(phase_moved),
    .cfg_sc_first(cfg_sc_first),
    .cfg_comb(cfg_comb),
    .cfg_re_count(cfg_re_count),
    .cfg_slot(cfg_slot),
    .cfg_symbol(cfg_symbol),
    .threshold(threshold),
    .router_arm(capture_arm),
    .router_release(capture_release),
    .router_flags_clear(capture_flags_clear),
    .hyp_clear(hyp_clear),
    .hyp_sticky_clear(hyp_sticky_clear),
    .hyp_sweep_start(sweep_start),
    .scan_start(peak_scan_start),
    .est_start(est_start),
    .est_carrier(est_carrier),
    .est_slot(est_slot),
    .meas_start(meas_start),
    .meas_slot(meas_slot),
    .meas_partner(meas_partner),
    .meas_trs(meas_trs),
    .phase_moved_clear(phase_moved_clear),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data)
  );

  // SCAN
  // The layout flow stitches the chains and drives scan_out.
  assign scan_out = '0;

endmodule
