// A package whose sizing line is missing.
package small_pkg;
  localparam int IDS = 1024;
endpackage
