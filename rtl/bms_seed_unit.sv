// Jump matrix, x1 start state and the x2 start states of every pass.
module bms_seed_unit #(
  parameter int HYPOTHESES = bms_pkg::HYPOTHESES
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         arm,
  input  logic [10:0]                  sequence_a,       // 14 ns + l + 1
  input  logic [11:0]                  m0,
  input  logic                         estimate_start,
  input  logic [9:0]                   estimate_id,
  input  logic                         seeds_taken,      // the correlators have loaded the buffer
  input  logic                         seeds_restart,    // refill with the seeds of pass 0
  output logic                         seeds_armed,
  output logic                         busy,
  output logic                         estimate_ready,
  output logic [30:0]                  x1_start,
  output logic [30:0]                  seed,
  output logic [HYPOTHESES-1:0][30:0]  seed_buffer
);

  localparam int STEP_BITS = $clog2(HYPOTHESES);

  typedef enum logic [2:0] {
    IDLE,
    JUMP,
    ROWS,
    SEEDS,
    HORNER,
    PRODUCT,
    HOLD
  } state_t;

  state_t               state;
  logic [10:0]          jump_count;
  logic [STEP_BITS-1:0] step;
  logic                 arming;
  logic                 fresh;                       // seed waits to enter the buffer

  // SEQUENCER
  // A jump of N = 1600 + 2 m0 chips starts from the state after N mod 8 chips and then takes
  // eight chips a cycle, 200 + m0 / 4 cycles in all.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      jump_count <= '0;
      step <= '0;
      arming <= 1'b0;
      fresh <= 1'b0;
      seeds_armed <= 1'b0;
    end else begin
      fresh <= state == SEEDS;
      seeds_armed <= arming && state == SEEDS && step == STEP_BITS'(HYPOTHESES - 1);

      case (state)
        JUMP: begin
          jump_count <= jump_count - 11'd1;
          if (jump_count == 11'd0) begin
            state <= ROWS;
            step <= '0;
          end
        end
        ROWS: begin
          step <= step + 1'b1;
          if (step == STEP_BITS'(3)) begin
            state <= SEEDS;
            step <= '0;
          end
        end
        SEEDS: begin
          step <= step + 1'b1;
          if (step == STEP_BITS'(HYPOTHESES - 1)) begin
            state <= IDLE;
            arming <= 1'b0;
          end
        end
        HORNER: begin
          step <= step + 1'b1;
          if (step == STEP_BITS'(4)) begin
            state <= PRODUCT;
          end
        end
        PRODUCT: state <= HOLD;
        default: ;
      endcase

      if (arm) begin
        state <= JUMP;
        jump_count <= 11'd199 + 11'(m0[11:2]);
        arming <= 1'b1;
      end else if (estimate_start) begin
        state <= HORNER;
        step <= '0;
      end else if (seeds_taken) begin
        state <= SEEDS;
        step <= '0;
      end
    end
  end

  assign busy = state != IDLE || fresh;
  assign estimate_ready = state == HOLD;

  // X1 START STATE
  logic [30:0] x1_next;

  always_comb begin
    x1_next = x1_start >> 8;
    for (int j = 0; j < 8; j++) begin
      x1_next[23 + j] = x1_start[3 + j] ^ x1_start[j];
    end
  end

  always_ff @(posedge clk) begin
    if (arm) begin
      case (m0[1:0])
        2'd0: x1_start <= 31'd1;
        2'd1: x1_start <= 31'd1 << 29;
        2'd2: x1_start <= 31'd1 << 27;
        default: x1_start <= 31'd1 << 25;
      endcase
    end else if (state == JUMP) begin
      x1_start <= x1_next;
    end
  end

  // JUMP ROWS
  // Row j of the x2 jump matrix is x^(N + j) mod (x^31 + x^3 + x^2 + x + 1), so one Galois
  // register stepped N + 30 times gives all 31 rows. Each row is the one before shifted up,
  // with new bits 3 to 1, so only row 0 and those three bits of the other rows are stored.
  logic [30:0]      galois;
  logic [7:0][30:0] galois_chain;
  logic [30:0]      galois_next;

  function automatic logic [30:0] galois_step(input logic [30:0] value);
    return {value[29:0], 1'b0} ^ {27'd0, {4{value[30]}}};
  endfunction

  assign galois_chain[0] = galois;

  for (genvar k = 1; k < 8; k++) begin : g_galois
    assign galois_chain[k] = galois_step(galois_chain[k - 1]);
  end

  assign galois_next = galois_step(galois_chain[7]);

  always_ff @(posedge clk) begin
    if (arm) begin
      galois <= 31'd1 << {m0[1:0], 1'b0};
    end else if (state == JUMP || state == ROWS) begin
      galois <= galois_next;
    end
  end

  // ROW BANK
  logic [30:0]           row_zero;
  logic [30:1][2:0]      row_feedback;
  logic [30:0][30:0]     rows;

  for (genvar g = 0; g < 4; g++) begin : g_row_group
    localparam int FIRST = g == 0 ? 1 : 8 * g;
    localparam int LAST = g == 3 ? 30 : 8 * g + 7;

    logic                   group_clk;
    logic [LAST:FIRST][2:0] feedback;

    bms_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (state == ROWS && step == STEP_BITS'(g)),
      .test_enable(scan_en),
      .gclk       (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int j = FIRST; j <= LAST; j++) begin
        feedback[j] <= galois_chain[j - 8 * g][3:1];
      end
    end

    if (g == 0) begin : g_zero
      always_ff @(posedge group_clk) begin
        row_zero <= galois_chain[0];
      end
    end

    assign row_feedback[LAST:FIRST] = feedback;
  end

  assign rows[0] = row_zero;

  for (genvar j = 1; j < 31; j++) begin : g_row
    assign rows[j] = {rows[j - 1][29:3], row_feedback[j], rows[j - 1][30]};
  end

  // SCRAMBLING SEEDS
  // c_init steps by 2^11 A + 1 per ID. For an estimate the same adder forms
  // 2^10 A + n (2^11 A + 1) by Horner's rule, two bits of n a cycle, from c = A.
  logic [30:0] c_init;
  logic [30:0] id_step;
  logic [1:0]  digit;
  logic [30:0] c_init_next;

  assign id_step = 31'({sequence_a, 10'd0, 1'b1});
  assign digit = 2'(estimate_id >> (4'd8 - {step[2:0], 1'b0}));

  always_comb begin
    if (state == HORNER) begin
      c_init_next = {c_init[28:0], 2'b00} + (digit[1] ? {id_step[29:0], 1'b0} : 31'd0)
                    + (digit[0] ? id_step : 31'd0);
    end else begin
      c_init_next = c_init + id_step;
    end
  end

  always_ff @(posedge clk) begin
    if (arm || (seeds_taken && seeds_restart)) begin
      c_init <= 31'({sequence_a, 10'd0});
    end else if (estimate_start) begin
      c_init <= 31'(sequence_a);
    end else if (state == SEEDS || state == HORNER) begin
      c_init <= c_init_next;
    end
  end

  // JUMPED START STATE
  logic [30:0] product;

  for (genvar j = 0; j < 31; j++) begin : g_product
    assign product[j] = ^(rows[j] & c_init);
  end

  always_ff @(posedge clk) begin
    if (state == SEEDS || state == PRODUCT) begin
      seed <= product;
    end
  end

  // SEED BUFFER
  logic buffer_clk;

  bms_clock_gate u_buffer_gate (
    .clk        (clk),
    .enable     (fresh),
    .test_enable(scan_en),
    .gclk       (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    for (int h = 0; h < HYPOTHESES - 1; h++) begin
      seed_buffer[h] <= seed_buffer[h + 1];
    end
    seed_buffer[HYPOTHESES - 1] <= seed;
  end

  // CHECKS
  // The checks wait for the first reset, since a random start can hold the synchronized
  // reset high for its first cycles. Only assertions read the flag, so synthesis removes it.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) seeds_taken |-> state == IDLE || state == HOLD);

endmodule
