r21: the repair of five port faults, laid out anew in both builds
=================================================================

r21 is one unbroken ``make signoff`` from a fresh clone of 264ff91, with a
new, empty build folder (``SIGNOFF_RECORD=1 SIGNOFF_JOBS=9 make signoff``).
It built the release at 12 hypotheses per pass and the derivative at 16 from
the patched sources (the frozen RTL, then ``eco/rev2.patch``, then
``eco/repair.patch``) to GDS, ran the sign-off command on the four levels,
and then every project check of both tops and both hand-offs. Its figures
were recorded into ``runs/signoff.csv``, so the ``record`` check is not
applicable in this run. For its first 25 minutes the machine also ran CI
from another clone.

**All four sign-offs pass, and every step of the script passed (27 of 27,
2 h 14 min).**

Cause
-----

Five inputs that the interface allows gave wrong results at the ports of
release 1.3, in both builds (design review P1 to P5): a measurement took
antenna 0's estimate count where antenna 1 had fewer, an estimate into the
slot of a running measurement tore it, correlators holding IDs above 1,023
in the last pass set lane saturation at 12 and 24 hypotheses, a re-arm at
the end of the previous arm's seeds raised the armed bit from the old seeds,
and the lowest pending peak scan always started first, so rescans starved a
higher carrier. ``eco/repair.patch`` mends each cause and adds a test of
each to the bench, inside the ``estimates``, ``saturation`` and ``commands``
runs, since the sign-off allows a bench twelve runs and the top's bench had
twelve. On the frozen RTL with revision 2 the three runs fail with the
tests' own lines, for example::

    BENCH FAIL estimates: meas_count: estimate 0100014d gives 18 per antenna, expected 15
    BENCH FAIL saturation: lane_high_ids: lane saturation with the sequence of ID 1025: 0120 reads 00000353, expected 00000000 under mask 00000040
    BENCH FAIL commands: rearm: second arm 222 cycles after the first: armed bit read 22 cycles after the arm, 534 after a lone arm
    BENCH FAIL commands: scan_order: scan of carrier 3 not among the first three, carriers 0 1 0 1 0 1 0 1

With the repair every run passes at 12 and 16 hypotheses. The reference
model also counted hypotheses past ID 1,023 as saturated; its fix leaves the
vectors, which it writes at 16, unchanged.

Fix in the layout
-----------------

Since the lane and the top both change in both builds, each level was laid
out anew from its patched sources rather than by an ECO. Two settings
followed from the first layouts:

* The release lane's outline followed synthesis: the repaired lane
  synthesized to 28,253 cells (28,114 before) and came out 105.840 x 71.820
  um, 7,601 um2 against its die-area goal of 7,514 um2. Its outline is now
  frozen at the RTL freeze figure, 105.408 x 71.280 um, as the derivative's
  is.
* A first fresh release top, of revision 2 alone while the repair was
  written, with the last hold repair keeping 5 ps, read hold
  at FF +0.2 ps at sign-off in shift (``s_axil_wdata[27]``), 5 ps under the
  stage's figure, the gap that the derivative had shown (H3). Both tops now
  keep 14 ps, and the release top reads +10.3 ps in r21.

The revision 2 ECO on release 1.1's routed top is no longer needed and left
the build and CI.

Results
-------

::

    SIGNOFF PASS bms_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bms_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS bms_lane_h16: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bms_top_h16: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``runs/signoff_bms_*.txt`` hold the four outputs. Final DEFs: release lane
4bbc96bf, top 61156a00; derivative lane f1a91ed1, top c92c7cec, equal to
those of the layouts in the working tree that the sign-off command was first
run on.

Timing at sign-off (ps, 5% OCV, the lanes by their views at the top), against
release 1.3 (r16 for the release's top, r19 for the rest):

=====================  ========  ========  ========  ========  ========  ========
figure                 release   release   release   release   deriv.    deriv.
                       lane r19  lane r21  top r16   top r21   top r19   top r21
=====================  ========  ========  ========  ========  ========  ========
func setup, SS         +31.7     +26.4     +13.0     +22.8     +2.4      +10.0
func setup, TT         +147.0    +143.2    +134.3    +132.4    +100.5    +135.3
func hold, SS          +29.6     +34.5     +16.9     +33.0     +21.1     +34.1
func hold, FF          +10.4     +9.1      +3.619    +10.3     +8.5      +8.5
shift hold, SS         +29.6     +34.5     +14.3     +28.4     +21.1     +25.3
shift hold, FF         +10.4     +9.1      +3.619    +10.3     +7.954    +8.5
clock slew, TT         32.2      29.9      59.111    55.913    55.557    45.032
power, TT (mW)         6.55      6.61      198.4     199.1     203.2     202.4
IR drop                0.23%     0.23%     1.34%     1.34%     1.50%     1.28%
placed cells           30,421    31,311    40,477    41,307    41,925    42,266
=====================  ========  ========  ========  ========  ========  ========

The derivative's lane: setup +30.3 ps at SS, hold +11.5 ps at FF, clock slew
33.1 ps, 39,365 placed cells (39,600 in r19). Its top's goals hold: clock
slew at TT 45.032 ps (at most 57), hold 8.522 ps (at least 5), die area
152,345 um2 (at most 152,346), and the bench's 16,384 sweep cycles in 64
passes.

Mutants: the release's lane 27 of 30 and 20 of 20 in control logic (the
datapath clock gate's test enable, bit 3 of the pass count and an estimate
start meeting a one-cycle core reset survive); both tops 30 of 30 and 19 of
20 (``bms_cfg_stage.sv:191`` survives); the derivative's lane 28 of 30 with
its own lane testbench, 25 of 30 by the top-level testbench alone.

Own checks
----------

Every project step passed on both builds' final layouts:

* Flat timing of each top with its eight lane netlists on the router's
  extraction: release func setup +15.4 ps at SS, hold +9.3 ps at FF, shift
  hold +33.4 ps (SS) and +9.3 ps (FF); derivative +6.9, +11.4, +28.0 and
  +11.4 ps.
* The clock reports at SS and FF, 35 of 35 figures each
  (``runs/clock_report_r21.txt``, ``runs/clock_report_r21_h16.txt``): T =
  396.4 ps in the release and 422.9 ps in the derivative, the RE hand-off
  steps 32.0 and 53.3 ps, and 43.4 and 34.8 ps, at SS.
* Both hand-offs: the stand-alone constraints timed afresh equal sign-off in
  both modes at SS and FF (0.0 ps), so the lists of sums were written::

      func  SS     setup wns        22.8      22.8    0.0       22.8      15.4    7.4  PASS
      func  FF     hold wns         10.3      10.3    0.0        9.1       9.3   -0.2  PASS
      func  SS     setup wns        10.0      10.0    0.0       10.0       6.9    3.1  PASS   (derivative)
      func  FF     hold wns          8.5       8.5    0.0        8.5      11.4   -2.9  PASS   (derivative)

* Equivalence of the final lane and top netlists of both builds to their
  patched RTL, every point decided (EQUIVALENT).
* The vectors written again by each patched model equal the committed ones,
  and the four-state reset check passes on both builds' sources.
* Targets: release 13 figures, none failed, 1 open (291,795 placed cells);
  derivative 14 figures, none failed, 2 open (357,186 placed cells, the
  lane's 39,365 against 24,000).
* Floorplan checks of both placed levels, 36 chains traced.
* Scan shift through every chain of the final netlists: 58,439 bits in the
  release and 50,439 in the derivative, all 36 chains.
* Cell account of both levels by stage, and the pictures, which equal those
  drawn from the same layouts in the working tree.

Step times
----------

==================  ==========  ==============================================
step                time (s)    result
==================  ==========  ==============================================
layout              259         release lane and top to GDS
h16_layout          307         derivative lane and top to GDS
signoff_lane        714         SIGNOFF PASS, 27 checks
signoff_top         1,721       SIGNOFF PASS, 29 checks
signoff_lane_h16    653         SIGNOFF PASS, 27 checks
signoff_top_h16     1,955       SIGNOFF PASS, 29 checks
clock_report        349         35 of 35 figures at SS and FF
flat_timing         348         every mode and corner met
h16_clock_report    429         35 of 35 figures
h16_flat_timing     426         every mode and corner met
handoff             314         PASS, equal to sign-off
h16_handoff         370         PASS, equal to sign-off
vectors             2           the committed vectors
four_state          0           pass
equivalence         16          both final netlists equivalent
targets             12          none failed, 1 open
floorplan           4           pass
scan_shift          13          36 chains, 58,439 bits
cell_account        26          pass
pictures            28          pass
h16_vectors         2           the committed vectors
h16_four_state      0           pass
h16_equivalence     17          both final netlists equivalent
h16_targets         16          none failed, 2 open
h16_floorplan       4           pass
h16_scan_shift      14          36 chains, 50,439 bits
h16_cell_account    28          pass
total               8,027       27 passed, 0 failed (2 h 14 min)
==================  ==========  ==============================================

Also run on the same sources, by hand: the ``--seed 3`` draw of the top's
mutants, 25 of 30 (under its bar of 26, listed in the README). Not run in
r21: the noise sweep and the summary variants (CI steps), and a release run
of the sign-off command (``--release``), which would fail the derivative's
lane on the locked testbench's mutants (listed in ``tb/pending``).
