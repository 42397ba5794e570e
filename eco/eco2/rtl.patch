diff -ruN a/rtl/fts_ahb_regs.sv b/rtl/fts_ahb_regs.sv
--- a/rtl/fts_ahb_regs.sv	2026-12-22 19:09:21.833117689 +0000
+++ b/rtl/fts_ahb_regs.sv	2026-12-22 19:38:16.971746682 +0000
@@ -21,6 +21,10 @@
   input  logic [CRD_PORTS-1:0]   crd_event,
   input  logic [LINKS-1:0]       cmd_event,
 
+  // links taken out of service: the mask goes to the allocator, which forms the drained bits
+  output logic [LINKS-1:0]       link_mask,
+  input  logic [LINKS-1:0]       link_drained,
+
   output logic                   cfg_enable,
   output logic [MAX_W-1:0]       cfg_max0,
   output logic [MAX_W-1:0]       cfg_max1,
@@ -45,6 +49,8 @@
   localparam logic [5:0] REG_ENQ_COUNT = 6'h08;
   localparam logic [5:0] REG_CRD_COUNT = 6'h09;
   localparam logic [5:0] REG_CMD_COUNT = 6'h0A;
+  localparam logic [5:0] REG_LINK_MASK = 6'h0B;
+  localparam logic [5:0] REG_LINK_DRAINED = 6'h0C;
 
   localparam logic [MAX_W-1:0] MAX_RESET = MAX_W'(12'h040);
   localparam logic [1:0] OP_READ = 2'd0;
@@ -71,6 +77,7 @@
   logic enable_next;
   logic [MAX_W-1:0] max0_next;
   logic [MAX_W-1:0] max1_next;
+  logic [LINKS-1:0] link_mask_next;
   logic [VOQ_W-1:0] voq_sel_next;
   logic [ENTRY_W-1:0] voq_data_next;
   logic [3:0][31:0] read_value;
@@ -78,6 +85,7 @@
   logic [1:0] read_word;
   logic response_ready;
   logic response_error;
+  logic link_mask_read;
 
   // address phase
   assign start = hsel && transfer && hready;
@@ -86,10 +94,10 @@
     mapped = 1'b0;
     read_only = 1'b0;
     case (haddr)
-      REG_CTRL, REG_MAX0, REG_MAX1, REG_VOQ_SEL, REG_VOQ_DATA, REG_VOQ_CMD: begin
+      REG_CTRL, REG_MAX0, REG_MAX1, REG_VOQ_SEL, REG_VOQ_DATA, REG_VOQ_CMD, REG_LINK_MASK: begin
         mapped = 1'b1;
       end
-      REG_VOQ_STATUS, REG_ENQ_COUNT, REG_CRD_COUNT, REG_CMD_COUNT: begin
+      REG_VOQ_STATUS, REG_ENQ_COUNT, REG_CRD_COUNT, REG_CMD_COUNT, REG_LINK_DRAINED: begin
         mapped = 1'b1;
         read_only = 1'b1;
       end
@@ -133,6 +141,7 @@
   assign max0_next = (write_phase && write_index == REG_MAX0) ? hwdata[MAX_W-1:0] : cfg_max0;
   assign max1_next = (write_phase && write_index == REG_MAX1) ? hwdata[MAX_W-1:0] : cfg_max1;
   assign voq_sel_next = (write_phase && write_index == REG_VOQ_SEL) ? hwdata[VOQ_W-1:0] : voq_sel;
+  assign link_mask_next = (write_phase && write_index == REG_LINK_MASK) ? hwdata[LINKS-1:0] : link_mask;
 
   // a software write to VOQ_DATA wins over a read result landing in the same cycle
   always_comb begin
@@ -167,6 +176,10 @@
         read_value[REG_CRD_COUNT[1:0]] = crd_count;
         read_value[REG_CMD_COUNT[1:0]] = cmd_count;
       end
+      // the drained bits as the allocator forms them in the address phase
+      4'h3: begin
+        read_value[REG_LINK_DRAINED[1:0]] = 32'(link_drained);
+      end
       default: read_value = '0;
     endcase
   end
@@ -185,6 +198,7 @@
       cfg_max1 <= MAX_RESET;
       voq_sel <= '0;
       voq_data <= '0;
+      link_mask <= '0;
       busy <= 1'b0;
       skip <= 1'b0;
       sw_request <= 1'b0;
@@ -193,12 +207,14 @@
       write_index <= '0;
       read_lane <= '0;
       read_word <= '0;
+      link_mask_read <= 1'b0;
     end else begin
       cfg_enable <= enable_next;
       cfg_max0 <= max0_next;
       cfg_max1 <= max1_next;
       voq_sel <= voq_sel_next;
       voq_data <= voq_data_next;
+      link_mask <= link_mask_next;
       busy <= busy_next;
 
       // such a VOQ, or any VOQ once MBIST has run, completes at once without a slice
@@ -213,6 +229,10 @@
       // unmapped offsets read as 0 anyway, so the read is qualified without the address decode
       read_lane <= (start && !hwrite && hsize == 3'b010) ? read_value : '0;
       read_word <= haddr[3:2];
+
+      // LINK_MASK is read from the register itself in the data phase, which holds the value
+      // that the address phase saw as next, so its lane needs no registers of its own
+      link_mask_read <= start && !hwrite && hsize == 3'b010 && haddr == REG_LINK_MASK;
     end
   end
 
@@ -233,7 +253,7 @@
   assign sw_op = access_op;
   assign sw_voq = voq_sel;
   assign sw_wdata = voq_data;
-  assign hrdata = read_lane[read_word];
+  assign hrdata = read_lane[read_word] | (link_mask_read ? 32'(link_mask) : '0);
   assign hreadyout = response_ready && pin_enable;
   assign hresp = response_error && pin_enable;
 
diff -ruN a/rtl/fts_link_alloc.sv b/rtl/fts_link_alloc.sv
--- a/rtl/fts_link_alloc.sv	2026-12-22 19:09:21.834073743 +0000
+++ b/rtl/fts_link_alloc.sv	2026-12-22 19:12:33.249408105 +0000
@@ -8,6 +8,9 @@
   input  logic                          rst_n,
   input  logic [SOURCES-1:0]            arrive,
   input  logic [LINKS-1:0]              link_credit,
+  // links taken out of service (LINK_MASK) and those of them that hold no command (LINK_DRAINED)
+  input  logic [LINKS-1:0]              link_mask,
+  output logic [LINKS-1:0]              link_drained,
   output logic [LINKS-1:0][SOURCES-1:0] grant,
   output logic [SOURCES-1:0]            taken
 );
@@ -77,9 +80,12 @@
   logic [SOURCES-1:0] served_tail;
   logic [SOURCES-1:0] window_next;
 
-  // links with buffer room, ranked from link 0
+  // links with buffer room and not masked, ranked from link 0
+  // A masked link is given no grant, so once its room count is full it stays full until the
+  // mask bit clears, and a drained bit read as 1 at any time is safe.
   for (genvar link = 0; link < LINKS; link++) begin : g_free
-    assign free[link] = room[link] != '0 || link_credit[link];
+    assign free[link] = (room[link] != '0 || link_credit[link]) && !link_mask[link];
+    assign link_drained[link] = link_mask[link] && room[link] == ROOM_W'(LINK_DEPTH);
     assign link_rank[link] = exactly(count_links(free & LINKS'((1 << link) - 1)));
   end
 
diff -ruN a/rtl/fts_top.sv b/rtl/fts_top.sv
--- a/rtl/fts_top.sv	2026-12-22 19:09:21.837200738 +0000
+++ b/rtl/fts_top.sv	2026-12-22 19:12:33.249895730 +0000
@@ -202,6 +202,8 @@
   logic [ENQ_PORTS-1:0] enq_event_seen;
   logic [CRD_PORTS-1:0] crd_event_seen;
   logic [LINKS-1:0] cmd_event_seen;
+  logic [LINKS-1:0] link_mask;
+  logic [LINKS-1:0] link_drained;
 
   // crossbar and links
   logic [LINKS-1:0] transport_valid;
@@ -455,6 +457,8 @@
     .enq_event  (enq_event_seen),
     .crd_event  (crd_event_seen),
     .cmd_event  (cmd_event_seen),
+    .link_mask  (link_mask),
+    .link_drained (link_drained),
     .cfg_enable (cfg_enable),
     .cfg_max0   (cfg_max0),
     .cfg_max1   (cfg_max1),
@@ -505,6 +509,8 @@
     .dsc_data    (dsc_data),
     .dsc_credit  (dsc_credit),
     .link_credit (lane_valid),
+    .link_mask   (link_mask),
+    .link_drained (link_drained),
     .link_valid  (transport_valid),
     .link_data   (transport_data)
   );
diff -ruN a/rtl/fts_xbar.sv b/rtl/fts_xbar.sv
--- a/rtl/fts_xbar.sv	2026-12-22 19:09:21.837576193 +0000
+++ b/rtl/fts_xbar.sv	2026-12-22 19:12:33.249635702 +0000
@@ -15,6 +15,8 @@
   output logic [SLICES*CONTEXTS-1:0]              dsc_credit,
 
   input  logic [LINKS-1:0]                        link_credit,
+  input  logic [LINKS-1:0]                        link_mask,
+  output logic [LINKS-1:0]                        link_drained,
   output logic [LINKS-1:0]                        link_valid,
   output logic [LINKS-1:0][CMD_W-1:0]             link_data
 );
@@ -63,6 +65,8 @@
     .rst_n       (rst_n),
     .arrive      (arrive),
     .link_credit (link_credit),
+    .link_mask   (link_mask),
+    .link_drained (link_drained),
     .grant       (grant),
     .taken       (taken)
   );
