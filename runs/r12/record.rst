Run r12: the top with the trunk rule, the input hold margin and the address pins at the middle
================================================================================================

Run r12 builds the top of commit 999a618 in run r10's build folder, which holds run r10's slice unchanged, by `make signoff` at twelve threads: the slice's stages had nothing to redo, and the top was built again from its floorplan. It answers run r10's three misses in the flow. It is a development run, not a release: the clean `make signoff` of release 1.3 has not run.

Causes and changes
------------------

Slices' clock pins. On run r10's global routes the trunk's east segment (clknet_1_1_0_fabric_clk) ran 42 um on M2 and 29 um on M3 round the crossbar's wiring in the spine, while the west one ran on M6, so the east half's feed saw a 130 ps edge and the east slices' pins arrived 48 ps after the west ones at SS. The clock-tree edit now gives the eight nets from the slices' clock pins up to the root's net the rule that the tree builder gives the root's net (CTS_NDR_0, double spacing). On run r10's own placed tree the route stage's first global route then kept both segments on M4 and M5, and the pins spread 10.0 ps against 48.2 ps (slice_pins_grt_r12.txt).

Hold at FF on the input ports. Run r10's miss (enq2_voq[2] to g_enq[2].u_port.held_voq[2]) was +17.8 ps on the global routes and -4.9 ps after extraction. The wire from the input buffer to the register read 26.6 ps at FF on the global routes and 11.4 ps extracted, and the port's own wire 4.6 ps less, so the route stage's repair saw no miss. The route stage now repairs hold with the minimum delay of the fabric's data inputs set 25 ps below the budget (Constraints, section Flow).

Setup at SS. Run r10's worst path ran from haddr[6], at x = 27 um on the north edge, through five buffers along the north band to the address decode at x = 265 um in the spine, and from there to u_ahb.read_lane, every cell at SLVT. The north edge now holds hwdata, the control pins and haddr from the west, so that haddr stands at 162 to 270 um, beside the register bank, and hsel, hready, hreadyout, hrdata and hresp follow east of the middle (Integration, section Pins). At the clock-tree stage setup at SS went from -29.2 ps to +7.6 ps, and on the global routes from -21.9 ps (first attempt below) to +8.0 ps after the stage's repair.

The route stage also gives a buffer ahead of the leaf buffer of a failing setup path's registers where they are clocked ahead of the mean and launch no path under 60 ps. No leaf qualified in either attempt: the registers of the worst paths were clocked 470 to 480 ps at SS, after the mean.

First attempt
-------------

The first attempt (commit 999a618's flow without the new pin order, 16:06) reached the global routes with setup at -21.9 ps at SS, the read path again the worst, and the slices' pins 281.6 to 291.6 ps. It was stopped in detailed routing at 16:56 to take the pin order, since its layout could not meet the release's +20 ps of setup.

Layout
------

=======================  ==========================  ==========================
Figure                   Run r10                     Run r12
=======================  ==========================  ==========================
top cells, routed        43,808                      44,267
setup at SS, clock tree  -29.2 ps                    +7.6 ps
setup at SS, global      -16.3 ps                    +8.0 ps
slice pins, global       273.3 to 321.5 ps           278.2 to 300.8 ps
router violations        14,811, 3,258, 2,623, 48,   21,187, 4,076, 3,057, 94,
                         7, 6, 6, 0                  8, 7, 2, 2, 0
setup at SS, flow        +16.7 ps (u_ahb.read_lane)  +13.9 ps (g_scan[3] lockup)
hold at FF, flow         -4.9 ps (g_enq[2] port)     +6.2 ps
slice pins before swaps  241.7 to 286.7 ps           221.1 to 254.9 ps
slice pins after swaps   261.8 to 272.2 ps           258.8 to 265.1 ps
setup at SS, swaps       +16.6 ps (no setup swap)    +26.0 ps (four setup swaps)
=======================  ==========================  ==========================

Excerpts: grt_report_r12.txt, slice_pins_grt_r12.txt, fts_top_final_report_r12.txt.

The top's back end took from 16:56 to 19:50: floorplan to global route 50 minutes, detailed routing 1 h 55 min (beside the slice's sign-off), and the swap and finish stages 15 minutes. Setup gained less from extraction than in run r10 (+8.0 ps on the global routes, +13.9 ps extracted, against -16.3 and +16.7 ps), and the worst path is now the scan input of lockup latch g_scan[3], from wire19813's long wire.

The clock swaps (eco/clock_eco.tcl) chose 269 ps, the top registers' median of 426.0 ps less 157 ps, and brought the slices' clock pins from a spread of 33.8 ps to 6.2 ps with seven swaps, mean 261.2 ps. The port registers stand within 34.7 ps of their mean at SS. The setup step (eco/setup_eco.tcl) then took the worst setup from +13.1 to +26.0 ps with four swaps to SLVT, hold at FF staying at +6.2 ps. Its first run on this layout also swapped clkbuf_slice_column_3, a clock buffer on the launch side of a path from slice 7, which would have moved two slices' clock pins after the clock swaps had placed them; the step now leaves out every cell that drives a clock net, and its second run swapped wire20725 on that path instead, with the same result for setup. Excerpt: swaps_r12.txt. The finish stage's extraction of the swapped top gave the same setup of +26.0 ps at SS and hold of +6.2 ps at FF (fts_top_eco1_final_report_r12.txt). Picture of the flow's top: fts_top_r12.png.

Not run
-------

`signoff run signoff/fts_top_eco1.toml --only slack,clocks` (-j 12, 16 minutes) on the swapped top passed slack in 72 of 72 items, with setup +22.681 ps at SS and hold +6.246 ps at FF in every mode, and clocks in 32 of 32, with port skew 33.54 ps and clock slew 48.0 ps at TT (fts_top_eco1_slack_clocks_r12.txt). These meet the release's goals of +20 ps, +5 ps, 40 ps and 57.565 ps, which the goals check itself did not judge in a run with --only. The full sign-off of signoff/fts_top_eco1.toml, the project's checks, flat timing and the targets script have not run on run r12, nor has the release run of either level. The slice's sign-off with --record on run r10's slice (commit 93cccdc, -j 3) gave SIGNOFF PASS with 28 checks, and recorded its 15 figures in runs/signoff.csv, among them 32,742 timed endpoints and 7 exceptions now that scan_en is timed in shift mode. An attempt to give make signoff each level's release run in the same run as --record failed at once on the slice, since sign-off writes the record only in a run of its own (SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own).
