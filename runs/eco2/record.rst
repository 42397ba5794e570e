Release 1.2: the link-mask ECO (runs r5 to r9)
==============================================

Release 1.2 adds LINK_MASK and LINK_DRAINED to release 1.1's routed top as a functional ECO. The logic is that of the patched RTL (eco/eco2/rtl.patch), which make eco2-synth synthesizes with the project's own script (37,786 cells) as files.synth of signoff/fts_top_eco2.toml. Two scripted stages build it in cells on build/fts_top_eco1/final.odb: eco/link_mask_eco.tcl adds, places, stitches and routes the new logic, and eco/link_mask_fix.tcl takes the first stage's routed database, applies its swaps and mends what is left. The flow's finish stage then fills and writes the views.

Run r5 built fts_slice, release 1.0's top and release 1.1's ECO from an empty build folder at commit 4a70029 (make fts_slice-final, make fts_top-final, make eco1-release). Runs r6 to r9 ran the ECO stages of later commits on that same build. None of them is a clean make signoff of one commit.

Attempt 4 (runs r8 and r9) is the first to reach sign-off. Its first stage routes the changed nets and the nets beside the new cells to no violation of the ECO's own, and the fix stage takes setup to +25.3 ps (hold +4.4 ps) in the stage's analysis. Sign-off of run r9's layout (every check passed but record in a first run, and SIGNOFF PASS in a second with --record; setup +24.6 ps at SS, hold +5.078 ps at FF, port skew 39.57 ps, clock slew 57.565 ps, frozen 4 of 4). Attempts 1 and 2 (runs r5 and r6) routed the whole top again and missed setup; attempt 3 (run r7) met its goals at global route, but its detailed route did not converge.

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

The picture runs/eco2/fts_top_eco2_r9.png (eco/picture_eco2.tcl on run r9's final database) shows the same cells with their nets routed.

Routing and timing, attempt by attempt
--------------------------------------

=======  ===  ============================  ====================  ==========================================  ==========================================================================================================================
Attempt  Run  Global route                  Routed, before swaps  Routed, after swaps                         Cause of the miss
=======  ===  ============================  ====================  ==========================================  ==========================================================================================================================
1        r5   +26.1 ps setup, +4.2 ps hold  -244.4 ps             -85.5 ps                                    a long branch on an existing INVx1 in the decode, mask flops far from the allocator on x1 nets, and every net routed again
2        r6   +30.8 ps setup, +4.2 ps hold  -107.8 ps             -22.1 ps, hold +4.4 ps                      three count-patch gates on each link buffer's lane_valid flop (177 ps), and every net routed again
3        r7   +33.7 ps setup, +4.2 ps hold  not routed            -                                           detailed route not converged (119 violations after nine passes), then DRT-1231
4        r8   as r7                         not routed            -                                           detailed route stopped by hand at 28 standing violations after 16 passes
4        r9   as r7                         +2.1 ps               +13.7 ps; fix stage +25.3 ps, hold +4.4 ps  none: met in the stage's analysis and at sign-off (+24.6 ps, +5.078 ps)
=======  ===  ============================  ====================  ==========================================  ==========================================================================================================================

The global-route column is the worst path through the change. The setup figures are the worst at SS and the hold figures the worst at FF in the stage's own analysis, with release 1.1's extraction for the nets that the stage leaves alone. Release 1.1 itself gives +26.1 ps and +4.2 ps there (sign-off: +26.1 ps and +5.0 ps).

Attempt 1 (run r5, commit 1e24ba5) placed each new gate at the mean of its neighbours. The decode tapped haddr[4] at an existing INVx1, which then drove 18.7 fF at a slew of 209 ps, and the mask flops stood in the north band, 100 um from the allocator's free signals, on x1 nets (runs/eco2/routed_paths_r5.txt). The global route's estimate also read the changed nets with their old extraction, so it looked far better than the routed result.

Attempt 2 (run r6, commit 52c8be5) placed the cells in the groups above, with strong taps, and read the changed nets with the global route's estimate (eco/spef_without.py removes them from release 1.1's SPEF). Its global route gave +30.8 ps through the change, but the routed database gave -107.8 ps. The worst path started at g_link[0].u_buffer.lane_valid, an SDFHx1 whose output the count patch read directly from three gates about 20 um away: it drove 22.6 fF at 293 ps slew, 177 ps of delay. Eleven swaps left -22.1 ps (runs/eco2/routed_paths_r6.txt), so the stage stopped before finish.

Two faults of the stage itself came to light after attempt 2. First, the database that the incremental global route leaves carries route guides on every net, 44,890 of them beyond the changed ones, and the detailed router routes again every net that has guides. Attempts 1 and 2 therefore routed the whole top again, which is why their detailed routes took 70 and 90 minutes and why their routed timing moved away from release 1.1's on paths that the change did not touch. Second, the stage wrote its routed database after extraction, which drops the router's patches: a first fix stage on attempt 2's database met over 400,000 violations in its first pass and was stopped.

Attempt 3 (run r7, commit 19761a4) moves new inputs off small drivers to a buffer of their own (nine: the five lane_valid flops more than 15 um from their count patch and four AHB-Lite index flops), clears the guides of every net but the 391 changed and new ones before the detailed route, and writes the routed database ahead of extraction. On the global route the worst path through the change had +33.7 ps, the worst hold path was release 1.1's own (+4.2 ps), and the 12 delay buffers kept the changed registers at +10.4 ps of hold. The detailed route then routed only the changed and new nets, and its passes ended with 2,146, 259, 183, 150, 140, 124, 124, 120 and 119 violations, about 20 to 40 minutes each at twelve threads. In the tenth pass the router stopped with `[ERROR DRT-1231] Pin u_ahb.cfg_max0\[9\]$_SDFF_PN0_/SE does not have access point`. That pin is on a scan-enable leaf net to which the stage added the SE pin of a new flop, so its wires had been removed for the router. The router wrote no violation report, so where the last 119 violations stand has not been read.

Attempt 4 (runs r8 and r9, commits 9afe317, e6ff5f8, 58ed944 and 85e4672) starts from the cause of run r7's stall. The router's own check (drt::check_drc) on run r7's global-route database found 833 violations, against 782 on release 1.1's final database: 57 new ones, all on M2 at the new cells, most of them shorts between the new cells' shapes and wires of other nets that pass over the sites where fill stood. Those nets had no route guides, and the detailed router does not move such a net, so it could not mend them. With the wires of every net within 0.3 um (0.15 um across the rows) of a new cell removed, the same check found none beyond release 1.1's 782. The stage therefore removes the wires of those nets (768) and of the signal nets of the 369 cells beside the new cells (131 more), keeps their route guides, and routes 1,290 nets. Run r8 (commit 9afe317) routed with 7,915, 380, 174, 39, 30, 30 and then 28 violations from its seventh pass to its sixteenth, when it was stopped by hand. The 28 were spacing violations (26 on M2, 2 on M1) between the clock trunk's wires, which carry non-default rules (CTS_NDR_0 to CTS_NDR_2), and the rails or wires beside them, at 17 places across the die, most far from any new cell. Run r9 (commit e6ff5f8) keeps the trunk's 17 nets out of the rip-up and the new cells off their windows (519 candidate site runs passed over; the cells' places came out as before), stops the detailed route after its ninth pass (passes 0 to 8), and judges each violation left: the ECO's own when one of its sources is a routed net, a new cell or an unnamed shape, or when it lies in a new cell's window. Run r9 ended with the same 28, none of them the ECO's (runs/eco2/route_standing_r9.txt); their sources are nets and rails that the stage did not route. They are left to sign-off's design rule check, which release 1.1 passed with these wires (run r4), and whose result on run r9 is given below.

Run r9's routed database gave +2.1 ps of setup, +13.7 ps after the first stage's nine SLVT swaps on the read lanes and the allocator, and hold +4.4 ps. The worst path then ran from u_xbar.g_source[0].u_buffer.g_entry[1].next[2] along the scan path into g_scan[4]'s lockup latch, which the change does not touch; but the net between two of its wire buffers (wire18321 to wire18320) was among those beside the new cells, and its new route was 7.3 fF heavier (19.3 to 26.6 fF), which cost 16 ps (release 1.1: +31.5 ps on that path). The fix stage (commit 58ed944) now swaps cells on paths through any net that the first stage routed, the launching register included: the start flop at SL took the path to +31.4 ps and the stage's worst setup to +25.3 ps, with hold unchanged at +4.4 ps.

The first sign-off run on that layout failed electrical only: four mask-flop gates (eco2_mask_next_0 to _3, pin B1) saw 338 ps of slew against a limit of 320 ps at SS, at the far end of hold_mask, which an INVx3 drives over about 200 um (42 fF, 39.7 of it wire). The stage had not checked slew. The fix stage (commit 85e4672) now reads Liberty's slew limits on every net that the ECO routed and takes such a driver to SLVT, which keeps its footprint and wires (299 ps), and fails on any limit still broken. That run was stopped after its electrical result, and sign-off ran again on the layout finished from the new fix stage.

Router
------

Run r9, first stage (runs/eco2/router_r9.txt has the passes with their times)::

  beside the new cells: 768 nets with wires in their windows (12 clock nets), 131 more nets of 369 cells beside them in their rows; wires removed from 899 nets
  route guides cleared on 43991 nets, kept on 1290
  [INFO DRT-0157] Number of guides:     25869
  [INFO DRT-0199]   Number of violations = 7915.
  [INFO DRT-0199]   Number of violations = 380.
  [INFO DRT-0199]   Number of violations = 174.
  [INFO DRT-0199]   Number of violations = 39.
  [INFO DRT-0199]   Number of violations = 30.
  [INFO DRT-0199]   Number of violations = 30.
  [INFO DRT-0199]   Number of violations = 28.
  [INFO DRT-0199]   Number of violations = 28.
  [INFO DRT-0199]   Number of violations = 28.
  detailed route: 0 violations of the ECO, 28 on nets and cells that it left alone (eco2_route_standing.txt)

The two first passes took 30 and 26 minutes at twelve threads, as a whole route's do, since they visit the whole die; the others took 3 minutes or less, and each stubborn-tiles pass about 12 (peak memory 38.8 GB). The whole detailed route took 85 minutes.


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

Judgement of router violations, tested
--------------------------------------

The stage's judgement of the violations that the detailed router leaves (own or standing) ran only on run r9's real report, where it found none of its own. tests/eco_judgement/run.tcl cuts that judgement and the procedures that it calls out of eco/link_mask_eco.tcl as they stand, and runs them in tclsh on eleven made-up reports in the router's form, with stand-ins for the database objects: two must pass and nine must fail (a violation on a routed net, on a net whose name holds escaped brackets, on a new cell, inside a new cell's window, with a source that is no net or cell, two of the ECO's own, an unread line, and a report that lists fewer violations than the router counted). tests/eco_judgement/mutants.sh runs that test on four altered copies of the script (the window test taken out, the routed-net test taken out, one own violation allowed, the judgement's first comment changed) and fails unless the test fails on each. Both run by hand, outside make and CI like the stage's script. Their output at the commit that adds them, and that of mutants.sh with one alteration that matches nothing, is in runs/eco2/judgement_test.txt: all eleven reports gave their expected outcome, the test failed on each altered copy, and the altered mutants.sh failed. The test does not run the router, so it does not show that the router's report on another layout keeps this form.

Frozen figures
--------------

Sign-off's frozen check (keep placement, pins, pin_order and outline, from build/fts_top_eco1/final.odb) passed 4 of 4 on run r9's layout, with no except entry: cells_added 244, cells_moved 0, cells_removed 0, cells_resized 2 (the SLVT swaps of u_xbar.g_source[0].u_buffer.g_entry[1].next[2] and place11987; the other swaps were of new cells), nets_rerouted 1,213 (runs/eco2/fts_top_eco2_signoff_r9.txt). The fill that the new cells replaced (275 fill cells in the first stage's count) is not counted as removed by the check; the finish stage placed 404 fill cells in the gaps beside the new cells.

Sign-off
--------

`signoff run signoff/fts_top_eco2.toml` on run r9's layout passed every check but record: 31 passed, antenna and rebuilt not applicable, and record failed because runs/signoff.csv had no row for fts_top_eco2, which only a run with --record writes (runs/eco2/fts_top_eco2_signoff_r9.txt). Its goals passed 8 of 8: setup +24.6 ps at SS, hold +5.078 ps at FF, port skew 39.57 ps, clock slew 57.565 ps, and 7.0 commands per cycle with one link masked. The design rule deck ran on 265 of the die's 1,323 windows, as sign-off draws them; whether those include the 28 places that the router left is not known. Sign-off's routing check notes that it holds nets with a non-default rule to the LEF's spacing, not to that rule's, and it passed. A second run with --record on the same layout wrote release 1.2's figures to runs/signoff.csv and gave SIGNOFF PASS fts_top_eco2: 31 passed; not applicable: antenna, rebuilt, record, with the same figures (runs/eco2/fts_top_eco2_signoff_r9_record.txt). It is a sign-off of an incremental build, not of the clean make signoff that the release calls for.

The project's checks on the same layout (runs/eco2/project_checks_r9.txt): xcheck, mbist-sim (a clean run and twelve planted faults), scan-sim, check-top-chains (the top's own segments 940 to 944 flops, within the 3% of the plan; the full chains 4,180 to 4,189, 0.21%), the hand-off views of both levels from build/release_eco2, pin order and chain files passed. make flat-timing on that run's exports gave setup +25.3 ps at SS and hold +5.1 ps at FF in every mode, the worst hold path inside the top, so every path across a slice boundary has at least +5.1 ps; make targets passed, with the slices' clock pins 237.4 to 244.0 ps at SS (spread 6.6 ps, mean 240.9 ps), the chains within 3% at both levels and SLVT 5.9% of the top's cells (runs/eco2/flat_targets_r9.txt).

Before and after
----------------

Release 1.1 from its sign-off and targets (run r4); release 1.2 from sign-off, make flat-timing and make targets on run r9's layout.

=================================  ==============================  =======================================
Figure                             Release 1.1 (run r4)            Release 1.2 (run r9)
=================================  ==============================  =======================================
setup at SS                        +26.1 ps                        +24.6 ps
hold at FF                         +5.0 ps                         +5.1 ps (5.078)
flat setup and hold                +26.1 ps, +5.0 ps               +25.3 ps, +5.1 ps (inside the top)
port skew                          38.96 ps                        39.57 ps
clock slew                         57.565 ps                       57.565 ps
slice clock pins                   spread 7.0 ps, mean 240.9 ps    spread 6.6 ps, mean 240.9 ps
chain lengths                      4,180 to 4,188                  4,180 to 4,189 (0.21%); own segments 940 to 944
cells (top, placed)                43,720                          43,964 (244 added)
utilization                        71.6%                           71.6% (71.58)
=================================  ==============================  =======================================

Not run
-------

The clean `make signoff` of the release commit, which rebuilds both levels and both ECOs from an empty build folder (about six hours at twelve threads), and `signoff run signoff/fts_top_eco2.toml --release` have not run; runs r5 to r9 were built stage by stage on one build folder, and run r9's stages came from commits 9afe317 to 85e4672. The first stage's judgement of the router's violations (the ECO's own against those standing) has not been seen to fail on a bad input, since that takes a detailed route. The fix stage's slew check was seen to fail: make eco2-slew-check runs the fix stage with the driver's swap left out, and it stopped at 4 pins over their limit (runs/eco2/slew_check_r9.txt; the fault hook was added after run r9, so the fix stage of the release commit differs from run r9's by it). Sign-off's results above, SIGNOFF PASS with --record among them, are of an incremental build, not of a clean one.

A diagnostic detailed route of run r7's global-route database in an OpenROAD run of its own, with the wires of every net at u_ahb.cfg_max0[9] removed as well (not part of make), ended its passes with 2234, 275, 198, 145, 130, 131, 127, 127, 127, 127, 117, 116, 116, 112, 118, 112, 112, 523, 480, 479, 485, 479, 479, 274, 274, 949, 917, 917 violations and was stopped, so it did not converge either; attempt 4 found the cause above.
