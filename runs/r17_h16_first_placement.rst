r17: first placement of the derivative at 16 hypotheses
=======================================================

r17 is the first build of the derivative, at 1c87309: the revision 2 sources
with the package generated at 16 hypotheses (``make h16-sources``), taken
through synthesis and placement of both levels in ``build/h16`` by the
release's flow scripts and constraints (``make h16-lane-place
h16-top-place``). The lane and the top were placed again at 1c1ab3e and
f9f7a60 with the same result (37,788 and 36,106 cells, the same worst
paths), which is what the figures below are taken from where a report was
added later.

Outline
-------

Synthesis gives the lane 35,933 cells (5,020 registers) and 4,929.1 um2,
9.9% SLVT, against 28,114 cells at 12 hypotheses. With the scan flops at
their own size (5,295.0 um2), 58% and 1.5:1 on the row and site grid give
118.800 x 80.460 um, about 3 um wider and taller than the plan's estimate of
115 x 77 um. From 1c1ab3e that outline is frozen in the derivative's lane
settings (``fixed_outline``), so a later synthesis cannot move the top.

The top follows from the lane as in the release. Two lanes and the 115.02 um
spine make 275.940 um, and 2:1 makes 552.096 um. Four lanes and three
channels of 9.936 to 10.368 um leave edge margins of about 23.4 um, against
31.968 um in the release. The floorplan check passes on both levels, and the
placed top has 36 scan chains of 2,539 to 2,542 flops at the top (1,255 in
each lane chain).

Cells by unit
-------------

The cells of the placed levels by the RTL instance whose registers or
macros they feed (``scripts/cell_account.py --units`` on the placed DEFs):

================================  ===========  =====  =========
lane unit                         synthesized  added  area um2
================================  ===========  =====  =========
16 correlators                    29,827       2,687  4,623.2
seed unit                         3,609        100    590.1
controller                        486          30     83.3
registers                         466          7      101.2
output                            351          22     52.1
x1 generator                      179          6      33.8
other                             14           4      1.1
total                             34,932       2,856  5,484.9
================================  ===========  =====  =========

A correlator holds 1,864 synthesized cells on average, 2,032 with what
placement added, against the plan's 2,050. The top's spine is as in the release: 30,864 synthesized cells,
36,106 placed, of which the router has 6,732, the measurement engine 5,224,
the register block 4,336 and each hypothesis accumulator about 2,860.

Timing at placement
-------------------

Both levels meet at SS with scan flops, clock gates, 5% OCV and the locked
uncertainty in, on ideal clocks (``build/h16/*/place/summary*.rpt``):

=======  ================  =========================================================
level    worst slack (ps)  path
=======  ================  =========================================================
lane     +19.9             ``g_correlator[4].u_correlator.segment_q[7]`` to its ``segment_energy[31]``
lane     +24.6             the same in correlator 12
top      +23.5             ``u_meas_engine.operand_a[1]`` to ``u_meas_engine.product[21]``
top      +32.5             ``u_meas_engine.step[2]`` to ``u_meas_engine.u_cordic.x[46]``
=======  ================  =========================================================

Shift mode meets on both levels with over 4.5 ns to spare. The top's only
path at 0 ps ends on a lockup latch, which borrows.

The requirements' first known risk is the fan-out of each RE pair to the 16
correlators. We read it first: the lane registers each word's sum and
difference once per quarter (``quarter_sum``, ``quarter_diff``, 136 flops
each), so each register feeds the four correlators of its quarter, and after
placement repair no output of them drives more than nine pins. The worst
path from them has +28.8 ps (``quarter_sum[46]`` to
``g_correlator[6].u_correlator.sum_q[22]``), and from ``quarter_diff`` +34.2
ps. None of the ten worst paths of the lane starts there, so the fan-out
needs no fix. The query, on the placed lane at SS:

.. code-block:: tcl

   estimate_parasitics -placement
   find_timing_paths -from [get_cells quarter_sum*] -group_path_count 5 \
     -endpoint_path_count 1 -sort_by_slack

Not checked at this run: clock trees, routing, the sign-off command.
