Olallie-BMS specification
=========================

Olallie-BMS is the CSI-RS and TRS beam measurement engine of the scanner
receiver. It takes the resource elements (REs) of one OFDM symbol from the FFT
block, and for each of eight lanes it sweeps all 1,024 scrambling IDs over that
symbol. The top accumulates the energy of every ID per carrier over up to 16
occurrences and both antennas, reports the IDs whose metric passes a
threshold, and measures the resources that software selects. A lane serves one
carrier and one antenna (lane = 2 x carrier + antenna), so the eight lanes
cover four 100 MHz carriers on two antennas.

The ports, registers and report records are specified in the interface
document (Olallie-BMS interface). This document gives the function, the
arithmetic, the microarchitecture, the clocking and the floorplan.

Normal operation
----------------

Before the first sweep of a carrier, software clears the carrier's metrics.
Then, for each lane, software:

#. writes the lane's configuration (slot, symbol, first subcarrier, comb
   step, RE count, sequence offset m0, segment lengths and scale),
#. arms the lane, which latches that configuration for the capture window,
   the seeds and the sweep,
#. waits for the capture of the symbol (the router writes the REs into the
   lane's capture memory),
#. starts the sweep, which adds the energy of each of the 1,024 IDs into the
   carrier's hypothesis buffer,
#. releases the capture memory once it has no further use for the symbol.

After the last occurrence software starts the peak scan of the carrier, which
reports each ID whose metric is above the carrier's threshold. For a detected
ID software then arms and captures a symbol that holds it, runs an estimate on
both lanes of the carrier into one of 12 resource slots, and starts a
measurement of that slot, which reports CSI-RSRP, noise, SINR and, for TRS,
the timing and frequency phases.

The sizing parameter is ``HYPOTHESES`` (H) in ``bms_pkg``: the number of IDs
that a lane tests in one pass over its capture memory. H is a multiple of 4
from 12 to 24, and 16 is the planned value. A sweep takes
P = ceil(1024 / H) passes (64 at H = 16).

Arithmetic
----------

Every figure below is exact. The reference model (``model/``) computes the
same integers.

Captured REs
~~~~~~~~~~~~

A lane captures ``re_count`` REs (2 to 512) of one symbol: the RE at
subcarrier ``sc_first``, then every RE ``comb`` subcarriers further on. RE j
of the capture has sequence index m = m0 + j. Two REs share one 64-bit word
of the capture memory, in arrival order:

============  ==================
bits          field
============  ==================
[15:0]        I of RE 2w
[31:16]       Q of RE 2w
[47:32]       I of RE 2w + 1
[63:48]       Q of RE 2w + 1
============  ==================

The sweep reads W = ceil(re_count / 2) words. With an odd ``re_count`` the
upper half of the last word is written as zero.

Gold sequence and seeds
~~~~~~~~~~~~~~~~~~~~~~~

For ID n (0 to 1,023), slot ``ns`` and symbol ``l``, the scrambling seed is
that of the CSI-RS sequence:

.. code-block:: text

   A      = 14 * ns + l + 1
   c_init = (2^10 * A * (2n + 1) + n) mod 2^31

Seeds of consecutive IDs differ by a constant, so the seed unit steps them:
c_init(n + 1) = (c_init(n) + 2^11 * A + 1) mod 2^31.

Both m-sequences are held as 31-bit states. Bit i of the state of a
generator is x(k + i) at chip k, and the chip out is bit 0. One step is

.. code-block:: text

   x1: new bit 30 = s[3] ^ s[0]
   x2: new bit 30 = s[3] ^ s[2] ^ s[1] ^ s[0]

and shifts the state right by one. x1 starts at state 1, x2 at c_init.
Both are jumped N = 1600 + 2 * m0 steps before the first chip of a pass, so
that chip k of a pass is c(2 m0 + k) of the specification's sequence. The
jump of x2 is linear, so the lane computes the 31 columns of the jump matrix
(the state after N steps from each unit vector) when it is armed, and forms
each hypothesis's start state as the XOR of the columns selected by the bits
of its c_init.

Descrambling and segment sums
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Word w of a pass carries chips c(4w) to c(4w + 3). RE 2w uses c(4w) and
c(4w + 1), RE 2w + 1 uses c(4w + 2) and c(4w + 3). With s0 = 1 - 2 c0 and
s1 = 1 - 2 c1, the descrambled RE is the RE times the conjugate of the QPSK
symbol, without the 1/sqrt(2):

.. code-block:: text

   dI = s0 * I + s1 * Q
   dQ = s0 * Q - s1 * I

Each correlator adds both descrambled REs of a word into a 26-bit signed
coherent sum in one core cycle. A segment is ``det_segment`` words (1 to 63)
in a sweep and ``est_segment`` words in an estimate. Segments start at word 0
of a pass, and the last one may be shorter. At the end of a segment, with
scale shift S (0 to 20):

.. code-block:: text

   y = acc                             if S = 0
   y = (acc + 2^(S-1)) >> S            otherwise (arithmetic shift)
   y = min(max(y, -32768), 32767)      saturated, sticky flag if clipped

for I and Q alike. In a sweep the segment energy is e = yI^2 + yQ^2 (at most
2^31), and the pass energy of the hypothesis is the sum of its segment
energies, saturated at 2^32 - 1 with the sticky flag. In an estimate the
estimate is the pair (yI, yQ). The sticky flag (lane saturation) counts
only IDs 0 to 1,023. Hypotheses past ID 1,023 in the last pass are not part
of the sweep and set no flag.

Metrics and detection
~~~~~~~~~~~~~~~~~~~~~

The hypothesis buffer of carrier c holds one 32-bit metric for each ID.
Each pass energy of lane 2c or 2c + 1 is added into its ID's metric,
saturating at 2^32 - 1 with a sticky flag of the carrier. A clear sets all
1,024 metrics to zero. Metrics are undefined after power-up and after a
core reset until the carrier is cleared. The peak scan reports every ID
whose metric is strictly greater than the carrier's threshold, in ascending
ID order, and then an end-of-scan record with the number of detections.

With noise or a wrong ID at -12 dBFS, the unscaled energy of a 12-RE
segment is near 2^30.6, so the 42 segments of one pass sum near 2^36 and
the metric would saturate in its first pass. The scale shift brings the
segment sums to 16 bits before squaring. A shift of 6 divides the energy by
2^12, which leaves about 2^29 after 2 antennas x 16 occurrences. The shift is chosen per sweep by software.

Estimates and measurement
~~~~~~~~~~~~~~~~~~~~~~~~~

An estimate runs one ID in correlator 0 of both lanes of one carrier. Its
segment is one RB pair (``est_segment`` words), and each segment gives one
LS estimate h(a, k) for antenna a and RB pair k. At most 140 estimates per
antenna are kept. A core reset leaves every resource slot with n = 0. The
measurement of a resource with n estimates per antenna forms, over both
antennas:

.. code-block:: text

   P  = sum_a sum_k (hI^2 + hQ^2)
   D  = sum_a sum_{k>=1} |h(a,k) - h(a,k-1)|^2
   CI = sum_a sum_{k>=1} (hI(k) hI(k-1) + hQ(k) hQ(k-1))
   CQ = sum_a sum_{k>=1} (hQ(k) hI(k-1) - hI(k) hQ(k-1))
   XI, XQ: as CI, CQ between h2(a,k) of the partner resource and h(a,k),
           over k < min(n, n2), for TRS only

and reports

.. code-block:: text

   rsrp   = floor(P / (2n))  if n >= 1, else 0       saturated to 32 bits
   noise  = floor(D / (4(n - 1)))  if n >= 2, else 0 saturated to 32 bits
   signal = rsrp - noise           if rsrp > noise, else 0
   sinr   = floor(signal * 256 / noise)  if noise > 0, else 2^32 - 1
                                                       saturated to 32 bits
   timing_phase = angle(CI, CQ)
   freq_phase   = angle(XI, XQ)  for TRS, else 0

The angle is a 16-bit phase in units of 2^-16 turn, computed by CORDIC
vectoring exactly as follows, on 48-bit signed x and y:

#. If x < 0, negate x and y and start from a0 = 32768, else from a0 = 0.
#. Shift x and y right (arithmetic) by the least s at which both lie in
   [-2^29, 2^29).
#. With z = 0, for i = 0 to 15: if y >= 0, then x, y, z become
   x + (y >> i), y - (x >> i), z + t(i); else x - (y >> i), y + (x >> i),
   z - t(i). The shifts are arithmetic, and x and y are 32-bit signed.
#. The angle is (a0 + z) mod 2^16.

t(0..15) = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1,
1, 0.

The estimate counts n of the two antennas are equal in normal operation.
Where they differ, n is the smaller. For TRS, n2 is the partner's count,
and X pairs the partner's estimate with the conjugate of the resource's.
The normalization only shifts right, so the angle is accurate to a few
units for sums of 2^14 and more, and coarse for very small ones.

The timing phase is the phase step between adjacent RB pairs, and the
frequency phase the phase step between the two symbols of a TRS pair. The
host converts them to seconds and hertz from the numerology.

Microarchitecture
-----------------

Lane partition
~~~~~~~~~~~~~~

``bms_lane`` is hardened once and placed eight times. Every lane port is on
``clk_core`` and registered at the boundary.

==================  =====================================================
unit                function
==================  =====================================================
``bms_lane_regs``   configuration shadow, written by ``cfg_valid`` pulses;
                    working copy latched at arm; command decode
``bms_lane_ctrl``   arm, sweep and estimate sequencer; capture-memory
                    read address; segment and pass boundaries; sweep
                    cycle and pass counters; status
``bms_seed_unit``   jump columns and x1 start state at arm, c_init stepping,
                    seeds of the next pass during the current one
``bms_gold_x1``     shared x1 generator, 4 chips a cycle
``bms_correlator``  x2 generator, descrambling, coherent sums, scaling,
                    energy, pass energy (H copies)
``bms_lane_out``    pass energies on ``nrg_*``, estimates on ``est_*``
==================  =====================================================

The capture read data is registered at the lane pins and then copied into
four fan-out registers, each feeding a quarter of the correlators. A pass
over W words takes max(W, H + 8) cycles and passes run back to back, so a
sweep of 512 REs takes P x 256 core cycles. The sweep time is the number of
core cycles from the first to the last capture-memory read of the sweep,
both counted: (P - 1) x max(W, H + 8) + W, which is 16,384 at W = 256 and
H = 16. The lane sends it, and the pass count, after the last pass
energies. An estimate gives ceil(W / ``est_segment``) estimates.

Arming takes ceil(N / 4) + H + 16 cycles at most (under 1,100 for m0 up to
2,047), so a lane is armed long before the capture of its symbol is
complete. The latency from the start command to the first read is at most
16 core cycles, and from the last read to the done status at most
H + 24 core cycles. The start-to-done latency at the ports
(``FIGURE sweep_latency_cycles``, from the AXI4-Lite write of the start to
the interrupt) is therefore at most the sweep time plus 200 core cycles.

Top
~~~

=====================  ==========  ============================================
unit                   clock       function
=====================  ==========  ============================================
``bms_clock_reset``    core        dividers, clock muxes, reset synchronizers,
                                   divider phase in the core domain
``bms_re_capture``     div2        RE capture flops at the west pins
``bms_router``         div2, core  div2 pipeline, then per lane in core: window,
                                   ownership, count, pair packing, write
``bms_capture_mem``    core        256x64 SRAM and its port mux (8 copies)
``bms_hyp_accum``      core        metric read-modify-write, clear (4 copies)
``bms_peak_detect``    core        threshold scan of one carrier at a time
``bms_est_store``      core        estimation grant, estimate SRAMs
``bms_meas_engine``    core        measurement arithmetic and CORDIC
``bms_report``         core, div4  record FIFO and AXI4-Stream master
``bms_regs``           div2, core  AXI4-Lite slave, registers, commands,
                                   configuration stage to the lanes
=====================  ==========  ============================================

Size
~~~~

The requirements estimate 24,000 cells per lane and 16,000 cells of top
logic, about 210,000 placed cells in all. Synthesis at 12 hypotheses gives
28,253 cells per lane and 31,085 at the top, of which 10,167 are registers.
The layout adds cells for repair during placement, setup and hold repair,
the clock trees and the port buffers. The figures are those of run r21,
which built both levels from a clean clone:

==========  =============  ===========  ==============
level       requirements   synthesized  placed (r21)
==========  =============  ===========  ==============
lane        24,000         28,253       31,311
top logic   16,000         31,085       41,307
total       about 210,000  257,109      291,795
==========  =============  ===========  ==============

The eight lanes' synthesized logic alone exceeds the requirements' total,
so that figure is missed whatever the layout adds (see the README).

Clocks and resets
-----------------

``clk_core`` (813.8 ps) enters on the west edge. ``clk_div2`` (1,627.6 ps)
and ``clk_div4`` (3,255.2 ps) come from two divider flops in
``bms_clock_div``, clocked from the ``clk_core`` pin buffer on a branch of
their own. The divided clocks are created as generated clocks on a buffer
cell after each divider flop. Every rising edge of a divided clock falls on
a rising edge of ``clk_core``.

The core domain keeps a copy of the divider phase, ph (0 to 3), which
counts up by one on every core edge. ``clk_div2`` rises at the start of
each core cycle with an even ph, and ``clk_div4`` at the start of each core
cycle with ph = 0. A ``div_sync`` pulse sampled high on a core edge makes the
next cycle ph = 0 in the dividers and in the copy alike, so it changes
nothing when the phase is already aligned (ph = 3). A ``div_sync`` that
moves the phase while ``rst_core_n`` is released sets a sticky status bit.

The three functional clocks are one synchronous family, and every transfer
between them is register to register within one core period:

* div2 to core: the core side samples in a core cycle with an even ph.
* core to div2: the core register changes only at the end of a core cycle
  with an even ph, so it is stable for the whole div2 period.
* core to div4 and div4 to core: the same with ph = 0.

No false path, clock group or multicycle path is set among them.

Each reset pin passes through the two flops of a ``bms_reset_sync``
wrapper on its domain's clock, for assertion and release alike, and
every flop of the domain takes that registered output as a synchronous
reset. The registered reset of each domain also goes, as a level, to the
domains that exchange data with it. In ``scan_mode`` the synchronizers and
dividers are bypassed and all three trees carry ``scan_clk``.

.. list-table:: Clock tree targets at SS
   :header-rows: 1

   * - target
     - value
   * - insertion delay, ``clk_core``
     - 600 ps at most
   * - insertion delay, divided clocks
     - 715 ps at most
   * - exchanging sinks of the three clocks
     - T +/- 40 ps, T about 460 ps
   * - RE capture flops (``clk_div2``)
     - 390 +/- 30 ps
   * - skew within a clock, and core to each divided clock at
       exchanging flops
     - 100 ps at most

The divider flops, the buffers that start the divided clocks and the three
clock muxes are fixed beside the ``clk_core`` pin before placement, so the
divided roots start early and the RE capture flops gather next to them.
Each clock then gets a tree of its own. The tree builder knows one target
for each clock, so two groups of sinks are held off the trees while they
are built:

* The RE capture flops take a ``clk_div2`` branch of their own from the
  root. A leaf buffer drives every 24 flops, and delay buffers go in ahead
  of the leaf buffers until the flops' late arrival in the placement
  estimate reaches 425 ps at SS. Routed, that is 391.0 to 395.2 ps (run r21).
* Each SRAM clock pin is joined to the leaf of the nearest register on its
  clock. Clock gates sit higher in the tree and are passed over, since
  their nets would clock the SRAM early.

In shift, ``scan_clk`` enters all three trees at their muxes, behind the
dividers. The divided trees are balanced in func with the divider's delay
ahead of them, so their scan inputs take delay buffers until their
registers meet those of the core tree at FF. ``scan_clk``, ``scan_mode``
and ``scan_en`` enter at the west end of the south edge, the point of that
edge nearest the muxes. Port paths in shift count from the mean arrival
of ``scan_clk`` with no reconvergence credit, so every picosecond of
``scan_clk`` latency costs hold margin at the port registers under the 5%
derates.

Floorplan
---------

The lane holds about 3,860 um2 of cells after synthesis at 12
hypotheses, with its scan flops. At 58% utilization and an aspect of 1.5:1
this gives 105.408 x 71.280 um, on the row and site grid so that every copy
keeps its pins on track. The outline is frozen in the lane's settings, so
that a later synthesis moves neither the lane nor the top's die and pins.
All pins are on the north edge. South-row lanes are placed R0 and north-row
lanes MX, so every lane's pin edge faces the spine.

The routed lane of run r21 is drawn below, north edge up, with its pins along
that edge and the horizontal M6 supply straps that the top's M7 straps land
on.

.. image:: images/bms_lane_routed.png
   :alt: Routed bms_lane, run r21

The top follows from the lane. Two lanes and a spine of 115.02 um make
the height, and four lanes and three channels of 9.936 um, with edge
margins of 31.968 um, hold the die at 2:1: 515.376 x 257.580 um. A spine
of 95 um would leave only 11 um above and below the 84 um SRAM stacks, and
global routing overflows there by 43,144 tracks (run r05), since the lanes
block M1 to M6 and every east-west wire has to cross the SRAM walls on M6.
The margins are wide because the die is held at 2:1. The spine holds, west
to east, the RE capture flops and router head at the west pins, then for
each lane column a stack of two capture SRAMs (16.7 x 42 um each) with
their pin edge toward the column, the hypothesis buffer of each
carrier (16.7 x 84 um) between its two lane columns with its pins facing
east, and the estimate SRAMs, measurement engine, peak detector and report
logic in the centre. The AXI4-Lite and AXI4-Stream ports sit on the north
edge above the channel between lanes 1 and 2, the RE bus and ``clk_core``
on the west edge at spine height, and the scan ports on the south edge,
each lane column's chains in the channel west of it.

The spine of run r21 is drawn below, west to the left, with only its clock
wires. Each capture SRAM is labelled with its lane (south row below, north
row above) and each hypothesis buffer with its carrier. The RE capture flops
(yellow) sit against the west pins, with the leaf and delay buffers of their
``clk_div2`` branch and its wires (red).

.. image:: images/bms_top_spine.png
   :alt: Spine of bms_top, run r21, with the RE capture branch highlighted

Power uses M8 and M9 meshes over the whole die and M7 straps down to the
lanes' M6 pins. The static IR-drop limit of 3% is shared as 2.5% at the top
and 0.5% inside a lane, counting 4 mW for each 256x64 SRAM and 6 mW for each
256x128 SRAM.

Derivative at 16 hypotheses
---------------------------

The derivative runs the planned 16 hypotheses per pass: 64 passes of 256
cycles, so a sweep of 512 REs takes 16,384 core cycles against 22,016 at 12,
at the same clocks, ports, modes, SRAMs, constraints and targets. Everything
above holds for it except what this section gives. Its sources are the
release's patched copy (revision 2 of the register map, then the repair)
with the sizing package generated at ``HYPOTHESES`` = 16 (``make
h16-sources``), so ``ID`` reads 0x424D5302 and the capability register
reads 16. It is built in ``build/h16`` by the same flow scripts (``make
h16-TARGET``), with the few settings in which its layout differs in
``flow/h16``.

Size
~~~~

Each RE pair fans out to 16 correlators, four to a quarter's register
copy. The four added correlators take the lane to 35,700 synthesized cells
(run r21):

==========  =============  ===========  =============
level       requirements   synthesized  placed (r21)
==========  =============  ===========  =============
lane        24,000 at 16   35,700       39,365
top logic   16,000         31,200       42,266
==========  =============  ===========  =============

The size stays a listed miss: 357,186 placed cells in all against 210,000.

Floorplan
~~~~~~~~~

The lane's 5,295 um2 of cells with their scan flops give 118.800 x
80.460 um at 58% and 1.5:1 on the row and site grid. That outline is frozen
in the derivative's settings, so the top does not move with a later
synthesis. The top follows from it as in the release: two lanes and the
115.02 um spine make 275.940 um, and 2:1 makes 552.096 um. Four lanes and
three channels of 9.936 to 10.368 um leave edge margins of 23.328 um.
The capture SRAM stacks move with their lane columns, the hypothesis
buffers stay between the two columns of their carrier, and pins and power
grid are placed by the same queries.

.. image:: images/bms_top_h16_routed.png
   :alt: Routed bms_top of the derivative at 16 hypotheses, run r21

Clocks
~~~~~~

The lane's tree covers a lane 13% larger in each direction, and the east
lane column starts at x = 409.968 um against the release's 378.000 um. The
common target T follows from the derivative's own tree: 422.9 ps at SS in
run r21, 26.5 ps over the release's 396.4 ps, with insertion of 471.4 ps for
``clk_core`` and 484.4 ps for ``clk_div2`` (128.6 and 230.6 ps under their
limits). The RE capture flops keep their branch at 389.7 to 394.1 ps. The RE
hand-off then takes two steps, from the capture flops to the router's
``clk_div2`` stage and from there to its first core stage, and each must
stay within 100 ps in the clock tree alone. They read 43.4 and 34.8 ps at
SS, so one ``clk_div2`` stage serves and the core stage needs no arrival of
its own. The clock report prints both steps at SS and FF.

An SRAM whose clock pin lies more than 30 um from its leaf driver takes a
leaf buffer of its own beside the pin, fed by the net that feeds that leaf.

Margins
~~~~~~~

The derivative plans margin in, and its sign-off holds two goals: clock
slew at TT 57 ps at most, by the SRAMs' own leaf buffers, and hold at FF
5 ps at least. Sign-off times the shift port paths at FF against a
reference register of that corner, while the flow times SS and FF together,
so sign-off reads those paths some picoseconds under the flow's figure. The
top's last hold repair therefore keeps 14 ps in both builds. In run r21
sign-off reads the derivative's top at 45.032 ps of clock slew and +8.5 ps
of hold, and the release's top at 55.913 ps and +10.3 ps.
