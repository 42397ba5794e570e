diff -ruN a/model/fts_ref_pkg.sv b/model/fts_ref_pkg.sv
--- a/model/fts_ref_pkg.sv	2026-12-22 20:33:59.089512734 +0000
+++ b/model/fts_ref_pkg.sv	2026-12-22 20:37:55.453621284 +0000
@@ -220,6 +220,14 @@
     return cells;
   endfunction
 
+  // links that carry one command each per cycle: unmasked, ready and with a source behind each
+  function automatic int unsigned commands_per_cycle(logic [LINKS-1:0] mask, logic [LINKS-1:0] ready,
+                                                     int unsigned sources);
+    int unsigned links;
+    links = $countones(~mask & ready);
+    return links < sources ? links : sources;
+  endfunction
+
   function automatic string entry_text(entry_t entry);
     return $sformatf("credit %0d backlog %0d residue %0d enable %0d overflow %0d",
                      entry.credit, entry.backlog, entry.residue, entry.enable, entry.overflow);
diff -ruN a/tb/fts_top_ahb.sv b/tb/fts_top_ahb.sv
--- a/tb/fts_top_ahb.sv	2026-12-22 20:33:59.089129407 +0000
+++ b/tb/fts_top_ahb.sv	2026-12-23 04:19:32.640382117 +0000
@@ -59,8 +59,13 @@
   logic check_reset;
   int completed_okay;
   int completed_error;
+  logic resting;
 
-  initial begin
+  initial
+    start();
+
+  function automatic void start();
+    resting = 1'b0;
     pending.delete();
     address_phase = '0;
     data_phase = '0;
@@ -95,7 +100,7 @@
     hburst = 3'b000;
     hprot = 4'b0011;
     hwdata = '0;
-  end
+  endfunction
 
   assign hready = hreadyout && !hold_ready_low;
 
@@ -120,7 +125,7 @@
   endfunction
 
   // bus engine, sampled just before each rising edge
-  always @(posedge strobe) begin
+  always @(posedge strobe) if (!resting) begin
     cycle++;
     if (!fabric_rst_n) begin
       if (check_reset && (hreadyout || hresp))
diff -ruN a/tb/fts_top_tap.sv b/tb/fts_top_tap.sv
--- a/tb/fts_top_tap.sv	2026-12-22 20:33:59.089175674 +0000
+++ b/tb/fts_top_tap.sv	2026-12-23 04:19:32.638987784 +0000
@@ -15,23 +15,48 @@
   logic sample;
   int edges;
 
+  // tck stops after a falling edge while hold is set
+  logic hold;
+  logic parked;
+
   initial begin
+    hold = 1'b0;
+    parked = 1'b0;
+    start();
+    forever begin
+      #3.217;
+      while (!hold) begin
+        #9.999 sample = 1'b1;
+        #0.001 tck = 1'b1;
+        #10.0;
+        tck = 1'b0;
+        sample = 1'b0;
+      end
+      parked = 1'b1;
+      wait (!hold);
+      parked = 1'b0;
+    end
+  end
+
+  function automatic void start();
     tck = 1'b0;
     tms = 1'b1;
     tdi = 1'b0;
     trst_n = 1'b1;
     sample = 1'b0;
     edges = 0;
+  endfunction
 
-    #3.217;
-    forever begin
-      #9.999 sample = 1'b1;
-      #0.001 tck = 1'b1;
-      #10.0;
-      tck = 1'b0;
-      sample = 1'b0;
-    end
-  end
+  task automatic pause();
+    hold = 1'b1;
+    wait (parked);
+  endtask
+
+  // pins as at time 0, and tck from its first period again
+  function automatic void resume();
+    start();
+    hold = 1'b0;
+  endfunction
 
   always @(posedge tck)
     edges++;
diff -ruN a/tb/fts_top_tb.sv b/tb/fts_top_tb.sv
--- a/tb/fts_top_tb.sv	2026-12-22 20:33:59.089216989 +0000
+++ b/tb/fts_top_tb.sv	2026-12-23 04:39:09.825473528 +0000
@@ -21,6 +21,13 @@
   localparam logic [31:0] REG_ENQ_COUNT = 32'h20;
   localparam logic [31:0] REG_CRD_COUNT = 32'h24;
   localparam logic [31:0] REG_CMD_COUNT = 32'h28;
+  localparam logic [31:0] REG_LINK_MASK = 32'h2C;
+  localparam logic [31:0] REG_LINK_DRAINED = 32'h30;
+
+  // room count of each link's buffer
+  localparam int LINK_DEPTH = 4;
+
+  localparam real WATCHDOG_NS = 400000.0 * 1.111 + 200000.0;
 
   // link behaviour
   localparam int LINK_STALL = 0;
@@ -33,14 +40,23 @@
   } transfer_t;
 
   // run options
+  string tests [$];
   string test_name;
   real period_ns;
   real high_ns;
   real low_ns;
   int unsigned seed;
+  logic seeded;
   int fault_index;
   logic fault_planted;
 
+  // between the tests of a list
+  logic resting;
+  logic scan_hold;
+  logic scan_parked;
+  real deadline;
+  int total_cycles;
+
   // clocks and resets
   logic fabric_clk;
   logic strobe;
@@ -132,6 +148,15 @@
   int max_words [CONTEXTS];
   logic scheduler_enabled;
 
+  // LINK_MASK as written, the value before it and the data phase of that write
+  logic [LINKS-1:0] mask_now;
+  logic [LINKS-1:0] mask_before;
+  int mask_cycle;
+  int mask_taken [LINKS];
+  logic [LINKS-1:0] drained_seen;
+  int drained_cycle [LINKS];
+  int valid_cycle [LINKS];
+
   // model
   entry_t model [VOQS];
   logic may_send [VOQS];
@@ -390,6 +415,15 @@
     max_words[0] = 64;
     max_words[1] = 64;
     scheduler_enabled = 1'b0;
+    mask_now = '0;
+    mask_before = '0;
+    mask_cycle = -1;
+    drained_seen = '0;
+    for (int link = 0; link < LINKS; link++) begin
+      mask_taken[link] = 0;
+      drained_cycle[link] = -1;
+      valid_cycle[link] = -1;
+    end
   endfunction
 
   function automatic void report_accepted(int voq, int bytes);
@@ -534,6 +568,9 @@
     visible[int'(burst.voq)]--;
     cmd_count++;
     link_count[link]++;
+    if (mask_now[link] && link_count[link] - mask_taken[link] > LINK_DEPTH)
+      fail($sformatf("cmd%0d: %0d commands accepted since the link was masked in cycle %0d, at most %0d were taken before",
+                     link, link_count[link] - mask_taken[link], mask_cycle, LINK_DEPTH));
     if (window_open)
       source_window[int'(burst.source)]++;
     slice_count[slice]++;
@@ -694,6 +731,12 @@
     int accepted;
     accepted = 0;
     for (int link = 0; link < LINKS; link++) begin
+      if (cmd_valid[link]) begin
+        valid_cycle[link] = cycle;
+        if (drained_seen[link])
+          fail($sformatf("cmd%0d_valid high after LINK_DRAINED[%0d] read 1 in cycle %0d, with the link still masked", link,
+                         link, drained_cycle[link]));
+      end
       if (shown[link]) begin
         if (!cmd_valid[link]) begin
           fail($sformatf("cmd%0d_valid fell before its command was accepted", link));
@@ -769,7 +812,7 @@
     end
   endfunction
 
-  always @(posedge strobe) begin
+  always @(posedge strobe) if (!resting) begin
     int accepted;
     cycle++;
     if (!fabric_rst_n) begin
@@ -847,6 +890,62 @@
       max_words[1] = int'(data[MAX_W-1:0]);
     if (offset[7:0] == REG_CTRL[7:0])
       scheduler_enabled = data[0];
+    if (offset[7:0] == REG_LINK_MASK[7:0])
+      mask_written(data[LINKS-1:0], cycle);
+  endtask
+
+  // links masked by a write whose data phase was the given cycle
+  function automatic void mask_written(input logic [LINKS-1:0] value, input int data_cycle);
+    for (int link = 0; link < LINKS; link++) begin
+      if (value[link] && !mask_now[link])
+        mask_taken[link] = link_count[link];
+      if (!value[link])
+        drained_seen[link] = 1'b0;
+    end
+    mask_before = mask_now;
+    mask_now = value;
+    mask_cycle = data_cycle;
+  endfunction
+
+  // LINK_DRAINED as sampled in the given address phase
+  function automatic void drained_sampled(input logic [31:0] data, input int sampled);
+    logic [LINKS-1:0] applied;
+    applied = sampled > mask_cycle ? mask_now : mask_before;
+    if (data[31:LINKS] != '0)
+      fail($sformatf("LINK_DRAINED reads 0x%08h, with bits above %0d set", data, LINKS - 1));
+    for (int link = 0; link < LINKS; link++) begin
+      if (data[link]) begin
+        if (!applied[link])
+          fail($sformatf("LINK_DRAINED[%0d] reads 1 in cycle %0d, where the applied mask 0x%02h leaves the link in service",
+                         link, sampled, applied));
+        if (valid_cycle[link] >= sampled)
+          fail($sformatf("LINK_DRAINED[%0d] reads 1 in cycle %0d, and cmd%0d_valid was high in cycle %0d", link, sampled,
+                         link, valid_cycle[link]));
+        if (mask_now[link] && !drained_seen[link]) begin
+          drained_seen[link] = 1'b1;
+          drained_cycle[link] = sampled;
+        end
+      end
+    end
+  endfunction
+
+  task automatic drained_read(output logic [31:0] data);
+    reg_read(REG_LINK_DRAINED, data);
+    drained_sampled(data, cycle - 1);
+  endtask
+
+  // polls until every link of the given set reads drained
+  task automatic wait_drained(input logic [LINKS-1:0] links, input int limit, output int waited);
+    logic [31:0] data;
+    int started;
+    started = cycle;
+    do
+      drained_read(data);
+    while ((data[LINKS-1:0] & links) != links && cycle - started <= limit);
+    waited = cycle - started;
+    if ((data[LINKS-1:0] & links) != links)
+      fail($sformatf("LINK_DRAINED reads 0x%02h %0d cycles after the mask, 0x%02h expected", data[LINKS-1:0], waited,
+                     links));
   endtask
 
   task automatic reg_read(input logic [31:0] offset, output logic [31:0] data);
@@ -897,9 +996,6 @@
     access_t request;
     int polls;
     int voq;
-    access_issued = 0;
-    access_completed = 0;
-    access_rdata = '0;
     forever begin
       while (access_queue.size() == 0)
         @(posedge fabric_clk);
@@ -1133,7 +1229,7 @@
       voq_enable(feed_list[index]);
   endtask
 
-  task automatic measure(input int warm, input int cycles, output real rate);
+  task automatic measure(input int warm, input int cycles, output real rate, input real target = 7.995);
     int updates;
     repeat (warm)
       @(posedge fabric_clk);
@@ -1150,7 +1246,7 @@
     window_open = 1'b0;
     rate = real'(window_commands) / real'(window_cycles);
     window_updates = real'(enq_count + crd_count - updates) / real'(window_cycles);
-    if (rate < 7.995) begin
+    if (rate < target) begin
       $display("%0.3f reports and grants per cycle in the window, lowest credit %0d and backlog %0d of a listed VOQ",
                window_updates, window_credit, window_backlog);
       check(window_credit >= 16 && window_backlog >= 256, "bench: the feed let VOQs run low, so the rate proves nothing");
@@ -1162,7 +1258,7 @@
 
   // a sustained run over feed_list, giving the rate in a window after warm-up
   task automatic sustained(input int max0, input int max1, input int warm, input int cycles, output real rate,
-                           input logic enable = 1'b1);
+                           input logic enable = 1'b1, input real target = 7.995);
     reg_write(REG_MAX0, 32'(max0));
     reg_write(REG_MAX1, 32'(max1));
     links_all(LINK_READY, 100);
@@ -1170,7 +1266,7 @@
     if (enable)
       enable_list();
     reg_write(REG_CTRL, 32'h1);
-    measure(warm, cycles, rate);
+    measure(warm, cycles, rate, target);
     feed_stop();
     wait_quiet(20000);
   endtask
@@ -1234,9 +1330,6 @@
   int tap_completed;
 
   initial begin : tap_agent
-    tap_issued = 0;
-    tap_completed = 0;
-    tap_result = '0;
     forever begin
       while (tap_completed == tap_issued)
         @(posedge fabric_clk);
@@ -2310,24 +2403,24 @@
     int id [4];
     int polls;
     logic [31:0] values [3];
-    logic [31:0] offsets [11];
-    logic [31:0] resets [11];
-    logic [31:0] masks [5];
-    logic [31:0] writable [5];
+    logic [31:0] offsets [13];
+    logic [31:0] resets [13];
+    logic [31:0] masks [6];
+    logic [31:0] writable [6];
     offsets = '{REG_CTRL, REG_MAX0, REG_MAX1, REG_VOQ_SEL, REG_VOQ_DATA, REG_VOQ_CMD, REG_VOQ_STATUS,
-                REG_ENQ_COUNT, REG_CRD_COUNT, REG_CMD_COUNT, 32'h0C};
-    resets = '{32'h0, 32'h40, 32'h40, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
-    writable = '{REG_CTRL, REG_MAX0, REG_MAX1, REG_VOQ_SEL, REG_VOQ_DATA};
-    masks = '{32'h1, 32'h3FF, 32'h3FF, 32'h1FFF, 32'hFFFF_FFFF};
+                REG_ENQ_COUNT, REG_CRD_COUNT, REG_CMD_COUNT, REG_LINK_DRAINED, REG_LINK_MASK, 32'h0C};
+    resets = '{32'h0, 32'h40, 32'h40, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
+    writable = '{REG_CTRL, REG_MAX0, REG_MAX1, REG_VOQ_SEL, REG_VOQ_DATA, REG_LINK_MASK};
+    masks = '{32'h1, 32'h3FF, 32'h3FF, 32'h1FFF, 32'hFFFF_FFFF, 32'hFF};
     values = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
 
     // reset values
-    for (int index = 0; index < 10; index++)
+    for (int index = 0; index < 12; index++)
       reg_expect(offsets[index], resets[index], $sformatf("offset 0x%02h after reset", offsets[index]));
 
     // every writable bit, upper address bits ignored
     for (int value = 0; value < 3; value++)
-      for (int index = 0; index < 5; index++) begin
+      for (int index = 0; index < 6; index++) begin
         ahb.transfer(1'b1, writable[index] | 32'hC0DE_1100, values[value], data, error);
         check(!error, "write to a mapped register got ERROR");
         reg_expect(writable[index], values[value] & masks[index], $sformatf("offset 0x%02h", writable[index]));
@@ -2337,17 +2430,19 @@
     reg_write(REG_MAX1, 32'h40);
     reg_write(REG_VOQ_SEL, 32'h0);
     reg_write(REG_VOQ_DATA, 32'h1234_5678);
+    reg_write(REG_LINK_MASK, 32'h0);
 
     // errors change nothing
-    for (int offset = 'h2C; offset < 'h100; offset += 'h14) begin
+    for (int offset = 'h34; offset < 'h100; offset += 'h14) begin
       expect_error(1'b1, 1'b0, 32'(offset), 3'b010, '0, $sformatf("read of unmapped 0x%02h", offset));
       expect_error(1'b1, 1'b1, 32'(offset), 3'b010, 32'h1, $sformatf("write of unmapped 0x%02h", offset));
     end
     expect_error(1'b1, 1'b0, 32'h0C, 3'b010, '0, "read of unmapped 0x0C");
     expect_error(1'b1, 1'b1, 32'h0C, 3'b010, 32'h1, "write of unmapped 0x0C");
     expect_error(1'b1, 1'b1, 32'hFC, 3'b010, 32'h1, "write of unmapped 0xFC");
-    for (int index = 6; index < 10; index++)
+    for (int index = 6; index < 11; index++)
       expect_error(1'b1, 1'b1, offsets[index], 3'b010, 32'h77, $sformatf("write to read-only 0x%02h", offsets[index]));
+    expect_error(1'b1, 1'b1, REG_LINK_MASK, 3'b000, 32'hFF, "byte write to LINK_MASK");
     expect_error(1'b1, 1'b1, REG_CTRL, 3'b000, 32'h1, "byte write");
     expect_error(1'b1, 1'b1, REG_MAX0, 3'b001, 32'h2, "halfword write");
     expect_error(1'b1, 1'b0, REG_MAX1, 3'b001, '0, "halfword read");
@@ -2371,6 +2466,8 @@
     reg_expect(REG_VOQ_SEL, 32'h0, "VOQ_SEL after errors");
     reg_expect(REG_VOQ_DATA, 32'h1234_5678, "VOQ_DATA after errors");
     reg_expect(REG_VOQ_STATUS, 32'h0, "VOQ_STATUS after ignored VOQ_CMD transfers");
+    reg_expect(REG_LINK_MASK, 32'h0, "LINK_MASK after errors");
+    reg_expect(REG_LINK_DRAINED, 32'h0, "LINK_DRAINED after errors");
     voq_check(0);
 
     // a write then a read of one register, back to back
@@ -2667,16 +2764,584 @@
     check(last_stopped >= 0 && first_done == last_stopped + 1, "bench: the stops did not straddle the end of the run");
   endtask
 
+  // links out of service
+
+  // six VOQs of each given slice, fed, enabled and picked for some cycles
+  task automatic mask_traffic(input logic [SLICES-1:0] slices, input int max0, input int max1, input int warm);
+    list_length = 6;
+    list_slices(slices, 0);
+    list_length = 16;
+    reg_write(REG_MAX0, 32'(max0));
+    reg_write(REG_MAX1, 32'(max1));
+    feed_start(40, 600);
+    enable_list();
+    reg_write(REG_CTRL, 32'h1);
+    repeat (warm)
+      @(posedge fabric_clk);
+  endtask
+
+  task automatic expect_carried(input int counted [LINKS], input logic [LINKS-1:0] links, input string when);
+    for (int link = 0; link < LINKS; link++)
+      if (links[link])
+        check(link_count[link] > counted[link], $sformatf("cmd%0d took no command %s", link, when));
+  endtask
+
+  task automatic test_link_mask();
+    int counted [LINKS];
+    int waited;
+    int id [2];
+    logic [LINKS-1:0] value;
+    logic [31:0] data;
+    logic error;
+
+    links_all(LINK_RANDOM, 75);
+    mask_traffic('1, 24, 40, 200);
+
+    // link 3 taken out of service and returned
+    reg_write(REG_LINK_MASK, 32'h08);
+    wait_drained(8'h08, 200, waited);
+    $display("link 3 drained %0d cycles after its mask, %0d commands left after the write", waited,
+             link_count[3] - mask_taken[3]);
+    counted = link_count;
+    repeat (300)
+      @(posedge fabric_clk);
+    expect_carried(counted, 8'hF7, "in 300 cycles with link 3 masked");
+    reg_write(REG_LINK_MASK, 32'h00);
+    counted = link_count;
+    repeat (100)
+      @(posedge fabric_clk);
+    expect_carried(counted, 8'h08, "in 100 cycles after its mask was cleared");
+
+    // link 0 returned before it has drained, link 7 kept out
+    reg_write(REG_LINK_MASK, 32'h81);
+    reg_write(REG_LINK_MASK, 32'h80);
+    reg_expect(REG_LINK_MASK, 32'h80, "LINK_MASK");
+    wait_drained(8'h80, 200, waited);
+    counted = link_count;
+    repeat (200)
+      @(posedge fabric_clk);
+    expect_carried(counted, 8'h7F, "in 200 cycles with link 7 masked");
+
+    // masks changed in consecutive cycles, each held for a random time
+    for (int round = 0; round < 24; round++) begin
+      value = LINKS'(random_next());
+      if (round % 6 == 5)
+        value = '1;
+      id[0] = ahb.issue(1'b1, 2'b10, 1'b1, REG_LINK_MASK, 3'b010, {24'hA5A5A5, value});
+      id[1] = ahb.issue(1'b1, 2'b10, 1'b0, REG_LINK_MASK, 3'b010, '0);
+      ahb.collect(id[0], data, error);
+      check(!error, "LINK_MASK write got ERROR");
+      mask_written(value, ahb.result_cycle[id[0]]);
+      ahb.collect(id[1], data, error);
+      check(!error && data == 32'(value), $sformatf("LINK_MASK reads 0x%08h after a write of 0x%02h", data, value));
+      if (round % 3 == 0)
+        wait_drained(value, 200, waited);
+      repeat (random_range(0, 30))
+        @(posedge fabric_clk);
+    end
+    reg_write(REG_LINK_MASK, 32'h00);
+    counted = link_count;
+    repeat (200)
+      @(posedge fabric_clk);
+    expect_carried(counted, '1, "in 200 cycles after every mask was cleared");
+    feed_stop();
+    links_all(LINK_READY, 100);
+    wait_quiet(20000);
+    check_used();
+    check_counters();
+  endtask
+
+  // One burst of one VOQ, granted around the data phase of a LINK_MASK write that masks the first link in
+  // service, with LINK_DRAINED polled from that data phase on. A burst granted in that cycle or earlier
+  // leaves on the masked link, and one granted later on the next link in service.
+  localparam int POLLS = 28;
+
+  task automatic drained_trial(input int voq, input int target, input logic [LINKS-1:0] base_mask, input int delay,
+                               output int offset, output int used_link);
+    int id [POLLS + 1];
+    int counted [LINKS];
+    int write_cycle;
+    int set_cycle;
+    int sampled;
+    int waited;
+    logic [LINKS-1:0] value;
+    logic [31:0] data;
+    logic error;
+
+    value = base_mask | LINKS'(1 << target);
+    counted = link_count;
+    first_seen[voq] = -1;
+    send_report(0, voq, 128);
+    send_grant(0, voq, 1);
+    wait_inputs(400);
+    exact[voq] = 1'b1;
+    while (cycle < crd_accept_cycle[0] + delay)
+      @(posedge fabric_clk);
+    id[0] = ahb.issue(1'b1, 2'b10, 1'b1, REG_LINK_MASK, 3'b010, 32'(value));
+    for (int poll = 1; poll <= POLLS; poll++)
+      id[poll] = ahb.issue(1'b1, 2'b10, 1'b0, REG_LINK_DRAINED, 3'b010, '0);
+    ahb.collect(id[0], data, error);
+    check(!error, "LINK_MASK write got ERROR");
+    write_cycle = ahb.result_cycle[id[0]];
+    mask_written(value, write_cycle);
+    set_cycle = -1;
+    for (int poll = 1; poll <= POLLS; poll++) begin
+      ahb.collect(id[poll], data, error);
+      check(!error, "LINK_DRAINED read got ERROR");
+      sampled = ahb.result_cycle[id[poll]] - 1;
+      if (poll == 1) begin
+        check(sampled == write_cycle, "bench: the first poll is not in the data phase of the write");
+        check(!data[target], $sformatf("LINK_DRAINED[%0d] reads 1 in the data phase of the write that masks it", target));
+      end
+      drained_sampled(data, sampled);
+      if (data[target] && set_cycle < 0)
+        set_cycle = sampled;
+    end
+
+    waited = 0;
+    while ((first_seen[voq] < 0 || outstanding[slice_of(voq)] != 0) && waited < 200) begin
+      @(posedge fabric_clk);
+      waited++;
+    end
+    used_link = -1;
+    for (int link = 0; link < LINKS; link++)
+      if (link_count[link] != counted[link])
+        used_link = link;
+    offset = first_seen[voq] - write_cycle;
+    if (used_link < 0) begin
+      fail($sformatf("VOQ %0d: no command 200 cycles after the polls", voq));
+    end
+    else if (used_link == target) begin
+      // taken in the write's cycle or earlier, so accepted at the pin in the cycle it showed
+      check(set_cycle >= 0, $sformatf("LINK_DRAINED[%0d] still 0 %0d cycles after the mask and %0d after its last command",
+                                      target, POLLS, write_cycle + POLLS - first_seen[voq]));
+      check(set_cycle <= (first_seen[voq] + LINK_DEPTH > write_cycle + 1 ? first_seen[voq] + LINK_DEPTH : write_cycle + 1),
+            $sformatf("LINK_DRAINED[%0d] set %0d cycles after its last command was accepted", target,
+                      set_cycle - first_seen[voq]));
+    end
+    else begin
+      check(used_link == target + 1, $sformatf("burst granted after the mask of link %0d left on link %0d, not %0d",
+                                               target, used_link, target + 1));
+      check(set_cycle == write_cycle + 1, $sformatf("empty link %0d reads drained %0d cycles after the write, 1 expected",
+                                                    target, set_cycle - write_cycle));
+    end
+    reg_write(REG_LINK_MASK, 32'(base_mask));
+  endtask
+
+  task automatic test_drained_poll();
+    int id [3];
+    int voq;
+    int offset;
+    int used_link;
+    int waited;
+    int target;
+    int last_target;
+    int first_next;
+    logic [LINKS-1:0] base_mask;
+    logic [31:0] data;
+    logic error;
+
+    // LINK_MASK read in the write's data phase returns the new value, LINK_DRAINED the next cycle the new mask
+    id[0] = ahb.issue(1'b1, 2'b10, 1'b1, REG_LINK_MASK, 3'b010, 32'h81);
+    id[1] = ahb.issue(1'b1, 2'b10, 1'b0, REG_LINK_MASK, 3'b010, '0);
+    id[2] = ahb.issue(1'b1, 2'b10, 1'b0, REG_LINK_DRAINED, 3'b010, '0);
+    ahb.collect(id[0], data, error);
+    mask_written(8'h81, ahb.result_cycle[id[0]]);
+    ahb.collect(id[1], data, error);
+    check(!error && data == 32'h81, $sformatf("LINK_MASK read in the data phase of its write returns 0x%08h", data));
+    ahb.collect(id[2], data, error);
+    drained_sampled(data, ahb.result_cycle[id[2]] - 1);
+    check(!error && data == 32'h81, $sformatf("LINK_DRAINED reads 0x%08h on idle links the cycle after the mask", data));
+    reg_write(REG_LINK_MASK, 32'h0);
+
+    voq = global_voq(2, 40);
+    reg_write(REG_MAX0, 32'd16);
+    reg_write(REG_MAX1, 32'd0);
+    links_all(LINK_READY, 100);
+    voq_enable(voq);
+    reg_write(REG_CTRL, 32'h1);
+
+    // link 0 alone, then link 5 behind masked links 0 to 4
+    for (int pass = 0; pass < 2; pass++) begin
+      target = pass == 0 ? 0 : 5;
+      base_mask = pass == 0 ? 8'h00 : 8'h1F;
+      reg_write(REG_LINK_MASK, 32'(base_mask));
+      if (base_mask != '0)
+        wait_drained(base_mask, 20, waited);
+      last_target = -100;
+      first_next = 100;
+      for (int delay = 0; delay < 24; delay++) begin
+        drained_trial(voq, target, base_mask, delay, offset, used_link);
+        if (used_link == target && offset > last_target)
+          last_target = offset;
+        if (used_link == target + 1 && offset < first_next)
+          first_next = offset;
+      end
+      $display("link %0d: bursts granted up to the write's data phase showed at most %0d cycles after it, later ones from %0d",
+               target, last_target, first_next);
+      check(last_target >= 0 && first_next == last_target + 1,
+            $sformatf("bench: link %0d sweep did not straddle the grant in the write's data phase", target));
+    end
+    reg_write(REG_LINK_MASK, 32'h0);
+    wait_quiet(2000);
+    check_used();
+    check_counters();
+  endtask
+
+  task automatic test_masked_not_ready();
+    int counted [LINKS];
+    int started;
+    int waited;
+    int left;
+    logic [31:0] data;
+
+    links_all(LINK_READY, 100);
+    mask_traffic('1, 16, 12, 200);
+
+    // link 6 stops accepting with commands in its buffer, then is masked
+    link_mode[6] = LINK_STALL;
+    repeat (20)
+      @(posedge fabric_clk);
+    check(shown[6], "bench: no command waits at cmd6 with its ready low");
+    reg_write(REG_LINK_MASK, 32'h40);
+    counted = link_count;
+    started = cycle;
+    while (cycle - started < 300) begin
+      drained_read(data);
+      if (data[6]) begin
+        fail("LINK_DRAINED[6] reads 1 while cmd6 holds a command with its ready low");
+        break;
+      end
+    end
+    check(shown[6], "cmd6 has no command after 300 cycles masked with its ready low");
+    expect_carried(counted, 8'hBF, "in 300 cycles with link 6 masked and not ready");
+    $display("links other than 6 carried %0d commands in %0d cycles", cmd_count - counted.sum(), cycle - started);
+
+    // ready rises: the held commands leave, then the bit sets
+    link_mode[6] = LINK_READY;
+    started = cycle;
+    wait_drained(8'h40, 100, waited);
+    left = link_count[6] - mask_taken[6];
+    $display("cmd6: %0d held commands left after ready rose, LINK_DRAINED[6] read 1 %0d cycles later", left, waited);
+    check(left >= 1, "no held command left cmd6 after its ready rose");
+    repeat (100)
+      @(posedge fabric_clk);
+    reg_write(REG_LINK_MASK, 32'h0);
+    counted = link_count;
+    repeat (100)
+      @(posedge fabric_clk);
+    expect_carried(counted, 8'h40, "in 100 cycles after its mask was cleared");
+    feed_stop();
+    wait_quiet(20000);
+    check_used();
+    check_counters();
+  endtask
+
+  // polls BUSY for the given cycles and fails if it clears
+  task automatic busy_held(input int cycles, input string name);
+    logic [31:0] data;
+    int started;
+    started = cycle;
+    while (cycle - started < cycles) begin
+      reg_read(REG_VOQ_STATUS, data);
+      if (!data[0]) begin
+        fail($sformatf("VOQ_STATUS.BUSY cleared %0d cycles into a %s with every link masked", cycle - started, name));
+        break;
+      end
+    end
+  endtask
+
+  task automatic test_masked_disable();
+    int target;
+    int written;
+    int idle_voq;
+    int waited;
+    int polls;
+    int started;
+    logic [31:0] wdata;
+
+    links_all(LINK_READY, 100);
+    mask_traffic(8'b0011_0011, 8, 8, 150);
+    reg_write(REG_LINK_MASK, 32'hFF);
+    wait_drained(8'hFF, 200, waited);
+    repeat (100)
+      @(posedge fabric_clk);
+
+    // a read completes with every link masked
+    idle_voq = global_voq(1, 700);
+    started = cycle;
+    voq_check(idle_voq);
+    $display("read of VOQ %0d took %0d cycles with every link masked", idle_voq, cycle - started);
+    check(cycle - started < 60, "read of an idle VOQ waits with every link masked");
+
+    // a disable waits for the bursts that its slice holds, until link 3 is back
+    target = global_voq(1, 1);
+    voq_start(target, OP_DISABLE, '0);
+    busy_held(300, "disable");
+    reg_write(REG_LINK_MASK, 32'hF7);
+    started = cycle;
+    wait_not_busy(4000, polls);
+    voq_finish(target, OP_DISABLE, '0);
+    $display("disable of VOQ %0d completed %0d cycles after link 3 was unmasked", target, cycle - started);
+    repeat (100)
+      @(posedge fabric_clk);
+
+    // a write waits the same way, until link 7 is back
+    reg_write(REG_LINK_MASK, 32'hFF);
+    wait_drained(8'hFF, 200, waited);
+    repeat (60)
+      @(posedge fabric_clk);
+    written = global_voq(4, 900);
+    wdata = entry_word(3, 40, 0, 1'b0);
+    voq_start(written, OP_WRITE, wdata);
+    busy_held(150, "write");
+    reg_write(REG_LINK_MASK, 32'h7F);
+    started = cycle;
+    wait_not_busy(4000, polls);
+    voq_finish(written, OP_WRITE, wdata);
+    $display("write of VOQ %0d completed %0d cycles after link 7 was unmasked", written, cycle - started);
+
+    reg_write(REG_LINK_MASK, 32'h0);
+    repeat (100)
+      @(posedge fabric_clk);
+    feed_stop();
+    wait_quiet(20000);
+    check_used();
+    check_counters();
+  endtask
+
+  task automatic test_all_masked();
+    int counted [LINKS];
+    int waited;
+    int commands;
+
+    links_all(LINK_RANDOM, 70);
+    mask_traffic('1, 32, 20, 200);
+    reg_write(REG_LINK_MASK, 32'hFF);
+    wait_drained(8'hFF, 300, waited);
+    $display("every link drained %0d cycles after the mask", waited);
+
+    // nothing leaves while the sources fill and the contexts hold their bursts
+    commands = cmd_count;
+    repeat (500)
+      @(posedge fabric_clk);
+    check(cmd_count == commands, $sformatf("%0d commands left with every link masked and drained", cmd_count - commands));
+    reg_expect(REG_CMD_COUNT, 32'(cmd_count), "CMD_COUNT with every link masked");
+
+    // back in service in two halves
+    reg_write(REG_LINK_MASK, 32'h0F);
+    counted = link_count;
+    repeat (100)
+      @(posedge fabric_clk);
+    expect_carried(counted, 8'hF0, "in 100 cycles with links 0 to 3 masked");
+    reg_write(REG_LINK_MASK, 32'hF0);
+    counted = link_count;
+    repeat (100)
+      @(posedge fabric_clk);
+    expect_carried(counted, 8'h0F, "in 100 cycles with links 4 to 7 masked");
+    reg_write(REG_LINK_MASK, 32'h00);
+    repeat (200)
+      @(posedge fabric_clk);
+    feed_stop();
+    links_all(LINK_READY, 100);
+    wait_quiet(20000);
+    check_used();
+    check_counters();
+  endtask
+
+  // A fabric reset with commands held in every link and source buffer, two of those links masked, and the
+  // credit and enqueue buffers of slice 1 full of updates to state macro 0. Buffer entries have no reset,
+  // so each first load after the reset must replace what the entry held. The updates after the reset go to
+  // other VOQs of that macro, with VOQ numbers and amounts whose bits are clear wherever the earlier ones
+  // had a bit set, and the bursts after it are checked whole.
+  task automatic test_masked_reset();
+    int id [4];
+    int waited;
+    int voqs[$];
+    logic [31:0] data;
+    logic error;
+
+    links_all(LINK_RANDOM, 80);
+    input_gap_percent = 20;
+    mask_traffic('1, 64, 24, 300);
+
+    links_all(LINK_STALL, 0);
+    feed_stop();
+    repeat (40)
+      @(posedge fabric_clk);
+    reg_write(REG_LINK_MASK, 32'h24);
+    input_gap_percent = 0;
+    for (int round = 0; round < 8; round++)
+      for (int port = 0; port < CRD_PORTS; port++) begin
+        send_grant(port, global_voq(1, 4 * (85 + 32 * port)), 85);
+        send_report(port, global_voq(1, 4 * (85 + 32 * port) + 4), 16 * 85);
+      end
+    repeat (12)
+      @(posedge fabric_clk);
+    reg_expect(REG_LINK_MASK, 32'h24, "LINK_MASK before the reset");
+    check(!inputs_idle(), "bench: slice 1 took every update before the reset");
+
+    // reset between edges, with accesses and updates waiting for the first ready cycles
+    @(posedge fabric_clk);
+    #(period_ns * 0.37);
+    fabric_rst_n = 1'b0;
+    for (int port = 0; port < ENQ_PORTS; port++) begin
+      enq_queue[port].delete();
+      enq_valid_next[port] = 1'b0;
+    end
+    for (int port = 0; port < CRD_PORTS; port++) begin
+      crd_queue[port].delete();
+      crd_valid_next[port] = 1'b0;
+    end
+    for (int voq = 0; voq < VOQS; voq++) begin
+      queued_cells[voq] = 0;
+      queued_words[voq] = 0;
+    end
+    for (int round = 0; round < 2; round++)
+      for (int port = 0; port < CRD_PORTS; port++) begin
+        send_grant(port, global_voq(1, 40 + 128 * (port + 4 * round)), 42 - 2 * round);
+        send_report(port, global_voq(1, 40 + 128 * (port + 4 * round)), 16 * (42 - 2 * round));
+      end
+    links_all(LINK_RANDOM, 60);
+    id[0] = ahb.issue(1'b1, 2'b10, 1'b0, REG_LINK_MASK, 3'b010, '0);
+    id[1] = ahb.issue(1'b1, 2'b10, 1'b0, REG_LINK_DRAINED, 3'b010, '0);
+    id[2] = ahb.issue(1'b1, 2'b10, 1'b1, REG_LINK_MASK, 3'b010, 32'h81);
+    id[3] = ahb.issue(1'b1, 2'b10, 1'b0, REG_LINK_MASK, 3'b010, '0);
+    repeat (30)
+      @(posedge fabric_clk);
+    #(period_ns * 0.61);
+    fabric_rst_n = 1'b1;
+    ahb.collect(id[0], data, error);
+    check(!error && data == 32'h0, $sformatf("LINK_MASK read in the first cycle after the reset returns 0x%08h", data));
+    ahb.collect(id[1], data, error);
+    drained_sampled(data, ahb.result_cycle[id[1]] - 1);
+    check(!error && data == 32'h0, $sformatf("LINK_DRAINED after the reset reads 0x%08h", data));
+    ahb.collect(id[2], data, error);
+    check(!error, "LINK_MASK write after the reset got ERROR");
+    mask_written(8'h81, ahb.result_cycle[id[2]]);
+    ahb.collect(id[3], data, error);
+    check(!error && data == 32'h81, $sformatf("LINK_MASK reads 0x%08h after a write of 0x81", data));
+    wait_ready(400);
+    wait_drained(8'h81, 20, waited);
+    wait_inputs(400);
+    repeat (40)
+      @(posedge fabric_clk);
+    check_used();
+    check_counters();
+
+    // exact bursts through buffers that held commands at the reset, links 0 and 7 joining later
+    reg_write(REG_MAX0, 32'd7);
+    reg_write(REG_MAX1, 32'd13);
+    for (int slice = 0; slice < SLICES; slice++)
+      for (int index = 0; index < 4; index++) begin
+        voqs.push_back(global_voq(slice, 300 + 37 * index));
+        send_grant(index, voqs[$], 20);
+        send_report(index, voqs[$], 16 * 150 + index);
+      end
+    wait_inputs(400);
+    repeat (40)
+      @(posedge fabric_clk);
+    foreach (voqs[index]) begin
+      exact[voqs[index]] = 1'b1;
+      voq_enable(voqs[index]);
+    end
+    links_all(LINK_RANDOM, 15);
+    reg_write(REG_CTRL, 32'h1);
+    repeat (100)
+      @(posedge fabric_clk);
+    reg_write(REG_LINK_MASK, 32'h0);
+    links_all(LINK_RANDOM, 25);
+    repeat (200)
+      @(posedge fabric_clk);
+    links_all(LINK_READY, 100);
+    wait_quiet(20000);
+    check_used();
+    check_counters();
+  endtask
+
+  task automatic test_drained_write();
+    int id [3];
+    int counted [LINKS];
+    int waited;
+    logic [31:0] data;
+    logic error;
+
+    // refused writes set no bit and clear none
+    expect_error(1'b1, 1'b1, REG_LINK_DRAINED, 3'b010, 32'hFF, "write of 0xFF to LINK_DRAINED");
+    reg_expect(REG_LINK_DRAINED, 32'h0, "LINK_DRAINED after a refused write");
+    reg_expect(REG_LINK_MASK, 32'h0, "LINK_MASK after a refused write to LINK_DRAINED");
+    reg_write(REG_LINK_MASK, 32'h5A);
+    wait_drained(8'h5A, 20, waited);
+    expect_error(1'b1, 1'b1, REG_LINK_DRAINED, 3'b010, 32'h0, "write of 0 to LINK_DRAINED");
+    expect_error(1'b1, 1'b1, REG_LINK_DRAINED, 3'b010, 32'hA5, "write of 0xA5 to LINK_DRAINED");
+    drained_read(data);
+    check(data == 32'h5A, $sformatf("LINK_DRAINED reads 0x%08h after refused writes, 0x5A expected", data));
+    reg_expect(REG_LINK_MASK, 32'h5A, "LINK_MASK after refused writes to LINK_DRAINED");
+
+    // a refused write followed at once by reads of both registers
+    id[0] = ahb.issue(1'b1, 2'b10, 1'b1, REG_LINK_DRAINED, 3'b010, 32'hFF);
+    id[1] = ahb.issue(1'b1, 2'b10, 1'b0, REG_LINK_MASK, 3'b010, '0);
+    id[2] = ahb.issue(1'b1, 2'b10, 1'b0, REG_LINK_DRAINED, 3'b010, '0);
+    ahb.collect(id[0], data, error);
+    check(error, "write to LINK_DRAINED: OKAY where ERROR is due");
+    ahb.collect(id[1], data, error);
+    check(!error && data == 32'h5A, $sformatf("LINK_MASK reads 0x%08h right after a refused write", data));
+    ahb.collect(id[2], data, error);
+    drained_sampled(data, ahb.result_cycle[id[2]] - 1);
+    check(!error && data == 32'h5A, $sformatf("LINK_DRAINED reads 0x%08h right after a refused write", data));
+
+    // traffic follows LINK_MASK alone
+    links_all(LINK_READY, 100);
+    counted = link_count;
+    mask_traffic(8'b1010_0101, 16, 16, 200);
+    expect_error(1'b1, 1'b1, REG_LINK_DRAINED, 3'b010, 32'h0, "write of 0 to LINK_DRAINED in traffic");
+    repeat (100)
+      @(posedge fabric_clk);
+    expect_carried(counted, 8'hA5, "in traffic with LINK_MASK 0x5A");
+    reg_write(REG_LINK_MASK, 32'h0);
+    expect_error(1'b1, 1'b1, REG_LINK_DRAINED, 3'b010, 32'hFF, "write of 0xFF to LINK_DRAINED in traffic");
+    counted = link_count;
+    repeat (100)
+      @(posedge fabric_clk);
+    expect_carried(counted, '1, "in 100 cycles after LINK_MASK was cleared");
+    feed_stop();
+    wait_quiet(20000);
+    check_used();
+    check_counters();
+  endtask
+
+  task automatic test_workload_masked();
+    real rate;
+    int waited;
+    int expected;
+    int counted;
+    list_slices('1, 0);
+    reg_write(REG_LINK_MASK, 32'h10);
+    wait_drained(8'h10, 20, waited);
+    expected = int'(commands_per_cycle(8'h10, 8'hFF, SLICES * CONTEXTS));
+    counted = link_count[4];
+    sustained(64, 40, 300, 2000, rate, 1'b1, real'(expected));
+    $display("FIGURE commands_per_cycle_masked %0.2f", rate);
+    check(rate >= 7.0 && rate >= real'(expected),
+          $sformatf("one link masked and seven ready carry %0.3f commands per cycle, below %0d", rate, expected));
+    check(link_count[4] == counted, $sformatf("masked cmd4 carried %0d commands", link_count[4] - counted));
+    reg_write(REG_LINK_MASK, 32'h0);
+    check_used();
+    check_counters();
+  endtask
+
   // main
 
-  initial begin
+  // every bench variable, the bus and TAP drivers and the watchdog as at time 0
+  function automatic void start_state();
     errors = 0;
     cycle = 0;
     random_state = 32'h2545_F491;
+    if (seeded)
+      random_state ^= 32'(seed) * 32'h9E37_79B9;
     edges_since_release = 0;
     edges_in_reset = 0;
     release_cycle = 0;
-    fault_index = 0;
     reset_checks = 1'b0;
     fabric_rst_n = 1'b1;
     quiet_expected = 1'b0;
@@ -2684,6 +3349,9 @@
     window_open = 1'b0;
     window_cycles = 0;
     window_commands = 0;
+    window_credit = 0;
+    window_backlog = 0;
+    window_updates = 0.0;
     order_on = 1'b0;
     held_link = -1;
     held_slice = -1;
@@ -2694,11 +3362,13 @@
     feed_heavy = 1'b0;
     noise_on = 1'b0;
     noise_pointer = 0;
+    feed_list.delete();
     feed_credit_cap = 0;
     feed_backlog_cap = 0;
     feed_pointer_enq = 0;
     feed_pointer_crd = 0;
     input_gap_percent = 0;
+    list_length = 16;
     tap_instruction = IR_IDCODE;
     scan_in = '0;
     scan_en = 1'b0;
@@ -2713,6 +3383,7 @@
       enq_seen_ready[port] = 1'b0;
       enq_first_ready[port] = 0;
       enq_accept_cycle[port] = 0;
+      enq_queue[port].delete();
     end
     for (int port = 0; port < CRD_PORTS; port++) begin
       crd_valid[port] = 1'b0;
@@ -2724,10 +3395,14 @@
       crd_seen_ready[port] = 1'b0;
       crd_first_ready[port] = 0;
       crd_accept_cycle[port] = 0;
+      crd_queue[port].delete();
     end
+
+    // A test of a list starts on a falling edge, where the pin drivers copy cmd_ready_next,
+    // so it starts low like the pin. The first rising edge sets it before it is copied again.
     for (int link = 0; link < LINKS; link++) begin
       cmd_ready[link] = 1'b0;
-      cmd_ready_next[link] = 1'b1;
+      cmd_ready_next[link] = 1'b0;
       link_mode[link] = LINK_READY;
       link_percent[link] = 100;
     end
@@ -2736,18 +3411,50 @@
       queued_cells[voq] = 0;
       queued_words[voq] = 0;
     end
+    used_list.delete();
+    for (int source = 0; source < SLICES * CONTEXTS; source++)
+      source_window[source] = 0;
+    for (int slice = 0; slice < SLICES; slice++) begin
+      for (int slot = 0; slot < SEQ_MOD; slot++)
+        slot_seen[slice][slot] = 0;
+      order_voq[slice].delete();
+      order_cycle[slice].delete();
+    end
     clear_model();
 
-    test_name = "workload";
-    void'($value$plusargs("test=%s", test_name));
-    seed = 1;
-    if ($value$plusargs("seed=%d", seed))
-      random_state ^= 32'(seed) * 32'h9E37_79B9;
-    fault_planted = $value$plusargs("mbist_fault=%d", fault_index);
-    $display("test %s, fabric_clk period %0.3f ns", test_name, period_ns);
+    // agents
+    access_queue.delete();
+    access_issued = 0;
+    access_completed = 0;
+    access_rdata = '0;
+    tap_request_instruction = 1'b0;
+    tap_request_length = 0;
+    tap_request_data = '0;
+    tap_result = '0;
+    tap_issued = 0;
+    tap_completed = 0;
+    ahb.start();
+    tap.resume();
 
-    power_on();
-    case (test_name)
+    scan_state = 32'h6A09_E667;
+    scan_hold = 1'b0;
+    resting = 1'b0;
+    deadline = $realtime + WATCHDOG_NS;
+  endfunction
+
+  // Bench sampling and tck stop, and the next test starts on a falling edge of fabric_clk. fabric_clk
+  // keeps running, so that the DUT sees no change of clock, and tck starts again from its first period.
+  task automatic rest();
+    resting = 1'b1;
+    ahb.resting = 1'b1;
+    scan_hold = 1'b1;
+    tap.pause();
+    wait (scan_parked);
+    @(negedge fabric_clk);
+  endtask
+
+  task automatic run_test(input string name);
+    case (name)
       "workload": test_workload();
       "sources": test_sources();
       "low_voqs": test_low_voqs();
@@ -2759,21 +3466,74 @@
       "registers": test_registers();
       "saturation": test_saturation();
       "mbist", "mbist_fault": test_mbist();
-      default: fail($sformatf("unknown test %s", test_name));
+      "link_mask": test_link_mask();
+      "drained_poll": test_drained_poll();
+      "masked_not_ready": test_masked_not_ready();
+      "masked_disable": test_masked_disable();
+      "all_masked": test_all_masked();
+      "masked_reset": test_masked_reset();
+      "drained_write": test_drained_write();
+      "workload_masked": test_workload_masked();
+      default: fail($sformatf("unknown test %s", name));
     endcase
+  endtask
+
+  // +test=NAME or a list, +test=link_mask,drained_poll
+  function automatic void split_tests(input string list);
+    int first;
+    first = 0;
+    for (int index = 0; index <= list.len(); index++) begin
+      if (index == list.len() || list[index] == ",") begin
+        tests.push_back(list.substr(first, index - 1));
+        first = index + 1;
+      end
+    end
+  endfunction
+
+  // Each test of a list sees what it sees in a run of its own, memories and flops without reset
+  // aside, which keep what the test before left as they would across any fabric reset.
+  initial begin
+    string list;
+    logic failed;
+    list = "workload";
+    void'($value$plusargs("test=%s", list));
+    split_tests(list);
+    seed = 1;
+    seeded = $value$plusargs("seed=%d", seed);
+    fault_index = 0;
+    fault_planted = $value$plusargs("mbist_fault=%d", fault_index);
+    total_cycles = 0;
+
+    // the planted fault stays in the macro models for the whole run
+    failed = fault_planted && tests.size() > 1;
+    if (failed)
+      $display("ERROR: +mbist_fault needs a run of its own, not a list of tests");
+
+    for (int index = 0; index < tests.size() && !failed; index++) begin
+      start_state();
+      test_name = tests[index];
+      $display("test %s, fabric_clk period %0.3f ns", test_name, period_ns);
+      power_on();
+      run_test(test_name);
+
+      // no burst may be left half way through its slice's order
+      for (int slice = 0; slice < SLICES; slice++)
+        check(outstanding[slice] == 0, $sformatf("slice %0d: %0d bursts never completed the sequence order", slice,
+                                                 outstanding[slice]));
+      if (index < tests.size() - 1)
+        rest();
+      errors += ahb.errors;
+      total_cycles += cycle;
+      $display("test %s: %0d cycles, commands %0d, errors %0d", test_name, cycle, cmd_count, errors);
+      failed = errors != 0;
+    end
 
-    // no burst may be left half way through its slice's order
-    for (int slice = 0; slice < SLICES; slice++)
-      check(outstanding[slice] == 0, $sformatf("slice %0d: %0d bursts never completed the sequence order", slice,
-                                               outstanding[slice]));
-    errors += ahb.errors;
     $display("scan_out followed scan_in through the lockup latches in %0d cycles", scan_checked);
-    $display("FIGURE cycles %0d", cycle);
-    $display("commands %0d, errors %0d", cmd_count, errors);
-    if (errors == 0)
-      $display("BENCH PASS");
-    else
+    $display("FIGURE cycles %0d", total_cycles);
+    if (failed)
       $display("BENCH FAIL");
+    else
+      $display("BENCH PASS");
     $finish;
   end
 
@@ -2785,8 +3545,13 @@
     logic [SCAN_CHAINS-1:0] before_change;
     logic [SCAN_CHAINS-1:0] after_change;
     scan_checked = 0;
-    scan_state = 32'h6A09_E667;
+    scan_parked = 1'b0;
     forever begin
+      if (scan_hold) begin
+        scan_parked = 1'b1;
+        wait (!scan_hold);
+        scan_parked = 1'b0;
+      end
       @(negedge fabric_clk);
       #(low_ns / 8.0);
       scan_state ^= scan_state << 13;
@@ -2814,9 +3579,11 @@
     end
   end
 
-  // watchdog
+  // watchdog, set again for each test
   initial begin
-    #(400000.0 * 1.111 + 200000.0);
+    deadline = WATCHDOG_NS;
+    while ($realtime < deadline - 0.0005)
+      #(deadline - $realtime);
     $display("ERROR: watchdog expired in test %s at cycle %0d", test_name, cycle);
     $display("BENCH FAIL");
     $finish;
