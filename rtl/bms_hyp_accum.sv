// Hypothesis buffer of one carrier, accumulating the pass energies of its two lanes.
module bms_hyp_accum
  import bms_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // pass energies of lanes 2C and 2C + 1
  input  logic [1:0]       nrg_valid,
  input  logic [1:0][4:0]  nrg_index,
  input  logic [1:0][31:0] nrg_data,
  input  logic [1:0]       sweep_start,

  // carrier commands
  input  logic             clear,
  input  logic             sticky_clear,

  // peak scan reads, data two cycles after the request and held until the next read
  input  logic             scan_req,
  input  logic [7:0]       scan_addr,
  output logic [127:0]     scan_rdata,
  output logic             scan_rvalid,

  // status
  output logic             clearing,
  output logic             saturated,
  output logic             overflow,
  output logic [1:0][31:0] sweep_passes,
  output logic [1:0][31:0] sweep_cycles,
  output logic             busy                            // buffer port taken by accumulation or clear
);

  // LANE INTAKE
  logic [1:0]             metric_valid;
  logic [1:0][10:0]       id_count;
  logic [1:0]             word_push;
  logic [1:0]             passes_load;
  logic [1:0]             cycles_load;

  // HELD WORDS
  // Each lane holds one complete word besides its three staged energies, and the read of a word
  // frees its entry. A lane completes a word at most every fourth cycle and a read can start on
  // every second edge. A new word waits for at most one write edge and one word of the other
  // lane, so it is read by the fourth edge after it completes, the first edge at which the same
  // lane can load its next word.
  logic [1:0][127:0]      held_data;
  logic [1:0][7:0]        held_addr;
  logic [1:0]             held;                            // word not yet read
  logic [1:0]             held_load;
  logic [1:0]             taken;

  // READ-MODIFY-WRITE
  logic                   read_slot;
  logic                   issue;
  logic                   issue_lane;
  logic                   fetched;                         // read data on the macro output
  logic                   adding;
  logic                   writing;
  logic                   forward;
  logic [7:0]             fetch_addr;
  logic [7:0]             write_addr;
  logic [127:0]           addend;
  logic [127:0]           word;                            // read data, then its sum
  logic [127:0]           sum_word;
  logic [3:0]             sum_clipped;
  logic                   addend_gclk;
  logic                   word_gclk;

  // PEAK SCAN
  logic                   scan_read;
  logic [7:0]             scan_read_addr;

  // CLEAR
  logic                   clear_wait;
  logic                   zeroing;
  logic                   zero_start;
  logic [7:0]             zero_addr;
  logic                   drained;

  // SRAM PORT
  logic                   sram_ce;
  logic                   sram_we;
  logic [7:0]             sram_addr;
  logic [127:0]           sram_wdata;
  logic [127:0]           sram_rdata;

  // The checks wait for the first reset, since a random start can hold the synchronized
  // reset high for its first cycles. Only assertions read the flag, so synthesis removes it.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic staged_gclk;
    logic held_gclk;
    logic passes_gclk;
    logic cycles_gclk;
    logic [2:0][31:0] staged_energies;                     // oldest pass energy in [0]
    logic [127:0] held_word;
    logic [7:0] held_word_addr;
    logic [31:0] passes_value;
    logic [31:0] cycles_value;

    // ID counter
    assign passes_load[lane] = nrg_valid[lane] && nrg_index[lane] == NRG_INDEX_PASSES;
    assign cycles_load[lane] = nrg_valid[lane] && nrg_index[lane] == NRG_INDEX_CYCLES;
    assign metric_valid[lane] = nrg_valid[lane] && !passes_load[lane] && !cycles_load[lane]
                                && !id_count[lane][10];
    assign word_push[lane] = metric_valid[lane] && id_count[lane][1:0] == 2'd3;

    always_ff @(posedge clk) begin
      if (!rst_n || sweep_start[lane]) begin
        id_count[lane] <= '0;
      end else if (metric_valid[lane]) begin
        id_count[lane] <= id_count[lane] + 11'd1;
      end
    end

    // staged pass energies
    bms_clock_gate u_staged_gate (
      .clk(clk),
      .enable(metric_valid[lane]),
      .test_enable(scan_en),
      .gclk(staged_gclk)
    );

    always_ff @(posedge staged_gclk) begin
      staged_energies <= {nrg_data[lane], staged_energies[2], staged_energies[1]};
    end

    // held word
    assign taken[lane] = issue && issue_lane == lane;
    assign held_load[lane] = word_push[lane] && (!held[lane] || taken[lane]);

    bms_clock_gate u_held_gate (
      .clk(clk),
      .enable(held_load[lane]),
      .test_enable(scan_en),
      .gclk(held_gclk)
    );

    always_ff @(posedge held_gclk) begin
      held_word <= {nrg_data[lane], staged_energies};
      held_word_addr <= id_count[lane][9:2];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held[lane] <= 1'b0;
      end else if (held_load[lane]) begin
        held[lane] <= 1'b1;
      end else if (taken[lane]) begin
        held[lane] <= 1'b0;
      end
    end

    assign held_data[lane] = held_word;
    assign held_addr[lane] = held_word_addr;

    // sweep counters from the lane
    bms_clock_gate u_passes_gate (
      .clk(clk),
      .enable(passes_load[lane] || !rst_n),
      .test_enable(scan_en),
      .gclk(passes_gclk)
    );

    bms_clock_gate u_cycles_gate (
      .clk(clk),
      .enable(cycles_load[lane] || !rst_n),
      .test_enable(scan_en),
      .gclk(cycles_gclk)
    );

    always_ff @(posedge passes_gclk) begin
      if (!rst_n) begin
        passes_value <= '0;
      end else begin
        passes_value <= nrg_data[lane];
      end
    end

    always_ff @(posedge cycles_gclk) begin
      if (!rst_n) begin
        cycles_value <= '0;
      end else begin
        cycles_value <= nrg_data[lane];
      end
    end

    assign sweep_passes[lane] = passes_value;
    assign sweep_cycles[lane] = cycles_value;

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(word_push[lane] && !held_load[lane]));

    // The lane sends no ID above 1,023, so a wrapped counter would alias IDs 0 onwards.
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
                     !(nrg_valid[lane] && !passes_load[lane] && !cycles_load[lane] && id_count[lane][10]));
  end

  // ISSUE
  // A word is read at the end of a read_slot cycle, registered at the next edge, summed at the
  // one after and written at the third, so reads and writes take alternate edges. The macro
  // output and the adder are kept in separate cycles because together they miss the clock at
  // the slow corner.
  assign issue = read_slot && !zeroing && held != 0;
  assign issue_lane = !held[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot <= 1'b1;
      fetched <= 1'b0;
      adding <= 1'b0;
      writing <= 1'b0;
    end else begin
      read_slot <= !read_slot;
      fetched <= issue;
      adding <= fetched;
      writing <= adding;
    end
  end

  // addend and address
  bms_clock_gate u_addend_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(scan_en),
    .gclk(addend_gclk)
  );

  always_ff @(posedge addend_gclk) begin
    addend <= held_data[issue_lane];
    fetch_addr <= held_addr[issue_lane];
  end

  always_ff @(posedge clk) begin
    if (adding) begin
      write_addr <= fetch_addr;
    end
  end

  // READ DATA AND SUM
  // A read two edges after the previous one comes before that word is written back. When both
  // address the same word, the register keeps the previous sum instead of the stale read data.
  // The register is also zeroed ahead of a clear, so the write data needs no gating.
  assign forward = writing && write_addr == fetch_addr;

  bms_clock_gate u_word_gate (
    .clk(clk),
    .enable((fetched && !forward) || adding || zero_start),
    .test_enable(scan_en),
    .gclk(word_gclk)
  );

  always_ff @(posedge word_gclk) begin
    if (zero_start) begin
      word <= '0;
    end else if (adding) begin
      word <= sum_word;
    end else begin
      word <= sram_rdata;
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_metric
    logic [32:0] total;

    assign total = {1'b0, word[32*j +: 32]} + {1'b0, addend[32*j +: 32]};
    assign sum_word[32*j +: 32] = total[32] ? 32'hFFFF_FFFF : total[31:0];
    assign sum_clipped[j] = total[32];
  end

  // PEAK SCAN
  // The request is delayed by a cycle and the data taken straight from the macro, which
  // holds its output until the next access, so no data register is needed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_read <= 1'b0;
      scan_rvalid <= 1'b0;
    end else begin
      scan_read <= scan_req;
      scan_rvalid <= scan_read;
    end
  end

  always_ff @(posedge clk) begin
    scan_read_addr <= scan_addr;
  end

  assign scan_rdata = sram_rdata;

  // STICKY FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n || sticky_clear) begin
      saturated <= 1'b0;
      overflow <= 1'b0;
    end else begin
      if (adding && sum_clipped != 0) begin
        saturated <= 1'b1;
      end
      if ((word_push & ~held_load) != 0) begin
        overflow <= 1'b1;
      end
    end
  end

  // CLEAR
  assign drained = held == 0 && !fetched && !adding && !writing;
  assign zero_start = clear_wait && drained;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_wait <= 1'b0;
      zeroing <= 1'b0;
      zero_addr <= '0;
    end else begin
      if (clear && !zeroing) begin
        clear_wait <= 1'b1;
      end else if (zero_start) begin
        clear_wait <= 1'b0;
      end

      if (zero_start) begin
        zeroing <= 1'b1;
      end else if (zero_addr == 8'hFF) begin
        zeroing <= 1'b0;
      end

      if (zeroing) begin
        zero_addr <= zero_addr + 8'd1;
      end
    end
  end

  assign clearing = clear_wait || zeroing;
  assign busy = clearing || !drained || id_count[0][1:0] != 0 || id_count[1][1:0] != 0;

  // SRAM PORT
  assign sram_ce = zeroing || writing || issue || scan_read;
  assign sram_we = zeroing || writing;
  // The read address is the default choice, which keeps the request logic off the address pins.
  assign sram_addr = zeroing ? zero_addr
                   : scan_read ? scan_read_addr
                   : writing ? write_addr
                   : held_addr[issue_lane];
  assign sram_wdata = word;

  bms_sram_256x128 u_hyp_sram (
    .clk(clk),
    .ce(sram_ce),
    .we(sram_we),
    .addr(sram_addr),
    .wdata(sram_wdata),
    .rdata(sram_rdata)
  );

  // The peak detector waits for busy to fall, so a scan read never meets accumulation.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(scan_req && busy));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(scan_read && (writing || issue || zeroing)));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(writing && (issue || zeroing)));

endmodule
