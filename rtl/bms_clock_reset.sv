// Clock dividers, clock tree roots, reset synchronizers and the divider phase.
module bms_clock_reset (
  input  logic       clk_core,
  input  logic       div_sync,
  input  logic       rst_core_n,
  input  logic       rst_div2_n,
  input  logic       rst_div4_n,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       phase_moved_clear,
  output logic       core_clk,
  output logic       div2_clk,
  output logic       div4_clk,
  output logic       core_rst_n,
  output logic       div2_rst_n,
  output logic       div4_rst_n,
  output logic [1:0] ph,
  output logic       phase_moved
);

  logic clk_div2;
  logic clk_div4;

  // DIVIDERS
  bms_clock_div u_clock_div (
    .clk(clk_core),
    .div_sync(div_sync),
    .clk_div2(clk_div2),
    .clk_div4(clk_div4)
  );

  // TREE ROOTS
  bms_clock_mux u_core_mux (
    .clk0(clk_core),
    .clk1(scan_clk),
    .select(scan_mode),
    .clk_out(core_clk)
  );

  bms_clock_mux u_div2_mux (
    .clk0(clk_div2),
    .clk1(scan_clk),
    .select(scan_mode),
    .clk_out(div2_clk)
  );

  bms_clock_mux u_div4_mux (
    .clk0(clk_div4),
    .clk1(scan_clk),
    .select(scan_mode),
    .clk_out(div4_clk)
  );

  // RESET SYNCHRONIZERS
  bms_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_in(rst_core_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_rst_n)
  );

  bms_reset_sync u_div2_reset_sync (
    .clk(div2_clk),
    .rst_n_in(rst_div2_n),
    .scan_mode(scan_mode),
    .rst_n_out(div2_rst_n)
  );

  bms_reset_sync u_div4_reset_sync (
    .clk(div4_clk),
    .rst_n_in(rst_div4_n),
    .scan_mode(scan_mode),
    .rst_n_out(div4_rst_n)
  );

  // PHASE COPY
  // The copy takes no reset, like the divider flops it follows. Both power up
  // in an arbitrary phase, so the chip must pulse div_sync once before use.
  always_ff @(posedge core_clk) begin
    ph <= div_sync ? 2'd0 : ph + 2'd1;
  end

  // PHASE MOVED
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      phase_moved <= 1'b0;
    end else if (div_sync && ph != 2'd3) begin
      phase_moved <= 1'b1;
    end else if (phase_moved_clear) begin
      phase_moved <= 1'b0;
    end
  end

endmodule
