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

## Release 1.3

Release 1.3 holds release 1.2 unchanged and adds the derivative at 16
hypotheses per pass, a block of its own that runs the planned sweep of
16,384 core cycles (64 passes of 256 cycles) against release 1.2's 22,016.
Its sources are release 1.2's, the revision 2 patch applied, with the sizing
package generated at `HYPOTHESES` = 16 by `scripts/derivative_package.py`,
which fails unless exactly that one line changes. `rtl/` stays as it is.
`make h16-TARGET` runs any target of the Makefile for the derivative in
`build/h16`, with the same constraints and flow scripts and the few
settings of `flow/h16` (its lane's frozen outline, and the top's clock leaf
reach and hold targets). Its sign-off levels are `bms_lane_h16` and
`bms_top_h16` (`signoff/bms_*_h16.toml`, with the locked limits). Both
builds define the modules `bms_lane` and `bms_top`, so a chip takes one of
them (`doc/integration.rst`); software tells them apart by the capability
register, which reads 16 in the derivative.

Run r19 (`runs/r19_closing_run.rst`) is one unbroken `make signoff` from a
clean clone at cdcfa87: it rebuilt release 1.1 (final DEFs unchanged) and
release 1.2's ECO (r16's DEF), built the derivative from its sources to
GDS, ran the sign-off command on all five levels, every project check of
the three tops and both hand-offs, 35 of 35 steps in 2 h 59 min. **All five
sign-offs pass:**

    SIGNOFF PASS bms_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bms_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS bms_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS bms_lane_h16: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS bms_top_h16: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The derivative's bench gives `FIGURE sweep_cycles 16384`, `FIGURE
sweep_passes 64` and `FIGURE hypotheses 16`, which its top's sign-off holds
as goals (at most 16,384 cycles, 256 a pass). The plan builds margin in:
the top's clock slew at TT is 55.557 ps against the aim of 57 and hold at
FF +7.954 ps against the aim of 5, both goals of its sign-off. Its thinnest
margin is setup at SS, +2.4 ps. The project's checks pass on it: flat
timing with the eight lanes, the clock report (both steps of the RE
hand-off within 44.2 ps), equivalence of both final netlists, targets,
floorplan, scan shift through its 36 chains, cell account, and the
hand-off's comparison with sign-off (0.0 ps in both modes at SS and FF).
**Release 1.3 is cdcfa87, signed off by the sign-off command in run r19.**
Run r20 (`runs/r20_rebuild_new_machine.rst`) rebuilt all of it on a new
machine from a clean clone of cd5683e, which changes only records,
documents and the CI script: every final DEF kept its SHA-256, the five
sign-offs read the same figures, and all 35 steps passed again.

![Routed top of the derivative, run r19](doc/images/bms_top_h16_routed.png)

The derivative's routed top (run r19, `make pictures`): 552.096 x
275.940 um, with lanes of 118.800 x 80.460 um.

## Release 1.2

Release 1.2 adds revision 2 of the register map, `ERROR_SUMMARY` at
0x0018 and `ID` 0x424D5302 (`doc/interface.rst`), as a functional ECO on
the routed top of release 1.1. The released RTL and scripts stay as they
are and `make` still rebuilds release 1.1; the change is `eco/rev2.patch`,
applied to a copy of the sources, and the ECO is a stage of its own on the
released database (`mk/eco.mk`, `flow/eco_logic.tcl`): synthesis of the
patched RTL with the release's settings, the 16 changed registers found by
comparing the two netlists register by register, their new fan-in placed,
repaired and routed in free sites with every released cell held, the 276
gates left dead removed, fill, GDS and views. It has a sign-off
configuration of its own, `signoff/bms_top_eco.toml`, with the locked
limits of the top and a `[frozen]` table that keeps the release's pins,
outline, placement and clock tree.

The ECO's first run, r13 (`runs/r13_eco_revision2.rst`), left its top 2
femtoseconds to 37 femtoseconds short of release 1.1's hold at FF and clock
slew at TT: the router moved 1,229 released nets, 16 clock nets among them,
while it routed the ECO's nets. Run r14 (`runs/r14_eco_held_route.rst`)
ran it with a route that holds release 1.1's wiring: each route takes only
the nets changed since the last, every other routed net is held as fixed
wiring (clock nets always), new wires keep a track off clock wires from M4
up, the clock path of the worst clock slew is shielded from M3 up, and the
38 hold ends that release 1.1 met most narrowly get a delay cell each (hold
guard). Its flat timing on the router's extraction failed by 2.1 ps on a new
read path, since the held wires lead the new nets round them. From d481a81
the ECO stage ends only on met setup: while setup at SS on its routed
extraction is under 2 ps, the new logic is repaired again by sizes and
thresholds with a wider margin and routed again (three rounds at most, else
the stage fails). One round takes it from -2.4 to +3.7 ps.

Run r16 (`runs/r16_eco_setup_on_route.rst`) is one unbroken `make signoff`
from a clean clone at 2da2187: it rebuilt release 1.1, checked its final
DEFs against their SHA-256 (both unchanged), ran the ECO, the three
sign-offs, every project check of both tops and the hand-off of release
1.2, 22 of 22 steps in 2 h 1 min. **All three sign-offs pass:**

    SIGNOFF PASS bms_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bms_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS bms_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The ECO's goals hold it to release 1.1's figures: hold at FF 3.619 ps
against 2.471, clock slew at TT 59.111 ps against 59.121 (both on the same
pins as in release 1.1), setup met (+13.0 ps at SS against +16.0), no
released cell moved, 1,079 cells added and 276 removed. The project's
checks pass on the ECO's top: flat timing with the eight lanes (func setup
+4.2 ps at SS, hold +5.2 ps at FF; shift hold +7.6 ps at SS and +4.5 ps at
FF), equivalence to the patched RTL with every point decided, the clock
report, targets, floorplan, the held wires (41,338 released nets as routed,
no clock net moved), the scan shift through its 36 chains, and the
hand-off's comparison of its stand-alone constraints with sign-off.
**Release 1.2 is 2da2187, signed off by the sign-off command in run r16.**

![Routed top of release 1.2, run r16](doc/images/bms_top_eco_routed.png)

The routed top of release 1.2 (the ECO's top, run r16, `make eco-picture`):
the layout of release 1.1 with the ECO's 1,079 cells, drawn in yellow, in
free sites of the spine.

Which release each view of the hand-off (`make handoff`) belongs to:

| view | release |
|---|---|
| merged GDS | 1.2 (the ECO's top, with the lane of 1.1) |
| top LEF and Liberty at SS, TT, FF; top netlist; top SPEF | 1.2 |
| lane LEF, Liberty, netlist and SPEF | 1.1 (unchanged) |
| SDC of both modes at SS and FF, clock reports | 1.2 (resolved on the ECO's top) |
| corrected sequential libraries | 1.1 (unchanged) |

The hand-off of release 1.1 is rebuilt with `make handoff
HANDOFF_TOP_DIR=build/bms_top/final HANDOFF_SIGNOFF_NAME=bms_top
HANDOFF_TIMING_DIR=build/timing`.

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



## Targets and results

Release 1.1's figures come from run r12 (runs r14 and r16 rebuilt it and
its two sign-offs read the same figures), release 1.2's from run r16,
whose lane is that of release 1.1, and the derivative's from run r19.
The clock reports of release 1.2 are `runs/clock_report_r16.txt`, and the
derivative's `runs/clock_report_r19.txt`.

| target | specification | release 1.1 | release 1.2 | derivative, release 1.3 | source |
|---|---|---|---|---|---|
| setup at SS, 5% OCV, func | 813.8 ps (clk_core) | +16.0 ps at sign-off (lane alone +31.7); +6.2 ps flat, on the router's extraction | +13.0 ps at sign-off; +4.2 ps flat | +2.4 ps at sign-off (lane alone +28.6); +5.9 ps flat | r12, r16, r19 |
| hold at FF, func | met | +2.5 ps at sign-off (lane alone +10.4); +5.1 ps flat | +3.6 (3.619) ps at sign-off; +5.2 ps flat | +8.5 ps at sign-off (lane alone +8.8); +11.4 ps flat | r12, r16, r19 |
| hold in shift | met | +12.9 ps (SS), +2.5 ps (FF) at sign-off; flat +6.5 ps (SS), +4.6 ps (FF) | +14.3 ps (SS), +3.6 ps (FF) at sign-off; flat +7.6 ps (SS), +4.5 ps (FF) | +21.1 ps (SS), +7.954 ps (FF) at sign-off; flat +20.0 ps (SS), +11.4 ps (FF) | r12, r16, r19 |
| sweep cycles per pass | 256 at most | 256 (22,016 cycles, 86 passes, 12 hypotheses) | the same | 256 (16,384 cycles, 64 passes, 16 hypotheses) | bench `workload`, r12, r16, r19 |
| hypotheses per pass | 12 to 24, 16 planned | 12; the bench also passes `noise_sweep` at 24 | the same | 16 | bench `workload`, `noise-sweep` |
| start to done at the ports | sweep time + 200 cycles | 22,044 cycles (bound 22,216) | the same | 16,424 cycles (bound 16,584) | bench `workload`, r12, r16, r19 |
| placed cells | about 210,000 | 283,042 (8 x 30,421 + 39,674, taps and fill apart): missed, corrected plan 284,000 | 283,845 (8 x 30,421 + 40,477): missed | 358,725 (8 x 39,600 + 41,925): missed | `make targets`, `make eco-targets`, `make h16-targets` |
| lane cells | about 24,000 | 28,114 synthesized, 30,421 placed; corrected plan 30,500 | the same | 35,933 synthesized, 39,600 placed, against 24,000 at 16 hypotheses: missed | r12, r17, r19 |
| top logic cells | about 16,000 | 31,020 synthesized, 39,674 placed; corrected plan 40,000 | 31,028 synthesized, 40,477 placed | 30,864 synthesized, 41,925 placed | r12, r16, r19 |
| SLVT share | 28% at most | lane 13.4%, top 10.1%, all cells 12.9% | the same | lane 8.8%, top 7.1%, all cells 8.6% | `make targets`, `make eco-targets`, `make h16-targets` |
| lane utilization, aspect | 58%, 1.5:1 | 59.5% placed (60.7% routed), 105.408 x 71.280 um (1.48:1 on the grid) | the same | 59.8% placed (61.3% routed), 118.800 x 80.460 um (1.48:1) | r12, r17, r19 |
| top outline, channels | 2:1, 12 um at most | 515.376 x 257.580 um (2.00:1), 9.936 um | the same (kept by the frozen layout) | 552.096 x 275.940 um (2.00:1), 9.936 to 10.368 um | r12, r16, r19 |
| die area at RTL freeze | lane 7,514 um2, top 132,751 um2 at most | 7,513.5 and 132,750.6 um2 | the same | lane 9,558.6 um2, top 152,345.4 um2 (no locked goal yet) | sign-off goals |
| clk_core insertion at SS | 600 ps | 450.4 ps | 450.5 ps | 464.9 ps | clock reports |
| divided clock insertion at SS | 715 ps | clk_div2 459.3 ps, clk_div4 435.3 ps | 459.3 ps, 435.1 ps | 477.7 ps, 452.5 ps | clock reports |
| exchanging sinks at SS | T +/- 40 ps | 386.8 to 423.8 ps (T = 405.3 ps) | 386.7 to 423.8 ps (T = 405.2 ps) | 389.7 to 442.0 ps (T = 415.9 ps) | clock reports |
| skew within a clock at SS | 100 ps | core 30.2, div2 49.1 (RE branch included), div4 15.3 ps | 30.4, 49.1, 15.4 ps | 42.9, 58.6, 18.0 ps | clock reports |
| core to divided skew at exchanging flops, both sides of the lane boundary | 100 ps | at most 36.6 ps (SS), 38.3 ps (FF) | at most 36.4 ps (SS), 38.7 ps (FF) | at most 43.1 ps (SS), 38.5 ps (FF) | clock reports |
| clk_div2 at the RE capture flops, SS | 360 to 420 ps | 374.7 to 379.5 ps | 374.7 to 379.5 ps | 383.4 to 387.9 ps | clock reports |
| RE hand-off steps in the clock tree, SS | 100 ps each | not in its report | not in its report | capture to clk_div2 stage 44.2 ps, to first core stage 35.6 ps | clock reports |
| clock slew at TT | 60 ps | top 59.1 ps, lane 32.2 ps | top 59.111 ps | top 55.557 ps (aim 57), lane 32.4 ps | sign-off `clocks` |
| static IR drop | 2.5% top, 0.5% lane | top 1.34%, lane 0.23% | top 1.34% | top 1.50%, lane 0.18% | sign-off `ir` |
| power on the workload, TT | - | 198.4 mW (lanes 6.55 mW each) | 198.4 mW | 203.2 mW (lanes 7.15 mW each) | sign-off `power` |
| routing | lane M1-M6, top M1-M7 | both routed with no violation | top routed with no violation | both routed with no violation | sign-off `routing`, `drc` |
| sign-off | SIGNOFF PASS at every level | lane: SIGNOFF PASS (27 checks); top: SIGNOFF PASS (29 checks) | top: SIGNOFF PASS (30 checks) | lane: SIGNOFF PASS (26 checks); top: SIGNOFF PASS (29 checks) | `runs/signoff_bms_*.txt` |

SRAM timing rests on typical-only views with a 10% derate, so figures that
include SRAM paths are estimates.

## What is closed and what is open

The figures of this section come from run r12 (commit ef6b8db) for release
1.1, from run r16 (2da2187, one `make signoff` from a clean clone) for
release 1.2, the revision 2 ECO, and from run r19 (cdcfa87) for the
derivative of release 1.3.

Closed:

- The derivative at 16 hypotheses per pass (release 1.3), from its
  generated sources to GDS and hand-off in `build/h16`, with the same
  constraints and flow scripts: lane and top to GDS, SIGNOFF PASS on `bms_lane_h16` and `bms_top_h16` in
  run r19 with every project check passing (flat timing, clock report with
  the RE hand-off steps, equivalence of both final netlists, targets,
  floorplan, scan shift, cell account, hand-off comparison); the bench at
  16 confirms the 16,384-cycle sweep; the package generator and its tests,
  the vectors' check and the derivative's function, placement and early
  constraint checks run in CI.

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
  and FF (r12 for release 1.1; r16 for release 1.2, whose top is the ECO's).
- The sequential libraries' clock gates: the kit's ICG cells carry a
  falling clock arc under a condition that a stock timer does not decide
  with `scan_en` held at 1, so the registers behind the gates went untimed
  in shift. The layout, the project's timing and the hand-off read copies
  with that one condition removed (`scripts/icg_liberty.py`), as the sign-off
  command does.
- Both levels end in SIGNOFF PASS in one `make signoff` from a clean clone
  (run r12, release 1.1), both levels and the ECO's top in one such run
  with every project check passing (run r16, release 1.2), and all five
  levels, the derivative's among them, in run r19 (release 1.3).
- Revision 2 of the register map as a functional ECO on the routed top
  (`eco/`, `mk/eco.mk`, `flow/eco_logic.tcl`, `signoff/bms_top_eco.toml`):
  the patched bench passes its twelve runs, `error_summary` among them; the
  ECO's netlist is equal to the patched RTL with every point decided; its
  own checks pass in r16 (flat timing with the eight lanes, clock report,
  targets, floorplan, held wires, scan shift through the 36 chains, the
  hand-off's comparison); the release's final DEFs keep their SHA-256.
  The ECO's route holds release 1.1's wiring (41,338 released nets as they
  were routed, no clock net moved; `make eco-wires`), a hold guard and a
  shielded clock path keep the release's thinnest hold and clock slew, and
  the stage ends only on met setup on its own routed extraction (+3.7 ps
  after one round of repair on the route, from -2.4).
  All three sign-offs end in SIGNOFF PASS in run r16 (release 1.2).
- The layout pictures carry no date or time, so a run that draws the same
  layout leaves them unchanged.

Open:

- The derivative's size: 358,725 placed cells against about 210,000, and
  its lane's 39,600 against the 24,000 that the requirements estimate at 16
  hypotheses. Its lane's synthesis alone is 35,933 cells, of which the 16
  correlators take 29,827 (about 1,860 each), so the eight lanes exceed the
  requirements' total before layout. Listed in `signoff/pending`;
  `make h16-targets` reports both open.
- The derivative's lane meets the mutant bar only with its own lane-level
  testbench (`tests/lane_h16_tb.sv`, 28 of 30 caught): the locked top-level
  testbench alone catches 25 of 30, under the bar of 26, and a release run
  of the sign-off command counts that testbench alone. Of its survivors,
  the datapath clock gate's test enable and bit 3 of the pass count change
  no port for any allowed input, as at 12 hypotheses. Listed in
  `signoff/pending`.
- The derivative's thinnest margin is setup at SS, +2.4 ps at
  sign-off, on the func-mode timing of a scan input (`scan_in[17]` to lane
  4's `scan_in[1]`): the north-row lane's chains enter on the south edge, so
  the wire crosses the south lane row and the spine under half a core
  period.
- The lock holds no die-area goal for the derivative yet. Its outlines
  are reported below (RTL freeze) for the limits to take.

- The new register's logic is tested by ten variants of it (`make
  eco-variants`, `tests/cases/eco_variants`, run in CI): seven fail the
  patched bench and three pass, listed with their reasons. No bus command
  raises the lane command error (`LANE_STATUS` [7], design review E9), and
  no legal input sets a carrier's buffer overflow bit (`CARRIER_STATUS`
  [4]), so those two rules of the summary are untested. A summary that lags
  the status bits by one core cycle shows only in a read whose sampling edge
  follows an error's change by one cycle. No port shows that edge, and the
  sign-off bench may not reach inside the design. The sign-off command's
  mutant draws took no mutant on the new lines.
- With `--seed 3`, the top's mutants check on the patched sources catches
  25 of 30 drawn over all modules, under its bar of 26 (the default seed
  catches 30 of 30 and 19 of 20). Its survivors lie outside the change: the
  estimate store's count, a clock mux select, a capture memory's enable,
  the top's copy of lane 4's estimating bit, the seed unit and lane 6's
  estimate done. They have no better test yet.
- The placed-cell total, 283,042 (283,845 with the ECO), misses the
  requirements' 210,000 by a third. The eight lanes' synthesized logic alone is 224,912 cells (28,114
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
  60 at `u_router.re_iq[6]`), and its hold at FF with 2.5 ps at sign-off in
  release 1.1 (3.6 ps in release 1.2); either can move with any change to
  the layout, as the ECO's first run showed. The ECO keeps them with a
  shielded clock path and a hold guard on a list taken from release 1.1's
  sign-off (`eco/release_thin_hold.txt`); a later change to the release
  would need that list written again (`make eco-thin-hold`).
- The ECO stage's own extraction reads setup at SS +3.7 ps on release 1.2's
  top, where sign-off reads +13.0 ps, so its repairs aim on pessimistic
  figures there; the stage's floor of 2 ps is set on its own figure.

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

    make signoff                     # release 1.1, the ECO and the derivative, sign-off on each, hand-offs, own checks
    make handoff                     # the views for chip integration (release 1.2), in build/handoff
    make eco                         # the revision 2 ECO on the released top, to GDS and views
    make eco-equivalence eco-flat-timing eco-clock-report eco-targets eco-floorplan
    make eco-variants                # variants of the new summary logic against the patched bench
    make lane-final top-final        # both levels to GDS
    make clock-report flat-timing targets cell-account
    make -f tools/bench.mk bench-verilator bench-sim
    make -f tools/noise.mk noise-sweep
    make h16-sources h16-vectors     # the derivative's sources, and its vectors written again by the model
    make h16-lane-final h16-top-final h16-handoff   # the derivative to GDS and its hand-off, in build/h16
    make h16-clock-report h16-flat-timing h16-targets h16-cell-account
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
| `bms_lane`, derivative at 16 hypotheses | 118.800 um | 80.460 um |
| `bms_top`, derivative at 16 hypotheses | 552.096 um | 275.940 um |

The derivative's outlines come from its first synthesis (run r17), at the
release's 58% and 1.5:1 on the row and site grid for the lane and the
release's rule for the top; its lane's outline is frozen in
`flow/h16/bms_lane.cfg.tcl`. Its die areas are 9,558.6 um2 and 152,345.4 um2.

A later RTL change needs a reason from a report, a review finding or a
failing test, named in its commit and in runs/.
