r16: one make signoff with the ECO's setup repair on the route, release 1.2
============================================================================

r16 is one unbroken ``make signoff`` from a fresh clone of 2da2187, with a
new, empty build folder (``SIGNOFF_RECORD=1 SIGNOFF_JOBS=9 make signoff``).
It rebuilt release 1.1 of both levels from the RTL to GDS, checked the
release's final DEFs against ``runs/release_1.1.sha256``, ran the revision 2
ECO on the release's routed top (``ERROR_SUMMARY`` and ``ID`` 0x424D5302,
Olallie-BMS interface, Register map and Interrupts), the sign-off command on
the lane, the top of release 1.1 and the ECO's top, the project's own checks
of both tops and the hand-off of release 1.2. Its figures were recorded into
``runs/signoff.csv``; the ``record`` check is therefore not applicable in
this run.

2da2187 differs from the ECO of r14 (d8a137f) in one stage: the ECO ends
only on met setup on its own routed extraction (see Setup on the route). The
RTL, the patch and every script of the release are those of r14.

**All three sign-offs pass, and every step of the script passed (22 of 22,
2 h 1 min).** The checkout was left unchanged but for ``runs/signoff.csv``,
which the ``--record`` option writes.

Results
-------

::

    SIGNOFF PASS bms_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bms_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS bms_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

``runs/signoff_bms_lane.txt``, ``runs/signoff_bms_top.txt`` and
``runs/signoff_bms_top_eco.txt`` hold the three outputs. The release's final
DEFs kept the SHA-256 of r12:

::

    build/bms_lane/final/bms_lane.def: OK
    build/bms_top/final/bms_top.def: OK

and the lane's and the top's sign-off figures equal r12's. The ECO's
``[frozen]`` lines and goals, from its sign-off:

::

    PASS  frozen       7 of 7 items passed, 248 s
            note: placement: frozen.except allows 276 changes
      ports 0 changes; pins 0 changes; pin_order 0 changes; outline 0 changes;
      placement 0 changes; clock_tree 0 changes;
      listed 0 frozen.except names that match no change
      cells_added 1079, cells_removed 276, cells_resized 21, cells_moved 0,
      nets_rerouted 2535
    PASS  goals        12 of 12 items passed, 0 s
      clock_slew_ps 59.111 (at most 59.121)
      hold_slack_ns 0.003619 (at least 0.002471)
      setup_slack_ns 0.013043 (at least 0)
      cells_moved 0 (at most 0); cells_removed 276 (at most 300);
      cells_added 1079 (at most 1200)

(The indented lines under each check are the items of the command's
``report.json``, shortened.)

Timing before and after, at sign-off (ps, 5% OCV, the lanes by their views):

=====================  ================  ================  ================
figure                 r12 (1.1)         r14               r16 (1.2)
=====================  ================  ================  ================
func setup, SS         +16.0             +13.6             +13.0
func setup, TT         +134.4            +134.3            +134.3
func setup, FF         +192.8            +192.9            +192.8
func hold, SS          +16.9             +16.9             +16.9
func hold, TT          +10.9             +10.9             +10.9
func hold, FF          +2.471            +3.608            +3.619
shift setup, SS        +3,695.5          +3,686.8          +3,686.9
shift setup, TT        +3,993.9          not recorded      +3,984.2
shift setup, FF        +4,141.8          not recorded      +4,133.1
shift hold, SS         +12.9             +13.9             +14.3
shift hold, TT         +9.3              +10.2             +10.1
shift hold, FF         +2.471            +3.608            +3.619
clock slew, TT         59.121            59.111            59.111
power, TT (mW)         198.4             198.4             198.4
IR drop                1.34%             1.34%             1.34%
=====================  ================  ================  ================

Release 1.1's two thin margins at the top, before and after the ECO: hold
at FF +2.471 ps before, +3.619 ps after; clock slew at TT 59.121 ps before,
59.111 ps after (at the clock pin of ``u_router.re_iq[6]`` in both). Neither
moved below the release's figure. The worst hold path at FF is from
``u_est_store.rd_data[12]`` to ``u_meas_engine.current[12]``, as in r14.
The worst setup path at SS is in both tops the configuration stage's
crossing, ``u_regs.request_toggle`` to ``u_regs.u_cfg_stage.cfg_data_q``
(bit 9 at +16.0 ps in release 1.1, bit 10 at +13.0 ps with the ECO); it
stays met, and no goal bounds it beyond that.

Wire on each layer, the ECO's top against release 1.1's (sign-off's
``routing`` figures, um):

=====  ==========  ==========  ========
layer  r12 (1.1)   r16 (1.2)   change
=====  ==========  ==========  ========
M1     0           0           0
M2     71,559.7    74,391.5    +2,831.7
M3     105,311.7   108,291.5   +2,979.9
M4     132,638.9   135,443.8   +2,804.9
M5     113,145.1   115,354.6   +2,209.5
M6     155,667.7   159,501.7   +3,834.0
M7     51,153.8    52,502.4    +1,348.7
M8-M9  0           0           0
all    629,476.9   645,485.5   +16,008.6
=====  ==========  ==========  ========

Vias rose from 444,117 to 464,362. The ECO touched M2 to M7, and no other
layer.

The picture of the ECO's top, ``doc/images/bms_top_eco_routed.png``, is
drawn by ``make eco-picture`` from r16's final DEF of the ECO (SHA-256
a032cfd6).

Setup on the route
------------------

In r14 the ECO stage's repair on the route ended at -2.4 ps at SS on its own
extraction and did not fail, and the project's flat timing then failed the
ECO's top at -2.1 ps on a new read path (``u_regs.read_word[13]`` to
``u_regs.core_read_data[1]``): the routes that hold the released wires lead
the new nets round them, and their wire was longer than the placement's
estimate that the repair had aimed on.

From d481a81 the stage reads setup at SS on the routed extraction after the
route, and while it is under a floor of 2 ps (``eco_route_setup_floor`` in
the top's configuration), repairs the new logic again with the released
cells held and the setup margin widened by 10 ps a round, by sizes and
thresholds only (a buffer or a clone would be a new cell and a new wire),
then repairs hold and limits, routes the changed nets and extracts
again. After three rounds under the floor the stage fails. In r16 (the
stage's report, ``build/eco/bms_top/eco/eco.rpt``):

::

    setup on the route, round 0: SS setup wns -2.4 ps, under the floor of 2 ps
    setup on the route after 1 rounds: SS setup wns 3.7 ps
    corner SS  setup wns      3.7 ps  hold wns     17.0 ps
    corner FF  setup wns    190.1 ps  hold wns      5.2 ps
    cells added 1079 (448 from the patch, 536 isolation buffers), removed 276
    released cells moved 0, resized 21
    nets rerouted 2260
    router violations 0

The round resized cells only: the cells added stay at 1,079, as in r14.
Trials on a development build gave the same figures and the same final DEF
(SHA-256 a032cfd6); one with a floor of 5 ps failed the stage after three
rounds at 3.7 ps, so the floor is seen to fail. The ECO's flat timing then
reads +4.2 ps at SS, where r14 read -2.1 ps.

The stage counts nets rerouted by its own route (2,260, new nets included);
the sign-off command's ``[frozen]`` count (2,535) compares the final
wiring with release 1.1's net by net and includes nets whose wires were only
extended to a new pin.

Project checks
--------------

Every step passed. On the ECO's top:

* Flat timing with the eight lane netlists on the router's extraction
  (``make eco-flat-timing``):

  ::

      func  SS  setup wns      4.2 tns        0.0  hold wns     17.0 tns        0.0 ps
      func  FF  setup wns    196.1 tns        0.0  hold wns      5.2 tns        0.0 ps
      shift SS  setup wns   3685.4 tns        0.0  hold wns      7.6 tns        0.0 ps
      shift FF  setup wns   4132.0 tns        0.0  hold wns      4.5 tns        0.0 ps

  The worst setup end is ``u_regs.u_cfg_stage.cfg_data_q[10]`` (from
  ``u_regs.request_index[2]``, clk_div2 to clk_core); the read path that
  failed in r14 is no longer among the ten worst.
* The clock report at SS and FF (``runs/clock_report_r16.txt``): 33 of 33
  figures pass at each corner; insertion at SS 450.5 (clk_core), 459.3
  (clk_div2) and 435.1 ps (clk_div4); exchanging sinks 386.7 to 423.8 ps
  (T = 405.2 ps); core to divided skew at the exchanging flops at most
  36.4 ps at SS and 38.7 ps at FF.
* The hand-off of release 1.2 (``make handoff``): the stand-alone
  constraints, timed afresh in a session whose file trace reads only the
  hand-off's copy, the cell libraries and the system, give sign-off's slack
  exactly in both modes at SS and FF (difference 0.0 ps on every figure),
  and the comparison's verdict is PASS; the SHA-256 list holds 33 files.
* Equivalence of the ECO's netlist to the patched RTL: equivalent, every
  point decided (exit 0). The top of release 1.1 to its RTL: the same.
* Targets (``make eco-targets``): 13 figures, none failed, one open (the
  placed cells, 283,845, listed in ``signoff/pending``).
* Floorplan checks, and the held wires (``make eco-wires``):

  ::

      release nets 42795: kept as routed 41338, routed again 1181, removed 276; new nets 1079; kept nets that differ 0

  The setup round routed nine more released nets again than r14 (1,181
  against 1,172).
* The scan shift through the 36 chains of the ECO's netlist:
  ``SCAN SHIFT PASS: 36 chains, 2798 shift cycles, 58439 bits checked``.

On release 1.1 the clock report, flat timing (func SS setup +6.2, FF hold
+5.1; shift hold +6.5 at SS and +4.6 at FF), equivalence, targets, floorplan,
scan shift, cell account and pictures read as in r12.

The pictures were drawn again and left the checkout unchanged: they carry no
date or time.

Not run in r16: ``make eco-variants`` (a CI step, run on 2da2187 in CI) and
the noise sweep; the sign-off command's ``faults`` check has no
``[[fault]]`` listed and ``antenna`` does not apply to the kit.

Step times
----------

Times are those of this run's machine and are shorter than r14's for the
same steps; they compare within the run only.

==================  ==========  ==============================================
step                time (s)    result
==================  ==========  ==============================================
layout              169         both levels to GDS, release 1.1
release_unchanged   1           both final DEFs with r12's SHA-256
eco                 111         ECO to GDS and views, one setup round
signoff_lane        588         SIGNOFF PASS, 27 checks
signoff_top         2,114       SIGNOFF PASS, 29 checks
signoff_top_eco     1,908       SIGNOFF PASS, 30 checks
clock_report        397         33 of 33 figures at SS and at FF
flat_timing         499         every mode and corner met
eco_clock_report    420         33 of 33 figures at SS and at FF
eco_flat_timing     488         every mode and corner met
handoff             398         PASS, every figure equal to sign-off's
top_equivalence     9           equivalent, every point decided
eco_equivalence     9           equivalent, every point decided
targets             16          13 figures, none failed, 1 open
eco_targets         16          13 figures, none failed, 1 open
floorplan           6           pass
eco_floorplan       20          pass
eco_wires           5           kept nets that differ 0
scan_shift          16          36 chains, 58,439 bits
eco_scan_shift      11          36 chains, 58,439 bits
cell_account        18          pass
pictures            24          pass, unchanged
total               7,243       22 passed, 0 failed (2 h 1 min)
==================  ==========  ==============================================
