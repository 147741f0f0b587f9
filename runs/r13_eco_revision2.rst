r13: the revision 2 ECO on the routed top of release 1.1
=========================================================

r13 brings revision 2 of the register map into the routed top of release 1.1
as a functional ECO: ``ERROR_SUMMARY`` at 0x0018 and ``ID`` 0x424D5302
(Olallie-BMS interface, Register map and Interrupts). The RTL and bench
change is ``eco/rev2.patch``, which make applies to a copy of the sources in
``build/eco/src``. The released sources, scripts and build stay as they
were. The ECO's stages ran on the build of r12 (release 1.1, ef6b8db), whose
final DEFs kept the SHA-256 that r12 recorded (lane 8517a9fc, top 0c0ad987;
``sha256sum -c runs/release_1.1.sha256`` passes). The sign-off command then
ran whole on the ECO's top (``signoff/bms_top_eco.toml``), and the
project's own checks ran on it.

The ECO's top is not signed off. Its whole sign-off run passes 28 checks
and fails two:

::

    FAIL  levels       0 of 1 items passed, 0 s
            fail bms_lane: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  goals        10 of 12 items passed, 0 s
            fail clock_slew_ps: 59.123 (at most 59.121)
            fail hold_slack_ns: 0.002434 (at least 0.002471)
    SIGNOFF FAIL bms_top_eco (not signed off): 28 passed; failed: levels, goals; not applicable: antenna, rebuilt, faults, record

Every project check on the ECO's top passes, and release 1.1 stays the
signed-off release (see What failed).

r13 is not a clean ``make signoff``: its release stages are those of r12,
which a clean run rebuilds byte for byte, and its ECO stages ran one by one
while they were brought up. A whole ``make signoff`` from a clean clone,
with the three sign-offs in one run, is the next run.

The change and its logic
------------------------

The patch changes ``bms_regs.sv`` alone in the RTL: the status view in the
core domain gains the case of global word 6, the OR of each unit's error
bits from the signals that its own status word uses, and ``ID_VALUE``
becomes 0x424D5302. The word reaches ``s_axil_rdata`` through the existing
``core_read_data`` register, so no register and no crossing is added. The
model gains the revision's ID and the summary function with 11 unit tests,
and the bench gains the run ``error_summary`` (12 runs in all).

Synthesis of the patched RTL with the release's settings gave 31,028 cells
against 31,020, and restructured logic far from the change: 4,352 register
inputs differ in structure from the released netlist. The comparison of the
two netlists register by register proved all but 16 equal: the data inputs
of ``core_read_data[13:0]`` and ``s_axil_rdata[1:0]``, and no register was
added or removed.

==========================================  ======================
ECO stage (``make eco``)                    r13
==========================================  ======================
changed registers                           16
cells of the new fan-in, from synthesis     448
released nets reused as they were routed   123
isolation buffers at released drivers       536
repair buffers and hold buffers             61
cells added in all                          1,045
released cells removed (dead fan-in)        276
released cells moved                        0
released cells given a faster threshold     17 (same footprint and place)
nets routed again                           1,756 (router)
router violations                           0
==========================================  ======================

The first ECO trials showed three faults, each fixed in the stage before
this run:

* The new fan-in, placed at the mean of its drivers, missed setup at SS by
  up to 621 ps: the last gates stood far from their registers and drove
  long wires with weak cells. Places now settle by repeated averaging with
  loads weighted over drivers, and the register's data pin most, and repair
  on estimated wires sizes and buffers the new cells before the first route.
* The new loads on released nets slowed released paths of the command
  stage (``u_cfg_stage.cfg_addr_q[2]`` from +5.4 to -28.7 ps on the
  router's extraction). Each released net that feeds new logic now drives
  it through a buffer placed at its driver, and the last released paths
  that still missed took faster thresholds in place.
* Reusing a released net by its synthesized name joined logic that the
  layout flow had rebuilt under that name, and the ECO's netlist was not
  equal to the patched RTL. A net is now reused only where its structure in
  the routed netlist is still that of synthesis, and the top's equivalence
  to the patched RTL is proved with every point decided.

Frozen layout
-------------

The ``[frozen]`` table starts from the routed top of release 1.1 and keeps
its ports, pins, pin order, outline, placement and clock tree. The 276
removed cells are its exceptions, written by ``make eco-frozen`` into
``signoff/bms_top_eco.frozen.toml``. A first whole run also listed the 17
threshold swaps and failed the check, since a swap in place is no change to
the frozen layout (``fail listed: 17 frozen.except names that match no
change``); they are now comments of that file. From the sign-off run:

::

    PASS  frozen       7 of 7 items passed, 351 s
            note: placement: frozen.except allows 276 changes

=====================  ======================
figure                 r13
=====================  ======================
cells added            1,045
cells removed          276
cells resized          17 (threshold only)
cells moved            0
nets rerouted          2,549
=====================  ======================

The wire length grew on every signal layer, M2 to M7 (629,477 to 644,556
um in all), and not on M1, M8 or M9.

Timing before and after
-----------------------

Sign-off (ps, 5% OCV, the lanes by their views; r12 is release 1.1):

=====================  ================  ================
figure                 r12               r13
=====================  ================  ================
func setup, SS         +16.0             +17.3
func setup, TT         +134.4            +135.4
func setup, FF         +192.8            +192.2
func hold, SS          +16.9             +16.9
func hold, TT          +10.9             +10.9
func hold, FF          +2.471            +2.434
shift setup, SS        +3,695.5          +3,696.2
shift hold, SS         +12.9             +14.7
shift hold, TT         +9.3              +9.3
shift hold, FF         +2.471            +2.434
clock slew, TT         59.121            59.123
=====================  ================  ================

The worst hold path at FF is the same in both, from
``u_est_store.rd_data[26]`` to ``u_meas_engine.partner_estimate[26]``, and
so is the worst clock slew, at the clock pin of ``u_router.re_iq[6]``.

Flat timing over the top and the eight lane netlists, on the router's
extraction (``make flat-timing`` and ``make eco-flat-timing``):

=====================  ================  ================
figure                 r12               r13
=====================  ================  ================
func setup, SS         +6.2              +5.5
func hold, FF          +5.1              +5.0
shift hold, SS         +6.5              +6.3
shift hold, FF         +4.6              +4.4
=====================  ================  ================

The clock report of the ECO's top (``runs/clock_report_r13.txt``) passes
its 33 figures at SS and FF and differs from r12's by 0.7 ps at most:
insertion at SS 450.6, 459.4 and 435.3 ps (r12: 450.4, 459.3, 435.3), the
exchanging sinks at 386.9 to 423.9 ps, the RE capture flops at 374.7 to
379.5 ps as before, and core to divided skew at the exchanging flops 36.6
ps at SS and 38.4 ps at FF (r12: 38.3).

Own checks on the ECO's top
---------------------------

* Equivalence of the ECO's routed netlist to the patched RTL: equivalent,
  every point decided (``make eco-equivalence``).
* Scan shift through all 36 chains of the ECO's netlist with the lane
  netlists: 58,439 bits checked.
* Floorplan checks and targets on the ECO's final layout pass; the placed
  cells rise from 283,042 to 283,811 (the top from 39,674 to 40,443), still open against about 210,000.
* Flat timing and clock report as above.

Hand-off
--------

``make handoff`` built the release 1.2 views from the ECO's database (the
lane's views are those of release 1.1) and timed the stand-alone
constraints afresh, in sessions that read nothing but the hand-off and the
kit's libraries. They equal the ECO's sign-off to 0.0 ps in both modes at
SS and FF, and read back identical to the constraints resolved with the
sign-off helper:

::

    func  SS     setup wns        17.3      17.3    0.0       17.3       5.5   11.8  PASS
    func  FF     hold wns          2.4       2.4    0.0        2.4       5.0   -2.6  PASS
    shift SS     hold wns         14.7      14.7    0.0       14.7       6.3    8.4  PASS
    shift FF     hold wns          2.4       2.4    0.0        2.4       4.4   -2.0  PASS

Bench and mutants
-----------------

The patched bench passes all 12 runs on the patched RTL (23.8 s together,
``error_summary`` 1.6 s), and ``error_summary`` fails on the released RTL
(``ID: 0000 reads 424d5301, expected 424d5302``, then ``lane 0 alone after
an overrun: ERROR_SUMMARY reads 00000000, expected 00000001``). The
sign-off command's mutants check on the patched sources drew no mutant on
the new lines with seeds 1, 2 or 3:

=====  ==================  ==================  ==============================
seed   all modules         control             result
=====  ==================  ==================  ==============================
1      30 of 30            19 of 20            pass (the ECO's sign-off)
2      26 of 30            16 of 20            pass
3      25 of 30            19 of 20            under the bar of 26
=====  ==================  ==================  ==============================

The survivors of seed 3 all lie outside the change (the estimate store's
count, a clock mux select, a capture memory's enable, the top's copy of lane
4's estimating bit, the seed unit and lane 6's estimate done). Seed 1's one
survivor is the known ``bms_cfg_stage.sv:187``. ``error_summary`` caught
mutants of the router's ``arm[5]``, ``overrun_seen[1]`` and the measurement
busy condition that the release's runs missed.

The new logic was also tested by ten variants of it, written from the
interface, run with ``error_summary``: eight failed the run (a carrier bit
swapped, estimation and measurement swapped, a lane's abort, metric
saturation or lane saturation dropped, the summary made sticky, an overflow
bit counted), and two pass:

* The lane command error dropped from the summary: no bus command raises
  ``LANE_STATUS`` [7], so no test reaches it (design review E9).
* The summary taken through an extra core register that a div2 reset
  clears: a div2 reset takes no transfer, and a lag of one core cycle shows
  only for an error that changes within that cycle of the read, which no
  test places.

These variants were run once and are not repeated by a committed script.

Step times
----------

=================================  ==========
step                               time
=================================  ==========
patched sources and synthesis      under 1 min
changed registers (comparison)     about 1 min
logic patch                        about 2 min
ECO stage (place, repair, route)   about 10 min
GDS and views                      about 5 min
equivalence to the patched RTL     about 1 min
sign-off of the ECO's top          3,560 s to its last check (drc)
flat timing, clock report          about 20 min, beside the sign-off
hand-off                           about 15 min
=================================  ==========

What failed
-----------

* ``goals``: the ECO's goals hold it to release 1.1's thin margins, and two
  moved by a few femtoseconds on paths far from the new logic. The router
  routed 1,756 nets again in the ECO stage, and moved wires beside them;
  sign-off's extraction of those neighbours takes 37 fs from the hold path
  at FF and adds 2 fs to the clock slew at TT. The ECO stage times the
  router's extraction, where that hold path reads 5.0 ps and was left alone.
  The fix that follows is to hold the released wires and the clock nets as
  they were routed (as special wires in a scratch session, then spliced back),
  so that only the new nets are routed.
* ``levels``: the lane's GDS in r13's build was written again, by a make
  target run while the ECO was brought up, after the lane's own sign-off of
  r12, so no lane run has judged that file. The top's power (146.1 mW) then
  leaves out the eight lanes (52.4 mW in r12). A whole ``make signoff``
  judges the lane first.
* A first whole run listed the threshold swaps as frozen exceptions and
  failed ``frozen``; that run was stopped, and the list fixed, before the
  run above.

Not run: a whole ``make signoff`` from a clean clone with the three
sign-offs, which is the next run.
