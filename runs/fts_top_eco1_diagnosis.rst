Clock diagnosis of release 1.0's top, and the ECO's targets
============================================================

Release 1.0's top is the layout of run r2 (commit 77b8c56). The figures below come from
``eco/diagnose.sh build/fts_top/final.odb build/fts_top/final.spef`` on that database, one
OpenSTA session a corner, func mode, with the flow's extraction (the same file as sign-off's
parasitics of run r2's release run). Arrivals are late (max) rising arrivals in ps, with the
SDC's 5% derates; they stand about 30 ps above sign-off's, which counts from the clock port's
edge after its driving cell, and differences between them are the same. The tool's lines are in
``runs/eco1/diagnosis_r2_SS.txt`` and ``runs/eco1/diagnosis_r2_FF.txt``; the flat figures are
run r2's ``make flat-timing`` (``runs/flat_timing_r2.txt``). The same script on run r4's rebuild of release 1.0
and on its ECO (release 1.1) wrote ``runs/eco1/diagnosis_r4_SS.txt``, ``diagnosis_r4_FF.txt``,
``diagnosis_eco1_SS.txt`` and ``diagnosis_eco1_FF.txt``; run r4's rebuild reads within 0.1 ps of
run r2 on every region and slice pin, and its pictures of the walked clock paths are
``runs/fts_top_eco1_before.png`` and ``runs/fts_top_eco1_after.png``.

Register arrivals by region (SS)
--------------------------------

==================  =====  =====  ======  =====  =====
Region              Pins   Min    Median  Mean   Max
==================  =====  =====  ======  =====  =====
spine, west         3,699  385.4  401.1   402.1  434.2
spine, east         3,588  354.6  403.7   401.7  428.4
south band, west       85  411.7  434.9   432.1  455.6
south band, east       74  410.5  418.1   417.9  429.6
north band, east       85  406.2  427.2   422.7  433.7
all top registers   7,531  354.6  402.8   402.6  455.6
==================  =====  =====  ======  =====  =====

The slices' clock pins: 219.5, 219.5, 221.9 and 222.2 ps in the west half (slices 0 to 3),
258.4, 258.9, 252.8 and 252.8 ps in the east (4 to 7); spread 39.4 ps, mean 238.2 ps. At FF
they spread 28.7 ps (144.9 to 173.2 ps). The east half is later because its trunk segment
(clkbuf_1_1_0 to clkbuf_1_1_1) detours round the spine's centre: clkbuf_1_1_1's output stands
at 195.4 ps against 173.1 ps for its west twin, with an output slew of 41.3 ps against 23.8 ps.

Registers on port paths
-----------------------

The registers whose data comes from an input port other than fabric_rst_n, or that feed an
output port: 1,909 of them, as sign-off counts. At SS their mean is 405.3 ps; the latest,
g_enq[1].u_port.held_amount[8], arrives at 455.6 ps (+50.3 ps, sign-off: 50.6 ps), the
earliest at 379.2 ps (-26.1 ps). At FF the latest is the same register at +45.0 ps. All 15
registers past +39 ps hang on one leaf, clkbuf_leaf_251_fabric_clk_regs (BUFx8, at 209.0, 4.0 um
on the die's south edge). Its driver, clkbuf_5_13__f_fabric_clk_regs, stands in the spine at
(205.7, 124.7) um and reaches it and a second leaf over about 120 um of wire, so the leaf's input
slew is 97.3 ps and that stage takes 84.7 ps at SS against about 30 ps for the others.

Worst paths
-----------

At SS the top's worst setup path (+15.4 ps) runs from u_crd_steer.moving[0] (clocked at
423.7 ps) to u_crd_steer.moving[2] (357.5 ps) inside the spine; no slice or port register
takes part in it. At FF the top's worst hold path (+4.7 ps) runs from
g_enq[1].u_port.held_amount[12] (240.6 ps) to held_amount[8]'s scan input (303.8 ps), on leaf
251. Inputs meet hold at FF by at least +6.6 ps (crd0_voq[0]).

Across the slices' boundary at the top level:

=============================  ==========  ============================================
Paths                          Worst (ps)  Where
=============================  ==========  ============================================
setup from slices, SS          +126.4      u_slice7/crd_ready to u_crd_steer.moving[2]
setup into slices, SS          +210.9      u_slice3/scan_out[1] to u_slice4/scan_in[1]
hold from west slices, FF      +6.8        u_slice3/bist_fail[1] to u_fail_pipe.stage[19]
hold from east slices, FF      +34.5       u_slice5/dsc1_data[26] to u_xbar.g_source[11]
hold into west slices, FF      +59.0       u_sw.sw_valid[2] to u_slice2/sw_valid
hold into east slices, FF      +36.8       g_update[5].u_crd_buffer to u_slice5/crd_cells[6]
=============================  ==========  ============================================

Flat (run r2, both levels' netlists and extractions): the worst setup path is the top's
+15.4 ps above, and the worst hold path at FF, +1.7 ps in every mode, crosses the boundary: it
launches at u_slice3/g_state[1].u_collar.bist_fail, a register inside slice 3, and ends at
u_fail_pipe.stage[19] at the top, clocked 61 ps after the slice's register.

The chosen arrival
------------------

The tree was planned to clock the slices' registers at the top registers' median. The slice's
registers stand 144.6 ps (median) behind its clock pin at SS on its own extraction with an ideal
edge and no derate (an OpenSTA session on build/fts_slice/final.odb with the abstract SDC); with
the SDC's 5% late derate and the pin's 45 to 50 ps slew that is about 157 ps (an estimate).
402.8 less 157 puts the slices' clock pins at 245 ps at SS.

The paths allow it with margin. Every path across the boundary at the top level keeps more
than 115 ps at SS. At FF the smallest margins are hold from the slices: from the west half
(+6.8 to +17.7 ps), which a later west half improves, and from the east half (+34.5 ps), which an
east half earlier by 10 to 15 ps at SS (about 5 ps at FF) still meets by about 29 ps. Hold into
the west slices (+59.0 ps) loses what the west pins gain at FF. The flat hold path gains what
slice 3's pin gains at FF. So the ECO aims the slices' clock pins at 245 ps at SS: the west half later by
about 25 ps and the east half earlier by about 12 ps.

For port skew the latest port registers must come at least 10 ps earlier; moving leaf 251's
registers earlier also raises the top's worst hold path at FF, whose capture register hangs on
that leaf.

The ECO chosen
--------------

A wire change alone cannot make the west half later. Rerouting the east trunk segment straight
would move the east slices to about 220 ps, still 25 ps ahead of the target and of the west
half's need, and a rule for that segment (trial c4) left a detailed route that did not converge.
The leaf-251 stage is set by its 120 um input wire, which a reroute on wider, higher metal
could shorten only by rerouting a net across the south half.

Threshold-voltage swaps reach both targets without a change of wire or place: in this kit the
L, R and SL cells of one size share footprint and pins, so a swap keeps the routed layout, and
its effect can be computed exactly on the release's extraction. eco/clock_eco.tcl finds the
buffers by query: the nine on the slices' clock paths whose sinks are only slice clock pins,
and, for the register furthest from the port registers' mean, its leaf and the two buffers
above. It takes, one at a time, the swap that helps most, and refuses any that costs the worst
setup or hold slack at SS.

The setup step
--------------

Run r3, a clean ``make signoff`` of commit a4f0574 with the clock swaps alone, rebuilt release
1.0's top with the same twelve router threads but routed it slightly differently from run r2
(19,328 violations after the router's first pass against 19,330, and 59 against 78 after the
fourth), and its worst setup path, the same u_crd_steer.moving[0] to moving[2], stood at
+14.8 ps at SS where run r2 signed off +15.4 ps. Sign-off of that ECO measured +14.8 ps, below
the release's figure that the targets keep (its slack reports; the run was stopped before its
end). The clock swaps touch no cell of that path. Run r4, a clean run of commit 40dedbd, routed
the top to +15.4 ps again (19,330, 3,447, 2,589, 69, 6, 6 and 0 violations), so the detailed
route's result varies between runs at twelve threads on one machine, and the release's setup
should not rest on it.

The path's last stage, _57497_ (AOI21x1, RVT), drives 10.2 fF with a 171 ps slew into
moving[2]'s D pin (run r3's sign-off path report); the AO21x1 that drives 18 fF with a 202 ps
slew earlier on the path is already SLVT.

eco/setup_eco.tcl, run after the clock swaps with SS and FF loaded as in the flow's own
swap stage, takes the worst setup path while it stands below 20 ps at SS, tries each of its
data cells (no register, latch or clock gate) at SLVT, and keeps the swap that lifts that
path's endpoint most, unless it lowers the design's worst hold slack or leaves the cell's own
hold slack under 10 ps. In run r4, and on run r3's build resumed at commit 40dedbd by
``make eco1-release``, it takes the same two swaps. In run r4, _57497_ RVT to
SLVT lifts the path to moving[2] from +15.4 to +50.8 ps (run r3: from +14.8 to +49.6 ps), and
wire20128 (BUFx16f, RVT to SLVT) the scan path into g_scan[4]'s lockup latch from +17.9 to
+31.5 ps; the worst setup path is then u_crd_steer.g_slice[7].room[1] at +26.1 ps (run r3:
+26.0 ps), and the worst hold slack is unchanged (runs/eco1/eco_setup_report.txt).
