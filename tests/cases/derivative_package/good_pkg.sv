// A small sizing package in the form of the released one.
package small_pkg;
  localparam int HYPOTHESES = 12;                          // IDs tested in one pass
  localparam int IDS = 1024;
  localparam int PASSES = (IDS + HYPOTHESES - 1) / HYPOTHESES;
endpackage
