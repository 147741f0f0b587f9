// Shared x1 sequence generator, four chips a cycle to every quarter of the correlators.
module bms_gold_x1 #(
  parameter int QUARTERS = 4
) (
  input  logic                      clk,
  input  logic                      load,
  input  logic [30:0]               start_state,
  output logic [QUARTERS-1:0][3:0]  chips
);

  // X1 STATE
  logic [30:0] state;
  logic [30:0] state_next;

  always_comb begin
    state_next = state >> 4;
    for (int j = 0; j < 4; j++) begin
      state_next[27 + j] = state[3 + j] ^ state[j];
    end
  end

  always_ff @(posedge clk) begin
    state <= load ? start_state : state_next;
  end

  // CHIP COPIES
  always_ff @(posedge clk) begin
    for (int q = 0; q < QUARTERS; q++) begin
      chips[q] <= state[3:0];
    end
  end

endmodule
