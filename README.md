# Olallie-BMS

Olallie-BMS is the eight-lane NR CSI-RS and TRS beam measurement engine of a
drive-test scanner receiver, in SystemVerilog for ASAP7 at 1228.8 MHz. Each
lane sweeps all 1,024 scrambling IDs over one captured OFDM symbol of one
carrier and antenna; the top accumulates per-ID energy per carrier over up to
16 occurrences and both antennas, reports the IDs over threshold, and measures
CSI-RSRP, noise, SINR and the TRS timing and frequency phases of the selected
resources. The lane partition `bms_lane` is hardened once and placed eight
times under the top `bms_top`, which holds the 16 SRAMs.

![Routed top, run r06](doc/images/bms_top_routed.png)

The routed top (run r06): eight lanes in two rows, the spine between them
with the capture SRAMs, hypothesis buffers and estimate SRAMs, and the M8/M9
mesh over the die.

## Targets and results

Figures come from the runs named in the last column (runs/README.rst gives
each run's commit); bench figures from the sign-off bench run on commit
ee5374d. SRAM timing rests on typical-only views with a 10% derate, so
figures that include SRAM paths are estimates.

| target | specification | measured | source |
|---|---|---|---|
| clk_core setup at SS, 5% OCV | 813.8 ps | lane +22.0 ps, top +15.5 ps after routing | r04, r06 |
| clk_div2, clk_div4 setup at SS | 1627.6, 3255.2 ps | met at the top after routing | r06 |
| hold at FF | met | lane +9.6 ps; top -4.2 ps | r04, r06 |
| sweep cycles per pass | 256 at most | 256 (22,016 cycles, 86 passes, 12 hypotheses) | bench `workload` |
| hypotheses per pass | 12 to 24, 16 planned | 12 | bench `workload`, r01 |
| start to done at the ports | sweep time + 200 cycles | 22,044 cycles (bound 22,216) | bench `workload` |
| placed cells | about 210,000 | 306,790 (8 x 30,875 + 59,790, taps apart) | r04, r06 |
| lane cells | about 24,000 | 28,114 synthesized | r02 |
| top logic cells | about 16,000 | 31,020 synthesized | r06 |
| SLVT share | 28% at most | lane 10.3%, top 7.5% | r04, r06 |
| lane utilization, aspect | 58%, 1.5:1 | 58% at floorplan (62.2% routed), 105.408 x 71.280 um (1.48:1 on the grid) | r04 |
| top outline, channels | 2:1, 12 um at most | 515.376 x 257.580 um, 9.936 um | r06 |
| clk_core insertion at SS | 600 ps | lane 156 ps; top at most 504 ps | r04, r06 |
| divided clock insertion at SS | 715 ps | clk_div2 403 to 495 ps | r06 |
| skew within a clock | 100 ps | lane 14 ps; clk_div2 92 ps; others not yet reported | r04, r06 |
| RE capture window, core to divided skew | 360-420 ps, 100 ps | not yet reported | |
| static IR drop | 2.5% top, 0.5% lane | lane 0.23%; top not run | r04 |
| routing | lane M1-M6, top M1-M7 | both routed with no violation | r04, r06 |

## What is closed and what is open

Closed:

- Specification, interface, design review and integration notes in `doc/`.
- Bit-exact reference model (`model/`) with 53 unit tests.
- RTL of both levels (`rtl/`), one module per file, at 12 hypotheses.
- Self-checking top-level testbench (`tb/`) with eleven runs from vectors
  that the model writes (`tests/gen_cases.py`, `tests/cases/`); all pass on
  the RTL in both simulators. Sign-off's `design`, `bench` and `coverage`
  (99.2% of lines, 97.1% of branches) pass, and `mutants` passes at the top
  (29 of 30, 18 of 20) and in the lane (26 of 30, 19 of 20).
- The project's own checks: no unknown control output after reset in four
  states, and a scan shift through all 36 chains of the placed netlists.
- Constraints for both levels and modes (`constraints/`), sign-off
  configurations (`signoff/`), and the flow from RTL to GDS for both levels
  (`Makefile`, `flow/`), with scan chains stitched by location and the lane's
  stitched netlist proved equal to its RTL.
- The lane is routed with no violation and meets setup and hold at SS and
  FF; its whole sign-off passes every check but gate-level simulation.
- The top is routed with no violation and meets setup at SS.

Open:

- Hold at FF at the top misses by 4.2 ps (run r06); an ECO stage on the
  routed database is the next step.
- Gate-level simulation from random starts: the top's synchronized reset
  can read 1 for its first two cycles, so an RTL assertion of the peak
  detector fires before the bench's reset arrives (`signoff/pending`).
- The clock report against the skew targets and the RE capture window,
  flat timing across the hierarchy, and the top's power grid and IR drop
  figures are not written yet.
- Mutant survivors that no check written from the specification can
  catch. At the top: a reset term in the configuration stage
  (`bms_cfg_stage.sv:187`), redundant except in the first cycle of a core
  reset, where it delays an acknowledgement by one core cycle that the
  interface leaves open; and a read-valid select in the peak detector
  (`bms_peak_detect.sv:76`) that only delays each scanned word by one cycle
  with the same data. In the lane: a `re_count` of 0, outside the range the
  interface allows; the test enable of the lane's datapath clock gate,
  whose inversion costs power only; bit 3 of the pass count, which is 0 at
  12 hypotheses; and an estimate start meeting a one-cycle core reset,
  which the configuration stage's own phase assertion refuses.
- The locked planned sizes (`cells = 48000` per lane and `32000` at the top)
  are twice the requirements' estimates of 24,000 and 16,000 cells; the
  placed total (306,790) is above the requirements' 210,000.

The design is not signed off.

## Running it

The test command, which CI runs:

    scripts/ci.sh

It needs the machine's `signoff` command (the project's sign-off), Verilator,
OpenROAD and the tools named in `tools/README.rst`, which also says which
tool runs each step. Other useful targets:

    make lane-place top-place        # both levels to detailed placement
    make -f tools/bench.mk bench-verilator bench-sim
    signoff run signoff/bms_top.toml --only lock,design,bench --out build/signoff/top

`build/` is a scratch folder; every result rebuilds from the committed files.
