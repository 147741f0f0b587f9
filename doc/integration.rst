Olallie-BMS integration notes
=============================

Olallie-BMS reaches the receiver as one hard block, ``bms_top``, with the
eight copies of the lane partition ``bms_lane`` inside it. Release 1.4 holds
two builds of the block. The release runs 12 hypotheses per pass and is
signed off as the levels ``bms_lane`` and ``bms_top``. The derivative runs
16, so that a sweep takes 16,384 core cycles against the release's 22,016,
and is signed off as ``bms_lane_h16`` and ``bms_top_h16`` (see Derivative
at 16 hypotheses below). Both are laid out from the same sources, a copy
of the frozen RTL to which the revision 2 patch of the register map
(``ERROR_SUMMARY``, ``ID`` 0x424D5302) and then the repair patch are applied
in that order. The derivative's copy also has its sizing package generated
at 16. The ports, registers and reset behaviour are specified in the
interface document (Olallie-BMS interface).

Each build has a hand-off of its own, made from its own layout alone.
``make handoff`` writes the release's to ``build/handoff``, and ``make
h16-handoff`` writes the derivative's to ``build/h16/handoff``. Each carries
the merged GDS of its top with the eight lanes, the LEF, Liberty views,
netlist and SPEF of its top and of its lane, the constraints of both modes
resolved on its top, its clock reports and the corrected sequential
libraries (see Hand-off views). Both builds define the modules ``bms_lane``
and ``bms_top`` with the same ports, so a chip holds exactly one of them and
links one build's views only. Software tells them apart by the H field of
``CAPABILITY``, which reads 12 or 16 (Olallie-BMS interface, Register map).

The figures in these notes come from run r21, one ``make signoff`` from a
clean clone that built both layouts, and each table names it. They are those
of the release unless they name the derivative. In run r21 the sign-off
command passed every level on every check that applies to it: 27 checks for
``bms_lane`` and for ``bms_lane_h16``, and 29 for ``bms_top`` and for
``bms_top_h16``, the clock slew at TT and the slew of the ``scan_en`` tree
at SS included (see Clocks and Scan).

Outline and pins
----------------

The block is 515.376 x 257.580 um, with its origin at the lower left corner.
The abstract gives no ``SYMMETRY``, and every edge named below assumes that
the block is placed R0. The outline is a whole number of sites (0.054 um) and
rows (0.270 um), so the chip should place the origin on its own site and row
grid, as the top does with its lanes.

The west edge faces the FFT block and carries the clock, the resets and the RE
bus at spine height. The register and stream ports leave by the north edge
over the channel between lanes 1 and 2, and the scan ports by the south edge.
The east edge has no pins. Pins on the west edge are on the horizontal layers
M4 and M6, and those on the north and south edges on the vertical layers M5
and M7.

.. list-table:: Signal pins, run r21 (from the top's final DEF)
   :header-rows: 1

   * - edge
     - ports
     - pins
     - position along the edge (um)
     - layers
   * - west
     - ``clk_core``
     - 1
     - 169.552
     - M6
   * - west
     - ``div_sync``
     - 1
     - 173.584
     - M6
   * - west
     - ``rst_core_n``, ``rst_div2_n``, ``rst_div4_n``
     - 3
     - 180.048, 175.836, 175.824
     - M6, M4, M6
   * - west
     - RE bus: ``re_valid``, ``re_lane_a/b``, ``re_sc_a/b``,
       ``re_i_a/b``, ``re_q_a/b``, ``re_slot``, ``re_symbol``
     - 106
     - 164.412 to 183.632
     - M4 (68), M6 (38)
   * - north
     - ``s_axil_*``
     - 120
     - 252.816 to 262.160
     - M5 (68), M7 (52)
   * - north
     - ``m_axis_*``
     - 75
     - 252.752 to 262.608
     - M5 (44), M7 (31)
   * - north
     - ``irq``
     - 1
     - 255.248
     - M7
   * - south
     - ``scan_clk``, ``scan_mode``, ``scan_en``
     - 3
     - 31.568 to 31.824
     - M5, M7
   * - south
     - ``scan_in``, ``scan_out`` [0:3], [16:19] (lanes 0 and 4)
     - 16
     - 30.396 to 31.836
     - M5, M7
   * - south
     - ``scan_in``, ``scan_out`` [4:7], [20:23] (lanes 1 and 5)
     - 16
     - 146.028 to 147.228
     - M5, M7
   * - south
     - ``scan_in``, ``scan_out`` [8:11], [24:27] (lanes 2 and 6)
     - 16
     - 260.028 to 262.608
     - M5, M7
   * - south
     - ``scan_in``, ``scan_out`` [12:15], [28:31] (lanes 3 and 7)
     - 16
     - 368.220 to 378.000
     - M5, M7
   * - south
     - ``scan_in``, ``scan_out`` [32:35] (top logic)
     - 8
     - 483.516 to 484.572
     - M5, M7

Positions are pin centres, as y on the west edge and x on the north and south
edges. The lanes sit in two rows against the north and south edges, at x =
31.968, 147.312, 262.656 and 378.000 um, and block M1 to M6 there. That is
why the north and south pins keep to the channels and the edge margins.

No signal of the chip's may be routed over the block, on any layer. The
abstract obstructs M1 to M9 over the whole outline, so a chip router will not
enter it. Over the block the chip may carry power only, on M8 and M9, and
only on top of the block's own straps of the same net (see the power grid
below).

Power grid
----------

The block is fed on M9. Its 24 VDD and 24 VSS straps on M9 are its supply
pins, and run the full height of the block from the south edge to the north
edge. M8 straps run east to west over the spine and over each lane, and M7
straps carry them down to the lanes' own M6 grids. The strap sizes are those
of the top's power grid settings, and the centres are read from its DEF.

.. list-table:: M8 and M9 straps, run r21
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - VDD to VSS gap (um)
     - pitch (um)
     - extent
     - centres (um)
   * - M9
     - vertical
     - 1.6
     - 1.0
     - 21.6
     - whole die height, 24 pairs
     - VSS at x = 5.296 + 21.6 k, VDD at x = 7.896 + 21.6 k, k = 0 to 23
   * - M8
     - horizontal
     - 1.6
     - 1.0
     - 21.6
     - spine, x 2.0 to 510.9
     - VSS at y = 75.44 + 21.6 k (k = 0 to 5), VDD at y = 78.04 + 21.6 k
       (k = 0 to 4)
   * - M8
     - horizontal
     - 1.6
     - 1.0
     - 21.6
     - over each lane, four pairs
     - south row VSS at y = 2.0 + 21.6 k, north row at y = 188.3 + 21.6 k,
       VDD 2.6 um above each

The abstract also lists the ends of the M7 straps over the lanes at the north
and south edges as VDD and VSS shapes. They are not supply entries, and the chip
should connect on M9 only.

The static IR-drop limit is 3% of the supply per rail, from the block's M9
pins to any cell. It is shared as 2.5% for the top and 0.5% inside a lane.
Sign-off computes the drop with ideal supplies at the pins, at the power of
the workload below, so the drop of the chip's own grid up to the M9 pins is
not part of it.

.. list-table:: Static IR drop at sign-off, run r21
   :header-rows: 1

   * - level
     - rail
     - limit
     - drop
     - worst point
   * - top
     - VDD
     - 2.5%
     - 1.337% (9.36 mV)
     - ``u_capture_mem_5`` SRAM
   * - top
     - VSS
     - 2.5%
     - 1.197% (8.38 mV)
     - ``u_capture_mem_6`` SRAM
   * - lane
     - VDD
     - 0.5%
     - 0.226% (1.58 mV)
     - a ``clk_core`` leaf buffer
   * - lane
     - VSS
     - 0.5%
     - 0.208% (1.46 mV)
     - the same ``clk_core`` leaf buffer

The power comes from the bench's ``workload`` test run on the routed netlist
with its parasitics, in the func mode at TT, with ``clk_core`` at 813.8 ps.
The test configures all eight lanes, captures one symbol in each, sweeps all
1,024 IDs on every lane at once, scans the four carriers for peaks, and runs
estimates and measurements that include a TRS pair, in 47,991.6 ns
(9,554.5 nJ, run r21). Glitch power is not counted.

.. list-table:: Power on the workload, run r21 (TT)
   :header-rows: 1

   * - part
     - power (mW)
   * - eight lanes, 6.609 mW each from the lane's own run
     - 52.87
   * - sixteen SRAMs: 55.22 from their Liberty views, and 4 per 256x64 and
       6 per 256x128 added by the sign-off configuration
     - 135.22
   * - top registers
     - 5.95
   * - top clock tree
     - 4.38
   * - top combinational logic
     - 0.66
   * - total
     - 199.09

Clocks
------

``clk_core`` (813.8 ps) is the only clock the chip supplies in func. It
enters on M6 at the west edge, 169.552 um up, and its pin loads the chip's
tree with 3.25 fF at SS (run r21). The divider flops, the buffers that start
``clk_div2`` and ``clk_div4``, and the three clock muxes are fixed within
14 um of the pin. Each clock then has a tree of its own. The divided clocks
are made inside the block, so no divided clock is an input.

The chip's tree should treat the ``clk_core`` pin as a sink with a pin
insertion delay equal to the mean arrival at the block's registers, so that
the block's registers take the edge together with the chip's. Every port
budget below counts from that mean arrival. The Liberty views give minimum
and maximum clock tree paths instead (13 to 42 ps and 421 to 453 ps at SS for
the rising edge, over the input slew range, in run r21). Their minimum is
the divider flops' early branch and their maximum the latest register, so
neither is a balance point.

.. list-table:: Clock arrival from the ``clk_core`` pin, run r21 (ps)
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - mean arrival at the registers, ``clk_core``
     - 384.3
     - 233.8
   * - mean arrival at the registers, ``clk_div2``
     - 405.5
     - 230.6
   * - mean arrival at the registers, ``clk_div4``
     - 391.4
     - 218.9
   * - latest arrival, ``clk_core`` (limit 600 at SS)
     - 444.8
     - 273.3
   * - exchanging sinks of the three clocks
     - 369.8 to 423.1
     - 217.1 to 254.7
   * - RE capture flops, ``clk_div2`` (window 360 to 420 at SS)
     - 391.0 to 395.2
     - 213.2 to 216.1
   * - divider flops, ``div2_q`` and ``div4_q`` clock pins
     - 25.4, 25.4
     - 14.1, 14.1
   * - mean arrival of ``scan_clk`` at the registers, shift
     - 490.0
     - 292.4

The mean arrivals are those of the sign-off timer, and the other rows come
from the project's clock report on the same layout. At TT the three mean
arrivals are 288.1, 293.5 and 280.7 ps.

The clock slew meets the specification's 60 ps limit at TT on every clock pin
of the top, and the top's clocks check passes. The worst is 55.913 ps, at
``nrg_data[150]$_DFF_P_/CLK``, and none of the 10,169 clock pins in func
(10,167 in shift) is over the limit. Each clock leaf buffer drives the clock
pin of one SRAM at most. Every other clock figure of the check passes too,
port skew included.

The three functional clocks, ``clk_core``, ``clk_div2`` and ``clk_div4``, are
one synchronous family. Every rising edge of a divided clock falls on a rising
edge of ``clk_core``, and all transfers between them are timed register to
register within one core period. No false path, clock group or multicycle
path is set among them. The chip should time its paths to the block's
``clk_div2`` and ``clk_div4`` ports as synchronous to ``clk_core`` in the
same way.

FFT block
~~~~~~~~~

* The RE bus is sampled by the first flops behind the west pins, with only
  input buffers ahead of them.
* ``clk_div2`` at the RE capture flops lands within 360 to 420 ps of the
  ``clk_core`` pin at SS (391.0 to 395.2 ps in run r21). These 106 flops take
  a branch of their own from the root of ``clk_div2``, ahead of the common
  target. The FFT block balances its launch flops to that window.
* The RE budget gives the FFT block 1,058 ps of the 1,627.6 ps ``clk_div2``
  period, from the mean ``clk_div2`` arrival at the block's registers to the
  pin. The capture flops are clocked 10.3 to 14.5 ps ahead of that mean at SS
  in run r21, and the block's share of the period covers the difference.
* Both REs of a beat belong to the symbol that ``re_slot`` and ``re_symbol``
  give.
* The REs of one lane arrive in ascending subcarrier order within a symbol.
  A lane's RE that breaks the order is not captured and sets the lane's
  order error bit.

Divider sync
~~~~~~~~~~~~

* ``div_sync`` must be pulsed for one core cycle while all three resets are
  asserted, after power-up and after every exit from ``scan_mode``, from the
  same chip divider sync that aligns the FFT block's dividers. The core edge
  that samples the pulse high is a rising edge of both divided clocks.
* A ``div_sync`` outside reset that moves the phase sets ``STATUS`` bit 3.
  Software should treat that as a fault of the chip's divider sync.
* ``div_sync`` ends at two groups of flops. The two divider flops sit on
  their early branch of ``clk_core`` (both 25.4 ps after the pin at SS in
  run r21). The core domain's copy of the phase and its phase-moved bit
  sit on the balanced tree. Both groups take the pulse on the same core
  edge only if the pin changes inside a window that runs from the mean
  ``clk_core`` arrival at the registers to 81.4 ps after it. That window is
  the chip's requirement, and the port budget below gives it. The mean
  arrivals in the table are those of the sign-off timer.
* A ``div_sync`` that changes before the window, for example one launched
  near the chip's clock root, reaches the phase copy one core edge ahead of
  the divider flops. The copy then runs a core cycle ahead of the divided
  clocks, every transfer between the core and a divided clock is off by a
  cycle, and the report stream repeats records.

.. list-table:: ``div_sync`` window after the ``clk_core`` pin edge, run r21 (ps)
   :header-rows: 1

   * - build
     - SS
     - FF
   * - release, 12 hypotheses
     - 384.3 to 465.7
     - 233.8 to 315.2
   * - derivative, 16 hypotheses
     - 414.4 to 495.8
     - 255.9 to 337.3

Port budgets and exceptions
---------------------------

Each budget is the part of the period that the chip may use outside the
block, counted from the mean arrival of the named clock at the block's
registers at each corner. For an input it is the latest arrival at the pin
(``set_input_delay -max``), and for an output the time the chip needs after
the pin (``set_output_delay -max``). Every minimum is 0 ps, so an input may
change from the mean arrival of the launching edge on, and an output changes
no earlier than that. Every input is timed behind a ``BUFx4_ASAP7_75t_R``
and every output into 5 fF. The last column is the least share for the chip
that the sign-off configuration accepts.

.. list-table:: Port budgets in func
   :header-rows: 1

   * - ports
     - dir
     - clock (period, ps)
     - chip (ps)
     - block (ps)
     - sign-off share
   * - ``re_*``
     - in
     - ``clk_div2`` (1,627.6)
     - 1,058
     - 569.6
     - 1.058 ns
   * - ``s_axil_*`` inputs
     - in
     - ``clk_div2`` (1,627.6)
     - 813.8
     - 813.8
     - 50%
   * - ``s_axil_*`` outputs
     - out
     - ``clk_div2`` (1,627.6)
     - 813.8
     - 813.8
     - 50%
   * - ``irq``
     - out
     - ``clk_div2`` (1,627.6)
     - 813.8
     - 813.8
     - 50%
   * - ``m_axis_tready``
     - in
     - ``clk_div4`` (3,255.2)
     - 1,464.84
     - 1,790.36
     - 45%
   * - ``m_axis_tdata``, ``tkeep``, ``tvalid``, ``tlast``
     - out
     - ``clk_div4`` (3,255.2)
     - 1,464.84
     - 1,790.36
     - 45%
   * - ``div_sync``
     - in
     - ``clk_core`` (813.8)
     - 81.38
     - 732.42
     - 10%
   * - ``scan_in[35:0]``
     - in
     - ``clk_core`` (813.8)
     - 406.9
     - 406.9
     - 50%
   * - ``scan_out[35:0]``
     - out
     - ``clk_core`` (813.8)
     - 406.9
     - 406.9
     - 50%
   * - ``rst_core_n``, ``rst_div2_n``, ``rst_div4_n``
     - in
     - none
     - asynchronous
     - 813.8 from the pin to the first synchronizer flop
     - reset crossing

The scan pins keep a core budget in func because the scan flops check their
scan inputs in every mode. In shift, every input and output, functional
ports included, is timed against ``scan_clk`` (10,000 ps) with 5,000 ps for
the tester and 5,000 ps for the block, from the mean ``scan_clk`` arrival.

The constraints of the two modes hold the exceptions below, each with its
reason written beside it.

.. list-table:: Timing exceptions
   :header-rows: 1

   * - mode
     - exception
     - reason
   * - func
     - ``clk_div2`` and ``clk_div4`` created as generated clocks on the
       buffer output after each divider flop
       (``u_clock_reset.u_clock_div.u_div2_buf/Y``, ``u_div4_buf/Y``)
     - A clock defined on the flop's own output stops the tree builder.
   * - func
     - case analysis 0 on ``scan_mode`` and ``scan_en``
     - The clock muxes stay on the functional clocks, and the scan flops and
       clock gates on their data inputs.
   * - func
     - ``set_max_delay 813.8 -ignore_clock_latency`` from the three reset
       pins
     - The pins are asynchronous and feed the first flop of their
       synchronizers. The bound keeps the wire inside one core period, so
       the synchronizer and not the wire decides when a domain sees a change.
   * - func
     - ``set_false_path -hold`` from the three reset pins
     - The second synchronizer flop absorbs a change that arrives early.
   * - shift
     - case analysis 1 on ``scan_mode`` and ``scan_en``
     - The muxes put ``scan_clk`` on all three trees and bypass the reset
       synchronizers, and every scan flop and clock gate takes its scan
       input.
   * - shift
     - case analysis 0 on ``clk_core``
     - The tester holds ``clk_core`` low while it shifts. Only the two
       divider flops, which are on no chain, still see it, and they keep
       their state.

Two groups of registers are clocked apart from the mean arrival on purpose,
and the sign-off configuration lists them with their reasons: the two divider
flops on their early branch, and the 106 RE capture flops on theirs.

Resets
------

* The three resets are asynchronous at the pins and synchronized inside for
  both edges. A domain sees its reset two of its own clock edges after the pin
  changes. Each reset can be asserted alone, and the clocks keep running.
* Hold each reset pin low for at least three cycles of its domain's clock.
  The pins are sampled on that clock for assertion too, so a shorter pulse
  can be missed or give a reset of one cycle.
* At power-up, start ``clk_core`` with all three resets asserted and
  ``scan_mode`` and ``scan_en`` low. Pulse ``div_sync`` while the resets are
  still asserted, then release them. The bench waits 6 core cycles before the
  pulse and 12 after it, releases all three together, and reads ``STATUS``
  bits 0 and 1 high with bit 2 low within 400 core cycles.
* ``rst_div4_n`` must be paired with the reset of the host fabric's stream
  receiver, so that no record is left half taken on either side.
* After a release of ``rst_core_n`` or ``rst_div2_n`` the block rewrites the
  lane configuration from its register file, in under 100 core cycles.
  Commands written meanwhile are answered SLVERR, and software retries them
  once ``STATUS`` bit 2 is low.

Scan
----

* ``scan_mode`` high selects ``scan_clk`` for all three trees and bypasses
  the dividers and the reset synchronizers, so the reset pins act directly as
  synchronous resets of the ``scan_clk`` domain. ``scan_en`` high shifts.
* To enter test, stop ``clk_core`` low first and raise ``scan_mode`` a few
  core periods later, so that no tree sees a runt edge at the mux. The tester
  keeps ``clk_core`` low while it shifts.
* After ``scan_mode`` falls, restart ``clk_core`` and repeat the power-up
  sequence with its ``div_sync`` pulse.
* 36 chains: chains 4L to 4L + 3 run through lane L, chains 32 to 35 through
  the top logic. Each lane column's chains leave by the south edge in the
  channel west of it.
* ``scan_clk``, ``scan_mode`` and ``scan_en`` sit at the west end of the
  south edge, nearest the clock muxes beside ``clk_core``. The tester's
  port timing in shift counts from the mean ``scan_clk`` arrival at the
  registers (490.0 ps at SS in run r21), so a late ``scan_clk`` at the pin
  moves every shift port budget with it.
* The ``scan_en`` tree meets the specification's 320 ps slew limit at every
  corner and in both modes, and the top's electrical check passes. Its worst
  pin is at SS, 286.9 ps at
  ``u_hyp_accum_1.g_lane[0].held_word[75]$_DFF_P_/SE`` in run r21, and no
  pin of the top is over the limit.

SRAM views
----------

The sixteen SRAMs (eight ``fakeram_256x64`` capture memories and eight
``fakeram_256x128`` hypothesis and estimate memories) have a typical timing
view only. The block times them at every corner with derates of 10% instead
of 5%, and their power is what their Liberty views and the sign-off
configuration state. Everything that rests on those views is an estimate:

* the slack of every path into and out of an SRAM, at every corner,
* 135.22 mW of the 199.09 mW of the workload (run r21),
* the IR drop at the top, whose worst points are at capture SRAMs (1.337% on
  VDD and 1.197% on VSS in run r21).

The SRAMs have no layout of their own here. The merged GDS holds them as
empty cells, and the block's LVS and DRC take them as their LEF pins. The
chip's GDS merge must supply their layout.

Derivative at 16 hypotheses
---------------------------

The derivative is integrated as the release is. It has the same ports,
modes, port budgets, clocks, exceptions, scan chains and register map, and
its capability register reads 16. What differs is the size, the pin
positions that follow from it, and the clock and power figures. Its views
come from ``make h16-handoff``, which builds them in ``build/h16/handoff``
from the derivative's own layout as ``make handoff`` builds the release's,
with the same timing comparison.

.. list-table:: Derivative at 16 hypotheses, run r21
   :header-rows: 1

   * - figure
     - release
     - derivative
   * - outline (um)
     - 515.376 x 257.580
     - 552.096 x 275.940
   * - lane outline (um)
     - 105.408 x 71.280
     - 118.800 x 80.460
   * - ``clk_core`` pin, west edge (um up)
     - 169.552 (M6)
     - 170.704 (M6)
   * - M9 straps of each supply
     - 24
     - 26
   * - mean arrival at the registers, SS: ``clk_core``, ``clk_div2``,
       ``clk_div4`` (ps)
     - 384.3, 405.5, 391.4
     - 414.4, 431.2, 421.7
   * - the same at FF (ps)
     - 233.8, 230.6, 218.9
     - 255.9, 246.0, 241.8
   * - latest arrival, ``clk_core``, SS (limit 600 ps)
     - 444.8
     - 471.4
   * - RE capture flops, ``clk_div2``, SS (window 360 to 420 ps)
     - 391.0 to 395.2
     - 389.7 to 394.1
   * - mean arrival of ``scan_clk`` at the registers, shift, SS (ps)
     - 490.0
     - 569.3
   * - worst clock slew at TT (limit 60 ps)
     - 55.913
     - 45.032
   * - power on the workload at TT (mW)
     - 199.09
     - 202.37
   * - static IR drop at the top, VDD (limit 2.5%)
     - 1.337%
     - 1.285%

The FFT block's RE bus keeps its budget, and the RE capture flops keep
their window, so the FFT block's launch needs no change. The lane column
edges move with the wider lanes, so the pins on the north and south edges
move too, each kept inside its channel or edge margin by the same rules.
The chip reads their places from the derivative's LEF.

Hand-off views
--------------

``make handoff`` collects in ``build/handoff`` the merged GDS of the top with
its eight lanes, the LEF of the top and of the lane, a Liberty view of each at
SS, TT and FF, the SPEF of each level at each corner, both final netlists, the
constraints of both modes at SS and FF, the clock report at SS and FF, the
corrected sequential libraries (see Clock gates in shift mode below), the
timing comparison below and a SHA-256 list. ``make h16-handoff`` collects the
same views of the derivative in ``build/h16/handoff``. Every view of a
hand-off comes from its own build's layout. Each Liberty view is written in a
session of its own, from the constraints without their driving cells, so the
fast view keeps its own clock-to-output delays. The lane's views are those of
the partition placed eight times. The SPEF files come from sign-off's own
extraction, which includes the via resistances. The router's extraction,
which the project's flat timing reads, gives 7.4 ps less slack on the
release's worst func setup path at SS and 3.1 ps less on the derivative's in
run r21 (see the table below).

The hand-off constraints stand alone. The project's constraints take their
port references from the sign-off command's SDC helper, which finds the mean
clock arrival once the tree is built. For the hand-off, each mode's
constraints are written after the tree with every port reference resolved to
a register pin of the top (``scripts/handoff_sdc.tcl``), with the lanes read
as blocks, as sign-off reads them. The register nearest the mean is not the
same at SS and FF, so each corner has its own file
(``bms_top.func.SS.sdc`` and so on). Every exception keeps its comment.

Before the list of sums is written, each mode and corner is timed in a fresh
session that runs in a copy of the hand-off and reads nothing but it and the
kit's cell and SRAM libraries, its sequential cells from the hand-off's
corrected copies. A file trace of each session shows that, and that
the helper is never looked for. The top view, with the lanes by their
Liberty views, must agree with sign-off within 2 ps in setup and hold, or
the list of sums is not written. A flat view with the lanes as netlists is
printed beside the project's flat timing. The constraints that each session
reads back must equal, line for line, those resolved with the helper.

The comparison of run r21 passes for both builds, so both hand-offs carry
their list of sums. In both modes at SS and FF the top view's worst setup and
hold slacks equal sign-off's to 0.0 ps, and the constraints of all eight
sessions equal those resolved with the helper.

.. list-table:: Hand-off timing in func, run r21 (ps)
   :header-rows: 1

   * - build
     - figure
     - top view and sign-off
     - flat view
     - project's flat timing
   * - release
     - setup at SS
     - 22.8
     - 22.8
     - 15.4
   * - release
     - hold at FF
     - 10.3
     - 9.1
     - 9.3
   * - derivative
     - setup at SS
     - 10.0
     - 10.0
     - 6.9
   * - derivative
     - hold at FF
     - 8.5
     - 8.5
     - 11.4

Clock gates in shift mode. The kit's sequential Liberty splits the falling
arc from ``CLK`` to ``GCLK`` of every ICG cell in two, one under the condition
``(ENA) + (!ENA * SE)`` and one under ``(!ENA * !SE)``. With ``scan_en`` held
at 1 by case analysis, as in shift mode, OpenSTA does not decide the first
condition and propagates no clock through the gate, so the registers behind
every clock gate go untimed in shift. The gate passes the clock whenever
``ENA`` or ``SE`` is high, which is what the first condition says, so the
hand-off carries copies of the nine sequential libraries (three threshold
flavours at SS, TT and FF) with that one condition removed and nothing else
changed, written by ``scripts/icg_liberty.py``. The layout, the project's
timing scripts and the hand-off sessions read these copies; the sign-off
command makes the same correction in its own copies. The chip's timer should
read them, or make the same change, in place of the kit's sequential files,
or the shift figures read more slack than they have.

The views are built from the committed sources and are not kept in the
repository.
