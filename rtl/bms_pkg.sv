// Sizing parameters and shared constants of Olallie-BMS.
package bms_pkg;

  // SIZING
  localparam int HYPOTHESES = 12;                          // IDs tested in one pass
  localparam int IDS = 1024;
  localparam int PASSES = (IDS + HYPOTHESES - 1) / HYPOTHESES;
  localparam int LANES = 8;
  localparam int CARRIERS = 4;

  // LANE CONFIGURATION ADDRESSES
  localparam logic [4:0] CFG_COMMAND = 5'd0;
  localparam logic [4:0] CFG_SLOT_SYMBOL = 5'd1;
  localparam logic [4:0] CFG_M0 = 5'd2;
  localparam logic [4:0] CFG_SEGMENT = 5'd3;
  localparam logic [4:0] CFG_SCALE = 5'd4;
  localparam logic [4:0] CFG_RE_COUNT = 5'd5;
  localparam logic [4:0] CFG_EST_ID = 5'd6;

  // LANE OUTPUT INDEXES BEYOND THE HYPOTHESES
  localparam logic [4:0] NRG_INDEX_PASSES = 5'd30;
  localparam logic [4:0] NRG_INDEX_CYCLES = 5'd31;

  // ESTIMATE STORE
  localparam int EST_SLOTS = 12;
  localparam int EST_MAX_PER_ANTENNA = 140;

endpackage
