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

Records: ``r01_sizing.rst``, ``r02_first_placement.rst``,
``r03_accumulator_path.rst``, ``r04_lane_routed.rst``,
``r05_top_tree_congestion.rst``, ``r06_top_routed.rst``,
``r07_top_first_signoff.rst``, ``r08_clean_rebuild.rst``,
``r09_clock_roots_and_shift.rst``, ``r10_placed_size.rst``,
``r11_closing_run.rst``.

Sign-off excerpts: ``signoff_bms_lane.txt`` and ``signoff_bms_top.txt`` hold
the sign-off command's output for both levels in r11, the closing run: the
lane ends in SIGNOFF PASS and the top in SIGNOFF FAIL on two checks (see
r11). ``signoff_bms_top_r07.txt`` holds the lines of the top's first whole
run (r07) that had reported when it was committed. ``clock_report_r11.txt``
is the project's clock report at SS and FF on the layout of r11, generated
by ``make clock-report-text``.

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

