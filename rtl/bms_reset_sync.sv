// Two-flop reset synchronizer for both edges, bypassed in scan mode.
module bms_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  assign rst_n_out = scan_mode ? rst_n_in : stage2;

endmodule
