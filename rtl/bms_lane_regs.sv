// Lane configuration shadow, working copy and command decode.
module bms_lane_regs #(
  parameter int HYPOTHESES = bms_pkg::HYPOTHESES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cfg_valid,
  input  logic [4:0]   cfg_addr,
  input  logic [13:0]  cfg_data,
  input  logic         armed,
  input  logic         busy,
  output logic         arm,
  output logic         sweep_start,
  output logic         estimate_start,
  output logic         command_error,
  output logic [10:0]  sequence_a,
  output logic [11:0]  m0,
  output logic [5:0]   sweep_segment_last,
  output logic [5:0]   estimate_segment_last,
  output logic [4:0]   scale,
  output logic [19:0]  round_bias,
  output logic [24:15] clip_mask,
  output logic [7:0]   word_last,
  output logic [7:0]   pass_cycle_last,
  output logic [9:0]   estimate_id
);

  // PIN REGISTERS
  logic        cfg_valid_q;
  logic [4:0]  cfg_addr_q;
  logic [13:0] cfg_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid_q <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
  end

  // SHADOW
  logic [6:0]  shadow_slot;
  logic [3:0]  shadow_symbol;
  logic [11:0] shadow_m0;
  logic [5:0]  shadow_sweep_segment;
  logic [5:0]  shadow_estimate_segment;
  logic [4:0]  shadow_scale;
  logic [9:0]  shadow_re_count;
  logic [9:0]  shadow_estimate_id;
  logic [6:1]  field_clk;

  // The gates open in reset too, so that the fields take their reset values.
  for (genvar a = 1; a <= 6; a++) begin : g_field_gate
    bms_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (!rst_n || (cfg_valid_q && cfg_addr_q == 5'(a))),
      .test_enable(scan_en),
      .gclk       (field_clk[a])
    );
  end

  always_ff @(posedge field_clk[bms_pkg::CFG_SLOT_SYMBOL]) begin
    if (!rst_n) begin
      shadow_slot <= '0;
      shadow_symbol <= '0;
    end else begin
      shadow_slot <= cfg_data_q[6:0];
      shadow_symbol <= cfg_data_q[11:8];
    end
  end

  always_ff @(posedge field_clk[bms_pkg::CFG_M0]) begin
    if (!rst_n) begin
      shadow_m0 <= '0;
    end else begin
      shadow_m0 <= cfg_data_q[11:0];
    end
  end

  always_ff @(posedge field_clk[bms_pkg::CFG_SEGMENT]) begin
    if (!rst_n) begin
      shadow_sweep_segment <= 6'd6;
      shadow_estimate_segment <= 6'd1;
    end else begin
      shadow_sweep_segment <= cfg_data_q[5:0];
      shadow_estimate_segment <= cfg_data_q[13:8];
    end
  end

  always_ff @(posedge field_clk[bms_pkg::CFG_SCALE]) begin
    if (!rst_n) begin
      shadow_scale <= '0;
    end else begin
      shadow_scale <= cfg_data_q[4:0];
    end
  end

  always_ff @(posedge field_clk[bms_pkg::CFG_RE_COUNT]) begin
    if (!rst_n) begin
      shadow_re_count <= 10'd512;
    end else begin
      shadow_re_count <= cfg_data_q[9:0];
    end
  end

  always_ff @(posedge field_clk[bms_pkg::CFG_EST_ID]) begin
    if (!rst_n) begin
      shadow_estimate_id <= '0;
    end else begin
      shadow_estimate_id <= cfg_data_q[9:0];
    end
  end

  // COMMAND DECODE
  logic command;
  logic arm_accept;
  logic sweep_accept;
  logic estimate_accept;
  logic refused;

  assign command = cfg_valid_q && cfg_addr_q == bms_pkg::CFG_COMMAND;
  assign arm_accept = command && cfg_data_q[0] && !busy;
  assign sweep_accept = command && cfg_data_q[1] && !cfg_data_q[0] && armed && !busy;
  assign estimate_accept = command && cfg_data_q[2] && cfg_data_q[1:0] == 2'b00 && armed && !busy;
  assign refused = command && ((cfg_data_q[0] && busy) || (cfg_data_q[1] && !sweep_accept)
                               || (cfg_data_q[2] && !estimate_accept));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm <= 1'b0;
      sweep_start <= 1'b0;
      estimate_start <= 1'b0;
      command_error <= 1'b0;
    end else begin
      arm <= arm_accept;
      sweep_start <= sweep_accept;
      estimate_start <= estimate_accept;
      command_error <= refused;
    end
  end

  // WORKING COPY
  // A shift above 20 is taken as 20, and RE counts outside 2 to 512 are clamped, so that a pass
  // stays within the 256 words of the capture memory.
  logic [4:0]  scale_limited;
  logic [7:0]  words_last;
  logic        working_clk;

  assign scale_limited = shadow_scale > 5'd20 ? 5'd20 : shadow_scale;

  // A segment length of 0 reads as 1.
  function automatic logic [5:0] segment_last(input logic [5:0] length);
    return length == 6'd0 ? 6'd0 : length - 6'd1;
  endfunction

  always_comb begin
    if (shadow_re_count > 10'd512) begin
      words_last = 8'd255;
    end else if (shadow_re_count == 10'd0) begin
      words_last = 8'd0;
    end else begin
      words_last = 8'((shadow_re_count - 10'd1) >> 1);
    end
  end

  bms_clock_gate u_working_gate (
    .clk        (clk),
    .enable     (!rst_n || arm_accept),
    .test_enable(scan_en),
    .gclk       (working_clk)
  );

  always_ff @(posedge working_clk) begin
    if (!rst_n) begin
      sequence_a <= 11'd1;
      m0 <= '0;
      sweep_segment_last <= 6'd5;
      estimate_segment_last <= '0;
      scale <= '0;
      round_bias <= '0;
      clip_mask <= '1;
      word_last <= 8'd255;
      pass_cycle_last <= 8'd255;
    end else begin
      sequence_a <= 11'(shadow_slot) * 11'd14 + 11'(shadow_symbol) + 11'd1;
      m0 <= shadow_m0;
      sweep_segment_last <= segment_last(shadow_sweep_segment);
      estimate_segment_last <= segment_last(shadow_estimate_segment);
      scale <= scale_limited;
      round_bias <= scale_limited == 5'd0 ? 20'd0 : 20'd1 << (scale_limited - 5'd1);
      for (int i = 15; i <= 24; i++) begin
        clip_mask[i] <= 6'(i) >= 6'd15 + 6'(scale_limited);
      end
      word_last <= words_last;
      pass_cycle_last <= words_last > 8'(HYPOTHESES + 7) ? words_last : 8'(HYPOTHESES + 7);
    end
  end

  // ESTIMATE ID
  logic estimate_clk;

  bms_clock_gate u_estimate_gate (
    .clk        (clk),
    .enable     (!rst_n || estimate_accept),
    .test_enable(scan_en),
    .gclk       (estimate_clk)
  );

  always_ff @(posedge estimate_clk) begin
    if (!rst_n) begin
      estimate_id <= '0;
    end else begin
      estimate_id <= shadow_estimate_id;
    end
  end

  // CHECKS
  // The checks wait for the first reset, since a random start can hold the synchronized
  // reset high for its first cycles. Only assertions read the flag, so synthesis removes it.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) cfg_valid |=> !cfg_valid);

endmodule
