// Estimate store: grant of one estimate at a time and the four estimate SRAMs.
module bms_est_store
  import bms_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // estimate command
  input  logic                    start,
  input  logic [1:0]              start_carrier,
  input  logic [3:0]              start_slot,

  // estimates of all lanes
  input  logic [LANES-1:0]        est_valid,
  input  logic [LANES-1:0][31:0]  est_data,
  input  logic [LANES-1:0]        est_last,

  // measurement reads, served while no estimate runs
  input  logic                    rd_req,
  input  logic [3:0]              rd_slot,
  input  logic                    rd_antenna,
  input  logic [7:0]              rd_index,
  output logic [31:0]             rd_data,
  output logic                    rd_valid,

  // status
  output logic                    busy,
  output logic                    done,
  output logic                    overflow,
  output logic [EST_SLOTS-1:0][7:0] count,
  output logic [7:0]              last_count
);

  localparam logic [7:0] ANTENNA_WORDS = 8'(EST_MAX_PER_ANTENNA / 4);
  localparam logic [7:0] MAX_ESTIMATES = 8'(EST_MAX_PER_ANTENNA);

  // ESTIMATE STATE
  logic [1:0]  carrier;
  logic [3:0]  slot;
  logic [1:0]  last_seen;
  logic [1:0][7:0]  estimate_count;                        // k of the next estimate
  logic [1:0]  fill;                                       // buffer being filled
  logic [1:0]  antenna_valid;
  logic [1:0]  antenna_last;
  logic [1:0][31:0] antenna_data;
  logic [1:0]  store;
  logic [1:0]  close;
  logic [1:0]  dropped;

  // CLOSED WORDS
  // A closed word is marked full one cycle after its last estimate, so the
  // intake decision and the word's address do not share one cycle.
  logic [1:0]  closed;
  logic [1:0]  closed_buffer;
  logic [1:0]  closed_store;
  logic [1:0][7:0] closed_count;

  // WORD BUFFERS
  // Two buffers per antenna let a word wait for the port while the next one fills.
  logic [1:0][1:0][3:0][31:0] buffer;
  logic [1:0][1:0]            full;
  logic [1:0][1:0][5:0]       word_index;
  logic [1:0][1:0][1:0]       last_field;

  // WRITE PORT
  logic        write;
  logic        write_antenna;
  logic        write_buffer;
  logic [127:0] write_word;
  logic [7:0]  write_addr;

  // READ PORT
  logic        read_wait;
  logic [3:0]  read_slot;
  logic        read_antenna;
  logic [7:0]  read_index;
  logic        serve;
  logic [7:0]  read_addr;
  logic        serve_done;
  logic [1:0]  serve_sram;
  logic [1:0]  serve_field;

  // SRAMS
  logic [3:0]        sram_ce;
  logic              sram_we;
  logic [7:0]        sram_addr;
  logic [3:0][127:0] sram_rdata;

  function automatic logic [7:0] slot_base(input logic [1:0] row);
    case (row)
      2'd0: slot_base = 8'd0;
      2'd1: slot_base = 2 * ANTENNA_WORDS;
      default: slot_base = 4 * ANTENNA_WORDS;
    endcase
  endfunction

  // GRANT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      carrier <= '0;
      slot <= '0;
      overflow <= 1'b0;
      last_count <= '0;
      count <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        carrier <= start_carrier;
        slot <= start_slot;
        overflow <= 1'b0;
      end else if (busy && last_seen == 2'b11 && full == 0 && closed == 0) begin
        busy <= 1'b0;
        done <= 1'b1;
        last_count <= estimate_count[0];
        count[slot] <= estimate_count[0];
      end

      if (dropped != 0) begin
        overflow <= 1'b1;
      end
    end
  end

  // The checks wait for the first reset, since a random start can hold the synchronized
  // reset high for its first cycles. Only assertions read the flag, so synthesis removes it.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  // ANTENNA INTAKE
  for (genvar antenna = 0; antenna < 2; antenna++) begin : g_antenna
    logic [2:0] lane;
    logic       close_tail;

    assign lane = {carrier, 1'(antenna)};
    assign antenna_valid[antenna] = busy && !last_seen[antenna] && est_valid[lane];
    assign antenna_last[antenna] = busy && !last_seen[antenna] && est_last[lane];
    assign antenna_data[antenna] = est_data[lane];

    assign store[antenna] = antenna_valid[antenna] && estimate_count[antenna] < MAX_ESTIMATES;
    assign dropped[antenna] = antenna_valid[antenna] && !store[antenna];
    assign close_tail = antenna_last[antenna] && !store[antenna] && estimate_count[antenna][1:0] != 0;
    assign close[antenna] = (store[antenna] && (estimate_count[antenna][1:0] == 2'd3 || antenna_last[antenna]))
                            || close_tail;

    always_ff @(posedge clk) begin
      if (!rst_n || start) begin
        estimate_count[antenna] <= '0;
        fill[antenna] <= 1'b0;
        last_seen[antenna] <= 1'b0;
      end else begin
        if (store[antenna]) begin
          estimate_count[antenna] <= estimate_count[antenna] + 8'd1;
        end
        if (close[antenna]) begin
          fill[antenna] <= !fill[antenna];
        end
        if (antenna_last[antenna]) begin
          last_seen[antenna] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || start) begin
        closed[antenna] <= 1'b0;
      end else begin
        closed[antenna] <= close[antenna];
      end
    end

    always_ff @(posedge clk) begin
      closed_buffer[antenna] <= fill[antenna];
      closed_store[antenna] <= store[antenna];
      closed_count[antenna] <= estimate_count[antenna];
    end

    for (genvar b = 0; b < 2; b++) begin : g_buffer
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          full[antenna][b] <= 1'b0;
        end else if (closed[antenna] && closed_buffer[antenna] == 1'(b)) begin
          full[antenna][b] <= 1'b1;
        end else if (write && write_antenna == 1'(antenna) && write_buffer == 1'(b)) begin
          full[antenna][b] <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (closed[antenna] && closed_buffer[antenna] == 1'(b)) begin
          word_index[antenna][b] <= closed_count[antenna][7:2];
          last_field[antenna][b] <= closed_store[antenna] ? closed_count[antenna][1:0]
                                                          : closed_count[antenna][1:0] - 2'd1;
        end
      end

      for (genvar f = 0; f < 4; f++) begin : g_field
        logic field_gclk;
        logic [31:0] field_value;

        bms_clock_gate u_field_gate (
          .clk(clk),
          .enable(store[antenna] && fill[antenna] == 1'(b) && estimate_count[antenna][1:0] == 2'(f)),
          .test_enable(scan_en),
          .gclk(field_gclk)
        );

        always_ff @(posedge field_gclk) begin
          field_value <= antenna_data[antenna];
        end

        assign buffer[antenna][b][f] = field_value;
      end
    end

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(store[antenna] && full[antenna][fill[antenna]]));
  end

  // WRITE SELECT
  always_comb begin
    write = 1'b1;
    write_antenna = 1'b0;
    write_buffer = 1'b0;
    if (full[0][0]) begin
      write_buffer = 1'b0;
    end else if (full[0][1]) begin
      write_buffer = 1'b1;
    end else if (full[1][0]) begin
      write_antenna = 1'b1;
    end else if (full[1][1]) begin
      write_antenna = 1'b1;
      write_buffer = 1'b1;
    end else begin
      write = 1'b0;
    end
  end

  // A partial last word is written with zeros above its last estimate.
  assign write_word[31:0] = buffer[write_antenna][write_buffer][0];

  for (genvar f = 1; f < 4; f++) begin : g_word
    assign write_word[32*f +: 32] = last_field[write_antenna][write_buffer] >= 2'(f)
                                    ? buffer[write_antenna][write_buffer][f] : 32'd0;
  end

  assign write_addr = slot_base(slot[3:2]) + (write_antenna ? ANTENNA_WORDS : 8'd0)
                      + 8'(word_index[write_antenna][write_buffer]);

  // READ REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_wait <= 1'b0;
    end else if (rd_req) begin
      read_wait <= 1'b1;
    end else if (serve) begin
      read_wait <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_req) begin
      read_slot <= rd_slot;
      read_antenna <= rd_antenna;
      read_index <= rd_index;
    end
  end

  assign serve = read_wait && !busy;
  assign read_addr = slot_base(read_slot[3:2]) + (read_antenna ? ANTENNA_WORDS : 8'd0) + 8'(read_index[7:2]);

  // READ DATA
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serve_done <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      serve_done <= serve;
      rd_valid <= serve_done;
    end
  end

  always_ff @(posedge clk) begin
    if (serve) begin
      serve_sram <= read_slot[1:0];
      serve_field <= read_index[1:0];
    end
    if (serve_done) begin
      rd_data <= sram_rdata[serve_sram][32*serve_field +: 32];
    end
  end

  // SRAMS
  for (genvar s = 0; s < 4; s++) begin : g_ce
    assign sram_ce[s] = (write && slot[1:0] == 2'(s)) || (serve && read_slot[1:0] == 2'(s));
  end

  assign sram_we = write;
  assign sram_addr = write ? write_addr : read_addr;

  bms_sram_256x128 u_est_sram_0 (
    .clk(clk),
    .ce(sram_ce[0]),
    .we(sram_we),
    .addr(sram_addr),
    .wdata(write_word),
    .rdata(sram_rdata[0])
  );

  bms_sram_256x128 u_est_sram_1 (
    .clk(clk),
    .ce(sram_ce[1]),
    .we(sram_we),
    .addr(sram_addr),
    .wdata(write_word),
    .rdata(sram_rdata[1])
  );

  bms_sram_256x128 u_est_sram_2 (
    .clk(clk),
    .ce(sram_ce[2]),
    .we(sram_we),
    .addr(sram_addr),
    .wdata(write_word),
    .rdata(sram_rdata[2])
  );

  bms_sram_256x128 u_est_sram_3 (
    .clk(clk),
    .ce(sram_ce[3]),
    .we(sram_we),
    .addr(sram_addr),
    .wdata(write_word),
    .rdata(sram_rdata[3])
  );

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(start && busy));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(rd_req && read_wait));

endmodule
