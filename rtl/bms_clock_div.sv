// Divide-by-two and divide-by-four clock dividers with phase load.
module bms_clock_div (
  input  logic clk,
  input  logic div_sync,
  output logic clk_div2,
  output logic clk_div4
);

  // The two flops form the phase counter: ph[0] = ~div2_q, ph[1] = ~div4_q.
  // They take no reset, so a domain reset never stops or shifts the divided clocks.
  logic div2_q;
  logic div4_q;
  logic [1:0] phase_next;

  assign phase_next = div_sync ? 2'd0 : {~div4_q, ~div2_q} + 2'd1;

  always_ff @(posedge clk) begin
    div2_q <= ~phase_next[0];
    div4_q <= ~phase_next[1];
  end

  // GENERATED CLOCK SOURCES
  BUFx4f_ASAP7_75t_L u_div2_buf (
    .A(div2_q),
    .Y(clk_div2)
  );

  BUFx4f_ASAP7_75t_L u_div4_buf (
    .A(div4_q),
    .Y(clk_div4)
  );

endmodule
