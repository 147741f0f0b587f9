// Threshold scan of the hypothesis buffers, one carrier at a time.
module bms_peak_detect
  import bms_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // commands and levels
  input  logic [CARRIERS-1:0]         scan_start,
  input  logic [CARRIERS-1:0][31:0]   threshold,
  input  logic [CARRIERS-1:0]         accum_busy,

  // hypothesis buffer reads
  output logic [CARRIERS-1:0]         rd_req,
  output logic [7:0]                  rd_addr,
  input  logic [CARRIERS-1:0][127:0]  rd_data,
  input  logic [CARRIERS-1:0]         rd_valid,

  // status
  output logic [CARRIERS-1:0]         pending,
  output logic                        scan_done,
  output logic [CARRIERS-1:0][10:0]   detections,

  // records
  output logic                        rec_valid,
  output logic [63:0]                 rec_data,
  input  logic                        rec_ready
);

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    CHECK,
    EMIT
  } step_t;

  // SCAN STATE
  step_t        step;
  logic         running;
  logic         finishing;                                 // end-of-scan record sent
  logic [1:0]   carrier;
  logic [31:0]  scan_threshold;
  logic [10:0]  count;
  logic [7:0]   fetch_addr;
  logic         fetch_done;
  logic         data_ready;
  logic         data_here;
  logic [127:0] word;
  logic [7:0]   word_addr;
  logic [3:0]   hits;
  logic [3:0]   compare;
  logic [1:0]   hit_index;
  logic         out_free;
  logic         accepted;
  logic         start;
  logic [1:0]   start_carrier;
  logic         fetch;
  logic         capture;
  logic         emit_detection;
  logic         emit_end;

  // NEXT CARRIER
  always_comb begin
    start_carrier = 2'd0;
    for (int c = CARRIERS - 1; c >= 0; c--) begin
      if (pending[c]) begin
        start_carrier = 2'(c);
      end
    end
  end

  assign start = !running && pending != 0 && !accum_busy[start_carrier];

  // FETCH
  assign data_here = data_ready || rd_valid[carrier];
  assign capture = step == LOAD && data_here;
  assign fetch = start || (capture && !fetch_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_req <= '0;
      rd_addr <= '0;
      fetch_addr <= '0;
      fetch_done <= 1'b0;
      data_ready <= 1'b0;
    end else begin
      rd_req <= '0;
      if (fetch) begin
        rd_req[start ? start_carrier : carrier] <= 1'b1;
        rd_addr <= start ? 8'd0 : fetch_addr;
        fetch_addr <= start ? 8'd1 : fetch_addr + 8'd1;
        fetch_done <= !start && fetch_addr == 8'hFF;
      end

      if (capture) begin
        data_ready <= 1'b0;
      end else if (running && rd_valid[carrier]) begin
        data_ready <= 1'b1;
      end
    end
  end

  // WORD CAPTURE
  logic word_gclk;

  bms_clock_gate u_word_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gclk(word_gclk)
  );

  always_ff @(posedge word_gclk) begin
    word <= rd_data[carrier];
  end

  // COMPARE AND PICK
  for (genvar j = 0; j < 4; j++) begin : g_compare
    assign compare[j] = word[32*j +: 32] > scan_threshold;
  end

  always_comb begin
    hit_index = 2'd0;
    for (int j = 3; j >= 0; j--) begin
      if (hits[j]) begin
        hit_index = 2'(j);
      end
    end
  end

  assign out_free = !rec_valid || rec_ready;
  assign accepted = rec_valid && rec_ready;
  assign emit_detection = step == EMIT && hits != 0 && out_free;
  assign emit_end = step == EMIT && hits == 0 && word_addr == 8'hFF && !finishing && out_free;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= IDLE;
      running <= 1'b0;
      finishing <= 1'b0;
      carrier <= '0;
      scan_threshold <= '0;
      count <= '0;
      word_addr <= '0;
      hits <= '0;
    end else begin
      if (start) begin
        running <= 1'b1;
        carrier <= start_carrier;
        scan_threshold <= threshold[start_carrier];
        count <= '0;
        word_addr <= 8'hFF;
        step <= LOAD;
      end

      case (step)
        LOAD: begin
          if (capture) begin
            word_addr <= word_addr + 8'd1;
            step <= CHECK;
          end
        end
        CHECK: begin
          hits <= compare;
          step <= EMIT;
        end
        EMIT: begin
          if (emit_detection) begin
            hits[hit_index] <= 1'b0;
            count <= count + 11'd1;
          end else if (hits == 0 && word_addr != 8'hFF) begin
            step <= LOAD;
          end
          if (emit_end) begin
            finishing <= 1'b1;
          end
          if (finishing && accepted) begin
            finishing <= 1'b0;
            running <= 1'b0;
            step <= IDLE;
          end
        end
        default: ;
      endcase
    end
  end

  // RECORD OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec_data <= '0;
    end else if (emit_detection) begin
      rec_valid <= 1'b1;
      rec_data <= {4'd1, 2'd0, carrier, 6'd0, word_addr, hit_index, 8'd0, word[32*hit_index +: 32]};
    end else if (emit_end) begin
      rec_valid <= 1'b1;
      rec_data <= {4'd3, 2'd0, carrier, 13'd0, count, scan_threshold};
    end else if (rec_ready) begin
      rec_valid <= 1'b0;
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      scan_done <= 1'b0;
      detections <= '0;
    end else begin
      scan_done <= finishing && accepted;
      for (int c = 0; c < CARRIERS; c++) begin
        if (scan_start[c]) begin
          pending[c] <= 1'b1;
        end else if (finishing && accepted && carrier == 2'(c)) begin
          pending[c] <= 1'b0;
        end
      end
      if (finishing && accepted) begin
        detections[carrier] <= count;
      end
    end
  end

  // The checks wait for the first reset, since a random start can hold the synchronized
  // reset high for its first cycles. Only assertions read the flag, so synthesis removes it.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(rd_valid[carrier] && running && data_ready));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) (scan_start & pending) == 0);

endmodule
