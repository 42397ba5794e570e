# Ilorin-FTS fabric transmit scheduler

fts_top is the fabric transmit scheduler of one ingress core of the fabric ingress processor. It keeps the credit and backlog of 8,192 credited virtual output queues, takes enqueue reports and credit grants on four ports each, and issues up to eight burst commands per cycle on eight fabric links. It is written in SystemVerilog for ASAP7 at 900 MHz and built in two levels: fts_slice (1,024 VOQs, four state macros and two descriptor macros) is hardened once and placed eight times in fts_top, which holds the port band, steering, the 16-to-8 descriptor crossbar, AHB-Lite registers, an IEEE 1149.1 TAP and the MBIST controller.

![fts_top, routed (run r2): eight slices around the spine, with the top's clock tree](runs/fts_top_final.png)

## Releases

| Release | Commit | Layout | Change | Verdict |
|---|---|---|---|---|
| 1.3 | open | run r12 (development, not a release) | release 1.2's LINK_MASK and LINK_DRAINED taken into the sources, the fabric reset fixes (the pins stay low after a pulse shorter than a period, and an AHB-Lite data phase that meets a reset ends with ERROR), scan_en timed in shift mode, the top's flow changed for run r10's misses (commit 999a618), followed by the clock and setup swaps of eco/eco.mk | not signed off: no clean `make signoff` and no release run yet; on run r12 the flow's top routed clean with setup +13.9 ps at SS and hold +6.2 ps at FF, and the swaps gave the slices' clock pins 6.2 ps apart; sign-off's slack and clocks alone (--only) passed with setup +22.681 ps, hold +6.246 ps, port skew 33.54 ps (runs/r12/record.rst); no full sign-off |
| 1.2 | 9efb40c (no tag) | run r9 (attempt 4) | LINK_MASK and LINK_DRAINED, a functional ECO of release 1.1's routed top (eco/eco2.mk) | SIGNOFF PASS at fts_top_eco2 on run r9's layout, built stage by stage and recorded with --record (setup +24.6 ps, hold +5.078 ps, frozen 4 of 4); no clean `make signoff` and no `--release`. Its RTL has the reset faults that release 1.3 mends |
| 1.1 | c07250b (tag v1.1) | run r4 | clock ECO of release 1.0's routed top: eight threshold-voltage swaps, no cell moved, no wire changed (eco/eco.mk) | SIGNOFF PASS at fts_slice and fts_top_eco1 in a clean `make signoff` of commit 40dedbd; `--release`: SIGNOFF PASS, 32 checks |
| 1.0 | 77b8c56 (tag v1.0) | run r2 | first release of both levels | SIGNOFF PASS at fts_slice and fts_top in a clean `make signoff` of commit e99f307; `--release`: SIGNOFF PASS at both levels |

Release 1.3 builds the top from the sources, which now hold release 1.2's registers, and mends two faults of release 1.2. The pins that the fabric reset gates (enqN_ready, crdN_ready, cmdN_valid, hreadyout, hresp) are gated by the raw reset and by the reset synchronizer's output, so a pulse shorter than a clock period no longer lets them take transfers before the logic behind them clears. An AHB-Lite transfer whose data phase meets a fabric reset ends with ERROR after it and changes nothing, and at power-up the bus's hready must be high at one edge of the fabric reset (Interface, section Resets). scan_en is no longer held in shift mode at either level, so its tree to the scan enables is timed against its 40% budget. `make signoff` builds the top with the flow and then the swap stages of eco/eco.mk, and signs off signoff/fts_top_eco1.toml.

Release 1.2's scripts and patches (eco/eco2.mk, eco/link_mask_eco.tcl, eco/link_mask_fix.tcl, eco/spef_without.py, eco/picture_eco2.tcl, eco/eco2/, designs/fts_top_eco2.json, signoff/fts_top_eco2.toml) stay in the tree but outside make and CI, since the sources already hold the change; they run at commit 9efb40c. runs/eco2/record.rst gives its attempts and figures. Release 1.1 put the slices' clock pins within 7.0 ps of each other at SS and raised setup at SS from +15.4 to +26.1 ps (runs/backend.rst, section Release 1.1: clock ECO; runs/fts_top_eco1_diagnosis.rst). Releases 1.0 and 1.1 rebuild at their tags, since the sources at later commits hold the newer RTL.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| burst commands per cycle, all links ready | 8.0 | 8.00 | top bench test=workload, run r2 |
| picks per slice per cycle | 2.0 | 2.00 (2.00 with one-burst VOQs) | slice bench test=workload, run s8 |
| credit grant to burst command | at most 20 cycles, from the edge that takes the grant to the edge that takes the command | 19 | top bench test=latency, commit 4a3b947 (the bench counted one less before, 18 in run r2) |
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
| burst commands per cycle, one link masked (release 1.2) | at least 7.0 | 7.00, with the workload at 8.00 and grant to command 18 cycles on the patched bench (20 tests in 11 runs; mutants 29 of 30 and 19 of 20, coverage 99.63% and 95.82%) | patched bench under signoff --only, runs/eco2/bench_merged.txt |
| top setup and hold, release 1.2 | setup at least +20 ps at SS, hold at least +5.0 ps at FF | setup +24.6 ps at SS, hold +5.078 ps at FF, signed off (release 1.1: +26.1 and +5.0 ps) | run r9, runs/eco2/fts_top_eco2_signoff_r9.txt |
| port skew and clock slew, release 1.2 | at most 40 ps; at most 57.565 ps | 39.57 ps; 57.565 ps | goals of signoff/fts_top_eco2.toml, run r9 |
| scan chains, release 1.2 | 8 per level, lengths within 3% | top 4,180 to 4,189 flops (0.21%), the top's own segments 940 to 944 (0.42%), nine flops added (Test, section Chains of release 1.2); all shifted on the final netlist | make scan-sim and make check-top-chains on run r9 |
| flat timing and slices' clock pins, release 1.2 | flat setup at least +20 ps, flat hold at least +5 ps (and +5 ps across a slice boundary); slice pins within 10 ps, mean within 15 ps of 245 ps | flat setup +25.3 ps, hold +5.1 ps (inside the top); slice pins 237.4 to 244.0 ps, spread 6.6 ps, mean 240.9 ps | make flat-timing and make targets on run r9 (runs/eco2/flat_targets_r9.txt) |
| fabric reset tests, release 1.3 | each fails on release 1.2's RTL and passes on the sources | test=reset_pulse and test=ahb_reset: their run fails on release 1.2's RTL (bench 0 of 3 runs passed there) and passes on the sources; bench 15 of 15, mutants 29 of 30 and 19 of 20, coverage 99.64% and 95.83% | top bench under signoff --only at commit 4a3b947 |
| top setup and hold, release 1.3 | setup at least +20 ps at SS, hold at least +5.0 ps at FF, in every mode | MISS: +16.6 ps at SS (u_ahb.read_lane), -4.651 ps at FF in every mode (one input port, g_enq[2]); every other check of the flow's top passed but levels and record (drc, lvs, electrical, clocks with port skew 32.97 ps and clock slew 47.6 ps, ir 1.37%, gatesim, faults 11 of 11) | signoff run signoff/fts_top.toml --release on run r10 (runs/r10/fts_top_signoff_r10.txt) |
| slices' clock pins, release 1.3 | spread at most 10 ps at SS, mean within 15 ps of the chosen arrival (266 ps on run r10) | MISS: spread 10.4 ps, mean 266.1 ps after seven swaps (45.0 ps before) | eco/clock_eco.tcl on run r10 |
| scan chains and MBIST, release 1.3 | 8 per level, lengths within 3%; MBIST passes and flags a planted fault | top 4,181 to 4,190 flops (0.22%), the top's own segments 941 or 942 of 7,531 flops, all shifted; MBIST clean and twelve planted faults, each its own FAIL bit alone | make scan-sim, make mbist-sim and the chain checks on run r10's flow top (runs/r10/project_checks_r10.txt) |

Each figure names its run, and runs/index.rst gives every layout run with its commit. Timing figures rest on the typical-only views of the register files, so they are estimates, and so are the drop and power figures, which take each register file's power from that view.

## Building and testing

The project needs the machine's sign-off command `signoff`, which judges every level, and OpenROAD, OpenROAD-flow-scripts (in `$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog and KLayout as installed with the ASAP7 kit. `make model` needs Debian's rumur.

| Command | What it does |
|---|---|
| `make check` | the checks of every landing (CI, called by `.ci/run`): lint at three slice sizes, both benches with mutants and coverage, the slice through placement, the top's synthesis, the floorplan check and the early sign-off runs |
| `make signoff` | both levels from synthesis to GDS, the clock and setup swaps of the routed top (eco/eco.mk), the full `signoff run` of fts_slice and of signoff/fts_top_eco1.toml with --record, then the project's scripts on the swapped top's netlists; each level's release run (`signoff run` with --release, which compares its figures with the record and runs the planted faults) follows as a run of its own, since sign-off writes the record only in a run without --release; it leaves out the sign-off of signoff/fts_top.toml, which `signoff run` takes by hand |
| `make lint`, `make bench` | Verilator lint at 768, 1,024 and 1,280 VOQs per slice; both benches on RTL under signoff |
| `make fts_top-eco1`, `make eco1-release` | the clock and setup swaps of the routed top in build/fts_top_eco1, and both levels linked under build/release_eco1 |
| `make views`, `make pin-order`, `make chain-files` | the hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode, each read back), the pin tables and the chain files of both levels, from VIEWS_FROM, PIN_ORDER_FROM and CHAIN_SOURCE; `make signoff` takes them from build/release_eco1 |

No view is committed, and every result rebuilds from the committed files. The build folder can be a link to a scratch disk.

## Documents

doc/specification.rst is the specification, doc/interface.rst the ports, registers and protocols, doc/design_review.rst the review table, doc/constraints.rst the timing budgets, doc/model_findings.rst the Murphi models' findings, doc/test.rst the scan chains, TAP and MBIST procedure, and doc/integration.rst the outline, clocks, resets, budgets, supplies and the procedure for links out of service. runs/ holds the run records.

## Open

* Release 1.3 has no release commit, and its clean `make signoff`, its --record and the release runs (`signoff run ... --release` of fts_slice and of signoff/fts_top_eco1.toml) have not run. Run r10 missed three targets on the top: hold at FF on one input port (-4.651 ps on sign-off), setup at SS on the AHB-Lite read path (+16.6 ps against +20 ps) and the slices' clock pins (10.4 ps of spread against 10 ps after the swaps). Commit 999a618 changes the top's flow for each (runs/r12/record.rst): the slice clock trunk on the root's rule, the route stage's hold repair with the data inputs 25 ps early, and the AHB-Lite address pins next to the middle of the north edge. Run r12, a development run of that flow in run r10's build folder, is the only layout with the changes so far; its top routed clean with setup +13.9 ps at SS and hold +6.2 ps at FF on the flow's extraction, and after the swaps setup stood at +26.0 ps, hold at +6.2 ps, the slices' clock pins within 6.2 ps (mean 261.2 ps against the chosen 269 ps) and the port registers within 34.7 ps of their mean, all on the flow's extraction. `signoff run signoff/fts_top_eco1.toml --only slack,clocks` on it passed both checks: setup +22.681 ps at SS and hold +6.246 ps at FF in every mode, port skew 33.54 ps, clock slew 48.0 ps. Its full sign-off, flat timing, the targets script and the project's checks have not run on it. The slice of run r10 passed its sign-off with --record (commit 93cccdc, runs/r12/fts_slice_signoff_r12.txt). The setup step of the swaps now leaves clock buffers alone (commit eebe311).
* A clean `make signoff` (about 5 h 15 min: slice 1 h, top 2 h 40 min, swaps 20 min, the top's sign-off 80 min) and the top's release run (about 80 min) are longer together than one six-hour working window, and sign-off writes the record only in a run without --release, so the two cannot be one run.
* The ECO stage of release 1.2 (eco/link_mask_eco.tcl, outside make since release 1.3) judges router violations as its own or standing, and that judgement has not been seen to fail on a bad input.
* Two mutant survivors at the top, 12 and 95. 95 is argued equivalent. For 12, a complete formal proof (tests/formal/survivor12, runs/eco2/survivor12.txt, rerun on the sources with all five jobs as expected) shows that the mutant never changes what slice 1 takes from its credit port or the ready it returns, but the slice's credit inputs can differ while crd_valid is low, which sign-off counts, so no test can kill it.
* The detailed route of the top is not repeatable at twelve threads (runs r3 and r4: +14.8 and +15.4 ps of setup at SS on the flow's report).
* The bench runs take 45 s in all against sign-off's advisory 40 s, which slows gatesim and mutants.
* Documents that give layout figures (Integration, apart from the north edge's pins; Test, apart from its chain tables) still give those of runs r2 and r4; make doc-figures has not run on a layout of release 1.3.

`signoff` is the project's sign-off and is named here as a tool the project needs. No check of it was found wrong, so signoff/pending holds no 'tool:' row.
