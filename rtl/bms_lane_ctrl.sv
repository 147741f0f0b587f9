// Sweep and estimate sequencer with the capture read port and the lane status.
module bms_lane_ctrl #(
  parameter int HYPOTHESES = bms_pkg::HYPOTHESES,
  parameter int PASSES = (bms_pkg::IDS + HYPOTHESES - 1) / HYPOTHESES,
  parameter int PASS_BITS = $clog2(PASSES + 1),
  parameter int CYCLE_BITS = $clog2(PASSES * 256 + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  arm,
  input  logic                  sweep_start,
  input  logic                  estimate_start,
  input  logic                  command_error,
  input  logic [7:0]            word_last,
  input  logic [7:0]            pass_cycle_last,
  input  logic [5:0]            sweep_segment_last,
  input  logic [5:0]            estimate_segment_last,
  input  logic                  seeds_armed,
  input  logic                  seeds_busy,
  input  logic                  estimate_ready,
  output logic                  seeds_taken,
  output logic                  seeds_restart,
  output logic                  cap_ren,
  output logic [7:0]            cap_raddr,
  output logic                  x1_load,
  output logic                  x2_load,
  output logic                  segment_first,
  output logic                  segment_end,
  output logic                  clip_check,
  output logic                  estimate_valid,
  output logic                  estimate_last,
  output logic                  energy_first,
  output logic                  energy_check,
  output logic                  pass_end,
  output logic                  last_pass_end,
  input  logic                  saturation_event,
  input  logic                  sweep_reported,
  input  logic                  estimate_reported,
  output logic [PASS_BITS-1:0]  pass_count,
  output logic [CYCLE_BITS-1:0] sweep_cycles,
  output logic                  armed,
  output logic                  sweeping,
  output logic                  estimating,
  output logic [7:0]            status
);

  // READ SEQUENCE
  logic                 issuing;
  logic                 waiting_seed;
  logic [7:0]           word;
  logic [PASS_BITS-1:0] pass;
  logic [5:0]           segment_word;
  logic                 first_segment;                  // word lies in the first segment of its pass
  logic                 reading;
  logic                 word_is_last;
  logic                 cycle_is_last;
  logic                 last_pass;
  logic                 segment_is_last;
  logic                 pass_begin;

  assign reading = issuing && word <= word_last;
  assign word_is_last = word == word_last;
  assign cycle_is_last = word == pass_cycle_last;
  assign last_pass = estimating || pass == PASS_BITS'(PASSES - 1);
  assign segment_is_last = word_is_last
                           || segment_word == (estimating ? estimate_segment_last : sweep_segment_last);
  assign pass_begin = sweep_start || (waiting_seed && estimate_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      waiting_seed <= 1'b0;
      word <= '0;
      pass <= '0;
      segment_word <= '0;
      first_segment <= 1'b0;
    end else begin
      if (pass_begin) begin
        issuing <= 1'b1;
        waiting_seed <= 1'b0;
        word <= '0;
        pass <= '0;
        segment_word <= '0;
        first_segment <= 1'b1;
      end else if (issuing) begin
        if (last_pass && word_is_last) begin
          issuing <= 1'b0;
        end
        if (cycle_is_last) begin
          word <= '0;
          pass <= pass + 1'b1;
          segment_word <= '0;
          first_segment <= 1'b1;
        end else begin
          word <= word + 8'd1;
          if (reading) begin
            segment_word <= segment_is_last ? 6'd0 : segment_word + 6'd1;
            if (segment_is_last) begin
              first_segment <= 1'b0;
            end
          end
        end
      end

      if (estimate_start) begin
        waiting_seed <= 1'b1;
      end
    end
  end

  // CAPTURE READ PORT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_ren <= 1'b0;
    end else begin
      cap_ren <= reading;
    end
  end

  always_ff @(posedge clk) begin
    if (reading) begin
      cap_raddr <= word;
    end
  end

  // PIPELINE TAGS
  // Stage k of the tags belongs to the read that is at the pins k cycles earlier.
  typedef struct packed {
    logic pass_start;
    logic pass_end;
    logic segment_first;
    logic segment_end;
    logic first_segment;
    logic last_pass;
  } tag_t;

  tag_t tag [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) begin
        tag[k] <= '0;
      end
    end else begin
      tag[0].pass_start <= issuing && word == 8'd0;
      tag[0].pass_end <= reading && word_is_last;
      tag[0].segment_first <= segment_word == 6'd0;
      tag[0].segment_end <= reading && segment_is_last;
      tag[0].first_segment <= first_segment;
      tag[0].last_pass <= last_pass;
      for (int k = 1; k < 8; k++) begin
        tag[k] <= tag[k - 1];
      end
    end
  end

  assign x1_load = tag[0].pass_start;
  assign x2_load = tag[1].pass_start;
  assign seeds_taken = tag[1].pass_start;
  assign seeds_restart = tag[1].last_pass;
  assign segment_first = tag[3].segment_first;
  assign segment_end = tag[4].segment_end;
  assign clip_check = tag[5].segment_end;
  assign estimate_valid = tag[5].segment_end && estimating;
  assign estimate_last = tag[5].pass_end;
  assign energy_first = tag[6].segment_end && tag[6].first_segment;
  assign energy_check = tag[7].segment_end && sweeping;
  assign pass_end = tag[7].pass_end && sweeping;
  assign last_pass_end = tag[7].last_pass;

  // SWEEP COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_count <= '0;
      sweep_cycles <= '0;
    end else if (sweep_start) begin
      pass_count <= '0;
      sweep_cycles <= '0;
    end else if (sweeping && issuing) begin
      sweep_cycles <= sweep_cycles + 1'b1;
      if (word == 8'd0) begin
        pass_count <= pass_count + 1'b1;
      end
    end
  end

  // LANE STATUS
  logic sweep_reported_seen;
  logic estimate_reported_seen;
  logic sweep_done;
  logic estimate_done;
  logic saturation;
  logic error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      sweeping <= 1'b0;
      estimating <= 1'b0;
      sweep_reported_seen <= 1'b0;
      estimate_reported_seen <= 1'b0;
      sweep_done <= 1'b0;
      estimate_done <= 1'b0;
      saturation <= 1'b0;
      error <= 1'b0;
    end else begin
      if (arm) begin
        armed <= 1'b0;
        sweep_done <= 1'b0;
        estimate_done <= 1'b0;
        saturation <= 1'b0;
        error <= 1'b0;
      end
      if (seeds_armed) begin
        armed <= 1'b1;
      end

      // A sweep or an estimate ends once the seed unit has refilled the buffer with the seeds of
      // pass 0, which can outlast the last pass energies when few IDs are left for the last pass.
      if (sweep_start) begin
        sweeping <= 1'b1;
        sweep_done <= 1'b0;
        sweep_reported_seen <= 1'b0;
      end
      if (sweep_reported) begin
        sweep_reported_seen <= 1'b1;
      end
      if (sweeping && sweep_reported_seen && !seeds_busy) begin
        sweeping <= 1'b0;
        sweep_done <= 1'b1;
      end

      if (estimate_start) begin
        estimating <= 1'b1;
        estimate_done <= 1'b0;
        estimate_reported_seen <= 1'b0;
      end
      if (estimate_reported) begin
        estimate_reported_seen <= 1'b1;
      end
      if (estimating && estimate_reported_seen && !seeds_busy) begin
        estimating <= 1'b0;
        estimate_done <= 1'b1;
      end

      if (saturation_event) begin
        saturation <= 1'b1;
      end
      if (command_error) begin
        error <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= {error, saturation, estimate_done, sweep_done, estimating, sweeping, armed, 1'b1};
    end
  end

  // CHECKS
  // The checks wait for the first reset, since a random start can hold the synchronized
  // reset high for its first cycles. Only assertions read the flag, so synthesis removes it.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) (sweep_start || estimate_start) |-> armed && !issuing);

endmodule
