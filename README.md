# Olallie-BMS

Olallie-BMS is the eight-lane NR CSI-RS and TRS beam measurement engine of a
drive-test scanner receiver, in SystemVerilog for ASAP7 at 1228.8 MHz. Each
lane sweeps all 1,024 scrambling IDs over one captured OFDM symbol of one
carrier and antenna; the top accumulates per-ID energy per carrier over up to
16 occurrences and both antennas, reports the IDs over threshold, and measures
CSI-RSRP, noise, SINR and the TRS timing and frequency phases of the selected
resources. The lane partition `bms_lane` is hardened once and placed eight
times under the top `bms_top`, which holds the 16 SRAMs.

![Routed top, run r21](doc/images/bms_top_routed.png)

The routed top of release 1.4 at 12 hypotheses per pass (run r21): eight
lanes in two rows, the spine between them with the capture SRAMs,
hypothesis buffers and estimate SRAMs, and the M8/M9 mesh over the die.

## Release 1.4

Release 1.4 is the engine with revision 2 of the register map and the
repair of five faults at the ports, in two builds that are laid out anew
from the same sources: the release at 12 hypotheses per pass (levels
`bms_lane` and `bms_top`) and the derivative at 16 (`bms_lane_h16` and
`bms_top_h16`), whose sweep takes 16,384 core cycles against 22,016. `rtl/`,
`tb/` and `eco/rev2.patch` stay frozen. Make applies `eco/rev2.patch` and
then `eco/repair.patch` to a copy of the sources (`mk/sources.mk`), in
`build/src` for the release and in `build/h16/src` for the derivative, whose
sizing package `scripts/derivative_package.py` writes with `HYPOTHESES` =
16. Synthesis, the bench, the model's tests and the sign-off all read that
copy. Both builds define the modules `bms_lane` and `bms_top`, so a chip
takes one of them (`doc/integration.rst`); software tells them apart by the
capability register, which reads 16 in the derivative.

The repair (design review, P1 to P5) changes these outcomes:

- `EST_STATUS` n and the measured n are the smaller of the two antennas'
  estimate counts.
- An estimate start into the slot that a running measurement reads (r, or
  r2 of a TRS measurement) is refused.
- Lane saturation counts IDs 0 to 1,023 only, also at 12 and 24 hypotheses.
- `LANE_STATUS` [1] rises only once the seeds of the last arm are ready.
- Queued peak scans start round robin from the carrier after the last one
  scanned.

Each has a test in the top-level testbench, inside the `estimates`,
`saturation` and `commands` runs, that fails on the frozen RTL with revision
2 and passes with the repair at 12 and at 16 hypotheses.

Run r21 (`runs/r21_repair_layout.rst`) is one unbroken `make signoff` from
a clean clone at 264ff91: it built both builds from the patched sources
to GDS, ran the sign-off command on the four levels, every project check of
both tops and both hand-offs, 27 of 27 steps in 2 h 14 min.
**All four sign-offs pass:**

    SIGNOFF PASS bms_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bms_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS bms_lane_h16: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bms_top_h16: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's checks pass on both builds: flat timing with the eight lanes,
the clock report (RE hand-off steps within 53.3 ps), equivalence of
both final netlists to the patched RTL, targets, floorplan, scan shift
through the 36 chains, cell account, four-state reset, vectors, and the
hand-off's comparison of its stand-alone constraints with sign-off.
**Release 1.4 is 264ff91, signed off by the sign-off command in run r21.**
The commits after it change documents and records only.

![Routed top of the derivative, run r21](doc/images/bms_top_h16_routed.png)

The derivative's routed top (run r21, `make pictures`): 552.096 x 275.940
um, with lanes of 118.800 x 80.460 um.

The hand-off of each build (`make handoff` in `build/handoff`, `make
h16-handoff` in `build/h16/handoff`) comes from that build's own layout:
merged GDS, LEF and Liberty at SS, TT and FF of both levels, netlists, SPEF
from sign-off's extraction, stand-alone constraints of both modes at SS and
FF, the clock reports and the corrected sequential libraries.

## Earlier releases

- Release 1.3 (cdcfa87, run r19, rebuilt in r20) added the derivative to
  release 1.2, both without the repair.
- Release 1.2 (2da2187, run r16) brought revision 2 into release 1.1's
  routed top as a functional ECO. The ECO's stage and scripts
  (`mk/eco.mk`, `flow/eco_logic.tcl`, `scripts/eco_netlist.py`,
  `scripts/def_nets.py`, `scripts/eco_frozen.py`, `scripts/eco_thin_hold.py`,
  `eco/release_thin_hold.txt`, `signoff/bms_top_eco.toml` and
  `signoff/bms_top_eco.frozen.toml`) are no longer part of the build or CI,
  since release 1.4 lays out revision 2 afresh. They run at be3d2c2.
- Release 1.1 (ef6b8db, run r12) was the first signed off, with the frozen
  RTL. Release 1.0 (aca046e, run r11) was not signed off.

## Targets and results

All figures come from run r21. The clock reports are
`runs/clock_report_r21.txt` (release) and `runs/clock_report_r21_h16.txt`
(derivative).

| target | specification | release, 12 hypotheses | derivative, 16 hypotheses | source |
|---|---|---|---|---|
| setup at SS, 5% OCV, func | 813.8 ps (clk_core) | +22.8 ps at sign-off (lane alone +26.4); +15.4 ps flat, on the router's extraction | +10.0 ps at sign-off (lane alone +30.3); +6.9 ps flat | sign-off `slack`, flat timing |
| hold at FF, func | met | +10.3 ps at sign-off (lane alone +9.1); +9.3 ps flat | +8.5 ps at sign-off (aim 5; lane alone +11.5); +11.4 ps flat | sign-off `slack`, flat timing |
| hold in shift | met | +28.4 ps (SS), +10.3 ps (FF) at sign-off; flat +33.4 ps (SS), +9.3 ps (FF) | +25.3 ps (SS), +8.5 ps (FF) at sign-off; flat +28.0 ps (SS), +11.4 ps (FF) | sign-off `slack`, flat timing |
| sweep cycles per pass | 256 at most | 256 (22,016 cycles, 86 passes) | 256 (16,384 cycles, 64 passes) | bench `workload` |
| hypotheses per pass | 12 to 24, 16 planned | 12; the bench also passes `noise_sweep` at 24 | 16 | bench `workload`, `noise-sweep` |
| start to done at the ports | sweep time + 200 cycles | 22,044 cycles (bound 22,216) | 16,424 cycles (bound 16,584) | bench `workload` |
| placed cells | about 210,000 | 291,795 (8 x 31,311 + 41,307, taps and fill apart): missed | 357,186 (8 x 39,365 + 42,266): missed | `make targets`, `make h16-targets` |
| lane cells | about 24,000 | 28,253 synthesized, 31,311 placed | 35,700 synthesized, 39,365 placed, against 24,000 at 16 hypotheses: missed | sign-off `size`, `make targets` |
| top logic cells | about 16,000 | 31,085 synthesized, 41,307 placed | 31,200 synthesized, 42,266 placed | sign-off `size`, `make targets` |
| SLVT share | 28% at most | lane 9.7%, top 10.5%, all cells 9.8% | lane 8.3%, top 7.5%, all cells 8.2% | `make targets`, `make h16-targets` |
| lane utilization, aspect | 58%, 1.5:1 | 60.5% placed (61.9% routed), 105.408 x 71.280 um (1.48:1) | 60.1% placed (61.2% routed), 118.800 x 80.460 um (1.48:1) | `make targets`, `make h16-targets` |
| top outline, channels | 2:1, 12 um at most | 515.376 x 257.580 um (2.00:1), 9.936 um | 552.096 x 275.940 um (2.00:1), 9.936 to 10.368 um | `make targets`, `make h16-targets` |
| die area at RTL freeze | lane 7,514 and top 132,751 um2; derivative 9,559 and 152,346 um2 | 7,513.5 and 132,750.6 um2 | 9,558.6 and 152,345.4 um2 | sign-off `goals` |
| clk_core insertion at SS | 600 ps | 444.8 ps | 471.4 ps | clock reports |
| divided clock insertion at SS | 715 ps | clk_div2 456.1 ps, clk_div4 439.9 ps | 484.4 ps, 460.4 ps | clock reports |
| exchanging sinks at SS | T +/- 40 ps | 369.8 to 423.1 ps (T = 396.4 ps) | 398.3 to 447.4 ps (T = 422.9 ps) | clock reports |
| skew within a clock at SS | 100 ps | core 42.1, div2 32.0, div4 20.2 ps | 37.5, 57.7, 12.9 ps | clock reports |
| core to divided skew at exchanging flops, both sides of the lane boundary | 100 ps | at most 39.6 ps (SS), 37.5 ps (FF) | at most 37.2 ps (SS), 38.1 ps (FF) | clock reports |
| clk_div2 at the RE capture flops, SS | 360 to 420 ps | 391.0 to 395.2 ps | 389.7 to 394.1 ps | clock reports |
| RE hand-off steps in the clock tree, SS | 100 ps each | 32.0 and 53.3 ps | 43.4 and 34.8 ps | clock reports |
| clock slew at TT | 60 ps | top 55.913 ps, lane 29.9 ps | top 45.032 ps (aim 57), lane 33.1 ps | sign-off `clocks` |
| static IR drop | 2.5% top, 0.5% lane | top 1.34%, lane 0.23% | top 1.28%, lane 0.19% | sign-off `ir` |
| power on the workload, TT | - | 199.1 mW (lanes 6.61 mW each) | 202.4 mW (lanes 7.05 mW each) | sign-off `power` |
| routing | lane M1-M6, top M1-M7 | both routed with no violation | both routed with no violation | sign-off `routing`, `drc` |
| sign-off | SIGNOFF PASS at every level | lane: SIGNOFF PASS (27 checks); top: SIGNOFF PASS (29 checks) | lane: SIGNOFF PASS (27 checks); top: SIGNOFF PASS (29 checks) | `runs/signoff_bms_*.txt` |

SRAM timing rests on typical-only views with a 10% derate, so figures that
include SRAM paths are estimates.

## What is closed and what is open

The figures of this section come from run r21 at 264ff91.

Closed:

- Specification, interface, design review and integration notes in `doc/`,
  with pictures of the routed lane and the spine.
- Bit-exact reference model (`model/`) with its unit tests, 68 on the
  patched copy.
- RTL of both levels (`rtl/`), one module per file, at 12 hypotheses, frozen
  (see RTL freeze below), with revision 2 and the repair as patches in
  `eco/` that make applies to a copy.
- Self-checking top-level testbench (`tb/`) with twelve runs from vectors
  that the model writes (`tests/gen_cases.py`, `tests/cases/`) and from its
  own stimulus; all pass on the patched RTL in both simulators at 12 and 16
  hypotheses, with assertions on. Sign-off's `design`, `bench`, `coverage`
  and `mutants` pass at all four levels.
- The five faults at the ports of release 1.3 (design review P1 to P5),
  each with a test that fails without the repair.
- A noise-only sweep with the bench built at 12 and at 24 hypotheses
  (`noise-sweep` of `tools/noise.mk` in `build/src`, design review R10).
- Equivalence of both levels' final netlists to the patched RTL in full,
  every compare point decided, in both builds, the 27 points of the
  measurement engine's multiplier among them (`make lane-equivalence
  top-equivalence LANE_EQUIVALENCE_STAGE=final`; CI proves the placed top
  and lane). The sign-off command's own `rtl` check leaves some points to
  random cycles and says so in a note.
- The project's own checks: no unknown control output after reset in four
  states, a scan shift through all 36 chains of the placed (in CI) and
  routed netlists, the clock report and flat timing at SS and FF in both
  modes with the ten worst paths of each, the targets that sign-off does not
  measure (`make targets`) and the cells of each level by the stage that
  added them (`make cell-account`).
- Constraints for both levels and modes (`constraints/`), sign-off
  configurations (`signoff/`), and the flow from RTL to GDS for both levels
  (`Makefile`, `flow/`), with the lane outlines frozen at their RTL freeze
  figures and the top's last hold repair keeping 14 ps.
- `make handoff` and `make h16-handoff` build the hand-off for chip
  integration. The constraints are timed afresh without the sign-off
  command's helper, in a session whose file trace shows it reads nothing
  else, and give sign-off's slack exactly in both modes at SS and FF
  (run r21 for both builds).
- The sequential libraries' clock gates: the kit's ICG cells carry a
  falling clock arc under a condition that a stock timer does not decide
  with `scan_en` held at 1, so the registers behind the gates went untimed
  in shift. The layout, the project's timing and the hand-off read copies
  with that one condition removed (`scripts/icg_liberty.py`), as the sign-off
  command does.
- All four levels end in SIGNOFF PASS in one `make signoff` from a clean
  clone (run r21).
- The layout pictures carry no date or time, so a run that draws the same
  layout leaves them unchanged.

Open:

- The placed-cell totals miss the requirements' 210,000: 291,795 in the
  release and 357,186 in the derivative. The eight lanes' synthesized logic
  alone is 226,024 cells in the release (28,253 per lane against an
  estimate of 24,000) and 285,600 in the derivative (35,700 per lane, of
  which the 16 correlators take most), and each top's logic is about 31,000
  cells against 16,000. The rest is repair, hold buffers and the clock
  trees. Listed in `tb/pending`; `make targets` and `make h16-targets`
  report them open.
- The derivative's lane meets the mutant bar only with its own lane-level
  testbench (`tests/lane_h16_tb.sv`): the top-level testbench alone catches
  25 of 30 there (83.3%), under the bar of 26, and a release run of the
  sign-off command counts that testbench alone. Of its survivors, the
  datapath clock gate's test enable and bit 3 of the pass count change no
  port for any allowed input, as at 12 hypotheses. Listed in `tb/pending`.
- The variants of the revision 2 summary logic (`make eco-variants`,
  `tests/cases/eco_variants`, run in CI): seven fail the bench and three
  pass, listed with their reasons. No bus command raises the lane command
  error (`LANE_STATUS` [7], design review E9), and no legal input sets a
  carrier's buffer overflow bit (`CARRIER_STATUS` [4]), so those two rules
  of the summary are untested. A summary that lags the status bits by one
  core cycle shows only in a read whose sampling edge follows an error's
  change by one cycle, which no port shows.
- One mutant of the top survives in both builds without a test that
  catches it: the reset term of the configuration stage
  (`bms_cfg_stage.sv:191` in the patched copy). It moves the
  acknowledgement of a write held over a core reset from the third to the
  fifth core edge when the reset falls in a core cycle that does not start
  at a `clk_div2` edge. The interface bounds that answer at the fifth edge,
  and a test of the third edge would pin a transfer of zero core cycles
  from core to `clk_div2` that the crossing rules of the plan exclude.
- Three mutants of the release's lane (27 of 30 caught) change no port for
  any input the interface allows: the test enable of the datapath clock
  gate (its inversion keeps idle registers clocking, and every sweep or
  estimate reloads them before its first word), bit 3 of the pass count
  (held only at 0 or at the final count of 86, whose bit 3 is 0, at 12
  hypotheses), and an estimate start meeting a one-cycle core reset (not a
  legal input, since each reset pin must be held low for at least three
  cycles of its domain's clock).
- The thinnest margins at sign-off: hold at FF +8.5 ps on the derivative's top (func and shift,
  `u_hyp_accum_3.word[29]` into its SRAM) and +9.1 ps on the release's
  lane, and setup at SS +10.0 ps on the derivative's top
  (`u_hyp_accum_3.addend[36]` to `word[33]`). The top's clock slew at TT is
  55.913 ps in the release and 45.032 ps in the derivative.
- With `--seed 3`, the top's mutants check on the release's patched
  sources catches 25 of 30 drawn over all modules, under its bar of 26 (the
  default seed catches 30 of 30 and 19 of 20). Its survivors are the
  estimate store's end-of-estimate term, a clock mux select, a capture
  memory's read enable, the top's copy of a lane status bit and a seed unit
  feedback bit, and in control logic lane 6's estimate-done term. They have
  no better test yet (run by hand on r21's sources, `signoff run
  signoff/bms_top.toml --only mutants --seed 3`).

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

    make signoff                     # both builds to GDS, sign-off on the four levels, hand-offs, own checks
    make sources vectors             # the patched sources in build/src, and the model's vectors checked
    make lane-final top-final        # the release's levels to GDS
    make handoff                     # the release's views for chip integration, in build/handoff
    make clock-report flat-timing targets cell-account
    make -C build/src -f $PWD/tools/bench.mk bench-verilator bench-sim
    make -C build/src -f $PWD/tools/noise.mk noise-sweep
    make eco-variants                # variants of the summary logic against the patched bench
    make h16-sources h16-vectors     # the derivative's sources, and its vectors written again by the model
    make h16-lane-final h16-top-final h16-handoff   # the derivative to GDS and its hand-off, in build/h16
    make h16-clock-report h16-flat-timing h16-targets h16-cell-account
    signoff run signoff/bms_top.toml --only lock,design,bench --out build/signoff/top

`SIGNOFF_RECORD=1 make signoff` also records each level's figures in
`runs/signoff.csv`, after a change that moves them. `build/` is a scratch
folder; every result rebuilds from the committed files.

## RTL freeze

The RTL is frozen at 627f9c3, the last commit that changed `rtl/`. Changes
since then are patches in `eco/` that make applies to a copy. The
floorplan gives the outlines, which the locked limits hold as goals on the
die area, and both lane outlines are frozen in the flow's settings
(`fixed_outline` in `flow/bms_lane.cfg.tcl` and `flow/h16/bms_lane.cfg.tcl`)
so that the tops' dies and pins do not follow a later synthesis:

| level | die width | die height | die area |
|---|---|---|---|
| `bms_lane` | 105.408 um | 71.280 um | 7,513.5 um2 |
| `bms_top` | 515.376 um | 257.580 um | 132,750.6 um2 |
| `bms_lane`, derivative at 16 hypotheses | 118.800 um | 80.460 um | 9,558.6 um2 |
| `bms_top`, derivative at 16 hypotheses | 552.096 um | 275.940 um | 152,345.4 um2 |

A later RTL change needs a reason from a report, a review finding or a
failing test, named in its commit and in runs/.
