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

Records: ``r01_sizing.rst``, ``r02_first_placement.rst``,
``r03_accumulator_path.rst``.
