// Two-flop reset synchronizer for both edges, bypassed in scan mode.
module bms_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;
  logic scan_mode_n;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // BYPASS MUX
  // Built from fixed kit cells, so that scan_mode = 0 by case analysis cuts
  // the pin-to-domain path; a synthesized mux may keep a consensus term.
  INVx2_ASAP7_75t_L u_select_inv (
    .A(scan_mode),
    .Y(scan_mode_n)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1(rst_n_in),
    .A2(scan_mode),
    .B1(stage2),
    .B2(scan_mode_n),
    .Y(rst_n_out)
  );

endmodule
