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

  localparam int QUEUE_DEPTH = 8;

  // LANE INTAKE
  logic [1:0]             metric_valid;
  logic [1:0][10:0]       id_count;
  logic [1:0][2:0][31:0]  staged;                          // oldest pass energy in [0]
  logic [1:0]             word_push;
  logic [1:0][127:0]      push_data;
  logic [1:0]             passes_load;
  logic [1:0]             cycles_load;

  // LANE QUEUES
  logic [1:0][QUEUE_DEPTH-1:0][127:0] queue_data;
  logic [1:0][QUEUE_DEPTH-1:0][7:0]   queue_addr;
  logic [1:0][2:0]        write_pointer;
  logic [1:0][2:0]        read_pointer;
  logic [1:0][3:0]        queue_count;
  logic [1:0]             queue_full;
  logic [1:0]             queue_pop;

  // READ-MODIFY-WRITE PIPELINE
  logic                   read_phase;
  logic                   issue;
  logic                   issue_lane;
  logic [127:0]           head_data;
  logic [7:0]             head_addr;
  logic                   read_valid;
  logic                   add_valid;
  logic                   write_valid;
  logic [127:0]           addend;
  logic [7:0]             addend_addr;
  logic                   read_done;
  logic                   scan_read;
  logic [127:0]           read_word;
  logic [127:0]           base_word;
  logic [127:0]           sum_word;
  logic [3:0]             sum_clipped;
  logic [127:0]           written_word;
  logic [7:0]             written_addr;
  logic                   written_known;

  // CLEAR
  logic                   clear_wait;
  logic                   zeroing;
  logic [7:0]             zero_addr;
  logic                   drained;

  // SRAM PORT
  logic                   sram_ce;
  logic                   sram_we;
  logic [7:0]             sram_addr;
  logic [127:0]           sram_wdata;
  logic [127:0]           sram_rdata;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic staged_gclk;
    logic passes_gclk;
    logic cycles_gclk;
    logic [2:0][31:0] staged_energies;
    logic [31:0] passes_value;
    logic [31:0] cycles_value;

    // ID counter and word staging
    assign passes_load[lane] = nrg_valid[lane] && nrg_index[lane] == NRG_INDEX_PASSES;
    assign cycles_load[lane] = nrg_valid[lane] && nrg_index[lane] == NRG_INDEX_CYCLES;
    assign metric_valid[lane] = nrg_valid[lane] && !passes_load[lane] && !cycles_load[lane]
                                && !id_count[lane][10];
    assign word_push[lane] = metric_valid[lane] && id_count[lane][1:0] == 2'd3;
    assign push_data[lane] = {nrg_data[lane], staged[lane][2], staged[lane][1], staged[lane][0]};

    always_ff @(posedge clk) begin
      if (!rst_n || sweep_start[lane]) begin
        id_count[lane] <= '0;
      end else if (metric_valid[lane]) begin
        id_count[lane] <= id_count[lane] + 11'd1;
      end
    end

    bms_clock_gate u_staged_gate (
      .clk(clk),
      .enable(metric_valid[lane]),
      .test_enable(scan_en),
      .gclk(staged_gclk)
    );

    always_ff @(posedge staged_gclk) begin
      staged_energies <= {nrg_data[lane], staged_energies[2], staged_energies[1]};
    end

    assign staged[lane] = staged_energies;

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

    // queue of staged words
    assign queue_full[lane] = queue_count[lane][3];

    for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
      logic entry_gclk;
      logic [127:0] entry_data;
      logic [7:0] entry_addr;

      bms_clock_gate u_entry_gate (
        .clk(clk),
        .enable(word_push[lane] && !queue_full[lane] && write_pointer[lane] == entry),
        .test_enable(scan_en),
        .gclk(entry_gclk)
      );

      always_ff @(posedge entry_gclk) begin
        entry_data <= push_data[lane];
        entry_addr <= id_count[lane][9:2];
      end

      assign queue_data[lane][entry] = entry_data;
      assign queue_addr[lane][entry] = entry_addr;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer[lane] <= '0;
        read_pointer[lane] <= '0;
        queue_count[lane] <= '0;
      end else begin
        if (word_push[lane] && !queue_full[lane]) begin
          write_pointer[lane] <= write_pointer[lane] + 3'd1;
        end
        if (queue_pop[lane]) begin
          read_pointer[lane] <= read_pointer[lane] + 3'd1;
        end
        queue_count[lane] <= queue_count[lane] + 4'(word_push[lane] && !queue_full[lane])
                             - 4'(queue_pop[lane]);
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n) !(word_push[lane] && queue_full[lane]));

    // The lane sends no ID above 1,023, so a wrapped counter would alias IDs 0 onwards.
    assert property (@(posedge clk) disable iff (!rst_n)
                     !(nrg_valid[lane] && !passes_load[lane] && !cycles_load[lane] && id_count[lane][10]));
  end

  // ISSUE
  // Reads go on one phase and writes three cycles later on the other, so each word
  // takes the port twice in two cycles and nothing else is arbitrated.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_phase <= 1'b0;
    end else begin
      read_phase <= !read_phase;
    end
  end

  assign issue = read_phase && !zeroing && !scan_req && (queue_count[0] != 0 || queue_count[1] != 0);
  assign issue_lane = queue_count[0] == 0;
  assign head_data = queue_data[issue_lane][read_pointer[issue_lane]];
  assign head_addr = queue_addr[issue_lane][read_pointer[issue_lane]];
  assign queue_pop[0] = issue && !issue_lane;
  assign queue_pop[1] = issue && issue_lane;

  // PIPELINE CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      add_valid <= 1'b0;
      write_valid <= 1'b0;
      read_done <= 1'b0;
      scan_read <= 1'b0;
      scan_rvalid <= 1'b0;
    end else begin
      read_valid <= issue;
      add_valid <= read_valid;
      write_valid <= add_valid;
      read_done <= issue || scan_req;
      scan_read <= scan_req;
      scan_rvalid <= scan_read;
    end
  end

  // READ STAGE
  logic addend_gclk;
  logic read_gclk;
  logic sum_gclk;

  bms_clock_gate u_addend_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(scan_en),
    .gclk(addend_gclk)
  );

  always_ff @(posedge addend_gclk) begin
    addend <= head_data;
    addend_addr <= head_addr;
  end

  // CAPTURE STAGE
  bms_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_done),
    .test_enable(scan_en),
    .gclk(read_gclk)
  );

  always_ff @(posedge read_gclk) begin
    read_word <= sram_rdata;
  end

  assign scan_rdata = read_word;

  // ADD STAGE
  // The word written last may still be on its way into the SRAM when the same
  // word is read again, so its sum is taken from the write register instead.
  assign base_word = (written_known && written_addr == addend_addr) ? written_word : read_word;

  for (genvar j = 0; j < 4; j++) begin : g_metric
    logic [32:0] total;

    assign total = {1'b0, base_word[32*j +: 32]} + {1'b0, addend[32*j +: 32]};
    assign sum_word[32*j +: 32] = total[32] ? 32'hFFFF_FFFF : total[31:0];
    assign sum_clipped[j] = total[32];
  end

  bms_clock_gate u_sum_gate (
    .clk(clk),
    .enable(add_valid),
    .test_enable(scan_en),
    .gclk(sum_gclk)
  );

  always_ff @(posedge sum_gclk) begin
    written_word <= sum_word;
    written_addr <= addend_addr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || zeroing) begin
      written_known <= 1'b0;
    end else if (add_valid) begin
      written_known <= 1'b1;
    end
  end

  // STICKY FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n || sticky_clear) begin
      saturated <= 1'b0;
      overflow <= 1'b0;
    end else begin
      if (add_valid && sum_clipped != 0) begin
        saturated <= 1'b1;
      end
      if ((word_push[0] && queue_full[0]) || (word_push[1] && queue_full[1])) begin
        overflow <= 1'b1;
      end
    end
  end

  // CLEAR
  assign drained = queue_count[0] == 0 && queue_count[1] == 0 && !read_valid && !add_valid && !write_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_wait <= 1'b0;
      zeroing <= 1'b0;
      zero_addr <= '0;
    end else begin
      if (clear && !zeroing) begin
        clear_wait <= 1'b1;
      end else if (clear_wait && drained) begin
        clear_wait <= 1'b0;
      end

      if (clear_wait && drained) begin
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
  assign sram_ce = issue || write_valid || zeroing || scan_req;
  assign sram_we = write_valid || zeroing;
  assign sram_addr = zeroing ? zero_addr
                   : write_valid ? written_addr
                   : issue ? head_addr
                   : scan_addr;
  assign sram_wdata = zeroing ? '0 : written_word;

  bms_sram_256x128 u_hyp_sram (
    .clk(clk),
    .ce(sram_ce),
    .we(sram_we),
    .addr(sram_addr),
    .wdata(sram_wdata),
    .rdata(sram_rdata)
  );

  // The peak detector waits for busy to fall, so a scan read never meets accumulation.
  assert property (@(posedge clk) disable iff (!rst_n) !(scan_req && busy));
  assert property (@(posedge clk) disable iff (!rst_n) !(write_valid && zeroing));

endmodule
