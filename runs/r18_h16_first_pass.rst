r18: first full pass of the derivative
======================================

r18 took the derivative from r17's placement to GDS and through the
sign-off command once at each level (``make h16-lane-final h16-top-final``,
then ``signoff run signoff/bms_lane_h16.toml`` and
``signoff/bms_top_h16.toml``). The lane is that of 1c87309 (DEF SHA-256
8206eed2, unchanged by the frozen outline of 1c1ab3e). The top was routed
first at 1c87309 and again at 1c1ab3e, with the SRAM leaf buffers and a
hold target of 9 ps, and signed off there (DEF SHA-256 e43cacc2). Both
levels routed on their first try with no violation and no overflow.

Lane
----

The router's figures after routing were setup +22.3 ps at SS and hold
+5.8 ps at FF. Sign-off passed 25 checks and failed two:

::

    FAIL  mutants  fail all: 83.333 % (at least 85), 25 of 30 caught
    ERROR record   runs/signoff.csv has no row for bms_lane_h16
    figures: setup_slack_ns=0.028566 hold_slack_ns=0.008771 clock_slew_ps=32.388
             power_mw=7.1492 ir_drop_pct=0.180 die_area_um2=9558.6 placed_cells=39600

The record check needs one run with ``--record``, which the closing run
makes. Of the five surviving mutants, three change a port for a legal input
that the top-level testbench does not apply at 16 hypotheses: correlator
13's Q clip flag and correlator 2's Q clip bit 17 (no run of it clips one
correlator's Q alone), and an estimate start that meets a one-cycle reset. The
testbench is locked, so the derivative gained a lane-level testbench of its
own, ``tests/lane_h16_tb.sv``, written from the specification: a clip in
each correlator's I and Q alone, field writes amid noise on the bus, and
resets that meet an estimate start or a sweep, each checked against a model
of the lane in the testbench. With it the lane catches 28 of 30 and every
control mutant (b669b79). The other two change no port for any allowed
input, as at 12 hypotheses: the datapath clock gate's test enable, and bit
3 of the pass count, which holds only 0 or the final count of 64. A release
run of the sign-off command counts the locked testbench alone (25 of 30),
so that figure is listed in ``signoff/pending``.

Top
---

At 1c87309 the top routed at setup +5.8 ps at SS and hold +0.7 ps at FF,
and the stage after routing padded hold to +5.2 ps. Timed at TT on the
router's extraction, one clock pin had 59.9 ps of slew: capture SRAM 3,
whose clock pin lies 61 um from the leaf it hangs on, since no register
sits near that pin. From 1c1ab3e an SRAM pin more than 30 um from its leaf
driver gets a leaf buffer of its own beside it, fed by the net that feeds
its leaf. Only capture SRAM 3 took one, and the worst clock slew fell to
56.4 ps on the same extraction.

Sign-off at 1c1ab3e passed 28 checks. It failed ``levels``, since the
lane's run had failed, and ``record``:

::

    PASS  slack   setup/func/SS 0.003489 ns, scan_in[17] to u_lane_4/scan_in[1]
                  hold/func/FF 0.003998 ns, u_router.mem_wdata[254] to u_capture_mem_3 wd_in[62]
                  hold/shift/FF 0.001257 ns, s_axil_awaddr[12] to u_regs.write_word[10]
    PASS  clocks  slew/func/TT 55.553 ps (at most 60), u_router.mem_we[2]/CLK
    PASS  goals   bench_sweep_cycles 16384, sweep_cycles_per_pass 256, bench_hypotheses 16
    figures: power_mw=203.17 ir_drop_pct=1.504 die_area_um2=152345 placed_cells=40497

The clock slew met the plan's aim of 57 ps at most, but hold at FF missed
its aim of 5 ps. The flow's last repair had read that shift path at +9.0
ps: sign-off takes each corner's port reference from that corner's own
arrivals, and the flow, which times SS and FF together, from one
reference. The shift port paths at FF read 7.7 ps apart for that reason.
The last repair now keeps 14 ps on the derivative's top (92fdb7c), which
added 1,839 hold cells where 9 ps had added 411. A sign-off run of the
slack and clock checks alone on that layout read:

========================  ===========  ===========
figure at sign-off        9 ps target  14 ps target
========================  ===========  ===========
setup, func, SS           +3.5 ps      +2.4 ps
hold, func, FF            +4.0 ps      +8.5 ps
hold, shift, FF           +1.3 ps      +8.0 ps
clock slew, TT            55.553 ps    55.557 ps
========================  ===========  ===========

The thinnest setup path is the func-mode timing of a scan input: lane 4's
chains enter on the south edge, in the channel west of its column, and the
north-row lane's pins face the spine, so the wire crosses the south lane
row and the spine under a budget of half the core period.

Clocks
------

The first clock report of the derivative read T = 416.2 ps at SS, 11 ps
above the release's, with the RE capture flops at 383.6 to 387.9 ps and
insertion 464.7 ps (``clk_core``) and 478.4 ps (``clk_div2``). Its RE
hand-off figure first followed the capture flops' scan outputs as well as
their data, and counted 209 flops in the ``clk_div2`` stage; following the
D pins alone it counts the router's 106, and both steps read 44.2 and 35.6
ps at SS, 29.4 and 18.4 ps at FF. One ``clk_div2`` stage serves, so the
router's first core stage needs no arrival of its own.

Not run in r18: the hand-off and the project's checks in one run, which
the closing run makes.
