r02: first placement of both levels
===================================

The lane was floorplanned from its synthesized area at 58% and 1.5:1, which
gave 105.408 x 71.280 um. The top follows from the lane: four lanes and
three 9.94 um channels across, two rows and a 95.04 um spine high, held at
2:1, which gave 475.2 x 237.6 um.

The lane met 813.8 ps at placement (WNS 0). The top first came to -238 ps:
the hypothesis buffers stood back to back in pairs, so two carriers had
their SRAM pins facing away from their logic. With all four buffers facing
east the top came to -20.9 ps, TNS -151.6 ps, 16 endpoints, all in the
CORDIC of the measurement engine:

.. code-block:: text

   u_meas_engine.u_cordic.y[18] -> u_cordic.x[41]   -20.91 ps
   barrel shift of 0 to 15 and a 32-bit add in one cycle

Scan outputs at the top missed by 98 ps while the pin placer put the scan
pins before the chains existed. Constraining each column's scan pins to the
channel west of it cleared them.

The fix of the CORDIC (registering the shifted operands, two cycles a
micro-rotation) went in with 1534d5d, with two other findings of this run:
the reset synchronizers' scan bypass, which synthesis had folded into the
reset logic so that case analysis could not cut it, and the lane's reset,
which was not registered at its boundary.
