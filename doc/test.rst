Test
====

fts_top is tested through eight muxed-scan chains and through a built-in self-test (MBIST) of its 48 register files, which is started and read through an IEEE 1149.1 test access port (TAP). Every fabric_clk flop of both levels is a scan flop (SDFHx1_ASAP7_75t_L) except three in the top, and the tck domain stays out of the chains. The figures below come from the final netlists of run r13, the layout of release 1.3 (one make signoff on a clean clone of commit d02d9ee, which built both levels and ran the clock and setup swaps on the routed top), from the RTL, or from the run named beside them. The netlist of the top is that of the swapped top, whose swaps change the threshold-voltage flavour of eleven cells, none of them a flop, latch or clock gate, and no connection. The TAP and run-time figures come from a gate-level simulation of those netlists (make doc-figures on run r13), which is not one of the project's checks. Each table that holds figures names its source.

Scan
----

Modes
~~~~~

The chains shift on scan_clk, which the tester drives on the fabric_clk pin, and capture on fabric_clk at speed.

=======  =========  =======  ==================  ===========================  ================================
Mode     test_mode  scan_en  fabric_rst_n        Clock on the fabric_clk pin  tck and trst_n
=======  =========  =======  ==================  ===========================  ================================
shift    1          1        1                   scan_clk, 10 ns period       not used, trst_n may be held low
capture  1          0        set by the pattern  fabric_clk, 1.111 ns period  not used
=======  =========  =======  ==================  ===========================  ================================

In both modes test_mode bypasses the reset synchronizer, so fabric_rst_n drives the synchronous resets of the top and, through the reset pipeline, of the slices. The shift constraints hold fabric_rst_n at 1, because the gates that pull the ready, valid and hreadyout pins low with the reset would otherwise hold those pins. In capture, fabric_rst_n is a tester input like any other, and it must change only between capture pulses. The scan simulation (make scan-sim) on the netlists of run r13 shifted with trst_n low, which keeps the TAP in Test-Logic-Reset and clears MBIST_STATUS. A test that must keep an MBIST result across scan keeps trst_n high and tck still instead.

The pin budgets of both modes are given in the constraints chapter, section Top ports. At SS in shift mode, the layout of run r13 leaves 1,358.0 ps of setup slack behind the scan inputs, the worst at a scan enable pin reached from scan_en, and 5,702.4 ps in front of scan_out, against those budgets of 4,000 ps (make doc-figures on run r13).

Flops outside the chains
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 26 8 32

   * - Instance in fts_top
     - Cell
     - Clock
     - Reason
   * - u_reset.first, u_reset.second
     - DFFASRHQNx1_ASAP7_75t_L
     - fabric
     - reset synchronizer with asynchronous clear
   * - u_test.u_start_sync.first
     - DFFHQNx1_ASAP7_75t_L
     - fabric
     - first stage of the START synchronizer
   * - u_test.u_tap, 129 flops
     - DFFASRHQNx1_ASAP7_75t_L
     - tck
     - TAP and its registers
   * - u_test.u_fabric_rst_hold, 2 flops
     - DFFASRHQNx1_ASAP7_75t_L
     - tck
     - fabric reset taken into the tck domain
   * - u_test.u_fabric_rst_sync and u_test.u_done_sync, 2 flops each
     - DFFHQNx1_ASAP7_75t_L
     - tck
     - synchronizers into the tck domain

The slice has no flop outside its chains. The register files (four fakeregfile_128x64 and two fakeregfile_32x46 in each slice) are not scanned, and MBIST tests them. Source: the netlists and scan swap reports of run r13.

Chains of fts_slice
~~~~~~~~~~~~~~~~~~~

Chain k runs from pin scan_in[k] through its flops, ordered by placement, to the lockup latch g_scan[k].u_lockup.u_latch, which drives pin scan_out[k]. Source: the netlist of run r13 and its chain files.

=====  ==========  ===========  =====  ======
Chain  Input pin   Output pin   Flops  Parity
=====  ==========  ===========  =====  ======
0      scan_in[0]  scan_out[0]  406    0
1      scan_in[1]  scan_out[1]  405    1
2      scan_in[2]  scan_out[2]  405    1
3      scan_in[3]  scan_out[3]  405    1
4      scan_in[4]  scan_out[4]  405    1
5      scan_in[5]  scan_out[5]  405    1
6      scan_in[6]  scan_out[6]  406    0
7      scan_in[7]  scan_out[7]  405    1
=====  ==========  ===========  =====  ======

The eight chains hold all 3,242 scan flops of the slice.

Chains of fts_top
~~~~~~~~~~~~~~~~~

Top chain k runs from pin scan_in[k] through the top's own segment k and the top's lockup latch g_scan[k].u_lockup.u_latch, then through chain k of each slice from u_slice0 to u_slice7, and leaves at pin scan_out[k] from the lockup latch of u_slice7. Source: the netlists of run r13, their chain files, and make scan-sim on them.

=====  ==========  ===========  ===========  ==============  =====  ======
Chain  Input pin   Output pin   Top segment  Slice segments  Flops  Parity
=====  ==========  ===========  ===========  ==============  =====  ======
0      scan_in[0]  scan_out[0]  942          8 x 406         4,190  0
1      scan_in[1]  scan_out[1]  941          8 x 405         4,181  1
2      scan_in[2]  scan_out[2]  942          8 x 405         4,182  0
3      scan_in[3]  scan_out[3]  941          8 x 405         4,181  1
4      scan_in[4]  scan_out[4]  941          8 x 405         4,181  1
5      scan_in[5]  scan_out[5]  941          8 x 405         4,181  1
6      scan_in[6]  scan_out[6]  942          8 x 406         4,190  0
7      scan_in[7]  scan_out[7]  941          8 x 405         4,181  1
=====  ==========  ===========  ===========  ==============  =====  ======

The segments follow each other in the order below. Positions count flops from scan_in, and each segment ends in its lockup latch.

========  ===============  ============================  ===============  ===================
Segment   Place            Chains 1, 3, 4, 5, 7 (4,181)  Chain 2 (4,182)  Chains 0, 6 (4,190)
========  ===============  ============================  ===============  ===================
fts_top   own logic        1 to 941                      1 to 942         1 to 942
u_slice0  column 0, north  942 to 1,346                  943 to 1,347     943 to 1,348
u_slice1  column 0, south  1,347 to 1,751                1,348 to 1,752   1,349 to 1,754
u_slice2  column 1, north  1,752 to 2,156                1,753 to 2,157   1,755 to 2,160
u_slice3  column 1, south  2,157 to 2,561                2,158 to 2,562   2,161 to 2,566
u_slice4  column 2, north  2,562 to 2,966                2,563 to 2,967   2,567 to 2,972
u_slice5  column 2, south  2,967 to 3,371                2,968 to 3,372   2,973 to 3,378
u_slice6  column 3, north  3,372 to 3,776                3,373 to 3,777   3,379 to 3,784
u_slice7  column 3, south  3,777 to 4,181                3,778 to 4,182   3,785 to 4,190
========  ===============  ============================  ===============  ===================

Columns count from the west, and the slice places are those of the floorplan. The chains therefore pass each column from its north slice to its south slice, west to east. The top's eight segments hold all 7,531 of the top's scan flops, 941 or 942 each, and the chains 4,181 to 4,190 flops, a spread of 0.21% (chain check of run r13). A full load of the longest chain takes 4,190 shifts, 41.90 us at 10 ns.

Lockup latches
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 28 30 30

   * - Level
     - Instance
     - Cell (run r13)
     - Stands
   * - fts_slice
     - g_scan[k].u_lockup.u_latch
     - DLLx1_ASAP7_75t_SL
     - after the chain's last flop, driving scan_out[k]
   * - fts_top
     - g_scan[k].u_lockup.u_latch
     - DLLx3_ASAP7_75t_SL
     - after the top segment, driving scan_in[k] of u_slice0

The top and each slice have clock trees of their own, balanced separately. A chain crosses from one tree to the next only through a latch that is transparent while fabric_clk is low. The bit that a segment's last flop launches at a rising edge passes the latch at the falling edge, and the next segment takes it at the following rising edge, so the crossing has half a period of hold margin against the skew between the trees. The latch at the end of u_slice7 also drives scan_out, so scan_out changes after each falling edge of fabric_clk and holds until the next one. The scan simulation strobes it 2.5 ns after the falling edge at the shift period of 10 ns.

Shifting and polarity
~~~~~~~~~~~~~~~~~~~~~

ASAP7 scan flops have an inverting output only, and each flop's SI takes the QN of the flop before it, so the chain inverts at every flop. On every chain of run r13 the parity is the number of flops modulo 2. With L the chain's length and each flop's inversion as its chain file gives it, the chains behave as follows.

* A bit applied at scan_in in shift cycle s is in the flop at position L - s + 1 after L shifts, inverted when that flop's inversion is 1.
* The value held in the flop at position p appears at scan_out in the low phase after L - p further shifts, inverted when the flop's inversion differs from the chain's parity.
* A bit applied at scan_in appears at scan_out in the low phase after shift L, inverted when the parity is 1.

The scan simulation on the netlists of run r13 shifted a pseudo-random stream through each top chain and saw it arrive after exactly the chain's length on all eight chains, inverted on the chains of parity 1 and true on the others.

Chain files
~~~~~~~~~~~

``make chain-files`` traces every chain of both levels through the final netlists of the build folder named by CHAIN_SOURCE (build by default) and writes one file per chain, fts_slice/chainK.txt and fts_top/chainK.txt, under the folder named by CHAIN_DIR (build/chains by default). It fails when a chain cannot be traced from scan_in to scan_out, when a length, order or parity disagrees with the flow's chain report, or when a scan flop is in no chain. Each file starts with a line that names the script and the netlists, followed by a summary of the chain and a key to the columns. The other lines are:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Line
     - Meaning
   * - scan_in PIN
     - the chain's input pin
   * - segment NAME N flops
     - start of the top's own segment (fts_top) or of a slice instance's segment
   * - flop POSITION INVERSION CELL INSTANCE
     - a scan flop, its position from scan_in and the inversions from scan_in to its SI modulo 2
   * - latch INVERSION CELL INSTANCE
     - a lockup latch and the inversions from scan_in to its D modulo 2
   * - scan_out PIN parity P
     - the chain's output pin and its parity

Slice flops appear in the top's files as INSTANCE/NAME, for example u_slice3/u_window.waiting[59]$_SDFF_PN0_. Positions and inversions refer to the flop cell. Whether a cell holds its register bit true or inverted depends on the netlist's mapping, which ATPG reads from the netlist.

Test access port
----------------

The TAP is timed on tck at 20 ns (50 MHz). tms and tdi are sampled on the rising edge of tck, and tdo changes on the falling edge. tdo is driven at all times. Outside Shift-IR it shows bit 0 of the data shift register, which Capture-DR loads from the selected register. The tck domain is not scanned.

Instruction register
~~~~~~~~~~~~~~~~~~~~

The instruction register is 4 bits long and captures 0001. Source: RTL, and the gate-level simulation of make doc-figures on run r13, which captured and shifted each register below with a marker behind it.

============  =========  =====================  ======  ==========
Instruction   Code       Data register          Length  Capture
============  =========  =====================  ======  ==========
EXTEST        0000       bypass                 1       0
IDCODE        0001       device identification  32      0x0F750001
SAMPLE        0010       bypass                 1       0
MBIST_CTRL    1000       MBIST control          1       START
MBIST_STATUS  1001       MBIST status           51      status
BYPASS        1111       bypass                 1       0
others        any other  bypass                 1       0
============  =========  =====================  ======  ==========

The chip's own TAP owns boundary scan, so EXTEST and SAMPLE select the bypass register. Test-Logic-Reset selects IDCODE. Data registers shift from tdi towards tdo, least significant bit first out.

Data registers
~~~~~~~~~~~~~~

============  =====  ============  ==========  ===============================================================
Register      Bits   Field         Access      Meaning
============  =====  ============  ==========  ===============================================================
IDCODE        31:28  version       read        0x0
IDCODE        27:12  part number   read        0xF750
IDCODE        11:1   manufacturer  read        0x000, left at 0
IDCODE        0      marker        read        1
MBIST_CTRL    0      START         read/write  Capture-DR loads START, Update-DR sets it to the bit shifted in
MBIST_STATUS  0      BUSY          read        a run started by START and not yet done or stopped
MBIST_STATUS  1      DONE          read        the run finished, and FAIL holds its result
MBIST_STATUS  2      ABORTED       read        a fabric reset asserted while START was 1
MBIST_STATUS  50:3   FAIL          read        one sticky bit per register file (see `Results`_)
============  =====  ============  ==========  ===============================================================

Update-DR of MBIST_STATUS changes nothing. The gate-level simulation read 0x0F750001 from IDCODE after Test-Logic-Reset.

Resets of the TAP
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 18 12 8 26 12

   * - Event
     - TAP state
     - Instruction
     - START
     - BUSY, DONE, ABORTED, FAIL
     - tdo
   * - trst_n low, asynchronous
     - Test-Logic-Reset
     - IDCODE
     - 0
     - all 0
     - 0
   * - five tck cycles with tms high
     - Test-Logic-Reset
     - IDCODE
     - 0
     - BUSY 0, the rest kept
     - unchanged
   * - fabric_rst_n low
     - unchanged
     - unchanged
     - kept
     - ABORTED set and BUSY 0 when START is 1
     - unchanged

trst_n has no effect on the fabric side, except that clearing START stops a running MBIST. The fabric reset reaches the TAP through a synchronizer clocked by tck, so tck must run for ABORTED to be set.

MBIST
-----

A run writes and reads all 48 register files at once at fabric_clk speed. The controller in the top broadcasts one operation per cycle to the collars of all slices, and each collar compares what its file returns with the expected pattern and sets its own sticky FAIL bit on a mismatch. A run destroys the files' contents. Once a run has started, the enqueue and credit ports stay not ready and the command ports idle until the next fabric reset.

Algorithm
~~~~~~~~~

The algorithm is March C- with a solid and a checkerboard background, followed by a write-mask step. Every element walks all 128 rows, and the descriptor files (32 rows) ignore rows 32 and above. Source: RTL of the controller.

.. list-table::
   :header-rows: 1
   :widths: 10 50 25 15

   * - Phases
     - Elements
     - Background
     - Operations
   * - 0 to 5
     - up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
     - solid
     - 1,280
   * - 6 to 11
     - as phases 0 to 5
     - checkerboard
     - 1,280
   * - 12
     - up w0
     - solid
     - 128
   * - 13
     - up w1 on the even bits only
     - solid
     - 128
   * - 14
     - up r1, the odd bits expected at 0
     - solid
     - 128
   * - 15
     - drain, 32 cycles without an operation
     - none
     - 0

In the checkerboard, bit b of row r holds the element's value XOR (r[0] XOR b[0]). The run issues 2,944 operations, and the controller samples the FAIL bits 32 cycles after the last one.

Procedure
~~~~~~~~~

The fabric runs in mission mode (test_mode 0, scan_en 0) with fabric_clk at speed. Every TAP step starts and ends in Run-Test/Idle.

.. list-table::
   :header-rows: 1
   :widths: 6 40 12 18 24

   * - Step
     - Action
     - IR
     - DR shifted in
     - Expected out
   * - 1
     - release fabric_rst_n and wait at least 8 fabric_clk cycles
     -
     -
     -
   * - 2
     - reset the TAP, by trst_n or five tck cycles with tms high, and go to Run-Test/Idle
     -
     -
     -
   * - 3
     - select MBIST_CTRL
     - 1000
     -
     - IR capture 0001
   * - 4
     - clear START
     -
     - 1 bit, 0
     - START as it was
   * - 5
     - set START, which starts the run
     -
     - 1 bit, 1
     - 0
   * - 6
     - select MBIST_STATUS
     - 1001
     -
     - IR capture 0001
   * - 7
     - wait in Run-Test/Idle until 170 tck cycles have passed since the edge that set START (see `Run time`_)
     -
     -
     -
   * - 8
     - read the status
     -
     - 51 bits, any value
     - BUSY 0, DONE 1, ABORTED 0
   * - 9
     - while BUSY reads 1, repeat step 8
     -
     -
     -
   * - 10
     - judge FAIL, status bits 50:3
     -
     -
     - all 0 for a good part
   * - 11
     - clear START
     - 1000
     - 1 bit, 0
     - 1
   * - 12
     - apply a fabric reset before mission use
     -
     -
     -

The top leaves reset within 8 fabric_clk cycles of fabric_rst_n rising (Interface, section Resets), and the controller leaves it with the top. Step 4 arms the controller, which starts only on a rise of START after it has seen START low since the last fabric reset. START rises at the tck edge that leaves Update-DR in step 5. A status read right after step 5 gives BUSY 1, DONE 0, ABORTED 0 and no FAIL bit. After step 11 the controller releases the collars, and the ports stay shut until the fabric reset of step 12.

A run is stopped without DONE by trst_n, by Test-Logic-Reset through tms, or by an Update-DR of MBIST_CTRL with 0. A fabric reset during a run stops it and sets ABORTED, and a START held high across a fabric reset starts nothing until it falls and rises again (Interface, section MBIST).

Run time
~~~~~~~~

The table counts from the tck edge that sets START, with fabric_clk at 1.111 ns and tck at 20 ns. Source: the gate-level simulation of make doc-figures on run r13, which followed the controller's flops and slice 0's ports, and the top bench of run s11 for the last row.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Event
     - fabric_clk cycles
     - tck cycles
   * - the controller starts (bist_mode rises)
     - 2.3
     - 0.1
   * - first operation at slice 0
     - 5.3
     - 0.3
   * - last operation at slice 0, the 2,944th
     - 2,948.3
     - 163.8
   * - the controller's done rises and FAIL is captured
     - 2,978.3
     - 165.4
   * - BUSY clears and DONE sets in the TAP
     - 3,024.3
     - 168
   * - first Capture-DR that reads DONE
     -
     - 169

The cycle figures move by up to one cycle with the phase between the two clocks. In the top bench of run s11, a run stopped 168 tck edges after START ended without DONE, and one stopped 169 edges after START had DONE set. At other clock periods, the wait of step 7 is at least 2,982 fabric_clk cycles plus 4 tck cycles (the larger of the figures of runs r13 and b8, 2,981.1 cycles, rounded up), which is 170 tck cycles at the nominal periods.

Results
~~~~~~~

Status bit 3 + 6s + m of MBIST_STATUS is the FAIL bit of slice s and macro m. Source: RTL, and the MBIST check (make mbist-sim) on the netlists of run r13, which planted a stuck bit in twelve runs, in every slice and twice in each of the six macro positions, and saw each set its own FAIL bit alone: for example slice 2's macro 2 set status bit 17, and slice 3's macro 5 bit 26.

=======  ==========  ==================  ==========================================
Macro m  Instance    Type                Holds
=======  ==========  ==================  ==========================================
0        g_state[0]  fakeregfile_128x64  state of the local VOQs l with l mod 4 = 0
1        g_state[1]  fakeregfile_128x64  state of the local VOQs l with l mod 4 = 1
2        g_state[2]  fakeregfile_128x64  state of the local VOQs l with l mod 4 = 2
3        g_state[3]  fakeregfile_128x64  state of the local VOQs l with l mod 4 = 3
4        g_queue[0]  fakeregfile_32x46   descriptor queue of context 0
5        g_queue[1]  fakeregfile_32x46   descriptor queue of context 1
=======  ==========  ==================  ==========================================

The register file itself is INSTANCE.u_ram.u_macro in the slice, for example g_state[3].u_ram.u_macro. In the layout of run r13, the state files of macros 0 and 1 stand at the slice's west edge and those of macros 2 and 3 at its east edge, with macros 0 and 2 in the upper row, and the descriptor files stand near the south edge.

=======  ===============  ===  ===  ===  ===  ===  ===
Slice s  Place            m 0  m 1  m 2  m 3  m 4  m 5
=======  ===============  ===  ===  ===  ===  ===  ===
0        column 0, north  3    4    5    6    7    8
1        column 0, south  9    10   11   12   13   14
2        column 1, north  15   16   17   18   19   20
3        column 1, south  21   22   23   24   25   26
4        column 2, north  27   28   29   30   31   32
5        column 2, south  33   34   35   36   37   38
6        column 3, north  39   40   41   42   43   44
7        column 3, south  45   46   47   48   49   50
=======  ===============  ===  ===  ===  ===  ===  ===

Slice s is the top's instance u_slice<s>, placed as in run r13. The slices of the south row are mirrored top to bottom, so on the die their upper and lower state files trade places.

Fabric reset tests
------------------

The top bench checks the reset rules of the interface chapter (Interface, section Resets) with the four tests below, which share one run of the sign-off bench list at 1,024 VOQs per slice. reset_pulse and ahb_reset also pass at 768 and 1,280 VOQs per slice, with SLICE_VOQS changed in the package as the lint script does.

The bench's AHB-Lite master sees the bus's hready. While this slave holds the data phase, hready is the slave's hreadyout. Otherwise it is hreadyout when the slave is alone on the bus, the default, or high when a test places another slave on the bus that answers at once. The bus's own reset holds hready high, with no transfer, at the first edge of each power-up reset, which is the one edge that the block needs. A data phase of this slave stays open through a fabric reset, and a transfer that meets one must end with ERROR, its first cycle where hreadyout would otherwise rise.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Test
     - Checks
   * - fabric_reset
     - A reset of 30 cycles in random traffic, with a report and a grant waiting at every port and a write of MAX1 waiting for the first cycle with hreadyout high. The write must complete, hreadyout must rise within 8 cycles and the ports take their transfers in the first ready cycle. Counters and VOQ entries follow, the TAP keeps its instruction, and traffic afterwards is numbered from 0.
   * - masked_reset
     - A reset with commands held in every link and source buffer, two links masked and the buffers of slice 1 full. LINK_MASK and LINK_DRAINED read 0 after it, and the first loads of buffer entries that held data before the reset must replace it.
   * - reset_pulse
     - A fabric_rst_n pulse of 300 ps between two rising edges, once across the falling edge and once in the low phase. At the pulse, reports of 160 bytes and grants of 9 cells to VOQs 77 to 80 are valid at every enq and crd port with ready high, every link holds a command with cmdN_ready low, links 0 to 3 turn ready, and a read of MAX1 is in its data phase. Every gated pin must be low as the pulse falls and rises and at the next edge, no command may appear, the read must end with ERROR as hreadyout rises, and the enqueue and credit ports must stay not ready for 128 to 200 cycles and then take their transfers in the first ready cycle. ENQ_COUNT, CRD_COUNT, CMD_COUNT and the entries of VOQs 77 to 80 must count only the transfers taken after the state clear, and the first burst of each of the four slices afterwards must carry sequence number 0.
   * - ahb_reset
     - A write of 0x10 to LINK_MASK, a write of 0x155 to MAX0 and a read of MAX1, each against a reset of ten cycles of its own. Each is addressed in the reset's sixth cycle with hready high from another slave, then addressed after the release (MAX0 at the first edge, the others at the last edge at which the block is in reset), then in its data phase as the reset asserts with the slave alone on the bus. Every one must end with ERROR, its second cycle where hreadyout rises, and CTRL, MAX0, MAX1, VOQ_SEL, VOQ_DATA and LINK_MASK must then read their reset values. A write of MAX0 and a read of MAX1 addressed at the last edge before hreadyout rises must complete with OKAY and no wait state.

On the RTL, hreadyout rises at the seventh edge after the last edge before the release, and the enqueue ports become ready 141 cycles after a pulse (top bench, tests reset_pulse and ahb_reset).
