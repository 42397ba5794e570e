Run r13: release 1.3, one make signoff on a clean clone of commit d02d9ee
==========================================================================

Run r13 is `make signoff` on a fresh clone of commit d02d9ee with an empty build folder, at twelve back-end threads, started at 21:34. It built the slice, then the top with the flow of commit 999a618 and the swaps of eco/eco.mk (setup step of commit eebe311), ran the sign-off of fts_slice and of signoff/fts_top_eco1.toml with --record, the project's checks, flat timing and the targets script. The release run of each level followed as a run of its own on the same build folder.

Layout
------

Both levels came out the same as in run r12, file for file: the slice's final DEF and netlist, the flow top's final DEF and netlist and the swapped top's DEF and netlist have the same MD5 sums in both build folders (only the GDS files differ, in their time stamps). The detailed route of the top repeated run r12's violation counts pass by pass (21,187, 4,076, 3,057, 94, 8, 7, 2, 2, 0) at twelve threads from the same inputs.

=========================  ================================================
Figure                     Run r13
=========================  ================================================
slice                      30,965 cells, 52.6%, SLVT 7.9%; setup +39.3 ps at SS, hold +9.2 ps at FF
top, flow                  44,267 cells, 71.6%, SLVT 6.2%; setup +13.9 ps at SS, hold +6.2 ps at FF
top, clock tree            setup +7.6 ps at SS, hold +10.0 ps at FF
top, global route          setup +8.0 ps at SS, hold -1.4 ps at FF, no overflow
top, detailed route        1 h 44 min (cpu 17 h 13 min), 0 violations
clock swaps                seven, chosen arrival 269 ps; slices' clock pins 221.1 to 254.9 ps before, 258.8 to 265.1 ps after (spread 6.2 ps, mean 261.2 ps); port registers within 34.7 ps of their mean at SS
setup swaps                four, worst setup +13.1 to +26.0 ps at SS, hold +6.2 ps at FF
=========================  ================================================

Times: slice layout 21:34 to 22:30, the top's back end 22:30 to 01:13 (floorplan to global route 51 minutes, route stage 1 h 48 min, 1 h 44 min of it in detailed routing) beside the slice's sign-off, swaps and finish to 01:22, then the top's sign-off from 01:24 beside the project's checks.

Excerpts: fts_slice_signoff_r13.txt, fts_slice_release_r13.txt. The tables of `make doc-figures` on the release folder of this run are in doc_figures/. The picture of the top is that of run r12 (runs/r12/fts_top_r12.png), whose layout this is.

Sign-off and checks
-------------------

* fts_slice, with --record (-j 3, beside the top's back end): SIGNOFF PASS, 28 checks; its 15 figures equal those already in runs/signoff.csv (setup +39.289 ps, hold +9.188 ps, 32,742 timed endpoints, 7 exceptions). Excerpt: fts_slice_signoff_r13.txt.
* fts_slice, with --release (-j 3, 23:06 to 23:56): SIGNOFF PASS, 29 checks, record 17 of 17. Excerpt: fts_slice_release_r13.txt.
* signoff/fts_top_eco1.toml, with --record (-j 12, 01:24 to 02:31): SIGNOFF PASS, 31 checks, among them slack (72 of 72: setup +22.681 ps at SS, hold +6.246 ps at FF in every mode), clocks (port skew 33.54 ps at SS, clock slew 48.0 ps at TT), drc (265 windows, 0 violations), lvs, ir (1.373% on VDD, 1.293% on VSS), power (308.4 mW at TT), frozen, levels, goals (8 of 8), faults (3 of 3 without --release), bench (15 of 15, 42 s), coverage (99.64% and 95.83%) and mutants (29 of 30 and 19 of 20, survivors 12 and 95). It wrote 18 figures to runs/signoff.csv, among them 76,840 timed endpoints, 16 exceptions and 684,651 um of wire. Excerpt: fts_top_eco1_signoff_r13.txt.
* The project's checks on the swapped top's netlists passed: xcheck, mbist-sim (a clean run and twelve planted faults, each its own FAIL bit alone), scan-sim (all eight chains, true or inverted by parity as their chain files give), both chain checks (top chains 4,181 to 4,190 flops, spread 0.21%), the floorplan check, the hand-off views read back at both levels, the pin order of both levels and the chain files. Excerpt: project_checks_r13.txt.
* Flat timing: setup +21.8 ps at SS, hold +6.2 ps at FF in every mode, the worst hold path inside the top; the targets script passed every row with a bound (slice clock spread 6.2 ps, mean 261.2 ps against the chosen 269 ps, flat setup and hold). Excerpt: flat_targets_r13.txt.

make signoff ended at 02:44 with 7 steps passed, 0 failed, 5 h 10 min after it started.

`make doc-figures` on the release folder (build/release_eco1) passed in 18 minutes beside the top's sign-off; its tables (doc_figures/) give the figures of the Integration and Test chapters.

Release run of the top
----------------------

`signoff run signoff/fts_top_eco1.toml --release --out build/signoff/fts_top_eco1_release -j 12` on this build folder, from a clone of commit bce749c (which differs from d02d9ee only in run records and documents), ran from 03:53 to 05:13 on 2026-12-25: SIGNOFF PASS, 32 checks passed, antenna and rebuilt not applicable. record passed 20 of 20 (every figure equal to the one that the sign-off with --record wrote, among them setup +22.681 ps, hold +6.246 ps, 76,840 timed endpoints and 16 exceptions), faults 11 of 11 (each planted fault made its script exit with 2 and print its message), drc 3 of 3 on 265 windows, mutants 2 of 2 (survivors 12 and 95 as before), bench 15 of 15 in 49 s. Excerpt: fts_top_eco1_release_r13.txt.

A first release run on the same folder, started at 02:32, had passed 26 checks with none failed when it stopped with the working session at about 03:06; it gave no verdict and its log was set aside.
