// First flops of the RE bus behind the west pins.
module bms_re_capture (
  input  logic        clk,
  input  logic        rst_n,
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
  output logic        cap_valid,
  output logic [2:0]  cap_lane_a,
  output logic [2:0]  cap_lane_b,
  output logic [11:0] cap_sc_a,
  output logic [11:0] cap_sc_b,
  output logic [15:0] cap_i_a,
  output logic [15:0] cap_q_a,
  output logic [15:0] cap_i_b,
  output logic [15:0] cap_q_b,
  output logic [6:0]  cap_slot,
  output logic [3:0]  cap_symbol
);

  logic valid_q;

  // The reset masks the valid after its flop, so that no gate stands between
  // the re_valid pin and its capture flop.
  always_ff @(posedge clk) begin
    valid_q <= re_valid;
  end

  assign cap_valid = valid_q & rst_n;

  always_ff @(posedge clk) begin
    cap_lane_a <= re_lane_a;
    cap_lane_b <= re_lane_b;
    cap_sc_a <= re_sc_a;
    cap_sc_b <= re_sc_b;
    cap_i_a <= re_i_a;
    cap_q_a <= re_q_a;
    cap_i_b <= re_i_b;
    cap_q_b <= re_q_b;
    cap_slot <= re_slot;
    cap_symbol <= re_symbol;
  end

endmodule
