Release 1.2: the link-mask ECO (runs r5 to r7)
==============================================

Release 1.2 adds LINK_MASK and LINK_DRAINED to release 1.1's routed top as a functional ECO. The logic is that of the patched RTL (eco/eco2/rtl.patch), which make eco2-synth synthesizes with the project's own script (37,786 cells) as files.synth of signoff/fts_top_eco2.toml. Two scripted stages build it in cells on build/fts_top_eco1/final.odb: eco/link_mask_eco.tcl adds, places, stitches and routes the new logic, and eco/link_mask_fix.tcl takes the first stage's routed database, applies its swaps and mends what is left. The flow's finish stage then fills and writes the views.

Run r5 built fts_slice, release 1.0's top and release 1.1's ECO from an empty build folder at commit 4a70029 (make fts_slice-final, make fts_top-final, make eco1-release). Runs r6 and r7 ran the ECO stages of later commits on that same build. None of the three is a clean make signoff of one commit.

No attempt has yet reached sign-off, so release 1.2 is not signed off. Attempt 1 (run r5) and attempt 2 (run r6) routed with no violation and missed setup. Attempt 3 (run r7) met its goals on the incremental global route with margin (+33.7 ps of setup through the change, hold +4.2 ps), but its detailed route had not converged after nine passes (119 violations) and then stopped with DRT-1231, a pin without an access point, on a net that the change had touched. Its routed timing is therefore not known.

The change
----------

In run r7 the first stage adds 244 cells at global route: 203 cells of logic, among them the mask register (u_ahb.link_mask[7:0]) and its read flop (u_ahb.link_mask_read), SDFHx1 scan flops named as in the patched RTL's synthesis, 20 tap buffers and inverters, 9 buffers beside small drivers and 12 delay buffers for hold. It removes 225 fill cells where the new cells stand and moves no cell. It changes 379 nets, 232 of them new, before the hold buffers (391 nets in the end). The logic consists of:

* the address-phase decode of 0x2C and 0x30, and splices at the D pins of write_phase, response_ready and response_error, which make both offsets mapped and LINK_DRAINED read-only;
* the drained bits into read lane 0, and LINK_MASK ORed into hrdata[7:0] ahead of each output buffer;
* the mask at both root nets of each link's free signal (16 gates), and a masked link's room count replaced by count plus credit (88 gates).

Run r5's first stage added 208 cells, removed 252 fill cells and changed 357 nets (runs/eco2/eco2_report_r5.txt).

Finding the objects
-------------------

Every object is found by register name or by the function of its net. The free signal of each link (room count not zero, or a credit coming back) stands at two root nets per link, one of each polarity, found by evaluating each net below the room flops over the room and credit flops' outputs. A trace from the room flops that stops at those roots reached no register but the room flops. Synthesis forms each room count's next value from the request at the link's rank with the free signal folded in, so masking the roots alone left 22 of the 24 room bits different from the patched RTL's while masked, and the stage also gives a masked link's count its credit alone. The pin reset and the free signals lie behind repair and hold buffers in the routed netlist, so the searches go eight and six levels down and the evaluation forty.

Placement, drive and taps
-------------------------

New cells stand in groups on sites that only fill covers: the address decode beside the AHB-Lite registers that it feeds (write_phase, response_ready, response_error), each link's mask flop and its gates beside that link's free-signal root, and each link's drained bit and count patch beside its room flops. Gates spliced ahead of a pin stand beside that pin's cell. The nets between groups are driven by x2 to x4 cells. An input of the new logic takes a copy of its signal only where a buffer or inverter of x2 or more drives that copy within 15 um; otherwise the inputs of a group share a buffer or inverter of their own, placed beside the copy that feeds it when that copy stands more than 30 um away. Where a new input reads a flop or an x1 cell directly from more than 15 um, it moves to a buffer of its own beside that driver (run r7).

Scan and clock
--------------

Each new flop stands between two neighbouring flops of a top segment, ahead of the segment's lockup latch. The chains went from 4,180 to 4,188 flops to 4,180 to 4,189 (spread 0.22%). Chain 0 now has parity 1. The Test chapter, section Chains of release 1.2, gives the positions.

In run r7 every new flop's clock leaf was traced through 13 cells to fabric_clk with no clock gate. Each mask flop joined a leaf within 2.5 um, with 30 or 31 sinks and a slew of 41.5 to 43.5 ps at SS, and the read flop a leaf of 12 sinks 29.6 um away (28.4 ps).

The picture runs/eco2/fts_top_eco2_r7_grt.png (eco/picture_eco2.tcl on run r7's global-route database, 9_eco2_grt.odb) shows the new cells and the nets that they touch: the groups in the spine below u_slice2 and u_slice4 and in the north band, and the routed wires of the existing nets that they read. The new nets have no wires at that stage, so they are not drawn.

make eco2-gate-check puts a clock gate ahead of the chosen leaf and the stage stops at its check (runs/eco2/gate_check.txt).

Routing and timing, attempt by attempt
--------------------------------------

=======  ======  ==================================  ===========================  ==========================  =============================================
Attempt  Run     Global route (through the change)   Routed, before swaps         Routed, after swaps         Cause of the miss
=======  ======  ==================================  ===========================  ==========================  =============================================
1        r5      +26.1 ps setup, +4.2 ps hold        -244.4 ps                    -85.5 ps                    a long branch on an existing INVx1 in the decode, mask flops far from the allocator on x1 nets, and every net routed again
2        r6      +30.8 ps setup, +4.2 ps hold        -107.8 ps                    -22.1 ps, hold +4.4 ps      three count-patch gates on each link buffer's lane_valid flop (177 ps), and every net routed again
3        r7      +33.7 ps setup, +4.2 ps hold                            not routed                 -               detailed route not converged (119 violations after nine passes), then DRT-1231
=======  ======  ==================================  ===========================  ==========================  =============================================

The setup figures are the worst at SS and the hold figures the worst at FF in the stage's own analysis, with release 1.1's extraction for the nets that the stage leaves alone. Release 1.1 itself gives +26.1 ps and +4.2 ps there (sign-off: +26.1 ps and +5.0 ps).

Attempt 1 (run r5, commit 1e24ba5) placed each new gate at the mean of its neighbours. The decode tapped haddr[4] at an existing INVx1, which then drove 18.7 fF at a slew of 209 ps, and the mask flops stood in the north band, 100 um from the allocator's free signals, on x1 nets (runs/eco2/routed_paths_r5.txt). The global route's estimate also read the changed nets with their old extraction, so it looked far better than the routed result.

Attempt 2 (run r6, commit 52c8be5) placed the cells in the groups above, with strong taps, and read the changed nets with the global route's estimate (eco/spef_without.py removes them from release 1.1's SPEF). Its global route gave +30.8 ps through the change, but the routed database gave -107.8 ps. The worst path started at g_link[0].u_buffer.lane_valid, an SDFHx1 whose output the count patch read directly from three gates about 20 um away: it drove 22.6 fF at 293 ps slew, 177 ps of delay. Eleven swaps left -22.1 ps (runs/eco2/routed_paths_r6.txt), so the stage stopped before finish.

Two faults of the stage itself came to light after attempt 2. First, the database that the incremental global route leaves carries route guides on every net, 44,890 of them beyond the changed ones, and the detailed router routes again every net that has guides. Attempts 1 and 2 therefore routed the whole top again, which is why their detailed routes took 70 and 90 minutes and why their routed timing moved away from release 1.1's on paths that the change did not touch. Second, the stage wrote its routed database after extraction, which drops the router's patches: a first fix stage on attempt 2's database met over 400,000 violations in its first pass and was stopped.

Attempt 3 (run r7, commit 19761a4) moves new inputs off small drivers to a buffer of their own (nine: the five lane_valid flops more than 15 um from their count patch and four AHB-Lite index flops), clears the guides of every net but the 391 changed and new ones before the detailed route, and writes the routed database ahead of extraction. On the global route the worst path through the change had +33.7 ps, the worst hold path was release 1.1's own (+4.2 ps), and the 12 delay buffers kept the changed registers at +10.4 ps of hold. The detailed route then routed only the changed and new nets, and its passes ended with 2,146, 259, 183, 150, 140, 124, 124, 120 and 119 violations, about 20 to 40 minutes each at twelve threads. In the tenth pass the router stopped with `[ERROR DRT-1231] Pin u_ahb.cfg_max0\[9\]$_SDFF_PN0_/SE does not have access point`. That pin is on a scan-enable leaf net to which the stage added the SE pin of a new flop, so its wires had been removed for the router. The router wrote no violation report, so where the last 119 violations stand has not been read.

Router
------

Run r7, first stage (9_eco2.log)::

  route guides cleared on 44890 nets, kept on 391
  [INFO DRT-0157] Number of guides:     6621
  [INFO DRT-0184] Done with 2638 vertical wires in 17 frboxes and 2174 horizontal wires in 10 frboxes.
  [INFO DRT-0199]   Number of violations = 2146.
  [INFO DRT-0199]   Number of violations = 259.
  [INFO DRT-0199]   Number of violations = 183.
  [INFO DRT-0199]   Number of violations = 150.
  [INFO DRT-0199]   Number of violations = 140.
  [INFO DRT-0199]   Number of violations = 124.
  [INFO DRT-0199]   Number of violations = 124.
  [INFO DRT-0199]   Number of violations = 120.
  [INFO DRT-0199]   Number of violations = 119.
  [ERROR DRT-1231] Pin u_ahb.cfg_max0\[9\]$_SDFF_PN0_/SE does not have access point

A first fix stage on run r6's database (guides on every net) had read 499,952 guides and assigned 222,427 vertical wires, and reported 414,506 violations at 20% of its first pass before it was stopped. Run r6's own first stage routed clean after passes of 1,707 and about 1,350 violations and more; its log was overwritten by a mistaken restart of the stage, so only those lines, read during the run, are kept.

Frozen figures
--------------

Not measured: sign-off's frozen check needs the finished database, which no attempt has produced.

Before and after
----------------

Figures of release 1.1 from its sign-off (run r4) and of release 1.2 from the stage's own analysis in run r7. Nothing of release 1.2 has been measured by sign-off.

=================================  ==============================  =======================================
Figure                             Release 1.1 (run r4)            Release 1.2 (run r7)
=================================  ==============================  =======================================
setup at SS                        +26.1 ps                        +33.7 ps through the change at global route; routed not known
hold at FF                         +5.0 ps (stage analysis +4.2)   +4.2 ps at global route (release 1.1's path)
flat setup and hold                +26.1 ps, +5.0 ps               not measured
port skew                          38.96 ps                        not measured
clock slew                         57.565 ps                       not measured
slice clock pins                   spread 7.0 ps, mean 240.9 ps    unchanged by the stage, which does not touch the trunk; not measured
chain lengths                      4,180 to 4,188                  4,180 to 4,189 (0.22%)
cells (top, without taps and fill) 43,720                          244 added at global route; not counted after a finish
utilization                        71.6%                           not measured
=================================  ==============================  =======================================

Not run
-------

Because no attempt produced a routed database that meets the goals, these were not run on release 1.2: the fix stage's work on a routed database of run r7, the finish stage, `signoff run signoff/fts_top_eco2.toml`, the frozen figures, make targets, flat timing, scan-sim, mbist-sim, xcheck, the chain checks on the ECO's database, the hand-off views, the clean make signoff, --record and --release. Sign-off's equivalence check was run on a trial base only (6 of 6 items, before run r5).

A diagnostic detailed route of run r7's global-route database in a fresh session, with the wires of every net at u_ahb.cfg_max0[9] removed as well (not part of make), ended its passes with 2234, 275, 198, 145, 130, 131, 127, 127, 127, 127, 117, 116, 116, 112, 118, 112, 112, 523, 480, 479, 485, 479, 479, 274, 274, 949, 917, 917 violations and was still running when the session ended, so it did not converge either.

What the next attempt needs: the router must converge and finish on the changed nets. The violation report of the last passes has to be read first, with the picture of the new cells around u_ahb.cfg_max0[9], since the stage's cells stand on sites that only fill covered and may crowd the pins of their neighbours; DRT-1231 calls for removing the wires of the nets at that pin and routing again, as the detailed router's known behaviour on ECOs suggests.
