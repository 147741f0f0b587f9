// Pass energies, sweep summary and estimates at the lane pins.
module bms_lane_out #(
  parameter int HYPOTHESES = bms_pkg::HYPOTHESES,
  parameter int PASSES = (bms_pkg::IDS + HYPOTHESES - 1) / HYPOTHESES,
  parameter int PASS_BITS = $clog2(PASSES + 1),
  parameter int CYCLE_BITS = $clog2(PASSES * 256 + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  pass_end,
  input  logic                  last_pass_end,
  input  logic [31:0]           energy,              // head of the correlator chain
  input  logic [PASS_BITS-1:0]  pass_count,
  input  logic [CYCLE_BITS-1:0] sweep_cycles,
  input  logic                  estimate_valid,
  input  logic                  estimate_last,
  input  logic [15:0]           estimate_i,
  input  logic [15:0]           estimate_q,
  output logic                  nrg_valid,
  output logic [4:0]            nrg_index,
  output logic [31:0]           nrg_data,
  output logic                  est_valid,
  output logic [31:0]           est_data,
  output logic                  est_last,
  output logic                  sweep_reported,
  output logic                  estimate_reported
);

  // IDs above 1,023 of the last pass are not sent.
  localparam int LAST_PASS_ENERGIES = bms_pkg::IDS - (PASSES - 1) * HYPOTHESES;

  // ENERGY SEQUENCE
  logic       sending;
  logic       final_pass;
  logic [4:0] index;
  logic [1:0] summary;                                   // words after the last energies
  logic       index_is_last;

  assign index_is_last = index == (final_pass ? 5'(LAST_PASS_ENERGIES - 1) : 5'(HYPOTHESES - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
      final_pass <= 1'b0;
      index <= '0;
      summary <= '0;
    end else begin
      if (pass_end) begin
        sending <= 1'b1;
        final_pass <= last_pass_end;
        index <= '0;
      end else if (sending) begin
        index <= index + 5'd1;
        if (index_is_last) begin
          sending <= 1'b0;
          summary <= {1'b0, final_pass};
        end
      end else if (summary == 2'd1) begin
        summary <= 2'd2;
      end else begin
        summary <= 2'd0;
      end
    end
  end

  assign sweep_reported = summary == 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nrg_valid <= 1'b0;
    end else begin
      nrg_valid <= sending || summary != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (sending) begin
      nrg_index <= index;
      nrg_data <= energy;
    end else if (summary == 2'd1) begin
      nrg_index <= bms_pkg::NRG_INDEX_PASSES;
      nrg_data <= 32'(pass_count);
    end else if (summary == 2'd2) begin
      nrg_index <= bms_pkg::NRG_INDEX_CYCLES;
      nrg_data <= 32'(sweep_cycles);
    end
  end

  // ESTIMATES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_valid <= 1'b0;
      est_last <= 1'b0;
    end else begin
      est_valid <= estimate_valid;
      est_last <= estimate_valid && estimate_last;
    end
  end

  always_ff @(posedge clk) begin
    if (estimate_valid) begin
      est_data <= {estimate_q, estimate_i};
    end
  end

  assign estimate_reported = estimate_valid && estimate_last;

  // CHECKS
  // The checks wait for the first reset, since a random start can hold the synchronized
  // reset high for its first cycles. Only assertions read the flag, so synthesis removes it.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) pass_end |-> !sending && summary == 2'd0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
                   nrg_valid && final_pass && nrg_index < 5'(HYPOTHESES)
                   |-> nrg_index < 5'(LAST_PASS_ENERGIES));

endmodule
