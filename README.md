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
each run's commit; r08 is the clean rebuild of both levels at cde7bed,
measured by the project's flat timing and clock report over the top and
all eight lane netlists with their parasitics). Bench figures come from the
sign-off bench run on 41ac50a. SRAM timing rests on typical-only views with
a 10% derate, so figures that include SRAM paths are estimates.

| target | specification | measured | source |
|---|---|---|---|
| setup at SS, 5% OCV, func | 813.8 ps (clk_core) | +22.7 ps flat; lane alone +28.2 ps at sign-off | r08, lane sign-off |
| hold at FF, func | met | +7.4 ps flat; lane alone +9.3 ps at sign-off | r08, lane sign-off |
| hold at FF, shift | met | -31.1 ps (misses) | r08 |
| sweep cycles per pass | 256 at most | 256 (22,016 cycles, 86 passes, 12 hypotheses) | bench `workload` |
| hypotheses per pass | 12 to 24, 16 planned | 12 | bench `workload`, r01 |
| start to done at the ports | sweep time + 200 cycles | 22,044 cycles (bound 22,216) | bench `workload` |
| placed cells | about 210,000 | 306,131 (8 x 30,875 + 59,131, taps and fill apart) | r04, r08 |
| lane cells | about 24,000 | 28,114 synthesized | lane sign-off |
| top logic cells | about 16,000 | 31,020 synthesized | r06 |
| SLVT share | 28% at most | lane 10.3%, top 6.0% | r04, r08 |
| lane utilization, aspect | 58%, 1.5:1 | 58% at floorplan (62.2% routed), 105.408 x 71.280 um (1.48:1 on the grid) | r04 |
| top outline, channels | 2:1, 12 um at most | 515.376 x 257.580 um, 9.936 um | r06 |
| clk_core insertion at SS | 600 ps | 498.2 ps | r08 |
| divided clock insertion at SS | 715 ps | clk_div2 502.7 ps, clk_div4 485.6 ps | r08 |
| skew within a clock at SS | 100 ps | core 32.1, div2 22.2, div4 5.0 ps | r08 |
| core to divided skew at exchanging flops, both sides of the lane boundary | 100 ps | at most 35.9 ps (SS), 23.9 ps (FF) | r08 |
| clk_div2 at the RE capture flops, SS | 360 to 420 ps | 448.3 to 450.0 ps (misses) | r08 |
| static IR drop | 2.5% top, 0.5% lane | lane 0.23%; top passed its whole run (r07) | r04, r07 |
| routing | lane M1-M6, top M1-M7 | both routed with no violation | r04, r06 |
| sign-off | SIGNOFF PASS at every level | lane: SIGNOFF PASS (27 checks); top: not yet, see open items | runs/signoff_bms_lane.txt, r07 |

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
- The lane is routed with no violation, and its whole sign-off ends in
  SIGNOFF PASS (27 checks, figures recorded in `runs/signoff.csv`; excerpt
  in `runs/signoff_bms_lane.txt`).
- The top is routed with no violation, meets func setup and hold at SS and
  FF in flat timing with the lanes' own netlists, and meets every clock
  target but the RE capture window. Its first whole sign-off (r07) passed
  all checks but structure, LVS, shift hold and clocks; the first, second
  and fourth have fixes since, not yet confirmed by a whole run.

Open:

- Shift mode misses hold at FF (-31.1 ps in r08; 238 endpoints at
  sign-off in r07). In shift, `scan_clk` enters the three trees at their
  muxes, after the branch that starts the divided roots late in func, so
  divided-clock flops launch early into core flops. A repair in the shift
  mode alone broke func setup, so the fix waits for a repair that sees both
  modes, or a shift clock that enters the divided trees where func does.
- The RE capture flops land at 448 to 450 ps at SS, outside the 360 to
  420 ps window that the FFT block balances to: the tree gives them no
  target of their own yet.
- The top's whole sign-off has not been rerun since r07; its figures are
  not recorded in `runs/signoff.csv`, and `make signoff` and the hand-off
  target are not written yet. RTL freeze is not declared.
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
- A bench build at 12 and 24 hypotheses with a noise-only sweep (review
  finding R10) is not scripted.
- The locked planned sizes (`cells = 48000` per lane and `32000` at the top)
  are twice the requirements' estimates of 24,000 and 16,000 cells, and the
  placed total is above the requirements' 210,000.

The lane level is signed off; the top, and so the design, is not.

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
