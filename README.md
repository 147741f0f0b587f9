# Olallie-BMS

Olallie-BMS is the eight-lane NR CSI-RS and TRS beam measurement engine of a
drive-test scanner receiver, in SystemVerilog for ASAP7 at 1228.8 MHz. Each
lane sweeps all 1,024 scrambling IDs over one captured OFDM symbol of one
carrier and antenna; the top accumulates per-ID energy per carrier over up to
16 occurrences and both antennas, reports the IDs over threshold, and measures
CSI-RSRP, noise, SINR and the TRS timing and frequency phases of the selected
resources. The lane partition `bms_lane` is hardened once and placed eight
times under the top `bms_top`, which holds the 16 SRAMs.

![Routed top, run r11](doc/images/bms_top_routed.png)

The routed top of run r11: eight lanes in two rows, the spine between them
with the capture SRAMs, hypothesis buffers and estimate SRAMs, and the M8/M9
mesh over the die.

## Release 1.0

Release 1.0 is commit aca046e, from one `make signoff` run from a clean clone
with an empty build folder at that commit (run r11,
`runs/r11_closing_run.rst`). It built both levels from the RTL to GDS, ran
the sign-off command on each level and every project check, and built the
hand-off. **Release 1.0 is not signed off:**

    SIGNOFF PASS bms_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL bms_top (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The top fails two checks. Its scan enable tree breaks the 320 ps slew limit
at 21 pins (400 ps at worst), since both modes hold `scan_en` constant and
no repair saw that tree. One leaf of the core tree carried two SRAM clock
pins and reached 83 ps of clock slew at TT against 60. Every other check of
both levels passed, slack at every corner of both modes among them. The
flow was fixed for both causes after the run (see Open); a whole run on the
fixes has not been made yet. The hand-off's own timing check also failed in
shift mode (see Open), so its list of sums was not written.

The figures below come from r11 unless the last column names another.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| setup at SS, 5% OCV, func | 813.8 ps (clk_core) | +16.4 ps at sign-off (lane alone +31.7); +11.4 ps flat | r11 |
| hold at FF, func | met | +2.3 ps at sign-off (lane alone +10.4); +5.1 ps flat | r11 |
| hold in shift | met | +10.3 ps (SS), +2.3 ps (FF) at sign-off; flat +10.9 ps (SS), +4.3 ps (FF) | r11 |
| sweep cycles per pass | 256 at most | 256 (22,016 cycles, 86 passes, 12 hypotheses) | r11, bench `workload` |
| hypotheses per pass | 12 to 24, 16 planned | 12; the bench also passes `noise_sweep` at 24 | bench `workload`, `noise-sweep` |
| start to done at the ports | sweep time + 200 cycles | 22,044 cycles (bound 22,216) | r11, bench `workload` |
| placed cells | about 210,000 | 283,104 (8 x 30,421 + 39,736, taps and fill apart): missed, corrected plan 284,000 | r11, `make targets` |
| lane cells | about 24,000 | 28,114 synthesized, 30,421 placed; corrected plan 30,500 | r11 |
| top logic cells | about 16,000 | 31,020 synthesized, 39,736 placed; corrected plan 40,000 | r11 |
| SLVT share | 28% at most | lane 13.4%, top 10.4%, all cells 13.0% | r11, `make targets` |
| lane utilization, aspect | 58%, 1.5:1 | 59.5% placed (60.7% routed), 105.408 x 71.280 um (1.48:1 on the grid) | r11, `make targets` |
| top outline, channels | 2:1, 12 um at most | 515.376 x 257.580 um (2.00:1), 9.936 um | r11, `make targets` |
| die area at RTL freeze | lane 7,514 um2, top 132,751 um2 at most | 7,513.5 and 132,750.6 um2 | r11, sign-off goals |
| clk_core insertion at SS | 600 ps | 460.8 ps | r11 |
| divided clock insertion at SS | 715 ps | clk_div2 461.9 ps, clk_div4 432.0 ps | r11 |
| exchanging sinks at SS | T +/- 40 ps | 379.0 to 426.5 ps (T = 402.8 ps) | r11 |
| skew within a clock at SS | 100 ps | core 47.5, div2 51.2 (RE branch included), div4 12.5 ps | r11 |
| core to divided skew at exchanging flops, both sides of the lane boundary | 100 ps | at most 45.0 ps (SS), 35.4 ps (FF) | r11 |
| clk_div2 at the RE capture flops, SS | 360 to 420 ps | 375.0 to 379.5 ps | r11 |
| static IR drop | 2.5% top, 0.5% lane | top 1.33%, lane 0.23% | r11 |
| routing | lane M1-M6, top M1-M7 | both routed with no violation | r11 |
| sign-off | SIGNOFF PASS at every level | lane: SIGNOFF PASS (27 checks); top: SIGNOFF FAIL, 27 passed, electrical and clocks failed | `runs/signoff_bms_lane.txt`, `runs/signoff_bms_top.txt` |

SRAM timing rests on typical-only views with a 10% derate, so figures that
include SRAM paths are estimates.

## What is closed and what is open

The figures of this section come from commit aca046e (run r11).

Closed:

- Specification, interface, design review and integration notes in `doc/`,
  with pictures of the routed lane and the spine.
- Bit-exact reference model (`model/`) with 56 unit tests.
- RTL of both levels (`rtl/`), one module per file, at 12 hypotheses, frozen
  (see RTL freeze below).
- Self-checking top-level testbench (`tb/`) with twelve runs from vectors
  that the model writes (`tests/gen_cases.py`, `tests/cases/`); all pass on
  the RTL in both simulators, with assertions on. Sign-off's `design`,
  `bench`, `coverage` and `mutants` pass at both levels.
- A noise-only sweep with the bench built at 12 and at 24 hypotheses
  (`make -f tools/noise.mk noise-sweep`, design review R10).
- Equivalence of the top's final netlist to its RTL in full, every compare
  point decided (`make top-equivalence`; CI proves the placed top and lane).
- The project's own checks: no unknown control output after reset in four
  states, a scan shift through all 36 chains of the placed (in CI) and
  routed netlists, the clock report and flat timing at SS and FF in both
  modes with the ten worst paths of each, the targets that sign-off does not
  measure (`make targets`) and the cells of each level by the stage that
  added them (`make cell-account`).
- Constraints for both levels and modes (`constraints/`), sign-off
  configurations (`signoff/`), and the flow from RTL to GDS for both levels
  (`Makefile`, `flow/`).
- `make handoff` builds the hand-off for chip integration: GDS, LEF, Liberty
  at SS, TT and FF, SPEF from sign-off's extraction, netlists, stand-alone
  constraints of both modes at SS and FF and the clock reports. The
  constraints are timed afresh without the sign-off command's helper, in a
  session whose file trace shows it reads nothing else; in func mode the
  fresh sessions give sign-off's slack exactly (r11).
- The lane ends in SIGNOFF PASS in one `make signoff` from a clean clone
  (run r11); the top passes 27 of its 29 applicable checks there.

Open:

- The hand-off's timing check failed in r11, so it wrote no list of sums:
  in shift mode the fresh sessions read up to 5.5 ps more slack than
  sign-off (hold at SS), likely because a stock timer passes no clock edge
  through a clock gate whose test enable is held at 1 and so leaves the
  registers behind the gates untimed in shift. The integration notes warn
  the chip's timer of it; the check must time those registers too.
- The placed-cell total, 283,104, misses the requirements' 210,000 by a
  third. The eight lanes' synthesized logic alone is 224,912 cells (28,114
  per lane at 12 hypotheses against an estimate of 24,000), and the top's
  logic is 31,020 cells against 16,000. Run r10 removed what the layout
  added without a constraint asking for it (the top fell from 64,233 to
  39,736 cells); the rest is repair, hold buffers and the clock trees.
  Listed in `signoff/pending`; `make targets` reports it open.
- One mutant of the top survives without a test that catches it: the reset
  term of the configuration stage (`bms_cfg_stage.sv:187`). It moves the
  acknowledgement of a write held over a core reset from the third to the
  fifth core edge when the reset falls in a core cycle that does not start
  at a `clk_div2` edge. The interface bounds that answer at the fifth edge,
  and a test of the third edge would pin a transfer of zero core cycles
  from core to `clk_div2` that the crossing rules of the plan exclude.
- Three mutants of the lane change no port for any input the interface
  allows: the test enable of the datapath clock gate (its inversion keeps
  idle registers clocking, and every sweep or estimate reloads them before
  its first word), bit 3 of the pass count (held only at 0 or at the final
  count of 86, whose bit 3 is 0, at 12 hypotheses), and an estimate start
  meeting a one-cycle core reset (an input that the configuration stage's
  own phase assertion refuses).
- The top is not signed off (run r11): its scan enable tree broke the slew
  limit at 21 pins and one clock leaf with two SRAM pins broke the clock
  slew limit at TT. The flow now repairs the scan enable tree with its case
  analysis lifted and keeps it from later sizing, and joins one SRAM at most
  to a leaf. On a layout rebuilt with both fixes, the sign-off command's
  `electrical`, `clocks` and `slack` checks pass (13, 16 and 36 items; setup +16.0 ps, hold +2.5
  ps); a whole `make signoff` on them is the next run.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. The tools of the flow, their versions and
the step each runs are listed in `tools/README.rst`; everything that names
them is in `tools/`. Besides those, it uses OpenROAD and OpenSTA (pictures,
flat timing, the hand-off sessions), KLayout (GDS merge), Verilator,
ImageMagick (picture palettes) and strace (the hand-off's file trace).

## Running it

The test command, which CI runs:

    scripts/ci.sh

Other useful targets:

    make signoff                     # both levels from the RTL, sign-off on each, hand-off, own checks
    make handoff                     # the views for chip integration, in build/handoff
    make lane-final top-final        # both levels to GDS
    make clock-report flat-timing targets cell-account
    make -f tools/bench.mk bench-verilator bench-sim
    make -f tools/noise.mk noise-sweep
    signoff run signoff/bms_top.toml --only lock,design,bench --out build/signoff/top

`SIGNOFF_RECORD=1 make signoff` also records each level's figures in
`runs/signoff.csv`, after a change that moves them. `build/` is a scratch
folder; every result rebuilds from the committed files.

## RTL freeze

The RTL is frozen at 627f9c3, the last commit that changed `rtl/`. The
floorplan gives the outlines, which the locked limits hold as goals on the
die area:

| level | die width | die height |
|---|---|---|
| `bms_lane` | 105.408 um | 71.280 um |
| `bms_top` | 515.376 um | 257.580 um |

A later RTL change needs a reason from a report, a review finding or a
failing test, named in its commit and in runs/.
