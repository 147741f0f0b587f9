// Capture memory of one lane, written by the router and read by the lane.
module bms_capture_mem (
  input  logic        clk,
  input  logic        rst_n,                               // assertion qualifier only
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [63:0] rd_data
);

  bms_sram_256x64 u_sram (
    .clk(clk),
    .ce(wr_en | rd_en),
    .we(wr_en),
    .addr(wr_en ? wr_addr : rd_addr),
    .wdata(wr_data),
    .rdata(rd_data)
  );

  // The checks wait for the first reset, since a random start can hold the synchronized
  // reset high for its first cycles. Only assertions read the flag, so synthesis removes it.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  // The capture states keep the two sides apart, so a collision is a design error.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(wr_en && rd_en));

endmodule
