// Report record FIFO and AXI4-Stream master.
module bms_report (
  input  logic         core_clk,
  input  logic         div4_clk,
  input  logic         core_rst_n,
  input  logic         div4_rst_n,
  input  logic [1:0]   ph,
  input  logic         scan_en,

  // records, the peak scan first on a tie
  input  logic         peak_valid,
  input  logic [63:0]  peak_data,
  output logic         peak_ready,
  input  logic         meas_valid,
  input  logic [191:0] meas_data,
  output logic         meas_ready,

  // report stream
  output logic [63:0]  m_axis_tdata,
  output logic [7:0]   m_axis_tkeep,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  output logic         fifo_empty
);

  localparam int ENTRIES = 4;

  // CORE FIFO
  logic [ENTRIES-1:0][191:0] entry_data;
  logic [ENTRIES-1:0]        entry_long;                   // three-beat record
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  fifo_count;
  logic [2:0]  count_next;
  logic        full;
  logic        push;
  logic        pop;

  // CROSSING
  logic        offer_valid;                                // entry read_pointer offered to div4
  logic        took;                                       // div4 took the offer in its last edge

  // DIV4 BUFFER
  logic [191:0] buffer;
  logic [1:0]   beats_left;
  logic         buffer_valid;
  logic         take;
  logic         advance;

  // PUSH
  assign full = fifo_count == 3'(ENTRIES);
  assign peak_ready = !full;
  assign meas_ready = !full && !peak_valid;
  assign push = !full && (peak_valid || meas_valid);

  // Peak records take their upper beats from meas_data without a mux, since only beat 0 of them is sent.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic entry_gclk;
    logic [191:0] record;
    logic record_long;

    bms_clock_gate u_entry_gate (
      .clk(core_clk),
      .enable(push && write_pointer == 2'(e)),
      .test_enable(scan_en),
      .gclk(entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      record <= {meas_data[191:64], peak_valid ? peak_data : meas_data[63:0]};
      record_long <= !peak_valid;
    end

    assign entry_data[e] = record;
    assign entry_long[e] = record_long;
  end

  // POINTERS
  // The read side moves only at the end of a cycle with ph = 0, so the offer is
  // stable for the whole div4 cycle that samples it.
  assign pop = ph == 2'd0 && took && offer_valid;
  assign count_next = fifo_count + 3'(push) - 3'(pop);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
      offer_valid <= 1'b0;
    end else begin
      fifo_count <= count_next;
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (ph == 2'd0) begin
        offer_valid <= count_next != 0;
      end
    end
  end

  assign fifo_empty = fifo_count == 0;

  // DIV4 BUFFER
  assign take = offer_valid && (!buffer_valid || (m_axis_tready && m_axis_tlast));
  assign advance = buffer_valid && m_axis_tready;

  always_ff @(posedge div4_clk) begin
    if (!div4_rst_n) begin
      buffer_valid <= 1'b0;
      beats_left <= '0;
      m_axis_tlast <= 1'b0;
      took <= 1'b0;
    end else begin
      took <= take;
      if (take) begin
        buffer_valid <= 1'b1;
        beats_left <= entry_long[read_pointer] ? 2'd3 : 2'd1;
        m_axis_tlast <= !entry_long[read_pointer];
      end else if (advance) begin
        buffer_valid <= !m_axis_tlast;
        beats_left <= beats_left - 2'd1;
        m_axis_tlast <= beats_left == 2'd2;
      end
    end
  end

  logic buffer_gclk;

  bms_clock_gate u_buffer_gate (
    .clk(div4_clk),
    .enable(take || advance),
    .test_enable(scan_en),
    .gclk(buffer_gclk)
  );

  always_ff @(posedge buffer_gclk) begin
    if (take) begin
      buffer <= entry_data[read_pointer];
    end else begin
      buffer <= {64'd0, buffer[191:64]};
    end
  end

  // STREAM
  assign m_axis_tdata = buffer[63:0];
  assign m_axis_tkeep = 8'hFF;
  assign m_axis_tvalid = buffer_valid;

  // The checks wait for the first reset, since a random start can hold the synchronized
  // reset high for its first cycles. Only assertions read the flag, so synthesis removes it.
  logic reset_seen = 1'b0;
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) reset_seen <= 1'b1;
  end

  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || !reset_seen) !(pop && fifo_count == 0));

endmodule
