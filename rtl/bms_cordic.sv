// Sequential CORDIC vectoring of a 48-bit vector to a 16-bit phase.
module bms_cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [47:0] x_in,
  input  logic [47:0] y_in,
  output logic        done,
  output logic [15:0] angle                                // units of 2^-16 turn
);

  typedef enum logic [1:0] {
    IDLE,
    NORMALIZE,
    ROTATE
  } step_t;

  step_t              step;
  logic signed [47:0] x;
  logic signed [47:0] y;
  logic [3:0]         iteration;
  logic               add_phase;                           // second cycle of a micro-rotation
  logic signed [31:0] x_shifted_q;
  logic signed [31:0] y_shifted_q;
  logic               y_negative_q;
  logic               in_range;
  logic signed [31:0] x_word;
  logic signed [31:0] y_word;
  logic signed [31:0] x_shifted;
  logic signed [31:0] y_shifted;
  logic signed [31:0] x_next;
  logic signed [31:0] y_next;
  logic [15:0]        arctangent;

  // ARCTANGENT TABLE
  always_comb begin
    case (iteration)
      4'd0: arctangent = 16'd8192;
      4'd1: arctangent = 16'd4836;
      4'd2: arctangent = 16'd2555;
      4'd3: arctangent = 16'd1297;
      4'd4: arctangent = 16'd651;
      4'd5: arctangent = 16'd326;
      4'd6: arctangent = 16'd163;
      4'd7: arctangent = 16'd81;
      4'd8: arctangent = 16'd41;
      4'd9: arctangent = 16'd20;
      4'd10: arctangent = 16'd10;
      4'd11: arctangent = 16'd5;
      4'd12: arctangent = 16'd3;
      4'd13: arctangent = 16'd1;
      4'd14: arctangent = 16'd1;
      default: arctangent = 16'd0;
    endcase
  end

  // NORMALIZATION TEST
  // Both values lie in [-2^29, 2^29) when bits 47 to 29 are all sign copies.
  assign in_range = (x[47:29] == '0 || x[47:29] == '1) && (y[47:29] == '0 || y[47:29] == '1);

  // MICRO-ROTATION
  assign x_word = x[31:0];
  assign y_word = y[31:0];
  assign x_shifted = x_word >>> iteration;
  assign y_shifted = y_word >>> iteration;
  // Each micro-rotation takes two cycles: the shifted operands are registered
  // first, because the barrel shift and the 32-bit add do not fit one period.
  assign x_next = y_negative_q ? x_word - y_shifted_q : x_word + y_shifted_q;
  assign y_next = y_negative_q ? y_word + x_shifted_q : y_word - x_shifted_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= IDLE;
      done <= 1'b0;
      iteration <= '0;
      add_phase <= 1'b0;
    end else begin
      done <= 1'b0;
      case (step)
        IDLE: begin
          if (start) begin
            step <= NORMALIZE;
          end
        end
        NORMALIZE: begin
          if (in_range) begin
            step <= ROTATE;
            iteration <= '0;
            add_phase <= 1'b0;
          end
        end
        ROTATE: begin
          add_phase <= !add_phase;
          if (add_phase) begin
            iteration <= iteration + 4'd1;
          end
          if (add_phase && iteration == 4'd15) begin
            step <= IDLE;
            done <= 1'b1;
          end
        end
        default: step <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (step == IDLE && start) begin
      // half-turn fold
      x <= x_in[47] ? -x_in : x_in;
      y <= x_in[47] ? -y_in : y_in;
      angle <= x_in[47] ? 16'h8000 : 16'h0000;
    end else if (step == NORMALIZE && !in_range) begin
      x <= x >>> 1;
      y <= y >>> 1;
    end else if (step == ROTATE && !add_phase) begin
      x_shifted_q <= x_shifted;
      y_shifted_q <= y_shifted;
      y_negative_q <= y_word[31];
    end else if (step == ROTATE) begin
      x <= 48'(x_next);
      y <= 48'(y_next);
      angle <= y_negative_q ? angle - arctangent : angle + arctangent;
    end
  end

endmodule
