# Olallie-BMS

Olallie-BMS is the eight-lane NR CSI-RS and TRS beam measurement engine of a
drive-test scanner receiver, in SystemVerilog for ASAP7 at 1228.8 MHz. Each
lane sweeps all 1,024 scrambling IDs over one captured OFDM symbol of one
carrier and antenna; the top accumulates per-ID energy per carrier over up to
16 occurrences and both antennas, reports the IDs over threshold, and measures
CSI-RSRP, noise, SINR and the TRS timing and frequency phases of the selected
resources. The lane partition `bms_lane` is hardened once and placed eight
times under the top `bms_top`, which holds the 16 SRAMs.

![Routed top, run r12](doc/images/bms_top_routed.png)

The routed top of run r12: eight lanes in two rows, the spine between them
with the capture SRAMs, hypothesis buffers and estimate SRAMs, and the M8/M9
mesh over the die.

## Release 1.1

Release 1.1 is commit ef6b8db, from one `make signoff` run from a clean
clone with an empty build folder at that commit (run r12,
`runs/r12_closing_run.rst`, 2 h 29 min). It built both levels from the RTL
to GDS, ran the sign-off command on each level and every project check, and
built the hand-off. **Both levels are signed off:**

    SIGNOFF PASS bms_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bms_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every project step of the run passed (12 of 12): the clock report, the flat
timing, the hand-off with its timing comparison, the top's equivalence, the
targets, the floorplan checks, the scan shift, the cell account and the
pictures. Release 1.0 (commit aca046e, run r11) came before it and was not
signed off: the top failed the `electrical` and `clocks` checks there, for
causes fixed in the flow since (`runs/r11_closing_run.rst`).

The figures below come from r12 unless the last column names another.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| setup at SS, 5% OCV, func | 813.8 ps (clk_core) | +16.0 ps at sign-off (lane alone +31.7); +6.2 ps flat, on the router's extraction | r12 |
| hold at FF, func | met | +2.5 ps at sign-off (lane alone +10.4); +5.1 ps flat | r12 |
| hold in shift | met | +12.9 ps (SS), +2.5 ps (FF) at sign-off; flat +6.5 ps (SS), +4.6 ps (FF) | r12 |
| sweep cycles per pass | 256 at most | 256 (22,016 cycles, 86 passes, 12 hypotheses) | r12, bench `workload` |
| hypotheses per pass | 12 to 24, 16 planned | 12; the bench also passes `noise_sweep` at 24 | bench `workload`, `noise-sweep` |
| start to done at the ports | sweep time + 200 cycles | 22,044 cycles (bound 22,216) | r12, bench `workload` |
| placed cells | about 210,000 | 283,042 (8 x 30,421 + 39,674, taps and fill apart): missed, corrected plan 284,000 | r12, `make targets` |
| lane cells | about 24,000 | 28,114 synthesized, 30,421 placed; corrected plan 30,500 | r12 |
| top logic cells | about 16,000 | 31,020 synthesized, 39,674 placed; corrected plan 40,000 | r12 |
| SLVT share | 28% at most | lane 13.4%, top 10.1%, all cells 12.9% | r12, `make targets` |
| lane utilization, aspect | 58%, 1.5:1 | 59.5% placed (60.7% routed), 105.408 x 71.280 um (1.48:1 on the grid) | r12, `make targets` |
| top outline, channels | 2:1, 12 um at most | 515.376 x 257.580 um (2.00:1), 9.936 um | r12, `make targets` |
| die area at RTL freeze | lane 7,514 um2, top 132,751 um2 at most | 7,513.5 and 132,750.6 um2 | r12, sign-off goals |
| clk_core insertion at SS | 600 ps | 450.4 ps | r12 |
| divided clock insertion at SS | 715 ps | clk_div2 459.3 ps, clk_div4 435.3 ps | r12 |
| exchanging sinks at SS | T +/- 40 ps | 386.8 to 423.8 ps (T = 405.3 ps) | r12 |
| skew within a clock at SS | 100 ps | core 30.2, div2 49.1 (RE branch included), div4 15.3 ps | r12 |
| core to divided skew at exchanging flops, both sides of the lane boundary | 100 ps | at most 36.6 ps (SS), 38.3 ps (FF) | r12 |
| clk_div2 at the RE capture flops, SS | 360 to 420 ps | 374.7 to 379.5 ps | r12 |
| clock slew at TT | 60 ps | top 59.1 ps, lane 32.2 ps | r12, sign-off `clocks` |
| static IR drop | 2.5% top, 0.5% lane | top 1.34%, lane 0.23% | r12 |
| power on the workload, TT | - | 198.4 mW (lanes 6.55 mW each) | r12, sign-off `power` |
| routing | lane M1-M6, top M1-M7 | both routed with no violation | r12 |
| sign-off | SIGNOFF PASS at every level | lane: SIGNOFF PASS (27 checks); top: SIGNOFF PASS (29 checks) | r12, `runs/signoff_bms_lane.txt`, `runs/signoff_bms_top.txt` |

SRAM timing rests on typical-only views with a 10% derate, so figures that
include SRAM paths are estimates.

## What is closed and what is open

The figures of this section come from commit ef6b8db (run r12).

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
  point decided, the 27 points of the measurement engine's multiplier among
  them (`make top-equivalence`; CI proves the placed top and lane). The
  sign-off command's own `rtl` check leaves those 27 points to random cycles
  and says so in a note.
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
  constraints of both modes at SS and FF, the clock reports and the
  corrected sequential libraries. The constraints are timed afresh without
  the sign-off command's helper, in a session whose file trace shows it
  reads nothing else, and give sign-off's slack exactly in both modes at SS
  and FF (r12).
- The sequential libraries' clock gates: the kit's ICG cells carry a
  falling clock arc under a condition that a stock timer does not decide
  with `scan_en` held at 1, so the registers behind the gates went untimed
  in shift. The layout, the project's timing and the hand-off read copies
  with that one condition removed (`scripts/icg_liberty.py`), as the sign-off
  command does.
- Both levels end in SIGNOFF PASS in one `make signoff` from a clean clone
  (run r12, release 1.1).

Open:

- The placed-cell total, 283,042, misses the requirements' 210,000 by a
  third. The eight lanes' synthesized logic alone is 224,912 cells (28,114
  per lane at 12 hypotheses against an estimate of 24,000), and the top's
  logic is 31,020 cells against 16,000. Run r10 removed what the layout
  added without a constraint asking for it (the top fell from 64,233 to
  39,736 cells, 39,674 in r12); the rest is repair, hold buffers and the
  clock trees. Listed in `signoff/pending`; `make targets` reports it open.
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
- The top's clock slew at TT passes with 0.9 ps to spare (59.1 ps against
  60 at `u_router.re_iq[6]`), and its hold at FF with 2.5 ps at sign-off;
  either can move with any change to the layout.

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
