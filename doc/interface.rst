Olallie-BMS interface
=====================

This document gives what is seen at the ports and registers of Olallie-BMS
(``bms_top``) and of its lane partition (``bms_lane``), fully enough to
verify the design from it. The arithmetic behind the values is in the
specification (Olallie-BMS specification, section Arithmetic).

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - ``clk_core``
     - in
     - 1
     -
     - west
     - 1228.8 MHz core clock
   * - ``div_sync``
     - in
     - 1
     - clk_core
     - west
     - chip divider sync, one core cycle high
   * - ``rst_core_n``, ``rst_div2_n``, ``rst_div4_n``
     - in
     - 1
     - none
     - west
     - active-low resets of the three domains
   * - ``re_valid``
     - in
     - 1
     - clk_div2
     - west
     - one RE beat (two REs) this cycle
   * - ``re_lane_a``, ``re_lane_b``
     - in
     - 3
     - clk_div2
     - west
     - lane of RE a and of RE b
   * - ``re_sc_a``, ``re_sc_b``
     - in
     - 12
     - clk_div2
     - west
     - subcarrier of RE a and of RE b
   * - ``re_i_a``, ``re_q_a``, ``re_i_b``, ``re_q_b``
     - in
     - 16
     - clk_div2
     - west
     - signed I and Q
   * - ``re_slot``, ``re_symbol``
     - in
     - 7, 4
     - clk_div2
     - west
     - slot and symbol of both REs of the beat
   * - ``s_axil_*``
     - 
     - 
     - clk_div2
     - north
     - AXI4-Lite slave, 16-bit address, 32-bit data (AW, W, B, AR, R
       channels, with ``awprot`` and ``arprot`` ignored)
   * - ``irq``
     - out
     - 1
     - clk_div2
     - north
     - level, high while any enabled interrupt bit is set
   * - ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tvalid``,
       ``m_axis_tlast``
     - out
     - 64, 8, 1, 1
     - clk_div4
     - north
     - report stream, ``tkeep`` always 8'hFF
   * - ``m_axis_tready``
     - in
     - 1
     - clk_div4
     - north
     - report stream ready
   * - ``scan_clk``, ``scan_mode``, ``scan_en``
     - in
     - 1
     - 
     - south
     - scan clock, test mode, shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36
     - scan_clk
     - south
     - 36 scan chains

The REs of one beat are RE a and RE b. Each may belong to any lane. Both REs
of a beat belong to the symbol given by ``re_slot`` and ``re_symbol``, and
the REs of one lane arrive in ascending subcarrier order within a symbol.
When both REs of a beat belong to one lane, RE a is the earlier. These rules
are integration requirements on the FFT block.

Register map
------------

All registers are 32 bits wide at byte addresses. Reads of unlisted
addresses return 0 with OKAY, and writes to them have no effect.

The register map has two revisions, which ``ID`` tells apart. Revision 1 is
the map of release 1.1. Revision 2 (release 1.2) adds ``ERROR_SUMMARY`` and
changes the value of ``ID``, and every other register is the same in both.
The rows that revision 2 adds or changes are marked "rev 2" below. In
revision 1, 0x0018 is an unlisted address and reads 0. RO fields
ignore writes. Fields marked W1C clear where a 1 is written. Command
registers (CMD) read as 0. Write strobes select the bytes written in RW
registers, and a command or W1C bit acts only where its byte strobe is set.
A command write with more than one of the lane's arm, start sweep and
release bits, or with both clear and peak scan of a carrier, is refused
whole.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x424D5301 in revision 1, 0x424D5302 in revision 2 (rev 2)
   * - 0x0004
     - ``CAPABILITY``
     - RO
     - [7:0] H, [15:8] passes per sweep P, [19:16] lanes (8); H = 12 and P = 86
       in releases 1.1 and 1.2, H = 16 and P = 64 in the derivative
   * - 0x0008
     - ``STATUS``
     - RO
     - [0] core ready, [1] div4 ready, [2] lane configuration sync busy,
       [3] divider phase moved (sticky), [7:4] peak scan pending or running
       per carrier, [8] estimate busy, [9] measurement busy, [10] report
       FIFO empty
   * - 0x000C
     - ``STATUS_CLEAR``
     - CMD
     - [3] clears the phase-moved bit
   * - 0x0010
     - ``IRQ_ENABLE``
     - RW
     - [11:0] enables of ``IRQ_STATUS``
   * - 0x0014
     - ``IRQ_STATUS``
     - W1C
     - [7:0] sweep done per lane, [8] estimate done, [9] measurement done,
       [10] peak scan done, [11] error (every refused command, and a rise
       of any other error bit, see Interrupts)
   * - 0x0018
     - ``ERROR_SUMMARY``
     - RO
     - (rev 2) [7:0] lane L has an error bit set in ``LANE_STATUS``,
       [11:8] carrier C has one in ``CARRIER_STATUS``, [12] estimation has
       one in ``EST_STATUS``, [13] measurement has one in ``MEAS_STATUS``

The error bits that ``ERROR_SUMMARY`` gathers are those whose setting
raises ``IRQ_STATUS`` [11]:

===================  ===============================================
register             error bits
===================  ===============================================
``LANE_STATUS``      [6] lane saturation, [7] lane command error,
                     [11] overrun, [12] order error, [13] capture
                     aborted, [14] command refused
``CARRIER_STATUS``   [2] metric saturation, [3] command refused
``EST_STATUS``       [2] refused
``MEAS_STATUS``      [2] refused
===================  ===============================================

Each bit of ``ERROR_SUMMARY`` is the OR of its unit's error bits as a read
of that unit's status register would return them at the same time. It is
set while any of them is set and clears when the last of them clears, by
the unit's own clear, its next arm or accepted start, or a reset. It holds
no state of its own, and a read of it changes nothing. The buffer overflow
bits (``CARRIER_STATUS`` [4], ``EST_STATUS`` [3]) raise no interrupt and do
not count.

A reset clears or keeps each error bit as the reset table and the capture
rules say. A reset of one domain alone keeps the overrun, order error and
abort bits of every lane, and sets the abort bit of a capture in progress.
Every other error bit is cleared by a core reset. Like ``STATUS``,
``ERROR_SUMMARY`` answers OKAY while ``rst_core_n`` is asserted, when the
lane, carrier, estimation and measurement registers answer SLVERR. It then
shows the lanes whose kept overrun, order error or abort bit is set. From
the first read after a reset ends, it follows the error bits as above.

Lane registers
~~~~~~~~~~~~~~

Lane L (0 to 7) has its registers at 0x0100 + 0x40 L.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
   * - 0x00
     - ``LANE_CMD``
     - CMD
     - [0] arm, [1] start sweep, [2] start estimate (through
       ``EST_CMD`` only; ignored here), [3] release
   * - 0x04
     - ``SLOT_SYMBOL``
     - RW
     - [6:0] slot ns, [11:8] symbol l (reset 0)
   * - 0x08
     - ``SUBCARRIER``
     - RW
     - [11:0] first subcarrier ``sc_first`` (reset 0), [19:16] comb step
       ``comb`` (1 to 12, 0 reads as 1; reset 1)
   * - 0x0C
     - ``RE_COUNT``
     - RW
     - [9:0] REs to capture, 2 to 512, or 0 (see Capture; reset 512)
   * - 0x10
     - ``M0``
     - RW
     - [11:0] sequence index of the first captured RE (reset 0)
   * - 0x14
     - ``SEGMENT``
     - RW
     - [5:0] ``det_segment`` words, [13:8] ``est_segment`` words
       (1 to 63, 0 reads as 1; reset 6 and 1)
   * - 0x18
     - ``SCALE``
     - RW
     - [4:0] scale shift S, 0 to 20 (reset 0)
   * - 0x20
     - ``LANE_STATUS``
     - RO
     - [0] lane ready, [1] armed (the seeds of the last arm are ready;
       kept through a release), [2] sweeping, [3] estimating,
       [4] sweep done, [5] estimate done, [6] lane saturation,
       [7] lane command error, [9:8] capture state (0 free, 1 armed,
       2 capturing, 3 held), [11] overrun, [12] order error,
       [13] capture aborted, [14] command refused
   * - 0x24
     - ``SWEEP_CYCLES``
     - RO
     - core cycles from the first to the last capture read of the last
       sweep (reset 0, and 0 after a core reset)
   * - 0x28
     - ``SWEEP_PASSES``
     - RO
     - passes of the last sweep (reset 0, and 0 after a core reset)
   * - 0x2C
     - ``LANE_CLEAR``
     - CMD
     - [0] clears bits 11 to 14 of ``LANE_STATUS``

Bits 4 to 7 of ``LANE_STATUS`` are the lane's own. All four clear at the
next arm, and the sweep done and estimate done bits also clear at the next
accepted start of their kind.
Bits 11 to 14 are sticky until ``LANE_CLEAR``.

Carrier registers
~~~~~~~~~~~~~~~~~

Carrier C (0 to 3) has its registers at 0x0400 + 0x20 C. Its lanes are
2C (antenna 0) and 2C + 1 (antenna 1).

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
   * - 0x00
     - ``CARRIER_CMD``
     - CMD
     - [0] clear metrics, [1] peak scan, [2] clear sticky bits
   * - 0x04
     - ``THRESHOLD``
     - RW
     - metric threshold (reset 0xFFFFFFFF)
   * - 0x08
     - ``CARRIER_STATUS``
     - RO
     - [0] clearing, [1] peak scan pending or running, [2] metric
       saturation (sticky, set when a sum passes 2^32 - 1, kept by a metric
       clear), [3] command refused (sticky), [4] buffer overflow (sticky),
       [26:16] detections of the last scan (reset 0, and 0 after a core
       reset)

Estimation and measurement registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x0600
     - ``EST_CFG``
     - RW
     - [9:0] ID, [17:16] carrier, [27:24] resource slot r (0 to 11)
       (reset 0)
   * - 0x0604
     - ``EST_CMD``
     - CMD
     - [0] start the estimate of ``EST_CFG``
   * - 0x0608
     - ``EST_STATUS``
     - RO
     - [0] busy, [1] done (sticky until the next accepted start), [2] refused
       (sticky until the next accepted start), [3] overflow (more than
       140 estimates on either antenna, cleared at the next accepted start),
       [15:8] n of the last completed estimate, the smaller of the two
       antennas' counts, at most 140 (reset 0, and 0 after a core reset)
   * - 0x0610
     - ``MEAS_CFG``
     - RW
     - [3:0] resource slot r, [11:8] partner slot r2, [16] TRS (reset 0)
   * - 0x0614
     - ``MEAS_CMD``
     - CMD
     - [0] start the measurement of ``MEAS_CFG``
   * - 0x0618
     - ``MEAS_STATUS``
     - RO
     - [0] busy, [1] done (sticky until the next accepted start), [2] refused
       (sticky until the next accepted start)

Interrupts
----------

``irq`` is high while any bit of ``IRQ_STATUS`` is set whose bit of
``IRQ_ENABLE`` is set. A bit of ``IRQ_STATUS`` is set by its event and stays
set until it is written with 1. Bit 11 is set by every refused command,
and when any other error bit of the table goes from 0 to 1. It says only
that an error arose somewhere, and clearing it leaves the error bits as
they are.

In revision 2, an interrupt handler finds the unit that raised bit 11 in
three reads:

1. Read ``IRQ_STATUS``, and write the bits seen back to it to clear them.
2. If bit 11 was set, read ``ERROR_SUMMARY``.
3. For each bit set there, read that unit's status register
   (``LANE_STATUS``, ``CARRIER_STATUS``, ``EST_STATUS`` or
   ``MEAS_STATUS``), act on it, and clear its error bits with
   ``LANE_CLEAR`` or ``CARRIER_CMD`` [2], or by the unit's next arm or
   accepted start.

The bit of ``ERROR_SUMMARY`` falls once the unit's error bits are clear, so
a second read of it shows any unit that is still in error. A command
refused after step 1, or another error bit that goes from 0 to 1 after it,
sets bit 11 again.

A reset of one domain can leave error bits set without a rise of bit 11: an
abort that the reset itself sets, or a kept bit from before it, may fall in
the cycles in which ``IRQ_STATUS`` is held clear. After any reset, software
reads ``ERROR_SUMMARY`` once, whatever ``IRQ_STATUS`` shows. In revision 1, the handler reads the
eight ``LANE_STATUS``, the four ``CARRIER_STATUS``, ``EST_STATUS`` and
``MEAS_STATUS`` in place of step 2.

Commands and their conditions
-----------------------------

A command takes effect at most 8 core cycles after its write is answered,
and by then the status registers show it. A read that follows the write
waits until the core domain has finished with the command, so it returns
the status after it. A command whose condition does not hold is refused:
it has no effect and sets the refused bit of its unit (``LANE_STATUS``
[14], ``CARRIER_STATUS`` [3], ``EST_STATUS`` [2] or ``MEAS_STATUS`` [2]).
The write is still answered OKAY. While the lane configuration sync runs
(``STATUS`` bit 2), every write to a command register is answered SLVERR
and has no effect.

.. list-table::
   :header-rows: 1

   * - command
     - condition
     - effect
   * - lane arm
     - lane ready, capture state free, not sweeping or estimating
     - lane latches its configuration and computes its seeds, router
       latches the capture window, capture state armed
   * - lane start sweep
     - capture state held, lane armed (``LANE_STATUS`` [1]) and idle, no
       clear or peak scan of the lane's carrier pending or running
     - sweep of all 1,024 IDs into the carrier's hypothesis buffer
   * - lane release
     - capture state armed or held, lane idle
     - capture state free
   * - carrier clear
     - no peak scan of the carrier pending or running, neither lane
       sweeping
     - all 1,024 metrics set to 0
   * - carrier peak scan
     - no clear running, neither lane sweeping, no scan of the carrier
       pending or running
     - scan queued. Queued scans run one carrier at a time, round robin
       from the carrier after the last one scanned, so a queued scan waits
       at most for the scans of the other three carriers.
   * - estimate start
     - no estimate running, no measurement running whose slot r, or
       partner slot r2 when TRS, is the estimate's slot, both lanes of the
       carrier held, armed and idle, r at most 11
     - estimate on both lanes, written to resource slot r
   * - measurement start
     - no measurement or estimate running, r and r2 at most 11
     - measurement record of slot r

A configuration write takes effect in the lane at its next arm. The
capture window, the seeds, the sweep and any later estimate of the held
symbol all use the configuration latched at that arm. A scan compares with
``THRESHOLD`` as it reads when the scan starts.

The work that a clear, an estimate or a measurement starts ends within the
bounds below, counted in core cycles from the answer to its write. W is the
number of words that a lane reads, ceil(``re_count`` / 2) or 1 for an
``re_count`` of 0, and the larger of the two lanes' for an estimate. n is
the count of the measured slot r.

.. list-table::
   :header-rows: 1

   * - command
     - end
     - at most
   * - carrier clear
     - ``CARRIER_STATUS`` [0] low
     - 270
   * - estimate start
     - ``EST_STATUS`` [1] set, ``LANE_STATUS`` [3] low on both lanes
     - W + 48, whatever ``est_segment``
   * - measurement start
     - ``MEAS_STATUS`` [1] set
     - 34 n + 220, or 44 n + 280 for TRS

The measurement bound holds while the report FIFO has room. An estimate
that runs during a measurement stalls its reads, and delays it by at most
the estimate's own bound. The bound of a sweep is given in the
specification (Olallie-BMS specification, section Lane partition), and
that of a scan with no detection under Report records.

Capture
-------

An armed lane captures the first symbol in which an RE of the lane arrives
with the armed slot and symbol. The capture starts with the RE at
``sc_first`` and takes every RE ``comb`` subcarriers on, until
``re_count`` REs are written, when the state becomes held.

* If the first RE of the armed slot and symbol at or above ``sc_first``
  that arrives for the lane is above it, the whole symbol is dropped, the
  overrun bit is set and the state returns to free.
* An RE of the lane whose subcarrier is not above the previous one of the
  same symbol sets the order error bit and is not captured. The order check
  applies while the lane is armed or capturing.
* If an RE of the lane arrives for another slot or symbol before the
  capture is complete, the capture is aborted: the abort bit is set and the
  state returns to free.
* A reset of ``rst_div2_n`` or ``rst_core_n`` during a capture aborts it in
  the same way, so no lane sweeps a capture with a hole.
* While armed, REs of the lane below ``sc_first`` are skipped, and REs of
  another slot or symbol are ignored. While capturing, REs between the
  taken subcarriers are skipped. The previous RE for the order check is
  the last RE of the lane in the armed symbol, taken or not.
* A capture whose next subcarrier never arrives stays in the capturing
  state until an RE of the lane from another symbol aborts it.

While the state is held, the router does not write the memory. A new
symbol can be captured only after release and a new arm.

An ``re_count`` of 0 is taken as a capture of 1,024 REs. The capture memory
holds 512, so REs 512 to 1,023 overwrite REs 0 to 511, and the sweep and
any estimate of the held symbol read the first word alone (W = 1). That word
holds REs 512 and 513 of the capture, descrambled as the sequence indices
m0 and m0 + 1.

Shared resources
----------------

* Capture memory. The router writes it only while capturing, and the lane
  reads it only in a sweep or an estimate, which need the held state, so
  the two never meet.
* Hypothesis buffer. Pass energies of both lanes of a carrier are added one
  word (four IDs) at a time. When both lanes offer a word in one cycle,
  lane 2C goes first. Additions commute, so the order changes no metric.
  Each lane stages three pass energies and queues one word, which is enough because a lane completes at most one word every four cycles and a read-modify-write holds the SRAM for two. Clear and peak scan are refused while
  either lane sweeps, and sweeps are refused while a clear or a scan of the
  carrier is pending or running.
* Estimate store. One estimate runs at a time. The estimate of slot r is
  written to estimate SRAM r mod 4. A measurement reads the store only when
  no estimate runs. An estimate into a slot that a running measurement
  reads (its r, or its r2 when TRS) is refused and sets ``EST_STATUS``
  [2], so the record comes from the estimates that the slots held when the
  measurement started. An estimate into another slot can start during a
  measurement, whose reads then wait for it to end.
* Report FIFO. Records from the peak scan and the measurement engine are
  queued whole. When both offer a record in one cycle, the peak scan goes
  first. The peak scan stalls while the FIFO is full, and the measurement
  engine holds its record until there is room.

Report records
--------------

The report stream carries 64-bit beats with ``tkeep`` = 8'hFF. A record is
one or more beats, and ``tlast`` marks its last beat. A beat counts only in a
cycle with ``tvalid`` and ``tready`` high. Once ``tvalid`` is high, the beat
holds until it is taken.

.. list-table::
   :header-rows: 1

   * - record
     - beat
     - fields
   * - detection
     - 0 (last)
     - [63:60] 1, [57:56] carrier, [49:40] ID, [31:0] metric
   * - end of scan
     - 0 (last)
     - [63:60] 3, [57:56] carrier, [42:32] detections, [31:0] threshold
   * - measurement
     - 0
     - [63:60] 2, [59:56] slot r, [55:48] n, [32] TRS, [31:0] rsrp
   * - 
     - 1
     - [63:32] sinr, [31:0] noise
   * - 
     - 2 (last)
     - [31:16] freq_phase, [15:0] timing_phase

The peak scan reads its carrier's buffer one word (four metrics) every
three core cycles while it finds no detection. A scan with no detection,
started with the report FIFO empty and no other scan pending, offers its
end-of-scan record within 800 core cycles of the AXI4-Lite write of its
command while ``tready`` is high.

Resets
------

Each reset alone leaves the clocks running and in phase, since the divider
flops take no functional reset. A reset is seen by its own domain two of
its clock edges after the pin changes, for assertion and release alike.
Hold each reset pin low for at least three cycles of its domain's clock.
The pins are sampled on that clock for assertion too, so a shorter pulse
can be missed or give a reset of one cycle.

.. list-table::
   :header-rows: 1

   * - port
     - ``rst_core_n`` alone
     - ``rst_div2_n`` alone
     - ``rst_div4_n`` alone
   * - RE bus
     - REs ignored, capture aborted
     - capture flops cleared, capture aborted
     - no effect
   * - AXI4-Lite
     - transfers taken; lane, carrier, estimate and measurement registers
       answer SLVERR with no effect; global registers answer OKAY
     - no transfer taken (ready outputs low), registers back to reset
       values
     - transfers taken, no effect on them
   * - ``irq``
     - bits of core units cleared
     - low, ``IRQ_STATUS`` and ``IRQ_ENABLE`` cleared
     - no effect
   * - report stream
     - FIFO emptied; a record already in the div4 buffer is sent whole
     - no effect
     - ``tvalid`` low, div4 buffer emptied; no record is cut that the
       receiver, reset with ``rst_div4_n``, has begun to take
   * - lanes
     - reset, capture state free, lane ready low until release
     - an armed or held capture is kept, lane configuration rewritten from
       the reset register file after release
     - no effect

After a release of ``rst_core_n`` or ``rst_div2_n``, the lane
configuration sync writes every lane's shadow from the register file, so the
lanes and the register file agree. Commands are refused with SLVERR until it
ends, which takes under 100 core cycles.

The slave holds the transfer that follows a command or configuration write
until the core domain has taken that write. If the core domain sees
``rst_core_n`` first, it closes the write at the end of the first core cycle
of the reset. When the pin falls in a core cycle that starts at a
``clk_div2`` edge, the held transfer is answered at the fourth core edge
after the pin change. When it falls in the other core cycle, the closure
lands on a ``clk_div2`` edge, and the answer comes by the fifth core edge.

Lane partition ports
--------------------

All lane ports are on ``clk_core`` and on the edge that faces the spine.
Inputs and outputs are registered at the boundary.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk_core``, ``rst_n``
     - in
     - 1
     - clock, synchronous active-low reset
   * - ``cap_raddr``, ``cap_ren``
     - out
     - 8, 1
     - capture memory read address and enable
   * - ``cap_rdata``
     - in
     - 64
     - read data, two core cycles after ``cap_ren``
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_data``
     - in
     - 1, 5, 32
     - configuration write, one cycle pulse
   * - ``nrg_valid``, ``nrg_index``, ``nrg_data``
     - out
     - 1, 5, 32
     - pass energies, one a cycle
   * - ``est_valid``, ``est_data``, ``est_last``
     - out
     - 1, 32, 1
     - estimates, {yQ, yI}, one per segment
   * - ``status``
     - out
     - 8
     - levels and sticky bits, as ``LANE_STATUS`` [7:0]
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 
     - 1, 1, 4, 4
     - scan

Lane configuration addresses (``cfg_addr``):

========  ====================================================
address   content
========  ====================================================
0         command: [0] arm, [1] start sweep, [2] start estimate
1         [6:0] slot, [11:8] symbol
2         [11:0] m0
3         [5:0] ``det_segment``, [13:8] ``est_segment``
4         [4:0] scale shift
5         [9:0] ``re_count``
6         [9:0] estimate ID
========  ====================================================

An ``re_count`` of 0 reads one word (W = 1) in a sweep or an estimate, as 1
and 2 do.

``nrg_index`` 0 to H - 1 gives the hypothesis of a pass energy. The pass
energies of a sweep leave in ID order, and a lane sends none for IDs above
1,023. After the last pass energy the lane sends index 30 with the pass
count and then index 31 with the sweep cycles. ``cfg_valid`` is never high
in two cycles in a row.
