Release 1.2: the link-mask ECO, first routed attempt (run r5)
============================================================

Release 1.2 adds LINK_MASK and LINK_DRAINED to release 1.1's routed top as a functional ECO. The logic is that of the patched RTL (eco/eco2/rtl.patch), which make eco2-synth synthesizes with the project's own script (37,786 cells) as files.synth of signoff/fts_top_eco2.toml. The ECO stage, eco/link_mask_eco.tcl, builds that logic in cells on build/fts_top_eco1/final.odb.

Run r5 built fts_slice, release 1.0's top and release 1.1's ECO from an empty build folder at commit 4a70029 (make fts_slice-final, make fts_top-final, make eco1-release), then ran the ECO stage of commit 1e24ba5 (make fts_top-eco2). It is not a clean make signoff of one commit. Release 1.1's ECO in this run gave setup +26.1 ps at SS and hold +4.2 ps in its own setup step, as in run r4. The ECO stage routed with no violation but left setup at -85.5 ps at SS, so its finish stage and sign-off were not run, and release 1.2 is not signed off.

The change
----------

The stage adds 208 cells (runs/eco2/eco2_report_r5.txt, by the type each was created with; 22 of them and of release 1.1's cells were swapped to SLVT afterwards):

* the mask register (u_ahb.link_mask[7:0]) and its read flop (u_ahb.link_mask_read), SDFHx1 scan flops named as in the patched RTL's synthesis;
* the address-phase decode of 0x2C and 0x30, and splices at the D pins of write_phase, response_ready and response_error, which make both offsets mapped and LINK_DRAINED read-only;
* the drained bits into read lane 0, and LINK_MASK ORed into hrdata[7:0] ahead of each output buffer;
* the mask at both root nets of each link's free signal (16 gates), and a masked link's room count replaced by count plus credit (88 gates);
* 10 delay buffers for hold on the new paths from the AHB-Lite inputs, and 3 inverters where a tapped signal had no copy of the polarity needed.

It removed 252 fill cells where new cells stand, moved no cell and changed 357 nets, 208 of them new.

Finding the objects
-------------------

Every object is found by register name or by the function of its net. The free signal of each link (room count not zero, or a credit coming back) stands at two root nets per link, one of each polarity, found by evaluating each net below the room flops over the room and credit flops' outputs. A trace from the room flops that stops at those roots reached no register but the room flops. Sign-off's equivalence check on a trial showed that masking the roots was not enough: synthesis forms each room count's next value from the request at the link's rank with the free signal folded in, so 22 of the 24 room bits differed from the patched RTL's while masked. The stage therefore also gives a masked link's count its credit alone. On the trial base (the top's clock-tree database with fill placed) `signoff run signoff/fts_top_eco2.toml --only equiv` then passed, 6 of 6 items, in 61 s. Equivalence has not been run on run r5's routed netlist.

The pin reset and the free signals lie deeper in the routed netlist than in the trial base, behind repair and hold buffers, so the searches go eight and six levels down and the evaluation forty.

Scan and clock
--------------

Each new flop stands between two neighbouring flops of a top segment, ahead of the segment's lockup latch. The chains went from 4,180 to 4,188 flops to 4,180 to 4,189 (spread 0.22%), and chain 0 now has parity 1:

=====  ======  ===========  ======  ==========================================================
Chain  Flops   Top segment  Parity  Added flops, by position from scan_in
=====  ======  ===========  ======  ==========================================================
0      4,189   941          1       86 link_mask[3]
1      4,184   944          0       42 link_mask_read, 137 link_mask[7], 758 link_mask[6], 765 link_mask[5]
2      4,184   944          0       43 link_mask[1], 45 link_mask[0], 47 link_mask[2], 857 link_mask[4]
3-5,7  4,180   940          0       none
6      4,188   940          0       none
=====  ======  ===========  ======  ==========================================================

Every new flop's clock leaf was traced through 13 cells to fabric_clk with no clock gate. make eco2-gate-check puts a clock gate ahead of the chosen leaf and the stage then stops at its check (runs/eco2/gate_check.txt). One choice is poor: link_mask[3] joined the leaf of its scan successor, 90 um away, because the rule took the successor's leaf without asking how far the successor stands.

Routing and timing
------------------

The incremental global route reported no overflow (the router stops with GRT-0232 otherwise, and printed a total of 0). On its parasitics for the new nets and release 1.1's extraction for the rest, the change first left setup at -8.8 ps and hold at -24.3 ps. Ten delay buffers and seven SLVT swaps then gave +26.1 ps and +4.2 ps, release 1.1's own figures in this analysis, and +33.1 ps setup and +6.5 ps hold at the changed registers, so the detailed route was started. It took about 70 minutes at twelve threads and ended with 0 violations after 2,113, about 1,500 and then fewer in its first passes.

On the stage's own extraction of the routed database, setup stood at -244.4 ps at SS. The stage's swaps took it to -85.5 ps, where no cell of the worst path lifted it further (runs/eco2/routed_paths_r5.txt):

::

  u_ahb.response_ready/D      -92.5 ps   from haddr[4] through the new decode
  u_ahb.write_phase/D         -88.3 ps   the same decode
  u_xbar.u_alloc.ready[6]/D   -84.9 ps   the allocator's ranking path through a free-signal gate
  u_ahb.response_error/D      -84.0 ps
  u_xbar.u_alloc.room[22]/D   -76.1 ps   a room count's new next value

The worst path shows the cause. The decode taps haddr[4] at an existing INVx1 of release 1.1, which now drives 18.7 fF at a slew of 209 ps, and the decode's AND4x1 then drives 15.5 fF (141 ps). The decode's gates stand where the means of their neighbours fell, between the AHB-Lite registers, the read flop and the hrdata buffers, so its nets are long and driven by x1 cells. The global route's estimate of those nets was far below their routed load, which is why the judgement before the detailed route passed. The allocator's paths lost about as much, through the free-signal gates and the longer room and mask nets. The picture of the new cells and their nets (runs/eco2/fts_top_eco2_r5_new_cells.png, made by eco/picture_eco2.tcl on 9_eco2.odb) shows them in two groups, one in the spine beside the allocator and one in the north band beside the AHB-Lite registers, joined by nets that run about 100 um over u_slice4.

What the next attempt carries
-----------------------------

* Taps take a buffer of their own at the tapped net, never an extra long branch on a small existing cell.
* The decode is placed as one group beside the AHB-Lite registers, and every new net longer than a few microns is driven by an x2 or stronger cell.
* The judgement before the detailed route keeps a margin for the routed load of the new nets, and the stage fails after the detailed route if setup or hold stays below its goals.
* Setup swaps leave clock-tree cells alone: this run's swapped two clock buffers on the worst paths' launch side (clkbuf_4_7_0 and clkbuf_leaf_98), which also changes skew.
* A new flop takes its scan successor's leaf only when that flop stands within 20 um.
* The stage stops with "Ambiguous command name ls" after it has written 9_eco2.odb and its report, so make takes the stage as failed; the cause was not found.

Not run
-------

Because the stage missed its setup goal, these were not run on run r5: the finish stage, `signoff run signoff/fts_top_eco2.toml`, the frozen figures, make targets, flat timing, scan-sim, mbist-sim, xcheck, the chain checks on the ECO's database, the hand-off views, the clean make signoff, --record and --release. The release 1.2 bench is not yet passing under sign-off: designs/fts_top_eco2.json lists 20 bench runs, where sign-off allows 12, and the patched bench's mutant and coverage runs have no result yet.
