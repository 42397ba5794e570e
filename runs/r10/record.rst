Run r10: the top rebuilt from the sources with LINK_MASK and the fabric reset fixes
===================================================================================

Run r10 builds both levels from commit cdbadaa's sources (the top's RTL of release 1.2, its reset fixes and the shift constraints without scan_en held), stage by stage in one build folder at twelve threads. It is the first layout of the top that takes LINK_MASK and LINK_DRAINED from the RTL rather than by the ECO of release 1.2, and the first with the pins gated by the reset synchronizer and the AHB-Lite data phase tracked from hready. It is not a release: the clean `make signoff` that should follow it was started (run r11, commit 4a3b947, 07:14) and stopped at 07:41, during the slice's route stage, to leave the machine to run r10, because the two side by side would have ended after this session.

Layout
------

The slice came out as in runs r2 and r4 (setup +39.3 ps at SS, hold +9.2 ps at FF on its sign-off). Its layout took 56 minutes to its views. Its sign-off (-j 3, no --record) passed 28 checks and failed record alone: with scan_en free in shift mode, 32,742 endpoints are timed (29,500 recorded) and the case analysis counts 7 exceptions (8 recorded), as the new constraints intend.

The top's back end took 2 h 25 min (06:26 to 08:51), 1 h 34 min of it in detailed routing, which ran beside the slice's sign-off and, for 27 minutes, beside run r11's slice.

=======================  ==========================  ==========================
Figure                   Run r4 (release 1.1)        Run r10
=======================  ==========================  ==========================
top cells, synthesized   37,436                      37,385
top cells, routed        43,720                      43,808
utilization              71.6%                       71.6%
SLVT share               5.8%                        6.7%
router violations        19,330, 3,447, 2,589, 69,   14,811, 3,258, 2,623, 48,
                         6, 6, 0                     7, 6, 6, 0
setup at SS, flow        +15.4 ps                    +16.7 ps (u_ahb.read_lane)
hold at FF, flow         +4.2 ps                     -4.9 ps (g_enq[2] port)
slice pins before swaps  219.5 to 258.9 ps           241.7 to 286.7 ps
=======================  ==========================  ==========================

Excerpt: runs/r10/fts_top_final_report_r10.txt. Picture: runs/r10/fts_top_r10.png.

Three misses
------------

Hold at FF. One input path misses hold by 4.7 ps at FF: enq2_voq[2] through its input buffer (BUFx2, already RVT) to g_enq[2].u_port.held_voq[2], whose clock arrives 277.0 ps at FF against the mean of 235.3 ps from which the input budget counts (runs/r10/hold_ff_r10.txt). The register stands 41.7 ps after the mean from which the input budget counts at FF, while at SS it is not the furthest (sign-off's port skew, its own measure, reads 32.97 ps and passes). The swap stage can only make its cells slower, and none is left to slow, so it ended with one hold miss. The clock swaps judge port skew at SS alone (goal 33 ps; with a goal of 28 ps they swapped one more leaf, clkbuf_5_17__f, and the miss stayed at -4.6 ps), so the fix is a port-skew step that judges FF too, or a larger hold margin on the input ports in the route stage's repair.

Setup. The worst setup path is the AHB-Lite read path into u_ahb.read_lane at +16.7 ps, below the release's goal of +20 ps. The setup swaps (eco/setup_eco.tcl) found no swap on it that keeps hold, with the hold miss above standing, and stopped (runs/r10/setup_eco_r10.txt). The flow's swap stage aims at +12 ps only.

Slices' clock pins. On this tree the east half arrives later again (241.7 to 286.7 ps, spread 45.0 ps). The clock swaps, now aimed at the arrival chosen from the layout (the top registers' median of 422.7 ps less 157 ps inside the slice, 266 ps), reached a spread of 10.4 ps with a mean of 266.1 ps after seven swaps, and neither one swap nor a pair brings the pins nearer (runs/r10/clock_eco_r10.txt). The target is 10 ps. Column 2 is the latest with every buffer on its path at SLVT, and column 0 the earliest with its own buffer at RVT. The swaps cannot close it on this tree; the route stage has to balance the trunk's two halves on the global routes, as runs/backend.rst proposes for run r2's tree.

Changes of the swap stage
-------------------------

The clock swaps of eco/clock_eco.tcl were written for release 1.0's tree and its arrival of 245 ps. With this tree that arrival is 21 ps ahead of the top registers' median less the slice's insertion, so the stage now chooses the arrival from the layout (ECO_SLICE_ARRIVAL = layout) and writes it for the targets script. A swap may cost the worst slack at most 0.5 ps (the root buffer's swap cost 0.01 ps and was refused before), a pair of swaps is tried where no single swap helps, and a miss of the stage's goals is reported in its report and no longer stops make, so that sign-off and the targets script judge the layout.

Sign-off and checks
-------------------

`signoff run signoff/fts_top.toml --release` (-j 11, commit 4a3b947) on the flow's top (build/fts_top, before the swaps) gave SIGNOFF FAIL with 28 checks passed, among them drc (265 windows), lvs, routing, electrical, clocks (port skew 32.97 ps, clock slew 47.6 ps at TT), ir (1.37%), power (308.3 mW), equiv, gatesim, bench, coverage, mutants and faults (11 of 11). Three failed:

* slack, on the one hold path above, -4.651 ps at FF in all four modes; setup is +16.6 ps at SS, and shift mode, now with scan_en timed, keeps +709.0 ps of setup at SS;
* levels, because the slice's sign-off of this run had no --record and failed record;
* record, on figures that the changes move on purpose (grant to command 19 cycles against 18, the masked figure not yet recorded, and the endpoints that scan_en now adds), which a run with --record writes.

Excerpts: runs/r10/fts_top_signoff_r10.txt and runs/r10/fts_slice_signoff_r10.txt.

The project's checks on the flow's top netlists passed (runs/r10/project_checks_r10.txt): xcheck, mbist-sim (a clean run and twelve planted faults, each setting its own FAIL bit alone), scan-sim on all eight chains, and both chain checks. Flat timing, the targets script, the views, pin order and chain files were not run on run r10, nor was the sign-off of signoff/fts_top_eco1.toml, since the swap stages ended without a final database.

The next run needs the hold at the port register, the read path's setup and the trunk's balance mended in the flow before a clean make signoff.
