r08: both levels rebuilt from a clean folder
============================================

Both levels were built from RTL to GDS in an empty build folder at
cde7bed, with the fixes that r07 led to: the SRAM leaf buffers at their
largest size, the lane's LEF read by its full path in the GDS merge, and
the func hold ECO only. The whole build took 5 min 17 s on 8 threads, and
the lane's routed DEF came out identical, byte for byte, to that of r04.

The project's own checks on this layout (``make clock-report
flat-timing``, the top and all eight lane netlists with their parasitics):

==================================  =================  =================
figure                              SS                 FF
==================================  =================  =================
func setup WNS                      +22.7 ps           +203.3 ps
func hold WNS                       +23.0 ps           +7.4 ps
shift hold WNS                      +2.2 ps            -31.1 ps
clk_core insertion (limit 600)      498.2 ps           312.3 ps
clk_div2, clk_div4 insertion        502.7, 485.6       300.9, 287.3
skew core, div2, div4               32.1, 22.2, 5.0    19.7, 12.3, 5.0
exchanging sinks                    431.7 to 467.6     264.0 to 289.8
lane to top skew                    20.2 ps            13.5 ps
core to divided skew, at most       35.9 ps            23.9 ps
RE capture flops (360 to 420)       448.3 to 450.0     274.7 to 276.0
SRAM pins against their drivers     at most 19.0       at most 16.7
==================================  =================  =================

The SS clock report fails on the RE capture window only: the tree gives
those 106 flops no target of their own, so they land with every other
sink at T. Shift hold at FF still misses (r07). The top has 59,131 cells
(taps and fill apart), so the placed total is 306,131.

Not run on this layout: the top's whole sign-off.
