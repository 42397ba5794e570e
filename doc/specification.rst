Specification
=============

fts_top is the fabric transmit scheduler of one ingress core of the fabric ingress processor. It keeps the credit and backlog of 8,192 virtual output queues (VOQs), takes enqueue reports and credit grants on four ports each, and issues up to eight burst commands per cycle on eight fabric links. It runs on fabric_clk at 900 MHz (1.111 ns) in ASAP7. The processor has two ingress cores, each with one fts_top.

The design has two levels. fts_slice holds 1,024 VOQs, four state macros and two descriptor macros, and is hardened once and placed eight times. fts_top holds the port band, the steering, the descriptor crossbar, the AHB-Lite registers, the IEEE 1149.1 TAP and the MBIST controller. What is seen at the ports and registers is specified in the interface chapter, which this chapter does not repeat.

Sizes
-----

======================  =========  ====================================
Item                    Value      Derivation
======================  =========  ====================================
VOQs per slice          1,024      SLICE_VOQS, 768 to 1,280 accepted
state macros per slice  4          SLICE_VOQS / 256, fakeregfile_128x64
descriptor macros       2          one per context, fakeregfile_32x46
macros in all           48         8 x (4 + 2)
entry                   32 bits    two entries per 64-bit row
burst command           46 bits    13 + 10 + 7 + 4 + 1 + 4 + 7
picks per slice         2 / cycle  one per context
commands                8 / cycle  one per link
======================  =========  ====================================

A VOQ entry needs 32 bits: credit 10, backlog 16, residue 4, enable and overflow. A 128 x 64 macro therefore holds 256 VOQs. The credit field counts cells of 256 bytes up to 1,023, which covers four maximum bursts of 1,023 words (64 cells each) with room to spare. The backlog counts 16-byte words up to 65,535, which is 1 MiB per VOQ.

VOQ numbering and state
-----------------------

VOQ v lives in slice v mod 8 as local VOQ l = v / 8. Interleaving on the low bits spreads neighbouring VOQs over the slices for every slice size. Local VOQ l lives in state macro l mod M, where M is the number of state macros, at row (l / M) / 2 and half (l / M) mod 2. The macro is taken from the low bits for the same reason: a system that uses only VOQs 0 to 2,047 still spreads over all four macros of each slice, whereas a macro chosen by l / 256 would put them all in macro 0 and halve the picks. At 768 and 1,280 VOQs the division by 3 or 5 is done by a constant multiplier in the input stage of each update port.

The entry fields and the burst arithmetic are given in the interface chapter. The arithmetic follows from three rules. A burst never takes more words than the backlog, the context's maximum, or the room that the credit and the open cell leave. A cell is charged to credit when its first word is sent, so a burst that continues an open cell is charged only for the cells that it opens. A burst that empties the VOQ closes its last cell, which the datapath pads, so the next burst of that VOQ starts a new cell.

The sequence number of a burst counts modulo 128 per slice, shared by both contexts and given in pick order, context 0 first within a cycle. Two bursts of one VOQ can leave through different contexts and links, and the far end restores their order by this number. For modulo numbering to be unambiguous, the bursts of a slice that are issued and not yet accepted at a link must span fewer than 128 numbers. Bounding the count in flight is not enough, because one burst held in a stalled link can be overtaken by 127 others. The links therefore report each acceptance back to its slice, and the slice checks the span before it picks. The check is registered, and a pick that it allows in the next cycle may follow two picks in each of P2, R, S and W that have no number yet, so up to ten numbers can be taken after it. The slice therefore stops picking once its next number is 118 or more ahead of its oldest outstanding burst, and the outstanding bursts span at most 127 numbers. At 1,280 VOQs per slice the VOQ field takes one bit from the sequence number, and the figures are 54 and 63.

Slice
-----

Each slice has an eligibility bitmap in flops, two pick contexts, one state pipeline per state macro, two descriptor queues, a sequence window, a state-clear engine and one BIST collar per macro. Every slice port is registered inside the slice.

Pick
~~~~

Each context picks round robin in two levels. It keeps one pointer per state macro and rotates over the macros.

=====  ==============================================================================================================================================
Stage  Work
=====  ==============================================================================================================================================
P1     each context searches each macro's 256 bitmap bits from that macro's pointer and registers one candidate per macro
P2     the context takes the next macro in its rotation that has a candidate and a free slot, and only that macro's pointer moves past the picked VOQ
=====  ==============================================================================================================================================

P2 skips the macro that the same context picked in the previous cycle, because P1 searched it from the old pointer. When both contexts land on the same macro, the context that yielded last time keeps it and the other takes its next macro, so the two alternate. Context 0 searches and advances upwards from its pointer and context 1 downwards. With both searching upwards, the two pointers travel together, each VOQ is picked by both contexts three cycles apart, and the second pick finds a stale bitmap bit and is empty. With opposite directions the pointers cross once per rotation.

A single pointer over all VOQs of a slice is not used. P1 registers its search, so it works from the pointer of the previous cycle, and with one pointer every macro would serve only its first eligible VOQ.

Slots
~~~~~

Each state macro has one read slot per cycle. Credit updates, enqueue updates and software accesses take slots first, in rotation among the three kinds, on at most two macros per cycle and never on more than the macro count less two (one at 768 VOQs). Each context then takes a distinct remaining macro, so two picks per cycle remain possible whatever the update load. A pick that an update kept out of a macro gets that macro's next slot ahead of any update, so a stream of reports to one VOQ cannot starve its picks. An update that waits for its slot holds its port not ready.

State pipeline
~~~~~~~~~~~~~~

Every operation on one macro passes in order through that macro's pipeline, so the only hazards are read after write within one macro.

=====  =================================================================================================================================
Stage  Work
=====  =================================================================================================================================
R      the row address is applied to the macro
S      the new entry, its eligibility bit and any burst are computed from the row
W      the operation's half of the row is written with a 32-bit mask, the bitmap bit is written, and a burst goes to its context's queue
=====  =================================================================================================================================

The S and W registers carry the whole 64-bit row, with the operation's own half updated and the other half as it was forwarded to it. Stage S takes the row from the newer of the two registers whenever its row matches, whichever half it works on, and from the macro otherwise. An operation two slots behind another on the same row reads the macro at the edge that writes it, so it must take the W register. Forwarding on the row alone also covers the two VOQs that share a row. The credit loop is therefore closed in one cycle, both for back-to-back picks of one VOQ by either context and for an update followed by a pick. The design never depends on what the macro returns for a row written at the same edge.

A pick whose forwarded entry is not eligible is empty. It issues nothing and writes nothing back, so no burst follows a disable that has reached stage S.

Descriptor queues
~~~~~~~~~~~~~~~~~

Each context's bursts go into its own 32 x 46 macro used as a first-in first-out queue, with a head register and a bypass while the queue is empty. A context picks only while its queue has room for every pick of its still in flight. The queue drains into the crossbar on credits (see `Crossbar`_).

Software access and completion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A software access takes a slot like any update. A read or enable completes when it leaves stage W. A write or disable completes only once every burst that the slice issued before it has been accepted at a link, because software may release a VOQ's buffers as soon as it sees the disable complete. The slice keeps a scoreboard of outstanding sequence numbers for the window and uses it for this rule too.

State clear and BIST collar
~~~~~~~~~~~~~~~~~~~~~~~~~~~

After reset the state-clear engine writes zero into every row of every state macro, 128 cycles, and clears the bitmap. The update ports stay not ready until it ends, so every VOQ starts disabled. Each macro has a BIST collar, which takes the macro's ports while MBIST runs and compares read data with the broadcast pattern.

Top
---

Port band
~~~~~~~~~

Every wide-interface port is registered in a band along the south edge. Inputs enter a two-entry skid buffer, so that ready at a pin comes from a flop. Ready and valid at the pins, hreadyout and hresp are also gated by the raw fabric reset and by the reset synchronizer's output, which asserts with it. They fall as the reset asserts and stay low, however short the pulse, until the flops behind them have cleared and the logic has left reset, and ready stays low until every slice has cleared its state.

Steering
~~~~~~~~

Steering gives each slice one enqueue update and one credit update per cycle. For each slice, a round-robin arbiter chooses among the inputs whose head targets it. An input whose slice is busy waits, and so does everything behind it on that port. Byte counts become words (ceil(b / 16)) in the port band.

Crossbar
~~~~~~~~

The crossbar connects 16 sources (8 slices, 2 contexts) to 8 links. A burst may leave on any link, because the fabric sprays cells and the far end restores each slice's order by sequence number. Every cycle each link with a free credit takes a descriptor from a distinct source. One pointer follows the last source served, and the n-th link with a free credit, counted from link 0, takes the n-th source with a descriptor, counted from the pointer. Each link's selection is computed from prefix counts in parallel, not as a chain of allocators. The pointer moves a cycle late, from the registered takes and the pointer they were ranked against, so that the ranking stays out of the pointer's loop; each source's count of descriptors not yet allocated lives in the allocator for the same reason. Even and odd cycles then each run a plain round robin, and a source with a descriptor is served within two rotations.

Every valid/ready loop that crosses registers inside the block runs on credits, with a buffer as deep as the loop's round trip, so each source and each link can move one descriptor per cycle. A loop of k register stages needs k entries to sustain one transfer per cycle. The source loop (slice output register, source buffer, credit return) needs three, and the source buffers have four. The link loop (allocation, transport, link buffer, credit return) needs four plus one per repeater stage.

Links out of service
~~~~~~~~~~~~~~~~~~~~

Chip software can take a fabric link that still accepts commands out of service, for retraining or maintenance, and return it later without a fabric reset and without stranding a burst. The two registers, LINK_MASK and LINK_DRAINED, and the cycle from which a LINK_MASK write applies are given in the interface chapter, section Links out of service. The slice takes no part in it.

The allocator treats a masked link as a link without buffer room, and nothing else in the ranking changes. The n-th link with a free credit is therefore counted over the unmasked links alone. A command leaves only through the link that it was granted to. Commands granted to a link before its mask applies still reach its buffer and leave when its ready is high, and masking does not move them to another link.

LINK_DRAINED is formed at the allocator. Bit N is 1 when the allocator applies the mask bit of link N and that link's room count stands at the buffer depth, 4. The count is full only when every command granted to the link has been accepted at its pins and its credit has come back, the cycle after acceptance. Once the applied mask bit is set, no grant can lower the count, so a drained bit that has read 1 stays 1 until the mask bit is cleared. The bit is formed there, and not from the mask register itself, because a bit formed from the register would read 1 on the first poll after a mask write while a descriptor granted in the write's data phase was still on its way to the link.

With k links unmasked and ready and at least k sources holding descriptors, k commands leave per cycle, so one masked link with every other link ready gives 7.0 commands per cycle. With every link masked no command is granted, and once the link buffers have emptied nothing leaves. The source buffers fill, the contexts run out of descriptor credits and hold their bursts as they do for stalled links, and nothing is lost. A masked link whose ready is low keeps the commands in its buffer, and its LINK_DRAINED bit stays 0, until ready rises. Meanwhile the other links carry every other burst. Masking cannot drain a link that has stopped accepting with commands in its buffer (its partner failed), because those commands can leave through no other link. Such a link still needs the fabric reset, which discards them.

A VOQ write or disable waits for the earlier bursts of its slice as before (see `Software access and completion`_), so bursts held behind masked links keep it busy. Its completion with links masked is given in the interface chapter, section Indirect VOQ access.

Registers, TAP and MBIST
~~~~~~~~~~~~~~~~~~~~~~~~

AHB-Lite is a 32-bit slave with zero wait states on fabric_clk. Two flops without reset record whether a data phase of the slave is open and whether it met a fabric reset. They follow the bus's hready, since an edge with hready high ends any open data phase, so the record lives through a fabric reset applied alone while the master runs. A data phase that met the reset is answered with ERROR once the response flops leave reset. The TAP follows IEEE 1149.1 on tck. The MBIST controller runs March C- with solid and checkerboard backgrounds and a write-mask step on all 48 macros at once at fabric_clk speed, and broadcasts each operation to the collars. START and the fabric reset cross into the controller's domain as levels through two-flop synchronizers. Status crosses back as data qualified by a synchronized done flag, held stable while done is set.

Clocks, resets and modes
------------------------

==========  ===========================  ========  =========================================
Clock       Source                       Period    Domain
==========  ===========================  ========  =========================================
fabric_clk  port fabric_clk              1.111 ns  everything but the TAP, AHB-Lite included
tck         port tck                     20 ns     TAP and its data registers
scan_clk    port fabric_clk, shift mode  10 ns     every scan flop
==========  ===========================  ========  =========================================

fabric_rst_n asserts asynchronously and is released through a reset synchronizer of two flops with asynchronous clear, which are not scan flops and are bypassed in test_mode. The synchronized reset reaches the top logic and, pipelined, the slices' rst_n as a synchronous reset, because ASAP7 scan flops have no reset pin. trst_n resets the TAP asynchronously.

=======  =========  =======  ==========================================
Mode     test_mode  scan_en  Clocks
=======  =========  =======  ==========================================
func     0          0        fabric_clk, tck
shift    1          1        scan_clk, tck
capture  1          0        fabric_clk at speed, tck
mbist    0          0        fabric_clk, tck, with the collars selected
=======  =========  =======  ==========================================

Test
----

Every fabric_clk flop is a muxed scan flop except the synchronizers' first stages and the reset synchronizer. The tck domain, about 150 flops, stays out of scan so that the TAP can hold MBIST and IDCODE state across test setup. The MBIST and JTAG runs test it instead. Each slice has eight chains, equal in length within one flop, ordered by placement, each ending in a lockup latch that drives the slice's scan_out. Top chain k runs from scan_in[k] through the top's own segment k and its lockup latch, then through chain k of every slice in placement order, to scan_out[k]. Each clock branch is a separately built tree (the top's, and each slice's), so chains cross branches only through lockup latches.

Floorplan
---------

The slice was planned at 22,000 cells from synthesis, which placement raises to about 27,000 with the clock tree, repair and about five hold buffers on each of the 784 macro inputs, since the macros need 50 ps of hold at every corner (55 ps with the derate). At about 0.11 um2 per cell that is 3,000 um2 of cells beside 1,328 um2 of macros (four 8.36 x 33.6 um and two 6.08 x 16.8 um). At 53% utilization the core needs about 8,200 um2, planned as 99 x 83 um. The first synthesis and placement replace these figures, and runs/ records them.

The state macros stand in two columns of two at the west and east edges with their pin edges facing the centre, and each state pipeline sits at its macro's pins. The bitmap and pick logic sit in the centre. The descriptor macros stand near the south edge, which carries every slice port. Macros keep a routing halo at their pin edges. The slice routes to M5 with M1 and M2 rails and M5 straps, and its supply pins are on M5.

The top is a rectangle about twice as wide as tall, set by the slice's placed size: four slices and three channels of 10.8 um across, and two slices, a spine of 54 um, a south band of 8.6 um and a north band of 10.8 um up. Column j holds slice 2j in the north row, placed R0 with its ports on its south edge, and slice 2j + 1 in the south row, mirrored (MX) so that its ports face north. Both rows face the spine, which carries steering, the crossbar, reset, the BIST broadcast and the clock trunk. The plan's spine of 24 um overflowed global routing by 3,136 on M6 in the first top placement, since over the slices M6 is the only free horizontal layer, so the north band, which holds only AHB-Lite, the TAP and the MBIST controller, was narrowed and the spine widened. At 43.2 um the overflow was still 1,526, horizontal and at the spine's centre, where the crossbar gathers all 16 sources and fans out to the 8 links, so the spine is 54 um. The south band holds the port registers, the link buffers and the port buffers. The top routes to M7, crossing the slices on M6 and M7, and M8 and M9 carry power.

The outline follows from the slice at 53% utilization. The slice's synthesized cells take 3,655 um2, which grows by a tenth with the clock tree, hold buffers and repair, so with its 1,328 um2 of macros it needs a core of 10,093 um2, laid out at an aspect ratio of 1.2 as 109.94 x 91.80 um and a die of 111.02 x 92.88 um. The top's width is then four slices, three channels of 10.8 um and two side margins of 2.7 um, 482.11 um on the 0.432 um grid. Its height is two slices, the spine, both bands and the die margins, 260.28 um. The top's die is therefore 482.11 x 260.28 um, 125,484 um2, with an aspect ratio of 1.85. Channels at their limit of 12 um would widen it by 3.6 um.

The south edge carries about 592 pins in four groups, west to east, each above one column of slices. Group j holds cmd(2j), enq(j), cmd(2j+1) and crd(j). fabric_rst_n enters at the middle of the south edge, between groups 1 and 2, because it gates every ready and valid of that edge as it asserts. With the 1,000 ps bound on the asynchronous reset and the 600 ps output budget of crd ready, that path has 400 ps, which a pin at the far end of the north edge, about 750 um away, cannot meet. The north edge carries AHB-Lite, JTAG, scan and fabric_clk, with fabric_clk at the middle.

Power
-----

Bumps stand on a 50 um grid with VDD and VSS alternating as a checkerboard, so each rail's bumps are 70.7 um apart on the diagonal and each feeds 5,000 um2. Static drop is linear in current, so 3% at 1.25 times the sustained full-load power is 2.4% at the workload's power. The slice's grid, fed over its M5 straps, gets 0.4%, and the top's grid, from the bumps to the slices' M5 pins and the top's cells, gets 2.0%. The top's M8 and M9 straps are wider and denser than stock, and the bumps are modelled at their pad size. The requirements estimate 1.1 mW per 128 x 64 register file and 0.5 mW per 32 x 46. Sign-off takes each file's power from its timing view alone, which gives about 4.97 mW an instance in the bench workload at TT, above both estimates. Every drop and power figure of the slice and the top therefore rests on that view, which is typical-only: the figures are estimates and upper bounds.

The top's grid has three layers of straps:

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of a VSS and VDD pair (um)
     - Placement
   * - M5
     - upright
     - 0.12
     - 5.4
     - over the top's rows, with rails on M1 and M2
   * - M8
     - across
     - 2.0
     - 6.12
     - one pair centred on each slice row's centre line, the rest at the pitch that fits 24 pairs between the two lines
   * - M9
     - upright
     - 2.0
     - 6.0
     - over the whole die

Straps on M8 and M9 stand 1.0 um apart, the deck's spacing for wide wires. Via stacks join M8 to the top's M5 straps and to the slices' M5 supply pins wherever they cross, with at most six rows of cuts, so that their M6 pads stay within 0.64 um. Sign-off's drop analysis draws a slice's current from its M5 pins along the slice's centre line, so the pair there carries each slice's current, and the other pairs feed the pins along their length. Each bump feeds every M9 strap of its rail under its 16 um pad.

Timing
------

A credit grant accepted at the pins reaches its burst command in 16 planned cycles: the port register, steering, the slice input register, a read slot, R, S, W with the bitmap bit, P1, P2 and its read slot, R, S, W into the queue, the slice output register, allocation, transport and the output register. That leaves four cycles of the 20 for repeater stages across the spine.

The expected long paths are the macro read through forwarding and burst sizing into the S register, the 256-bit rotating search, P2 with the context conflict, the 16-by-8 allocation, pick results reaching the macro address pins (50 ps of setup plus the 10% derate on a typical-only view), and wires along the 440 um spine. The macro's clock-to-output is 218 ps, 240 ps with the derate, which leaves about 800 ps of the period for forwarding and sizing after the 35 ps of uncertainty and the flop's setup.
