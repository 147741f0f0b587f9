# Totals of the cell usage report of synthesis: all cells, registers, macros
# and the SLVT share of the standard cells.
$3 ~ /_ASAP7_75t_/ {
  cells += $1
  area += $2
  if ($3 ~ /^(DFF|SDF|DHL|DLL)/) registers += $1
  if ($3 ~ /_SL$/) slvt += $1
  next
}
NF == 3 && $1 ~ /^[0-9]+$/ && $2 != "-" && $3 != "cells" {
  macros += $1
}
END {
  printf "standard cells %d (registers %d, logic %d), macros %d\n", cells, registers, cells - registers, macros
  printf "cell area %.1f um2, SLVT %d (%.1f%%)\n", area, slvt, 100 * slvt / cells
}
