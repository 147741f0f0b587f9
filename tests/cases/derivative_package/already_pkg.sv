// A package already at 16, so a copy at 16 would not differ.
package small_pkg;
  localparam int HYPOTHESES = 16;                          // IDs tested in one pass
endpackage
