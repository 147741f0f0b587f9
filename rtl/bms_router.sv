// RE router from the capture flops to the eight capture memories.
module bms_router
  import bms_pkg::*;
(
  input  logic                   div2_clk,
  input  logic                   core_clk,
  input  logic                   div2_rst_n,
  input  logic                   core_rst_n,
  input  logic                   phase_odd,               // ph[0]

  // captured beat
  input  logic                   cap_valid,
  input  logic [2:0]             cap_lane_a,
  input  logic [2:0]             cap_lane_b,
  input  logic [11:0]            cap_sc_a,
  input  logic [11:0]            cap_sc_b,
  input  logic [15:0]            cap_i_a,
  input  logic [15:0]            cap_q_a,
  input  logic [15:0]            cap_i_b,
  input  logic [15:0]            cap_q_b,
  input  logic [6:0]             cap_slot,
  input  logic [3:0]             cap_symbol,

  // window configuration and commands
  input  logic [LANES-1:0][11:0] cfg_sc_first,
  input  logic [LANES-1:0][3:0]  cfg_comb,
  input  logic [LANES-1:0][9:0]  cfg_re_count,
  input  logic [LANES-1:0][6:0]  cfg_slot,
  input  logic [LANES-1:0][3:0]  cfg_symbol,
  input  logic [LANES-1:0]       arm,
  input  logic [LANES-1:0]       release_capture,
  input  logic [LANES-1:0]       flags_clear,

  // capture status
  output logic [LANES-1:0][1:0]  state,
  output logic [LANES-1:0]       overrun,
  output logic [LANES-1:0]       order_error,
  output logic [LANES-1:0]       aborted,

  // capture memory writes
  output logic [LANES-1:0]       mem_we,
  output logic [LANES-1:0][7:0]  mem_waddr,
  output logic [LANES-1:0][63:0] mem_wdata
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] ARMED = 2'd1;
  localparam logic [1:0] CAPTURING = 2'd2;
  localparam logic [1:0] HELD = 2'd3;

  // DIV2 PIPELINE
  logic        pipe_valid;
  logic [2:0]  pipe_lane_a;
  logic [2:0]  pipe_lane_b;
  logic [11:0] pipe_sc_a;
  logic [11:0] pipe_sc_b;
  logic [31:0] pipe_iq_a;                                  // {Q, I}
  logic [31:0] pipe_iq_b;
  logic [6:0]  pipe_slot;
  logic [3:0]  pipe_symbol;

  always_ff @(posedge div2_clk) begin
    if (!div2_rst_n) begin
      pipe_valid <= 1'b0;
    end else begin
      pipe_valid <= cap_valid;
    end
  end

  always_ff @(posedge div2_clk) begin
    pipe_lane_a <= cap_lane_a;
    pipe_lane_b <= cap_lane_b;
    pipe_sc_a <= cap_sc_a;
    pipe_sc_b <= cap_sc_b;
    pipe_iq_a <= {cap_q_a, cap_i_a};
    pipe_iq_b <= {cap_q_b, cap_i_b};
    pipe_slot <= cap_slot;
    pipe_symbol <= cap_symbol;
  end

  // RE STREAM
  // The beat is taken into the core domain at the end of the core cycle that
  // began at its div2 edge. RE a goes straight on and RE b waits one core
  // cycle, so the lanes see one RE per core cycle in arrival order.
  logic             sample;
  logic             hold_valid;
  logic [2:0]       hold_lane;
  logic [11:0]      hold_sc;
  logic [31:0]      hold_iq;
  logic [LANES-1:0] re_hit;
  logic [31:0]      re_iq;
  logic [31:0]      re_iq_delayed;
  logic [6:0]       re_slot;
  logic [3:0]       re_symbol;
  logic [6:0]       next_slot;
  logic [3:0]       next_symbol;
  logic             next_valid;
  logic [2:0]       next_lane;

  assign sample = !phase_odd;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      hold_valid <= 1'b0;
    end else if (sample) begin
      hold_valid <= pipe_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (sample) begin
      hold_lane <= pipe_lane_b;
      hold_sc <= pipe_sc_b;
      hold_iq <= pipe_iq_b;
      re_slot <= pipe_slot;
      re_symbol <= pipe_symbol;
    end
  end

  assign next_valid = sample ? pipe_valid : hold_valid;
  assign next_lane = sample ? pipe_lane_a : hold_lane;
  assign next_slot = sample ? pipe_slot : re_slot;
  assign next_symbol = sample ? pipe_symbol : re_symbol;

  always_ff @(posedge core_clk) begin
    for (int l = 0; l < LANES; l++) begin
      re_hit[l] <= core_rst_n && next_valid && next_lane == l[2:0];
    end
    re_iq <= sample ? pipe_iq_a : hold_iq;
    re_iq_delayed <= re_iq;
  end

  // LANE WINDOWS
  // The checks wait for the first reset, since a random start can hold the synchronized
  // reset high for its first cycles. Only assertions read the flag, so synthesis removes it.
  logic reset_seen = 1'b0;
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) reset_seen <= 1'b1;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [6:0]  window_slot;
    logic [3:0]  window_symbol;
    logic [6:0]  next_window_slot;
    logic [3:0]  next_window_symbol;
    logic        in_symbol;                                // RE of the window's slot and symbol
    logic [3:0]  comb;
    logic [9:0]  last_index;                               // re_count - 1
    logic [9:0]  count;                                    // REs taken so far
    logic        odd;                                      // count[0], for the pair select
    logic [11:0] lane_sc;                                  // subcarrier of the RE, copied near the lane
    logic        last;                                     // the next RE taken is the last
    logic [12:0] expected;                                 // subcarrier of the next RE to take
    logic [11:0] previous;                                 // last subcarrier of the symbol
    logic        previous_valid;
    logic [31:0] lower;                                    // RE 2w waiting for its pair
    logic        lower_load;
    logic [31:0] lower_next;

    logic armed;
    logic capturing;
    logic seen;
    logic other_symbol;
    logic not_ascending;
    logic in_order;
    logic take;
    logic set_overrun;
    logic set_order_error;
    logic set_aborted;

    // SUBCARRIER COPY
    // Each lane window keeps its own copy of the subcarrier, so the wire from
    // the west pins to the east lanes ends in a register and not in the compares.
    always_ff @(posedge core_clk) begin
      lane_sc <= sample ? pipe_sc_a : hold_sc;
    end

    // RE CLASSIFICATION
    assign armed = state[l] == ARMED;
    assign capturing = state[l] == CAPTURING;
    assign seen = re_hit[l] && (armed || capturing) && in_symbol;
    assign other_symbol = re_hit[l] && !in_symbol;
    assign not_ascending = previous_valid && lane_sc <= previous;
    assign in_order = seen && !not_ascending;

    // While armed, expected still holds sc_first, so one compare serves the
    // start of the window and every later RE on the comb.
    assign take = in_order && {1'b0, lane_sc} == expected;

    assign set_overrun = in_order && armed && {1'b0, lane_sc} > expected;
    assign set_order_error = seen && not_ascending;
    assign set_aborted = capturing && (other_symbol || !div2_rst_n);

    // WINDOW LATCH
    assign next_window_slot = arm[l] ? cfg_slot[l] : window_slot;
    assign next_window_symbol = arm[l] ? cfg_symbol[l] : window_symbol;

    // The slot and symbol compare is made a cycle ahead, on the values that
    // the RE and the window will hold, to keep it off the state update.
    always_ff @(posedge core_clk) begin
      in_symbol <= next_slot == next_window_slot && next_symbol == next_window_symbol;
    end

    always_ff @(posedge core_clk) begin
      if (arm[l]) begin
        window_slot <= cfg_slot[l];
        window_symbol <= cfg_symbol[l];
        comb <= cfg_comb[l] == 4'd0 ? 4'd1 : cfg_comb[l];
        last_index <= cfg_re_count[l] - 10'd1;
      end
    end

    // CAPTURE STATE
    always_ff @(posedge core_clk) begin
      if (!core_rst_n || release_capture[l]) begin
        state[l] <= FREE;
      end else if (arm[l]) begin
        state[l] <= ARMED;
      end else if (set_overrun || set_aborted) begin
        state[l] <= FREE;
      end else if (take) begin
        state[l] <= last ? HELD : CAPTURING;
      end
    end

    always_ff @(posedge core_clk) begin
      if (arm[l]) begin
        count <= 10'd0;
        odd <= 1'b0;
        last <= cfg_re_count[l] == 10'd1;
        expected <= {1'b0, cfg_sc_first[l]};
      end else if (take) begin
        count <= count + 10'd1;
        odd <= !odd;
        last <= count + 10'd1 == last_index;
        expected <= expected + {9'd0, comb};
      end
    end

    // An RE out of order still becomes the previous one, and a lane that is
    // still armed starts its order check afresh in every other symbol.
    always_ff @(posedge core_clk) begin
      if (arm[l] || (armed && other_symbol)) begin
        previous_valid <= 1'b0;
      end else if (seen) begin
        previous_valid <= 1'b1;
      end
    end

    always_ff @(posedge core_clk) begin
      if (seen) begin
        previous <= lane_sc;
      end
    end

    // STICKY FLAGS
    // A reset of one domain alone keeps the flags, and a core reset sets the
    // abort of a running capture. Only both resets together clear them.
    always_ff @(posedge core_clk) begin
      if (!core_rst_n && !div2_rst_n) begin
        overrun[l] <= 1'b0;
        order_error[l] <= 1'b0;
        aborted[l] <= 1'b0;
      end else if (!core_rst_n) begin
        if (capturing) begin
          aborted[l] <= 1'b1;
        end
      end else begin
        overrun[l] <= set_overrun || (overrun[l] && !flags_clear[l]);
        order_error[l] <= set_order_error || (order_error[l] && !flags_clear[l]);
        aborted[l] <= set_aborted || (aborted[l] && !flags_clear[l]);
      end
    end

    // PAIR PACKING
    // RE 2w enters its holding register one cycle late, from a shared delayed
    // copy, to keep take off 32 enables. A pair taken back to back bypasses it.
    always_ff @(posedge core_clk) begin
      lower_load <= take && !odd;
    end

    assign lower_next = lower_load ? re_iq_delayed : lower;

    always_ff @(posedge core_clk) begin
      lower <= lower_next;
    end

    always_ff @(posedge core_clk) begin
      mem_we[l] <= core_rst_n && take && (odd || last);
    end

    always_ff @(posedge core_clk) begin
      mem_waddr[l] <= count[8:1];
      mem_wdata[l] <= odd ? {re_iq, lower_next} : {32'd0, re_iq};
    end

    // CHECKS
    assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || !reset_seen)
      arm[l] |-> state[l] == FREE);

    assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || !reset_seen)
      state[l] == CAPTURING |-> count <= last_index);
  end

endmodule
