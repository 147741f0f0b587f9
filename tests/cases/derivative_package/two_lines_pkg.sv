// A package with the sizing line twice.
package small_pkg;
  localparam int HYPOTHESES = 12;
  localparam int IDS = 1024;
  localparam int HYPOTHESES = 12;
endpackage
