# Olallie-BMS

Olallie-BMS is the eight-lane NR CSI-RS and TRS beam measurement engine of a
drive-test scanner receiver, in SystemVerilog for ASAP7 at 1228.8 MHz. Each
lane sweeps all 1,024 scrambling IDs over one captured OFDM symbol of one
carrier and antenna; the top accumulates per-ID energy per carrier over up to
16 occurrences and both antennas, reports the IDs over threshold, and measures
CSI-RSRP, noise, SINR and the TRS timing and frequency phases of the selected
resources. The lane partition `bms_lane` is hardened once and placed eight
times under the top `bms_top`, which holds the 16 SRAMs.

![Routed top, run r09](doc/images/bms_top_routed.png)

The routed top (run r09): eight lanes in two rows, the spine between them
with the capture SRAMs, hypothesis buffers and estimate SRAMs, and the M8/M9
mesh over the die.

## Targets and results

Figures come from the runs named in the last column (runs/README.rst gives
each run's commit). r09 is the layout built at 4ce3cf5, measured by the
top's whole sign-off and by the project's flat timing and clock report over
the top and all eight lane netlists with their parasitics. Bench figures
come from the sign-off bench run on 41ac50a. SRAM timing rests on
typical-only views with a 10% derate, so figures that include SRAM paths
are estimates.

| target | specification | measured | source |
|---|---|---|---|
| setup at SS, 5% OCV, func | 813.8 ps (clk_core) | +22.8 ps flat; lane alone +28.2 ps at sign-off | r09, lane sign-off |
| hold at FF, func | met | +7.4 ps flat; lane alone +9.3 ps at sign-off | r09, lane sign-off |
| hold in shift | met | +5.1 ps (SS), +6.1 ps (FF) flat | r09 |
| sweep cycles per pass | 256 at most | 256 (22,016 cycles, 86 passes, 12 hypotheses) | bench `workload` |
| hypotheses per pass | 12 to 24, 16 planned | 12; the bench also passes `noise_sweep` at 24 | bench `workload`, `noise-sweep` |
| start to done at the ports | sweep time + 200 cycles | 22,044 cycles (bound 22,216) | bench `workload` |
| placed cells | about 210,000 | 311,233 (8 x 30,875 + 64,233, taps and fill apart): misses | r09, `make targets` |
| lane cells | about 24,000 | 28,114 synthesized | lane sign-off |
| top logic cells | about 16,000 | 31,020 synthesized | r06 |
| SLVT share | 28% at most | lane 10.3%, top 9.2%, all cells 10.0% | r09, `make targets` |
| lane utilization, aspect | 58%, 1.5:1 | 60.6% placed (61.8% routed), 105.408 x 71.280 um (1.48:1 on the grid) | r09, `make targets` |
| top outline, channels | 2:1, 12 um at most | 515.376 x 257.580 um (2.00:1), 9.936 um | r09, `make targets` |
| clk_core insertion at SS | 600 ps | 483.8 ps | r09 |
| divided clock insertion at SS | 715 ps | clk_div2 495.0 ps, clk_div4 459.3 ps | r09 |
| exchanging sinks at SS | T +/- 40 ps | 401.0 to 460.5 ps (T = 430.8 ps) | r09 |
| skew within a clock at SS | 100 ps | core 49.1, div2 68.1 (RE branch included), div4 11.4 ps | r09 |
| core to divided skew at exchanging flops, both sides of the lane boundary | 100 ps | at most 59.5 ps (SS), 41.2 ps (FF) | r09 |
| clk_div2 at the RE capture flops, SS | 360 to 420 ps | 392.4 to 396.8 ps | r09 |
| static IR drop | 2.5% top, 0.5% lane | lane 0.23%; top passed its whole run | r04, r09 |
| routing | lane M1-M6, top M1-M7 | both routed with no violation | r04, r09 |
| sign-off | SIGNOFF PASS at every level | lane: SIGNOFF PASS (27 checks); top: SIGNOFF PASS (30 checks) | runs/signoff_bms_lane.txt, runs/signoff_bms_top.txt |

## What is closed and what is open

Closed:

- Specification, interface, design review and integration notes in `doc/`.
- Bit-exact reference model (`model/`) with 53 unit tests.
- RTL of both levels (`rtl/`), one module per file, at 12 hypotheses, frozen
  (see RTL freeze below).
- Self-checking top-level testbench (`tb/`) with twelve runs from vectors
  that the model writes (`tests/gen_cases.py`, `tests/cases/`); all pass on
  the RTL in both simulators, with assertions on. Sign-off's `design`,
  `bench`, `coverage` (99.2% of lines, 97.1% of branches) and `mutants`
  pass at both levels, and CI runs coverage and mutants on every change.
- A noise-only sweep with the bench built at 12 and at 24 hypotheses
  (`make -f tools/noise.mk noise-sweep`, design review R10): no detection,
  and IDs 0 to 7 within 0.85 to 1.13 times the median metric of the rest.
- The project's own checks: no unknown control output after reset in four
  states, a scan shift through all 36 chains of the placed (in CI) and
  routed netlists, the clock report and flat
  timing at SS and FF in both modes, and the targets that sign-off does not
  measure (`make targets`).
- Constraints for both levels and modes (`constraints/`), sign-off
  configurations (`signoff/`), and the flow from RTL to GDS for both levels
  (`Makefile`, `flow/`), with scan chains stitched by location, the clock
  roots beside the clock pin, an early branch for the RE capture flops, a
  shift clock balance, and an ECO that repairs hold in both modes at once.
- Both levels are routed with no violation and have GDS; `make handoff`
  collects GDS, LEF, Liberty and SPEF at SS, TT and FF, netlists and
  constraints for chip integration.
- The lane's whole sign-off ends in SIGNOFF PASS (27 checks; excerpt in
  `runs/signoff_bms_lane.txt`). The top's third whole run on the
  layout of r09 ends in SIGNOFF PASS (`runs/signoff_bms_top.txt`), with
  slack in both modes at every corner, clocks, LVS, DRC, IR drop, levels
  and the recorded figures among its checks.

Open:

- The placed-cell total, 311,233, is about half again the requirements'
  210,000. The lane synthesizes to 28,114 cells at 12 hypotheses (estimate
  24,000), and the top's 64,233 cells include the hold and repair buffers
  of the 115 um spine and of shift (estimate 16,000 of logic). Listed in
  `signoff/pending`.
- The locked planned sizes (`cells = 48000` per lane and `32000` at the
  top) are twice the requirements' estimates of 24,000 and 16,000 cells, so
  the size check allows more than the requirements do. Listed in
  `signoff/pending`.
- Mutant survivors that no check written from the specification catches
  yet. At the top: a reset term in the configuration stage
  (`bms_cfg_stage.sv:187`), redundant except in the first cycle of a core
  reset, where it delays an acknowledgement by one core cycle that the
  interface leaves open; and a read-valid select in the peak detector
  (`bms_peak_detect.sv:76`) that only delays each scanned word by one cycle
  with the same data. In the lane: a `re_count` of 0, outside the range the
  interface allows; the test enable of the lane's datapath clock gate,
  whose inversion costs power only; bit 3 of the pass count, which is 0 at
  12 hypotheses; and an estimate start meeting a one-cycle core reset,
  which the configuration stage's own phase assertion refuses.
- The hand-off constraints take their port references from the sign-off
  command's SDC helper, which must be present where they are read.
- `make signoff` has not yet been run from a clean checkout in one piece;
  its parts were run one by one on the layout of r09.

Both levels end in SIGNOFF PASS on the layout of r09. The placed-cell
total still misses the requirements' figure (see Open).

## RTL freeze

The RTL is frozen at 627f9c3, the last commit that changed `rtl/`. The
floorplan gives the outlines, which join the targets from here on:

| level | die width | die height |
|---|---|---|
| `bms_lane` | 105.408 um | 71.280 um |
| `bms_top` | 515.376 um | 257.580 um |

A later RTL change needs a reason from a report, a review finding or a
failing test, named in its commit and in runs/.

## Running it

The test command, which CI runs:

    scripts/ci.sh

It needs the machine's `signoff` command (the project's sign-off), Verilator,
OpenROAD and the tools named in `tools/README.rst`, which also says which
tool runs each step. Other useful targets:

    make signoff                     # both levels from the RTL, sign-off on each, own checks
    make handoff                     # the views for chip integration, in build/handoff
    make lane-final top-final        # both levels to GDS
    make clock-report flat-timing targets
    make -f tools/bench.mk bench-verilator bench-sim
    make -f tools/noise.mk noise-sweep
    signoff run signoff/bms_top.toml --only lock,design,bench --out build/signoff/top

`build/` is a scratch folder; every result rebuilds from the committed files.
