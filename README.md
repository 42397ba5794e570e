# Ilorin-FTS fabric transmit scheduler

fts_top is the fabric transmit scheduler of one ingress core of the fabric ingress processor. It keeps the credit and backlog of 8,192 credited virtual output queues, takes enqueue reports and credit grants on four ports each, and issues up to eight burst commands per cycle on eight fabric links. It is written in SystemVerilog for ASAP7 at 900 MHz and built in two levels: fts_slice (1,024 VOQs, four state macros and two descriptor macros) is hardened once and placed eight times in fts_top, which holds the port band, steering, the 16-to-8 descriptor crossbar, AHB-Lite registers, an IEEE 1149.1 TAP and the MBIST controller.

![fts_top, routed (run r1): eight slices around the spine, with the top's clock tree](runs/fts_top_final.png)

Run r1 is the release run: one `make signoff` on a clean clone of commit e09363c, which rebuilt both levels from synthesis to GDS and ran `signoff run` at both levels and the project's scripts. fts_slice gives SIGNOFF PASS there with 27 checks. fts_top is not signed off: its sign-off run in r1 gives SIGNOFF FAIL with 27 checks passed, among them slack in every mode and corner (setup +12.2 ps at SS, hold +4.8 ps at FF), clocks, routing, drc, lvs, ir (1.37% and 1.29%), bench, mutants and coverage, and electrical failed on one load of 29.54 fF against 28.8 fF. Run b8's five slew misses are gone. The fix for the load is committed (f3ba090) and the top's back end and sign-off must run again. On run r1's netlists xcheck, mbist-sim, scan-sim, flat-timing (setup +21.5 ps at SS, hold +4.0 ps at FF), targets and the chain and floorplan checks passed. The whole `make signoff` took 5 h 10 min. The open items stand in signoff/pending with their figures.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| burst commands per cycle, all links ready | 8.0 | 8.00 | top bench test=workload, run r1 |
| picks per slice per cycle | 2.0 | 2.00 (2.00 with one-burst VOQs) | slice bench test=workload, run s8 |
| credit grant to burst command | at most 20 cycles | 18 | top bench test=latency, run r1 |
| VOQs | 8,192 | 8,192 (SLICE_VOQS 1,024) | runs/synthesis_size.rst |
| slice cells (estimate 22,000) | 44,000 planned, 1.5 times at synthesis | 30,834 synthesized, 30,965 placed and routed | run r1 |
| top cells without slices (estimate 14,000) | 28,000 planned, 1.5 times at synthesis | 37,444 synthesized, 43,355 routed | run r1 |
| slice setup at SS, placed and stitched | within 55 ps of 1.111 ns | +1.3 ps in func, capture and mbist, +891.7 ps in shift | run p3 |
| top setup at SS, placed and stitched | within 55 ps of 1.111 ns | -48.1 ps in func, capture and mbist, +574.1 ps in shift | run p5 |
| slice setup and hold, signed off (estimate) | met in every mode and corner | setup +39.3 ps, hold +9.2 ps | run r1 (SIGNOFF PASS) |
| top setup and hold, sign-off views (estimate) | met in every mode and corner | met: 72 of 72 items, setup +12.2 ps at SS, hold +4.8 ps at FF | run r1 |
| flat timing across both levels (estimate) | met in every mode and corner | setup +21.5 ps at SS, hold +4.0 ps at FF | make flat-timing in run r1 (runs/flat_timing_r1.txt) |
| slice static drop (estimate) | 0.4% | 0.20% on VDD, 0.22% on VSS | run r1 (run s3: 1.81%) |
| top static drop (estimate) | 2.0% | 1.37% on VDD, 1.29% on VSS | run r1 (run s6: 7.17% and 7.35%) |
| slice utilization | 53% | 52.6% routed | run r1 |
| channels between slices | at most 12 um | 10.8 um | make targets on run r1 |
| top outline | four slices across, two up | 482.11 x 260.28 um, 125,484 um2, aspect ratio 1.85 | doc/specification.rst, Floorplan |
| SLVT share | at most 32% | 7.9% slice, 5.7% top, routed | make targets on run r1 |
| scan chains | 8 per level, lengths within 3% | slice 405 or 406 flops; top chains 4,180 to 4,188 flops (940 of the top's own), all shifted on the final netlists | run r1, make scan-sim and make chain-files (runs/r1/chains) |
| MBIST through the TAP | passes, and flags a planted fault | clean run passed; twelve faults, planted one a run in every slice and twice in each of the six macro positions, each set its own FAIL bit alone, on the final netlists | make mbist-sim of commit 238a48b on run r1's netlists (the run's own, of one fault, passed too) |
| clock at the slice | planned from the floorplan | latency 191 ps, skew 10 ps at the port registers at SS, clock slew 32.9 ps at TT, signed off | run r1 |
| clock at the top | balanced against the slices | slice clock pins 218.7 to 259.8 ps at SS (run b8: 201.3 to 298.6) against a register median of 403.4 ps, with 157 ps inside the slice | make targets on run r1 with its parasitics |
| mutants caught, slice | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | run s8 |
| mutants caught, top | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (one more proved equivalent); survivors 12 and 95 are in runs/fts_top_mutant_survivors.txt | bench of commit 97e3f43, signoff --only mutants |
| RTL coverage, slice | 90% lines and branches | 100% and 100% | run s8 |
| RTL coverage, top | 90% lines and branches | 99.63% and 95.79% | run r1 |

Each figure names its run, and runs/index.rst gives every layout run with its commit. Timing figures rest on the typical-only views of the register files, so they are estimates. Sign-off takes each register file's power from its timing view alone, about 4.97 mW an instance in the bench workload, which is above the specification's estimates of 1.1 and 0.5 mW: the drop and power figures rest on that typical-only view, so they are estimates and upper bounds.

## Building and testing

The project needs the machine's sign-off command `signoff`, which judges every level, and OpenROAD, OpenROAD-flow-scripts (in `$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog and KLayout as installed with the ASAP7 kit. `make model` needs Debian's rumur.

| Command | What it does |
|---|---|
| `make check` | the checks of every landing (CI): lint at three slice sizes, both benches with mutants and coverage under signoff, the slice through placement, the floorplan check and the early sign-off runs of both levels |
| `make signoff` | both levels rebuilt from synthesis to GDS, the full `signoff run` of each, then the project's scripts: xcheck, mbist-sim, scan-sim, flat-timing, targets and the chain and floorplan checks; several hours |
| `make lint` | Verilator lint of both levels at 768, 1,024 and 1,280 VOQs per slice |
| `make bench` | both benches on RTL under signoff |
| `make model` | the two Murphi models (outside CI, about three minutes) |
| `make flow` | synthesis to placement of both levels |
| `make layout` | clock tree, routing (with the top's edits on the global routes), the top's threshold-voltage swap stage, and GDS of both levels |
| `make pictures` | pictures of both final layouts |
| `make views` | the hand-off views of both levels from their final databases (below) |
| `make pin-order` | each level's pins with side, layer, position and order, and the check of the top's south edge |
| `make chain-files` | each level's scan chains, flop by flop in shift order, from the final netlists |
| `make doc-figures` | the figures of the test and integration chapters, from a build folder |

The test command of CI is `make check`, which `.ci/run` calls. The build folder can be a link to a scratch disk, and every result rebuilds from the committed files.

## Hand-off views

`make views` writes into build/views, for fts_slice and for fts_top: the GDS, the LEF abstract, Liberty at SS, TT and FF (each written in an OpenROAD session with its corner alone and without the clock port's driving cell), the netlist, SPEF for each corner and the SDC of each mode (func, shift, capture, mbist). It then reads every view back into OpenROAD and fails if one is missing or does not read. The kit has one set of extraction rules, so the three SPEF files of a level hold the same extraction. VIEWS_FROM names another build folder. No view is committed.

## Documents

doc/specification.rst is the specification with its floorplan, outline and clocking, doc/interface.rst the ports, registers and protocols of both levels, doc/design_review.rst the review table, doc/constraints.rst the derivation of the timing budgets, doc/model_findings.rst what the Murphi models check, doc/test.rst the scan chains, TAP and MBIST procedure for the test team, and doc/integration.rst the outline, clocks, resets, budgets, supplies and layers for chip integration. runs/ holds the run records: runs/index.rst, runs/synthesis_size.rst, runs/placement.rst and runs/backend.rst.

## Status

RTL freeze is declared at commit b8d896a. From then on an RTL change needs a reason from a report, a review or a failing test.

Closed: the specification, interface and review table; both Murphi models; the RTL of both levels, which lints at 768, 1,024 and 1,280 VOQs per slice; both benches with mutants and coverage, in CI, with the descriptor latency specified and tested; constraints for every mode; the flow from synthesis to GDS at both levels, with the scan chains, the clock trees (the top's with a buffer for each slice column), the slice's views (slew limit on inputs, load limit on outputs), the check of slews and loads on the global routes and the top's swap stage; `make signoff`, which builds the slice, then the top beside the slice's sign-off, redoes only the stages whose inputs changed and skips a level's sign-off that passed on unchanged inputs; one clean run of it (run r1), in which fts_slice gives SIGNOFF PASS; the hand-off views, pin tables, chain files and the test and integration chapters; a planted fault for each of the project's own checks; CI in three lanes.

Open, each with its figure in signoff/pending:

* fts_top is not signed off. In run r1 its only miss so far is one load of 29.54 fF at u_slice1/sw_rdata[6] against the views' 28.8 fF, which the global routes read at 22.41 fF; repair's margins at the top are now 35% (runs/fts_top_electrical_r1.txt), and the top's route stage and sign-off must run again;
* a clean `make signoff` that passes at both levels is still to be made, and release 1.0 waits for it;
* the slices' clock pins still spread over 41.1 ps at SS in run r1 (218.7 ps in the west half, about 255 ps in the east), down from 97.3 ps in run b8, although the tree's two halves are laid out alike; the cause is not yet found;
* the test and integration chapters carry the figures of runs b7, b8 and s11, and are refreshed with `make doc-figures` from the release run;
* the pin-order script checks the top's south edge alone, and the project's simulations keep fixed time-outs that a loaded machine can exceed;
* two mutant survivors at the top: 95 is argued equivalent, and 12's equivalence proof was not decided (runs/fts_top_mutant_survivors.txt).

`signoff` is the project's sign-off and is named here as a tool the project needs. No check of it was found wrong, so signoff/pending holds no 'tool:' row.
