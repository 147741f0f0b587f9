// AXI4-Lite register block with its core-side status view and command stage.
module bms_regs
  import bms_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                          div2_clk,
  input  logic                          core_clk,
  input  logic                          div2_rst_n,
  input  logic                          core_rst_n,
  input  logic                          div4_rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                    ph,                 // only ph[0] is needed here
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                          scan_en,

  // AXI4-LITE SLAVE
  input  logic                          s_axil_awvalid,
  output logic                          s_axil_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]                   s_axil_awaddr,
  input  logic [2:0]                    s_axil_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                          s_axil_wvalid,
  output logic                          s_axil_wready,
  input  logic [31:0]                   s_axil_wdata,
  input  logic [3:0]                    s_axil_wstrb,
  output logic                          s_axil_bvalid,
  input  logic                          s_axil_bready,
  output logic [1:0]                    s_axil_bresp,
  input  logic                          s_axil_arvalid,
  output logic                          s_axil_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]                   s_axil_araddr,
  input  logic [2:0]                    s_axil_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                          s_axil_rvalid,
  input  logic                          s_axil_rready,
  output logic [31:0]                   s_axil_rdata,
  output logic [1:0]                    s_axil_rresp,
  output logic                          irq,

  // LANE AND ROUTER STATUS
  input  logic [LANES-1:0][7:0]         lane_status,
  input  logic [LANES-1:0][1:0]         capture_state,
  input  logic [LANES-1:0]              overrun,
  input  logic [LANES-1:0]              order_error,
  input  logic [LANES-1:0]              aborted,
  input  logic [LANES-1:0][31:0]        sweep_passes,
  input  logic [LANES-1:0][31:0]        sweep_cycles,

  // CARRIER STATUS
  input  logic [CARRIERS-1:0]           hyp_clearing,
  input  logic [CARRIERS-1:0]           hyp_saturated,
  input  logic [CARRIERS-1:0]           hyp_overflow,
  input  logic [CARRIERS-1:0]           scan_pending,
  input  logic [CARRIERS-1:0][10:0]     scan_detections,
  input  logic                          scan_done,

  // ESTIMATE, MEASUREMENT AND REPORT STATUS
  input  logic                          est_busy,
  input  logic                          est_done,
  input  logic                          est_overflow,
  input  logic [7:0]                    est_last_count,
  input  logic                          meas_busy,
  input  logic                          meas_done,
  input  logic                          fifo_empty,
  input  logic                          phase_moved,

  // ROUTER CONFIGURATION
  output logic [LANES-1:0][11:0]        cfg_sc_first,
  output logic [LANES-1:0][3:0]         cfg_comb,
  output logic [LANES-1:0][9:0]         cfg_re_count,
  output logic [LANES-1:0][6:0]         cfg_slot,
  output logic [LANES-1:0][3:0]         cfg_symbol,

  // PEAK DETECTOR CONFIGURATION
  output logic [CARRIERS-1:0][31:0]     threshold,

  // COMMAND PULSES
  output logic [LANES-1:0]              router_arm,
  output logic [LANES-1:0]              router_release,
  output logic [LANES-1:0]              router_flags_clear,
  output logic [CARRIERS-1:0]           hyp_clear,
  output logic [CARRIERS-1:0]           hyp_sticky_clear,
  output logic [LANES-1:0]              hyp_sweep_start,
  output logic [CARRIERS-1:0]           scan_start,
  output logic                          est_start,
  output logic [1:0]                    est_carrier,
  output logic [3:0]                    est_slot,
  output logic                          meas_start,
  output logic [3:0]                    meas_slot,
  output logic [3:0]                    meas_partner,
  output logic                          meas_trs,
  output logic                          phase_moved_clear,

  // LANE CONFIGURATION
  output logic [LANES-1:0]              cfg_valid,
  output logic [4:0]                    cfg_addr,
  output logic [31:0]                   cfg_data
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [31:0] ID_VALUE = 32'h424D_5301;

  // Word offsets in the global, carrier and estimate blocks
  localparam logic [2:0] REG_ID = 3'd0;
  localparam logic [2:0] REG_CAPABILITY = 3'd1;
  localparam logic [2:0] REG_STATUS = 3'd2;
  localparam logic [2:0] REG_STATUS_CLEAR = 3'd3;
  localparam logic [2:0] REG_IRQ_ENABLE = 3'd4;
  localparam logic [2:0] REG_IRQ_STATUS = 3'd5;
  localparam logic [2:0] REG_CARRIER_CMD = 3'd0;
  localparam logic [2:0] REG_THRESHOLD = 3'd1;
  localparam logic [2:0] REG_CARRIER_STATUS = 3'd2;
  localparam logic [2:0] REG_EST_CFG = 3'd0;
  localparam logic [2:0] REG_EST_CMD = 3'd1;
  localparam logic [2:0] REG_EST_STATUS = 3'd2;
  localparam logic [2:0] REG_MEAS_CFG = 3'd4;
  localparam logic [2:0] REG_MEAS_CMD = 3'd5;
  localparam logic [2:0] REG_MEAS_STATUS = 3'd6;

  // Word offsets in a lane block
  localparam logic [3:0] REG_LANE_CMD = 4'h0;
  localparam logic [3:0] REG_SLOT_SYMBOL = 4'h1;
  localparam logic [3:0] REG_SUBCARRIER = 4'h2;
  localparam logic [3:0] REG_RE_COUNT = 4'h3;
  localparam logic [3:0] REG_M0 = 4'h4;
  localparam logic [3:0] REG_SEGMENT = 4'h5;
  localparam logic [3:0] REG_SCALE = 4'h6;
  localparam logic [3:0] REG_LANE_STATUS = 4'h8;
  localparam logic [3:0] REG_SWEEP_CYCLES = 4'h9;
  localparam logic [3:0] REG_SWEEP_PASSES = 4'hA;
  localparam logic [3:0] REG_LANE_CLEAR = 4'hB;

  // Clock-gated byte groups of a lane
  localparam int GROUPS = 12;
  localparam int GROUP_SLOT = 0;
  localparam int GROUP_SYMBOL = 1;
  localparam int GROUP_SC_LOW = 2;
  localparam int GROUP_SC_HIGH = 3;
  localparam int GROUP_COMB = 4;
  localparam int GROUP_RE_LOW = 5;
  localparam int GROUP_RE_HIGH = 6;
  localparam int GROUP_M0_LOW = 7;
  localparam int GROUP_M0_HIGH = 8;
  localparam int GROUP_DET = 9;
  localparam int GROUP_EST = 10;
  localparam int GROUP_SCALE = 11;

  typedef struct packed {
    logic       in_global;
    logic       in_lane;
    logic       in_carrier;
    logic       in_estimate;
    logic       core;                  // lane, carrier, estimate or measurement register
    logic [2:0] index;                 // lane, or carrier in [1:0]
    logic [3:0] offset;
  } decode_t;

  function automatic decode_t decode(input logic [13:0] word);
    decode_t result;
    result.in_global = word[13:3] == 11'h000;
    result.in_lane = word[13:8] == 6'd0 && word[7] != word[6];
    result.in_carrier = word[13:5] == 9'h008;
    result.in_estimate = word[13:3] == 11'h030;
    result.index = result.in_lane ? {word[7], word[5:4]} : {1'b0, word[4:3]};
    result.offset = result.in_lane ? word[3:0] : {1'b0, word[2:0]};
    result.core = (result.in_lane && result.offset != 4'h7 && result.offset <= REG_LANE_CLEAR)
               || (result.in_carrier && word[2:0] <= REG_CARRIER_STATUS)
               || (result.in_estimate && word[1:0] != 2'd3);
    return result;
  endfunction

  // Bus side
  logic core_ready;                    // core_rst_n seen in div2
  logic sync_busy;
  logic sync_seen;
  logic request_pending;

  logic aw_full;
  logic w_full;
  logic aw_full_next;
  logic w_full_next;
  logic write_slverr;
  logic [13:0] write_word;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic write_go;
  logic write_error;
  logic write_enable;
  decode_t write_address;
  logic write_command;
  logic [3:0] write_code;
  logic config_target;
  logic [2:0] config_address;
  logic post;

  logic request_toggle;
  logic request_config;
  logic request_lane_command;
  logic request_lane_clear;
  logic request_carrier_command;
  logic request_estimate;
  logic request_measurement;
  logic request_status_clear;
  logic [2:0] request_index;
  logic [3:0] request_code;
  logic acknowledge_toggle;

  logic ar_full;
  logic ar_full_next;
  logic read_slverr;
  logic [13:0] read_word;
  logic read_go;
  logic read_error;
  decode_t read_address;
  logic [31:0] bus_read_data;

  logic [LANES-1:0][11:0] lane_m0;
  logic [LANES-1:0][5:0] lane_det_segment;
  logic [LANES-1:0][5:0] lane_est_segment;
  logic [LANES-1:0][4:0] lane_scale;
  logic lane_write;
  logic carrier_write;
  logic [9:0] est_id;
  logic [11:0] irq_enable;
  logic [11:0] irq_status;
  logic [11:0] irq_clear;

  // Core side
  logic [31:0] status_word;
  logic [31:0] core_read_data;
  logic [LANES-1:0] lane_refused;
  logic [CARRIERS-1:0] carrier_refused;
  logic est_refused;
  logic est_done_held;
  logic meas_refused;
  logic meas_done_held;
  logic refused_event;

  logic [LANES-1:0] sweep_done;
  logic [LANES-1:0] lane_saturation;
  logic [LANES-1:0] lane_command_error;
  logic [LANES-1:0] sweep_done_seen;
  logic [LANES-1:0] lane_saturation_seen;
  logic [LANES-1:0] lane_command_error_seen;
  logic [LANES-1:0] overrun_seen;
  logic [LANES-1:0] order_error_seen;
  logic [LANES-1:0] aborted_seen;
  logic [CARRIERS-1:0] hyp_saturated_seen;
  logic error_rise;
  logic [11:0] event_now;
  logic [11:0] event_hold;
  logic [11:0] irq_event;

  // RESET AND SYNC STATE SEEN ON THE BUS SIDE
  always_ff @(posedge div2_clk) begin
    if (!div2_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= core_rst_n;
    end
  end

  assign sync_seen = sync_busy && core_ready;
  assign request_pending = request_toggle != acknowledge_toggle;

  // WRITE CHANNEL
  assign aw_full_next = (aw_full && !write_go) || (s_axil_awvalid && s_axil_awready);
  assign w_full_next = (w_full && !write_go) || (s_axil_wvalid && s_axil_wready);
  assign write_go = aw_full && w_full && !s_axil_bvalid && !request_pending;
  assign write_address = decode(write_word);
  assign write_command = (write_address.in_lane
                          && (write_address.offset == REG_LANE_CMD || write_address.offset == REG_LANE_CLEAR))
                      || (write_address.in_carrier && write_address.offset == {1'b0, REG_CARRIER_CMD})
                      || (write_address.in_estimate
                          && (write_address.offset == {1'b0, REG_EST_CMD} || write_address.offset == {1'b0, REG_MEAS_CMD}))
                      || (write_address.in_global && write_address.offset == {1'b0, REG_STATUS_CLEAR});
  assign write_error = (write_address.core && !core_ready) || (write_command && sync_seen);
  assign write_enable = write_go && !write_error;

  always_ff @(posedge div2_clk) begin
    if (!div2_rst_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      write_slverr <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      s_axil_awready <= !aw_full_next;
      s_axil_wready <= !w_full_next;

      if (write_go) begin
        s_axil_bvalid <= 1'b1;
        write_slverr <= write_error;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
    end
  end

  assign s_axil_bresp = write_slverr ? RESP_SLVERR : RESP_OKAY;

  always_ff @(posedge div2_clk) begin
    if (s_axil_awvalid && s_axil_awready) begin
      write_word <= s_axil_awaddr[15:2];
    end

    if (s_axil_wvalid && s_axil_wready) begin
      write_data <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  // REQUEST TO THE CORE STAGE
  assign write_code = write_data[3:0] & {4{write_strobe[0]}};
  assign config_target = write_address.in_lane
                      && (write_address.offset == REG_SLOT_SYMBOL || write_address.offset == REG_RE_COUNT
                          || write_address.offset == REG_M0 || write_address.offset == REG_SEGMENT
                          || write_address.offset == REG_SCALE);
  assign post = write_enable && (config_target || write_command);

  always_comb begin
    case (write_address.offset)
      REG_SLOT_SYMBOL: config_address = CFG_SLOT_SYMBOL[2:0];
      REG_RE_COUNT:    config_address = CFG_RE_COUNT[2:0];
      REG_M0:          config_address = CFG_M0[2:0];
      REG_SEGMENT:     config_address = CFG_SEGMENT[2:0];
      default:         config_address = CFG_SCALE[2:0];
    endcase
  end

  always_ff @(posedge div2_clk) begin
    if (!div2_rst_n) begin
      request_toggle <= 1'b0;
    end else if (post) begin
      request_toggle <= ~request_toggle;
    end
  end

  always_ff @(posedge div2_clk) begin
    if (post) begin
      request_config <= config_target;
      request_lane_command <= write_address.in_lane && write_address.offset == REG_LANE_CMD;
      request_lane_clear <= write_address.in_lane && write_address.offset == REG_LANE_CLEAR;
      request_carrier_command <= write_address.in_carrier && write_address.offset == {1'b0, REG_CARRIER_CMD};
      request_estimate <= write_address.in_estimate && write_address.offset == {1'b0, REG_EST_CMD};
      request_measurement <= write_address.in_estimate && write_address.offset == {1'b0, REG_MEAS_CMD};
      request_status_clear <= write_address.in_global && write_address.offset == {1'b0, REG_STATUS_CLEAR};
      request_index <= write_address.index;
      request_code <= config_target ? {1'b0, config_address} : write_code;
    end
  end

  // LANE REGISTER FILE
  // Every byte group has its own clock gate. The gates also open in reset,
  // because the register flops take a synchronous reset.
  assign lane_write = write_enable && write_address.in_lane;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic select;
    logic [GROUPS-1:0] group_enable;
    logic [GROUPS-1:0] group_clk;
    logic [6:0] slot_q;
    logic [3:0] symbol_q;
    logic [7:0] sc_low_q;
    logic [3:0] sc_high_q;
    logic [3:0] comb_q;
    logic [7:0] re_low_q;
    logic [1:0] re_high_q;
    logic [7:0] m0_low_q;
    logic [3:0] m0_high_q;
    logic [5:0] det_q;
    logic [5:0] est_q;
    logic [4:0] scale_q;

    assign select = lane_write && write_address.index == lane;
    assign group_enable[GROUP_SLOT] = select && write_address.offset == REG_SLOT_SYMBOL && write_strobe[0];
    assign group_enable[GROUP_SYMBOL] = select && write_address.offset == REG_SLOT_SYMBOL && write_strobe[1];
    assign group_enable[GROUP_SC_LOW] = select && write_address.offset == REG_SUBCARRIER && write_strobe[0];
    assign group_enable[GROUP_SC_HIGH] = select && write_address.offset == REG_SUBCARRIER && write_strobe[1];
    assign group_enable[GROUP_COMB] = select && write_address.offset == REG_SUBCARRIER && write_strobe[2];
    assign group_enable[GROUP_RE_LOW] = select && write_address.offset == REG_RE_COUNT && write_strobe[0];
    assign group_enable[GROUP_RE_HIGH] = select && write_address.offset == REG_RE_COUNT && write_strobe[1];
    assign group_enable[GROUP_M0_LOW] = select && write_address.offset == REG_M0 && write_strobe[0];
    assign group_enable[GROUP_M0_HIGH] = select && write_address.offset == REG_M0 && write_strobe[1];
    assign group_enable[GROUP_DET] = select && write_address.offset == REG_SEGMENT && write_strobe[0];
    assign group_enable[GROUP_EST] = select && write_address.offset == REG_SEGMENT && write_strobe[1];
    assign group_enable[GROUP_SCALE] = select && write_address.offset == REG_SCALE && write_strobe[0];

    for (genvar group = 0; group < GROUPS; group++) begin : g_gate
      bms_clock_gate u_gate (
        .clk(div2_clk),
        .enable(group_enable[group] || !div2_rst_n),
        .test_enable(scan_en),
        .gclk(group_clk[group])
      );
    end

    always_ff @(posedge group_clk[GROUP_SLOT]) begin
      slot_q <= div2_rst_n ? write_data[6:0] : 7'd0;
    end

    always_ff @(posedge group_clk[GROUP_SYMBOL]) begin
      symbol_q <= div2_rst_n ? write_data[11:8] : 4'd0;
    end

    always_ff @(posedge group_clk[GROUP_SC_LOW]) begin
      sc_low_q <= div2_rst_n ? write_data[7:0] : 8'd0;
    end

    always_ff @(posedge group_clk[GROUP_SC_HIGH]) begin
      sc_high_q <= div2_rst_n ? write_data[11:8] : 4'd0;
    end

    // Zero is stored as 1 in the fields that read back that way.
    always_ff @(posedge group_clk[GROUP_COMB]) begin
      if (!div2_rst_n || write_data[19:16] == 4'd0) begin
        comb_q <= 4'd1;
      end else begin
        comb_q <= write_data[19:16];
      end
    end

    always_ff @(posedge group_clk[GROUP_RE_LOW]) begin
      re_low_q <= div2_rst_n ? write_data[7:0] : 8'h00;
    end

    always_ff @(posedge group_clk[GROUP_RE_HIGH]) begin
      re_high_q <= div2_rst_n ? write_data[9:8] : 2'b10;
    end

    always_ff @(posedge group_clk[GROUP_M0_LOW]) begin
      m0_low_q <= div2_rst_n ? write_data[7:0] : 8'd0;
    end

    always_ff @(posedge group_clk[GROUP_M0_HIGH]) begin
      m0_high_q <= div2_rst_n ? write_data[11:8] : 4'd0;
    end

    always_ff @(posedge group_clk[GROUP_DET]) begin
      if (!div2_rst_n) begin
        det_q <= 6'd6;
      end else if (write_data[5:0] == 6'd0) begin
        det_q <= 6'd1;
      end else begin
        det_q <= write_data[5:0];
      end
    end

    always_ff @(posedge group_clk[GROUP_EST]) begin
      if (!div2_rst_n || write_data[13:8] == 6'd0) begin
        est_q <= 6'd1;
      end else begin
        est_q <= write_data[13:8];
      end
    end

    always_ff @(posedge group_clk[GROUP_SCALE]) begin
      scale_q <= div2_rst_n ? write_data[4:0] : 5'd0;
    end

    assign cfg_slot[lane] = slot_q;
    assign cfg_symbol[lane] = symbol_q;
    assign cfg_sc_first[lane] = {sc_high_q, sc_low_q};
    assign cfg_comb[lane] = comb_q;
    assign cfg_re_count[lane] = {re_high_q, re_low_q};
    assign lane_m0[lane] = {m0_high_q, m0_low_q};
    assign lane_det_segment[lane] = det_q;
    assign lane_est_segment[lane] = est_q;
    assign lane_scale[lane] = scale_q;
  end

  // THRESHOLDS
  assign carrier_write = write_enable && write_address.in_carrier && write_address.offset == {1'b0, REG_THRESHOLD};

  for (genvar carrier = 0; carrier < CARRIERS; carrier++) begin : g_carrier
    for (genvar index = 0; index < 4; index++) begin : g_byte
      logic byte_clk;
      logic [7:0] byte_q;

      bms_clock_gate u_gate (
        .clk(div2_clk),
        .enable((carrier_write && write_address.index[1:0] == carrier && write_strobe[index]) || !div2_rst_n),
        .test_enable(scan_en),
        .gclk(byte_clk)
      );

      always_ff @(posedge byte_clk) begin
        byte_q <= div2_rst_n ? write_data[8*index +: 8] : 8'hFF;
      end

      assign threshold[carrier][8*index +: 8] = byte_q;
    end
  end

  // ESTIMATE AND MEASUREMENT CONFIGURATION
  always_ff @(posedge div2_clk) begin
    if (!div2_rst_n) begin
      est_id <= '0;
      est_carrier <= '0;
      est_slot <= '0;
      meas_slot <= '0;
      meas_partner <= '0;
      meas_trs <= 1'b0;
    end else if (write_enable && write_address.in_estimate) begin
      if (write_address.offset == {1'b0, REG_EST_CFG}) begin
        if (write_strobe[0]) begin
          est_id[7:0] <= write_data[7:0];
        end
        if (write_strobe[1]) begin
          est_id[9:8] <= write_data[9:8];
        end
        if (write_strobe[2]) begin
          est_carrier <= write_data[17:16];
        end
        if (write_strobe[3]) begin
          est_slot <= write_data[27:24];
        end
      end

      if (write_address.offset == {1'b0, REG_MEAS_CFG}) begin
        if (write_strobe[0]) begin
          meas_slot <= write_data[3:0];
        end
        if (write_strobe[1]) begin
          meas_partner <= write_data[11:8];
        end
        if (write_strobe[2]) begin
          meas_trs <= write_data[16];
        end
      end
    end
  end

  // INTERRUPTS
  assign irq_clear = (write_enable && write_address.in_global && write_address.offset == {1'b0, REG_IRQ_STATUS})
                   ? write_data[11:0] & {{4{write_strobe[1]}}, {8{write_strobe[0]}}} : 12'd0;

  always_ff @(posedge div2_clk) begin
    if (!div2_rst_n) begin
      irq_enable <= '0;
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      if (write_enable && write_address.in_global && write_address.offset == {1'b0, REG_IRQ_ENABLE}) begin
        if (write_strobe[0]) begin
          irq_enable[7:0] <= write_data[7:0];
        end
        if (write_strobe[1]) begin
          irq_enable[11:8] <= write_data[11:8];
        end
      end

      if (!core_ready) begin
        irq_status <= '0;
      end else begin
        irq_status <= (irq_status & ~irq_clear) | irq_event;
      end

      irq <= |(irq_status & irq_enable);
    end
  end

  // READ CHANNEL
  // A read waits for the core stage to finish the last write, so that it
  // returns the status after that command.
  assign ar_full_next = (ar_full && !read_go) || (s_axil_arvalid && s_axil_arready);
  assign read_go = ar_full && !s_axil_rvalid && !request_pending;
  assign read_address = decode(read_word);
  assign read_error = read_address.core && !core_ready;

  always_ff @(posedge div2_clk) begin
    if (!div2_rst_n) begin
      ar_full <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_rvalid <= 1'b0;
      read_slverr <= 1'b0;
    end else begin
      ar_full <= ar_full_next;
      s_axil_arready <= !ar_full_next;

      if (read_go) begin
        s_axil_rvalid <= 1'b1;
        read_slverr <= read_error;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  assign s_axil_rresp = read_slverr ? RESP_SLVERR : RESP_OKAY;

  always_ff @(posedge div2_clk) begin
    if (s_axil_arvalid && s_axil_arready) begin
      read_word <= s_axil_araddr[15:2];
    end

    if (read_go) begin
      s_axil_rdata <= read_error ? 32'd0 : bus_read_data | core_read_data;
    end
  end

  // Registers held on the bus side
  always_comb begin
    bus_read_data = '0;

    if (read_address.in_global) begin
      case (read_address.offset[2:0])
        REG_ID:          bus_read_data = ID_VALUE;
        REG_CAPABILITY:  bus_read_data = {12'd0, 4'(LANES), 8'(PASSES), 8'(HYPOTHESES)};
        REG_IRQ_ENABLE:  bus_read_data = {20'd0, irq_enable};
        REG_IRQ_STATUS:  bus_read_data = {20'd0, irq_status};
        default:         bus_read_data = '0;
      endcase
    end

    if (read_address.in_lane) begin
      case (read_address.offset)
        REG_SLOT_SYMBOL: bus_read_data = {20'd0, cfg_symbol[read_address.index], 1'b0, cfg_slot[read_address.index]};
        REG_SUBCARRIER:  bus_read_data = {12'd0, cfg_comb[read_address.index], 4'd0, cfg_sc_first[read_address.index]};
        REG_RE_COUNT:    bus_read_data = {22'd0, cfg_re_count[read_address.index]};
        REG_M0:          bus_read_data = {20'd0, lane_m0[read_address.index]};
        REG_SEGMENT:     bus_read_data = {18'd0, lane_est_segment[read_address.index], 2'd0,
                                          lane_det_segment[read_address.index]};
        REG_SCALE:       bus_read_data = {27'd0, lane_scale[read_address.index]};
        default:         bus_read_data = '0;
      endcase
    end

    if (read_address.in_carrier && read_address.offset == {1'b0, REG_THRESHOLD}) begin
      bus_read_data = threshold[read_address.index[1:0]];
    end

    if (read_address.in_estimate) begin
      case (read_address.offset[2:0])
        REG_EST_CFG:  bus_read_data = {4'd0, est_slot, 6'd0, est_carrier, 6'd0, est_id};
        REG_MEAS_CFG: bus_read_data = {15'd0, meas_trs, 4'd0, meas_partner, 4'd0, meas_slot};
        default:      bus_read_data = '0;
      endcase
    end
  end

  // STATUS VIEW IN THE CORE
  // The core samples the read address in the cycle that starts at a div2
  // edge and updates its word at the end of it, so the word is settled by
  // the next div2 edge.
  always_comb begin
    status_word = '0;

    if (read_address.in_global && read_address.offset == {1'b0, REG_STATUS}) begin
      status_word = {21'd0, fifo_empty, meas_busy, est_busy, scan_pending, phase_moved,
                     sync_busy && core_rst_n, div4_rst_n, core_rst_n};
    end

    if (read_address.in_lane) begin
      case (read_address.offset)
        REG_LANE_STATUS:  status_word = {17'd0, lane_refused[read_address.index], aborted[read_address.index],
                                         order_error[read_address.index], overrun[read_address.index], 1'b0,
                                         capture_state[read_address.index], lane_status[read_address.index]};
        REG_SWEEP_CYCLES: status_word = sweep_cycles[read_address.index];
        REG_SWEEP_PASSES: status_word = sweep_passes[read_address.index];
        default:          status_word = '0;
      endcase
    end

    if (read_address.in_carrier && read_address.offset == {1'b0, REG_CARRIER_STATUS}) begin
      status_word = {5'd0, scan_detections[read_address.index[1:0]], 11'd0,
                     hyp_overflow[read_address.index[1:0]], carrier_refused[read_address.index[1:0]],
                     hyp_saturated[read_address.index[1:0]], scan_pending[read_address.index[1:0]],
                     hyp_clearing[read_address.index[1:0]]};
    end

    if (read_address.in_estimate) begin
      case (read_address.offset[2:0])
        REG_EST_STATUS:  status_word = {16'd0, est_last_count, 4'd0, est_overflow, est_refused, est_done_held, est_busy};
        REG_MEAS_STATUS: status_word = {29'd0, meas_refused, meas_done_held, meas_busy};
        default:         status_word = '0;
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (!ph[0]) begin
      core_read_data <= status_word;
    end
  end

  // INTERRUPT EVENTS IN THE CORE
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_events
    assign sweep_done[lane] = lane_status[lane][4];
    assign lane_saturation[lane] = lane_status[lane][6];
    assign lane_command_error[lane] = lane_status[lane][7];
  end

  assign error_rise = refused_event
                   || |(overrun & ~overrun_seen) || |(order_error & ~order_error_seen) || |(aborted & ~aborted_seen)
                   || |(lane_saturation & ~lane_saturation_seen) || |(lane_command_error & ~lane_command_error_seen)
                   || |(hyp_saturated & ~hyp_saturated_seen);
  assign event_now = {error_rise, scan_done, meas_done, est_done, sweep_done & ~sweep_done_seen};

  // Events are gathered over the two core cycles of a div2 cycle and shown
  // for exactly one div2 cycle.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sweep_done_seen <= '0;
      lane_saturation_seen <= '0;
      lane_command_error_seen <= '0;
      overrun_seen <= '0;
      order_error_seen <= '0;
      aborted_seen <= '0;
      hyp_saturated_seen <= '0;
      event_hold <= '0;
      irq_event <= '0;
    end else begin
      sweep_done_seen <= sweep_done;
      lane_saturation_seen <= lane_saturation;
      lane_command_error_seen <= lane_command_error;
      overrun_seen <= overrun;
      order_error_seen <= order_error;
      aborted_seen <= aborted;
      hyp_saturated_seen <= hyp_saturated;

      if (!ph[0]) begin
        irq_event <= event_hold | event_now;
        event_hold <= '0;
      end else begin
        event_hold <= event_hold | event_now;
      end
    end
  end

  // COMMAND AND CONFIGURATION STAGE
  bms_cfg_stage u_cfg_stage (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .div2_rst_n(div2_rst_n),
    .phase_odd(ph[0]),
    .request_toggle(request_toggle),
    .request_config(request_config),
    .request_lane_command(request_lane_command),
    .request_lane_clear(request_lane_clear),
    .request_carrier_command(request_carrier_command),
    .request_estimate(request_estimate),
    .request_measurement(request_measurement),
    .request_status_clear(request_status_clear),
    .request_index(request_index),
    .request_code(request_code),
    .acknowledge_toggle(acknowledge_toggle),
    .sync_busy(sync_busy),
    .slot(cfg_slot),
    .symbol(cfg_symbol),
    .m0(lane_m0),
    .det_segment(lane_det_segment),
    .est_segment(lane_est_segment),
    .scale(lane_scale),
    .re_count(cfg_re_count),
    .est_id(est_id),
    .est_carrier(est_carrier),
    .est_slot(est_slot),
    .meas_slot(meas_slot),
    .meas_partner(meas_partner),
    .lane_status(lane_status),
    .capture_state(capture_state),
    .hyp_clearing(hyp_clearing),
    .scan_pending(scan_pending),
    .est_busy(est_busy),
    .est_done(est_done),
    .meas_busy(meas_busy),
    .meas_done(meas_done),
    .router_arm(router_arm),
    .router_release(router_release),
    .router_flags_clear(router_flags_clear),
    .hyp_clear(hyp_clear),
    .hyp_sticky_clear(hyp_sticky_clear),
    .hyp_sweep_start(hyp_sweep_start),
    .scan_start(scan_start),
    .est_start(est_start),
    .meas_start(meas_start),
    .phase_moved_clear(phase_moved_clear),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .lane_refused(lane_refused),
    .carrier_refused(carrier_refused),
    .est_refused(est_refused),
    .est_done_held(est_done_held),
    .meas_refused(meas_refused),
    .meas_done_held(meas_done_held),
    .refused_event(refused_event)
  );

  // ASSERTIONS
  // The checks wait for the first reset, since a random start can hold the synchronized
  // reset high for its first cycles. Only assertions read the flag, so synthesis removes it.
  logic reset_seen = 1'b0;
  always_ff @(posedge div2_clk) begin
    if (!div2_rst_n) reset_seen <= 1'b1;
  end

  response_held: assert property (@(posedge div2_clk) disable iff (div2_rst_n !== 1'b1 || !reset_seen)
    s_axil_bvalid && !s_axil_bready |=> s_axil_bvalid && $stable(s_axil_bresp));

  read_held: assert property (@(posedge div2_clk) disable iff (div2_rst_n !== 1'b1 || !reset_seen)
    s_axil_rvalid && !s_axil_rready |=> s_axil_rvalid && $stable(s_axil_rdata));

endmodule
