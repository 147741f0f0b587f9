r14: the revision 2 ECO with the released wires held, from a clean clone
=========================================================================

r14 runs the revision 2 ECO again (``ERROR_SUMMARY`` and ``ID`` 0x424D5302,
Olallie-BMS interface, Register map and Interrupts) with a route that keeps
release 1.1's wiring, and judges it with the sign-off command, from a clean
clone, with release 1.1 rebuilt and signed off in the same build.

How it ran
----------

* A clean clone of 3cf912b ran ``SIGNOFF_RECORD=1 SIGNOFF_JOBS=9 make
  signoff`` in a new build folder: both levels to GDS (344 s), the check of
  release 1.1's final DEFs against ``runs/release_1.1.sha256`` (passed: the
  lane's and the top's DEF keep the SHA-256 of r12), the ECO stage of
  3cf912b (166 s), the lane's sign-off (986 s, SIGNOFF PASS) and the top's
  (4,088 s, SIGNOFF PASS).
* Trials on the r12 build (below) had meanwhile shown that the ECO of
  3cf912b fails its clock slew goal by 2 fs. The run was stopped as the
  ECO's sign-off began, the clone moved to d8a137f, whose only change is
  the ECO's route (a shielded clock path), and the rest of the sign-off
  script ran in the same build: the ECO stage again (191 s), the ECO's
  sign-off, and every project check of the script.
* The release's RTL, scripts and build are the same at both commits; the
  ECO stage at d8a137f wrote the same DEF (SHA-256 6304178d) as the trial
  that first ran it on the r12 build.

So r14 is not one unbroken ``make signoff``: every step of it ran once, from
a clean clone, in the script's order, the ECO's part at the later commit.
The ECO's sign-off ends in SIGNOFF PASS; one project check of the ECO's top
fails (flat timing on the router's extraction, see Project checks).

Results
-------

All three sign-offs pass:

::

    SIGNOFF PASS bms_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bms_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS bms_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The lane's and the top's figures equal r12's. The ECO's goals, from its
sign-off:

::

    PASS  frozen       7 of 7 items passed, 450 s
            note: placement: frozen.except allows 276 changes
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        12 of 12 items passed, 0 s

=====================  ================  ================  ================
figure                 r12 (1.1)         r13               r14 (1.2)
=====================  ================  ================  ================
func setup, SS         +16.0             +17.3             +13.6
func setup, TT         +134.4            +135.4            +134.3
func setup, FF         +192.8            +192.2            +192.9
func hold, SS          +16.9             +16.9             +16.9
func hold, TT          +10.9             +10.9             +10.9
func hold, FF          +2.471            +2.434            +3.608
shift setup, SS        +3,695.5          +3,696.2          +3,686.8
shift hold, SS         +12.9             +14.7             +13.9
shift hold, TT         +9.3              +9.3              +10.2
shift hold, FF         +2.471            +2.434            +3.608
clock slew, TT         59.121            59.123            59.111
power, TT (mW)         198.4             not counted       198.4
IR drop                1.34%             1.34%             1.34%
=====================  ================  ================  ================

Times in ps at sign-off, 5% OCV, the lanes by their views. The worst hold
path at FF is now from ``u_est_store.rd_data[12]`` to
``u_meas_engine.current[12]``, an end outside the guard's list that read
about 5 ps in release 1.1; the worst clock slew stays at the clock pin of
``u_router.re_iq[6]``. Setup at SS falls by 2.4 ps from release 1.1 and
stays met; no goal bounds it beyond that.

The picture of the ECO's top, ``doc/images/bms_top_eco_routed.png``, is
drawn by ``make eco-picture`` from r14's final DEF of the ECO.

The wire grew on every signal layer, M2 to M7 (629,477 to 645,414 um in
all), and not on M1, M8 or M9.

Project checks
--------------

The rest of the sign-off script at d8a137f (18 steps passed, 2 failed):

* Passed: release 1.1's DEFs against their SHA-256, the ECO stage, the
  ECO's sign-off, the clock reports of release 1.1 and of the ECO's top
  (``runs/clock_report_r14.txt``: every figure passes at SS and FF;
  insertion at SS 450.7, 459.3 and 435.1 ps, exchanging sinks 386.8 to
  423.8 ps, core to divided skew at the exchanging flops 36.3 ps at SS and
  38.8 ps at FF), flat timing of release 1.1 (the same as r12), the
  equivalence of the top and of the ECO's netlist (to the patched RTL, every
  point decided), targets of both (283,845 placed cells with the ECO, still
  open), floorplan checks of both, ``eco-wires``, the scan shift through
  all 36 chains of both netlists, the cell account and the pictures.
* Failed: flat timing of the ECO's top, on the router's extraction with the
  eight lane netlists, reads setup at SS -2.1 ps (TNS -2.1) on one new path
  of the read data, ``u_regs.read_word[13]`` to
  ``u_regs.core_read_data[1]`` (clk_div2 to clk_core); hold at FF +5.2 ps,
  shift hold +6.2 ps (SS) and +4.0 ps (FF) pass. Sign-off reads the whole top
  +13.6 ps. The ECO stage's repair on the route ended at -2.4 ps on its own
  extraction and did not fail: the routes that hold the released wires lead
  the new nets round them. The fix is a repair that ends only on met setup.
* Failed as a consequence: the hand-off (``make handoff``) reads that flat
  timing for its comparison and stopped, so the hand-off's stand-alone
  constraints were not compared with sign-off in r14.

The ECO's route
---------------

r13's route handed the ECO's nets to the router with every other wire free
to move. It moved 1,229 released nets, 16 of them clock nets, and the
coupling that sign-off reads on paths far from the change cost the
release's two thin margins a few femtoseconds. The route of r14:

* Each route takes only the nets that changed since the last: nets whose
  pins changed, nets of new cells that were placed, moved or resized since,
  and nets left without wire. Nets routed before stay as they were routed.
* Every other routed net is held as fixed wiring. Clock nets are always
  held. A released signal net with wire on M1 or M2 over a pin of a new
  cell may move, so that the pin can be reached; if the route cannot close
  with the others held, a second route frees every signal net (not needed in
  r14).
* Blockages beside held clock wires, from M4 up, keep new wires at the
  clock rule's spacing and at least a track away. They stand for the route
  only, and the design is checked after they are gone.
* The clock path from the root to ``u_router.re_iq[6]``, where release
  1.1's clock slew is thinnest, is shielded from M3 up: a track beside its
  13 nets is kept free, and the released signal wires in it move away.
* A released net that only gained pins (an isolation buffer's input) keeps
  its wiring, which the router extends.

========================================  ===========  ===========
ECO stage                                 r13          r14
========================================  ===========  ===========
cells added                               1,045        1,079
  from the patch                          448          448
  isolation buffers                       536          536
  hold guard delay cells                  none         38
  repair                                  61           57
released cells removed                    276          276
released cells moved                      0            0
released cells given a faster threshold   17           21
released nets kept as routed              41,290       41,347
released nets routed again                1,229        1,172
clock nets routed again                   16           0
nets routed (new and released)            1,756        2,251
router violations                         0            0
========================================  ===========  ===========

The released nets kept as routed are checked by ``make eco-wires``, which
compares each net of release 1.1's final DEF with the ECO's, connections
and wiring, and fails on any difference outside the list of nets routed
again (``release nets 42795: kept as routed 41347, routed again 1172,
removed 276; new nets 1079; kept nets that differ 0``). Run on r13's DEF,
with every net whose pins changed listed as routed again, the same check
fails: ``kept nets that differ 520``.

Hold guard
----------

Even with every released wire held, new wires change the coupling that
sign-off reads: in a trial, hold at FF fell from 2.471 to 1.8 ps on a path
far from the change. The 38 hold ends that release 1.1 met within 2.5 ps of
its worst (``eco/release_thin_hold.txt``, written by
``scripts/eco_thin_hold.py`` from r12's sign-off tables of both modes at
FF) each get a delay cell (``HB1xp67``) before them, placed and routed with
the patch, where setup has 100 ps of room on placement estimates. They are
18 register data pins (17 of the measurement engine's partner and current
estimates, one write address of a hypothesis accumulator), 9 write data
pins of capture and hypothesis memories and 11 scan inputs.

Trials on the r12 build
-----------------------

Each trial ran the ECO stage on the build of r12 and the sign-off command
with ``--only`` on the ECO's top (parasitics, slack, clocks, goals, in some
electrical and frozen). Figures in ps at sign-off.

======================================================  ==========  ==========  ==========
ECO route                                               hold, FF    slew, TT    setup, SS
======================================================  ==========  ==========  ==========
r13: the router moves any wire                          2.434       59.123      +17.3
held nets as special wiring in a scratch session,
  nets over new pins routed again                       1.6         not read    not read
held nets fixed in the design, clock rule not kept      1.794       59.121      +16.7
fixed, clock rule kept by blockages, hold guard         3.525       59.123      +16.0
and one track off every clock wire from M4              3.614       59.123      +14.0
and the clock path to u_router.re_iq[6] shielded        3.608       59.111      +13.6
  from M3 (d8a137f, r14's ECO)
release 1.1 (r12)                                       2.471       59.121      +16.0
======================================================  ==========  ==========  ==========

The scratch session (the special nets of 'signoff help closing') routed,
but the router does not judge new wires against special ones by every
rule: the design itself then showed 195 end-of-line and spacing
violations, and mending them moved 34 clock nets. Holding the wires as fixed
in the design kept every clock net, but a fixed wire keeps only the layer's
least spacing, and new wires beside the clock trunks, closer than their
rule allows, raised their load by up to 1.3 fF. The trials also showed an
isolation buffer, padded by hold repair, driving 105 um over its slew and
load limits; limits are now repaired after hold repair and read on the
route.

The ECO stage's own extraction reads setup at SS -2.4 ps on r14's top,
where sign-off reads +13.6 ps (trial) on the same layout.

Step times
----------

=====================================================  ==========
step                                                  time
=====================================================  ==========
both levels to GDS (clean clone, 3cf912b)             344 s
ECO stage (3cf912b, then again at d8a137f)            166 s, 191 s
sign-off of the lane                                  986 s
sign-off of the top of release 1.1                    4,088 s
sign-off of the ECO's top                             3,260 s
clock reports, release 1.1 and ECO                    738 s, 732 s
flat timing, release 1.1 and ECO                      970 s, 939 s
hand-off (stopped)                                    873 s
equivalences, targets, floorplans, wires, scan shift  about 4 min
=====================================================  ==========
