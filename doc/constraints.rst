Constraints
===========

Both levels are timed on fabric_clk at 1,111 ps in functional, at-speed capture and MBIST mode, and on scan_clk at 10,000 ps in shift mode. scan_clk is created on the fabric_clk port, because the tester shifts through the same clock pin. The top adds tck at 20,000 ps, which is asynchronous to both. Every SDC is written in ps and fF, the units of the ASAP7 Liberty files, which are read ahead of the macro views.

Modes and files
---------------

Each level has one SDC per mode, which creates the mode's clock, sets its case analysis and sources the pieces that the modes share. The table gives the values that each mode holds by case analysis.

=======  =========  =======  ==========================  ==========================================
Mode     test_mode  scan_en  Clocks                      Files
=======  =========  =======  ==========================  ==========================================
func     0          0        fabric_clk, tck (top)       func.sdc
shift    1          free     scan_clk, tck (top)         shift.sdc
capture  1          0        fabric_clk, tck (top)       capture.sdc
mbist    0          0        fabric_clk, tck (top)       mbist.sdc
=======  =========  =======  ==========================  ==========================================

=======================  ==========================================================================
File                     Contents
=======================  ==========================================================================
fts_slice/common.sdc     uncertainty, derates, drive and load, the port lists by interface
fts_slice/ports.sdc      port budgets of func, capture and mbist
fts_top/common.sdc       tck, uncertainty, derates, drive and load, the port lists by interface
fts_top/fabric.sdc       port budgets of func, capture and mbist on fabric_clk
fts_top/jtag.sdc         TAP port budgets on tck
fts_top/crossings.sdc    bounds on both resets and on the paths between tck and the fabric clock
flow.sdc (each level)    the physical flow's constraints (see `Flow`_)
fts_slice/abstract.sdc   the constraints under which the slice's timing views are written
=======================  ==========================================================================

In shift mode scan_en is left free at both levels. It takes the 40% input budget of every port in shift, 4,000 ps of the 10,000 ps scan_clk, so its tree to every scan enable pin is timed in shift. The functional paths that shift then times as well, at 10,000 ps, are timed at 1,111 ps in func.

In shift mode the top also holds fabric_rst_n at 1. The tester keeps the fabric reset released while the chains shift, and the gates that pull ready, valid and hreadyout low with the reset would otherwise be held to the 1 ns reset bound less their 4 ns output budget.

Margins and derates
-------------------

Every clock has 35 ps of setup and 8 ps of hold uncertainty. Cell and net delays are derated by 5% early and late. The register files (fakeregfile_128x64 and fakeregfile_32x46) have a typical view only, so their delays take 10%, and so do their setup and hold checks through -cell_check. A macro pin's 50 ps of setup and hold therefore count as 55 ps at every corner. At the top these derates apply only when the register files are loaded, which is the case in flat timing of both levels. The slice's own views are written for each corner and take the top's 5%.

Every input is driven by BUFx2_ASAP7_75t_R, the clock ports included, and every output drives 5 fF. Port delays are set through at_mean_arrival, after the clocks, the case analysis, the drive and the load, so that after the clock tree they count from the mean clock arrival of the registers.

Top ports
---------

The minimum delays are 0 ps throughout.

===============  ================================================  =================  ========
Interface        Ports                                             Clock              Budget
===============  ================================================  =================  ========
enqueue report   enqN_valid, enqN_voq, enqN_bytes, enqN_ready      fabric_clk         400 ps
credit grant     crdN_valid, crdN_voq, crdN_cells, crdN_ready      fabric_clk         600 ps
burst command    cmdN_ready, cmdN_valid, cmdN_data                 fabric_clk         450 ps
AHB-Lite         every h* port                                     fabric_clk         500 ps
scan             scan_in, scan_en, test_mode                       fabric_clk         445 ps
scan             scan_out                                          fabric_clk (fall)  445 ps
JTAG             tms, tdi, tdo                                     tck                8,000 ps
shift mode       every port but JTAG (scan_out on the fall)        scan_clk           4,000 ps
===============  ================================================  =================  ========

tdo leaves a flop on the falling edge of tck and is taken on the next rising edge, so its 8,000 ps budget against the rising edge leaves 1,965 ps after the falling edge for the flop and the wire to the north edge.

Every top chain ends in the lockup latch of its last slice, which opens on the falling edge. scan_out is therefore valid from one falling edge to the next and is budgeted against the falling edge. Against the rising edge, an at-speed mode would leave about 75 ps after the uncertainty for the latch and the wire from the last slice to the north edge, which the floorplan cannot give.

Slice ports
-----------

Every slice port is registered inside the slice, and the top drives and takes them from its own flops across the spine, up to 200 um away. A path across the boundary has the period less the setup uncertainty, 1,076 ps, for both shares. The shares below are from the SS Liberty with the 5% derate and the platform's layer resistance and capacitance. Each level also keeps 55 ps, 5% of the period, for its port registers' distance from its mean clock arrival.

==========================================  ==============  ==============
Share                                       Slice input     Slice output
==========================================  ==============  ==============
top flop clock to output                    80 ps
200 um of repeated wire                     140 to 280 ps   140 to 280 ps
top flop setup                                              30 ps
top register skew                           55 ps           55 ps
top share                                   275 to 415 ps   225 to 365 ps
slice input buffer, local wire and setup    80 ps
slice clock to output and output buffer                     120 ps
slice register skew                         55 ps           55 ps
slice share                                 135 ps          175 ps
==========================================  ==============  ==============

The wire takes 140 ps on M6 and M7 with BUFx6f every 67 um, and 280 ps on M5 with BUFx4 every 50 um, the worst case. Both directions need at most 550 ps of the 1,076. The slice's input and output delays are set at 600 ps, which leaves the top 185 to 325 ps of spare on inputs and 235 to 375 ps on outputs, and the slice 341 ps on inputs and 301 ps on outputs. The top gets the larger nominal share because its wires are the less certain part and cross the crowded spine.

The scan hops between segments are timed at speed too, because the library's check on a scan flop's scan input does not depend on scan_en. A lockup latch opens on the falling edge and the next segment samples on the rising edge, so a hop has half a period less the uncertainty, 520 ps. The latch's side (clock to output, buffer and skew) needs about 150 ps, the spine between neighbouring slices up to 140 ps, and the next slice's input 135 ps. scan_in is therefore budgeted at 350 ps against the falling edge, and scan_out at 300 ps against the rising edge, which leaves each side 25 to 70 ps. In shift mode every slice port takes 40% of the 10 ns period, with scan_in again counted from the falling edge.

================  ====================  ==============  ==========
Ports             Modes                 Budget          Clock edge
================  ====================  ==============  ==========
scan_in           func, capture, mbist  350 ps          falling
scan_out          func, capture, mbist  300 ps          rising
every other port  func, capture, mbist  600 ps          rising
every port        shift                 40%, 4,000 ps   as above
================  ====================  ==============  ==========

These budgets are the slice's [[timing.port]] entries in signoff/fts_slice.toml, with BUFx2_ASAP7_75t_R as driver and 5 fF of load on every port.

Exceptions
----------

No multicycle path, no clock group and no disabled arc is used, and no path is cut but those in the table.

====================================================  ===========  =======================================================================================
Exception                                             Where        Reason
====================================================  ===========  =======================================================================================
test_mode held                                        both levels  it defines the mode
scan_en held at 0 in func, capture and mbist          both levels  it defines the mode
test_mode held at 0                                   flow.sdc     it is constant in every mode, so it only selects which reset the flow repairs
scan_en setup not checked                             flow.sdc     scan_en switches only in shift, at 10,000 ps, and its hold check is kept so that repair sees the shift paths
fabric_rst_n held at 1                                top, shift   the tester keeps the fabric reset released while the chains shift
1,000 ps from fabric_rst_n, no hold check             top          asynchronous assertion and synchronized release
1,000 ps from trst_n, no hold check                   top          the TAP is cleared asynchronously
1,000 ps from tck to the fabric clock, no hold check  top          START crosses as a level through a two-flop synchronizer
1,000 ps from the fabric clock to tck, no hold check  top          done crosses through a two-flop synchronizer and the fail bits are held while it is set
====================================================  ===========  =======================================================================================

All bounds use -ignore_clock_latency. The fabric reset's bound covers the clears of the reset synchronizers in both domains, the reset pipeline behind the test-mode bypass in capture mode, and the gates that pull enqN_ready, crdN_ready, cmdN_valid, hreadyout and hresp low as the reset asserts, both from the pin and through the clear of the reset synchronizer. On those combinational paths the port's output budget is taken from the 1,000 ps, which leaves 600 ps for enqN_ready, 400 ps for crdN_ready, 550 ps for cmdN_valid and 500 ps for hreadyout and hresp. fabric_rst_n and trst_n have no input delay, so check_setup lists them as inputs without one, and they are timed by their bounds alone.

Flow
----

flow.sdc holds the functional constraints of its level with test_mode at 0 and no case analysis on scan_en, and cuts the setup checks from scan_en (see `Exceptions`_). Placement, the clock tree and repair therefore also see the shift paths, shift hold included. The flow reads it by the path in FLOW_SDC. ORFS copies the file into its results before reading it, so flow.sdc sources nothing from the project and repeats the lines of the mode files. The first create_clock gives the 1,111 ps that ORFS takes as the synthesis period.

Before the clock tree, at_mean_arrival gives the plain -clock, and the port delays count from the ideal clock edge. After the tree the flow sets ::clock_tree_built to 1 and sources flow.sdc again, ahead of timing repair. The port delays then count from the register nearest the mean clock arrival at every corner, as at sign-off.

The top's route stage repairs hold on the global routes with the minimum delay of the fabric's data inputs (enqueue, credit, cmdN_ready, AHB-Lite and scan_in) set 25 ps below the budget's 0 ps. The global routes read the long wires from those inputs' buffers to their registers as much as 15 ps slower at FF than the extraction after detailed routing, which would hide a hold miss. The stage's own hold figures count that margin, and later stages read flow.sdc as written.

abstract.sdc is read when the slice's timing views are written, one corner a session. Once ::clock_tree_built is 1 it propagates the clock, so that the views carry the slice's clock tree. It sets no driving cell, because the timing model would add the clock port's driving cell into every arc, and no derate or uncertainty, since the top applies its own to the view's arcs. Each view gives every data input a max_transition of 100 ps. The slice is timed behind a BUFx2 on each input, and the model's setup and hold constraints do not depend on the input's slew, so the limit makes the top's repair buffer any net that would reach a slice input with a slower edge, and the top's sign-off judges it.
