// Sequential restoring divider for unsigned integers, one quotient bit a cycle.
module bms_divider #(
  parameter int DIVIDEND_WIDTH = 48,
  parameter int DIVISOR_WIDTH = 32
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      start,
  input  logic [DIVIDEND_WIDTH-1:0] dividend,
  input  logic [DIVISOR_WIDTH-1:0]  divisor,               // held from start to done
  output logic                      done,
  output logic [DIVIDEND_WIDTH-1:0] quotient
);

  localparam int STEP_WIDTH = $clog2(DIVIDEND_WIDTH + 1);

  logic                     running;
  logic [STEP_WIDTH-1:0]    steps_left;
  logic [DIVISOR_WIDTH-1:0] remainder;
  logic [DIVISOR_WIDTH:0]   partial;
  logic [DIVISOR_WIDTH+1:0] difference;

  // TRIAL SUBTRACTION
  assign partial = {remainder, quotient[DIVIDEND_WIDTH-1]};
  assign difference = {1'b0, partial} - {2'b00, divisor};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
      steps_left <= '0;
    end else begin
      done <= running && steps_left == STEP_WIDTH'(1);
      if (start) begin
        running <= 1'b1;
        steps_left <= STEP_WIDTH'(DIVIDEND_WIDTH);
      end else if (running) begin
        steps_left <= steps_left - STEP_WIDTH'(1);
        if (steps_left == STEP_WIDTH'(1)) begin
          running <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= '0;
      quotient <= dividend;
    end else if (running) begin
      if (difference[DIVISOR_WIDTH+1]) begin
        remainder <= partial[DIVISOR_WIDTH-1:0];
        quotient <= {quotient[DIVIDEND_WIDTH-2:0], 1'b0};
      end else begin
        remainder <= difference[DIVISOR_WIDTH-1:0];
        quotient <= {quotient[DIVIDEND_WIDTH-2:0], 1'b1};
      end
    end
  end

endmodule
