# Ilorin-FTS fabric transmit scheduler

fts_top is the fabric transmit scheduler of one ingress core of the fabric ingress processor. It keeps the credit and backlog of 8,192 credited virtual output queues, takes enqueue reports and credit grants on four ports each, and issues up to eight burst commands per cycle on eight fabric links. It is written in SystemVerilog for ASAP7 at 900 MHz and built in two levels: fts_slice (1,024 VOQs, four state macros and two descriptor macros) is hardened once and placed eight times in fts_top, which holds the port band, steering, the 16-to-8 descriptor crossbar, AHB-Lite registers, an IEEE 1149.1 TAP and the MBIST controller.

![fts_top, routed (run r2): eight slices around the spine, with the top's clock tree](runs/fts_top_final.png)

Release 1.1 is commit c07250b with the layout of run r4: release 1.0's slice, and release 1.0's top with a clock ECO on its routed database (eco/). Run r4 is one `make signoff` on a clean clone of commit 40dedbd, with build/ linked to an empty folder, which rebuilt both levels from synthesis to GDS as release 1.0 does, ran the ECO on the routed top, ran `signoff run` on fts_slice and on the ECO's configuration signoff/fts_top_eco1.toml, ran the project's scripts on the ECO's netlists and wrote the hand-off views from the ECO's database. Both give SIGNOFF PASS there: fts_slice with 28 checks and fts_top_eco1 with 31, among them frozen (5 of 5: 8 cells resized, none added, removed or moved, no net rerouted), goals (7 of 7), slack in every mode and corner (setup +26.1 ps at SS, hold +5.0 ps at FF), clocks, electrical, routing, drc, lvs, ir (1.37% and 1.29%), bench, mutants, coverage and the three planted faults that need no release. On run r4's netlists xcheck, mbist-sim (a clean run and twelve planted faults), scan-sim, targets, the chain and floorplan checks, the hand-off views and their read-back, the pin order and the chain files passed, and flat-timing gave setup +26.1 ps at SS and hold +5.0 ps at FF in every mode. The whole `make signoff` took 2 h 25 min (14:26 to 16:51). Its targets step left out the two rows of the slices' clock pins, since the outer make exported an empty arrival to it; commit e1180f6 gives the arrival on the script's command line, and the targets step run so on run r4's layout gives both rows, 7.0 ps and 240.9 ps, and PASS (runs/eco1/targets_make_signoff_fix.txt). The release run (`signoff run signoff/fts_top_eco1.toml --release` on run r4's layout) gives SIGNOFF PASS with 32 checks: the 31 of run r4's sign-off with the same figures, faults with 11 of 11 items (each of the project's planted faults made its check fail, and each check passed without it) and record with 19 of 19 figures as in runs/signoff.csv (runs/fts_top_eco1_release_r4.txt, 54 minutes). Release 1.1 is marked by the tag v1.1 on commit c07250b in the local repository. Between commits 40dedbd and c07250b only the diagnosis script, which neither the build nor sign-off runs, runs/signoff.csv (run r4's record) and signoff/pending (one row removed) changed. `make signoff` does not run the sign-off of release 1.0's own configuration, signoff/fts_top.toml, on the rebuilt top, to save about 75 minutes; `signoff run signoff/fts_top.toml` runs it by hand.

From 1.0 to 1.1 (runs/backend.rst, section "Release 1.1: clock ECO"; runs/fts_top_eco1_diagnosis.rst): the ECO swaps the threshold-voltage flavour of six clock buffers and two data cells of the routed top, each keeping its footprint, pins and place, so no cell moves and no wire changes (sign-off's frozen check: 8 cells resized, none added, removed or moved, no net rerouted). The slices' clock pins now arrive within 7.0 ps of each other at SS with a mean of 240.9 ps (release 1.0: 39.4 ps and 238.2 ps), the port registers stand within 35.5 ps of their mean at SS and 38.96 ps at FF, the worst corner (release 1.0: 50.6 ps at SS), the clock slew is 57.565 ps at TT as before, on a pin that the ECO does not touch, and setup at SS and hold at FF are +26.1 and +5.0 ps at sign-off (+15.4 and +4.7 ps) and +26.1 and +5.0 ps flat (+15.4 and +1.7 ps). The slice, the RTL, the constraints and the flow up to the top's final database are unchanged.

Release 1.0 is commit 77b8c56 (tag v1.0) with the layout of run r2, and `make signoff` at that commit rebuilds it; at later commits `make fts_top-final` still builds release 1.0's top, from which the ECO starts. Run r2 is one `make signoff` on a clean clone of commit e99f307. Both levels give SIGNOFF PASS there, fts_slice with 28 checks and fts_top with 30 (top setup +15.4 ps at SS, hold +4.7 ps at FF), and every script of the project passed; the release runs at commit 77b8c56 give SIGNOFF PASS at fts_slice with 29 checks and at fts_top with 31 (runs/fts_slice_release_r2.txt, runs/fts_top_release_r2.txt). The detailed route of release 1.0's top varies between runs at twelve threads on one machine: run r3, a clean `make signoff` of commit a4f0574 stopped in its top sign-off, rebuilt it at +14.8 ps setup at SS, and run r4 at +15.4 ps as in run r2 (runs/fts_top_eco1_diagnosis.rst, section The setup step); the ECO's setup step keeps release 1.1's setup above release 1.0's on either.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| burst commands per cycle, all links ready | 8.0 | 8.00 | top bench test=workload, run r2 |
| picks per slice per cycle | 2.0 | 2.00 (2.00 with one-burst VOQs) | slice bench test=workload, run s8 |
| credit grant to burst command | at most 20 cycles | 18 | top bench test=latency, run r2 |
| VOQs | 8,192 | 8,192 (SLICE_VOQS 1,024) | runs/synthesis_size.rst |
| slice cells (estimate 22,000) | 44,000 planned, 1.5 times at synthesis | 30,834 synthesized, 30,965 placed and routed | run r2 |
| top cells without slices (estimate 14,000) | 28,000 planned, 1.5 times at synthesis | 37,436 synthesized, 43,720 routed | run r2 |
| slice setup at SS, placed and stitched | within 55 ps of 1.111 ns | +1.3 ps in func, capture and mbist, +891.7 ps in shift | run p3 |
| top setup at SS, placed and stitched | within 55 ps of 1.111 ns | -48.1 ps in func, capture and mbist, +574.1 ps in shift | run p5 |
| slice setup and hold, signed off (estimate) | met in every mode and corner | setup +39.3 ps, hold +9.2 ps | run r2 (SIGNOFF PASS) |
| top setup and hold, sign-off views (estimate) | met in every mode and corner; release 1.1 no worse than release 1.0 (+15.4 ps at SS, +4.7 ps at FF) | met: 72 of 72 items, setup +26.1 ps at SS, hold +5.0 ps at FF (release 1.0: +15.4 and +4.7 ps) | run r4, fts_top_eco1 (SIGNOFF PASS) |
| flat timing across both levels (estimate) | met in every mode and corner; release 1.1 no worse than release 1.0 (+15.4 and +1.7 ps), and at least +5 ps of hold where the worst path crosses a slice boundary | setup +26.1 ps at SS, hold +5.0 ps at FF, the worst hold path inside the top, so every path across a slice boundary has at least +5.0 ps (release 1.0: +15.4 and +1.7 ps, across slice 3's boundary) | make flat-timing in run r4 (runs/flat_timing_r4.txt) |
| slice static drop (estimate) | 0.4% | 0.20% on VDD, 0.22% on VSS | run r2 (run s3: 1.81%) |
| top static drop (estimate) | 2.0% | 1.37% on VDD, 1.29% on VSS | run r2 (run s6: 7.17% and 7.35%) |
| slice utilization | 53% | 52.6% routed | run r2 |
| channels between slices | at most 12 um | 10.8 um | make targets on run r2 |
| top outline | four slices across, two up | 482.11 x 260.28 um, 125,484 um2, aspect ratio 1.85 | doc/specification.rst, Floorplan |
| SLVT share | at most 32% | 7.9% slice, 5.8% top, routed | make targets on run r2 |
| scan chains | 8 per level, lengths within 3% | slice 405 or 406 flops; top chains 4,180 to 4,188 flops (940 of the top's own), all shifted on the final netlists | run r2, make scan-sim and make chain-files (runs/r2/chains) |
| MBIST through the TAP | passes, and flags a planted fault | clean run passed; twelve faults, planted one a run in every slice and twice in each of the six macro positions, each set its own FAIL bit alone, on the final netlists | make mbist-sim in run r2 |
| clock at the slice | planned from the floorplan | latency 191 ps, skew 10 ps at the port registers at SS, clock slew 32.9 ps at TT, signed off | run r2 |
| clock at the top | balanced against the slices | slice clock pins 237.3 to 244.3 ps at SS against a register median of 402.6 ps, with about 157 ps inside the slice (release 1.0: 219.5 to 258.9 ps); port registers within 35.5 ps of their mean at SS and 38.96 ps at FF (55.6 ps allowed), clock slew 57.6 ps at TT (60 allowed), signed off | make targets and sign-off on run r4 |
| slices' clock pins, release 1.1 | spread at most 10 ps at SS, mean within 15 ps of 245 ps | spread 7.0 ps, mean 240.9 ps (release 1.0: 39.4 ps, 238.2 ps) | make targets on run r4 |
| port skew and clock slew, release 1.1 | port skew at most 40 ps; clock slew no worse than release 1.0's 57.6 ps at TT | 38.96 ps (FF, the worst corner; 35.5 ps at SS); 57.565 ps, the same pin as in release 1.0, on a net that the ECO does not touch | goals of signoff/fts_top_eco1.toml in run r4 |
| mutants caught, slice | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | run s8 |
| mutants caught, top | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (one more proved equivalent); survivors 12 and 95 are in runs/fts_top_mutant_survivors.txt | run r2 |
| RTL coverage, slice | 90% lines and branches | 100% and 100% | run s8 |
| RTL coverage, top | 90% lines and branches | 99.63% and 95.79% | run r2 |

Each figure names its run, and runs/index.rst gives every layout run with its commit. Timing figures rest on the typical-only views of the register files, so they are estimates. Sign-off takes each register file's power from its timing view alone, about 4.97 mW an instance in the bench workload, which is above the specification's estimates of 1.1 and 0.5 mW: the drop and power figures rest on that typical-only view, so they are estimates and upper bounds.

## Building and testing

The project needs the machine's sign-off command `signoff`, which judges every level, and OpenROAD, OpenROAD-flow-scripts (in `$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog and KLayout as installed with the ASAP7 kit. `make model` needs Debian's rumur.

| Command | What it does |
|---|---|
| `make check` | the checks of every landing (CI): lint at three slice sizes, both benches with mutants and coverage under signoff, the slice through placement, the floorplan check and the early sign-off runs of both levels |
| `make signoff` | both levels rebuilt from synthesis to GDS, the top's clock ECO on its routed database, the full `signoff run` of fts_slice and of the ECO's top (signoff/fts_top_eco1.toml; release 1.0's signoff/fts_top.toml is left out), then the project's scripts on the ECO's netlists: xcheck, mbist-sim, scan-sim, flat-timing, targets, the chain and floorplan checks, the hand-off views, the pin order and the chain files; 2 h 25 min at 15 cores (run r4) |
| `make lint` | Verilator lint of both levels at 768, 1,024 and 1,280 VOQs per slice |
| `make bench` | both benches on RTL under signoff |
| `make model` | the two Murphi models (outside CI, about three minutes) |
| `make flow` | synthesis to placement of both levels |
| `make layout` | clock tree, routing (with the top's edits on the global routes), the top's threshold-voltage swap stage, and GDS of both levels |
| `make fts_top-eco1` | the top's clock ECO (eco/) on release 1.0's routed top: clock swaps, the setup step and the flow's finish stage, into build/fts_top_eco1; `make eco1-release` also links both levels of release 1.1 under build/release_eco1 |
| `make pictures` | pictures of both final layouts |
| `make views` | the hand-off views of both levels from their final databases (below) |
| `make pin-order` | each level's pins with side, layer, position and order, and the checks of the slice's south edge against its port order and of the top's against its groups |
| `make chain-files` | each level's scan chains, flop by flop in shift order, from the final netlists |
| `make doc-figures` | the figures of the test and integration chapters, from a build folder |

The test command of CI is `make check`, which `.ci/run` calls. The build folder can be a link to a scratch disk, and every result rebuilds from the committed files.

## Hand-off views

`make views` writes into build/views, for fts_slice and for fts_top: the GDS, the LEF abstract, Liberty at SS, TT and FF (each written in an OpenROAD session with its corner alone and without the clock port's driving cell), the netlist, SPEF for each corner and the SDC of each mode (func, shift, capture, mbist). It then reads every view back into OpenROAD and fails if one is missing or does not read. The kit has one set of extraction rules, so the three SPEF files of a level hold the same extraction. VIEWS_FROM names another build folder: `make signoff` writes release 1.1's views with VIEWS_FROM=build/release_eco1, so the top's views come from the ECO's database and the slice's from release 1.0's slice, and the pin order and chain files likewise (PIN_ORDER_FROM, CHAIN_SOURCE). No view is committed.

## Documents

doc/specification.rst is the specification with its floorplan, outline and clocking, doc/interface.rst the ports, registers and protocols of both levels, doc/design_review.rst the review table, doc/constraints.rst the derivation of the timing budgets, doc/model_findings.rst what the Murphi models check, doc/test.rst the scan chains, TAP and MBIST procedure for the test team, and doc/integration.rst the outline, clocks, resets, budgets, supplies and layers for chip integration. runs/ holds the run records: runs/index.rst, runs/synthesis_size.rst, runs/placement.rst, runs/backend.rst and, for release 1.1's clock ECO, runs/fts_top_eco1_diagnosis.rst.

## Status

RTL freeze is declared at commit b8d896a. From then on an RTL change needs a reason from a report, a review or a failing test.

Closed: the specification, interface and review table; both Murphi models; the RTL of both levels, which lints at 768, 1,024 and 1,280 VOQs per slice; both benches with mutants and coverage, in CI, with the descriptor latency specified and tested; constraints for every mode; the flow from synthesis to GDS at both levels, with the scan chains, the clock trees (the top's with a buffer for each slice column), the slice's views (slew limit on inputs, load limit on outputs), the check of slews and loads on the global routes and the top's swap stage; `make signoff`, which builds the slice, then the top beside the slice's sign-off, redoes only the stages whose inputs changed and skips a level's sign-off that passed on unchanged inputs; its clean run r2, in which both levels give SIGNOFF PASS and every script of the project passes; release 1.0 (commit 77b8c56, tag v1.0), whose release runs give SIGNOFF PASS at both levels on run r2's layout; the clock ECO of release 1.1 (eco/), its diagnosis, its sign-off configuration with frozen figures and goals, and its clean run r4, in which fts_slice and fts_top_eco1 give SIGNOFF PASS and every script of the project passes on the ECO's netlists; the hand-off views, pin tables (the pin-order script now checks the slice's edge too), chain files and the test and integration chapters with the figures of run r2; a planted fault for each of the project's own checks; time limits on the tools of those checks in processor time, with three times as much wall time as a guard (runs/check_limits.txt); CI in three lanes (1,084 s, runs/ci_times.txt).

Release 1.1 closes the item of release 1.0's top clock (the slices' clock pins spread over 39.4 ps at SS, port skew 50.6 of 55.6 ps and clock slew 57.6 of 60 ps, because the global router led the east trunk segment of the tree round the spine's centre, runs/fts_top_clock_r2.txt). Trial c4, which gave the trunk segments a rule of twice the width and spacing, stays a record of that item: its detailed route stood at 9 'Rect Only' violations on M5 and was stopped as not converging (runs/backend.rst, section Trial c4). The ECO reaches the targets without any change of wire, so no rule was needed; the east segment's detour is still in the layout, and a later full re-layout of the top could still take it out.

Open, each with its figure in signoff/pending where it is an item of a check:

* two mutant survivors at the top: 95 is argued equivalent, and 12's equivalence proof was not decided (runs/fts_top_mutant_survivors.txt);
* the detailed route of the top is not repeatable at twelve threads: runs r3 and r4 of the same design files gave +14.8 and +15.4 ps of setup at SS on the flow's report (run r2: +15.4 ps). The ECO's setup step keeps release 1.1 above release 1.0's figure on both, but a rebuild of release 1.0 alone may not reproduce run r2's figures exactly.
* release 1.1's commit c07250b still has the make setting that left the slices' clock-pin rows out of make signoff's targets step; commit e1180f6 fixes it, and no clean `make signoff` has been run at or after that commit yet.

`signoff` is the project's sign-off and is named here as a tool the project needs. No check of it was found wrong, so signoff/pending holds no 'tool:' row.
