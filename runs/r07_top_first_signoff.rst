r07: the top's first whole sign-off
===================================

The routed top of r06, with the routed lanes as hardened blocks, went
through its first whole sign-off (``signoff run signoff/bms_top.toml``,
4 jobs). Most checks passed: size, design, bench, coverage, antenna,
crossings, placement, parasitics, electrical, corners, grid, equivalence,
the RTL comparison, power, exceptions, constrained, sdc, macros, routing,
IR drop and gate-level simulation (22 runs). Where the pending list still
named these checks the run flagged the rows, which were removed.

The misses and their causes:

.. code-block:: text

   structure  latch: scan_lockup_3_0, scan_lockup_3_1; constant_output: m_axis_tkeep[0] ...;
              unread_input: s_axil_araddr[0] ...
   lvs        u_lane_4 (bms_lane) is not at its place in the GDS ... (4 lanes)
   slack      hold/shift/FF: -0.038248 ns, u_report.took -> u_report.fifo_count[0]/D;
              238 of 22779 endpoints miss
   clocks     port_skew/func/SS/clk_core: 0.32942 ns, u_clock_reset.u_clock_div.div2_q/CLK at 0.1128
              slew/func/TT: 74.231 ps (at most 60), u_router.mem_wdata[116]/CLK; 350 of 10169 pins

- Structure: the lockup latches, the constant ``tkeep`` and response low
  bits and the unread address and protection bits are what the interface
  specifies, and are now listed with their reasons.
- LVS: the GDS merge read the lane's LEF by a relative path, which the
  reader takes from the DEF's folder, so the lane became an empty dummy and
  its mirrored copies landed off their places. Every LEF now goes in by its
  full path.
- Port skew: the divider flops take ``div_sync`` on their own early branch,
  as the specification places them. They are now listed as registers
  clocked apart for pin timing.
- Clock slew: the SRAM clock pins had been joined to leaf nets whose
  buffers were sized for their registers alone. Those leaf buffers now take
  the largest clock buffer.
- Shift hold: in shift, ``scan_clk`` enters all three trees at their muxes,
  after the branch that starts the divided roots late in func, so
  divided-clock flops launch early into core flops. A second ECO session
  with the shift constraints cleared the misses (FF +0.2 ps, 1,734 cells)
  but left func setup at SS at -120.7 ps in flat timing, since that session
  saw only the shift mode's period, so it was taken out again. This stays
  open.

The run's DRC, mutant, levels and record checks had not reported when
this record was written, so the run has no verdict here. Not rerun yet: a
second whole run of the top on the rebuilt layout.
