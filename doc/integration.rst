Olallie-BMS integration notes
=============================

These notes are for the owner of the receiver's top level. The ports,
registers and reset behaviour are specified in the interface document
(Olallie-BMS interface).

FFT block
---------

* The RE bus is sampled by the first flops behind the west pins, with only
  input buffers ahead of them. The FFT block launches from its last
  butterfly stage and has 1,058 ps of the 1,627.6 ps ``clk_div2`` period,
  which leaves about 520 ps for the wire across the channel.
* ``clk_div2`` at the RE capture flops lands within 360 to 420 ps of the
  ``clk_core`` pin at SS. The FFT block balances its launch to that window.
* Both REs of a beat belong to the symbol that ``re_slot`` and
  ``re_symbol`` give.
* The REs of one lane arrive in ascending subcarrier order within a symbol.
  A lane's RE that breaks the order is not captured and sets the lane's
  order error bit.

Clocks and divider sync
-----------------------

* ``clk_core`` enters on the west edge and drives the dividers and all
  trees. The divided clocks are made inside the block, so no divided clock
  is an input.
* ``div_sync`` must be pulsed for one core cycle while all three resets are
  asserted, after power-up and after every exit from ``scan_mode``, from
  the same chip divider sync that aligns the FFT block's dividers. The
  core edge that samples the pulse high is a rising edge of both divided
  clocks.
* A ``div_sync`` outside reset that moves the phase sets ``STATUS`` bit 3.
  Software should treat that as a fault of the chip's divider sync.

Resets
------

* The three resets are asynchronous at the pins and synchronized inside for
  both edges. Each can be asserted alone, and the clocks keep running.
* ``rst_div4_n`` must be paired with the reset of the host fabric's stream
  receiver, so that no record is left half taken on either side.
* After a release of ``rst_core_n`` or ``rst_div2_n`` the block rewrites the
  lane configuration from its register file. Commands written meanwhile
  are answered SLVERR, and software retries them once ``STATUS`` bit 2 is
  low.

Scan
----

* ``scan_mode`` high selects ``scan_clk`` for all three trees and bypasses
  the dividers and the reset synchronizers. ``scan_en`` high shifts.
* 36 chains: chains 4L to 4L + 3 run through lane L, chains 32 to 35 through
  the top logic.
* ``scan_clk``, ``scan_mode`` and ``scan_en`` sit at the west end of the
  south edge, nearest the clock muxes beside ``clk_core``. The tester's
  port timing in shift counts from the mean ``scan_clk`` arrival at the
  registers, so a late ``scan_clk`` at the pin moves every shift port
  budget with it.

Hand-off views
--------------

``make handoff`` collects in ``build/handoff`` the merged GDS, the LEF, a
Liberty view and a SPEF at each of SS, TT and FF, and the netlist of each
level, with the top's constraints of both modes and a SHA-256 list. Each
Liberty view is written in a session of its own, from the constraints
without their driving cells, so the fast view keeps its own clock-to-output
delays. The lane's views are those of the partition placed eight times. The
constraints take their port references from the sign-off command's SDC
helper (``/opt/signoff/sdc.tcl``), which must be present where they are
read. The views are built from the committed sources and are not kept in
the repository.
