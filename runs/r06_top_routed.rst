r06: the top routed on a 115 um spine
=====================================

Three changes followed r05 (2b4a472):

- The spine grew from 95.04 to 115.02 um, and the die to 515.376 x
  257.580 um, still 2:1 with 9.936 um channels.
- The router's lane windows each register their own copy of the RE's
  subcarrier. On the wider die the compare into lane 7's window missed by
  131 ps from the west pins.
- The ``div_sync`` budget is 10% of the period, since the input ends at the
  divider flops on the early branch (reason in the constraints).

Detailed routing then stopped with no access point on all 3,248 SRAM pins:
the pins are 24 nm squares on M4 at the macro edge, and origins on the
0.054 x 0.27 um placement grid put them between tracks. With origins on
0.432 x 2.16 um (e2a2ae3) the top routed in 16 s with no violation. The figures below are from the layout of 22a3ca9.

=============================  ==========  ===========  ===========
figure                         r05         r06 place    r06 route
=============================  ==========  ===========  ===========
setup WNS at SS (ps)           -121.8      -30.1        +15.5
hold WNS at SS / FF (ps)       +15.4/+5.3  not run      +11.4/-4.2
setup WNS at FF (ps)           not run     not run      +195.7
global route overflow          43,144      not run      0
detailed route violations      not run     not run      0
cells (taps apart)             50,197      46,402       59,790
clk_core insertion, max (ps)   441         not run      504
clk_div2 insertion (ps)        not run     not run      403 to 495
=============================  ==========  ===========  ===========

The global router reported 69 gcell edges over their adjusted capacity by
70 tracks, all with free tracks, and no overflow remained. Hold at FF
misses by 4.2 ps, which the ECO stage is to mend. The clock report against
the skew targets and the RE capture window has not been written yet.
