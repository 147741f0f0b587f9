`timescale 1ns/1ps

module lane_h16_tb;

  localparam int HYPOTHESES = 16;
  localparam int IDS = 1024;
  localparam int PASSES = 64;
  localparam int MAX_CYCLES = 400000;
  localparam int REPORT_LIMIT = 12;

  localparam logic [4:0] CFG_COMMAND = 5'd0;
  localparam logic [4:0] CFG_SLOT_SYMBOL = 5'd1;
  localparam logic [4:0] CFG_M0 = 5'd2;
  localparam logic [4:0] CFG_SEGMENT = 5'd3;
  localparam logic [4:0] CFG_SCALE = 5'd4;
  localparam logic [4:0] CFG_RE_COUNT = 5'd5;
  localparam logic [4:0] CFG_EST_ID = 5'd6;

  localparam logic [31:0] ARM = 32'h1;
  localparam logic [31:0] START_SWEEP = 32'h2;
  localparam logic [31:0] START_ESTIMATE = 32'h4;

  localparam int READY = 0;
  localparam int ARMED = 1;
  localparam int SWEEPING = 2;
  localparam int ESTIMATING = 3;
  localparam int SWEEP_DONE = 4;
  localparam int ESTIMATE_DONE = 5;
  localparam int SATURATION = 6;
  localparam int COMMAND_ERROR = 7;

  // Amplitude of the REs that match one ID. With 24 words and a shift of 2 the matched sum
  // is 192,000, inside the band from 2^17 to 2^18 where only sum bit 17 differs from the sign,
  // while every other ID stays below 80,000.
  localparam int MATCHED_AMPLITUDE = 2000;
  localparam int MATCHED_RE_COUNT = 48;
  localparam int MATCHED_SCALE = 2;

  // DUT PORTS
  logic        clk_core = 1'b0;
  logic        rst_n = 1'b0;
  logic [7:0]  cap_raddr;
  logic        cap_ren;
  logic [63:0] cap_rdata;
  logic        cfg_valid = 1'b0;
  logic [4:0]  cfg_addr = '0;
  logic [31:0] cfg_data = '0;
  logic        nrg_valid;
  logic [4:0]  nrg_index;
  logic [31:0] nrg_data;
  logic        est_valid;
  logic [31:0] est_data;
  logic        est_last;
  logic [7:0]  status;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;

  bms_lane dut (.*);

  // CLOCK
  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8138;
  end

  always #(period_ns / 2.0) clk_core = ~clk_core;

  // CHECK COUNTERS
  int    failures = 0;
  int    cycle = 0;
  string test;

  always @(posedge clk_core) cycle <= cycle + 1;

  function automatic void fail(string message);
    failures++;
    if (failures <= REPORT_LIMIT) $display("BENCH ERROR %s: %s (cycle %0d)", test, message, cycle);
  endfunction

  always @(posedge clk_core) begin
    if (cycle == MAX_CYCLES) begin
      $display("BENCH FAIL %s: watchdog after %0d cycles", test, MAX_CYCLES);
      $finish;
    end
  end

  // CAPTURE MEMORY
  // Read data follows the address by one cycle and holds between reads, as the SRAM does.
  logic [63:0] capture [256];

  always_ff @(posedge clk_core) begin
    if (cap_ren) cap_rdata <= capture[cap_raddr];
  end

  // READ LOG
  int read_count = 0;
  int first_read = -1;
  int last_read = -1;
  int read_limit = 256;

  always @(posedge clk_core) begin
    if (rst_n && cap_ren) begin
      if (int'(cap_raddr) >= read_limit) fail($sformatf("read of word %0d beyond the last word %0d", cap_raddr, read_limit - 1));
      if (first_read < 0) first_read = cycle;
      last_read = cycle;
      read_count++;
    end
  end

  // OUTPUT LOG
  int          nrg_count = 0;
  logic [4:0]  nrg_index_log [1100];
  logic [31:0] nrg_data_log [1100];
  int          est_count = 0;
  logic [31:0] est_data_log [300];
  logic        est_last_log [300];

  always @(posedge clk_core) begin
    if (nrg_valid === 1'b1) begin
      if (nrg_count < 1100) begin
        nrg_index_log[nrg_count] = nrg_index;
        nrg_data_log[nrg_count] = nrg_data;
      end
      nrg_count++;
    end
    if (est_valid === 1'b1) begin
      if (est_count < 300) begin
        est_data_log[est_count] = est_data;
        est_last_log[est_count] = est_last;
      end
      est_count++;
    end
    if (est_last === 1'b1 && est_valid !== 1'b1) fail("est_last without est_valid");
  end

  task automatic clear_logs(int words);
    read_count = 0;
    first_read = -1;
    last_read = -1;
    read_limit = words;
    nrg_count = 0;
    est_count = 0;
  endtask

  // CONFIGURATION BUS
  typedef struct packed {
    int slot;
    int symbol;
    int m0;
    int det_segment;
    int est_segment;
    int scale;
    int re_count;
    int estimate_id;
  } lane_config_t;

  localparam lane_config_t RESET_CONFIG = '{slot: 0, symbol: 0, m0: 0, det_segment: 6, est_segment: 1,
                                           scale: 0, re_count: 512, estimate_id: 0};

  lane_config_t shadow = RESET_CONFIG;
  lane_config_t working = RESET_CONFIG;
  logic [31:0]  noise = 32'h9E37_79B9;

  function automatic logic [31:0] next_noise(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // Between writes the address and data pins carry noise, which no field may take.
  task automatic cfg_write(logic [4:0] addr, logic [31:0] data);
    @(posedge clk_core);
    cfg_valid <= 1'b1;
    cfg_addr <= addr;
    cfg_data <= data;
    @(posedge clk_core);
    noise = next_noise(noise);
    cfg_valid <= 1'b0;
    cfg_addr <= noise[4:0];
    cfg_data <= noise;
    case (addr)
      CFG_SLOT_SYMBOL: begin
        shadow.slot = int'(data[6:0]);
        shadow.symbol = int'(data[11:8]);
      end
      CFG_M0: shadow.m0 = int'(data[11:0]);
      CFG_SEGMENT: begin
        shadow.det_segment = int'(data[5:0]);
        shadow.est_segment = int'(data[13:8]);
      end
      CFG_SCALE: shadow.scale = int'(data[4:0]);
      CFG_RE_COUNT: shadow.re_count = int'(data[9:0]);
      CFG_EST_ID: shadow.estimate_id = int'(data[9:0]);
      default: ;
    endcase
  endtask

  task automatic configure(lane_config_t config_value);
    cfg_write(CFG_SLOT_SYMBOL, 32'(config_value.slot) | (32'(config_value.symbol) << 8));
    cfg_write(CFG_M0, 32'(config_value.m0));
    cfg_write(CFG_SEGMENT, 32'(config_value.det_segment) | (32'(config_value.est_segment) << 8));
    cfg_write(CFG_SCALE, 32'(config_value.scale));
    cfg_write(CFG_RE_COUNT, 32'(config_value.re_count));
    cfg_write(CFG_EST_ID, 32'(config_value.estimate_id));
  endtask

  // STATUS WAITS
  task automatic wait_status(int bit_index, logic value, int limit, string what);
    int waited = 0;
    while (status[bit_index] !== value) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: status[%0d] not %0b within %0d cycles (status %02h)", what, bit_index, value, limit, status));
        return;
      end
    end
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic reset_lane(int cycles);
    @(posedge clk_core);
    rst_n <= 1'b0;
    idle(cycles);
    rst_n <= 1'b1;
    idle(3);
    shadow = RESET_CONFIG;
    working = RESET_CONFIG;
  endtask

  // Arming takes about N / 4 + H + 16 cycles, so the wait allows for the largest m0.
  task automatic arm_lane();
    cfg_write(CFG_COMMAND, ARM);
    working = shadow;
    wait_status(ARMED, 1'b0, 8, "arm");
    wait_status(ARMED, 1'b1, 1100 + shadow.m0 / 2, "arm");
    if (status[COMMAND_ERROR] !== 1'b0 || status[SATURATION] !== 1'b0 || status[SWEEP_DONE] !== 1'b0
        || status[ESTIMATE_DONE] !== 1'b0) begin
      fail($sformatf("sticky bits not cleared by the arm (status %02h)", status));
    end
  endtask

  // REFERENCE MODEL
  logic [30:0] x1_first;
  logic [30:0] jump_column [31];
  int          jump_m0 = -1;
  bit          chip [1024];

  longint unsigned expected_energy [IDS];
  bit              expected_clip_i [IDS];
  bit              expected_clip_q [IDS];
  bit              expected_saturation;
  int              expected_estimates;
  logic [31:0]     expected_estimate [256];

  function automatic logic [30:0] x1_step(logic [30:0] state);
    return {state[3] ^ state[0], state[30:1]};
  endfunction

  function automatic logic [30:0] x2_step(logic [30:0] state);
    return {state[3] ^ state[2] ^ state[1] ^ state[0], state[30:1]};
  endfunction

  function automatic int word_count(int re_count);
    return re_count == 0 ? 1 : (re_count + 1) / 2;
  endfunction

  function automatic int read_segment(int length);
    return length == 0 ? 1 : length;
  endfunction

  function automatic int sweep_cycles(int words);
    return (PASSES - 1) * (words > HYPOTHESES + 8 ? words : HYPOTHESES + 8) + words;
  endfunction

  task automatic prepare_jump(int m0);
    int steps = 1600 + 2 * m0;
    if (m0 == jump_m0) return;
    jump_m0 = m0;
    x1_first = 31'd1;
    for (int k = 0; k < steps; k++) x1_first = x1_step(x1_first);
    for (int b = 0; b < 31; b++) begin
      logic [30:0] state = 31'd1 << b;
      for (int k = 0; k < steps; k++) state = x2_step(state);
      jump_column[b] = state;
    end
  endtask

  function automatic logic [30:0] c_init(int id, lane_config_t config_value);
    longint a = 14 * config_value.slot + config_value.symbol + 1;
    return 31'(((a * (2 * id + 1)) << 10) + id);
  endfunction

  task automatic make_chips(int id, lane_config_t config_value, int count);
    logic [30:0] seed = c_init(id, config_value);
    logic [30:0] x1;
    logic [30:0] x2 = '0;
    prepare_jump(config_value.m0);
    x1 = x1_first;
    for (int b = 0; b < 31; b++) if (seed[b]) x2 ^= jump_column[b];
    for (int k = 0; k < count; k++) begin
      chip[k] = x1[0] ^ x2[0];
      x1 = x1_step(x1);
      x2 = x2_step(x2);
    end
  endtask

  function automatic longint re_part(int re, int part);
    logic [63:0] word = capture[re / 2];
    return longint'($signed(word[32 * (re % 2) + 16 * part +: 16]));
  endfunction

  function automatic longint scale_sum(longint sum, int scale, output bit clipped);
    longint y = scale == 0 ? sum : (sum + (longint'(1) << (scale - 1))) >>> scale;
    clipped = y > 32767 || y < -32768;
    return y > 32767 ? 32767 : y < -32768 ? -32768 : y;
  endfunction

  // Segment outputs of one ID over the held words, as (yI, yQ) pairs.
  longint y_i [256];
  longint y_q [256];

  task automatic correlate(int id, lane_config_t config_value, int segment, output int outputs,
                           output bit clip_i, output bit clip_q);
    int words = word_count(config_value.re_count);
    int scale = config_value.scale > 20 ? 20 : config_value.scale;
    longint sum_i = 0;
    longint sum_q = 0;
    bit clipped;
    make_chips(id, config_value, 4 * words);
    outputs = 0;
    clip_i = 0;
    clip_q = 0;
    for (int w = 0; w < words; w++) begin
      for (int e = 0; e < 2; e++) begin
        int re = 2 * w + e;
        longint s0 = chip[2 * re] ? -1 : 1;
        longint s1 = chip[2 * re + 1] ? -1 : 1;
        longint i = re_part(re, 0);
        longint q = re_part(re, 1);
        sum_i += s0 * i + s1 * q;
        sum_q += s0 * q - s1 * i;
      end
      if (w % segment == segment - 1 || w == words - 1) begin
        y_i[outputs] = scale_sum(sum_i, scale, clipped);
        clip_i |= clipped;
        y_q[outputs] = scale_sum(sum_q, scale, clipped);
        clip_q |= clipped;
        outputs++;
        sum_i = 0;
        sum_q = 0;
      end
    end
  endtask

  task automatic model_sweep(lane_config_t config_value);
    int outputs;
    expected_saturation = 0;
    for (int id = 0; id < IDS; id++) begin
      longint unsigned energy = 0;
      correlate(id, config_value, read_segment(config_value.det_segment), outputs,
                expected_clip_i[id], expected_clip_q[id]);
      for (int s = 0; s < outputs; s++) energy += longint'(y_i[s] * y_i[s] + y_q[s] * y_q[s]);
      if (energy > 64'hFFFF_FFFF) begin
        energy = 64'hFFFF_FFFF;
        expected_saturation = 1;
      end
      expected_energy[id] = energy;
      expected_saturation |= expected_clip_i[id] | expected_clip_q[id];
    end
  endtask

  task automatic model_estimate(lane_config_t config_value);
    bit clip_i;
    bit clip_q;
    correlate(config_value.estimate_id, config_value, read_segment(config_value.est_segment),
              expected_estimates, clip_i, clip_q);
    for (int s = 0; s < expected_estimates; s++) expected_estimate[s] = {16'(y_q[s]), 16'(y_i[s])};
    expected_saturation = clip_i | clip_q;
  endtask

  // CAPTURE CONTENTS
  // An odd RE count leaves the upper half of the last word at zero, as the capture writes it.
  task automatic fill_random(int re_count, int amplitude, logic [31:0] seed);
    logic [31:0] value = seed;
    for (int w = 0; w < 256; w++) begin
      logic [63:0] word;
      for (int p = 0; p < 4; p++) begin
        value = next_noise(value);
        word[16 * p +: 16] = 16'(int'(value % (2 * amplitude + 1)) - amplitude);
      end
      if (re_count % 2 == 1 && w == re_count / 2) word[63:32] = '0;
      capture[w] = word;
    end
  endtask

  // A matched capture holds the QPSK symbols of one ID, turned so that after descrambling
  // all its energy lands in I or in Q alone.
  task automatic fill_matched(int id, lane_config_t config_value, bit in_q, int amplitude);
    int words = word_count(config_value.re_count);
    make_chips(id, config_value, 4 * words);
    for (int w = 0; w < 256; w++) capture[w] = '0;
    for (int re = 0; re < 2 * words; re++) begin
      int s0 = chip[2 * re] ? -amplitude : amplitude;
      int s1 = chip[2 * re + 1] ? -amplitude : amplitude;
      capture[re / 2][32 * (re % 2) +: 32] = in_q ? {16'(s0), 16'(-s1)} : {16'(s1), 16'(s0)};
    end
  endtask

  // SWEEP
  task automatic check_sweep_outputs(string what);
    int words = word_count(working.re_count);
    int errors = 0;
    if (nrg_count != IDS + 2) begin
      fail($sformatf("%s: %0d pass energy words, expected %0d", what, nrg_count, IDS + 2));
      return;
    end
    for (int id = 0; id < IDS; id++) begin
      if (nrg_index_log[id] !== 5'(id % HYPOTHESES)) begin
        if (errors++ < 4) fail($sformatf("%s: word %0d has index %0d, expected %0d", what, id, nrg_index_log[id], id % HYPOTHESES));
      end else if (nrg_data_log[id] !== 32'(expected_energy[id])) begin
        if (errors++ < 4) fail($sformatf("%s: ID %0d energy %0d, expected %0d", what, id, nrg_data_log[id], expected_energy[id]));
      end
    end
    if (errors > 4) fail($sformatf("%s: %0d pass energies wrong in all", what, errors));
    if (nrg_index_log[IDS] !== 5'd30 || nrg_data_log[IDS] !== 32'(PASSES)) begin
      fail($sformatf("%s: pass count word %0d:%0d, expected 30:%0d", what, nrg_index_log[IDS], nrg_data_log[IDS], PASSES));
    end
    if (nrg_index_log[IDS + 1] !== 5'd31 || nrg_data_log[IDS + 1] !== 32'(sweep_cycles(words))) begin
      fail($sformatf("%s: sweep cycles word %0d:%0d, expected 31:%0d", what, nrg_index_log[IDS + 1], nrg_data_log[IDS + 1], sweep_cycles(words)));
    end
    if (read_count != PASSES * words) fail($sformatf("%s: %0d capture reads, expected %0d", what, read_count, PASSES * words));
    if (last_read - first_read + 1 != sweep_cycles(words)) begin
      fail($sformatf("%s: reads span %0d cycles, expected %0d", what, last_read - first_read + 1, sweep_cycles(words)));
    end
    if (est_count != 0) fail($sformatf("%s: %0d estimates in a sweep", what, est_count));
  endtask

  task automatic run_sweep(string what);
    int words = word_count(working.re_count);
    model_sweep(working);
    clear_logs(words);
    cfg_write(CFG_COMMAND, START_SWEEP);
    wait_status(SWEEPING, 1'b1, 24, what);
    wait_status(SWEEP_DONE, 1'b1, sweep_cycles(words) + 200, what);
    if (status[SWEEPING] !== 1'b0 || status[ARMED] !== 1'b1 || status[READY] !== 1'b1) begin
      fail($sformatf("%s: status %02h after the sweep", what, status));
    end
    if (status[SATURATION] !== expected_saturation) begin
      fail($sformatf("%s: saturation %b, expected %b", what, status[SATURATION], expected_saturation));
    end
    idle(4);
    check_sweep_outputs(what);
  endtask

  // ESTIMATE
  task automatic run_estimate(string what);
    int words = word_count(working.re_count);
    model_estimate(working);
    clear_logs(words);
    cfg_write(CFG_COMMAND, START_ESTIMATE);
    wait_status(ESTIMATING, 1'b1, 24, what);
    wait_status(ESTIMATE_DONE, 1'b1, words + 400, what);
    idle(4);
    if (status[ESTIMATING] !== 1'b0 || status[ARMED] !== 1'b1) fail($sformatf("%s: status %02h after the estimate", what, status));
    if (status[SATURATION] !== expected_saturation) begin
      fail($sformatf("%s: saturation %b, expected %b", what, status[SATURATION], expected_saturation));
    end
    if (est_count != expected_estimates) begin
      fail($sformatf("%s: %0d estimates, expected %0d", what, est_count, expected_estimates));
      return;
    end
    for (int s = 0; s < est_count; s++) begin
      if (est_data_log[s] !== expected_estimate[s]) fail($sformatf("%s: estimate %0d is %08h, expected %08h", what, s, est_data_log[s], expected_estimate[s]));
      if (est_last_log[s] !== (s == est_count - 1)) fail($sformatf("%s: est_last %b on estimate %0d", what, est_last_log[s], s));
    end
    if (read_count != words) fail($sformatf("%s: %0d capture reads, expected %0d", what, read_count, words));
    if (nrg_count != 0) fail($sformatf("%s: %0d pass energy words in an estimate", what, nrg_count));
  endtask

  // QUIET LANE
  task automatic expect_quiet(int cycles, string what);
    repeat (cycles) begin
      @(posedge clk_core);
      if (status !== 8'h01) begin
        fail($sformatf("%s: status %02h, expected 01", what, status));
        return;
      end
      if (nrg_valid !== 1'b0 || est_valid !== 1'b0 || cap_ren !== 1'b0) begin
        fail($sformatf("%s: lane active (nrg_valid %b, est_valid %b, cap_ren %b)", what, nrg_valid, est_valid, cap_ren));
        return;
      end
    end
  endtask

  // TESTS
  // Every field is written between writes to the others, with noise on the pins in between,
  // and changed again after the arm, which must not reach the sweep of that arm.
  task automatic test_fields();
    lane_config_t first = '{slot: 77, symbol: 9, m0: 842, det_segment: 5, est_segment: 7,
                           scale: 3, re_count: 37, estimate_id: 613};
    lane_config_t second = '{slot: 3, symbol: 13, m0: 1205, det_segment: 0, est_segment: 0,
                            scale: 0, re_count: 70, estimate_id: 21};
    lane_config_t third = '{slot: 119, symbol: 0, m0: 4, det_segment: 63, est_segment: 2,
                           scale: 16, re_count: 0, estimate_id: 1023};

    cfg_write(CFG_SLOT_SYMBOL, 32'h0000_4D09);
    cfg_write(CFG_M0, 32'h0000_0A5A);
    cfg_write(CFG_SLOT_SYMBOL, 32'(first.slot) | (32'(first.symbol) << 8));
    cfg_write(CFG_SEGMENT, 32'(first.det_segment) | (32'(first.est_segment) << 8));
    cfg_write(CFG_M0, 32'(first.m0));
    cfg_write(CFG_SCALE, 32'(first.scale));
    cfg_write(CFG_RE_COUNT, 32'(first.re_count));
    cfg_write(CFG_EST_ID, 32'(first.estimate_id));
    idle(5);
    if (shadow != first) fail("bench shadow differs from the first configuration");

    fill_random(first.re_count, 3000, 32'h1234_5678);
    arm_lane();
    configure(second);
    run_sweep("first sweep");

    // refused arm in a sweep
    fill_random(second.re_count, 400, 32'hCAFE_F00D);
    arm_lane();
    configure(third);
    model_sweep(working);
    clear_logs(word_count(working.re_count));
    cfg_write(CFG_COMMAND, START_SWEEP);
    idle(100);
    cfg_write(CFG_COMMAND, ARM);
    wait_status(COMMAND_ERROR, 1'b1, 8, "refused arm");
    wait_status(SWEEP_DONE, 1'b1, sweep_cycles(word_count(working.re_count)) + 200, "second sweep");
    if (status[SATURATION] !== expected_saturation) fail("second sweep: saturation flag");
    idle(4);
    check_sweep_outputs("second sweep");

    fill_random(0, 32767, 32'h0BAD_BEEF);
    arm_lane();
    run_sweep("third sweep");
  endtask

  // One sweep for each correlator and each of I and Q, in which exactly one segment clips:
  // that of the matched ID, in the matched part alone.
  task automatic test_clip(bit in_q);
    for (int h = 0; h < HYPOTHESES; h++) begin
      lane_config_t config_value = '{slot: 5 + 7 * h, symbol: h % 14, m0: 2 * h + int'(in_q),
                                    det_segment: 32, est_segment: 1, scale: MATCHED_SCALE,
                                    re_count: MATCHED_RE_COUNT, estimate_id: 0};
      int id = HYPOTHESES * ((11 * h + 29 * int'(in_q) + 3) % PASSES) + h;
      string what = $sformatf("%s clip of correlator %0d (ID %0d)", in_q ? "Q" : "I", h, id);

      configure(config_value);
      arm_lane();
      fill_matched(id, working, in_q, MATCHED_AMPLITUDE);
      run_sweep(what);
      for (int n = 0; n < IDS; n++) begin
        if (expected_clip_i[n] != (n == id && !in_q) || expected_clip_q[n] != (n == id && in_q)) begin
          fail($sformatf("%s: the matched capture also clips ID %0d", what, n));
          break;
        end
      end
    end
  endtask

  // Resets: one in the cycle that an estimate command is accepted, one in a sweep, and the
  // field values that follow a reset.
  task automatic test_reset();
    lane_config_t config_value = '{slot: 11, symbol: 4, m0: 9, det_segment: 4, est_segment: 3,
                                  scale: 2, re_count: 40, estimate_id: 700};

    configure(config_value);
    fill_random(config_value.re_count, 6000, 32'h5EED_0001);
    arm_lane();
    run_estimate("estimate");

    // The reset is one cycle long and meets the command at the lane pins.
    @(posedge clk_core);
    cfg_valid <= 1'b1;
    cfg_addr <= CFG_COMMAND;
    cfg_data <= START_ESTIMATE;
    rst_n <= 1'b0;
    @(posedge clk_core);
    cfg_valid <= 1'b0;
    cfg_data <= '0;
    rst_n <= 1'b1;
    shadow = RESET_CONFIG;
    working = RESET_CONFIG;
    idle(3);
    expect_quiet(400, "estimate command in reset");

    cfg_write(CFG_RE_COUNT, 32'd10);
    fill_random(10, 3000, 32'h5EED_0002);
    arm_lane();
    cfg_write(CFG_COMMAND, START_SWEEP);
    wait_status(SWEEPING, 1'b1, 24, "sweep before reset");
    idle(600);
    reset_lane(3);
    expect_quiet(400, "reset in a sweep");

    cfg_write(CFG_RE_COUNT, 32'd10);
    arm_lane();
    run_sweep("sweep with reset values");
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test)) test = "fields";
    reset_lane(4);
    if (status !== 8'h01) fail($sformatf("status %02h after reset, expected 01", status));

    case (test)
      "fields": test_fields();
      "clip_i": test_clip(1'b0);
      "clip_q": test_clip(1'b1);
      "reset": test_reset();
      default: fail("unknown test");
    endcase

    idle(10);
    if (failures == 0) begin
      $display("%s: %0d cycles", test, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test, failures);
    end
    $finish;
  end

endmodule
