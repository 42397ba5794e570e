Interface
=========

fts_top is the fabric transmit scheduler of one ingress core. It keeps credit and backlog for 8,192 virtual output queues (VOQs), accepts enqueue reports and credit grants on four ports each, and issues up to eight burst commands per cycle on eight fabric links. Everything but the TAP runs on fabric_clk. This chapter gives what is seen at the ports and registers of fts_top and of its partition fts_slice. Sizes are given for the default of 1,024 VOQs per slice; the widths that follow SLICE_VOQS are listed in `Sizing`_.

Conventions
-----------

A valid/ready transfer takes place at a rising edge of fabric_clk at which both valid and ready are high. Once valid is high it stays high, with its data unchanged, until the transfer. Ready may rise and fall at any time. All outputs of both levels are driven from flops, except where this chapter names a gate on the reset.

VOQ v is served by slice v mod 8 as local VOQ v / 8. A global VOQ number is therefore {local VOQ, slice number}.

VOQ state
---------

Each VOQ has a 32-bit entry.

========  =======  =================================================================
Field     Bits     Meaning
========  =======  =================================================================
credit    [9:0]    cells of 256 bytes, saturating at 1,023
backlog   [25:10]  words of 16 bytes, saturating at 65,535
residue   [29:26]  words already placed in the VOQ's open cell (0 when none is open)
enable    [30]     set by software
overflow  [31]     sticky, set when a report or grant saturated a field
========  =======  =================================================================

The same layout is used in the VOQ_DATA register. After every fabric reset each entry is zero, so every VOQ starts disabled.

Operations
~~~~~~~~~~

An enqueue report of b bytes adds ceil(b / 16) words to the backlog. A credit grant of c cells adds c to the credit. A sum that does not fit saturates the field at its maximum and sets overflow. A report of 0 bytes or a grant of 0 cells changes nothing.

A VOQ is eligible when enable is 1, backlog is above 0, and credit is above 0 or residue is not 0 (an open cell).

A pick by a context with maximum M (1 to 1,023 words) works on the entry as it stands after every earlier operation on that VOQ. If that entry is not eligible, the pick is empty: it issues nothing and changes nothing. Otherwise:

* room = 16 x credit, plus 16 - residue when residue is not 0
* w = min(backlog, M, room), which is at least 1
* cells = ceil((residue + w) / 16), less 1 when residue is not 0
* credit falls by cells and backlog by w
* close = 1 when w equals the backlog, else 0
* the new residue is (residue + w) mod 16, or 0 when close is 1

A burst command is issued for every pick that is not empty. Its start residue is the residue before the pick. When close is 1 the burst has emptied the VOQ, and the ingress datapath pads its last cell.

The ingress datapath takes each VOQ's words in slice sequence order across all eight command ports (see `Burst command`_). A cell that two bursts share is sent whole on the link of the burst that fills it or closes it, so a VOQ never sends more cells than it was granted.

Burst command
~~~~~~~~~~~~~

========  =======  =====================================
Field     Bits     Meaning
========  =======  =====================================
voq       [45:33]  global VOQ number
words     [32:23]  w
cells     [22:16]  new cells charged to credit
residue   [15:12]  start residue
close     [11]     the burst empties the VOQ
source    [10:7]   slice number x 2 + context
sequence  [6:0]    per-slice sequence number, modulo 128
========  =======  =====================================

At 1,280 VOQs per slice, voq is [45:32] and every field below it moves down one bit, so sequence is [5:0].

Each slice numbers its bursts in pick order, shared by both contexts, context 0 first within a cycle, and numbers from 0 after every fabric reset. Empty picks take no number. The far end restores each slice's order by this number, because two bursts of one VOQ can leave on different links.

At any time, the bursts of one slice that have been issued and not yet accepted at a command port span at most 127 consecutive sequence numbers (63 at 1,280 VOQs per slice), counted from the oldest to the newest inclusive. A slice stops picking once its next number is 118 or more (54) ahead of its oldest outstanding burst, which leaves room for the picks already in its pipeline. No two outstanding bursts of one slice therefore carry the same number.

Scheduling
~~~~~~~~~~

While CTRL.ENABLE is 1, every slice picks with two contexts. Context 0 uses MAX0 as its maximum and context 1 uses MAX1. A context whose maximum is 0 does not pick. Each context serves the eligible VOQs of its slice round robin. Every eligible VOQ is picked within a bounded number of cycles whatever the other traffic, including a stream of reports or grants to that VOQ. One context never picks from the state macro that it picked in the previous cycle, so a lone eligible VOQ with no update on its macro is picked in every cycle by the two contexts in turn, and in every second cycle by one context alone.

A slice makes two picks per cycle while it has enough eligible VOQs in different state macros (local VOQ l is in state macro l mod 4) and room in its descriptor queues. The eight command ports together carry eight commands per cycle when every link is ready and unmasked and at least eight contexts have descriptors. The throughput with masked links is given in the specification, section Links out of service. A credit grant accepted at a crd port for an otherwise idle, enabled VOQ with backlog produces its burst command at a cmd port within 20 cycles, counted from the rising edge that takes the grant to the rising edge that takes the command, when nothing contends and every link is ready and unmasked.

fts_top ports
-------------

=======================  ===  =====  =================================================
Port                     Dir  Width  Description
=======================  ===  =====  =================================================
fabric_clk               in   1      fabric clock, 900 MHz, also clocks AHB-Lite
fabric_rst_n             in   1      fabric reset, asynchronous assertion, active low
enqN_valid (N = 0 to 3)  in   1      enqueue report valid
enqN_ready               out  1      enqueue report ready
enqN_voq                 in   13     global VOQ
enqN_bytes               in   14     bytes enqueued (1 to 16,383)
crdN_valid (N = 0 to 3)  in   1      credit grant valid
crdN_ready               out  1      credit grant ready
crdN_voq                 in   13     global VOQ
crdN_cells               in   8      cells granted (1 to 255)
cmdN_valid (N = 0 to 7)  out  1      burst command valid, link N
cmdN_ready               in   1      link N accepts a command
cmdN_data                out  46     burst command
hsel                     in   1      AHB-Lite slave select
haddr                    in   32     address, bits [7:2] decoded
htrans                   in   2      transfer type
hwrite                   in   1      write
hsize                    in   3      transfer size, only 3'b010 (word) is accepted
hburst                   in   3      burst type, not used
hprot                    in   4      protection, not used
hwdata                   in   32     write data
hready                   in   1      previous transfer has completed
hreadyout                out  1      this slave's transfer has completed
hrdata                   out  32     read data
hresp                    out  1      0 OKAY, 1 ERROR
tck                      in   1      test clock, 50 MHz, asynchronous to fabric_clk
tms                      in   1      test mode select
tdi                      in   1      test data in
tdo                      out  1      test data out, changes on the falling edge of tck
trst_n                   in   1      TAP reset, asynchronous, active low
scan_in                  in   8      scan chain inputs
scan_out                 out  8      scan chain outputs
scan_en                  in   1      scan shift enable
test_mode                in   1      scan test mode, bypasses the reset synchronizer
=======================  ===  =====  =================================================

In functional use, scan_en and test_mode are 0 and scan_in is don't care. tdo is driven at all times.

Enqueue and credit ports
~~~~~~~~~~~~~~~~~~~~~~~~

Each input port accepts one transfer per cycle while ready is high. Transfers from one port are applied in the order accepted. Transfers from different ports are applied in an order that is free, and since reports and grants only add, the order changes nothing but the moment a VOQ becomes eligible. A report or grant for a VOQ number of 8 x SLICE_VOQS or above (possible at 768 and 1,280 VOQs per slice) is accepted and dropped.

Ready stays low while a port's slice is busy. A port whose head waits for a busy slice does not pass other transfers.

Command ports
~~~~~~~~~~~~~

cmdN_valid rises with a burst command and stays high with its data until cmdN_ready is high at a rising edge. A burst may leave on any link. Every cycle, each unmasked link with buffer room takes a descriptor from a distinct source, so with all links ready and unmasked and at least eight sources holding descriptors, eight commands leave per cycle. A masked link keeps this valid/ready rule for the commands that it still holds (see `Links out of service`_).

Stalled links fill the crossbar, and the slices' contexts then run out of descriptor credits and hold their bursts (see `Descriptors`_). A held burst loses no cycle to the wait. Once the links take commands again, it reaches its cmd port no later than the later of two cycles: the one it would have reached with a credit at hand, and the one in which a burst held since long before reaches its port.

fts_top registers
-----------------

The registers sit at the word offsets below within the slave's address space, decoded from haddr[7:2]. haddr[31:8] are not decoded.

======  ============  ====  =====  ==============================================================
Offset  Name          Type  Reset  Description
======  ============  ====  =====  ==============================================================
0x00    CTRL          RW    0      bit 0 ENABLE: the slices pick while it is 1. It may change at any time. Clearing it stops new picks, and bursts already picked still leave.
0x04    MAX0          RW    0x040  bits [9:0]: context 0 maximum in words
0x08    MAX1          RW    0x040  bits [9:0]: context 1 maximum in words
0x10    VOQ_SEL       RW    0      bits [12:0]: VOQ of the indirect access (see `Sizing`_)
0x14    VOQ_DATA      RW    0      entry to write, or entry read by the last read command
0x18    VOQ_CMD       WO    0      bits [1:0]: a write starts an indirect access (table below)
0x1C    VOQ_STATUS    RO    0      bit 0 BUSY: an indirect access is in progress
0x20    ENQ_COUNT     RO    0      enqueue reports accepted at the pins, wraps at 2^32
0x24    CRD_COUNT     RO    0      credit grants accepted at the pins, wraps at 2^32
0x28    CMD_COUNT     RO    0      burst commands accepted at the pins, wraps at 2^32
0x2C    LINK_MASK     RW    0      bits [7:0]: link N is given no new command while bit N is 1
0x30    LINK_DRAINED  RO    0      bits [7:0]: link N is masked and holds no command
======  ============  ====  =====  ==============================================================

Unused bits read as 0 and are ignored on write. VOQ_CMD reads as 0. Every register is reset by the fabric reset. A counter read counts the transfers taken at least four rising edges before the edge that ends the read's address phase.

Indirect VOQ access
~~~~~~~~~~~~~~~~~~~

============  =======  ======================================================
VOQ_CMD[1:0]  Access   Effect
============  =======  ======================================================
0             read     VOQ_DATA is loaded with the entry of VOQ_SEL
1             write    the entry of VOQ_SEL is replaced by VOQ_DATA
2             enable   the enable bit of VOQ_SEL is set, the rest is kept
3             disable  the enable bit of VOQ_SEL is cleared, the rest is kept
============  =======  ======================================================

A write to VOQ_CMD sets BUSY at the end of its data phase, and a VOQ_STATUS read whose address phase is that data phase already returns BUSY 1. The access uses VOQ_SEL and VOQ_DATA as they stand at its VOQ_CMD write. VOQ_DATA written while a read is busy may hold either value after the read. The access takes the VOQ's state macro slot like any update. Operations on that VOQ that were applied before it are seen by it, and those after it see its result. A read or enable completes once applied. A write or disable completes once applied and once every burst that its slice issued before it has been accepted at a command port. BUSY then clears, and for a read VOQ_DATA holds the entry. A disable therefore guarantees that no burst of that VOQ appears at a command port after BUSY is seen clear. Note that a write or disable stays busy for as long as the links hold that slice's earlier bursts, and that includes bursts waiting behind masked links or a link that is not ready. With every link masked, a write or disable completes only after a link is unmasked (see the integration chapter, section Links out of service).

A disabled VOQ keeps its credit, backlog and open cell. When it is enabled again, its next burst starts at the kept residue.

An indirect access to a VOQ number of 8 x SLICE_VOQS or above, or any indirect access from the start of an MBIST run until the next fabric reset, completes in the next cycle without reaching a slice, and a read returns 0.

Links out of service
~~~~~~~~~~~~~~~~~~~~

LINK_MASK takes fabric links out of service and LINK_DRAINED shows when a masked link has emptied. The procedure that uses them is given in the integration chapter, section Links out of service.

LINK_MASK loads at the end of the write's data phase. Counting that data phase as cycle 0, the crossbar gives a masked link no new command from cycle 1 on, and a link whose bit was cleared can take commands again from cycle 1. Commands that link N took in cycle 0 or earlier still reach its buffer and leave on cmdN under the valid/ready rule. A read of LINK_MASK whose address phase is the write's data phase returns the new value, as for every RW register.

Bit N of LINK_DRAINED is 1 while the crossbar applies the mask bit of link N and every command that link N took has been accepted at cmdN. A read that returns 1 in bit N guarantees that no command appears on cmdN until bit N of LINK_MASK is cleared, whenever the read is made. The bits are sampled in the read's address phase and returned in its data phase. Note that a read whose address phase is the LINK_MASK write's data phase sees the mask that the crossbar applies in cycle 0, which is the old one, so a link that the write masks reads 0 there, while LINK_MASK read in the same cycle already returns the new value.

A write to LINK_DRAINED, as to any read-only register, gets ERROR and changes nothing (see `Transfers`_). The fabric reset clears LINK_MASK, and with it LINK_DRAINED, so every link is in service after a fabric reset.

Transfers
~~~~~~~~~

The slave has zero wait states. A transfer is started by an address phase with hsel, htrans[1] and hready high. Reads return data in the data phase. A write takes effect at the end of its data phase, and a read in the next address phase sees it.

The response is ERROR for:

* an unmapped offset,
* a write to a read-only register,
* a size other than a word,
* a write to VOQ_CMD while BUSY is set,
* a VOQ_CMD write whose address phase is the previous VOQ_CMD write's data phase,
* a transfer whose data phase meets a fabric reset (see `Resets`_).

An ERROR takes two cycles, the first with hreadyout low, both with hresp high, and changes nothing. An OKAY response has hreadyout high and hresp low. IDLE and BUSY transfer types get OKAY with zero wait states.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures 0001. Test-Logic-Reset, entered through trst_n or five cycles of tms high, selects IDCODE. The block sits inside the chip, whose own TAP owns boundary scan, so EXTEST and SAMPLE/PRELOAD select the bypass register.

=================  ============  =============  ===================================================
Instruction        Code          Register       Length
=================  ============  =============  ===================================================
EXTEST             0000          bypass         1
IDCODE             0001          device ID      32, value 0x0F750001 (manufacturer field left at 0)
SAMPLE             0010          bypass         1
MBIST_CTRL         1000          MBIST control  1
MBIST_STATUS       1001          MBIST status   51
BYPASS             1111          bypass         1
others                           bypass         1
=================  ============  =============  ===================================================

Data registers shift from tdi towards tdo, least significant bit first out.

MBIST_CTRL holds START. Capture-DR loads its current value, Update-DR sets it.

MBIST_STATUS captures a copy kept in the tck domain.

====  =======  ============================================================
Bits  Name     Meaning
====  =======  ============================================================
0     BUSY     a run started by START and not yet done or aborted
1     DONE     the run finished, and FAIL is its result
2     ABORTED  a fabric reset asserted while START was 1
50:3  FAIL     one sticky bit per macro, slice s macro m at bit 3 + 6 s + m
====  =======  ============================================================

Macros 0 to 3 of a slice are its state macros and 4 and 5 its descriptor macros.

MBIST
~~~~~

A run tests all 48 macros at once at fabric_clk speed with March C-, with solid and checkerboard backgrounds, and with a write-mask step. It is started and read only through the TAP. A run is started only once CTRL.ENABLE is 0 and the commands have drained (every cmdN_valid low), because it discards the commands still held at the links.

1. Update-DR of MBIST_CTRL with START going from 0 to 1 clears DONE, ABORTED and FAIL and sets BUSY.
2. The controller starts when it sees START rise, after a low START has been seen since the last fabric reset. A START held high across a fabric reset therefore starts nothing.
3. While the run lasts, enqN_ready, crdN_ready and cmdN_valid are low, and macro contents are lost.
4. At the end, DONE and FAIL are copied into MBIST_STATUS and BUSY clears. A run of the controller takes fewer than 4,000 fabric_clk cycles.

From the first run on, the enqueue and credit ports stay not ready and the command ports idle until the next fabric reset, which clears the state macros. A fabric reset during a run aborts it: ABORTED is set, BUSY clears, and the controller does not restart until START falls and rises again. A TAP reset clears START, which stops a run without setting DONE. An Update-DR of MBIST_CTRL that sets START to 0 also stops a run. In both cases BUSY clears and DONE stays 0. A fabric reset that asserts while START is 1 after a run has finished sets ABORTED and keeps DONE and FAIL. trst_n clears MBIST_STATUS, while Test-Logic-Reset entered through tms keeps DONE, ABORTED and FAIL.

Resets
------

fabric_rst_n asserts asynchronously, and its release is synchronized to fabric_clk by two flops. The synchronizer's output therefore asserts with fabric_rst_n and is released at the second rising edge after it, or is fabric_rst_n itself in test_mode. It is pipelined to the top logic and the slices.

enqN_ready, crdN_ready, cmdN_valid, hreadyout and hresp are gated by fabric_rst_n and by the synchronizer's output. From the assertion of fabric_rst_n, however short the pulse, and until the flops behind each port have cleared and the logic has left reset:

* enqN_ready, crdN_ready and cmdN_valid are low,
* hreadyout is low and hresp is 0, so no AHB-Lite transfer completes,
* the TAP and its registers keep their state, except that a running MBIST is aborted.

A pulse shorter than a clock period is a full fabric reset. Commands still held in the block when the fabric reset asserts are discarded, reports and grants are taken only after the state clear, and each slice numbers its bursts from 0.

The logic leaves reset one rising edge before hreadyout rises (two when an ERROR is owed, see below), and hreadyout rises within 8 cycles of fabric_rst_n rising. An address phase in the last cycle before hreadyout rises, or in any later cycle, completes normally with no wait state. The enqueue and credit ports stay not ready until every slice has cleared its state macros, 128 cycles, and their ready rises within 200 cycles of fabric_rst_n rising. A transfer in the first cycle in which ready is high is accepted.

An AHB-Lite transfer whose data phase meets a fabric reset ends with ERROR after the reset and changes nothing. This covers an address phase taken at a rising edge at which the block is in reset, which the master can issue while fabric_rst_n is low when the bus's hready is high from another slave, or in the cycles after fabric_rst_n rises before the block has left reset. It also covers a data phase in progress when fabric_rst_n asserts, through which the master waits since hreadyout is low. The ERROR takes the usual two cycles, and its first cycle (hreadyout low, hresp high) comes where hreadyout would otherwise rise, so hreadyout is high from the second. An IDLE or BUSY transfer addressed to the block in reset also waits, since hreadyout is low, and gets OKAY once hreadyout rises.

At power-up the bus's hready at the block must be high at one rising edge at least while fabric_rst_n is low. The block tracks its own open data phase from hready and not from its reset, because that record must live through a fabric reset applied alone while the master runs, and it needs such an edge to know after power-up that no data phase is open.

trst_n, alone, returns the TAP to Test-Logic-Reset, selects IDCODE and clears START. It has no effect on the fabric side, except that it stops a running MBIST.

Where requests meet
-------------------

======================================================  =====================================================================================
Case                                                    Outcome
======================================================  =====================================================================================
update (report, grant, software) and pick of one VOQ    applied in slot order; each sees every earlier one, which of the two is first is free
back-to-back picks of one VOQ, by one or both contexts  the second sees the first's result; it is empty if the VOQ is no longer eligible
operations on the two VOQs of one row                   independent; each writes only its own half
two input ports for one slice in one cycle              round robin between the ports; the order is free
two reports or grants to one VOQ from different ports   both applied, order free, saturation as for one sum
software access during traffic                          applied at its slot, as for any update
disable during traffic                                  completes after the slice's earlier bursts are accepted; no later burst of the VOQ
disable of a VOQ with an open cell                      residue is kept; the next burst after enable starts there
write or disable with every link masked                 busy until a link is unmasked, see `Indirect VOQ access`_
link masked during traffic                              see `Links out of service`_
MBIST started with traffic running                      a run is started only once CTRL.ENABLE is 0 and every cmdN_valid is low, because it discards held commands (see `MBIST`_)
fabric reset alone                                      see `Resets`_; the TAP keeps its state
TAP reset alone                                         see `Resets`_; the fabric keeps running
======================================================  =====================================================================================

fts_slice ports
---------------

Every slice port is registered inside the slice. The slice is clocked by fabric_clk only.

============  ===  =====  ====================================================================
Port          Dir  Width  Description
============  ===  =====  ====================================================================
fabric_clk    in   1      fabric clock
rst_n         in   1      synchronous reset, active low, held for at least 4 cycles
slice_id      in   3      slice number, static
clear_done    out  1      the state macros have been cleared since the last reset
enq_valid     in   1      enqueue update valid
enq_ready     out  1      enqueue update ready
enq_voq       in   10     local VOQ
enq_words     in   11     words to add (0 to 1,024)
crd_valid     in   1      credit update valid
crd_ready     out  1      credit update ready
crd_voq       in   10     local VOQ
crd_cells     in   8      cells to add
sw_valid      in   1      software access valid
sw_ready      out  1      software access ready
sw_op         in   2      0 read, 1 write, 2 enable, 3 disable
sw_voq        in   10     local VOQ
sw_wdata      in   32     entry to write
sw_done       out  1      one-cycle pulse, the access has completed
sw_rdata      out  32     entry read, valid with sw_done
dsc0_valid    out  1      context 0 descriptor valid, one per cycle at most
dsc0_data     out  46     burst command
dsc0_credit   in   1      one-cycle pulse returning one descriptor credit
dsc1_valid    out  1      context 1, as dsc0
dsc1_data     out  46
dsc1_credit   in   1
acc_valid     in   8      lane k: link k accepted a command of this slice
acc_seq       in   56     lane k sequence number at bits [7k+6:7k]
cfg_enable    in   1      CTRL.ENABLE
cfg_max0      in   10     MAX0
cfg_max1      in   10     MAX1
bist_mode     in   1      the collars own the macros
bist_valid    in   1      a broadcast operation is valid
bist_write    in   1      write (1) or read and compare (0)
bist_addr     in   7      row; descriptor macros ignore rows 32 and above
bist_pattern  in   2      bit 0 solid value, bit 1 checkerboard
bist_mask     in   1      write only the even data bits
bist_fail     out  6      sticky fail bit per macro, cleared by rst_n and when bist_mode rises
scan_in       in   8      scan chain inputs
scan_out      out  8      scan chain outputs, each from a lockup latch
scan_en       in   1      scan shift enable
test_mode     in   1      scan test mode
============  ===  =====  ====================================================================

Updates and software accesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

enq, crd and sw are valid/ready ports. Ready is low from reset until clear_done rises, and whenever an update waits for its state macro slot. The slice's top level keeps at most one software access outstanding, and sw_ready is low until the previous access has completed.

Descriptors
~~~~~~~~~~~

Each context's descriptor output runs on credits. After reset the slice holds SOURCE_DEPTH (4) credits per context. It drives dscK_valid for one cycle per descriptor, using one credit, and regains one for each cycle in which dscK_credit is high. Descriptors of one context leave in pick order.

A context picks while its descriptor queue has room, whether or not it holds a credit, and its descriptors wait in the queue for their credits. A descriptor is driven on dscK_valid in the latest of these cycles:

* the cycle given below for its case, counted from its pick,
* the cycle after the previous descriptor of its context,
* the second cycle after the dscK_credit pulse that returns its credit, when the context had none left for it.

====  ===============================================================  =================
Case  Previous descriptor of the context                               Cycles after pick
====  ===============================================================  =================
a     none, or driven no later than 4 cycles after this pick (free)    4
b     driven later, so still queued (busy)                             7
====  ===============================================================  =================

A descriptor of case b is written into the descriptor macro and read back, which accounts for the three extra cycles. An idle context with a credit thus drives a descriptor 4 cycles after its pick, and an idle context that waits for a credit drives it 2 cycles after the pulse, but no sooner than 4 cycles after the pick.

Acceptances
~~~~~~~~~~~

fts_top drives lane k of acc_valid and acc_seq in the cycle after a command of this slice was accepted at cmd port k, delayed by a fixed number of register stages. The slice counts a burst as outstanding from its pick until its acceptance arrives, and applies the sequence window and the completion rule for write and disable to outstanding bursts.

Built-in self-test
~~~~~~~~~~~~~~~~~~

While bist_mode is 1, the slice's own operations stop and each macro takes the broadcast operations. A write stores the pattern in every bit of the row (only the even bits when bist_mask is 1). A read compares every bit with the pattern and sets the macro's fail bit on a mismatch. A read with bist_mask at 1 expects the inverse of the pattern in the odd bits, which is what a masked write of a pattern over its inverse leaves. Bit b of row r holds bist_pattern[0] XOR (bist_pattern[1] AND (r[0] XOR b[0])). Operations on rows at or above a macro's depth are ignored by that macro.

The controller drives one operation per cycle, 2,944 in a run, and holds bist_mode at 1 with bist_valid at 0 from its last operation until START falls. bist_write, bist_addr, bist_pattern and bist_mask mean something only while bist_valid is 1. The controller samples bist_fail 32 cycles after its last operation, so a mismatch must reach it through at most 32 register stages, counting the top's stages in both directions and the slice's.

Sizing
------

SLICE_VOQS in fts_pkg is 768, 1,024 or 1,280, with three, four or five state macros per slice.

====================================  =======  =======  =======
Item                                  768      1,024    1,280
====================================  =======  =======  =======
VOQs                                  6,144    8,192    10,240
global VOQ width (enq, crd, VOQ_SEL)  13       13       14
local VOQ width (slice)               10       10       11
state macro of local VOQ l            l mod 3  l mod 4  l mod 5
sequence width                        7        7        6
sequence span, at most                127      127      63
FAIL bits in MBIST_STATUS             40       48       56
bist_fail width                       5        6        7
====================================  =======  =======  =======

Within its state macro, local VOQ l takes row (l / STATE_MACROS) / 2 and half (l / STATE_MACROS) mod 2. The burst command is 46 bits at every size (see `Burst command`_).
