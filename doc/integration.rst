Integration
===========

fts_top is delivered as a hard block with its LEF abstract, timing views and GDS, and the fabric ingress processor places one in each of its two ingress cores. Its signal pins are on M5 at the north and south edges, its supply pins are M9 straps over the whole block, and it routes no signal above M7. The figures below are those of release 1.3, the layout of run r13, unless a table names another source. Run r13 is one make signoff on a clean clone of commit d02d9ee, which built both levels from the sources, ran the clock and setup swaps of the ECO on the routed top and signed off the slice and the swapped top. The swaps change the threshold-voltage flavour of eleven cells of the top (seven clock buffers and four cells on data paths) and no wire, place or pin. Figures credited to make doc-figures come from static timing of run r13's released layouts and parasitics in OpenROAD with the project's func-mode constraints at SS and FF.

Outline
-------

=======================  ===========================================  =====================
Item                     Value                                        Source
=======================  ===========================================  =====================
die                      482.112 x 260.28 um, 125,484 um2             run r13
core                     481.032 x 259.2 um, 0.54 um in from the die  run r13
aspect ratio             1.85                                         run r13, make targets
slice                    111.024 x 92.88 um, eight instances          run r13
channels between slices  10.8 um                                      run r13, make targets
spine between the rows   54.0 um                                      run r13, make targets
south band               9.18 um from the die edge to the south row   run r13
north band               11.34 um from the north row to the die edge  run r13
utilization              71.6% of the core, macros included           run r13, make targets
=======================  ===========================================  =====================

Column j holds slice 2j in the north row, placed without rotation, and slice 2j + 1 in the south row, mirrored top to bottom, so that the pins of both rows face the spine.

========  ======  =====  ===============  ===========
Instance  Column  Row    Origin (um)      Orientation
========  ======  =====  ===============  ===========
u_slice0  0       north  2.592, 156.06    N
u_slice1  0       south  2.592, 9.18      FS
u_slice2  1       north  124.416, 156.06  N
u_slice3  1       south  124.416, 9.18    FS
u_slice4  2       north  246.24, 156.06   N
u_slice5  2       south  246.24, 9.18     FS
u_slice6  3       north  368.064, 156.06  N
u_slice7  3       south  368.064, 9.18    FS
========  ======  =====  ===============  ===========

Pins
----

All 730 signal pins are on M5, each 0.024 um wide and 0.384 um deep, on the north and south edges. The east and west edges carry no pin. Positions are the pin centres along the edge from the west (make doc-figures on run r13). The AHB-Lite address pins stand next to the middle of the north edge.

=====  ====  ==============================================================  ================
Edge   Pins  Contents                                                        From and to (um)
=====  ====  ==============================================================  ================
north  137   AHB-Lite, fabric_clk, JTAG, scan                                2.028 to 480.108
south  593   enqueue, credit and command ports in four groups, fabric_rst_n  2.604 to 479.052
=====  ====  ==============================================================  ================

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - North edge, west to east
     - Pins
     - From and to (um)
   * - hwdata
     - 32
     - 2.028 to 112.524
   * - hprot, hburst, hsize, hwrite, htrans
     - 13
     - 116.124 to 158.892
   * - haddr
     - 32
     - 162.444 to 269.772
   * - fabric_clk, within the haddr pins at the middle of the edge
     - 1
     - 241.068
   * - hsel, hready, hreadyout, hrdata, hresp
     - 36
     - 273.324 to 398.124
   * - tck, tms, tdi, tdo, trst_n
     - 5
     - 401.676 to 415.932
   * - scan_in, scan_out, scan_en, test_mode
     - 18
     - 419.484 to 480.108

================  ======  ====  ==================
South edge group  Column  Pins  From and to (um)
================  ======  ====  ==================
group 0           0       148   2.604 to 113.580
group 1           1       148   124.428 to 235.404
fabric_rst_n      none    1     241.068
group 2           2       148   246.252 to 357.228
group 3           3       148   368.076 to 479.052
================  ======  ====  ==================

Each group lies above its column of slices, and fabric_rst_n enters in the channel between columns 1 and 2, at the middle of the edge, because it gates every ready and valid of that edge as it asserts.

South-edge pin order
~~~~~~~~~~~~~~~~~~~~

The order of the south edge is checked by the pin-order script, scripts/pin_order.py, against the interface groups: group j above column j holds cmd(2j), enq(j), cmd(2j+1) and crd(j), west to east. Each port keeps its valid, ready and data pins together. The same script checks the slice's edge: every signal pin of fts_slice stands on its south edge in the group order of the slice's floorplan settings (fabric_clk, rst_n, slice_id, clear_done, enq, crd, sw, dsc0, dsc1, acc, cfg, bist, scan_in, scan_out, scan_en, test_mode, west to east), each bus in one run with its bits ascending. Both levels pass it on the layouts of run r13. It was seen to fail on the slice's final DEF with fabric_clk and test_mode swapped and with two bits of sw_rdata swapped (layout of run r2).

Clocks
------

fabric_clk enters at the middle of the north edge and drives one tree, which feeds the top's registers and the clock pins of the eight slices. Each slice has its own tree behind its clock pin. tck enters on the north edge at 401.676 um and drives a separate tree for the TAP. Both are driven in the constraints by BUFx2_ASAP7_75t_R.

==============================================  ========================  =====================
Figure                                          Value                     Source
==============================================  ========================  =====================
insertion delay of the top, SS                  353.1 to 461.6 ps         run r13, make targets
mean port register arrival, SS / TT / FF        398.0 / 305.5 / 254.1 ps  run r13, clocks check
port registers about their mean arrival, SS     within 33.5 ps (1,920)    run r13, clocks check
setup skew counting the slices' clock pins, SS  220.5 ps                  run r13, make targets
clock slew at the top's registers, TT           48.0 ps (60 ps allowed)   run r13, clocks check
insertion delay inside the slice, SS            170.9 to 218.8 ps         run r13, make targets
mean register arrival inside the slice, SS      191.2 ps                  run r13, clocks check
tck mean port register arrival, SS / TT / FF    150.6 / 116.6 / 98.3 ps   run r13, clocks check
==============================================  ========================  =====================

The arrival at each slice's clock pin through the top's tree differs by slice. The table gives it at SS with the 5% derate of the constraints, early as used at capture and late as used at launch (make doc-figures on run r13). A slice's registers see this arrival plus the slice's own insertion delay.

========  ===============  ==========  =========
Slice     Place            Early (ps)  Late (ps)
========  ===============  ==========  =========
u_slice0  column 0, north  224.5       258.8
u_slice1  column 0, south  224.5       258.9
u_slice2  column 1, north  229.9       265.0
u_slice3  column 1, south  229.9       265.1
u_slice4  column 2, north  225.7       259.1
u_slice5  column 2, south  225.7       259.1
u_slice6  column 3, north  228.3       261.8
u_slice7  column 3, south  228.4       261.9
========  ===============  ==========  =========

The late arrivals at the slices' pins spread over 6.3 ps (make doc-figures on run r13). The clock swaps of the ECO change the threshold-voltage flavour of seven buffers on the slices' clock paths. They aim the pins at 269 ps, the median arrival of the top's registers at SS (426.0 ps) less 157 ps inside the slice, and bring them to 258.8 to 265.1 ps. The setup swaps then move four cells on the worst setup paths to SLVT (clock and setup swaps of run r13). Paths between the top and the slices are timed with these arrivals, and every mode and corner met setup and hold at sign-off (run r13, slack check: setup +22.7 ps at SS, hold +6.2 ps at FF). Flat timing across both levels on the same layouts gave setup +21.8 ps at SS and hold +6.2 ps at FF in every mode, the worst hold path inside the top (make flat-timing in run r13). At FF the port registers stand within 28.3 ps of their mean, and at TT within 30.3 ps (run r13, clocks check).

Resets
------

============  ==============  =======================================================================================
Pin           Edge, position  Behaviour
============  ==============  =======================================================================================
fabric_rst_n  south, 241.068  asserts asynchronously, released through two flops on fabric_clk, then pipelined
trst_n        north, 415.932  resets the TAP asynchronously, no effect on the fabric side but to stop a running MBIST
============  ==============  =======================================================================================

enqN_ready, crdN_ready, cmdN_valid, hreadyout and hresp are gated by the raw reset and by the reset synchronizer's output, which asserts with it. They fall as fabric_rst_n asserts and stay low, however short the pulse, until the flops behind them have cleared and the logic has left reset. After the release, hreadyout rises within 8 fabric_clk cycles and the enqueue and credit ports become ready within 200 cycles, once every slice has cleared its state macros in 128 cycles (Interface, section Resets). A fabric reset pulse shorter than a clock period is a full fabric reset and holds each slice in reset for five cycles. The reset paths are bounded rather than timed to a clock (Constraints, section Exceptions). On run r13 the fabric reset meets its bound of 1,000 ps with 131.7 ps to spare at SS (to hresp), and trst_n meets recovery with 748.9 ps at SS (make doc-figures).

An AHB-Lite transfer whose data phase meets a fabric reset ends with ERROR after it and changes nothing, so software repeats a write that gets it, a LINK_MASK write for example.

At power-up the bus's hready at the block must be high at one rising edge at least while fabric_rst_n is low, so that the block knows that no data phase is open (Interface, section Resets). A bus with other slaves or a default slave does so in its own reset. With the block alone on the bus, hready is driven high while the bus is reset.

In scan test, test_mode bypasses the fabric reset synchronizer, so the chip's test controller must drive fabric_rst_n as the test description asks (Test, section Modes).

Links out of service
--------------------

Chip software takes a fabric link out of service, for retraining or maintenance of the link, through LINK_MASK and LINK_DRAINED (Interface, section Links out of service), with no fabric reset and no burst left behind. The link must still accept commands when it is masked.

To take link N out of service:

1. Set bit N of LINK_MASK, keeping the other bits as they are.
2. Poll LINK_DRAINED until bit N reads 1.
3. Only then stop the link.

To return link N to service:

1. Bring the link up, so that cmdN_ready is driven by its partner again.
2. Clear bit N of LINK_MASK.

At least one link must stay unmasked while software issues VOQ writes or disables, because with every link masked such an access stays busy until a link is unmasked (Interface, section Indirect VOQ access). The throughput with links masked is given in the specification, section Links out of service.

A link that stops accepting with commands in its buffer, because its partner failed, cannot be drained by the mask and still needs the fabric reset (Specification, section Links out of service). The fabric reset clears LINK_MASK, so software masks a link that is still out of service again before it sets CTRL.ENABLE.

Port budgets
------------

The budgets are those of the constraints chapter, section Top ports, counted from the mean clock arrival of the top's registers. The table gives the worst slack within each group, setup at SS and hold at FF (make doc-figures on run r13). Sign-off's slack check on run r13 found its worst setup path on a credit input, from crd3_valid to g_crd[3].u_port.room (+22.7 ps at SS, the table's worst credit input), and its worst hold path inside the block (+6.2 ps at FF).

.. list-table::
   :header-rows: 1
   :widths: 30 14 12 16 14 14

   * - Ports
     - Clock
     - Budget (ps)
     - Worst pin or register
     - Setup slack, SS (ps)
     - Hold slack, FF (ps)
   * - enqN_valid, enqN_voq, enqN_bytes
     - fabric_clk
     - 400
     - enqueue port registers
     - 281.0
     - 27.4
   * - enqN_ready
     - fabric_clk
     - 400
     - enq0_ready, enq1_ready
     - 160.9
     - 83.5
   * - crdN_valid, crdN_voq, crdN_cells
     - fabric_clk
     - 600
     - credit port registers
     - 22.7
     - 10.2
   * - crdN_ready
     - fabric_clk
     - 600
     - crd3_ready, crd2_ready
     - 101.3
     - 100.3
   * - cmdN_ready
     - fabric_clk
     - 450
     - link buffers
     - 63.0
     - 36.3
   * - cmdN_valid, cmdN_data
     - fabric_clk
     - 450
     - cmd0_valid, cmd2_data[40]
     - 107.9
     - 71.0
   * - AHB-Lite inputs
     - fabric_clk
     - 500
     - u_ahb registers
     - 30.8
     - 28.6
   * - hreadyout, hrdata, hresp
     - fabric_clk
     - 500
     - hrdata[25], hreadyout
     - 58.9
     - 99.9
   * - scan_in, scan_en, test_mode
     - fabric_clk
     - 445
     - first scan flops
     - 193.3
     - 14.8
   * - scan_out
     - fabric_clk, falling
     - 445
     - scan_out[3], scan_out[1]
     - 368.4
     - 91.3
   * - tms, tdi
     - tck
     - 8,000
     - TAP registers
     - 11,669.8
     - 54.9
   * - tdo
     - tck
     - 8,000
     - tdo
     - 1,681.5
     - 10,122.1
   * - fabric_rst_n to the gated ready, valid, hreadyout and hresp pins
     - bound
     - 1,000 less the pin's budget
     - hresp at SS, crd3_ready at FF
     - 131.7
     - not checked

Every budget is met. The slices' own port budgets are internal to the block and are met at the slice's sign-off (run r13).

Supplies and power
------------------

VDD and VSS are each one pin of 80 upright M9 straps, 2.0 um wide, running the full height of the die from 0.531 to 259.749 um. The straps stand in VSS and VDD pairs 1.0 um apart at a pitch of 6.0 um. The chip's bumps or its own grid connect to these straps.

The static drop was judged with the bump map of the [power] section of the top's sign-off configurations (signoff/fts_top.toml, and signoff/fts_top_eco1.toml for the swapped top), which scripts/bumps.py generates for a die of 482.112 x 260.28 um. Bumps stand on a 50 um checkerboard centred on the die, 10 across and 5 up, with VDD at the south-west corner, so 25 bumps carry each rail. Their centres lie at x = 16.056 + 50i um and y = 30.14 + 50j um. Each bump has a 16 um pad and feeds every M9 strap of its rail that passes under the pad. A chip whose bumps stand sparser or farther from the block than this map must judge the drop again.

====================================  =======================  =====  ====================
Figure                                Value                    Limit  Source
====================================  =======================  =====  ====================
static drop of the top, VDD / VSS     1.37% / 1.29%            2.0%   run r13, ir check
static drop of the slice, VDD / VSS   0.20% / 0.22%            0.4%   run r13, ir check
power of the top, bench workload, TT  308.4 mW                 none   run r13, power check
====================================  =======================  =====  ====================

The register files have a typical-only view, and sign-off takes each file's power from that view alone, about 4.97 mW an instance in the bench workload (run r13), which is above the specification's estimates of 1.1 mW and 0.5 mW. The drop and power figures rest on that view, so they are estimates and upper bounds (Specification, section Power).

Routing layers
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Layer
     - Use in the top
     - Signal wire in run r13 (routing check)
   * - M1, M2
     - rails of the top's rows, and signal routing from M2 up
     - M2 158.4 mm
   * - M3, M4
     - signal routing, and the clock tree from M4 up
     - M3 130.8 mm, M4 190.1 mm
   * - M5
     - signal routing, every pin, and 0.12 um supply straps at 5.4 um over the top's rows
     - 57.1 mm
   * - M6, M7
     - signal routing, the only layers that cross the slices
     - M6 85.8 mm, M7 62.5 mm
   * - M8
     - supply straps across, 2.0 um in pairs at 6.12 um, with via stacks down to the top's M5 straps and the slices' M5 supply pins
     - none
   * - M9
     - supply straps upright, 2.0 um in pairs at 6.0 um, which are the supply pins
     - none
   * - Pad
     - not used
     - none

Above M7 the top leaves only the gaps between its strap pairs, 1.12 um on M8 and 1.0 um on M9. A wire in such a gap would stand closer to a 2.0 um strap than the 1.0 um that the deck asks beside wide wires, so the chip has no signal track over the block on M8 or M9. The chip's own routing passes around the block, or over it on Pad alone.

Slice abstract
--------------

The slice is delivered to the top as a LEF abstract, three timing views and its GDS, all from run r13.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Contents
   * - LEF abstract
     - CLASS BLOCK, 111.024 x 92.88 um. 346 signal pins on M5 along the south edge, 0.024 x 0.384 um, from 2.016 to 109.008 um. VDD and VSS on M5 straps, 93 shapes each. Obstructions on M1 to M5 over 0.54 to 110.484 by 0 to 92.363 um, so M6 and above are free over the slice.
   * - timing views, SS, TT and FF
     - written one corner a session with the slice's clock tree propagated, so every arc carries the slice's insertion delay. No driving cell, derate or uncertainty, which the top applies itself. Every data input has a max_transition of 100 ps, and every output a max_capacitance of 28.8 fF, where the weakest of the slice's output buffers reaches a 100 ps edge at SS.
   * - GDS
     - the slice's layout, which the top's GDS references. The register files have no layout in the kit and stay empty.

The top reads the LEF and the SS view at synthesis and every view at sign-off. It places the eight copies fixed, joins its M8 straps by via stacks to the slice's M5 supply pins, and routes across the slices on M6 and M7. Because of these limits, the top's repair buffers any net that would reach a slice input with a slower edge, and any long wire that a slice output would drive. The top's sign-off compares the views with the LEF and found no difference (run r13), and its levels check requires the slice's own sign-off to pass on the same GDS and RTL (run r13).
