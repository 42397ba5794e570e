Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and had only the requirements and the plan. Each finding below was shown with a concrete failing case, and the plan was changed as given. A second reading of the plan and the requirements added findings S1 to S6, and the first top placement added S7. Findings E1 to E5 concern LINK_MASK and LINK_DRAINED. E4 and E5 apply to the functional ECO of the routed top, which is kept in the tree outside the build. The last column names the bench run, model or flow run that covers the finding. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With one pointer per context and a search registered from a stale pointer, every macro serves only its first eligible VOQ. With eligible VOQs {13, 15, 274, 785}, VOQ 15 is never picked.
     - high
     - One pointer per macro and context, rotation over the macros, only the picked macro's pointer moves. P2 skips the macro that the same context picked in the previous cycle.
     - slice bench, test=fairness (every VOQ served within 1,152 cycles, and the four-VOQ case)
   * - R2
     - Registered valid and ready across the crossbar and two-entry link buffers carry 4 to 5.3 commands per cycle.
     - high
     - Credit loops with buffers as deep as the round trip: link buffers of at least four entries plus one per repeater stage, source buffers of at least three.
     - top bench, test=workload (commands_per_cycle 8.00) and test=sources (eight sources busy)
   * - R3
     - Link allocators chained one after another take about 64 gate levels, 1,300 ps at SS.
     - high
     - One shared pointer. The n-th link with a free credit takes the n-th source with a descriptor after the pointer, from parallel prefix counts.
     - top placement at SS (runs/); the top bench checks sequence and residue order on every command, but a double grant inside the crossbar is not visible at the pins
   * - R4
     - At 768 VOQs two updates leave one macro for two contexts, and one report per cycle to the only eligible VOQ holds its slot for ever.
     - high
     - Updates take at most two slots and never more than the macro count less two. A pick kept out of a macro gets that macro's next slot first.
     - slice bench, test=updates (a report every cycle to the only eligible VOQ) and test=workload at full update load
   * - R5
     - A grant to local VOQ 4 writes row 0 of macro 0 while a later pick of local VOQ 0 reads it. Forwarding on row and half misses it, and the read during write is undefined.
     - high
     - Forward on the row alone, with the S and W registers carrying the whole 64-bit row.
     - slice bench, test=order, with the macro model returning the inverse of the old row on a read during write; pipeline model
   * - R6
     - Two bursts of VOQ 8 from different contexts leave out of order, and per-context sequence numbers cannot restore it.
     - high
     - One sequence number per slice, shared by both contexts and given in pick order.
     - slice bench, test=order; sequence and residue chain checks on every burst in both benches; credit message model
   * - R7
     - Ports without an asynchronous reset complete handshakes during reset or just after a reset pulse shorter than a period, and AHB-Lite loses a write in the first cycle after reset, or answers OKAY after a reset to a transfer that met it and drops the write.
     - high
     - Ready and valid at the pins, hreadyout and hresp are gated by the raw reset and by the reset synchronizer's output, and held low until the logic behind them is out of reset, a pulse shorter than a period included. An AHB-Lite transfer whose data phase meets a fabric reset ends with ERROR after it and changes nothing.
     - top bench, test=fabric_reset and test=tap (each reset alone in mid-traffic, an access on every port in the first cycle after), test=reset_pulse (a pulse between two edges with reports, grants and held commands at the pins) and test=ahb_reset (a write and a read addressed in reset, after its release and with the data phase in progress as it asserts); slice bench, test=reset
   * - R8
     - A checkerboard bump map on a 50 um pitch gives 2.3 to 3.1% of static drop at the top with stock straps.
     - high
     - Top 2.0% and slice 0.4%. The top's M8 and M9 straps are wider and denser than stock, and the bumps are modelled at their pad size.
     - signoff ir at both levels, with the bump map as power sources at the top
   * - R9
     - A fabric reset during MBIST leaves START high, and the idle controller restarts inside the state clear.
     - medium
     - Start only on a rising START seen after a low one since the fabric reset. The TAP keeps ABORTED and a status copy taken when done rises.
     - top bench, test=mbist (reset in mid-run, ABORTED read, no restart)
   * - R10
     - Picks already in P1 and P2 when a disable reaches S still issue bursts, because sizing ignores enable.
     - medium
     - A pick whose forwarded entry is not eligible is empty.
     - slice bench, test=disable
   * - R11
     - About 3,900 macro hold buffers are missing from the slice's area plan, which then reaches 58% in 94 x 79 um.
     - medium
     - Plan the slice at 99 x 83 um and replace the figures with the first synthesis and placement counts.
     - first synthesis count and placed utilization of the slice, recorded under runs/
   * - R12
     - At 1,280 VOQs per slice the VOQ ports stay 13 bits and MBIST_STATUS has 48 fail bits for 56 macros.
     - low
     - Port widths, the software VOQ register and the fail field follow SLICE_VOQS.
     - lint and elaboration at 768 and 1,280 VOQs per slice (make lint)
   * - S1
     - With cmd0_ready held low, a burst numbered 5 waits in link 0 while 128 more bursts of its slice leave, and a new burst numbered 5 overtakes it. Fewer than 128 bursts in flight does not bound the distance from the oldest to the newest.
     - high
     - Links return acceptances to the slice. The outstanding bursts of a slice span at most 127 numbers, and picks stop at that window.
     - top bench, test=sequence; slice bench, test=window; credit message model
   * - S2
     - Two bursts that share a cell leave on different links, so either four cells leave for three credits or one link sends words whose command waits at another.
     - medium
     - The ingress datapath takes each VOQ's words in slice sequence order across all command ports, and the burst that fills or closes a shared cell sends it whole. Stated in the interface, nothing to build in this block.
     - interface chapter; the residue chain check in both benches
   * - S3
     - After a passing run, a second MBIST run reads DONE with no failures at the first poll, before it has tested anything.
     - high
     - A rising START clears the copied DONE, ABORTED and FAIL in the tck domain and sets BUSY until that run's done or abort.
     - top bench, test=mbist (the first poll of a second run reads BUSY)
   * - S4
     - VOQs 0 to 2,047 all fall in state macro 0 of every slice when the macro is chosen by l >> 8, which halves throughput.
     - high
     - The state macro is l mod STATE_MACROS, and row and half come from the quotient.
     - top bench, test=low_voqs (8.00 commands per cycle)
   * - S5
     - With both contexts searching upwards, the second pick of each VOQ sees a stale bitmap bit and is empty, so one-burst VOQs give one burst per cycle per slice.
     - high
     - Context 1 searches and advances downwards, so the pointers cross. Only non-empty picks are counted.
     - slice bench, test=workload, one-burst phase (2.00 picks per cycle)
   * - S6
     - A burst of VOQ 8 waits in a stalled link while software disables VOQ 8 and sees BUSY clear, then the burst leaves.
     - medium
     - A write or disable completes only after every burst its slice issued before it has been accepted at a command port.
     - top bench, test=disable with stalled links; slice bench, test=disable
   * - S7
     - With fabric_rst_n at the east end of the north edge, the reset gate of crd0_ready at the west end of the south edge is about 750 um away, and the path has 400 ps (the 1,000 ps reset bound less the 600 ps output budget). The first top placements missed it by up to 120 ps.
     - medium
     - fabric_rst_n enters at the middle of the south edge, and each pin's gate is the last cell before the pin.
     - top placement at SS in func mode (runs/)
   * - E1
     - With the drained bit formed from the mask register, a read of LINK_DRAINED whose address phase is the LINK_MASK write's data phase returns 1 for an empty link while a descriptor granted to that link in the same cycle is still on its way. Software stops the link and the command appears on it afterwards.
     - high
     - The bit is formed at the allocator from the mask bit that the allocator applies and a full room count. Once the applied bit is set no grant can lower the count, so a 1 read at any time holds until the mask bit is cleared.
     - top bench, test=drained_poll (a poll in the write's data phase and in every later cycle, with a grant to that link in the write's cycle)
   * - E2
     - A link whose partner has failed stops accepting with commands in its buffer, and masking it never sets its drained bit, because those commands can leave through no other link.
     - high
     - The aim is limited to links that still accept commands. The specification (section Links out of service) states that a command leaves only through the link that it was granted to and that such a link still needs the fabric reset.
     - top bench, test=masked_not_ready (the bit stays 0 while ready is low and the other links carry every other burst, then sets once the held commands leave)
   * - E3
     - With every link masked, a VOQ write or disable waits for earlier bursts that no link will accept, and BUSY never clears.
     - medium
     - The interface (section Indirect VOQ access) states that such an access completes only after a link is unmasked, and the procedure keeps at least one link unmasked while software issues VOQ writes or disables.
     - top bench, test=masked_disable (BUSY holds until one link is unmasked, then clears with no burst of that VOQ after it)
   * - E4
     - Mask flops placed by the ECO on a clock leaf that a clock gate controls load LINK_MASK only while that gate is open.
     - medium
     - The mask flops join a leaf that no clock gate controls, found by query.
     - the ECO stage's own check (eco/), which fails the stage on a gated leaf and was seen to fail once; the top bench's mask tests on the ECO's netlist in sign-off
   * - E5
     - Stitching the new mask flops into a scan chain could bypass a lockup latch, which leaves a shift path between clock branches without one.
     - medium
     - The new flops go only between two flops of a top segment, ahead of that segment's lockup latch.
     - scan shift simulation of every chain on the ECO's netlist (make scan-sim); shift-mode hold at FF in sign-off and in flat timing
