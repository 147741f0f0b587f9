r05: the top's clock tree, and global routing over the 95 um spine
==================================================================

With the routed lane's views, the top was taken through its clock tree and
global routing on the planned floorplan (spine 95.04 um, die 475.2 x
237.6 um). The SRAM clock pins were taken off before the tree and joined
to the nearest register leaf nets after it, as the plan asks.

After the tree the top had 50,197 cells. Register insertion at SS ran from
271 to 441 ps, so the lanes get their clock about 170 ps early, which is
their own insertion. Hold met at FF (+5.3 ps) and SS (+15.4 ps). Setup
missed on two paths:

.. code-block:: text

   div_sync (input) -> u_clock_reset.u_clock_div.div2_q      -121.8 ps

The divider flops sit on their own early branch at about 60 ps, while the
port budget counts from the mean register arrival near 448 ps.

Global routing overflowed by 43,144 tracks, 34,046 of them on M6, with
5.9% of the die over capacity. The 84 um SRAM stacks leave 11 um of rows
above and below them in a 95 um spine, and the lanes block M1 to M6, so
every east-west wire had to cross the SRAM walls on M6, most of all around
the estimate SRAM pairs (x from 175 to 300 um). We stopped the run there.
A trial with a 115 um spine left an overflow of 93 tracks.
