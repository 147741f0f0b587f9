// Measurement of one resource slot from its stored estimates.
module bms_meas_engine
  import bms_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // measurement command
  input  logic                      start,
  input  logic [3:0]                slot,
  input  logic [3:0]                partner,
  input  logic                      trs,
  input  logic [EST_SLOTS-1:0][7:0] count,

  // estimate reads
  output logic                      rd_req,
  output logic [3:0]                rd_slot,
  output logic                      rd_antenna,
  output logic [7:0]                rd_index,
  input  logic [31:0]               rd_data,
  input  logic                      rd_valid,

  // status
  output logic                      busy,
  output logic                      done,

  // record, beat 0 in [63:0]
  output logic                      rec_valid,
  output logic [191:0]              rec_data,
  input  logic                      rec_ready
);

  typedef enum logic [3:0] {
    IDLE,
    READ,
    WAIT,
    MULTIPLY,
    DRAIN,
    DIVIDE_POWER,
    DIVIDE_NOISE,
    DIVIDE_SINR,
    ANGLE_TIMING,
    ANGLE_FREQUENCY,
    REPORT
  } step_t;

  localparam int SUMS = 6;
  localparam logic [2:0] SUM_POWER = 3'd0;
  localparam logic [2:0] SUM_DIFFERENCE = 3'd1;
  localparam logic [2:0] SUM_STEP_I = 3'd2;
  localparam logic [2:0] SUM_STEP_Q = 3'd3;
  localparam logic [2:0] SUM_CROSS_I = 3'd4;
  localparam logic [2:0] SUM_CROSS_Q = 3'd5;

  // SEQUENCE STATE
  step_t       step;
  logic        launch;                                     // start pulse to the divider or CORDIC
  logic [3:0]  measured_slot;
  logic [3:0]  partner_slot;
  logic        measured_trs;
  logic [7:0]  estimates;                                  // n
  logic [7:0]  cross_estimates;                            // min(n, n2) for TRS, else 0
  logic        antenna;
  logic [7:0]  index;
  logic        reading_partner;
  logic [3:0]  operation;
  logic        has_previous;
  logic        has_partner;
  logic        last_operation;
  logic        last_estimate;

  // ESTIMATES
  logic [31:0] current;                                    // {hQ, hI} of k
  logic [31:0] previous;                                   // {hQ, hI} of k - 1
  logic [31:0] partner_estimate;                           // {hQ, hI} of the partner slot at k
  logic signed [16:0] current_i;
  logic signed [16:0] current_q;
  logic signed [16:0] previous_i;
  logic signed [16:0] previous_q;
  logic signed [16:0] partner_i;
  logic signed [16:0] partner_q;
  logic signed [16:0] difference_i;
  logic signed [16:0] difference_q;

  // MULTIPLY-ACCUMULATE PIPELINE
  logic               operand_valid;
  logic signed [16:0] operand_a;
  logic signed [16:0] operand_b;
  logic [2:0]         operand_sum;
  logic               operand_subtract;
  logic               select_valid;
  logic signed [16:0] select_a;
  logic signed [16:0] select_b;
  logic               select_subtract;
  logic               product_valid;
  logic signed [33:0] product;
  logic [2:0]         product_sum;
  logic               product_subtract;
  logic [SUMS-1:0][47:0] sums;
  logic [47:0]        sum_selected;
  logic [7:0]         slot_count;
  logic [7:0]         partner_count;
  logic signed [47:0] sum_next;

  // RESULTS
  logic [31:0] rsrp;
  logic [31:0] noise;
  logic [31:0] sinr;
  logic [31:0] signal;
  logic [15:0] timing_phase;
  logic [15:0] frequency_phase;

  // ARITHMETIC UNITS
  logic        divide_start;
  logic [47:0] dividend;
  logic [31:0] divisor;
  logic        divide_done;
  logic [47:0] quotient;
  logic [31:0] quotient_saturated;
  logic        angle_start;
  logic [47:0] angle_x;
  logic [47:0] angle_y;
  logic        angle_done;
  logic [15:0] angle;

  // ESTIMATE FIELDS
  assign current_i = 17'(signed'(current[15:0]));
  assign current_q = 17'(signed'(current[31:16]));
  assign previous_i = 17'(signed'(previous[15:0]));
  assign previous_q = 17'(signed'(previous[31:16]));
  assign partner_i = 17'(signed'(partner_estimate[15:0]));
  assign partner_q = 17'(signed'(partner_estimate[31:16]));
  assign difference_i = current_i - previous_i;
  assign difference_q = current_q - previous_q;

  assign has_previous = index != 0;
  assign has_partner = index < cross_estimates;
  assign last_operation = operation == 4'd11;
  assign last_estimate = index == estimates - 8'd1;

  // SEQUENCE
  // SLOT COUNTS
  assign slot_count = slot < 4'd12 ? count[slot] : 8'd0;
  assign partner_count = partner < 4'd12 ? count[partner] : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= IDLE;
      launch <= 1'b0;
      measured_slot <= '0;
      partner_slot <= '0;
      measured_trs <= 1'b0;
      estimates <= '0;
      cross_estimates <= '0;
      antenna <= 1'b0;
      index <= '0;
      reading_partner <= 1'b0;
      operation <= '0;
      rd_req <= 1'b0;
      rd_slot <= '0;
      rd_antenna <= 1'b0;
      rd_index <= '0;
      rec_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      launch <= 1'b0;
      rd_req <= 1'b0;
      done <= 1'b0;

      case (step)
        IDLE: begin
          if (start) begin
            measured_slot <= slot;
            partner_slot <= partner;
            measured_trs <= trs;
            estimates <= slot_count;
            if (!trs) begin
              cross_estimates <= 8'd0;
            end else if (partner_count < slot_count) begin
              cross_estimates <= partner_count;
            end else begin
              cross_estimates <= slot_count;
            end
            antenna <= 1'b0;
            index <= '0;
            reading_partner <= 1'b0;
            step <= slot_count == 0 ? DRAIN : READ;
          end
        end

        READ: begin
          rd_req <= 1'b1;
          rd_slot <= reading_partner ? partner_slot : measured_slot;
          rd_antenna <= antenna;
          rd_index <= index;
          step <= WAIT;
        end

        WAIT: begin
          if (rd_valid) begin
            if (!reading_partner && has_partner) begin
              reading_partner <= 1'b1;
              step <= READ;
            end else begin
              reading_partner <= 1'b0;
              operation <= '0;
              step <= MULTIPLY;
            end
          end
        end

        MULTIPLY: begin
          operation <= operation + 4'd1;
          if (last_operation) begin
            if (!last_estimate) begin
              index <= index + 8'd1;
              step <= READ;
            end else if (!antenna) begin
              antenna <= 1'b1;
              index <= '0;
              step <= READ;
            end else begin
              step <= DRAIN;
            end
          end
        end

        DRAIN: begin
          if (!select_valid && !operand_valid && !product_valid) begin
            launch <= 1'b1;
            step <= DIVIDE_POWER;
          end
        end

        DIVIDE_POWER: begin
          if (divide_done || (!launch && estimates == 0)) begin
            launch <= 1'b1;
            step <= DIVIDE_NOISE;
          end
        end

        DIVIDE_NOISE: begin
          if (divide_done || (!launch && estimates < 8'd2)) begin
            launch <= 1'b1;
            step <= DIVIDE_SINR;
          end
        end

        DIVIDE_SINR: begin
          if (divide_done || (!launch && noise == 0)) begin
            launch <= 1'b1;
            step <= ANGLE_TIMING;
          end
        end

        ANGLE_TIMING: begin
          if (angle_done) begin
            launch <= 1'b1;
            step <= ANGLE_FREQUENCY;
          end
        end

        ANGLE_FREQUENCY: begin
          if (angle_done || (!launch && !measured_trs)) begin
            rec_valid <= 1'b1;
            step <= REPORT;
          end
        end

        REPORT: begin
          if (rec_ready) begin
            rec_valid <= 1'b0;
            done <= 1'b1;
            step <= IDLE;
          end
        end

        default: step <= IDLE;
      endcase
    end
  end

  assign busy = step != IDLE;

  // ESTIMATE REGISTERS
  logic current_gclk;
  logic previous_gclk;
  logic partner_gclk;

  bms_clock_gate u_current_gate (
    .clk(clk),
    .enable(step == WAIT && rd_valid && !reading_partner),
    .test_enable(scan_en),
    .gclk(current_gclk)
  );

  bms_clock_gate u_previous_gate (
    .clk(clk),
    .enable(step == MULTIPLY && last_operation),
    .test_enable(scan_en),
    .gclk(previous_gclk)
  );

  bms_clock_gate u_partner_gate (
    .clk(clk),
    .enable(step == WAIT && rd_valid && reading_partner),
    .test_enable(scan_en),
    .gclk(partner_gclk)
  );

  always_ff @(posedge current_gclk) begin
    current <= rd_data;
  end

  always_ff @(posedge previous_gclk) begin
    previous <= current;
  end

  always_ff @(posedge partner_gclk) begin
    partner_estimate <= rd_data;
  end

  // OPERAND SELECT
  always_comb begin
    select_valid = step == MULTIPLY;
    select_subtract = 1'b0;
    select_a = current_i;
    select_b = current_i;
    case (operation)
      4'd0: begin
        select_a = current_i;
        select_b = current_i;
      end
      4'd1: begin
        select_a = current_q;
        select_b = current_q;
      end
      4'd2: begin
        select_a = difference_i;
        select_b = difference_i;
        select_valid = step == MULTIPLY && has_previous;
      end
      4'd3: begin
        select_a = difference_q;
        select_b = difference_q;
        select_valid = step == MULTIPLY && has_previous;
      end
      4'd4: begin
        select_a = current_i;
        select_b = previous_i;
        select_valid = step == MULTIPLY && has_previous;
      end
      4'd5: begin
        select_a = current_q;
        select_b = previous_q;
        select_valid = step == MULTIPLY && has_previous;
      end
      4'd6: begin
        select_a = current_q;
        select_b = previous_i;
        select_valid = step == MULTIPLY && has_previous;
      end
      4'd7: begin
        select_a = current_i;
        select_b = previous_q;
        select_subtract = 1'b1;
        select_valid = step == MULTIPLY && has_previous;
      end
      4'd8: begin
        select_a = partner_i;
        select_b = current_i;
        select_valid = step == MULTIPLY && has_partner;
      end
      4'd9: begin
        select_a = partner_q;
        select_b = current_q;
        select_valid = step == MULTIPLY && has_partner;
      end
      4'd10: begin
        select_a = partner_q;
        select_b = current_i;
        select_valid = step == MULTIPLY && has_partner;
      end
      4'd11: begin
        select_a = partner_i;
        select_b = current_q;
        select_subtract = 1'b1;
        select_valid = step == MULTIPLY && has_partner;
      end
      default: select_valid = 1'b0;
    endcase
  end

  // MULTIPLY
  // The 17 x 17 product has a register on each side to fit the core period.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      operand_valid <= select_valid;
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      operand_a <= select_a;
      operand_b <= select_b;
      operand_sum <= operation[3:1];
      operand_subtract <= select_subtract;
    end
    if (operand_valid) begin
      product <= operand_a * operand_b;
      product_sum <= operand_sum;
      product_subtract <= operand_subtract;
    end
  end

  // ACCUMULATE
  assign sum_selected = product_sum < 3'(SUMS) ? sums[product_sum] : '0;
  assign sum_next = product_subtract ? sum_selected - 48'(product)
                                     : sum_selected + 48'(product);

  for (genvar s = 0; s < SUMS; s++) begin : g_sum
    logic sum_gclk;
    logic clear_sum;
    logic [47:0] sum_value;

    assign clear_sum = step == IDLE && start;

    bms_clock_gate u_sum_gate (
      .clk(clk),
      .enable(clear_sum || (product_valid && product_sum == 3'(s))),
      .test_enable(scan_en),
      .gclk(sum_gclk)
    );

    always_ff @(posedge sum_gclk) begin
      if (clear_sum) begin
        sum_value <= '0;
      end else begin
        sum_value <= sum_next;
      end
    end

    assign sums[s] = sum_value;
  end

  // DIVISIONS
  assign signal = rsrp > noise ? rsrp - noise : 32'd0;
  assign quotient_saturated = quotient[47:32] != 0 ? 32'hFFFF_FFFF : quotient[31:0];

  always_comb begin
    divide_start = 1'b0;
    dividend = sums[SUM_POWER];
    divisor = {23'd0, estimates, 1'b0};
    case (step)
      DIVIDE_POWER: begin
        divide_start = launch && estimates != 0;
      end
      DIVIDE_NOISE: begin
        divide_start = launch && estimates >= 8'd2;
        dividend = sums[SUM_DIFFERENCE];
        divisor = {22'd0, estimates - 8'd1, 2'b00};
      end
      DIVIDE_SINR: begin
        divide_start = launch && noise != 0;
        dividend = {8'd0, signal, 8'd0};
        divisor = noise;
      end
      default: ;
    endcase
  end

  bms_divider #(
    .DIVIDEND_WIDTH(48),
    .DIVISOR_WIDTH(32)
  ) u_divider (
    .clk(clk),
    .rst_n(rst_n),
    .start(divide_start),
    .dividend(dividend),
    .divisor(divisor),
    .done(divide_done),
    .quotient(quotient)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsrp <= '0;
      noise <= '0;
      sinr <= '0;
    end else begin
      if (step == DIVIDE_POWER && launch) begin
        rsrp <= '0;
      end else if (step == DIVIDE_POWER && divide_done) begin
        rsrp <= quotient_saturated;
      end

      if (step == DIVIDE_NOISE && launch) begin
        noise <= '0;
      end else if (step == DIVIDE_NOISE && divide_done) begin
        noise <= quotient_saturated;
      end

      if (step == DIVIDE_SINR && launch) begin
        sinr <= 32'hFFFF_FFFF;
      end else if (step == DIVIDE_SINR && divide_done) begin
        sinr <= quotient_saturated;
      end
    end
  end

  // PHASES
  assign angle_start = launch && (step == ANGLE_TIMING || (step == ANGLE_FREQUENCY && measured_trs));
  assign angle_x = step == ANGLE_FREQUENCY ? sums[SUM_CROSS_I] : sums[SUM_STEP_I];
  assign angle_y = step == ANGLE_FREQUENCY ? sums[SUM_CROSS_Q] : sums[SUM_STEP_Q];

  bms_cordic u_cordic (
    .clk(clk),
    .rst_n(rst_n),
    .start(angle_start),
    .x_in(angle_x),
    .y_in(angle_y),
    .done(angle_done),
    .angle(angle)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timing_phase <= '0;
      frequency_phase <= '0;
    end else begin
      if (step == ANGLE_TIMING && angle_done) begin
        timing_phase <= angle;
      end
      if (step == ANGLE_FREQUENCY && launch) begin
        frequency_phase <= '0;
      end else if (step == ANGLE_FREQUENCY && angle_done) begin
        frequency_phase <= angle;
      end
    end
  end

  // RECORD
  assign rec_data = {32'd0, frequency_phase, timing_phase,
                     sinr, noise,
                     4'd2, measured_slot, estimates, 15'd0, measured_trs, rsrp};

  // The checks wait for the first reset, since a random start can hold the synchronized
  // reset high for its first cycles. Only assertions read the flag, so synthesis removes it.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(start && busy));

endmodule
