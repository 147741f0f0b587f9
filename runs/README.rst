Runs
====

One row for each run that decided something. Times are at SS with the
constraints of the mode named, 5% derates and the locked uncertainties.
Placement figures use ideal clocks. Area is standard-cell area without taps,
macros apart. Figures that rest on the SRAMs' typical-only timing views are
estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells
     - area (um2)
   * - r01
     - 0fec5fd
     - lane, H = 16
     - synthesis
     - +12
     - 0
     - not run
     - not run
     - not run
     - 35,848
     - 4,360
   * - r02
     - 907ff5c
     - lane
     - detailed placement
     - 0
     - 0
     - not run
     - not run
     - not run
     - 29,864
     - 3,862
   * - r02
     - 907ff5c
     - top
     - detailed placement
     - -20.9
     - -151.6
     - not run
     - not run
     - not run
     - 44,752
     - not recorded
   * - r03
     - a11ae31
     - lane
     - detailed placement
     - 0
     - 0
     - not run
     - not run
     - not run
     - 29,419
     - 4,318
   * - r03
     - a11ae31
     - top
     - detailed placement
     - -146.6
     - -233.5
     - not run
     - not run
     - not run
     - 45,044
     - 7,129
   * - r04
     - e6ad25d
     - lane
     - routed, GDS, sign-off
     - +22.0
     - 0
     - +9.6 (FF)
     - 0
     - 0
     - 30,875
     - 4,461
   * - r05
     - e6ad25d
     - top, 95 um spine
     - global route (stopped)
     - -121.8
     - not recorded
     - +5.3 (FF)
     - 43,144
     - not run
     - 50,197
     - not recorded
   * - r06
     - 22a3ca9
     - top, 115 um spine
     - detailed route, GDS
     - +15.5
     - 0
     - -4.2 (FF)
     - 0
     - 0
     - 59,790
     - 8,628
   * - r08
     - cde7bed
     - both, clean build
     - GDS, ECO, own checks
     - +22.7
     - 0
     - +7.4 (FF)
     - 0
     - 0
     - 59,131 (top)
     - 8,585
   * - r09
     - 4ce3cf5
     - top, clock roots at the pin
     - GDS, two-mode ECO, sign-off
     - +22.8
     - 0
     - +7.4 (FF), shift +5.1 (SS)
     - 0
     - 0
     - 64,233 (top)
     - 8,748
   * - r10
     - 222ff2c
     - top, flow of the placed size (trial C)
     - GDS, two-mode ECO, flat timing
     - +11.4
     - 0
     - +5.1 (FF), shift +4.3 (FF)
     - 0
     - 0
     - 39,736 (top), 30,421 (lane)
     - 6,600

   * - r11
     - aca046e
     - both, closing run from a clean clone (release 1.0)
     - GDS, sign-off, hand-off, own checks
     - +16.4
     - 0
     - +2.3 (FF), shift +2.3 (FF)
     - 0
     - 0
     - 39,736 (top), 30,421 (lane)
     - 6,600

   * - r12
     - ef6b8db
     - both, closing run from a clean clone (release 1.1)
     - GDS, sign-off, hand-off, own checks
     - +16.0
     - 0
     - +2.5 (FF), shift +2.5 (FF)
     - 0
     - 0
     - 39,674 (top), 30,421 (lane)
     - 6,599
   * - r13
     - f6b7cbd
     - top, revision 2 ECO on the routed top of r12
     - ECO to GDS, sign-off of the ECO's top, hand-off, own checks
     - +17.3
     - 0
     - +2.43 (FF), shift +2.43 (FF)
     - 0
     - 0
     - 40,443 (top)
     - 6,652
   * - r14
     - 3cf912b, d8a137f
     - both levels from a clean clone; revision 2 ECO with the released wires held
     - GDS of both levels and of the ECO, three sign-offs, own checks (the ECO's flat timing fails, hand-off stopped)
     - +13.6
     - 0
     - +3.61 (FF), shift +3.61 (FF)
     - 0
     - 0
     - 40,477 (top)
     - 6,655
   * - r16
     - 2da2187
     - both levels and the revision 2 ECO, one ``make signoff`` from a clean clone
     - GDS of both levels and of the ECO, three sign-offs, every own check and the hand-off (22 of 22 steps)
     - +13.0
     - 0
     - +3.62 (FF), shift +3.62 (FF)
     - 0
     - 0
     - 40,477 (top)
     - 6,655
   * - r17
     - 1c87309
     - lane, derivative at H = 16
     - detailed placement
     - +19.9
     - 0
     - not run
     - not run
     - not run
     - 37,788
     - 5,519
   * - r17
     - 1c87309
     - top, derivative at H = 16
     - detailed placement
     - +23.5
     - 0
     - not run
     - not run
     - not run
     - 36,106
     - 6,532
   * - r18
     - 1c87309
     - lane, derivative, sign-off
     - GDS, sign-off (mutants 25 of 30 and record failed)
     - +28.6
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 39,600
     - 5,621
   * - r18
     - 1c1ab3e
     - top, derivative, sign-off
     - GDS, sign-off (levels and record failed)
     - +3.5
     - 0
     - +1.3 (FF, shift)
     - 0
     - 0
     - 40,497
     - 6,630
   * - r19
     - cdcfa87
     - all five levels, one ``make signoff`` from a clean clone
     - GDS, five sign-offs, every own check and both hand-offs (35 of 35 steps)
     - +2.4 (derivative top)
     - 0
     - +7.95 (FF, shift)
     - 0
     - 0
     - 41,925 (derivative top)
     - 6,716
   * - r20
     - cd5683e
     - all five levels, one ``make signoff`` from a clean clone on a new machine
     - GDS, five sign-offs, every own check and both hand-offs (35 of 35 steps), every DEF and figure as in r19
     - +2.4 (derivative top)
     - 0
     - +7.95 (FF, shift)
     - 0
     - 0
     - 41,925 (derivative top)
     - 6,716
   * - r21
     - 264ff91
     - all four levels of both builds, one ``make signoff`` from a clean clone
     - the repair laid out anew: GDS, four sign-offs, every own check and both hand-offs (27 of 27 steps)
     - +10.0 (derivative top)
     - 0
     - +8.5 (FF, derivative top)
     - 0
     - 0
     - 42,266 (derivative top)
     - 6,749

Records: ``r01_sizing.rst``, ``r02_first_placement.rst``,
``r03_accumulator_path.rst``, ``r04_lane_routed.rst``,
``r05_top_tree_congestion.rst``, ``r06_top_routed.rst``,
``r07_top_first_signoff.rst``, ``r08_clean_rebuild.rst``,
``r09_clock_roots_and_shift.rst``, ``r10_placed_size.rst``,
``r11_closing_run.rst``, ``r12_closing_run.rst``, ``r13_eco_revision2.rst``,
``r14_eco_held_route.rst``, ``r16_eco_setup_on_route.rst``,
``r17_h16_first_placement.rst``, ``r18_h16_first_pass.rst``,
``r19_closing_run.rst``, ``r20_rebuild_new_machine.rst``,
``r21_repair_layout.rst``. No record
stands for r15, a ``make signoff`` of d481a81 that stopped unfinished when
its machine was shut down.

Sign-off excerpts: ``signoff_bms_lane.txt``, ``signoff_bms_top.txt``,
``signoff_bms_lane_h16.txt`` and ``signoff_bms_top_h16.txt`` hold the sign-off
command's output for the four levels in r21, all four ending in SIGNOFF
PASS. ``signoff_bms_top_eco.txt`` holds that of release 1.2's ECO top in r16,
and ``signoff_bms_top_r07.txt`` the lines of the top's first whole run (r07)
that had reported when it was committed.
``clock_report_r21.txt`` and ``clock_report_r21_h16.txt`` are the project's
clock reports at SS and FF on the layouts of r21 (release and derivative),
and ``clock_report_r19.txt``, ``clock_report_r16.txt``,
``clock_report_r14.txt``, ``clock_report_r13.txt``, ``clock_report_r12.txt``
and ``clock_report_r11.txt`` those of earlier runs, all generated by ``make
clock-report-text``. ``release_1.1.sha256`` holds the SHA-256 of the final
DEFs of release 1.1 as r12 built them, which the ECO of release 1.2 started
from.

Release 1.4
-----------

Release 1.4 is 264ff91: revision 2 and the repair of five faults at the
ports, laid out anew in both builds from the patched sources and signed off
by run r21 (``r21_repair_layout.rst``), one unbroken
``make signoff`` from a clean clone of 264ff91 that ends with SIGNOFF PASS on
all four levels and every project check passing. The commits after 264ff91
change records and documents only.

Release 1.3
-----------

Release 1.3 is cdcfa87: release 1.2 unchanged, and the derivative at
16 hypotheses per pass, signed off by run r19 (``r19_closing_run.rst``),
one unbroken ``make signoff`` from a clean clone that ends with SIGNOFF PASS
on all five levels. Run r17 (``r17_h16_first_placement.rst``) is the
derivative's first placement and r18 (``r18_h16_first_pass.rst``) its first
full pass, which found the lane's mutants and the top's hold at FF short.
Run r20 (``r20_rebuild_new_machine.rst``) rebuilt it all on a new machine
from a clean clone of cd5683e, with every final DEF, sign-off figure and
picture as in r19.

Release 1.2
-----------

Release 1.2 is 2da2187: revision 2 of the register map as a functional ECO
on the routed top of release 1.1, signed off by run r16
(``r16_eco_setup_on_route.rst``), one unbroken ``make signoff`` from a
clean clone: the lane, the top of release 1.1 and the ECO's top end in
SIGNOFF PASS, and every project check of the run passed, the hand-off of
release 1.2 with its timing comparison among them. Run r14
(``r14_eco_held_route.rst``) ran the ECO with the released wires held, at
d8a137f; its flat timing failed by 2.1 ps, which the setup repair on the
route of d481a81 fixes. Run r13 (``r13_eco_revision2.rst``) was the ECO's
first run, whose top failed its goals.

Release 1.1
-----------

Release 1.1 is ef6b8db, built and judged by run r12: both levels end in
SIGNOFF PASS and every project check of the run passed. See
``r12_closing_run.rst``.

Release 1.0
-----------

Release 1.0 is aca046e, built and judged by run r11. It is not signed off:
the top failed the sign-off command's ``electrical`` and ``clocks`` checks,
whose causes the flow fixes from 98898fd on, and the hand-off's timing
check failed in shift mode. See ``r11_closing_run.rst``.

RTL freeze
----------

The RTL is frozen at 627f9c3 from r09 on. The floorplan gives the outlines:
``bms_lane`` 105.408 x 71.280 um and ``bms_top`` 515.376 x 257.580 um. A
later RTL change names its reason (a report, a review finding or a failing
test) in its commit and in the record of the run that follows it.

