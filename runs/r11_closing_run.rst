r11: the closing run and release 1.0
====================================

r11 is one ``make signoff`` from a fresh clone of aca046e, with ``build/``
a new, empty folder under /var/cache, at 8 threads for the layout and 8
cores for the sign-off command (``SIGNOFF_RECORD=1 SIGNOFF_JOBS=8 make
signoff``). It built both levels from the RTL to GDS, ran the sign-off
command on the lane and then on the top, and then the project's own checks
and the hand-off. Its figures were recorded into ``runs/signoff.csv``, since
r10 had moved them; the ``record`` check is therefore not applicable in this
run. The layout is the same, cell for cell, as trial C of r10, which was
built at 4 threads.

Steps
-----

==================  ==========  =======================================
step                time (s)    result
==================  ==========  =======================================
layout              358         both levels to GDS, pictures, views
signoff_lane        1,547       SIGNOFF PASS, 27 checks
signoff_top         4,765       SIGNOFF FAIL, 27 passed, 2 failed
clock_report        818         33 of 33 figures at SS and at FF
flat_timing         798         every mode and corner met
handoff             763         FAIL, 3 shift figures over 2 ps
top_equivalence     21          equivalent, every point decided
targets             28          13 figures, none failed, 1 open
floorplan           10          pass
scan_shift          29          36 chains, 58,439 bits
cell_account        43          pass
pictures            29          pass
total               9,209       10 passed, 2 failed (2 h 33 min)
==================  ==========  =======================================

The lane ends in SIGNOFF PASS (27 checks). The top ends in SIGNOFF FAIL:
27 checks passed, among them slack in both modes at every corner, IR drop,
power, DRC, LVS, levels and the die-area goals of the RTL freeze, and two
failed:

    FAIL  electrical   11 of 13 items passed, 1081 s
            fail slew/func/SS: 21 pins over; worst load_slew19657/A 0.4008 ns (at most 0.32), u_router.mem_wdata[211]$_DFF_P_/SE 0.3993 ns (at most 0.32)
    FAIL  clocks       14 of 16 items passed, 1859 s
            fail slew/func/TT: 83.293 ps (at most 60), u_hyp_accum_0.id_count[7]$_SDFFE_PP0P_/CLK; 24 of 10169 pins over

So release 1.0 is not signed off (see below).

Causes and fixes
----------------

* Electrical. The 21 pins are the scan enable tree: an INVx1 (``rebuffer140``)
  drives the scan enable of lane 3, seven scan flops and a repair buffer over
  a long wire. Both modes hold ``scan_en`` by case analysis, so the flow's
  timer computed no slew on that tree and no repair looked at it, while
  setup repair had sized its cells down freely. In r09 the router's noise
  cures, which r10 turned off, had buffered these nets as nets into the
  lanes. The global-route stage now repairs the scan enable tree with the
  case analysis lifted and keeps its cells from later sizing
  (``flow/groute.tcl``).
* Clocks. One leaf of the core tree carried 22 flops and the clock pins of
  two hypothesis-buffer SRAMs (``u_hyp_accum_0`` and ``u_hyp_accum_2``), since
  each SRAM pin joins the nearest register's leaf after the tree is built.
  The leaf came to 83 ps of slew at TT against 60. Each leaf now takes one
  SRAM at most (``flow/cts.tcl``).

Both fixes were tried on a copy of r11's build folder: the lane came out the
same (30,421 cells, its scan enable tree of 163 cells kept), and the top
took 39,674 cells, with the ECO ending at +5.4 ps of setup at SS and +5.1
ps of hold at FF. On that layout the sign-off command's ``electrical``,
``clocks`` and ``slack`` checks passed (13 of 13, 16 of 16 and 36 of 36
items; setup +16.0 ps at SS, hold +2.5 ps at FF; 19 minutes at -j 6):

    PASS  electrical   13 of 13 items passed, 553 s
    PASS  slack        36 of 36 items passed, 554 s
    PASS  clocks       16 of 16 items passed, 1160 s

A whole ``make signoff`` on the fixes has not been run.

Figures
-------

Sign-off (SS, FF; ps unless named):

==================================  ====================  ====================
figure                              bms_lane              bms_top
==================================  ====================  ====================
setup slack, func SS                +31.7                 +16.4
hold slack, func FF                 +10.4                 +2.3
hold slack, shift SS / FF           +29.6 / +10.4         +10.3 / +2.3
power (lanes counted at the top)    6.55 mW               198.4 mW
static IR drop                      0.23% (1.6 mV)        1.33% (9.3 mV)
placed cells                        30,421                39,736
cell area                           4,353.0 um2           6,600.3 um2
die area (goal)                     7,513.5 (7,514)       132,750.6 (132,751)
==================================  ====================  ====================

The project's own checks on the same layout:

* Clock report (``runs/clock_report_r11.txt``, generated by ``make
  clock-report-text``): every figure passes at SS and FF. Insertion at SS
  is 460.8 ps for ``clk_core``, 461.9 and 432.0 ps for the divided clocks;
  the exchanging sinks land at 379.0 to 426.5 ps (T = 402.8 ps), the RE
  capture flops at 375.0 to 379.5 ps, and core to divided skew is 45.0 ps
  at most.
* Flat timing over the top and all eight lane netlists: func setup +11.4 ps
  (SS), hold +5.1 ps (FF); shift hold +10.9 ps (SS), +4.3 ps (FF).
* The top's final netlist is equal to its RTL, with every compare point
  decided (21 s). The scan shift through all 36 chains of the routed
  netlists passes. ``make targets`` passes every target but the placed-cell
  total, 283,104, which it reports open as listed in ``signoff/pending``.
* Cells by stage (``make cell-account``) are those of trial C in r10: the
  lane adds 2,307 cells to its 28,114 (hold repair 943, setup repair 721,
  repair in placement 744, clock tree 150, the rest 8 less the 259
  synthesized cells that repair replaced), the top 8,716 to its 31,020.

Worst paths
-----------

The ten worst endpoints of each mode from the flat timing (setup at SS, hold
at FF), with the class that the script gives each path (``make
flat-timing``, ``worst_MODE_CORNER.rpt``):

func, setup at SS:

::

        11.4  u_regs.request_toggle$_SDFFE_PP0P_/QN
              -> u_regs.u_cfg_stage.cfg_data_q[8]$_DFFE_PP_/D  (clk_div2 to clk_core)
        21.1  u_regs.request_toggle$_SDFFE_PP0P_/QN
              -> u_regs.u_cfg_stage.cfg_data_q[9]$_DFFE_PP_/D  (clk_div2 to clk_core)
        23.2  u_regs.request_toggle$_SDFFE_PP0P_/QN
              -> u_regs.u_cfg_stage.cfg_data_q[6]$_DFFE_PP_/D  (clk_div2 to clk_core)
        27.4  u_regs.request_toggle$_SDFFE_PP0P_/QN
              -> u_regs.u_cfg_stage.cfg_data_q[11]$_DFFE_PP_/D  (clk_div2 to clk_core)
        27.5  u_lane_5/g_correlator[8].u_correlator.segment_i[3]$_DFF_P_/QN
              -> u_lane_5/g_correlator[8].u_correlator.segment_energy[27]$_DFF_P_/D  (within one clock)
        27.5  u_lane_7/g_correlator[8].u_correlator.segment_i[3]$_DFF_P_/QN
              -> u_lane_7/g_correlator[8].u_correlator.segment_energy[27]$_DFF_P_/D  (within one clock)
        27.5  u_lane_0/g_correlator[8].u_correlator.segment_i[3]$_DFF_P_/QN
              -> u_lane_0/g_correlator[8].u_correlator.segment_energy[27]$_DFF_P_/D  (within one clock)
        27.5  u_lane_1/g_correlator[8].u_correlator.segment_i[3]$_DFF_P_/QN
              -> u_lane_1/g_correlator[8].u_correlator.segment_energy[27]$_DFF_P_/D  (within one clock)
        27.5  u_lane_2/g_correlator[8].u_correlator.segment_i[3]$_DFF_P_/QN
              -> u_lane_2/g_correlator[8].u_correlator.segment_energy[27]$_DFF_P_/D  (within one clock)
        27.5  u_lane_3/g_correlator[8].u_correlator.segment_i[3]$_DFF_P_/QN
              -> u_lane_3/g_correlator[8].u_correlator.segment_energy[27]$_DFF_P_/D  (within one clock)

func, hold at FF:

::

         5.1  u_hyp_accum_1.addend[4]$_DFF_P_/QN
              -> u_hyp_accum_1.g_lane[0].held_word[33]$_DFF_P_/SI  (within one clock)
         5.2  u_est_store.rd_data[26]$_DFFE_PP_/QN
              -> u_meas_engine.partner_estimate[26]$_DFF_P_/D  (within one clock)
         5.2  u_hyp_accum_0.g_lane[0].staged_energies[62]$_DFF_P_/QN
              -> u_hyp_accum_0.g_lane[0].held_word[51]$_DFF_P_/SI  (within one clock)
         5.2  u_hyp_accum_0.g_lane[0].staged_energies[9]$_DFF_P_/QN
              -> u_hyp_accum_0.g_lane[0].held_word[39]$_DFF_P_/SI  (within one clock)
         5.3  u_hyp_accum_0.g_lane[0].staged_energies[25]$_DFF_P_/QN
              -> u_hyp_accum_0.g_lane[1].staged_energies[77]$_DFF_P_/SI  (within one clock)
         5.3  u_hyp_accum_1.addend[5]$_DFF_P_/QN
              -> u_hyp_accum_1.g_lane[0].staged_energies[9]$_DFF_P_/SI  (within one clock)
         5.3  u_report.g_entry[1].record[107]$_DFF_P_/QN
              -> u_report.g_entry[2].record[111]$_DFF_P_/SI  (within one clock)
         5.4  u_meas_engine.product[0]$_DFFE_PP_/QN
              -> u_meas_engine.g_sum[1].sum_value[9]$_DFF_P_/SI  (within one clock)
         5.4  u_router.mem_wdata[7]$_DFF_P_/QN
              -> u_capture_mem_0.u_sram.u_sram/wd_in[7]  (SRAM write)
         5.4  u_hyp_accum_0.g_lane[0].staged_energies[21]$_DFF_P_/QN
              -> u_hyp_accum_0.g_lane[0].held_word[19]$_DFF_P_/SI  (within one clock)

shift, setup at SS:

::

      3687.4  rst_core_n
              -> u_hyp_accum_3.g_lane[1].u_cycles_gate.u_icg/ENA  (port)
      3696.6  rst_core_n
              -> u_lane_6/lane_rst_n$_DFF_P_/D  (port, lane boundary)
      3706.3  rst_core_n
              -> u_meas_engine.u_cordic.iteration[1]$_SDFFE_PP0P_/D  (port)
      3708.0  rst_core_n
              -> u_meas_engine.u_cordic.iteration[2]$_SDFFE_PP0P_/D  (port)
      3714.1  rst_core_n
              -> u_lane_3/lane_rst_n$_DFF_P_/D  (port, lane boundary)
      3715.3  rst_core_n
              -> u_router.mem_we[7]$_SDFF_PP0_/D  (port)
      3721.5  rst_core_n
              -> u_hyp_accum_3.g_lane[1].u_passes_gate.u_icg/ENA  (port)
      3733.8  rst_core_n
              -> u_hyp_accum_3.saturated$_SDFFE_PP0P_/D  (port)
      3737.4  rst_core_n
              -> u_est_store.count[17]$_SDFFE_PP0P_/D  (port)
      3739.5  rst_core_n
              -> u_est_store.count[1]$_SDFFE_PP0P_/D  (port)

shift, hold at FF:

::

         4.3  s_axil_wdata[6]
              -> u_regs.write_data[6]$_DFFE_PP_/D  (port)
         4.5  s_axil_awaddr[3]
              -> u_regs.write_word[1]$_DFFE_PP_/D  (port)
         4.8  s_axil_awaddr[6]
              -> u_regs.write_word[4]$_DFFE_PP_/D  (port)
         5.4  u_router.mem_wdata[7]$_DFF_P_/QN
              -> u_capture_mem_0.u_sram.u_sram/wd_in[7]  (SRAM write)
         5.4  s_axil_wdata[25]
              -> u_regs.write_data[25]$_DFFE_PP_/D  (port)
         5.6  s_axil_awaddr[7]
              -> u_regs.write_word[5]$_DFFE_PP_/D  (port)
         5.7  u_router.mem_wdata[66]$_DFF_P_/QN
              -> u_capture_mem_1.u_sram.u_sram/wd_in[2]  (SRAM write)
         5.7  u_router.mem_wdata[88]$_DFF_P_/QN
              -> u_capture_mem_1.u_sram.u_sram/wd_in[24]  (SRAM write)
         6.0  u_router.mem_wdata[27]$_DFF_P_/QN
              -> u_capture_mem_0.u_sram.u_sram/wd_in[27]  (SRAM write)
         6.1  u_router.mem_wdata[111]$_DFF_P_/QN
              -> u_capture_mem_1.u_sram.u_sram/wd_in[47]  (SRAM write)


Hold at the top stands at +2.3 ps at sign-off (the flat timing reads
+5.1 ps at FF in func and +4.3 ps in shift). Hold is repaired to a margin and no further: the routed ECO
pads every end that misses 5 ps and none that meets it, so the worst ends
are those that the repair brought to the margin, and sign-off's own
extraction reads them 2.8 ps lower than the flow's. The worst are paths
from the estimate store's read registers into the measurement engine
(``u_est_store.rd_data`` to ``u_meas_engine.current`` and
``partner_estimate``) and scan hops between neighbouring flops.

Hand-off
--------

``make handoff`` wrote the views and timed them afresh in a copy of the
hand-off (``build/handoff/timing_comparison.txt``):

::

    mode  corner figure       top view  sign-off   diff  flat view      flat   diff  verdict
    func  SS     setup wns        16.4      16.4    0.0       16.5      11.4    5.1  PASS
    func  SS     hold wns         10.3      10.3    0.0       10.3      10.4   -0.1  PASS
    func  FF     setup wns       190.1     190.1    0.0      188.7     195.1   -6.4  PASS
    func  FF     hold wns          2.3       2.3    0.0        2.3       5.1   -2.8  PASS
    shift SS     setup wns      3688.9    3685.4    3.5     3688.9    3687.4    1.5  FAIL
    shift SS     hold wns         15.8      10.3    5.5       15.8      10.9    4.9  FAIL
    shift FF     setup wns      4127.7    4125.0    2.7     4127.7    4128.9   -1.2  FAIL
    shift FF     hold wns          3.6       2.3    1.3        3.6       4.3   -0.7  PASS

The stand-alone constraints read back line for line as the helper resolved
them in all eight sessions, and the file traces show that no session read
anything outside the hand-off and the libraries. In func the fresh sessions
give sign-off's figures exactly. In shift they read up to 5.5 ps more slack
than sign-off, so the comparison failed and no list of sums was written.
The likely cause is that a stock timer passes no clock edge through a clock
gate whose test enable is held at 1, which leaves the registers behind the
clock gates untimed in shift, while sign-off times them: sign-off's shift
hold equals its func hold (10.3 and 2.3 ps), and the fresh sessions do not
reach it. That this is the whole difference has not been shown. On r09's
layout the same check had come within 1.8 ps. The integration notes say
that the chip's timer must time these registers; the comparison has to time
them too, which is open.

Release 1.0
-----------

Release 1.0 is aca046e, the commit of this run, and its views are those of
the run's build folder. It is not signed off: the top fails the sign-off
command's ``electrical`` and ``clocks`` checks for the causes above. The
fixes follow in later commits, and only a whole ``make signoff`` on them can
sign the release off.

That run is r12 (``r12_closing_run.rst``), in which both levels sign off.
