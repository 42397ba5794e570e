# Ilorin-FTS fabric transmit scheduler

fts_top is the fabric transmit scheduler of one ingress core of the fabric ingress processor. It keeps the credit and backlog of 8,192 credited virtual output queues, takes enqueue reports and credit grants on four ports each, and issues up to eight burst commands per cycle on eight fabric links. It is written in SystemVerilog for ASAP7 at 900 MHz and built in two levels: fts_slice (1,024 VOQs, four state macros and two descriptor macros) is hardened once and placed eight times in fts_top, which holds the port band, steering, the 16-to-8 descriptor crossbar, AHB-Lite registers, an IEEE 1149.1 TAP and the MBIST controller.

![fts_top, routed (run b6): eight slices around the spine, with the top's clock tree](runs/fts_top_final.png)

![fts_slice, routed (run b7): register files, clock net and the grid's rows](runs/fts_slice_final.png)

fts_slice is signed off: its full sign-off run (s8, commit 225ff03) gives SIGNOFF PASS, with a static drop of 0.22% after the register files got straps of their own. fts_top is not. Its complete run (s6, on the layout of run b5) passed 23 checks and failed ir and drc. After the ECO and swap stages (run b6) the top meets setup and hold in every mode and corner, its clocks and lvs pass, and a sign-off run of every check but drc, mutants and coverage (s9) leaves open the static drop, 13 pins of slew up to 0.343 ns, and the levels check, since the top is still built on the slice of run b3. The open items stand in signoff/pending with their figures.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| burst commands per cycle, all links ready | 8.0 | 8.00 | top bench test=workload, runs s6 and s9 |
| picks per slice per cycle | 2.0 | 2.00 (2.00 with one-burst VOQs) | slice bench test=workload, run s8 |
| credit grant to burst command | at most 20 cycles | 18 | top bench test=latency, runs s6 and s9 |
| VOQs | 8,192 | 8,192 (SLICE_VOQS 1,024) | runs/synthesis_size.rst |
| slice cells (estimate 22,000) | 44,000 planned, 1.5 times at synthesis | 30,834 synthesized, 30,965 placed and routed | runs s8 and b7 |
| top cells without slices (estimate 14,000) | 28,000 planned, 1.5 times at synthesis | 37,436 synthesized, 41,725 routed | runs s9 and b6 |
| slice setup at SS, placed and stitched | within 55 ps of 1.111 ns | +1.3 ps in func, capture and mbist, +891.7 ps in shift | run p3 |
| top setup at SS, placed and stitched | within 55 ps of 1.111 ns | -48.1 ps in func, capture and mbist, +574.1 ps in shift | run p5 |
| slice setup and hold, signed off (estimate) | met in every mode and corner | setup +39.3 ps, hold +9.2 ps | run s8 |
| top setup and hold, sign-off views (estimate) | met in every mode and corner | met: 72 of 72 items, setup 0.0 ps at a lockup latch that borrows, hold +4.9 ps | run s9 (run s6 before the ECO: -32.0 and -2.9 ps) |
| flat timing across both levels (estimate) | met in every mode and corner | setup -57.3 ps at SS, from a 1.4 ns edge into a slice input that the slice's views do not see; hold +4.9 ps at FF | make flat-timing on run s9's layout and parasitics |
| slice static drop (estimate) | 0.4% | 0.20% on VDD, 0.22% on VSS | run s8 (run s3: 1.81%) |
| top static drop (estimate) | 2.0% | 7.17% on VDD, 7.35% on VSS; 2.57% in trial i3 with a denser M8 | runs s6 and s9, trial i3 |
| slice utilization | 53% | 52.6% routed | run b7 |
| channels between slices | at most 12 um | 10.8 um | make targets on run b6 |
| top outline | four slices across, two up | 482.11 x 260.28 um, 125,484 um2, aspect ratio 1.85 | doc/specification.rst, Floorplan |
| SLVT share | at most 32% | 7.9% slice, 5.7% top, routed | make targets on runs b3 and b6 |
| scan chains | 8 per level, lengths within 3% | slice 405 or 406 flops; top chains 4,180 to 4,188 flops (940 of the top's own), all shifted on the final netlists | runs b3 and b6, make scan-sim |
| MBIST through the TAP | passes, and flags a planted fault | clean run passed; a fault planted in slice 2's state macro 3 set FAIL bit 18 alone, on the final netlists | make mbist-sim on runs b3 and b6 |
| clock at the slice | planned from the floorplan | latency 191 ps, skew 16 ps at SS, clock slew 32.9 ps at TT, signed off | run s8 |
| clock at the top | balanced against the slices | insertion 181.8 to 430.8 ps at SS, 244.8 ps setup skew counting the slices' pins; clock slew within 60 ps at TT | make targets on run b6 with its parasitics, run s9 |
| mutants caught, slice | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | run s8 |
| mutants caught, top | 26 of 30, 14 of 20 | 27 of 30, 15 of 20; the eight survivors are in runs/fts_top_mutant_survivors.txt | run s6 |
| RTL coverage, slice | 90% lines and branches | 100% and 100% | run s8 |
| RTL coverage, top | 90% lines and branches | 99.6% and 95.8% | run s6 |

Each figure names its run, and runs/index.rst gives every layout run with its commit. Timing figures rest on the typical-only views of the register files, so they are estimates.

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
| `make layout` | clock tree, routing, the top's ECO and threshold-voltage swap stages, and GDS of both levels |
| `make pictures` | pictures of both final layouts |

The test command of CI is `make check`, which `.ci/run` calls. The build folder can be a link to a scratch disk, and every result rebuilds from the committed files.

## Documents

doc/specification.rst is the specification with its floorplan, outline and clocking, doc/interface.rst the ports, registers and protocols of both levels, doc/design_review.rst the review table, doc/constraints.rst the derivation of the timing budgets, and doc/model_findings.rst what the Murphi models check. runs/ holds the run records: runs/index.rst, runs/synthesis_size.rst, runs/placement.rst and runs/backend.rst.

## Status

RTL freeze is declared at commit b8d896a. From then on an RTL change needs a reason from a report, a review or a failing test.

Closed: the specification, interface and review table; both Murphi models; the RTL of both levels, which lints at 768, 1,024 and 1,280 VOQs per slice; both benches with mutants and coverage, in CI; constraints for every mode; the flow from synthesis to GDS at both levels, with the scan chains, the clock trees, the slice's views and the top's ECO and swap stages; placement of both levels within 55 ps in every mode; the `make signoff` target; the slice's sign-off (run s8, SIGNOFF PASS); a complete sign-off run of the top (run s6); the project's scripts on the final netlists (xcheck, scan-sim, mbist-sim, targets, the chain and floorplan checks pass, flat-timing as below).

Open, each with its figure in signoff/pending:

* the top is built on the slice of run b3, and must be built again on the slice of run b7, whose supply pins changed; until then its levels check stays open;
* the top's static drop, 7.35% against 2.0%: the check feeds each slice's power into its thin M5 supply pins along the slice's centre line, and trials on a copy of the layout reached 2.57% with M8 straps at 2.92 um, while a build on the new slice with M8 at 2.2 um (trial t2) did not clear global routing; the slice's pins and the top's mesh are to be widened together in the rebuild;
* the top's drc: the M6 and M7 pads of the grid's M5 to M8 via stacks break M6.W.2 and V7.M7.EN.1, and the 1.6 um mesh straps stand 0.4 um apart where 1.0 um is asked (a rule that stock blocks break too);
* 13 pins of the top with slews up to 0.343 ns at SS, left by the ECO stage's repair;
* flat timing: the slices' timing views carry no slew limit on their inputs, so long top nets reach them with slews up to 1.4 ns that neither level's sign-off sees (below);
* the locked macro power adds the requirements' 1.1 and 0.5 mW a register file to the 4.97 mW that the kit's view already gives, so both levels' drop is judged at about 3.5 times the slices' power that the requirements count; this limit misstates the requirements, and the item stands in signoff/pending;
* the ECO stage stops with STA-2203 after it has written its database and report, so `make` ends there on a clean build until the cause is found;
* the ECO stage's detailed route goes over the whole die again (2 hours at eight threads);
* the clock leaf buffer clkbuf_leaf_125 drives nothing since the lockup latches moved;
* the hold margin at the port input enq2_voq[1] is 1.5 ps at FF after the swaps;
* eight mutant survivors at the top, above the bars, still need sharper tests.

`signoff` is the project's sign-off and is named here as a tool the project needs. No check of it was found wrong, so signoff/pending holds no 'tool:' row.
