// Core-side command checks, lane configuration sync and configuration writes to the lanes.
module bms_cfg_stage
  import bms_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         div2_rst_n,
  input  logic                         phase_odd,          // ph[0]

  // REQUEST FROM THE BUS SIDE
  input  logic                         request_toggle,
  input  logic                         request_config,
  input  logic                         request_lane_command,
  input  logic                         request_lane_clear,
  input  logic                         request_carrier_command,
  input  logic                         request_estimate,
  input  logic                         request_measurement,
  input  logic                         request_status_clear,
  input  logic [2:0]                   request_index,
  input  logic [3:0]                   request_code,
  output logic                         acknowledge_toggle,
  output logic                         sync_busy,

  // REGISTER FILE
  input  logic [LANES-1:0][6:0]        slot,
  input  logic [LANES-1:0][3:0]        symbol,
  input  logic [LANES-1:0][11:0]       m0,
  input  logic [LANES-1:0][5:0]        det_segment,
  input  logic [LANES-1:0][5:0]        est_segment,
  input  logic [LANES-1:0][4:0]        scale,
  input  logic [LANES-1:0][9:0]        re_count,
  input  logic [9:0]                   est_id,
  input  logic [1:0]                   est_carrier,
  input  logic [3:0]                   est_slot,
  input  logic [3:0]                   meas_slot,
  input  logic [3:0]                   meas_partner,

  // STATUS
  input  logic [LANES-1:0][7:0]        lane_status,
  input  logic [LANES-1:0][1:0]        capture_state,
  input  logic [CARRIERS-1:0]          hyp_clearing,
  input  logic [CARRIERS-1:0]          scan_pending,
  input  logic                         est_busy,
  input  logic                         est_done,
  input  logic                         meas_busy,
  input  logic                         meas_done,

  // COMMAND PULSES
  output logic [LANES-1:0]             router_arm,
  output logic [LANES-1:0]             router_release,
  output logic [LANES-1:0]             router_flags_clear,
  output logic [CARRIERS-1:0]          hyp_clear,
  output logic [CARRIERS-1:0]          hyp_sticky_clear,
  output logic [LANES-1:0]             hyp_sweep_start,
  output logic [CARRIERS-1:0]          scan_start,
  output logic                         est_start,
  output logic                         meas_start,
  output logic                         phase_moved_clear,

  // LANE CONFIGURATION PORT
  output logic [LANES-1:0]             cfg_valid,
  output logic [4:0]                   cfg_addr,
  output logic [31:0]                  cfg_data,

  // STICKY BITS
  output logic [LANES-1:0]             lane_refused,
  output logic [CARRIERS-1:0]          carrier_refused,
  output logic                         est_refused,
  output logic                         est_done_held,
  output logic                         meas_refused,
  output logic                         meas_done_held,
  output logic                         refused_event
);

  localparam int SYNC_WRITES = 6 * LANES;
  localparam logic [1:0] STATE_FREE = 2'd0;
  localparam logic [1:0] STATE_ARMED = 2'd1;
  localparam logic [1:0] STATE_HELD = 2'd3;

  // The acknowledge is held back for 16 cycles after a request is taken, so
  // that the status inputs show its effect before the next command is checked
  // or a status register is read. Lane status passes the boundary registers
  // of the lane and of the top on its way back.
  localparam logic [3:0] GUARD_CYCLES = 4'd15;
  localparam logic [3:0] GUARD_EST_WORD = GUARD_CYCLES - 4'd1;

  logic div2_up;
  logic lanes_waking;                  // lanes not yet ready after a core reset
  logic [5:0] sync_count;              // [5:3] address - 1, [2:0] lane
  logic sync_issue;
  logic [2:0] sync_address;

  logic request_busy;
  logic request_start;
  logic [3:0] guard;
  logic est_word_pending;
  logic est_word_issue;

  logic [2:0] lane;
  logic [1:0] carrier;
  logic [LANES-1:0] lane_select;
  logic [LANES-1:0] est_lanes;
  logic [LANES-1:0] ready;
  logic [LANES-1:0] armed;
  logic [LANES-1:0] sweeping;
  logic [LANES-1:0] estimating;
  logic [LANES-1:0] held;
  logic [LANES-1:0] idle;

  logic arm_allowed;
  logic sweep_allowed;
  logic release_allowed;
  logic clear_allowed;
  logic scan_allowed;
  logic est_allowed;
  logic meas_allowed;

  logic lane_single;
  logic arm_accept;
  logic sweep_accept;
  logic release_accept;
  logic lane_refuse;
  logic clear_accept;
  logic scan_accept;
  logic carrier_refuse;
  logic sticky_clear;
  logic flags_clear;
  logic est_accept;
  logic est_refuse;
  logic meas_accept;
  logic meas_refuse;
  logic config_write;

  logic cfg_issue;
  logic [2:0] cfg_lane_next;
  logic [2:0] cfg_addr_next;
  logic [13:0] cfg_data_next;
  logic [LANES-1:0] cfg_valid_next;
  logic [2:0] cfg_addr_q;
  logic [13:0] cfg_data_q;

  // DIV2 RESET SEEN IN CORE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      div2_up <= 1'b0;
    end else begin
      div2_up <= div2_rst_n;
    end
  end

  // LANE CONFIGURATION SYNC
  // Address-major order, so that consecutive writes go to different lanes.
  assign sync_issue = sync_busy && div2_up && !lanes_waking && sync_count != 6'(SYNC_WRITES);
  assign sync_address = sync_count[5:3] + 3'd1;

  for (genvar index = 0; index < LANES; index++) begin : g_ready
    assign ready[index] = lane_status[index][0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lanes_waking <= 1'b1;
      sync_busy <= 1'b1;
      sync_count <= '0;
    end else begin
      if (&ready) begin
        lanes_waking <= 1'b0;
      end

      if (!div2_up) begin
        sync_busy <= 1'b1;
        sync_count <= '0;
      end else if (sync_issue) begin
        sync_count <= sync_count + 6'd1;
      end else if (sync_count == 6'(SYNC_WRITES) && !phase_odd) begin
        sync_busy <= 1'b0;
      end
    end
  end

  // REQUEST SEQUENCE
  assign request_start = request_toggle != acknowledge_toggle && !request_busy && !sync_busy && div2_up;
  assign est_word_issue = request_busy && div2_up && est_word_pending && guard == GUARD_EST_WORD;

  // Requests that meet a reset of either side are acknowledged unseen.
  always_ff @(posedge clk) begin
    if (!rst_n || !div2_up) begin
      acknowledge_toggle <= request_toggle;
      request_busy <= 1'b0;
      est_word_pending <= 1'b0;
      guard <= '0;
    end else if (request_start) begin
      request_busy <= 1'b1;
      est_word_pending <= est_accept;
      guard <= GUARD_CYCLES;
    end else if (request_busy) begin
      if (guard != 4'd0) begin
        guard <= guard - 4'd1;
      end

      if (est_word_issue) begin
        est_word_pending <= 1'b0;
      end

      if (guard == 4'd0 && !phase_odd) begin
        acknowledge_toggle <= ~acknowledge_toggle;
        request_busy <= 1'b0;
      end
    end
  end

  // LANE AND CARRIER CONDITIONS
  assign lane = request_index;
  assign carrier = request_index[1:0];
  assign lane_select = LANES'(1) << lane;
  assign est_lanes = LANES'(2'b11) << {est_carrier, 1'b0};

  for (genvar index = 0; index < LANES; index++) begin : g_lane_state
    assign armed[index] = lane_status[index][1];
    assign sweeping[index] = lane_status[index][2];
    assign estimating[index] = lane_status[index][3];
    assign held[index] = capture_state[index] == STATE_HELD;
    assign idle[index] = !sweeping[index] && !estimating[index];
  end

  assign arm_allowed = ready[lane] && capture_state[lane] == STATE_FREE && idle[lane];
  assign sweep_allowed = held[lane] && armed[lane] && idle[lane]
                       && !hyp_clearing[lane[2:1]] && !scan_pending[lane[2:1]];
  assign release_allowed = (capture_state[lane] == STATE_ARMED || held[lane]) && idle[lane];
  assign clear_allowed = !scan_pending[carrier] && !sweeping[{carrier, 1'b0}] && !sweeping[{carrier, 1'b1}];
  assign scan_allowed = !hyp_clearing[carrier] && !scan_pending[carrier]
                      && !sweeping[{carrier, 1'b0}] && !sweeping[{carrier, 1'b1}];
  assign est_allowed = !est_busy && est_slot < 4'(EST_SLOTS)
                     && (est_lanes & ~(held & armed & idle)) == '0;
  assign meas_allowed = !meas_busy && !est_busy && meas_slot < 4'(EST_SLOTS) && meas_partner < 4'(EST_SLOTS);

  // COMMAND DECISIONS
  // A write that sets more than one of arm, sweep and release, or both clear
  // and scan, is refused whole, since no order between them is defined.
  assign lane_single = (request_code[3] ^ request_code[1] ^ request_code[0])
                     && !(request_code[3] && request_code[1] && request_code[0]);
  assign arm_accept = request_start && request_lane_command && lane_single && request_code[0] && arm_allowed;
  assign sweep_accept = request_start && request_lane_command && lane_single && request_code[1] && sweep_allowed;
  assign release_accept = request_start && request_lane_command && lane_single && request_code[3] && release_allowed;
  assign lane_refuse = request_start && request_lane_command && (request_code[3] || request_code[1] || request_code[0])
                     && !(arm_accept || sweep_accept || release_accept);

  assign clear_accept = request_start && request_carrier_command && request_code[1:0] == 2'b01 && clear_allowed;
  assign scan_accept = request_start && request_carrier_command && request_code[1:0] == 2'b10 && scan_allowed;
  assign carrier_refuse = request_start && request_carrier_command && request_code[1:0] != 2'b00
                        && !(clear_accept || scan_accept);
  assign sticky_clear = request_start && request_carrier_command && request_code[2];

  assign flags_clear = request_start && request_lane_clear && request_code[0];
  assign est_accept = request_start && request_estimate && request_code[0] && est_allowed;
  assign est_refuse = request_start && request_estimate && request_code[0] && !est_allowed;
  assign meas_accept = request_start && request_measurement && request_code[0] && meas_allowed;
  assign meas_refuse = request_start && request_measurement && request_code[0] && !meas_allowed;
  assign config_write = request_start && request_config;

  // COMMAND PULSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      router_arm <= '0;
      router_release <= '0;
      router_flags_clear <= '0;
      hyp_clear <= '0;
      hyp_sticky_clear <= '0;
      hyp_sweep_start <= '0;
      scan_start <= '0;
      est_start <= 1'b0;
      meas_start <= 1'b0;
      phase_moved_clear <= 1'b0;
      refused_event <= 1'b0;
    end else begin
      router_arm <= arm_accept ? lane_select : '0;
      router_release <= release_accept ? lane_select : '0;
      router_flags_clear <= flags_clear ? lane_select : '0;
      hyp_clear <= clear_accept ? lane_select[CARRIERS-1:0] : '0;
      hyp_sticky_clear <= sticky_clear ? lane_select[CARRIERS-1:0] : '0;
      hyp_sweep_start <= sweep_accept ? lane_select : '0;
      scan_start <= scan_accept ? lane_select[CARRIERS-1:0] : '0;
      est_start <= est_word_issue;
      meas_start <= meas_accept;
      phase_moved_clear <= request_start && request_status_clear && request_code[3];
      refused_event <= lane_refuse || carrier_refuse || est_refuse || meas_refuse;
    end
  end

  // STICKY BITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_refused <= '0;
      carrier_refused <= '0;
      est_refused <= 1'b0;
      est_done_held <= 1'b0;
      meas_refused <= 1'b0;
      meas_done_held <= 1'b0;
    end else begin
      if (flags_clear) begin
        lane_refused[lane] <= 1'b0;
      end else if (lane_refuse) begin
        lane_refused[lane] <= 1'b1;
      end

      if (carrier_refuse) begin
        carrier_refused[carrier] <= 1'b1;
      end else if (sticky_clear) begin
        carrier_refused[carrier] <= 1'b0;
      end

      if (est_accept) begin
        est_refused <= 1'b0;
        est_done_held <= 1'b0;
      end else begin
        est_refused <= est_refused || est_refuse;
        est_done_held <= est_done_held || est_done;
      end

      if (meas_accept) begin
        meas_refused <= 1'b0;
        meas_done_held <= 1'b0;
      end else begin
        meas_refused <= meas_refused || meas_refuse;
        meas_done_held <= meas_done_held || meas_done;
      end
    end
  end

  // CONFIGURATION WRITE
  assign cfg_issue = sync_issue || config_write || arm_accept || sweep_accept || est_accept || est_word_issue;
  assign cfg_lane_next = sync_issue ? sync_count[2:0] : lane;

  always_comb begin
    if (sync_issue) begin
      cfg_addr_next = sync_address;
    end else if (config_write) begin
      cfg_addr_next = request_code[2:0];
    end else if (est_accept) begin
      cfg_addr_next = CFG_EST_ID[2:0];
    end else begin
      cfg_addr_next = CFG_COMMAND[2:0];
    end
  end

  always_comb begin
    if (est_accept || est_word_issue) begin
      cfg_valid_next = est_lanes;
    end else if (cfg_issue) begin
      cfg_valid_next = LANES'(1) << cfg_lane_next;
    end else begin
      cfg_valid_next = '0;
    end
  end

  always_comb begin
    case ({2'b00, cfg_addr_next})
      CFG_SLOT_SYMBOL: cfg_data_next = {2'b00, symbol[cfg_lane_next], 1'b0, slot[cfg_lane_next]};
      CFG_M0:          cfg_data_next = {2'b00, m0[cfg_lane_next]};
      CFG_SEGMENT:     cfg_data_next = {est_segment[cfg_lane_next], 2'b00, det_segment[cfg_lane_next]};
      CFG_SCALE:       cfg_data_next = {9'd0, scale[cfg_lane_next]};
      CFG_RE_COUNT:    cfg_data_next = {4'd0, re_count[cfg_lane_next]};
      CFG_EST_ID:      cfg_data_next = {4'd0, est_id};
      default:         cfg_data_next = {11'd0, est_word_issue, sweep_accept, arm_accept};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= '0;
    end else begin
      cfg_valid <= cfg_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_issue) begin
      cfg_addr_q <= cfg_addr_next;
      cfg_data_q <= cfg_data_next;
    end
  end

  assign cfg_addr = {2'b00, cfg_addr_q};
  assign cfg_data = {18'd0, cfg_data_q};

  // ASSERTIONS
  // The checks wait for the first reset, since a random start can hold the synchronized
  // reset high for its first cycles. Only assertions read the flag, so synthesis removes it.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  cfg_valid_spaced: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (cfg_valid & $past(cfg_valid)) == '0);

  arm_release_apart: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (router_arm & router_release) == '0);

  // The register file is in reset while div2 is down, so the acknowledgement
  // may follow the request in any phase then.
  acknowledge_on_even: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    acknowledge_toggle != $past(acknowledge_toggle) && $past(div2_up) |-> !$past(phase_odd));

  sync_before_requests: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(sync_issue && request_busy));

endmodule
