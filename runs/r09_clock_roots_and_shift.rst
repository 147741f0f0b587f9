r09: clock roots at the pin, the RE branch and shift hold
=========================================================

Two misses were left after r08: the RE capture flops at 448 to 450 ps at SS,
outside their 360 to 420 ps window, and shift hold at FF (-31.1 ps). Both
came from the clock structure. The placer had put the divider flops and the
three clock muxes in the middle of the spine, 265 um from the RE capture
flops, and the tree builder gives every sink of a clock the same target. In
shift, ``scan_clk`` entered the divided trees at their muxes, behind the
divider delay that the func trees were balanced with, so the divided
registers came early.

Fixes, in the order they were tried on the layout (all at 8 threads, each
top build from the tree to GDS in about 3 minutes):

* The divider flops, the divided clocks' start buffers and the three muxes
  are fixed beside the ``clk_core`` pin before global placement.
* The RE capture flops are held off the ``clk_div2`` tree and take a branch
  of their own from its root: five leaf buffers and five delay buffers,
  added until the late arrival in the placement estimate reaches 425 ps.
* SRAM clock pins are joined to a register's leaf, never to a clock gate's
  net. One hypothesis buffer had been joined to a gate's net and was clocked
  97 ps ahead of its drivers.
* A stage after the tree delays the divided trees' scan inputs until their
  registers meet the core tree's in shift. Balanced at FF alone, shift hold
  fell to -92.5 ps (FF) and -160.9 ps (SS): the shift controls entered at
  the east end of the south edge, 513 ps of repeated wire from the muxes at
  FF, and port paths in shift count from the mean ``scan_clk`` arrival with
  no reconvergence credit, so the 5% derates on that latency alone cost
  about 50 ps. The flat timing script also read its constraints before the
  parasitics, which put the port references 60 ps early.
* The shift controls moved to the west end of the south edge (170 ps to the
  muxes at FF), and the flat timing and clock report now read the SPEF
  first, as sign-off does. Shift hold: -37.6 ps (FF), -73.0 ps (SS). The
  delay buffers scale more from FF to SS than the trees, whose wires do
  not, so a balance at FF leaves the divided trees late at SS.
* The balance is now taken on the mean of the FF early and SS late
  arrivals, and the ECO loads the shift constraints as a second mode, so
  that one hold repair pads both modes while it sees func setup. Shift
  hold passed, but func setup at SS came to -0.9 ps in flat timing (one
  div2-to-core path into the configuration stage).
* The flow repairs setup with a margin of 10 ps, and the ECO sizes cells
  for setup before the hold repair.

The last layout was built at 4ce3cf5. Flat timing and the clock report over
the top and all eight lane netlists with their parasitics:

==================================  =================  =================
figure                              r08                r09
==================================  =================  =================
func setup WNS, SS                  +22.7 ps           +22.8 ps
func hold WNS, FF                   +7.4 ps            +7.4 ps
shift hold WNS, SS                  +2.2 ps            +5.1 ps
shift hold WNS, FF                  -31.1 ps           +6.1 ps
clk_core insertion, SS (600)        498.2 ps           483.8 ps
clk_div2, clk_div4 insertion, SS    502.7, 485.6 ps    495.0, 459.3 ps
skew core, div2, div4, SS           32.1, 22.2, 5.0    49.1, 68.1, 11.4
core to divided skew, at most       35.9 ps            59.5 ps
RE capture flops, SS (360 to 420)   448.3 to 450.0     392.4 to 396.8
exchanging sinks, SS                431.7 to 467.6     401.0 to 460.5
top cells (taps and fill apart)     59,131             64,233
==================================  =================  =================

The two-mode ECO added 1,125 cells, most of them hold buffers on port
paths in shift (RE bus, AXI4-Lite and reset inputs), whose func budgets
have hundreds of ps to spare.

The top's first whole sign-off on this layout (70 minutes at -j 8,
recorded into ``runs/signoff.csv``) passed 28 checks,
among them slack in both modes at every corner (setup +27.4 ps, hold
+4.7 ps at worst), clocks, LVS, DRC, IR drop and mutants. It failed one:

    FAIL  levels       0 of 1 items passed, 0 s
            fail bms_lane: no run of its own has judged this GDS; see 'signoff help levels'

The lane's passing whole run was made in an earlier build folder. The lane
rebuilt here is the same, byte for byte in its DEF and views, but the
check wants the lane's own run on this GDS. The lane's whole sign-off was
run again here (SIGNOFF PASS, 27 checks, 24 minutes at -j 6), and then the
top's (85 minutes at -j 8). That second run passed levels and 28 other
checks, and failed one:

    FAIL  record       22 of 23 items passed, 0 s
            fail power_mw: 200.3, recorded as 146.72 (within 2.93)

With the lane's run found, each of the eight lanes counts with the 6.7 mW
of its own run, which the first run had left out. The power figure was
recorded again (``--only power --record``), and a third whole run of the
top followed (``runs/signoff_bms_top.txt``). It ended in

    SIGNOFF PASS bms_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks on the same layout: the scan shift through all 36 chains of the
routed netlists passed (2,798 shift cycles, 58,439 bits checked), and
``make targets`` passed every target but the placed-cell total (311,233
against about 210,000), which stands in ``signoff/pending``.

