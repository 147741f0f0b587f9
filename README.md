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

The placed top (run r03): eight lanes in two rows, the spine between them
with the capture SRAMs, hypothesis buffers and estimate SRAMs, and the M8/M9
mesh over the die.

## Targets and results

Figures come from commit a11ae31 (runs r03 and the sign-off bench run on
that commit) unless the row says otherwise. Placement timing uses ideal
clocks; SRAM timing rests on typical-only views with a 10% derate, so those
figures are estimates.

| target | specification | measured | source |
|---|---|---|---|
| clk_core setup at SS, 5% OCV | 813.8 ps | lane WNS 0 ps; top WNS -146.6 ps (12 ends, metric read-modify-write) | r03, placement |
| clk_div2, clk_div4 setup at SS | 1627.6, 3255.2 ps | top WNS 0 ps | r03, placement |
| hold at FF | met | not run | |
| sweep cycles per pass | 256 at most | 256 (22,016 cycles, 86 passes, 12 hypotheses) | bench `workload` |
| hypotheses per pass | 12 to 24, 16 planned | 12 | bench `workload`, r01 |
| start to done at the ports | sweep time + 200 cycles | 22,044 cycles (bound 22,216) | bench `workload` |
| cells | about 210,000 placed | 280,396 (8 x 29,419 + 45,044) | r03 |
| lane cells | about 24,000 | 28,114 synthesized | r03 |
| top logic cells | about 16,000 | 29,298 synthesized | r03 |
| SLVT share | 28% at most | lane 10.4%, top 11.4% | r03 |
| lane utilization, aspect | 58%, 1.5:1 | 58% at floorplan (60.2% placed), 105.408 x 71.280 um (1.48:1 on the grid) | r03 |
| top outline, channels | 2:1, 12 um at most | 475.2 x 237.6 um, 9.94 um | r03 |
| clock insertion, skew, RE window | 600/715 ps, 100 ps, 360-420 ps | not run (no clock tree yet) | |
| static IR drop | 2.5% top, 0.5% lane | not run | |
| routing layers | lane M1-M6, top M1-M7 | not routed yet | |

## What is closed and what is open

Closed:

- Specification, interface, design review and integration notes in `doc/`.
- Bit-exact reference model (`model/`) with 53 unit tests.
- RTL of both levels (`rtl/`), one module per file.
- Self-checking top-level testbench (`tb/`) with eleven runs from vectors
  that the model writes (`tests/gen_cases.py`, `tests/cases/`); all pass on
  the RTL in both simulators. Sign-off's `design` and `bench` checks pass on
  both levels, `coverage` reaches 99.2% of lines and 97.1% of branches, and `mutants`
  passes at the top with two survivors.
- Constraints for both levels and modes (`constraints/`), sign-off
  configurations (`signoff/`), and the flow through detailed placement for
  both levels (`Makefile`, `flow/`), with scan chains stitched by location
  and the lane's stitched netlist proved equal to its RTL.

Open:

- The top misses 813.8 ps at placement by 146.6 ps on the metric
  accumulator's read-modify-write (run r03); its fix is the next step.
- Two mutant survivors that no check written from the specification can
  catch (29 of 30 and 18 of 20 caught). A reset term in the configuration
  stage (`bms_cfg_stage.sv:187`) is redundant except in the first cycle of a
  core reset, where it delays an acknowledgement by one core cycle, and the
  interface leaves that cycle open. A wrong read-valid select in the peak
  detector (`bms_peak_detect.sv:76`) only delays each word of a scan of
  carrier 0 or 1 by one cycle with the same data, and the interface states
  no scan duration.
- Clock trees, routing, GDS, the lane's views from a routed lane, flat
  timing, the clock report, the scan shift simulation and the whole sign-off
  run of each level. `signoff/pending` lists every check that cannot pass
  yet.
- The locked planned sizes (`cells = 48000` per lane and `32000` at the top)
  are twice the requirements' estimates of 24,000 and 16,000 cells.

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
