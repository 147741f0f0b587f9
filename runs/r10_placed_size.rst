r10: where the placed cells came from
=====================================

The top synthesizes to 31,020 cells and ended r09 at 64,233, so the layout
had added more than the logic itself. The lane grew from 28,114 to 30,875.
``make cell-account`` (``scripts/cell_account.py``) now counts each level's
final cells by the stage that first holds them and the reason their names
give, with their area. On the r09 top:

==========  ==================================  ======  =========
stage       reason                              cells   area um2
==========  ==================================  ======  =========
floorplan   synthesized                         30,227  5,769.4
global      repair in timing-driven placement    7,390    640.6
global      lockup latches                           2      0.4
place       setup repair, buffers                1,661    140.6
place       setup repair, rebuilt logic            295     29.8
place       tie cells                              287     12.6
place       slew, capacitance and wire repair      191     16.9
cts         hold repair                          5,896    496.1
cts         setup repair, buffers                1,808    179.0
cts         setup repair, rebuilt logic            746     84.4
cts         clock tree                             731    134.0
cts         RE capture branch                       11      1.9
cts         slew, capacitance and wire repair        8      0.8
shift       shift clock balance                     11      1.1
groute      slew, capacitance and wire repair    9,122    774.6
groute      hold repair                          4,245    330.9
groute      setup repair, rebuilt logic            342     35.2
groute      setup repair, buffers                  120     11.2
groute      port buffers                            15      1.5
eco         hold repair                          1,125     86.9
total                                           64,233  8,747.9
==========  ==================================  ======  =========

Three classes served no constraint:

* The router's repair buffers every net that runs into or over a hardened
  block for sharper edges, a cure against crosstalk. It reported 10,101 such
  nets at the top's global route, and the same repair ran inside the
  timing-driven placement (19.5% of the cell area at its first pass). The
  sign-off timer reads no crosstalk and no limit asks for it, so the cure is
  turned off in the router's settings file (``tools/layout_settings.tcl``).
  Left on, its 10,462 buffers had also cost 630 ps of setup at the global
  route, which the setup repair then bought back.
* By default the router's hold repair pads ends that meet the margin
  narrowly as well as those that miss it. The global route's repair found
  404 ends under the margin, by 2.3 ps on average, and added 4,197 buffers.
  Hold repair now pads only the ends that miss.
* The platform bars every cell of fractional drive, and with them the four
  delay cells, so hold was built from chains of the smallest buffers: of
  the 5,963 hold buffers of the first trial below, 1,892 stood in chains of
  three to seven. The delay cells are freed (``flow/open.tcl``), and the
  repair also takes the smallest of them as a buffer for light loads.

Trials at 4 threads, each from the floorplan, with the lane of r09 and the
settings named. Flow figures are the router's own at SS and FF with the
lanes by their views, flat figures come from ``make flat-timing``:

==================================  ==========  ==========  ==========  ==========
figure                              r09         A           B           C
==================================  ==========  ==========  ==========  ==========
top cells after placement           45,201      35,670      34,894      35,671
top cells after global route        63,108      42,444      42,547      39,421
top cells after the ECO             64,233      42,499      42,582      39,736
routed setup at SS before the ECO   +22.5       -22.7       -2.4        +10.1
flat func setup at SS               +22.8       +5.8        not run     +11.4
flat func hold at FF                +7.4        +2.4        not run     +5.1
flat shift hold at SS, FF           +5.1 +6.1   not run     not run     +10.9 +4.3
==================================  ==========  ==========  ==========  ==========

A has the noise cures off and pads only missed ends. B also keeps none of
the timing-driven placement's repairs, which gained nothing and was not
taken. C is the flow as committed: A with the delay cells freed, the ECO's
hold margin raised from 2 to 5 ps (sign-off read hold 2.7 ps under the flat
timing in r09, and ends are no longer padded past the margin), and the
lane's from 10 to 14 ps for the flat timing at the top. In A three hold
buffers (118 ps at SS) stood on the configuration stage's div2-to-core path,
which read -22.7 ps before the ECO; with delay cells in place of buffer
chains the routed top of C reads +10.1 ps. The lane of C has 30,421 cells (r09: 30,875),
+24.4 ps of setup at SS and +10.8 ps of hold at FF after routing. A trial
of the same flow in which the lane's views and parasitics came from
different builds read -220 ps in the lanes and was set aside.

Accounting of C, top (lane in the closing run's record):

==========  ==================================  ======  =========
stage       reason                              cells   area um2
==========  ==================================  ======  =========
floorplan   synthesized                         30,383  5,804.0
global      repair in timing-driven placement    3,336    262.5
global      scan output buffers, lockups             5      0.7
place       setup repair                         1,095     95.0
place       tie cells                              287     12.6
place       slew, capacitance and wire repair      163     18.4
cts         hold repair                          2,116    156.6
cts         clock tree                             619    110.5
cts         setup repair                           515     52.1
cts         RE capture branch                       10      1.8
cts         slew, capacitance and wire repair        6      0.7
shift       shift clock balance                     13      1.3
groute      hold repair                            634     44.3
groute      setup repair                           140     10.5
groute      port buffers                            84      8.1
groute      slew, capacitance and wire repair       15      1.1
eco         hold repair                            315     20.1
total                                           39,736  6,600.3
==========  ==================================  ======  =========

The top now adds 8,716 cells to its synthesized netlist, against 33,213 in
r09, and the placed total comes to 39,736 + 8 x 30,421 = 283,104. The rest
is the logic itself: eight lanes of 28,114 synthesized cells already make
224,912, above the requirements' total of about 210,000, so the placed-cell
target stays open. The port buffers rose from 15 to 84, since inputs that
the noise cures had buffered now meet logic directly and the sign-off rule
wants a buffer at each port that switches.
