Runs
====

Each row is one run that decided something. Slack is setup at SS in func mode with 35 ps of uncertainty, 5% OCV and 10% on the register files, in ps; hold is the worst of SS and FF. Dashes mark figures the run did not produce. Records: `synthesis_size.rst`, `placement.rst`.

===  =========  =========  ==============  ========  =========  ======  ========  =====  ===========  ====================================================
Run  Commit     Level      Stage           WNS       TNS        Hold    Overflow  DRC    Utilization  Notes
===  =========  =========  ==============  ========  =========  ======  ========  =====  ===========  ====================================================
s1   1f13069    fts_slice  synthesis       -         -          -       -         -      -            30,840 cells; 25,444 at 768 VOQs, 37,336 at 1,280
p1   df0ba47    fts_slice  placement       -204.2    -          -       0         -      45.1%        scan feed-through only; core 114.3 x 95.6 um
p1   df0ba47    fts_top    placement       -469.5    -          -       3,136     -      77.1%        test_mode, scan_en, allocator, reset pin, spine
b1   (scratch)  fts_slice  final, routed   -195.3    -1,558     5.8     0         0      46.4%        feed-through only, flops met; 2 rail shorts to macros
p2   aaf349f    fts_slice  stitched        +30.2     0          -8.0    0         -      51.2%        every mode, placement parasitics; hold before CTS
b2   aaf349f    fts_slice  global route    +11.9     -          15.1    0         -      52.4%        to flops; run from the unstitched placement
p3   bb11c05    fts_slice  stitched        +1.3      0          -7.8    0         -      51.2%        every mode; shift +891.7; rows cut beside the state macros
b3   bb11c05    fts_slice  final, routed   +16.3     0          10.1    0         0      52.6%        37 min detailed route at 8 threads; runs/backend.rst
s3   5791a41    fts_slice  sign-off        +16.3     0          10.1    0         0      52.6%        27 checks passed, ir failed (1.81%, limit 0.4%)
t1   e59fadf    fts_slice  detailed route  +20.2     0          15.0    0         -      52.6%        1.08 um M5 straps; 2,999 router violations after three passes
p4   bb11c05    fts_top    stitched        +0.6      -          -0.5    1,526     -      74.2%        spine 43.2 um, placement-time slice views
p5   e59fadf    fts_top    stitched        -48.1     -          -0.6    292       -      71.0%        spine 54 um, routed slice's views; every mode
b4   e59fadf    fts_top    clock tree      -83.9     -2,533.8   10.0    -         -      71.2%        AHB-Lite read path; stopped in detailed route
b5   b8d896a    fts_top    final, routed   -32.0     -58.1      -7.1    0         0      71.3%        before the ECO stage; detailed route 2 h 10 min at 8 threads
s5   6fb9801    fts_top    sign-off        -32.0     -          -2.9    0         0      71.3%        layout and timing checks; slack, clocks, electrical failed
s6   0249a73    fts_top    sign-off        -32.0     -          -2.9    0         1,082  71.3%        every check on run b5; 23 passed, ir (7.35%) and drc failed
b6   bf003e2    fts_top    final, ECO      0.0       0          1.5     0         0      71.3%        latches moved, 10 leaves split, 28 SLVT swaps; runs/backend.rst
s7   253b969    fts_top    sign-off        0.0       0          4.9     0         -      71.3%        all but drc, mutants, coverage; routing and lvs failed (patches)
s9   225ff03    fts_top    sign-off        0.0       0          4.9     0         -      71.3%        as s7 after the patch and GDS fixes; ir and electrical open
i1   (scratch)  fts_top    ir trial        -         -          -       -         -      -            run b5 with pad-sized bumps: 7.28% VDD, 7.17% VSS
i2   (scratch)  fts_top    ir trial        -         -          -       -         -      -            M8 and M9 2.0 um at 6.0 um pitch: 3.17%
i3   (scratch)  fts_top    ir trial        -         -          -       -         -      -            M8 0.96 um at 2.92 um pitch, M9 as i2: 2.57%
b7   (scratch)  fts_slice  final, routed   +39.3     0          9.2     0         0      52.6%        register files strapped at 0.54 um; 90 min route at 4 threads
s8   225ff03    fts_slice  sign-off        +39.3     0          9.2     0         0      52.6%        SIGNOFF PASS, 28 checks; ir 0.20% VDD, 0.22% VSS
t2   (scratch)  fts_top    global route    -11.8     -          10.0    >0        -      71.3%        slice of b7; M8 0.6 um at 2.2 um; overflow left after 21 extra iterations
i4   (scratch)  fts_top    ir trial        -         -          -       -         -      -            t2's tree, M8 0.6 um at 7.34 um on the slice centre lines: 2.47% VDD, 2.65% VSS
i5   (scratch)  fts_top    ir trial        -         -          -       -         -      -            as i4 with M8 at 9.79 um: 2.74% VDD, 2.90% VSS
i6   (scratch)  fts_top    ir trial        -         -          -       -         -      -            M8 2.0 um at 7.34 um, stacks of six rows: 1.71% VDD
i7   (scratch)  fts_top    ir trial        -         -          -       -         -      -            M8 2.0 um at 6.12 um, stacks of six rows: 1.58% VDD; taken
s10  33890b2    fts_slice  sign-off        +39.3     0          9.2     0         0      52.6%        run b7 with the joined-path GDS and slewed views; SIGNOFF PASS, 29 checks
b8   52bf221    fts_top    final, routed   +25.9     0          5.1     0         0      71.5%        slice of b7, grid of i7, edits on the global routes; 2 h 28 min detailed route
s11  0f73307    fts_top    sign-off        +25.9     0          3.8     0         0      71.5%        every check on run b8; 25 passed, electrical open, stale pending rows
s12  b7595e3    fts_top    ir              -         -          -       -         -      -            --only ir after the row was removed: 1.58% VDD, 1.48% VSS, PASS
s13  9c1620b    fts_top    levels          -         -          -       -         -      -            --only levels after the rows for drc and levels were removed: PASS
c1   (scratch)  fts_top    global route    +3.1      0          9.9     0         -      71.5%        b8's stitched top, slice outputs held to 28.8 fF, slew margin 30%; no pin over its limit
c2   (scratch)  fts_top    clock tree      -10.1     -90.5      10.0    -         -      71.4%        column buffer for each slice pair: slice clock pins 267.6 to 268.8 ps (c1: 221.2 to 339.4)
r1   e09363c    fts_slice  final, routed   +39.3     0          9.2     0         0      52.6%        make signoff on a clean clone, 12 threads; as run b7 stage by stage, 47 min routing
r1   e09363c    fts_slice  sign-off        +39.3     0          9.2     0         0      52.6%        SIGNOFF PASS, 27 checks, -j 3 beside the top's back end; drop 0.20% and 0.22%, 36.5 mW
r1   e09363c    fts_top    final, routed   +15.6     0          4.8     0         0      71.5%        slice pins balanced, 43,355 cells (b8: 43,200); detailed route 1 h 57 min at 12 threads
r1   e09363c    fts_top    sign-off        +12.2     0          4.8     0         0      71.5%        SIGNOFF FAIL: 27 passed, electrical failed on one load (29.54 fF against 28.8); drop 1.37%, 308.2 mW
c3   (scratch)  fts_top    global route    -14.1     -204.3     10.0    0         -      71.6%        run r1's clock tree with 35% margins: 43,720 cells, slice outputs at most 18.6 fF (r1: 22.6)
r2   e99f307    fts_slice  final, routed   +39.3     0          9.2     0         0      52.6%        release run: make signoff on a clean clone, 12 threads; as runs b7 and r1, 62 min to views
r2   e99f307    fts_slice  sign-off        +39.3     0          9.2     0         0      52.6%        SIGNOFF PASS, 28 checks; --release on the same layout: SIGNOFF PASS, 29 checks
r2   e99f307    fts_top    final, routed   +15.4     0          4.2     0         0      71.6%        35% margins, 43,720 cells; detailed route 2 h 8 min at 12 threads; runs/backend.rst
r2   e99f307    fts_top    sign-off        +15.4     0          4.7     0         0      71.6%        SIGNOFF PASS, 30 checks; drop 1.37% and 1.29%, 308.3 mW, port skew 50.6 of 55.6 ps
r2   713c4de    fts_top    release         +15.4     0          4.7     0         0      71.6%        first release run: SIGNOFF FAIL, faults 10 of 11 (a clean run found two SPEFs)
r2   77b8c56    fts_slice  release         +39.3     0          9.2     0         0      52.6%        release 1.0 (tag v1.0): SIGNOFF PASS, 29 checks, record 17 of 17
r2   77b8c56    fts_top    release         +15.4     0          4.7     0         0      71.6%        release 1.0 (tag v1.0): SIGNOFF PASS, 31 checks, faults 11 of 11
c4   (scratch)  fts_top    global route    -15.1     -198.5     10.0    0         -      71.6%        trunk segments at twice width and spacing: slice clock pins 265.9-274.8 ps
r3   a4f0574    fts_slice  final, routed   +39.3     0          9.2     0         0      52.6%        clean clone; 23 min to views; sign-off SIGNOFF PASS, 28 checks
r3   a4f0574    fts_top    final, routed   +14.8     0          4.2     0         0      71.6%        release 1.0 rebuilt: router 19,328, 3,432, 2,578, 59, 7, 6, 6, 0 violations
r3   a4f0574    fts_top    ECO, clock      +14.8     0          5.1     0         0      71.6%        six clock swaps; sign-off stopped: setup +14.8 ps below the goal of +15.4
r4   40dedbd    fts_slice  final, routed   +39.3     0          9.2     0         0      52.6%        release 1.1 run: clean clone; sign-off SIGNOFF PASS, 28 checks
r4   40dedbd    fts_top    final, routed   +15.4     0          4.2     0         0      71.6%        release 1.0 rebuilt as in run r2; router 19,330, 3,447, 2,589, 69, 6, 6, 0
r4   40dedbd    fts_top    ECO, final      +26.1     0          4.2     0         0      71.6%        six clock and two setup swaps; slice pins 7.0 ps apart, port skew 34.3 ps
r4   40dedbd    fts_top    ECO sign-off    +26.1     0          5.0     0         0      71.6%        fts_top_eco1: SIGNOFF PASS, 31 checks; frozen 8 cells resized; port skew 38.96 ps
r4   c07250b    fts_top    ECO release     +26.1     0          5.0     0         0      71.6%        release 1.1 (tag v1.1): fts_top_eco1 SIGNOFF PASS, 32 checks, faults 11 of 11, record 19 of 19
r5   4a70029    fts_top    ECO, clock      +26.1     0          4.2     0         0      71.6%        release 1.1 rebuilt from an empty folder, stage by stage; its setup step's figures
r5   1e24ba5    fts_top    ECO, link mask  -85.5     -          3.7     0         0      -            release 1.2, first attempt: 208 cells, 357 nets, routed clean; setup missed; runs/eco2/record.rst
r6   52c8be5    fts_top    ECO, link mask  -22.1     -          4.4     0         0      -            release 1.2, second attempt on run r5's build: 203 cells, routed clean (every net again); setup missed
r7   19761a4    fts_top    ECO, global     +26.1     -          4.2     -         -      -            release 1.2, third attempt: 244 cells, +33.7 ps through the change; detailed route stopped, DRT-1231
r8   9afe317    fts_top    ECO, link mask  -         -          -       -         28     -            release 1.2, fourth attempt: nets beside the new cells routed again; detailed route at 28 standing violations, stopped by hand
r9   85e4672    fts_top    ECO sign-off    +24.6     0          5.1     0         0      71.6%        release 1.2, fourth attempt: 1,290 nets routed, 0 violations of the ECO (28 standing); fts_top_eco2 SIGNOFF PASS with --record, 31 checks; flat +25.3/+5.1 ps
r10  cdbadaa    fts_slice  final, routed   +39.3     0          9.2     0         0      52.6%        sources with release 1.2's registers and the reset fixes; 56 min to views; sign-off 28 passed, record failed (scan_en now timed)
r10  cdbadaa    fts_top    final, routed   +16.7     0          -4.9    0         0      71.6%        new run of the top from the sources: 43,808 cells; router 14,811, 3,258, 2,623, 48, 7, 6, 6, 0; 2 h 25 min back end
r10  cdbadaa    fts_top    swaps           +16.6     0          -4.9    0         0      71.6%        clock swaps to a chosen 266 ps: slice pins spread 10.4 ps (45.0 before), setup swaps found none; runs/r10/record.rst
r10  4a3b947    fts_top    sign-off        +16.7     0          -4.7    0         0      71.6%        fts_top.toml --release on the flow's top: slack failed on one input port's hold at FF (every mode)
r11  4a3b947    both       make signoff    -         -          -       -         -      -            clean clone, started 07:14 and stopped at 07:41 in the slice's route stage to leave the machine to run r10
r12  999a618    fts_top    global, first   -21.9     -          -       -         -      71.6%        flow of 999a618 with release 1.2's pin order; slice pins 281.6 to 291.6 ps on the global routes; stopped in detailed routing
r12  999a618    fts_top    final, routed   +13.9     0          6.2     0         0      71.6%        address pins at the middle: 44,267 cells; router 21,187, 4,076, 3,057, 94, 8, 7, 2, 2, 0; runs/r12/record.rst
r12  eebe311    fts_top    swaps           +26.0     0          6.2     -         0      71.6%        seven clock swaps (slice pins 6.2 ps apart, mean 261.2 ps), four setup swaps; flow's extraction, not signed off
r12  93cccdc    fts_slice  sign-off        +39.3     0          9.2     0         0      52.6%        run r10's slice, --record: SIGNOFF PASS, 28 checks; 32,742 timed endpoints, 7 exceptions
r13  d02d9ee    fts_slice  final, routed   +39.3     0          9.2     0         0      52.6%        clean make signoff of release 1.3: slice as in runs r10 and r12, 56 min to views
r13  d02d9ee    fts_top    final, routed   +13.9     0          6.2     0         0      71.6%        same DEF as run r12; router 21,187, 4,076, 3,057, 94, 8, 7, 2, 2, 0; 2 h 43 min back end
r13  d02d9ee    fts_top    swaps           +26.0     0          6.2     0         0      71.6%        same seven clock and four setup swaps as run r12; slice pins 258.8 to 265.1 ps
r13  d02d9ee    fts_slice  sign-off        +39.3     0          9.2     0         0      52.6%        --record: SIGNOFF PASS, 28 checks; --release: SIGNOFF PASS, 29 checks
r13  d02d9ee    fts_top    sign-off        +22.7     0          6.2     0         0      71.6%        fts_top_eco1, --record: SIGNOFF PASS, 31 checks; port skew 33.54 ps, slew 48.0 ps; runs/r13/record.rst
r13  d02d9ee    fts_top    release         +22.7     0          6.2     0         0      71.6%        fts_top_eco1, --release: SIGNOFF PASS, 32 checks; record 20 of 20, faults 11 of 11 (tag v1.3)
===  =========  =========  ==============  ========  =========  ======  ========  =====  ===========  ====================================================

Run b1 was made on a scratch copy of the slice placed before commit df0ba47 (core 114.3 x 95.6 um). Its sign-off of placement, macros and grid passed, and routing failed on two shorts of the VDD rail to the lower state macros' obstruction on M2: the macros' bottom edge stood 6 nm above a row boundary, so the row below kept its rail. Its sign-off timing passed on every flop and macro path in every mode and corner, with a clock latency of 189 ps and a skew of 18.8 ps, and failed electrical on the slew of 30 to 37 scan-enable pins, since repaired by a slew and capacitance margin at global route.

Release 1.0 is commit 77b8c56 (tag v1.0) with the layout of run r2, whose design files are the same as at commit e99f307. Its release runs (rows r2 release) are recorded in runs/backend.rst, section "Release 1.0", with excerpts in runs/fts_slice_release_r2.txt, runs/fts_top_release_r2.txt and, for the first top release run, runs/fts_top_release_r2_first.txt.

Release 1.1 is commit c07250b (tag v1.1) with the layout of run r4: release 1.0's slice and release 1.0's top with the clock ECO of eco/ (rows r4). Run r3 was a clean run with the clock swaps alone, whose top routed to +14.8 ps of setup and whose sign-off was stopped; the ECO's setup step was written from it. Both are recorded in runs/backend.rst, section "Release 1.1: clock ECO", with excerpts in runs/fts_top_eco1_signoff_r4.txt, runs/fts_slice_signoff_r4.txt, runs/fts_top_eco1_release_r4.txt, runs/flat_timing_r4.txt and runs/targets_r4.txt, and the diagnosis in runs/fts_top_eco1_diagnosis.rst.

Release 1.2 has no release commit; its scripts run at commit 9efb40c. Run r5 rebuilt release 1.1 from an empty build folder and ran release 1.2's ECO stage on it, and runs r6 to r9 ran later versions of the stages on the same build. Runs r5 and r6 routed with no violation but missed setup, run r7's detailed route did not converge, and run r8's stalled at 28 violations that stand in release 1.1's clock trunk. Run r9's first stage (commit e6ff5f8), fix stage (85e4672) and finish gave sign-off's setup +24.6 ps and hold +5.078 ps; its row's commit is that of its last stage. runs/eco2/record.rst gives each attempt, its cause and the sign-off runs.

Release 1.3's layout is that of run r13 (commit d02d9ee). Run r10 built both levels from the sources, which now hold release 1.2's registers and the fabric reset fixes, stage by stage on one build folder, and its top missed three targets (runs/r10/record.rst). Run r11, a clean make signoff of commit 4a3b947, was stopped early. Run r12 built the top with the flow of commit 999a618 in run r10's build folder, and its swaps with the setup step of commit eebe311 (runs/r12/record.rst). Run r13 is the clean make signoff of commit d02d9ee, whose layouts equal run r12's, followed by each level's release run on its build folder (runs/r13/record.rst). Tag v1.3 marks the commit that records the top's release run.
