r03: the metric accumulator's read-modify-write
===============================================

With the CORDIC fixed and the metric accumulator cut from 2,958 to 640
registers a copy (09e12d0), the lane still met timing at placement and the
top failed by 146.6 ps on 12 endpoints, all from the hypothesis buffers'
read data to their own write data:

.. code-block:: text

   u_hyp_accum_2.u_hyp_sram.u_sram/rd_out[98]   239.80  (218 ps and the 10% derate)
   ... 32-bit saturating add, FAx1 chain ...
   u_hyp_accum_2.u_hyp_sram.u_sram/wd_in[109]   885.99
   required                                     739.38  (50 ps setup)
   slack                                        -146.61

The new accumulator reads on one edge and writes the sum of the SRAM's
output on the next. That leaves about 500 ps for a 32-bit add, its
saturation and the wires, and the adder came out as a ripple of full-adder
cells. The fix registers the read data and starts one read-modify-write
every two cycles with single-entry forwarding, which keeps the throughput
that two lanes need.

=====================  ========  ========
figure                 r02       r03
=====================  ========  ========
top WNS (ps)           -20.9     -146.6
top TNS (ps)           -151.6    -233.5
top cells placed       44,752    45,044
lane cells placed      29,864    29,419
lane utilization       61.1%     60.2%
=====================  ========  ========

Not run: clock trees, routing, hold, IR drop and the deck checks.
