// One hypothesis of a pass: x2 generator, descrambling, segment sums and pass energy.
module bms_correlator (
  input  logic              clk,
  input  logic              x2_load,            // pass start, one cycle ahead of the chips
  input  logic [30:0]       x2_seed,
  input  logic [3:0]        x1_chips,
  input  logic [1:0][16:0]  re_sum,             // I + Q of both REs of the word
  input  logic [1:0][16:0]  re_diff,            // I - Q
  input  logic              segment_first,
  input  logic              segment_end,
  input  logic [4:0]        scale,
  input  logic [19:0]       round_bias,         // 2^(scale - 1), or 0
  input  logic [24:15]      clip_mask,          // sum bits that must equal the sign
  input  logic              energy_first,
  input  logic              pass_end,
  input  logic [31:0]       energy_in,          // from the next correlator of the chain
  output logic [31:0]       energy_out,
  output logic [15:0]       segment_i,
  output logic [15:0]       segment_q,
  output logic              clipped,
  output logic              energy_saturated
);

  // X2 GENERATOR
  logic [30:0] x2_state;
  logic [30:0] x2_next;

  always_comb begin
    x2_next = x2_state >> 4;
    for (int j = 0; j < 4; j++) begin
      x2_next[27 + j] = x2_state[3 + j] ^ x2_state[2 + j] ^ x2_state[1 + j] ^ x2_state[j];
    end
  end

  always_ff @(posedge clk) begin
    x2_state <= x2_load ? x2_seed : x2_next;
  end

  // DESCRAMBLING
  // Chips c0, c1 of an RE give dI = (-1)^c0 x (c0 == c1 ? I + Q : I - Q) and
  // dQ = (-1)^(~c1) x (c0 == c1 ? I - Q : I + Q). The choices are registered so that the
  // selects reach the coherent sums without a gate behind their flops.
  logic [3:0]       chips;
  logic [1:0]       equal;
  logic [1:0]       negate_i;
  logic [1:0]       negate_q;
  logic [1:0][16:0] term_i;
  logic [1:0][16:0] term_q;

  assign chips = x1_chips ^ x2_state[3:0];

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      equal[e] <= chips[2 * e] == chips[2 * e + 1];
      negate_i[e] <= chips[2 * e];
      negate_q[e] <= ~chips[2 * e + 1];
    end
  end

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      term_i[e] = equal[e] ? re_sum[e] : re_diff[e];
      term_q[e] = equal[e] ? re_diff[e] : re_sum[e];
    end
  end

  // COHERENT SUMS
  // A segment starts from the rounding bias rather than zero, so the scaling needs no adder.
  logic [25:0] sum_i;
  logic [25:0] sum_q;

  function automatic logic [25:0] accumulate(
    input logic [25:0]      base,
    input logic [1:0][16:0] term,
    input logic [1:0]       negate
  );
    logic [1:0][25:0] addend;
    for (int e = 0; e < 2; e++) begin
      addend[e] = {{9{term[e][16] ^ negate[e]}}, term[e] ^ {17{negate[e]}}};
    end
    return base + addend[0] + addend[1] + 26'(negate[0]) + 26'(negate[1]);
  endfunction

  always_ff @(posedge clk) begin
    sum_i <= accumulate(segment_first ? 26'(round_bias) : sum_i, term_i, negate_i);
    sum_q <= accumulate(segment_first ? 26'(round_bias) : sum_q, term_q, negate_q);
  end

  // SCALING AND CLIPPING
  function automatic logic [16:0] scale_sum(
    input logic [25:0]  sum,
    input logic [4:0]   shift,
    input logic [24:15] mask
  );
    logic [15:0] shifted;
    shifted = 16'($signed(sum) >>> shift);
    if (|((sum[24:15] ^ {10{sum[25]}}) & mask)) begin
      return {1'b1, sum[25] ? 16'h8000 : 16'h7FFF};
    end
    return {1'b0, shifted};
  endfunction

  logic [16:0] scaled_i;
  logic [16:0] scaled_q;

  assign scaled_i = scale_sum(sum_i, scale, clip_mask);
  assign scaled_q = scale_sum(sum_q, scale, clip_mask);

  // Outside segment ends the words are held at zero, so the energy adds nothing there.
  always_ff @(posedge clk) begin
    segment_i <= segment_end ? scaled_i[15:0] : 16'd0;
    segment_q <= segment_end ? scaled_q[15:0] : 16'd0;
    clipped <= scaled_i[16] | scaled_q[16];
  end

  // SEGMENT ENERGY
  logic signed [31:0] square_i;
  logic signed [31:0] square_q;
  logic [31:0]        segment_energy;

  assign square_i = $signed(segment_i) * $signed(segment_i);
  assign square_q = $signed(segment_q) * $signed(segment_q);

  always_ff @(posedge clk) begin
    segment_energy <= square_i + square_q;
  end

  // PASS ENERGY
  logic [31:0] energy;
  logic [32:0] energy_sum;

  assign energy_sum = {1'b0, energy_first ? 32'd0 : energy} + {1'b0, segment_energy};

  always_ff @(posedge clk) begin
    energy <= energy_sum[32] ? 32'hFFFF_FFFF : energy_sum[31:0];
    energy_saturated <= energy_sum[32];
  end

  // OUTPUT CHAIN
  always_ff @(posedge clk) begin
    energy_out <= pass_end ? energy : energy_in;
  end

endmodule
