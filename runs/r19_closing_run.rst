r19: closing run of release 1.3, the derivative at 16 hypotheses
================================================================

r19 is one unbroken ``make signoff`` from a fresh clone of cdcfa87, with a
new, empty build folder (``SIGNOFF_RECORD=1 SIGNOFF_JOBS=9 make signoff``).
It rebuilt release 1.1 of both levels from the RTL to GDS, checked its final
DEFs against ``runs/release_1.1.sha256``, ran the revision 2 ECO on the
release's routed top, built the derivative at 16 hypotheses per pass from
its generated sources to GDS, ran the sign-off command on all five levels,
and then every project check of the three tops and both hand-offs. Its
figures were recorded into ``runs/signoff.csv``, so the ``record`` check is
not applicable in this run. For its first 30 minutes the machine also ran
CI from another clone, so the early step times are longer than they would
be alone.

**All five sign-offs pass, and every step of the script passed (35 of 35, 2 h 59 min).**

Results
-------

::

    SIGNOFF PASS bms_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bms_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS bms_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS bms_lane_h16: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS bms_top_h16: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``runs/signoff_bms_*.txt`` hold the five outputs. Release 1.1's final DEFs
kept the SHA-256 of r12 (lane 8517a9fc, top 0c0ad987), the ECO's final DEF
kept r16's (a032cfd6), and the three sign-offs of release 1.1 and 1.2 read
r16's figures. The derivative's final DEFs are those of its last build in
the working tree (lane 8206eed2, top 84a723af).

The derivative's goals, from its top's sign-off:

::

    PASS  goals   bench_hypotheses 16 (at least 16, at most 16)
                  bench_sweep_cycles 16384 (at most 16384)
                  sweep_hypotheses 1024 (at least 1024)
                  sweep_cycles_per_pass 256 (at most 256)
                  clock_slew_ps 55.557 (at most 57)
                  hold_slack_ns 0.007954 (at least 0.005)

Timing at sign-off (ps, 5% OCV, the lanes by their views at the top):

=====================  ==============  ==============  ==============  ==============
figure                 release lane    derivative lane release 1.2 top derivative top
=====================  ==============  ==============  ==============  ==============
func setup, SS         +31.7           +28.6           +13.0           +2.4
func setup, TT         +147.0          +142.5          +134.3          +100.5
func setup, FF         +178.8          +174.7          +192.8          +149.2
func hold, SS          +29.6           +29.0           +16.9           +21.1
func hold, TT          +19.0           +19.7           +10.9           +17.7
func hold, FF          +10.4           +8.8            +3.619          +8.5
shift setup, SS        +4,472.8        +4,472.6        +3,686.9        +3,758.9
shift hold, SS         +29.6           +29.0           +14.3           +21.1
shift hold, FF         +10.4           +8.8            +3.619          +7.954
clock slew, TT         32.2            32.4            59.111          55.557
power, TT (mW)         6.55            7.15            198.4           203.2
IR drop                0.23%           0.18%           1.34%           1.50%
placed cells           30,421          39,600          40,477          41,925
=====================  ==============  ==============  ==============  ==============

The derivative's thinnest margin is func setup at SS, +2.4 ps on
``scan_in[17]`` to lane 4's ``scan_in[1]`` (see r18). Its hold at FF,
+7.954 ps in shift on ``s_axil_awaddr[9]`` to ``u_regs.write_word[7]``, and
its clock slew at TT, 55.557 ps at ``u_router.mem_we[2]``, meet the plan's
aims of 5 ps and 57 ps.

The lane's mutants: 28 of 30 caught with the derivative's lane testbench,
20 of 20 in control logic. The sign-off command notes that the locked
testbench alone catches 83.3%, which is what a release run would count;
this run is not a release run. The two survivors are the datapath clock
gate's test enable and bit 3 of the pass count (r18). The top's mutants: 30
of 30 and 19 of 20, with the survivor of the release at
``bms_cfg_stage.sv:187``.

Own checks of the derivative
----------------------------

Every project step on the derivative passed, on its final layout:

* Flat timing of the top with the eight lane netlists on the router's
  extraction (``make h16-flat-timing``, the ten worst paths of each mode
  and corner in ``build/h16/timing``): func setup +5.9 ps at SS, hold +11.4
  ps at FF; shift hold +20.0 ps at SS and +11.4 ps at FF.
* The clock report at SS and FF, 35 of 35 figures each
  (``runs/clock_report_r19.txt``): T = 415.9 ps, the RE capture flops at
  383.4 to 387.9 ps, the two steps of the RE hand-off 44.2 and 35.6 ps at SS
  and 29.4 and 18.4 ps at FF, insertion 464.9 ps (``clk_core``) and 477.7
  ps (``clk_div2``) at SS.
* The hand-off (``make h16-handoff``): its stand-alone constraints timed
  afresh equal sign-off in both modes at SS and FF (0.0 ps), and the eight
  sessions read back the resolved constraints line for line, so the list
  of sums was written:

  ::

      func  SS     setup wns         2.4       2.4    0.0        2.8       5.9   -3.1  PASS
      func  FF     hold wns          8.5       8.5    0.0        8.5      11.4   -2.9  PASS
      shift FF     hold wns          8.0       8.0    0.0        8.0      11.4   -3.4  PASS
      verdict: PASS

* Equivalence of the final lane and top netlists to the derivative's RTL,
  every point decided (EQUIVALENT).
* The vectors written again by the patched model at 16 equal the committed
  ones, and the four-state reset check passes on the derivative's sources.
* Targets: 14 figures, none failed, 2 open (the placed cells, 358,725, and
  the lane's 39,600 against 24,000).
* Floorplan checks of both placed levels, 36 chains traced.
* Scan shift through every chain of the final netlists:
  ``SCAN SHIFT PASS: 36 chains, 2798 shift cycles, 50439 bits checked``.
* Cell account of both levels by stage and by RTL instance.

Step times
----------

==================  ==========  ==============================================
step                time (s)    result
==================  ==========  ==============================================
layout              149         both levels of release 1.1 to GDS
release_unchanged   0           both final DEFs with r12's SHA-256
eco                 111         release 1.2's ECO to GDS and views
h16_layout          181         the derivative's lane and top to GDS
signoff_lane        596         SIGNOFF PASS, 27 checks
signoff_top         1,747       SIGNOFF PASS, 29 checks
signoff_top_eco     1,800       SIGNOFF PASS, 30 checks
signoff_lane_h16    630         SIGNOFF PASS, 26 checks
signoff_top_h16     1,943       SIGNOFF PASS, 29 checks
clock_report        395         release 1.1, 35 of 35 figures at SS and FF
flat_timing         411         release 1.1, every mode and corner met
eco_clock_report    389         release 1.2, 35 of 35 figures
eco_flat_timing     407         release 1.2, every mode and corner met
h16_clock_report    478         derivative, 35 of 35 figures
h16_flat_timing     486         derivative, every mode and corner met
handoff             379         release 1.2, PASS, equal to sign-off
h16_handoff         432         derivative, PASS, equal to sign-off
top_equivalence     7           equivalent, every point decided
eco_equivalence     8           equivalent, every point decided
targets             14          release 1.1, none failed, 1 open
eco_targets         14          release 1.2, none failed, 1 open
floorplan           4           pass
eco_floorplan       14          pass
eco_wires           4           kept nets that differ 0
scan_shift          14          36 chains, 58,439 bits
eco_scan_shift      8           36 chains, 58,439 bits
cell_account        29          pass
pictures            35          pass, unchanged
h16_vectors         4           the committed vectors
h16_four_state      0           pass
h16_equivalence     20          both final netlists equivalent
h16_targets         16          none failed, 2 open
h16_floorplan       5           pass
h16_scan_shift      15          36 chains, 50,439 bits
h16_cell_account    31          pass
total               10,776      35 passed, 0 failed (2 h 59 min)
==================  ==========  ==============================================

Not run in r19: ``make eco-variants`` and the noise sweep (CI steps), and a
release run of the sign-off command (``--release``), which would fail the
derivative's lane on the locked testbench's mutants (listed in
``signoff/pending``).
