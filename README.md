# Ilorin-FTS fabric transmit scheduler

fts_top is the fabric transmit scheduler of one ingress core of the fabric ingress processor. It keeps the credit and backlog of 8,192 credited virtual output queues, takes enqueue reports and credit grants on four ports each, and issues up to eight burst commands per cycle on eight fabric links. It is written in SystemVerilog for ASAP7 at 900 MHz and built in two levels: fts_slice (1,024 VOQs, four state macros and two descriptor macros) is hardened once and placed eight times in fts_top, which holds the port band, steering, the 16-to-8 descriptor crossbar, AHB-Lite registers, an IEEE 1149.1 TAP and the MBIST controller.

![fts_top, routed (runs r12 and r13, the layout of release 1.3): eight slices around the spine, with the top's clock tree](runs/r12/fts_top_r12.png)

## Releases

| Release | Commit | Layout | Change | Verdict |
|---|---|---|---|---|
| 1.3 | tag v1.3 (layout built at d02d9ee) | run r13 | release 1.2's LINK_MASK and LINK_DRAINED taken into the sources, the fabric reset fixes (the pins stay low after a pulse shorter than a period, and an AHB-Lite data phase that meets a reset ends with ERROR), scan_en timed in shift mode, the top built by the flow and then the clock and setup swaps of eco/eco.mk | SIGNOFF PASS at fts_slice (28 checks) and fts_top_eco1 (31 checks) in one clean `make signoff` of commit d02d9ee, with --record; setup +22.681 ps at SS, hold +6.246 ps at FF; project checks passed; `--release` on run r13's build folder: SIGNOFF PASS at fts_slice (29 checks) and fts_top_eco1 (32 checks, record 20 of 20, faults 11 of 11) |
| 1.2 | 9efb40c (no tag) | run r9 (attempt 4) | LINK_MASK and LINK_DRAINED, a functional ECO of release 1.1's routed top (eco/eco2.mk) | SIGNOFF PASS at fts_top_eco2 on run r9's layout, built stage by stage and recorded with --record (setup +24.6 ps, hold +5.078 ps, frozen 4 of 4); no clean `make signoff` and no `--release`. Its RTL has the reset faults that release 1.3 mends |
| 1.1 | c07250b (tag v1.1) | run r4 | clock ECO of release 1.0's routed top: eight threshold-voltage swaps, no cell moved, no wire changed (eco/eco.mk) | SIGNOFF PASS at fts_slice and fts_top_eco1 in a clean `make signoff` of commit 40dedbd; `--release`: SIGNOFF PASS, 32 checks |
| 1.0 | 77b8c56 (tag v1.0) | run r2 | first release of both levels | SIGNOFF PASS at fts_slice and fts_top in a clean `make signoff` of commit e99f307; `--release`: SIGNOFF PASS at both levels |

Release 1.3 builds the top from the sources, which now hold release 1.2's registers, and mends two faults of release 1.2. The pins that the fabric reset gates (enqN_ready, crdN_ready, cmdN_valid, hreadyout, hresp) are gated by the raw reset and by the reset synchronizer's output, so a pulse shorter than a clock period no longer lets them take transfers before the logic behind them clears. An AHB-Lite transfer whose data phase meets a fabric reset ends with ERROR after it and changes nothing, and at power-up the bus's hready must be high at one edge of the fabric reset (Interface, section Resets). scan_en is no longer held in shift mode at either level, so its tree to the scan enables is timed against its 40% budget. `make signoff` builds the top with the flow and then the swap stages of eco/eco.mk, and signs off signoff/fts_top_eco1.toml. Run r13 (runs/r13/record.rst) is that make signoff on a clean clone of commit d02d9ee; its layouts equal those of the development run r12 file for file.

Release 1.2's scripts and patches (eco/eco2.mk, eco/link_mask_eco.tcl, eco/link_mask_fix.tcl, eco/spef_without.py, eco/picture_eco2.tcl, eco/eco2/, designs/fts_top_eco2.json, signoff/fts_top_eco2.toml) stay in the tree but outside make and CI, since the sources already hold the change; they run at commit 9efb40c. The judgement of router violations in eco/link_mask_eco.tcl has a test of its own, outside make and CI like the script: `tclsh tests/eco_judgement/run.tcl` runs that judgement, cut from the script, on made-up reports, and `bash tests/eco_judgement/mutants.sh` sees the test fail on altered copies of the script (runs/eco2/record.rst, section Judgement of router violations, tested). runs/eco2/record.rst gives its attempts and figures. Release 1.1 put the slices' clock pins within 7.0 ps of each other at SS and raised setup at SS from +15.4 to +26.1 ps (runs/backend.rst, section Release 1.1: clock ECO; runs/fts_top_eco1_diagnosis.rst). Releases 1.0 and 1.1 rebuild at their tags, since the sources at later commits hold the newer RTL.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| burst commands per cycle, all links ready | 8.0 | 8.00 | top bench test=workload in the sign-off of run r13 |
| burst commands per cycle, one link masked | at least 7.0 | 7.00 | top bench in the sign-off of run r13 |
| picks per slice per cycle | 2.0 | 2.00 (2.00 with one-burst VOQs) | slice bench test=workload in the sign-off of run r13 |
| credit grant to burst command | at most 20 cycles, from the edge that takes the grant to the edge that takes the command | 19 | top bench test=latency in the sign-off of run r13 |
| VOQs | 8,192 | 8,192 (SLICE_VOQS 1,024) | runs/synthesis_size.rst |
| slice cells (estimate 22,000) | 44,000 planned, 1.5 times at synthesis | 30,834 synthesized, 30,965 placed and routed | run r13 |
| top cells without slices (estimate 14,000) | 28,000 planned, 1.5 times at synthesis | 37,377 synthesized, 44,267 routed | run r13 |
| slice setup at SS, placed and stitched | within 55 ps of 1.111 ns | +1.3 ps in func, capture and mbist, +891.7 ps in shift | run p3 |
| top setup at SS, placed and stitched | within 55 ps of 1.111 ns | -48.1 ps in func, capture and mbist, +574.1 ps in shift | run p5 |
| slice setup and hold, signed off (estimate) | met in every mode and corner | setup +39.3 ps at SS, hold +9.2 ps at FF | run r13 (SIGNOFF PASS) |
| top setup and hold, signed off (estimate) | setup at least +20 ps at SS, hold at least +5.0 ps at FF, in every mode | setup +22.681 ps at SS, hold +6.246 ps at FF, 72 of 72 items; shift mode +748.9 ps of setup at SS | run r13, fts_top_eco1 (SIGNOFF PASS) |
| flat timing across both levels (estimate) | setup at least +20 ps at SS, hold at least +5 ps at FF in every mode, and +5 ps where the worst path crosses a slice boundary | setup +21.8 ps at SS, hold +6.2 ps at FF, the worst hold path inside the top, so every path across a slice boundary has at least +6.2 ps | make flat-timing and make targets in run r13 (runs/r13/flat_targets_r13.txt) |
| slice static drop (estimate) | 0.4% | 0.20% on VDD, 0.22% on VSS | run r13 |
| top static drop (estimate) | 2.0% | 1.37% on VDD, 1.29% on VSS | run r13 |
| slice utilization | 53% | 52.6% routed | run r13 |
| channels between slices | at most 12 um | 10.8 um | make targets on run r13 |
| top outline | four slices across, two up | 482.11 x 260.28 um, 125,484 um2, aspect ratio 1.85 | doc/specification.rst, Floorplan; run r13 |
| SLVT share | at most 32% | 7.9% slice, 6.2% top, routed | make targets on run r13 |
| scan chains | 8 per level, lengths within 3% | slice 405 or 406 flops; top chains 4,181 to 4,190 flops (0.21%), the top's own segments 941 or 942, all shifted on the final netlists | make scan-sim, the chain checks and make chain-files on run r13 |
| MBIST through the TAP | passes, and flags a planted fault | clean run passed; twelve faults, planted one a run in every slice and twice in each of the six macro positions, each set its own FAIL bit alone, on the final netlists | make mbist-sim on run r13 |
| clock at the slice | planned from the floorplan | latency 191 ps, skew 10.2 ps at the port registers at SS, clock slew 32.9 ps at TT, signed off | run r13 |
| slices' clock pins | spread at most 10 ps at SS, mean within 15 ps of the chosen arrival (269 ps on run r13: the top registers' median of 426.0 ps less 157 ps inside the slice) | 258.8 to 265.1 ps, spread 6.2 ps, mean 261.2 ps, after seven swaps (221.1 to 254.9 ps before) | eco/clock_eco.tcl and make targets on run r13 |
| port skew and clock slew at the top | port skew at most 40 ps; clock slew at most 57.565 ps at TT | port skew 33.54 ps at SS (30.35 ps at TT, 28.34 ps at FF); clock slew 48.0 ps at TT | goals and clocks check of signoff/fts_top_eco1.toml on run r13 |
| mutants caught, slice | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | run r13 |
| mutants caught, top | 26 of 30, 14 of 20 | 29 of 30, 19 of 20; survivors 12 and 95 are in runs/fts_top_mutant_survivors.txt | run r13 |
| RTL coverage, slice | 90% lines and branches | 100% and 100% | run r13 |
| RTL coverage, top | 90% lines and branches | 99.64% and 95.83% | run r13 |
| fabric reset tests | each fails on release 1.2's RTL and passes on the sources | test=reset_pulse and test=ahb_reset: their run fails on release 1.2's RTL (bench 0 of 3 runs passed there) and passes on the sources | top bench under signoff --only at commit 4a3b947; the top bench passed 15 of 15 in the sign-off of run r13 |

Each figure names its run, and runs/index.rst gives every layout run with its commit. Timing figures rest on the typical-only views of the register files, so they are estimates, and so are the drop and power figures, which take each register file's power from that view.

## Building and testing

The project needs the machine's sign-off command `signoff`, which judges every level, and OpenROAD, OpenROAD-flow-scripts (in `$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog and KLayout as installed with the ASAP7 kit. `make model` needs Debian's rumur.

| Command | What it does |
|---|---|
| `make check` | the checks of every landing (CI, called by `.ci/run`): lint at three slice sizes, both benches with mutants and coverage, the slice through placement, the top's synthesis, the floorplan check, the early sign-off runs |
| `make signoff` | both levels from synthesis to GDS, the clock and setup swaps of the routed top (eco/eco.mk), the full `signoff run` of fts_slice and of signoff/fts_top_eco1.toml with --record, then the project's scripts on the swapped top's netlists; each level's release run (`signoff run` with --release, which compares its figures with the record and runs the planted faults) follows as a run of its own, since sign-off writes the record only in a run without --release; it leaves out the sign-off of signoff/fts_top.toml, which `signoff run` takes by hand |
| `make lint`, `make bench` | Verilator lint at 768, 1,024 and 1,280 VOQs per slice; both benches on RTL under signoff |
| `make fts_top-eco1`, `make eco1-release` | the clock and setup swaps of the routed top in build/fts_top_eco1, and both levels linked under build/release_eco1 |
| `make views`, `make pin-order`, `make chain-files` | the hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode, each read back), the pin tables and the chain files of both levels, from VIEWS_FROM, PIN_ORDER_FROM and CHAIN_SOURCE; `make signoff` takes them from build/release_eco1 |

No view is committed, and every result rebuilds from the committed files. The build folder can be a link to a scratch disk.

## Documents

doc/specification.rst is the specification, doc/interface.rst the ports, registers and protocols, doc/design_review.rst the review table, doc/constraints.rst the timing budgets, doc/model_findings.rst the Murphi models' findings, doc/test.rst the scan chains, TAP and MBIST procedure, and doc/integration.rst the outline, clocks, resets, budgets, supplies and the procedure for links out of service. runs/ holds the run records.

## Open

* A clean `make signoff` (run r13: 5 h 10 min, of which the slice 56 min, the top's back end 2 h 43 min, swaps 9 min, the top's sign-off 67 min and flat timing) and the top's release run (80 min in run r13) are longer together than one six-hour working window, and sign-off writes the record only in a run without --release, so the two cannot be one run: release 1.3's release run of the top ran in a later window on run r13's build folder.
* Two mutant survivors at the top, 12 and 95. 95 is argued equivalent. For 12, a complete formal proof (tests/formal/survivor12, runs/eco2/survivor12.txt, rerun on the sources with all five jobs as expected) shows that the mutant never changes what slice 1 takes from its credit port or the ready it returns, but the slice's credit inputs can differ while crd_valid is low, which sign-off counts, so no test can kill it.
* The top's detailed route at twelve threads gave different results in runs r3 and r4 (+14.8 and +15.4 ps of setup at SS on the flow's report), whose causes were not found; runs r12 and r13, from the same inputs, gave the same route pass for pass and the same DEF.
* The top's bench runs take 42 s in all in the sign-off of run r13 and 49 s in its release run, against sign-off's advisory 40 s, which slows gatesim and mutants.

`signoff` is the project's sign-off and is named here as a tool the project needs. No check of it was found wrong, so signoff/pending holds no 'tool:' row.
