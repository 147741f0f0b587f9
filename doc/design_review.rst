Olallie-BMS design review
=========================

The plan was read against the requirements by reviewers who had no part in
it, working concrete cases through it. Each row gives the failing case, its
severity, the fix now in the specification, and the test or run that covers
it. Bench runs are named by their plusarg (``+test=NAME``) in the top-level
testbench. A row whose test is not yet written or not yet passing says so.

First review of the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Sweep time timed port to port includes seeding, pipeline fill and
       register crossings (about 44 cycles at H = 16), so a pass looks
       longer than the 256 cycles that 16,384 cycles implies.
     - high
     - Sweep time is counted in the lane from the first to the last
       capture read. Pass-0 seeds are made at arm. Start and drain
       latency have their own bound.
     - ``workload``: ``FIGURE sweep_cycles``, ``sweep_passes``,
       ``hypotheses`` from the registers, ``sweep_latency_cycles`` from
       the ports against its bound. Goal ``sweep_cycles_per_pass`` of the
       sign-off limits.
   * - R2
     - Three carriers estimating at once put six words in four cycles into
       one estimate SRAM, which has no ready, so estimates are lost.
     - high
     - One estimate runs at a time. A second start is refused.
     - ``estimates``: slots 0, 4 and 8 on three carriers, each estimate
       checked through its measurement record. Assertion in the estimate
       store that a staged word is written before it is refilled.
   * - R3
     - A tree band of 390 +/- 40 ps lets an RE capture flop sit at 352 ps,
       outside the 360 to 420 ps window of the FFT block.
     - high
     - RE capture flops have their own target of 390 +/- 30 ps.
     - Clock report at SS (``make clock-report``). The RE capture flops
       are held off the ``clk_div2`` tree and take a branch of their own
       from its root (run r21): 391.0 to 395.2 ps at the 106 flops.
   * - R4
     - Divider flops balanced as ordinary core sinks put the divided roots
       at 444 to 509 ps, so the RE window and the 715 ps insertion limit
       are missed.
     - high
     - Divider flops hang on the ``clk_core`` pin buffer on a branch of
       their own, fixed beside the pin with the three clock muxes.
     - Clock report at SS (run r21): both divider flops at 25.4 ps,
       divided roots at 160.5 and 160.1 ps, clk_div2 and clk_div4
       insertion 456.1 and 439.9 ps (limit 715).
   * - R5
     - The east lane column is 340 um from the clock pin, so a common
       target of 390 ps cannot be met with RVT clock cells.
     - medium
     - One common target T (about 460 ps) for all exchanging sinks, LVT
       clock buffers and gates.
     - Clock report at SS on the routed top with the routed lanes (run
       r21): every exchanging sink at 369.8 to 423.1 ps (T = 396.4 ps),
       lane to top skew 31.4 ps, core to divided skew at most 39.6 ps.
   * - R6
     - Without scaling, a wrong ID at -12 dBFS sums near 2^37 in a pass, so
       every metric saturates and the peak scan reports all IDs or none.
     - high
     - Rounding right shift of the segment sums to 16 bits before the
       squarer. Saturation with sticky flags at every later stage.
     - ``saturation``: noise at -12 dBFS with one planted ID gives exactly
       one detection; full-scale REs at scale 0 stop at 2^32 - 1 with the
       flags set. Model tests of the rounding and saturation.
   * - R7
     - Divider flops reset by ``rst_core_n`` stop the divided clocks and
       restart them out of phase with the FFT block.
     - high
     - Divider flops take no functional reset. ``div_sync`` loads the
       aligned phase and sets a sticky bit when it moves the phase outside
       reset.
     - ``reset_core`` (REs captured exactly after a core reset alone),
       ``div_sync`` (misaligned pulse sets the bit, aligned one changes
       nothing), the four-state run with ``div_sync`` inside reset.
   * - R8
     - During a core reset alone, AXI4-Lite writes to lane registers are
       answered OKAY and lost, and a half-sent record is cut.
     - high
     - Reset levels cross domains. SLVERR for registers of logic in reset.
       A record moves whole to the div4 buffer. No partial record.
     - ``reset_core``, ``reset_div2``, ``reset_div4``: each reset alone
       for 37 core cycles with a write and a record in flight, then an
       access in the first cycle after release.
   * - R9
     - A reset of div2 or core alone mid-capture leaves a hung memory or a
       capture with a hole. REs of a symbol arriving while the memory is
       swept are written from the middle of the window.
     - high
     - Window, ownership and count in core. A reset of either aborts and
       invalidates the capture. A capture starts only at ``sc_first`` of
       an armed window. Arm is refused while the memory holds a symbol.
     - ``reset_core`` and ``reset_div2`` mid-capture (abort flag, no
       sweep of that capture, next capture correct), ``capture_errors``
       (overrun, arm refused while held).
   * - R10
     - At H = 12 or 24 the last pass carries IDs 1,024 to 1,031, which
       wrap onto IDs 0 to 7 and make them falsely detected.
     - medium
     - The lane sends no ID above 1,023. The hypothesis accumulator
       asserts that none reaches it.
     - Lane assertion on the derived ID. Sign-off goals on
       ``sweep_hypotheses`` and ``sweep_spare_hypotheses``.
       ``make -f tools/noise.mk noise-sweep`` builds the bench at H = 12
       and H = 24 and runs ``noise_sweep``: no detection, and IDs 0 to 7
       at 0.85 to 1.13 times the median metric of the rest at both sizes.
   * - R11
     - ``cfg_*`` launched on ``clk_div2`` stays valid for two core cycles,
       so a lane takes each write and command twice.
     - medium
     - A core-domain stage drives one-cycle ``cfg_valid`` pulses. Every
       lane port is on ``clk_core``. Lane status bits are levels or
       sticky.
     - Assertion at every lane that ``cfg_valid`` is never high two cycles
       running. ``workload`` checks each metric against one sweep's
       energy.
   * - R12
     - With ``m_axis_tready`` low, a stalled peak scan holds its buffer
       while the next series clears and sweeps into it.
     - medium
     - Clear and sweep start are refused on a carrier whose scan is
       pending or running. The scan stalls while the report FIFO is full.
     - ``backpressure``: ``tready`` low for a whole scan with a sweep
       start issued meanwhile.
   * - R13
     - SRAM hold at FF can cost several thousand buffers at the top,
       outside the cell estimate.
     - medium
     - SRAM clock pins hang on the register tree. Hold buffers are counted
       in the placed-cell figure.
     - Clock report at SS and FF (run r21): SRAM clock pins 11.3 to
       38.1 ps (SS) and 7.3 to 27.6 ps (FF) from the flops that drive
       them, with no SRAM pin on a clock gate's net and one SRAM at most
       on a leaf. The layout's last stage, which pads hold in func and
       shift at once, adds its cells to the routed top, and they are
       counted in the placed total.

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The jump and pass-0 seeds are made at arm, but a sweep that latched
       its configuration at start would use a slot written during the
       capture for passes 1 onward.
     - high
     - The configuration is latched once, at arm, and used for the
       capture window, all seeds, the sweep and any estimate of the held
       symbol. Later writes apply at the next arm.
     - ``config_latch``: a slot written between arm and start changes no
       metric.
   * - S2
     - An asynchronously asserted reset reaches running flops of other
       domains inside their setup window.
     - high
     - Both edges of every reset pass through the two synchronizer flops,
       and only that registered output is used in any domain.
     - Reset crossing check of the sign-off command (scheme of the reset
       synchronizers), and the reset runs of the bench.
   * - S3
     - A reset of one domain leaves the lane shadows and the register file
       different, so a sweep runs with configuration that read-back does
       not show.
     - high
     - After a release of ``rst_core_n`` or ``rst_div2_n`` the register
       block rewrites every lane shadow from the register file, and
       commands are answered SLVERR until it ends.
     - ``config_latch`` and ``reset_core``, ``reset_div2``: configure,
       reset one domain, sweep without rewriting, compare with the model
       for the configuration that read-back shows.
   * - S4
     - Between the last sweep and the estimate nobody owns the capture
       memory, so a new capture can overwrite the symbol.
     - high
     - The captured symbol is held until software releases it. Arm is
       refused while it is held, so no capture can overwrite it.
     - ``capture_errors`` (arm refused while held) and ``estimates``
       (estimate after a sweep of the held symbol).

Review of revision 2
--------------------

Revision 2 of the register map (``ERROR_SUMMARY`` and the new ``ID``) is
made as a functional ECO on the routed top of release 1.1. Before its
sign-off, the change was read by one reviewer who had no part in it, from
the interface, the RTL and bench patch, and the ECO's scripts and sign-off
configuration. The table keeps the cases found and what covers each.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A patch of the RTL and model alone leaves the released bench in the
       ECO's copy, so every run fails on the new ``ID`` and
       ``error_summary`` never runs at sign-off.
     - high
     - The patch in ``eco/`` carries the RTL, model, bench and design
       description, and ``make eco-src`` applies all of it.
     - ``bench`` of the sign-off of ``bms_top`` and ``bms_top_h16`` and of
       CI (``top_function``, ``h16_function``), which lists
       ``test=error_summary`` and runs in the patched copy of the sources.
   * - E2
     - Each changed data pin had a released driver with no other load. Once
       the pin moves to the new logic, the dead gates are removed, and a
       ``[frozen]`` placement kept whole fails on them.
     - high
     - The ECO stage writes the removed and resized cells, and
       ``make eco-frozen`` turns the lists into the exceptions of the
       ECO's configuration, with their reason.
     - None needed: both builds are laid out anew from the patched
       sources, so no released placement is kept.
   * - E3
     - A configuration that includes only the limits signs off the func
       mode alone, without the lane views, scan, crossings or offsets of
       the top.
     - high
     - Modes, ports, macros, scan, crossings and offsets moved to an
       include that the release's and the ECO's configurations share.
     - The sign-offs of ``bms_top`` and ``bms_top_h16`` share the include
       and time both modes (run r21).
   * - E4
     - Hold repair in func alone can pad a new path and leave a shift hold
       miss on the same data pin.
     - medium
     - The ECO stage repairs hold with the shift scenes loaded, as the
       release's own ECO stage does, under the same leakage limit.
     - ``make flat-timing`` and the sign-off of both tops, shift hold at SS
       and FF (run r21).
   * - E5
     - A buffer that shields a released net from the new loads changes
       that net's pins, so its whole wire is routed again and its released
       paths can move.
     - medium
     - The buffer stands at the net's driver, so the released paths see
       one small load and a short stub. The released paths that still lost
       slack take faster thresholds in place.
     - None needed: both builds are laid out anew, so no released net is
       routed again.
   * - E6
     - While ``rst_core_n`` is asserted, the unit status registers answer
       SLVERR but ``ERROR_SUMMARY`` answers OKAY with the kept router
       flags, and the interface left that value unstated.
     - medium
     - The interface states the value during a core reset.
     - ``error_summary``: reads during and in the first cycle after each
       reset.
   * - E7
     - A reset of one domain can set or keep error bits while
       ``IRQ_STATUS`` is held clear, so bit 11 never rises for them.
     - medium
     - The interface tells software to read ``ERROR_SUMMARY`` once after
       any reset. The RTL is unchanged.
     - ``error_summary``: the first read after each reset.
   * - E8
     - The router may move clock wires of a routed layout, so a clock
       arrival can shift although the tree's cells stay.
     - medium
     - The ECO's clock report at SS and FF is compared with that of
       release 1.1 in the run record. Since run r14 the ECO's route holds
       every clock net as fixed wiring, and no clock net moves.
     - None needed: each build's clock tree is built and routed with its
       own layout, and its clock report reads that layout (run r21).
   * - E9
     - The lane command error (``LANE_STATUS`` [7]) has no bus command that
       raises it, so its term of the summary is untested.
     - low
     - None in the RTL. The term is listed as untested.
     - Listed in the README.
   * - E10
     - No run reads 0x001C, so a decode of ``ERROR_SUMMARY`` at a second
       address would pass.
     - low
     - The bench reads the unlisted addresses around it.
     - ``commands`` and ``error_summary``.
   * - E11
     - A folder override of the ECO's synthesis rule passed on to its
       prerequisites, so a changed script rebuilt the patch with the wrong
       inputs.
     - low
     - The override is private to its rule.
     - None needed: neither build runs the ECO's synthesis rule.

Cases found by the ECO's runs
-----------------------------

Runs r13 and r14 found four more cases, each with its fix in the ECO's
stage and the check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The router routes the ECO's nets again and moves released wires
       beside them, clock wires among them (1,229 released nets in r13), so
       the release's thin margins move on paths far from the change.
     - high
     - Each route takes only the nets changed since the last; every other
       routed net is held as fixed wiring, and only signal nets over a new
       cell's pin, or left with a rule open, move. New wires keep a track
       off clock wires from M4 up.
     - None needed: both builds are laid out anew, and no routed layout
       is changed in place.
   * - F2
     - New wires still change the coupling that sign-off reads on the clock
       tree and on data nets: in a trial with every released wire held,
       hold at FF fell from 2.471 to 1.8 ps on a path far from the change.
     - high
     - Hold guard: the 38 hold ends that release 1.1 met within 2.5 ps of
       its worst (``eco/release_thin_hold.txt``, from its sign-off) each get
       a delay cell where setup has room.
     - None needed: no released wiring is kept. The hold at FF of each
       build is read by its own sign-off (run r21).
   * - F3
     - Hold repair put a delay cell on an isolation buffer that drives
       105 um, and the slew and load limits failed there at sign-off.
     - medium
     - Slew and load limits are repaired again after hold repair and read
       on the route, with one more repair and route on a miss.
     - ``electrical`` of the sign-off of both tops (run r21), which reads
       slew and load after the layout's last hold repair.
   * - F4
     - The ECO stage's setup repair on the route ended at -2.4 ps at SS on
       its own extraction without failing, and the flat timing of the ECO's
       top failed at -2.1 ps on a new read path (run r14).
     - medium
     - Setup on the route: while setup at SS on the routed extraction is
       under 2 ps, the new logic is sized again with a margin 10 ps wider
       and routed again, three rounds at most, else the stage fails.
     - None needed: no new logic is placed into a routed layout. Setup at
       SS is read by ``make flat-timing`` and the sign-off of both tops
       (run r21).

Variants of the summary
-----------------------

``make eco-variants`` runs ``error_summary`` on small changes of the
summary logic in the patched RTL (``tests/cases/eco_variants``), and found
one more case like E9. No legal input sets the buffer overflow bit of
``CARRIER_STATUS`` [4], because the hypothesis buffer asserts that a metric
word is never pushed without room. A summary that counted that bit would
pass every run. The variant is listed as an expected survivor with its
reason, and the RTL is unchanged. Two more variants survive and are listed:
the lane command error dropped (E9), and the summary taken through one more
core register. The lag shows only in a read whose sampling edge follows an
error's change by one core cycle. No port shows that edge, and the bench
may not reach inside the design to check the word there.

Derivative at 16 hypotheses
---------------------------

The plan's section on the derivative was read against the requirements by
one reviewer who had no part in it, and two faults changed the plan (D1,
D2). Once the derivative was built and placed, its build, checks and
sign-off configuration were read by another reviewer who had no part in
them, from the requirements, the plan and the repository (R1 to R5). The
derivative's own runs found four more (H1 to H4).

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - With edge margins shrinking to about 24 um and three lane pitches
       growing by about 10 um each, and a lane tree over a larger lane, T
       can rise by 10 to 40 ps while the RE capture flops stay at 360 to
       420 ps. One ``clk_div2`` stage between them may then not keep both
       steps of the RE hand-off within 100 ps.
     - medium
     - T is re-fixed from the derivative's first tree. The clock report
       gives both steps, and the router's first core stage takes an arrival
       of its own only if a step exceeds 100 ps, in the clock tree alone.
     - The derivative's clock report at SS and FF (run r21: T = 422.9 ps,
       26.5 ps over the release's; steps of 43.4 and 34.8 ps at SS, 40.2 and
       15.1 ps at FF, so no arrival of its own is needed).
   * - D2
     - At 16 hypotheses, 1,024 IDs fill 64 passes exactly, so the
       suppression of IDs above 1,023 in ``bms_lane_out`` never fires, and
       its coverage items and mutants cannot be reached.
     - low
     - The derivative's sign-off configuration lists those items and kept
       mutants with that reason, where the sign-off command reports them.
     - Coverage and mutants of both derivative levels (run r21): at 16
       the last pass's energy count equals ``HYPOTHESES``, so the
       suppression reduces to a last-index select whose two arms give the
       same index. The last pass still takes its own arm, so no
       ``bms_lane_out`` line or branch is left uncovered, and the mutants
       drawn there (the end of a pass, the energy index) are caught. With
       nothing of that logic reported, nothing is listed, since an exclusion
       must match something. The release at 12 covers the suppression
       itself.
   * - R1
     - The clock report's RE hand-off steps followed every timed end, scan
       inputs too, so the ``clk_div2`` stage held 209 flops, 102 of them the
       capture flops themselves, and step 1 would pass with no such stage.
     - medium
     - Each stage is followed through D pins alone.
     - The derivative's clock report: 106 capture flops to 106 in the
       ``clk_div2`` stage to 203 in the first core stage.
   * - R2
     - The derivative's outline followed each synthesis, and no locked goal
       holds it, so a later synthesis would move the lane, the top's die,
       its pins and its SRAM stacks with every check still passing.
     - medium
     - The lane's outline is frozen at 118.800 x 80.460 um from the first
       synthesis (``fixed_outline``), and the README reports both outlines
       for the locked limits to take as goals.
     - ``make h16-targets`` (outline rows); the floorplan check.
   * - R3
     - CI checked the derivative's function only: no placement, no
       floorplan check and no constraint check before routing.
     - medium
     - CI places both derivative levels with their floorplan checks and
       runs the sign-off command's early check on each.
     - ``scripts/ci.sh`` steps ``h16_placement``, ``h16_lane_early``,
       ``h16_top_early``.
   * - R4
     - The four-state reset check ran on the release's sources only.
     - low
     - It runs on the derivative's sources in CI and in ``make signoff``.
     - ``h16_four_state`` in both.
   * - R5
     - The plan's margin aims for the derivative (clock slew at TT at most
       57 ps, hold at FF at least 5 ps) had no setting and no check.
     - low
     - Both are goals of the derivative's top in its sign-off configuration,
       met by the SRAMs' own leaf buffers and a last hold repair that keeps
       14 ps (H2, H3).
     - ``goals`` of ``bms_top_h16`` (run r21).
   * - H1
     - The locked testbench leaves five lane mutants alive at 16 hypotheses,
       25 of 30 caught against the bar of 26. Two change a port for a legal
       input that it never applies, a clip in one correlator's Q alone
       (correlators 13 and 2 in the draw). A third changes a port only when
       an estimate start meets a one-cycle core reset, which is not a legal
       input, since each reset pin must be held low for at least three
       cycles of its domain's clock.
     - medium
     - A lane-level testbench of the derivative's own,
       ``tests/lane_h16_tb.sv``, written from the specification, with a
       clip in each correlator's I and Q alone, field writes amid bus noise,
       and resets that meet an estimate start or a sweep.
     - Mutants of ``bms_lane_h16``: 28 of 30, 20 of 20 in control logic.
       The estimate start mutant is caught by a one-cycle reset at the lane
       pins, outside what the interface allows. A release run counts the
       locked testbench alone (25 of 30), listed in ``tb/pending``.
   * - H2
     - Capture SRAM 3's clock pin lies 61 um from its register leaf, and its
       clock slew at TT came to 59.9 ps on the router's extraction, against
       the 60 ps bar and the plan's 57 ps aim.
     - medium
     - An SRAM clock pin more than 30 um from its leaf driver takes a leaf
       buffer of its own beside the pin, fed by the net that feeds that
       leaf.
     - ``clocks`` slew at TT of ``bms_top_h16``: 45.032 ps (run r21).
   * - H3
     - Sign-off read hold at FF in shift at +1.3 ps where the flow's last
       repair had read +9.0 ps: sign-off takes each corner's port reference
       from that corner's arrivals, and the flow from one reference for SS
       and FF together.
     - medium
     - The derivative's last hold repair keeps 14 ps.
     - ``slack`` hold at FF of ``bms_top_h16``: +8.5 ps in shift and in
       func (run r21).
   * - H4
     - The floorplan check reported scan chain 34 of the derivative's placed
       top broken, with 1,626 flops on no chain: repair had buffered a
       heavily loaded flop output that also carries the chain with a
       clock inverter (CKINVDCx9p33), which the check did not follow.
     - low
     - The check follows clock inverters as it follows other buffers and
       inverters.
     - ``make h16-top-place`` (36 chains traced), and the scan shift of the
       derivative's final netlists through all 36 chains.

Faults at the ports of release 1.3
----------------------------------

Five inputs that the interface allows gave a wrong result at the ports of
both builds. Each is mended in the repair patch, which both builds apply
after revision 2, and each has a test in the top-level testbench that fails
without the repair and passes with it, at 12 and at 16 hypotheses. The
repair was laid out anew in both builds (run r21).

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Lanes 2C and 2C + 1 captured with 36 and 30 REs: ``EST_STATUS`` and
       the measurement took n = 18 from antenna 0, and summed estimates of
       antenna 1 that were never written.
     - high
     - The estimate store keeps the smaller of the two antennas' counts as
       the slot's n and in ``EST_STATUS``.
     - ``estimates``: counts 30/30, 36/30 and 30/36 give n = 15 and equal
       records.
   * - P2
     - An estimate into the slot of a running measurement (r, or r2 of a
       TRS measurement) let the measurement read estimates of both, with
       the old n.
     - high
     - Such an estimate start is refused (``EST_STATUS`` [2], interrupt bit
       11). An estimate into another slot still runs.
     - ``estimates``: both cases refused with the old record, and an
       estimate into another slot of the same SRAM accepted.
   * - P3
     - At 12 and 24 hypotheses, the correlators that hold IDs 1,024 and up
       in the last pass set lane saturation, its error summary bit and
       interrupt bit 11.
     - medium
     - Their clip and pass energy flags are masked in the last pass. The
       mask is empty at 16.
     - ``saturation``: ID 1,025's sequence leaves the flag clear, ID
       1,023's sets it. The model's unit test at 12 and 24.
   * - P4
     - An arm that reached the lane in the last cycle of the previous arm's
       seed computation, or the cycle after, raised ``LANE_STATUS`` [1]
       from the old seeds, and a start then swept with them.
     - high
     - The seed unit reports no seeds in a cycle with a new arm, and an arm
       wins over a seed completion of the same cycle in the lane
       controller.
     - ``commands``: a re-arm swept over 31 offsets around the end of the
       first arm's seeds, each sweep equal to a lone arm's.
   * - P5
     - Rescans of carriers 0 and 1 kept carrier 3's queued scan waiting
       without bound, since the lowest pending carrier always started.
     - medium
     - Queued scans start round robin from the carrier after the last one
       scanned.
     - ``commands``: carrier 3's scan runs among the first three.
