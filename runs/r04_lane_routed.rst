r04: the lane routed, and its first whole sign-off
==================================================

The lane was taken from placement through its clock tree, global and
detailed routing, fill and GDS, and its LEF and SS, TT and FF views were
written from the routed lane, one corner per session.

The first detailed route did not converge: after 11 min 39 s it left 65
violations, all at the north-edge pins. The pins sat on every M5 track and
the M5 power straps ran out to the die edge between them. With the pins on
every second track and the M5 straps stopped at the core, the route was
clean in about 4 s. Repair after routing also saw no extracted wires until
the SPEF was written and read back, which the route stage now does. The
first sign-off flagged ``cfg_valid`` without a port buffer; global route now
buffers any input that still reaches logic directly.

==========================  ==========================================
figure (SS unless stated)   value
==========================  ==========================================
cells                       30,875 and 1,028 taps, 62.2% of the rows
clock tree                  insertion 156 ps, skew 14 ps, slew 31 ps
setup WNS, SS / FF          +22.0 / +171.1 ps (sign-off: +28.2 / +171.2)
hold WNS, SS / FF           +29.5 / +9.6 ps (sign-off: +29.9 / +9.3)
overflow, DRC, antennas     0, 0, 0 (the kit has no antenna rules)
static IR drop              0.23% (limit 0.5%)
power                       6.70 mW
==========================  ==========================================

The whole sign-off of the lane (``signoff run signoff/bms_lane.toml``,
16 min) gave FAIL with 23 checks passing:

.. code-block:: text

   mutants    fail  83.333 % (at least 85), 25 of 30 caught
   gatesim    open  bms_peak_detect.sv:228: Assertion failed (from seed1, seed2, seed3, ones)
   structure  open  19 unread inputs not listed: cfg_data[14] ... (now listed, passes)
   record     open  runs/signoff.csv has no row for bms_lane

The lane's mutant draw covers the lane's own modules, where three
survivors remain (``bms_lane_regs.sv:165``, ``bms_clock_gate.sv:9``,
``bms_lane_ctrl.sv:179``). The gate-level runs start from random register
values, so the top's synchronized reset can read 1 for the first two
cycles and an RTL assertion of the peak detector fires before the bench's
reset reaches it. Both stay in ``signoff/pending``.
