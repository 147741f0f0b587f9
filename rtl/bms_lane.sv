// Lane partition: sweeps and estimates over the symbol held in one capture memory.
module bms_lane (
  input  logic        clk_core,
  input  logic        rst_n,
  output logic [7:0]  cap_raddr,
  output logic        cap_ren,
  input  logic [63:0] cap_rdata,
  input  logic        cfg_valid,
  input  logic [4:0]  cfg_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] cfg_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic        nrg_valid,
  output logic [4:0]  nrg_index,
  output logic [31:0] nrg_data,
  output logic        est_valid,
  output logic [31:0] est_data,
  output logic        est_last,
  output logic [7:0]  status,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]  scan_out
);

  localparam int HYPOTHESES = bms_pkg::HYPOTHESES;
  localparam int PASSES = bms_pkg::PASSES;
  localparam int QUARTERS = 4;
  localparam int PER_QUARTER = HYPOTHESES / QUARTERS;
  localparam int PASS_BITS = $clog2(PASSES + 1);
  localparam int CYCLE_BITS = $clog2(PASSES * 256 + 1);

  // Scan chains are stitched in layout.
  assign scan_out = '0;

  // BOUNDARY RESET REGISTER
  logic lane_rst_n;

  always_ff @(posedge clk_core) begin
    lane_rst_n <= rst_n;
  end

  // CONFIGURATION
  logic         arm;
  logic         sweep_start;
  logic         estimate_start;
  logic         command_error;
  logic [10:0]  sequence_a;
  logic [11:0]  m0;
  logic [5:0]   sweep_segment_last;
  logic [5:0]   estimate_segment_last;
  logic [4:0]   scale;
  logic [19:0]  round_bias;
  logic [24:15] clip_mask;
  logic [7:0]   word_last;
  logic [7:0]   pass_cycle_last;
  logic [9:0]   estimate_id;
  logic         armed;
  logic         sweeping;
  logic         estimating;

  bms_lane_regs u_regs (
    .clk                  (clk_core),
    .rst_n                (lane_rst_n),
    .scan_en              (scan_en),
    .cfg_valid            (cfg_valid),
    .cfg_addr             (cfg_addr),
    .cfg_data             (cfg_data[13:0]),
    .armed                (armed),
    .busy                 (sweeping || estimating),
    .arm                  (arm),
    .sweep_start          (sweep_start),
    .estimate_start       (estimate_start),
    .command_error        (command_error),
    .sequence_a           (sequence_a),
    .m0                   (m0),
    .sweep_segment_last   (sweep_segment_last),
    .estimate_segment_last(estimate_segment_last),
    .scale                (scale),
    .round_bias           (round_bias),
    .clip_mask            (clip_mask),
    .word_last            (word_last),
    .pass_cycle_last      (pass_cycle_last),
    .estimate_id          (estimate_id)
  );

  // SEQUENCER
  logic                  seeds_armed;
  logic                  seeds_busy;
  logic                  estimate_ready;
  logic                  seeds_taken;
  logic                  seeds_restart;
  logic                  x1_load;
  logic                  x2_load;
  logic                  segment_first;
  logic                  segment_end;
  logic                  clip_check;
  logic                  estimate_valid;
  logic                  estimate_last;
  logic                  energy_first;
  logic                  energy_check;
  logic                  pass_end;
  logic                  last_pass_end;
  logic                  saturation_event;
  logic                  sweep_reported;
  logic                  estimate_reported;
  logic [PASS_BITS-1:0]  pass_count;
  logic [CYCLE_BITS-1:0] sweep_cycles;

  bms_lane_ctrl u_ctrl (
    .clk                  (clk_core),
    .rst_n                (lane_rst_n),
    .arm                  (arm),
    .sweep_start          (sweep_start),
    .estimate_start       (estimate_start),
    .command_error        (command_error),
    .word_last            (word_last),
    .pass_cycle_last      (pass_cycle_last),
    .sweep_segment_last   (sweep_segment_last),
    .estimate_segment_last(estimate_segment_last),
    .seeds_armed          (seeds_armed),
    .seeds_busy           (seeds_busy),
    .estimate_ready       (estimate_ready),
    .seeds_taken          (seeds_taken),
    .seeds_restart        (seeds_restart),
    .cap_ren              (cap_ren),
    .cap_raddr            (cap_raddr),
    .x1_load              (x1_load),
    .x2_load              (x2_load),
    .segment_first        (segment_first),
    .segment_end          (segment_end),
    .clip_check           (clip_check),
    .estimate_valid       (estimate_valid),
    .estimate_last        (estimate_last),
    .energy_first         (energy_first),
    .energy_check         (energy_check),
    .pass_end             (pass_end),
    .last_pass_end        (last_pass_end),
    .saturation_event     (saturation_event),
    .sweep_reported       (sweep_reported),
    .estimate_reported    (estimate_reported),
    .pass_count           (pass_count),
    .sweep_cycles         (sweep_cycles),
    .armed                (armed),
    .sweeping             (sweeping),
    .estimating           (estimating),
    .status               (status)
  );

  // SEEDS
  logic [30:0]                  x1_start;
  logic [30:0]                  estimate_seed;
  logic [HYPOTHESES-1:0][30:0]  seed_buffer;

  bms_seed_unit u_seed_unit (
    .clk           (clk_core),
    .rst_n         (lane_rst_n),
    .scan_en       (scan_en),
    .arm           (arm),
    .sequence_a    (sequence_a),
    .m0            (m0),
    .estimate_start(estimate_start),
    .estimate_id   (estimate_id),
    .seeds_taken   (seeds_taken),
    .seeds_restart (seeds_restart),
    .seeds_armed   (seeds_armed),
    .busy          (seeds_busy),
    .estimate_ready(estimate_ready),
    .x1_start      (x1_start),
    .seed          (estimate_seed),
    .seed_buffer   (seed_buffer)
  );

  // DATAPATH CLOCK
  logic datapath_clk;

  bms_clock_gate u_datapath_gate (
    .clk        (clk_core),
    .enable     (sweeping || estimating),
    .test_enable(scan_en),
    .gclk       (datapath_clk)
  );

  // CAPTURE DATA
  logic [63:0]      capture_word;
  logic [1:0][16:0] word_sum;
  logic [1:0][16:0] word_diff;

  always_ff @(posedge datapath_clk) begin
    capture_word <= cap_rdata;
  end

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      word_sum[e] = {capture_word[32 * e + 15], capture_word[32 * e +: 16]}
                    + {capture_word[32 * e + 31], capture_word[32 * e + 16 +: 16]};
      word_diff[e] = {capture_word[32 * e + 15], capture_word[32 * e +: 16]}
                     - {capture_word[32 * e + 31], capture_word[32 * e + 16 +: 16]};
    end
  end

  // FAN-OUT REGISTERS
  logic [QUARTERS-1:0][1:0][16:0] quarter_sum;
  logic [QUARTERS-1:0][1:0][16:0] quarter_diff;
  logic [QUARTERS-1:0][3:0]       quarter_chips;

  always_ff @(posedge datapath_clk) begin
    for (int q = 0; q < QUARTERS; q++) begin
      quarter_sum[q] <= word_sum;
      quarter_diff[q] <= word_diff;
    end
  end

  bms_gold_x1 #(
    .QUARTERS(QUARTERS)
  ) u_gold_x1 (
    .clk        (datapath_clk),
    .load       (x1_load),
    .start_state(x1_start),
    .chips      (quarter_chips)
  );

  // CORRELATORS
  logic [HYPOTHESES:0][31:0]  energy_chain;
  logic [HYPOTHESES-1:0]      clipped;
  logic [HYPOTHESES-1:0]      energy_saturated;
  // verilator lint_off UNUSEDSIGNAL
  logic [HYPOTHESES-1:0][15:0] correlator_i;
  logic [HYPOTHESES-1:0][15:0] correlator_q;
  // verilator lint_on UNUSEDSIGNAL

  assign energy_chain[HYPOTHESES] = '0;

  for (genvar h = 0; h < HYPOTHESES; h++) begin : g_correlator
    localparam int QUARTER = h / PER_QUARTER;

    logic        correlator_clk;
    logic [30:0] x2_seed;

    // Only correlator 0 runs in an estimate, and it takes the estimate's own seed.
    if (h == 0) begin : g_first
      assign x2_seed = estimating ? estimate_seed : seed_buffer[0];
    end else begin : g_other
      assign x2_seed = seed_buffer[h];
    end

    bms_clock_gate u_clock_gate (
      .clk        (clk_core),
      .enable     (h == 0 ? sweeping || estimating : sweeping),
      .test_enable(scan_en),
      .gclk       (correlator_clk)
    );

    bms_correlator u_correlator (
      .clk             (correlator_clk),
      .x2_load         (x2_load),
      .x2_seed         (x2_seed),
      .x1_chips        (quarter_chips[QUARTER]),
      .re_sum          (quarter_sum[QUARTER]),
      .re_diff         (quarter_diff[QUARTER]),
      .segment_first   (segment_first),
      .segment_end     (segment_end),
      .scale           (scale),
      .round_bias      (round_bias),
      .clip_mask       (clip_mask),
      .energy_first    (energy_first),
      .pass_end        (pass_end),
      .energy_in       (energy_chain[h + 1]),
      .energy_out      (energy_chain[h]),
      .segment_i       (correlator_i[h]),
      .segment_q       (correlator_q[h]),
      .clipped         (clipped[h]),
      .energy_saturated(energy_saturated[h])
    );
  end

  // SATURATION
  // In an estimate the other correlators are stopped and their flags are stale.
  assign saturation_event = (clip_check && (estimating ? clipped[0] : |clipped))
                            || (energy_check && |energy_saturated);

  // OUTPUTS
  bms_lane_out u_out (
    .clk              (clk_core),
    .rst_n            (lane_rst_n),
    .pass_end         (pass_end),
    .last_pass_end    (last_pass_end),
    .energy           (energy_chain[0]),
    .pass_count       (pass_count),
    .sweep_cycles     (sweep_cycles),
    .estimate_valid   (estimate_valid),
    .estimate_last    (estimate_last),
    .estimate_i       (correlator_i[0]),
    .estimate_q       (correlator_q[0]),
    .nrg_valid        (nrg_valid),
    .nrg_index        (nrg_index),
    .nrg_data         (nrg_data),
    .est_valid        (est_valid),
    .est_data         (est_data),
    .est_last         (est_last),
    .sweep_reported   (sweep_reported),
    .estimate_reported(estimate_reported)
  );

endmodule
