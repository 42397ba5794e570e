module fts_top_tb;

  import fts_pkg::*;
  import fts_ref_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int VOQS = SLICES * SLICE_VOQS;
  localparam int SEQ_MOD = 1 << SEQ_W;
  localparam int STATUS_W = 3 + BIST_FAIL_W;
  localparam int TAP_BITS = 128;

  localparam logic [31:0] REG_CTRL = 32'h00;
  localparam logic [31:0] REG_MAX0 = 32'h04;
  localparam logic [31:0] REG_MAX1 = 32'h08;
  localparam logic [31:0] REG_VOQ_SEL = 32'h10;
  localparam logic [31:0] REG_VOQ_DATA = 32'h14;
  localparam logic [31:0] REG_VOQ_CMD = 32'h18;
  localparam logic [31:0] REG_VOQ_STATUS = 32'h1C;
  localparam logic [31:0] REG_ENQ_COUNT = 32'h20;
  localparam logic [31:0] REG_CRD_COUNT = 32'h24;
  localparam logic [31:0] REG_CMD_COUNT = 32'h28;
  localparam logic [31:0] REG_LINK_MASK = 32'h2C;
  localparam logic [31:0] REG_LINK_DRAINED = 32'h30;

  // room count of each link's buffer
  localparam int LINK_DEPTH = 4;

  localparam real WATCHDOG_NS = 400000.0 * 1.111 + 200000.0;

  // link behaviour
  localparam int LINK_STALL = 0;
  localparam int LINK_READY = 1;
  localparam int LINK_RANDOM = 2;

  typedef struct packed {
    logic [VOQ_W-1:0] voq;
    logic [15:0]      amount;
  } transfer_t;

  // run options
  string tests [$];
  string test_name;
  real period_ns;
  real high_ns;
  real low_ns;
  int unsigned seed;
  logic seeded;
  int fault_index;
  logic fault_planted;

  // between the tests of a list
  logic resting;
  logic scan_hold;
  logic scan_parked;
  real deadline;
  int total_cycles;

  // clocks and resets
  logic fabric_clk;
  logic strobe;
  logic fabric_rst_n;
  int cycle;
  int edges_since_release;
  int edges_in_reset;
  int release_cycle;
  logic reset_checks;
  logic reset_seen;

  // pins
  logic                 enq_valid [ENQ_PORTS];
  logic                 enq_ready [ENQ_PORTS];
  logic [VOQ_W-1:0]     enq_voq [ENQ_PORTS];
  logic [BYTES_W-1:0]   enq_bytes [ENQ_PORTS];
  logic                 crd_valid [CRD_PORTS];
  logic                 crd_ready [CRD_PORTS];
  logic [VOQ_W-1:0]     crd_voq [CRD_PORTS];
  logic [GRANT_W-1:0]   crd_cells [CRD_PORTS];
  logic                 cmd_valid [LINKS];
  logic                 cmd_ready [LINKS];
  logic [CMD_W-1:0]     cmd_data [LINKS];

  logic        hsel;
  logic [31:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [2:0]  hburst;
  logic [3:0]  hprot;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;

  logic tck;
  logic tms;
  logic tdi;
  logic tdo;
  logic trst_n;

  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic scan_en;
  logic test_mode;

  // values for the next falling edge
  logic                 enq_valid_next [ENQ_PORTS];
  logic [VOQ_W-1:0]     enq_voq_next [ENQ_PORTS];
  logic [BYTES_W-1:0]   enq_bytes_next [ENQ_PORTS];
  logic                 crd_valid_next [CRD_PORTS];
  logic [VOQ_W-1:0]     crd_voq_next [CRD_PORTS];
  logic [GRANT_W-1:0]   crd_cells_next [CRD_PORTS];
  logic                 cmd_ready_next [LINKS];

  // sources and links
  transfer_t enq_queue [ENQ_PORTS][$];
  transfer_t crd_queue [CRD_PORTS][$];
  int  input_gap_percent;
  int  link_mode [LINKS];
  int  link_percent [LINKS];
  logic enq_seen_ready [ENQ_PORTS];
  logic crd_seen_ready [CRD_PORTS];
  int  enq_first_ready [ENQ_PORTS];
  int  crd_first_ready [CRD_PORTS];
  int  enq_accept_cycle [ENQ_PORTS];
  int  crd_accept_cycle [CRD_PORTS];
  logic quiet_expected;
  logic ready_expected;

  // counts since the last fabric reset
  int enq_count;
  int crd_count;
  int cmd_count;
  int link_count [LINKS];
  int slice_count [SLICES];
  int source_window [SLICES * CONTEXTS];

  // rate window
  logic window_open;
  int window_cycles;
  int window_commands;
  int window_credit;
  int window_backlog;
  real window_updates;

  // configuration as written
  int max_words [CONTEXTS];
  logic scheduler_enabled;

  // LINK_MASK as written, the value before it and the data phase of that write
  logic [LINKS-1:0] mask_now;
  logic [LINKS-1:0] mask_before;
  int mask_cycle;
  int mask_taken [LINKS];
  logic [LINKS-1:0] drained_seen;
  int drained_cycle [LINKS];
  int valid_cycle [LINKS];

  // model
  entry_t model [VOQS];
  logic may_send [VOQS];
  logic exact [VOQS];
  logic used [VOQS];
  int pending_cells [VOQS];
  int pending_words [VOQS];
  int visible [VOQS];
  int queued_cells [VOQS];
  int queued_words [VOQS];
  int bursts [VOQS];
  int first_seen [VOQS];
  int grant_seen [VOQS];
  int used_list [$];

  // sequence order per slice
  logic [1:0]       slot_state [SLICES][SEQ_MOD];
  logic [CMD_W-1:0] slot_command [SLICES][SEQ_MOD];
  int base [SLICES];
  int outstanding [SLICES];
  int span_max [SLICES];
  int first_seq [SLICES];

  // commands waiting at the links
  logic shown [LINKS];
  logic [CMD_W-1:0] shown_command [LINKS];
  int shown_cycle [LINKS];
  int command_cycle;

  // feeder
  logic feed_on;
  logic feed_heavy;
  logic noise_on;
  int noise_pointer;
  int feed_list [$];
  int feed_credit_cap;
  int feed_backlog_cap;
  int feed_pointer_enq;
  int feed_pointer_crd;

  // a command held at its link, and whether link 7 has since taken one of the seven numbers before it
  int held_link;
  int held_slice;
  int held_seq;
  logic earlier_taken;

  // pick order of directed cases, per slice in sequence order
  logic order_on;
  int slot_seen [SLICES][SEQ_MOD];
  int order_voq [SLICES][$];
  int order_cycle [SLICES][$];

  int errors;
  logic [31:0] random_state;
  int scan_checked;
  logic [31:0] scan_state;
  logic [3:0] tap_instruction;

  fts_top dut (
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .enq0_valid   (enq_valid[0]),
    .enq0_ready   (enq_ready[0]),
    .enq0_voq     (enq_voq[0]),
    .enq0_bytes   (enq_bytes[0]),
    .enq1_valid   (enq_valid[1]),
    .enq1_ready   (enq_ready[1]),
    .enq1_voq     (enq_voq[1]),
    .enq1_bytes   (enq_bytes[1]),
    .enq2_valid   (enq_valid[2]),
    .enq2_ready   (enq_ready[2]),
    .enq2_voq     (enq_voq[2]),
    .enq2_bytes   (enq_bytes[2]),
    .enq3_valid   (enq_valid[3]),
    .enq3_ready   (enq_ready[3]),
    .enq3_voq     (enq_voq[3]),
    .enq3_bytes   (enq_bytes[3]),
    .crd0_valid   (crd_valid[0]),
    .crd0_ready   (crd_ready[0]),
    .crd0_voq     (crd_voq[0]),
    .crd0_cells   (crd_cells[0]),
    .crd1_valid   (crd_valid[1]),
    .crd1_ready   (crd_ready[1]),
    .crd1_voq     (crd_voq[1]),
    .crd1_cells   (crd_cells[1]),
    .crd2_valid   (crd_valid[2]),
    .crd2_ready   (crd_ready[2]),
    .crd2_voq     (crd_voq[2]),
    .crd2_cells   (crd_cells[2]),
    .crd3_valid   (crd_valid[3]),
    .crd3_ready   (crd_ready[3]),
    .crd3_voq     (crd_voq[3]),
    .crd3_cells   (crd_cells[3]),
    .cmd0_valid   (cmd_valid[0]),
    .cmd0_ready   (cmd_ready[0]),
    .cmd0_data    (cmd_data[0]),
    .cmd1_valid   (cmd_valid[1]),
    .cmd1_ready   (cmd_ready[1]),
    .cmd1_data    (cmd_data[1]),
    .cmd2_valid   (cmd_valid[2]),
    .cmd2_ready   (cmd_ready[2]),
    .cmd2_data    (cmd_data[2]),
    .cmd3_valid   (cmd_valid[3]),
    .cmd3_ready   (cmd_ready[3]),
    .cmd3_data    (cmd_data[3]),
    .cmd4_valid   (cmd_valid[4]),
    .cmd4_ready   (cmd_ready[4]),
    .cmd4_data    (cmd_data[4]),
    .cmd5_valid   (cmd_valid[5]),
    .cmd5_ready   (cmd_ready[5]),
    .cmd5_data    (cmd_data[5]),
    .cmd6_valid   (cmd_valid[6]),
    .cmd6_ready   (cmd_ready[6]),
    .cmd6_data    (cmd_data[6]),
    .cmd7_valid   (cmd_valid[7]),
    .cmd7_ready   (cmd_ready[7]),
    .cmd7_data    (cmd_data[7]),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hburst       (hburst),
    .hprot        (hprot),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hrdata       (hrdata),
    .hresp        (hresp),
    .tck          (tck),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .trst_n       (trst_n),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .scan_en      (scan_en),
    .test_mode    (test_mode)
  );

  fts_top_ahb ahb (
    .fabric_clk   (fabric_clk),
    .strobe       (strobe),
    .fabric_rst_n (fabric_rst_n),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hburst       (hburst),
    .hprot        (hprot),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hrdata       (hrdata),
    .hresp        (hresp)
  );

  fts_top_tap tap (
    .tck    (tck),
    .tms    (tms),
    .tdi    (tdi),
    .trst_n (trst_n),
    .tdo    (tdo)
  );

  // messages

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.3f ns cycle %0d: %s", $realtime, cycle, message);
    if (errors == 40) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void check(logic condition, string message);
    if (!condition)
      fail(message);
  endfunction

  // xorshift, so that runs repeat whatever the simulator seeds
  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // the bench samples one picosecond before each rising edge and drives on the falling edge
  initial begin
    fabric_clk = 1'b0;
    strobe = 1'b0;
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = real'(int'(period_ns * 1000.0) / 2) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns - 0.001);
      strobe = 1'b1;
      #0.001;
      fabric_clk = 1'b1;
      #(high_ns);
      fabric_clk = 1'b0;
      strobe = 1'b0;
    end
  end

  // model

  function automatic void mark_used(int voq);
    if (!used[voq]) begin
      used[voq] = 1'b1;
      used_list.push_back(voq);
    end
  endfunction

  function automatic void clear_model();
    for (int voq = 0; voq < VOQS; voq++) begin
      model[voq] = '0;
      may_send[voq] = 1'b0;
      exact[voq] = 1'b0;
      pending_cells[voq] = 0;
      pending_words[voq] = 0;
      visible[voq] = 0;
      bursts[voq] = 0;
      first_seen[voq] = -1;
      grant_seen[voq] = -1;
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int slot = 0; slot < SEQ_MOD; slot++) begin
        slot_state[slice][slot] = 2'd0;
        slot_command[slice][slot] = '0;
      end
      base[slice] = 0;
      outstanding[slice] = 0;
      span_max[slice] = 0;
      first_seq[slice] = -1;
      slice_count[slice] = 0;
    end
    for (int link = 0; link < LINKS; link++) begin
      shown[link] = 1'b0;
      shown_command[link] = '0;
      shown_cycle[link] = 0;
      link_count[link] = 0;
    end
    enq_count = 0;
    crd_count = 0;
    cmd_count = 0;
    max_words[0] = 64;
    max_words[1] = 64;
    scheduler_enabled = 1'b0;
    mask_now = '0;
    mask_before = '0;
    mask_cycle = -1;
    drained_seen = '0;
    for (int link = 0; link < LINKS; link++) begin
      mask_taken[link] = 0;
      drained_cycle[link] = -1;
      valid_cycle[link] = -1;
    end
  endfunction

  function automatic void report_accepted(int voq, int bytes);
    if (voq >= VOQS)
      return;
    queued_words[voq] -= words_of_bytes(bytes);
    model[voq] = report_bytes(model[voq], bytes);
    exact[voq] = 1'b0;
  endfunction

  function automatic void grant_accepted(int voq, int cells);
    if (voq >= VOQS)
      return;
    queued_cells[voq] -= cells;
    model[voq] = grant(model[voq], cells);
    exact[voq] = 1'b0;
  endfunction

  function automatic logic served(int voq);
    entry_t entry;
    entry = model[voq];
    return scheduler_enabled && may_send[voq] && eligible(entry) && (max_words[0] != 0 || max_words[1] != 0);
  endfunction

  // a command seen for the first time at link k
  function automatic void command_appears(int link, logic [CMD_W-1:0] bits);
    burst_t burst;
    int voq;
    int slice;
    int context_index;
    int limit;
    int offset;
    burst = burst_unpack(bits);
    voq = int'(burst.voq);
    slice = voq % SLICES;
    context_index = int'(burst.source) % CONTEXTS;
    limit = max_words[context_index];
    if (int'(burst.source) / CONTEXTS != slice)
      fail($sformatf("link %0d: source %0d does not match slice of %s", link, burst.source, burst_text(burst)));
    if (limit == 0)
      fail($sformatf("link %0d: context with maximum 0 issued %s", link, burst_text(burst)));
    if (burst.words == 0 || int'(burst.words) > limit)
      fail($sformatf("link %0d: words outside 1 to %0d in %s", link, limit, burst_text(burst)));
    if (!may_send[voq])
      fail($sformatf("link %0d: burst of a VOQ that is not enabled or whose disable completed: %s", link, burst_text(burst)));

    // sequence window and reuse
    if (first_seq[slice] < 0)
      first_seq[slice] = int'(burst.seq);
    offset = (int'(burst.seq) - base[slice] % SEQ_MOD + SEQ_MOD) % SEQ_MOD;
    if (offset > SEQ_WINDOW - 1)
      fail($sformatf("link %0d: slice %0d sequence %0d is %0d past the oldest outstanding %0d", link, slice,
                     burst.seq, offset, base[slice] % SEQ_MOD));
    if (slot_state[slice][burst.seq] != 2'd0) begin
      fail($sformatf("link %0d: slice %0d sequence %0d issued while an older burst with it is outstanding: %s", link,
                     slice, burst.seq, burst_text(burst)));
    end
    else begin
      slot_state[slice][burst.seq] = 2'd1;
      slot_command[slice][burst.seq] = bits;
      slot_seen[slice][burst.seq] = cycle;
      outstanding[slice]++;
    end
    if (offset > span_max[slice])
      span_max[slice] = offset;

    // conservation against everything accepted at the pins
    pending_cells[voq] += int'(burst.cells);
    pending_words[voq] += int'(burst.words);
    if (pending_cells[voq] > int'(model[voq].credit))
      fail($sformatf("VOQ %0d: %0d cells commanded beyond %0d of credit: %s", voq, pending_cells[voq],
                     model[voq].credit, burst_text(burst)));
    if (pending_words[voq] > int'(model[voq].backlog))
      fail($sformatf("VOQ %0d: %0d words commanded beyond %0d of backlog: %s", voq, pending_words[voq],
                     model[voq].backlog, burst_text(burst)));
    visible[voq]++;
    first_seen[voq] = cycle;
    shown[link] = 1'b1;
    shown_cycle[link] = cycle;
    shown_command[link] = bits;
  endfunction

  // a command taken in slice sequence order
  function automatic void command_in_order(logic [CMD_W-1:0] bits);
    burst_t burst;
    entry_t entry;
    pick_t expected;
    int voq;
    int limit;
    int start;
    int words;
    burst = burst_unpack(bits);
    voq = int'(burst.voq);
    limit = max_words[int'(burst.source) % CONTEXTS];
    start = int'(burst.residue);
    words = int'(burst.words);
    entry = model[voq];

    if (start != int'(entry.residue))
      fail($sformatf("VOQ %0d: start residue %0d, the previous burst left %0d: %s", voq, start, entry.residue,
                     burst_text(burst)));
    if (int'(burst.cells) != cells_of(start, words))
      fail($sformatf("VOQ %0d: cells %0d, expected %0d: %s", voq, burst.cells, cells_of(start, words), burst_text(burst)));
    if (!burst.close && words < limit && (start + words) % WORDS_PER_CELL != 0)
      fail($sformatf("VOQ %0d: burst below the maximum neither closes nor fills its room: %s", voq, burst_text(burst)));
    if (burst.close ? words > int'(entry.backlog) : words >= int'(entry.backlog))
      fail($sformatf("VOQ %0d: close %0d with %0d words against a backlog of at most %0d: %s", voq, burst.close,
                     words, entry.backlog, burst_text(burst)));
    if (exact[voq]) begin
      entry.enable = 1'b1;
      expected = pick(entry, limit);
      if (expected.empty)
        fail($sformatf("VOQ %0d: burst from an entry that is not eligible (%s): %s", voq, entry_text(model[voq]),
                       burst_text(burst)));
      else if (expected.words != words || expected.cells != burst.cells || expected.residue != start ||
               expected.close != burst.close)
        fail($sformatf("VOQ %0d: %s, expected words %0d cells %0d residue %0d close %0d from %s", voq,
                       burst_text(burst), expected.words, expected.cells, expected.residue, expected.close,
                       entry_text(model[voq])));
    end

    // the entry after the pick
    entry = model[voq];
    if (int'(burst.cells) > int'(entry.credit))
      entry.credit = '0;
    else
      entry.credit = entry.credit - CREDIT_W'(burst.cells);
    if (words > int'(entry.backlog))
      entry.backlog = '0;
    else
      entry.backlog = entry.backlog - BACKLOG_W'(words);
    entry.residue = RESIDUE_W'(end_residue(burst));
    model[voq] = entry;
    pending_cells[voq] -= int'(burst.cells);
    pending_words[voq] -= words;
    bursts[voq]++;
  endfunction

  function automatic void command_accepted(int link, logic [CMD_W-1:0] bits);
    burst_t burst;
    int slice;
    burst = burst_unpack(bits);
    slice = int'(burst.voq) % SLICES;
    visible[int'(burst.voq)]--;
    cmd_count++;
    link_count[link]++;
    if (mask_now[link] && link_count[link] - mask_taken[link] > LINK_DEPTH)
      fail($sformatf("cmd%0d: %0d commands accepted since the link was masked in cycle %0d, at most %0d were taken before",
                     link, link_count[link] - mask_taken[link], mask_cycle, LINK_DEPTH));
    if (window_open)
      source_window[int'(burst.source)]++;
    slice_count[slice]++;
    if (slot_state[slice][burst.seq] == 2'd1 && slot_command[slice][burst.seq] == bits)
      slot_state[slice][burst.seq] = 2'd2;
    if (held_link >= 0 && link == LINKS - 1 && slice == held_slice && int'(burst.seq) < held_seq &&
        int'(burst.seq) >= held_seq - 7)
      earlier_taken = 1'b1;
    while (slot_state[slice][base[slice] % SEQ_MOD] == 2'd2) begin
      command_in_order(slot_command[slice][base[slice] % SEQ_MOD]);
      if (order_on) begin
        order_voq[slice].push_back(local_of(int'(burst_unpack(slot_command[slice][base[slice] % SEQ_MOD]).voq)));
        order_cycle[slice].push_back(slot_seen[slice][base[slice] % SEQ_MOD]);
      end
      slot_state[slice][base[slice] % SEQ_MOD] = 2'd0;
      outstanding[slice]--;
      base[slice]++;
    end
  endfunction

  // Feeding keeps each listed VOQ's credit and backlog near their caps without saturating them,
  // in grants and reports of at least half the room and an occasional tiny one. A heavy feed sends
  // smaller ones, just large enough to keep up, so that the ports are busy most of the time.
  function automatic void feed();
    int count;
    int voq;
    int room;
    int amount;
    logic tiny;
    count = feed_list.size();

    // a report of one word and a grant of one cell at every port in every cycle, on VOQs loaded beforehand
    if (noise_on && count != 0) begin
      for (int port = 0; port < ENQ_PORTS; port++) begin
        if (enq_queue[port].size() == 0) begin
          voq = feed_list[noise_pointer % count];
          enq_queue[port].push_back({VOQ_W'(voq), 16'(WORDS_PER_CELL)});
          queued_words[voq] += 1;
          noise_pointer++;
        end
        if (crd_queue[port].size() == 0) begin
          voq = feed_list[(noise_pointer + count / 2) % count];
          crd_queue[port].push_back({VOQ_W'(voq), 16'(1)});
          queued_cells[voq] += 1;
          noise_pointer++;
        end
      end
    end
    if (!feed_on || count == 0)
      return;
    for (int port = 0; port < CRD_PORTS; port++) begin
      if (crd_queue[port].size() == 0) begin
        tiny = random_range(0, 99) < 5;
        for (int step = 0; step < count; step++) begin
          voq = feed_list[(feed_pointer_crd + step) % count];
          room = feed_credit_cap - int'(model[voq].credit) - queued_cells[voq];
          if (feed_heavy ? room >= 16 : room >= 32 || (tiny && room > 0)) begin
            if (room > 255)
              room = 255;
            amount = feed_heavy ? random_range(8, 16) : tiny ? 1 : random_range(room / 2, room);
            crd_queue[port].push_back({VOQ_W'(voq), 16'(amount)});
            queued_cells[voq] += amount;
            feed_pointer_crd = (feed_pointer_crd + step + 1) % count;
            break;
          end
        end
      end
    end
    for (int port = 0; port < ENQ_PORTS; port++) begin
      if (enq_queue[port].size() == 0) begin
        tiny = random_range(0, 99) < 5;
        for (int step = 0; step < count; step++) begin
          voq = feed_list[(feed_pointer_enq + step) % count];
          room = feed_backlog_cap - int'(model[voq].backlog) - queued_words[voq];
          if (feed_heavy ? room >= 256 : room >= 256 || (tiny && room >= 4)) begin
            room = room * WORDS_PER_CELL;
            if (room > 16383)
              room = 16383;
            amount = feed_heavy ? random_range(2560, 4096) : tiny ? random_range(1, 64) : random_range(room / 2, room);
            enq_queue[port].push_back({VOQ_W'(voq), 16'(amount)});
            queued_words[voq] += words_of_bytes(amount);
            feed_pointer_enq = (feed_pointer_enq + step + 1) % count;
            break;
          end
        end
      end
    end
  endfunction

  // per-cycle checks and drivers

  function automatic void sample_reset();
    edges_since_release = 0;
    if (reset_checks || edges_in_reset >= 3) begin
      for (int port = 0; port < ENQ_PORTS; port++)
        if (enq_ready[port])
          fail($sformatf("enq%0d_ready high at an edge in reset", port));
      for (int port = 0; port < CRD_PORTS; port++)
        if (crd_ready[port])
          fail($sformatf("crd%0d_ready high at an edge in reset", port));
      for (int link = 0; link < LINKS; link++)
        if (cmd_valid[link])
          fail($sformatf("cmd%0d_valid high at an edge in reset", link));
    end
    for (int port = 0; port < ENQ_PORTS; port++)
      enq_seen_ready[port] = 1'b0;
    for (int port = 0; port < CRD_PORTS; port++)
      crd_seen_ready[port] = 1'b0;
    edges_in_reset++;
  endfunction

  function automatic void sample_ready_rise();
    for (int port = 0; port < ENQ_PORTS; port++) begin
      if (enq_ready[port] && !enq_seen_ready[port]) begin
        enq_seen_ready[port] = 1'b1;
        enq_first_ready[port] = cycle;
        if (edges_since_release < 128 || edges_since_release > 200)
          fail($sformatf("enq%0d_ready rose %0d cycles after fabric_rst_n rose", port, edges_since_release));
      end
      if (!enq_seen_ready[port] && edges_since_release == 201 && !quiet_expected)
        fail($sformatf("enq%0d_ready still low 200 cycles after fabric_rst_n rose", port));
    end
    for (int port = 0; port < CRD_PORTS; port++) begin
      if (crd_ready[port] && !crd_seen_ready[port]) begin
        crd_seen_ready[port] = 1'b1;
        crd_first_ready[port] = cycle;
        if (edges_since_release < 128 || edges_since_release > 200)
          fail($sformatf("crd%0d_ready rose %0d cycles after fabric_rst_n rose", port, edges_since_release));
      end
      if (!crd_seen_ready[port] && edges_since_release == 201 && !quiet_expected)
        fail($sformatf("crd%0d_ready still low 200 cycles after fabric_rst_n rose", port));
    end
  endfunction

  function automatic void sample_expectations();
    if (quiet_expected) begin
      for (int port = 0; port < ENQ_PORTS; port++)
        if (enq_ready[port])
          fail($sformatf("enq%0d_ready high while MBIST owns the macros", port));
      for (int port = 0; port < CRD_PORTS; port++)
        if (crd_ready[port])
          fail($sformatf("crd%0d_ready high while MBIST owns the macros", port));
      for (int link = 0; link < LINKS; link++)
        if (cmd_valid[link])
          fail($sformatf("cmd%0d_valid high while MBIST owns the macros", link));
    end
    if (ready_expected) begin
      for (int port = 0; port < ENQ_PORTS; port++)
        if (!enq_ready[port])
          fail($sformatf("enq%0d_ready low on an idle block", port));
      for (int port = 0; port < CRD_PORTS; port++)
        if (!crd_ready[port])
          fail($sformatf("crd%0d_ready low on an idle block", port));
    end
  endfunction

  function automatic int sample_commands();
    int accepted;
    accepted = 0;
    for (int link = 0; link < LINKS; link++) begin
      if (cmd_valid[link]) begin
        valid_cycle[link] = cycle;
        if (drained_seen[link])
          fail($sformatf("cmd%0d_valid high after LINK_DRAINED[%0d] read 1 in cycle %0d, with the link still masked", link,
                         link, drained_cycle[link]));
      end
      if (shown[link]) begin
        if (!cmd_valid[link]) begin
          fail($sformatf("cmd%0d_valid fell before its command was accepted", link));
          shown[link] = 1'b0;
        end
        else if (cmd_data[link] != shown_command[link]) begin
          fail($sformatf("cmd%0d_data changed while waiting for cmd%0d_ready", link, link));
        end
      end
      else if (cmd_valid[link]) begin
        command_appears(link, cmd_data[link]);
      end
    end
    for (int link = 0; link < LINKS; link++) begin
      if (cmd_valid[link] && cmd_ready[link] && shown[link]) begin
        command_accepted(link, shown_command[link]);
        shown[link] = 1'b0;
        accepted++;
      end
    end
    return accepted;
  endfunction

  function automatic void sample_inputs();
    transfer_t item;
    for (int port = 0; port < ENQ_PORTS; port++) begin
      logic taken;
      taken = enq_valid[port] && enq_ready[port];
      if (taken) begin
        report_accepted(int'(enq_voq[port]), int'(enq_bytes[port]));
        enq_count++;
        enq_accept_cycle[port] = cycle;
      end
      if (!enq_valid[port] || taken) begin
        enq_valid_next[port] = 1'b0;
        if (enq_queue[port].size() > 0 && random_range(0, 99) >= input_gap_percent) begin
          item = enq_queue[port].pop_front();
          enq_valid_next[port] = 1'b1;
          enq_voq_next[port] = item.voq;
          enq_bytes_next[port] = BYTES_W'(item.amount);
        end
      end
    end
    for (int port = 0; port < CRD_PORTS; port++) begin
      logic taken;
      taken = crd_valid[port] && crd_ready[port];
      if (taken) begin
        grant_accepted(int'(crd_voq[port]), int'(crd_cells[port]));
        crd_count++;
        crd_accept_cycle[port] = cycle;
        if (int'(crd_voq[port]) < VOQS)
          grant_seen[int'(crd_voq[port])] = cycle;
      end
      if (!crd_valid[port] || taken) begin
        crd_valid_next[port] = 1'b0;
        if (crd_queue[port].size() > 0 && random_range(0, 99) >= input_gap_percent) begin
          item = crd_queue[port].pop_front();
          crd_valid_next[port] = 1'b1;
          crd_voq_next[port] = item.voq;
          crd_cells_next[port] = GRANT_W'(item.amount);
        end
      end
    end
  endfunction

  function automatic void sample_links();
    for (int link = 0; link < LINKS; link++) begin
      case (link_mode[link])
        LINK_STALL: cmd_ready_next[link] = 1'b0;
        LINK_READY: cmd_ready_next[link] = 1'b1;
        default: cmd_ready_next[link] = random_range(0, 99) < link_percent[link];
      endcase
    end
  endfunction

  always @(posedge strobe) if (!resting) begin
    int accepted;
    cycle++;
    if (!fabric_rst_n || reset_seen) begin
      reset_seen = 1'b0;
      sample_reset();
      sample_links();
    end
    else begin
      edges_in_reset = 0;
      sample_ready_rise();
      sample_expectations();
      accepted = sample_commands();
      feed();
      sample_inputs();
      sample_links();
      if (window_open) begin
        window_cycles++;
        window_commands += accepted;
        for (int index = 0; index < feed_list.size(); index++) begin
          int voq;
          voq = feed_list[index];
          if (int'(model[voq].credit) - pending_cells[voq] < window_credit)
            window_credit = int'(model[voq].credit) - pending_cells[voq];
          if (int'(model[voq].backlog) - pending_words[voq] < window_backlog)
            window_backlog = int'(model[voq].backlog) - pending_words[voq];
        end
      end
      edges_since_release++;
    end
  end

  always @(negedge fabric_clk) begin
    for (int port = 0; port < ENQ_PORTS; port++) begin
      enq_valid[port] = enq_valid_next[port];
      enq_voq[port] = enq_voq_next[port];
      enq_bytes[port] = enq_bytes_next[port];
    end
    for (int port = 0; port < CRD_PORTS; port++) begin
      crd_valid[port] = crd_valid_next[port];
      crd_voq[port] = crd_voq_next[port];
      crd_cells[port] = crd_cells_next[port];
    end
    for (int link = 0; link < LINKS; link++)
      cmd_ready[link] = cmd_ready_next[link];
  end

  // the pins stay low as fabric_rst_n rises, however short the pulse
  always @(posedge fabric_rst_n) begin
    release_cycle = cycle;
    if (reset_checks) begin
      #0.002;
      for (int port = 0; port < ENQ_PORTS; port++)
        check(!enq_ready[port], $sformatf("enq%0d_ready high as fabric_rst_n rises", port));
      for (int port = 0; port < CRD_PORTS; port++)
        check(!crd_ready[port], $sformatf("crd%0d_ready high as fabric_rst_n rises", port));
      for (int link = 0; link < LINKS; link++)
        check(!cmd_valid[link], $sformatf("cmd%0d_valid high as fabric_rst_n rises", link));
      check(!hreadyout && !hresp, "hreadyout or hresp high as fabric_rst_n rises");
    end
  end

  // the pins fall with the reset itself, not at the next edge, and the next edge is an edge in reset
  always @(negedge fabric_rst_n) begin
    clear_model();
    reset_seen = 1'b1;
    if (reset_checks) begin
      #0.002;
      for (int port = 0; port < ENQ_PORTS; port++)
        check(!enq_ready[port], $sformatf("enq%0d_ready did not fall with fabric_rst_n", port));
      for (int port = 0; port < CRD_PORTS; port++)
        check(!crd_ready[port], $sformatf("crd%0d_ready did not fall with fabric_rst_n", port));
      for (int link = 0; link < LINKS; link++)
        check(!cmd_valid[link], $sformatf("cmd%0d_valid did not fall with fabric_rst_n", link));
      check(!hreadyout && !hresp, "hreadyout or hresp did not fall with fabric_rst_n");
    end
  end

  // register access

  task automatic reg_write(input logic [31:0] offset, input logic [31:0] data);
    logic error;
    logic [31:0] unused;
    ahb.transfer(1'b1, offset, data, unused, error);
    if (error)
      fail($sformatf("write of 0x%08h to offset 0x%02h got ERROR", data, offset));
    if (offset[7:0] == REG_MAX0[7:0])
      max_words[0] = int'(data[MAX_W-1:0]);
    if (offset[7:0] == REG_MAX1[7:0])
      max_words[1] = int'(data[MAX_W-1:0]);
    if (offset[7:0] == REG_CTRL[7:0])
      scheduler_enabled = data[0];
    if (offset[7:0] == REG_LINK_MASK[7:0])
      mask_written(data[LINKS-1:0], cycle);
  endtask

  // links masked by a write whose data phase was the given cycle
  function automatic void mask_written(input logic [LINKS-1:0] value, input int data_cycle);
    for (int link = 0; link < LINKS; link++) begin
      if (value[link] && !mask_now[link])
        mask_taken[link] = link_count[link];
      if (!value[link])
        drained_seen[link] = 1'b0;
    end
    mask_before = mask_now;
    mask_now = value;
    mask_cycle = data_cycle;
  endfunction

  // LINK_DRAINED as sampled in the given address phase
  function automatic void drained_sampled(input logic [31:0] data, input int sampled);
    logic [LINKS-1:0] applied;
    applied = sampled > mask_cycle ? mask_now : mask_before;
    if (data[31:LINKS] != '0)
      fail($sformatf("LINK_DRAINED reads 0x%08h, with bits above %0d set", data, LINKS - 1));
    for (int link = 0; link < LINKS; link++) begin
      if (data[link]) begin
        if (!applied[link])
          fail($sformatf("LINK_DRAINED[%0d] reads 1 in cycle %0d, where the applied mask 0x%02h leaves the link in service",
                         link, sampled, applied));
        if (valid_cycle[link] >= sampled)
          fail($sformatf("LINK_DRAINED[%0d] reads 1 in cycle %0d, and cmd%0d_valid was high in cycle %0d", link, sampled,
                         link, valid_cycle[link]));
        if (mask_now[link] && !drained_seen[link]) begin
          drained_seen[link] = 1'b1;
          drained_cycle[link] = sampled;
        end
      end
    end
  endfunction

  task automatic drained_read(output logic [31:0] data);
    reg_read(REG_LINK_DRAINED, data);
    drained_sampled(data, cycle - 1);
  endtask

  // polls until every link of the given set reads drained
  task automatic wait_drained(input logic [LINKS-1:0] links, input int limit, output int waited);
    logic [31:0] data;
    int started;
    started = cycle;
    do
      drained_read(data);
    while ((data[LINKS-1:0] & links) != links && cycle - started <= limit);
    waited = cycle - started;
    if ((data[LINKS-1:0] & links) != links)
      fail($sformatf("LINK_DRAINED reads 0x%02h %0d cycles after the mask, 0x%02h expected", data[LINKS-1:0], waited,
                     links));
  endtask

  task automatic reg_read(input logic [31:0] offset, output logic [31:0] data);
    logic error;
    ahb.transfer(1'b0, offset, '0, data, error);
    if (error)
      fail($sformatf("read of offset 0x%02h got ERROR", offset));
  endtask

  task automatic reg_expect(input logic [31:0] offset, input logic [31:0] expected, input string name);
    logic [31:0] data;
    reg_read(offset, data);
    if (data !== expected)
      fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, data, expected));
  endtask

  task automatic wait_not_busy(input int limit, output int polls);
    logic [31:0] data;
    int started;
    polls = 0;
    started = cycle;
    forever begin
      reg_read(REG_VOQ_STATUS, data);
      polls++;
      if (!data[0])
        break;
      if (cycle - started > limit) begin
        fail("VOQ_STATUS.BUSY does not clear");
        break;
      end
    end
  endtask

  // software accesses run one at a time in their own process
  typedef struct packed {
    logic [VOQ_W-1:0] voq;
    logic [1:0]       op;
    logic [31:0]      wdata;
    logic             start_only;
  } access_t;

  access_t access_queue [$];
  int access_issued;
  int access_completed;
  logic [31:0] access_rdata;

  initial begin : software_agent
    access_t request;
    int polls;
    int voq;
    forever begin
      while (access_queue.size() == 0)
        @(posedge fabric_clk);
      request = access_queue[0];
      voq = int'(request.voq);
      wait_not_busy(5000, polls);
      mark_used(voq);
      reg_write(REG_VOQ_SEL, 32'(voq));
      if (request.op == OP_WRITE)
        reg_write(REG_VOQ_DATA, request.wdata);
      if (request.op == OP_ENABLE) begin
        may_send[voq] = 1'b1;
        model[voq].enable = 1'b1;
      end
      if (request.op == OP_DISABLE)
        model[voq].enable = 1'b0;
      if (request.op == OP_WRITE)
        voq_written(voq, request.wdata);
      command_cycle = cycle;
      reg_write(REG_VOQ_CMD, 32'(request.op));
      @(posedge fabric_clk);
      if (!request.start_only) begin
        wait_not_busy(5000, polls);
        voq_finish(voq, request.op, request.wdata);
        access_rdata = '0;
        if (request.op == OP_READ)
          reg_read(REG_VOQ_DATA, access_rdata);
      end
      void'(access_queue.pop_front());
      access_completed++;
    end
  end

  task automatic voq_request(input int voq, input logic [1:0] op, input logic [31:0] wdata, input logic start_only,
                             output logic [31:0] rdata);
    int ticket;
    access_queue.push_back({VOQ_W'(voq), op, wdata, start_only});
    access_issued++;
    ticket = access_issued;
    while (access_completed < ticket)
      @(posedge fabric_clk);
    rdata = access_rdata;
  endtask

  task automatic voq_start(input int voq, input logic [1:0] op, input logic [31:0] wdata);
    logic [31:0] unused;
    voq_request(voq, op, wdata, 1'b1, unused);
  endtask

  // A write replaces the entry at its slot, so the model takes it before the command is sent.
  // This holds only for a VOQ with nothing in flight, which is how the tests use it.
  function automatic void voq_written(input int voq, input logic [31:0] wdata);
    model[voq] = entry_unpack(wdata);
    exact[voq] = 1'b1;
    if (wdata[ENTRY_ENABLE_BIT])
      may_send[voq] = 1'b1;
  endfunction

  // model changes that the completed access makes
  function automatic void voq_finish(input int voq, input logic [1:0] op, input logic [31:0] wdata);
    if (op == OP_DISABLE || (op == OP_WRITE && !wdata[ENTRY_ENABLE_BIT])) begin
      if (visible[voq] != 0)
        fail($sformatf("VOQ %0d: disable completed while %0d of its bursts wait at command ports", voq, visible[voq]));
      may_send[voq] = 1'b0;
    end

    // a write or disable completes only after every earlier burst of its slice has been accepted
    if (op == OP_DISABLE || op == OP_WRITE) begin
      for (int link = 0; link < LINKS; link++) begin
        if (shown[link] && shown_cycle[link] < command_cycle &&
            int'(burst_unpack(shown_command[link]).voq) % SLICES == voq % SLICES)
          fail($sformatf("VOQ %0d: %s completed while an earlier burst of its slice waits at cmd%0d: %s", voq,
                         op == OP_WRITE ? "write" : "disable", link, burst_text(burst_unpack(shown_command[link]))));
      end
    end
  endfunction

  task automatic voq_access(input int voq, input logic [1:0] op, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    voq_request(voq, op, wdata, 1'b0, rdata);
  endtask

  task automatic voq_enable(input int voq);
    logic [31:0] data;
    voq_access(voq, OP_ENABLE, '0, data);
  endtask

  task automatic voq_disable(input int voq);
    logic [31:0] data;
    voq_access(voq, OP_DISABLE, '0, data);
  endtask

  task automatic voq_check(input int voq);
    logic [31:0] data;
    voq_access(voq, OP_READ, '0, data);
    if (data !== entry_pack(model[voq]))
      fail($sformatf("VOQ %0d entry reads %s, model has %s", voq, entry_text(entry_unpack(data)), entry_text(model[voq])));
  endtask

  task automatic check_used();
    for (int index = 0; index < used_list.size(); index++)
      voq_check(used_list[index]);
  endtask

  task automatic check_counters();
    reg_expect(REG_ENQ_COUNT, 32'(enq_count), "ENQ_COUNT");
    reg_expect(REG_CRD_COUNT, 32'(crd_count), "CRD_COUNT");
    reg_expect(REG_CMD_COUNT, 32'(cmd_count), "CMD_COUNT");
  endtask

  // traffic helpers

  task automatic send_report(input int port, input int voq, input int bytes);
    if (voq < VOQS) begin
      mark_used(voq);
      queued_words[voq] += words_of_bytes(bytes);
    end
    enq_queue[port].push_back({VOQ_W'(voq), 16'(bytes)});
  endtask

  task automatic send_grant(input int port, input int voq, input int cells);
    if (voq < VOQS) begin
      mark_used(voq);
      queued_cells[voq] += cells;
    end
    crd_queue[port].push_back({VOQ_W'(voq), 16'(cells)});
  endtask

  function automatic logic inputs_idle();
    for (int port = 0; port < ENQ_PORTS; port++)
      if (enq_queue[port].size() != 0 || enq_valid[port] || enq_valid_next[port])
        return 1'b0;
    for (int port = 0; port < CRD_PORTS; port++)
      if (crd_queue[port].size() != 0 || crd_valid[port] || crd_valid_next[port])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_inputs(input int limit);
    int waited;
    waited = 0;
    while (!inputs_idle()) begin
      @(posedge fabric_clk);
      waited++;
      if (waited > limit) begin
        fail("enqueue and credit ports do not take their transfers");
        break;
      end
    end
  endtask

  function automatic logic settled();
    for (int slice = 0; slice < SLICES; slice++)
      if (outstanding[slice] != 0)
        return 1'b0;
    for (int link = 0; link < LINKS; link++)
      if (shown[link])
        return 1'b0;
    for (int index = 0; index < used_list.size(); index++)
      if (served(used_list[index]))
        return 1'b0;
    return inputs_idle();
  endfunction

  // waits until every enabled VOQ is drained as far as its credit and backlog allow
  task automatic wait_quiet(input int limit);
    int waited;
    int calm;
    waited = 0;
    calm = 0;
    while (calm < 64) begin
      @(posedge fabric_clk);
      waited++;
      calm = settled() ? calm + 1 : 0;
      if (waited > limit) begin
        fail("traffic does not settle");
        for (int slice = 0; slice < SLICES; slice++)
          if (outstanding[slice] != 0)
            $display("  slice %0d: %0d bursts outstanding, oldest sequence %0d missing", slice, outstanding[slice],
                     base[slice] % SEQ_MOD);
        for (int index = 0; index < used_list.size(); index++)
          if (served(used_list[index]))
            $display("  VOQ %0d eligible but not served: %s", used_list[index], entry_text(model[used_list[index]]));
        break;
      end
    end
  endtask

  task automatic links_all(input int mode, input int percent);
    for (int link = 0; link < LINKS; link++) begin
      link_mode[link] = mode;
      link_percent[link] = percent;
    end
  endtask

  task automatic feed_stop();
    feed_on = 1'b0;
  endtask

  task automatic feed_start(input int credit_cap, input int backlog_cap);
    feed_credit_cap = credit_cap;
    feed_backlog_cap = backlog_cap;
    feed_pointer_enq = 0;
    feed_pointer_crd = feed_list.size() / 2;
    for (int index = 0; index < feed_list.size(); index++)
      mark_used(feed_list[index]);
    feed_on = 1'b1;
  endtask

  // sixteen local VOQs per slice over all four state macros, both halves of a row and the first and last rows
  int spread_locals [16];
  int low_locals [16];
  int list_length;

  initial begin
    spread_locals = '{0, 1, 2, 3, 4, 5, 6, 7, 520, 521, 522, 523, 1020, 1021, 1022, 1023};
    low_locals = '{0, 1, 2, 3, 60, 61, 62, 63, 128, 129, 130, 131, 252, 253, 254, 255};
    list_length = 16;
  end

  function automatic void list_slices(input logic [SLICES-1:0] slices, input logic low_only);
    feed_list.delete();
    for (int index = 0; index < list_length; index++)
      for (int slice = 0; slice < SLICES; slice++)
        if (slices[slice])
          feed_list.push_back(global_voq(slice, low_only ? low_locals[index] : spread_locals[index]));
  endfunction

  task automatic enable_list();
    for (int index = 0; index < feed_list.size(); index++)
      voq_enable(feed_list[index]);
  endtask

  task automatic measure(input int warm, input int cycles, output real rate, input real target = 7.995);
    int updates;
    repeat (warm)
      @(posedge fabric_clk);
    updates = enq_count + crd_count;
    window_cycles = 0;
    window_commands = 0;
    window_credit = CREDIT_MAX;
    window_backlog = BACKLOG_MAX;
    for (int source = 0; source < SLICES * CONTEXTS; source++)
      source_window[source] = 0;
    window_open = 1'b1;
    repeat (cycles)
      @(posedge fabric_clk);
    window_open = 1'b0;
    rate = real'(window_commands) / real'(window_cycles);
    window_updates = real'(enq_count + crd_count - updates) / real'(window_cycles);
    if (rate < target) begin
      $display("%0.3f reports and grants per cycle in the window, lowest credit %0d and backlog %0d of a listed VOQ",
               window_updates, window_credit, window_backlog);
      check(window_credit >= 16 && window_backlog >= 256, "bench: the feed let VOQs run low, so the rate proves nothing");
      for (int source = 0; source < SLICES * CONTEXTS; source++)
        if (source_window[source] != 0)
          $display("source %0d: %0.3f commands per cycle", source, real'(source_window[source]) / real'(window_cycles));
    end
  endtask

  // a sustained run over feed_list, giving the rate in a window after warm-up
  task automatic sustained(input int max0, input int max1, input int warm, input int cycles, output real rate,
                           input logic enable = 1'b1, input real target = 7.995);
    reg_write(REG_MAX0, 32'(max0));
    reg_write(REG_MAX1, 32'(max1));
    links_all(LINK_READY, 100);
    feed_start(96, 1536);
    if (enable)
      enable_list();
    reg_write(REG_CTRL, 32'h1);
    measure(warm, cycles, rate, target);
    feed_stop();
    wait_quiet(20000);
  endtask

  // resets

  task automatic fabric_reset(input int cycles);
    @(posedge fabric_clk);
    #(period_ns * 0.37);
    fabric_rst_n = 1'b0;
    repeat (cycles)
      @(posedge fabric_clk);
    #(period_ns * 0.61);
    fabric_rst_n = 1'b1;
  endtask

  task automatic wait_ready(input int limit);
    int waited;
    logic ready;
    waited = 0;
    do begin
      @(posedge fabric_clk);
      waited++;
      ready = ahb.settled;
      for (int port = 0; port < ENQ_PORTS; port++)
        ready &= enq_seen_ready[port];
      for (int port = 0; port < CRD_PORTS; port++)
        ready &= crd_seen_ready[port];
    end while (!ready && waited < limit);
    if (!ready)
      fail("ports not ready after reset");
  endtask

  // a plain join, since wait fork trips the simulator's code splitting
  task automatic power_on();
    fork
      tap.reset_pin(37.0);
      begin
        #0.1;
        fabric_rst_n = 1'b0;

        // The block's flops that track its data phase have no reset, so the bus's own reset holds hready
        // high for one edge, which shows them that no data phase is open.
        ahb.bus_reset = 1'b1;
        @(posedge fabric_clk);
        #(period_ns * 0.43);
        ahb.bus_reset = 1'b0;
        repeat (11)
          @(posedge fabric_clk);
        reset_checks = 1'b1;
        ahb.check_reset = 1'b1;
        #(period_ns * 0.43);
        fabric_rst_n = 1'b1;
        wait_ready(400);
      end
    join
    tap_instruction = IR_IDCODE;
  endtask

  // TAP access

  // TAP scans run in their own process
  logic tap_request_instruction;
  int tap_request_length;
  logic [TAP_BITS-1:0] tap_request_data;
  logic [TAP_BITS-1:0] tap_result;
  int tap_issued;
  int tap_completed;

  initial begin : tap_agent
    forever begin
      while (tap_completed == tap_issued)
        @(posedge fabric_clk);
      tap.scan(tap_request_instruction, tap_request_length, tap_request_data, tap_result);
      tap_completed++;
    end
  end

  task automatic tap_scan(input logic instruction, input int length, input logic [TAP_BITS-1:0] data_in,
                          output logic [TAP_BITS-1:0] data_out);
    tap_request_instruction = instruction;
    tap_request_length = length;
    tap_request_data = data_in;
    tap_issued++;
    while (tap_completed < tap_issued)
      @(posedge fabric_clk);
    data_out = tap_result;
  endtask

  task automatic tap_ir(input logic [3:0] instruction);
    logic [TAP_BITS-1:0] captured;
    tap_scan(1'b1, 4, TAP_BITS'(instruction), captured);
    if (captured[3:0] !== 4'b0001)
      fail($sformatf("IR capture 0b%04b, expected 0b0001", captured[3:0]));
    tap_instruction = instruction;
  endtask

  task automatic tap_dr(input int length, input logic [TAP_BITS-1:0] data_in, output logic [TAP_BITS-1:0] data_out);
    tap_scan(1'b0, length, data_in, data_out);
  endtask

  // a register of the given length shifts the pattern through behind its captured value
  task automatic tap_expect(input int length, input logic [TAP_BITS-1:0] captured, input string name);
    logic [TAP_BITS-1:0] pattern;
    logic [TAP_BITS-1:0] data_out;
    logic [TAP_BITS-1:0] mask;
    pattern = {random_next(), random_next(), random_next(), random_next()};
    pattern[15:0] = 16'hB38D;
    tap_dr(length + 16, pattern, data_out);
    mask = (TAP_BITS'(1) << length) - 1;
    if ((data_out & mask) !== (captured & mask))
      fail($sformatf("%s captures 0x%0h, expected 0x%0h", name, data_out & mask, captured & mask));
    if (data_out[length +: 16] !== pattern[15:0])
      fail($sformatf("%s is not %0d bits long: 0x%04h out after it for 0x%04h in", name, length,
                     data_out[length +: 16], pattern[15:0]));
  endtask

  task automatic mbist_status(output logic [STATUS_W-1:0] status);
    logic [TAP_BITS-1:0] data_out;
    if (tap_instruction != IR_MBIST_STATUS)
      tap_ir(IR_MBIST_STATUS);
    tap_dr(STATUS_W, '0, data_out);
    status = data_out[STATUS_W-1:0];
  endtask

  task automatic mbist_start(input logic value, output logic previous);
    logic [TAP_BITS-1:0] data_out;
    if (tap_instruction != IR_MBIST_CTRL)
      tap_ir(IR_MBIST_CTRL);
    tap_dr(1, TAP_BITS'(value), data_out);
    previous = data_out[0];
  endtask

  // tests

  task automatic test_workload();
    real rate;
    list_slices('1, 0);
    sustained(64, 40, 300, 3000, rate);
    $display("FIGURE commands_per_cycle %0.2f", rate);
    check(rate >= 7.995, $sformatf("workload carries %0.3f commands per cycle, below 8", rate));
    check_used();
    check_counters();
  endtask

  task automatic test_sources();
    real rate;
    list_slices(8'b0110_0110, 0);
    sustained(48, 64, 300, 2000, rate);
    $display("eight_sources commands_per_cycle %0.2f", rate);
    check(rate >= 7.995, $sformatf("eight busy sources carry %0.3f commands per cycle, below 8", rate));
    check_used();

    // the same with a report and a grant offered at every port in every cycle
    feed_heavy = 1'b1;
    sustained(48, 64, 300, 2000, rate);
    feed_heavy = 1'b0;
    $display("eight_sources_full_updates commands_per_cycle %0.2f with %0.2f reports and grants per cycle", rate,
             window_updates);
    check(rate >= 7.995, $sformatf("eight busy sources under full update load carry %0.3f commands per cycle, below 8", rate));
    check_used();

    // One context alone in every slice, over three macros, turns to another macro in every cycle. The VOQs are
    // loaded beforehand, since updates in the window would take the macro slots that the context needs.
    feed_list.delete();
    for (int index = 0; index < 12; index++)
      for (int slice = 0; slice < SLICES; slice++)
        feed_list.push_back(global_voq(slice, STATE_MACROS * (index * 21 % 64) + 1 + index % 3));
    enable_list();
    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
      reg_write(REG_CTRL, 32'h0);
      reg_write(REG_MAX0, context_index == 0 ? 32'd16 : 32'd0);
      reg_write(REG_MAX1, context_index == 1 ? 32'd16 : 32'd0);
      foreach (feed_list[index]) begin
        send_grant(index % CRD_PORTS, feed_list[index], 140);
        for (int part = 0; part < 3; part++)
          send_report((index + part) % ENQ_PORTS, feed_list[index], 12000);
      end
      wait_inputs(2000);
      reg_write(REG_CTRL, 32'h1);
      measure(60, 1000, rate);
      $display("context %0d alone over macros 1 to 3 of every slice: %0.2f commands per cycle", context_index, rate);
      check(rate >= 7.995, $sformatf("context %0d alone over three macros of every slice carries %0.3f commands per cycle",
                                     context_index, rate));
      reg_write(REG_MAX0, 32'd64);
      reg_write(REG_MAX1, 32'd64);
      wait_quiet(20000);
    end

    // Both contexts of four slices, with an update offered at every port in every cycle. The updates hold up to
    // two macros of a slice, so a context that yields a macro to the other often has its fallback two on.
    for (int half = 0; half < 2; half++) begin
      feed_list.delete();
      for (int index = 0; index < 16; index++)
        for (int slice = 4 * half; slice < 4 * half + 4; slice++)
          feed_list.push_back(global_voq(slice, STATE_MACROS * (index * 21 % 64 + 64) + index % STATE_MACROS));
      enable_list();
      reg_write(REG_CTRL, 32'h0);
      reg_write(REG_MAX0, 32'd4);
      reg_write(REG_MAX1, 32'd4);
      foreach (feed_list[index]) begin
        send_grant(index % CRD_PORTS, feed_list[index], 40);
        send_report(index % ENQ_PORTS, feed_list[index], 9000);
      end
      wait_inputs(2000);
      noise_on = 1'b1;
      reg_write(REG_CTRL, 32'h1);
      measure(60, 1000, rate);
      noise_on = 1'b0;
      $display("both contexts of slices %0d to %0d under %0.2f updates per cycle: %0.2f commands per cycle", 4 * half,
               4 * half + 3, window_updates, rate);
      check(rate >= 7.995, $sformatf("both contexts of four slices under full update load carry %0.3f commands per cycle",
                                     rate));
      wait_quiet(20000);
    end
    check_used();
    check_counters();
  endtask

  // entries of VOQs with nothing in flight, written back to back
  task automatic write_entries(input int voqs[$], input logic [31:0] wdata);
    int id [3];
    logic [31:0] data;
    logic error;
    foreach (voqs[i]) begin
      mark_used(voqs[i]);
      voq_written(voqs[i], wdata);
      id[0] = ahb.issue(1'b1, 2'b10, 1'b1, REG_VOQ_SEL, 3'b010, 32'(voqs[i]));
      id[1] = ahb.issue(1'b1, 2'b10, 1'b1, REG_VOQ_DATA, 3'b010, wdata);
      id[2] = ahb.issue(1'b1, 2'b10, 1'b1, REG_VOQ_CMD, 3'b010, 32'(OP_WRITE));
      for (int k = 0; k < 3; k++) begin
        ahb.collect(id[k], data, error);
        if (error)
          fail($sformatf("indirect write of VOQ %0d got ERROR", voqs[i]));
      end
      do
        reg_read(REG_VOQ_STATUS, data);
      while (data[0]);
    end
  endtask

  // One context alone over every macro of every slice. The context turns to the next macro in every cycle,
  // and within a macro each pick takes the next eligible VOQ in the context's search direction.
  task automatic search_order(input int indices[$], input int rounds, input string name);
    int sorted[$];
    int voqs[$];
    int position;
    int expected;
    int cycles;
    int previous [STATE_MACROS];
    logic order_failed;
    logic rate_failed;

    reg_write(REG_CTRL, 32'h0);
    links_all(LINK_READY, 100);
    for (int slice = 0; slice < SLICES; slice++)
      for (int macro = 0; macro < STATE_MACROS; macro++)
        foreach (indices[i])
          voqs.push_back(global_voq(slice, indices[i] * STATE_MACROS + macro));
    write_entries(voqs, entry_word(2 * rounds + 6, 16 * (2 * rounds + 6), 0, 1'b1));
    cycles = STATE_MACROS * indices.size() * rounds + 60;
    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
      sorted = indices;
      sorted.sort();
      if (context_index == 1)
        sorted.reverse();
      reg_write(REG_MAX0, context_index == 0 ? 32'd16 : 32'd0);
      reg_write(REG_MAX1, context_index == 1 ? 32'd16 : 32'd0);
      for (int slice = 0; slice < SLICES; slice++) begin
        order_voq[slice].delete();
        order_cycle[slice].delete();
      end
      order_on = 1'b1;
      reg_write(REG_CTRL, 32'h1);
      repeat (cycles)
        @(posedge fabric_clk);
      reg_write(REG_CTRL, 32'h0);
      repeat (40)
        @(posedge fabric_clk);
      order_on = 1'b0;

      for (int slice = 0; slice < SLICES; slice++) begin
        if (order_voq[slice].size() < STATE_MACROS * indices.size() * rounds)
          fail($sformatf("%s, context %0d in slice %0d: %0d picks in %0d cycles, at least %0d expected", name,
                         context_index, slice, order_voq[slice].size(), cycles, STATE_MACROS * indices.size() * rounds));
        order_failed = 1'b0;
        rate_failed = 1'b0;
        for (int macro = 0; macro < STATE_MACROS; macro++)
          previous[macro] = -1;
        for (int i = 0; i < order_voq[slice].size(); i++) begin
          int macro;
          macro = macro_of(order_voq[slice][i]);
          if (previous[macro] >= 0) begin
            position = -1;
            foreach (sorted[k])
              if (sorted[k] * STATE_MACROS + macro == previous[macro])
                position = k;
            expected = position < 0 ? -1 : sorted[(position + 1) % sorted.size()] * STATE_MACROS + macro;
            if (order_voq[slice][i] != expected && !order_failed) begin
              fail($sformatf("%s, context %0d in slice %0d: local VOQ %0d picked after %0d, round robin gives %0d",
                             name, context_index, slice, order_voq[slice][i], previous[macro], expected));
              order_failed = 1'b1;
            end
          end
          previous[macro] = order_voq[slice][i];
          if (i > 0 && order_cycle[slice][i] - order_cycle[slice][i - 1] != 1 && !rate_failed) begin
            fail($sformatf("%s, context %0d in slice %0d: local VOQ %0d %0d cycles after %0d, 1 expected", name,
                           context_index, slice, order_voq[slice][i], order_cycle[slice][i] - order_cycle[slice][i - 1],
                           order_voq[slice][i - 1]));
            rate_failed = 1'b1;
          end
        end
      end
    end
    reg_write(REG_MAX0, 32'd16);
    reg_write(REG_MAX1, 32'd16);
    reg_write(REG_CTRL, 32'h1);
    wait_quiet(4000);
  endtask

  task automatic test_low_voqs();
    real rate;
    list_slices('1, 1);
    sustained(64, 40, 300, 2000, rate);
    $display("low_voqs commands_per_cycle %0.2f", rate);
    check(rate >= 7.995, $sformatf("VOQs 0 to 2047 carry %0.3f commands per cycle, below 8", rate));
    check_used();
    check_counters();

    // search order in every macro, with one VOQ per group at every offset
    begin
      int spread[$];
      int start_cycle;
      for (int group = 0; group < 16; group++)
        spread.push_back(group * 16 + (7 * group + 3) % 16);
      start_cycle = cycle;
      search_order(spread, 3, "one VOQ per group");
      $display("search order in every macro of every slice: %0d cycles", cycle - start_cycle);
    end
    macro_pairs(1);
    check_counters();
  endtask

  // Both contexts of one slice over the VOQs of two state macros, with links to spare, so that every pick
  // shows at the command ports. An update on one of the two macros takes its slot for one cycle, so the
  // slice makes one pick fewer for each update and two picks in every other cycle.
  task automatic macro_pairs(input int slice);
    int pairs [6][3];
    int voqs [8];
    int idle_voq [STATE_MACROS];
    int updates;
    int counted;
    int start_cycle;
    int commands;
    int expected;

    // two macros and the macros that take updates, one bit each
    pairs = '{'{0, 2, 4'b0101}, '{1, 3, 4'b1010}, '{0, 3, 4'b0001}, '{0, 1, 4'b0010}, '{1, 2, 4'b0100},
              '{2, 3, 4'b1000}};
    links_all(LINK_READY, 100);
    for (int pair = 0; pair < 6; pair++) begin
      reg_write(REG_CTRL, 32'h0);
      reg_write(REG_MAX0, 32'd1);
      reg_write(REG_MAX1, 32'd1);
      for (int index = 0; index < 8; index++) begin
        voqs[index] = global_voq(slice, STATE_MACROS * (200 + 8 * pair + index / 2) + pairs[pair][index % 2]);
        voq_enable(voqs[index]);
        send_grant(index % CRD_PORTS, voqs[index], 12);
        send_report(index % ENQ_PORTS, voqs[index], 16 * 160);
      end
      for (int macro = 0; macro < STATE_MACROS; macro++)
        idle_voq[macro] = global_voq(slice, STATE_MACROS * (244 + pair) + macro);
      wait_inputs(400);
      repeat (40)
        @(posedge fabric_clk);
      reg_write(REG_CTRL, 32'h1);
      repeat (40)
        @(posedge fabric_clk);

      // grants to VOQs that stay disabled, spaced so that each meets the picks alone
      counted = slice_count[slice];
      start_cycle = cycle;
      updates = 0;
      for (int round = 0; round < 20; round++)
        for (int macro = 0; macro < STATE_MACROS; macro++)
          if (pairs[pair][2][macro]) begin
            send_grant(round % CRD_PORTS, idle_voq[macro], 1);
            updates++;
            repeat (random_range(9, 14))
              @(posedge fabric_clk);
          end
      repeat (30)
        @(posedge fabric_clk);
      commands = slice_count[slice] - counted;
      expected = 2 * (cycle - start_cycle) - updates;
      $display("slice %0d over macros %0d and %0d: %0d commands in %0d cycles with %0d updates, %0d expected", slice,
               pairs[pair][0], pairs[pair][1], commands, cycle - start_cycle, updates, expected);
      check(commands >= expected - 2, $sformatf("slice %0d over macros %0d and %0d lost %0d picks beside its %0d updates",
                                                slice, pairs[pair][0], pairs[pair][1], expected - commands, updates));
      wait_quiet(4000);
    end
  endtask

  task automatic test_latency();
    int voqs [8];
    int late [8];
    int worst;
    int latency;
    int waited;
    logic pending;

    // VOQs enabled, then given backlog and credit, while CTRL.ENABLE is 0 are served once it rises
    late = '{5, 1034, 2047, 3331, 4100, 6014, 7779, 8186};
    links_all(LINK_READY, 100);
    for (int index = 0; index < 8; index++)
      voq_enable(late[index]);
    for (int index = 0; index < 8; index++) begin
      send_report(index % ENQ_PORTS, late[index], 160 + 48 * index);
      send_grant((index + 1) % CRD_PORTS, late[index], 1 + index % 3);
    end
    wait_inputs(400);
    repeat (100)
      @(posedge fabric_clk);
    for (int link = 0; link < LINKS; link++)
      check(cmd_count == 0 && !shown[link], $sformatf("cmd%0d has a command while CTRL.ENABLE is 0", link));
    for (int index = 0; index < 8; index++) begin
      exact[late[index]] = 1'b1;
      first_seen[late[index]] = -1;
    end
    reg_write(REG_CTRL, 32'h1);
    waited = 0;
    do begin
      @(posedge fabric_clk);
      waited++;
      pending = 1'b0;
      for (int index = 0; index < 8; index++)
        pending |= first_seen[late[index]] < 0;
    end while (pending && waited < 200);
    for (int index = 0; index < 8; index++)
      check(first_seen[late[index]] >= 0,
            $sformatf("VOQ %0d, made eligible while CTRL.ENABLE was 0, has no command 200 cycles after it rose",
                      late[index]));
    wait_quiet(4000);
    for (int index = 0; index < 8; index++)
      voq_check(late[index]);

    voqs = '{3, 46, 4112, 8191, 2065, 60, 6170, 805};
    worst = 0;
    for (int trial = 0; trial < 8; trial++) begin
      int voq;
      int port;
      voq = voqs[trial];
      port = trial % CRD_PORTS;
      voq_enable(voq);
      send_report((trial + 1) % ENQ_PORTS, voq, 1600);
      wait_inputs(400);
      repeat (40)
        @(posedge fabric_clk);
      exact[voq] = 1'b1;
      first_seen[voq] = -1;
      send_grant(port, voq, 1);
      wait_inputs(400);
      waited = 0;
      while (first_seen[voq] < 0 && waited < 200) begin
        @(posedge fabric_clk);
        waited++;
      end
      if (first_seen[voq] < 0) begin
        fail($sformatf("no burst for VOQ %0d within 200 cycles of its grant", voq));
      end
      else begin
        latency = first_seen[voq] - 1 - crd_accept_cycle[port];
        $display("grant at crd%0d for VOQ %0d: command after %0d cycles from edge to edge", port, voq, latency + 1);
        if (latency > worst)
          worst = latency;
      end
      wait_quiet(2000);
      check(bursts[voq] == 1, $sformatf("VOQ %0d: %0d bursts for one cell of credit", voq, bursts[voq]));
    end
    // latency counts to the cycle before the command is seen, and the figure from the edge that
    // takes the grant to the edge that takes the command, one more
    $display("FIGURE grant_to_command_cycles %0d", worst + 1);
    $display("FIGURE max_grant_to_command_cycles %0d", worst + 1);
    check(worst + 1 <= 20, $sformatf("grant to command takes %0d cycles from edge to edge, above 20", worst + 1));
    for (int context_index = 0; context_index < CONTEXTS; context_index++)
      held_probes(context_index, worst);
    row_pairs();
    check_used();
    check_counters();
  endtask

  // One trial of held_probes, with the probes granted at step 0 and the links released at step offset
  task automatic held_trial(input int context_index, input int offset, input int filler [SLICES],
                            input int probe [SLICES], output int opened);
    int waited;
    logic pending;

    // four bursts of each filler fill the stalled links, and four more its source buffer
    links_all(LINK_STALL, 0);
    for (int slice = 0; slice < SLICES; slice++) begin
      send_grant(slice % CRD_PORTS, filler[slice], 8);
      send_report(slice % ENQ_PORTS, filler[slice], 1024);
      send_report((slice + 1) % ENQ_PORTS, probe[slice], 256);
    end
    wait_inputs(400);
    repeat (60)
      @(posedge fabric_clk);
    for (int slice = 0; slice < SLICES; slice++)
      send_report(slice % ENQ_PORTS, filler[slice], 1024);
    wait_inputs(400);
    repeat (60)
      @(posedge fabric_clk);

    for (int slice = 0; slice < SLICES; slice++) begin
      exact[probe[slice]] = 1'b1;
      first_seen[probe[slice]] = -1;
      grant_seen[probe[slice]] = -1;
    end
    opened = -1;
    for (int step = offset < 0 ? offset : 0; step <= (offset > 0 ? offset : 0); step++) begin
      if (step == 0)
        for (int slice = 0; slice < SLICES; slice++)
          send_grant(slice % CRD_PORTS, probe[slice], 1);
      if (step == offset) begin
        links_all(LINK_READY, 100);
        opened = cycle;
      end
      @(posedge fabric_clk);
    end

    waited = 0;
    do begin
      @(posedge fabric_clk);
      waited++;
      pending = 1'b0;
      for (int slice = 0; slice < SLICES; slice++)
        pending |= first_seen[probe[slice]] < 0 || grant_seen[probe[slice]] < 0;
    end while (pending && waited < 400);
    for (int slice = 0; slice < SLICES; slice++)
      if (first_seen[probe[slice]] < 0 || grant_seen[probe[slice]] < 0)
        fail($sformatf("context %0d: probe VOQ %0d has no command 400 cycles after the links were released",
                       context_index, probe[slice]));
    wait_quiet(2000);
  endtask

  // A burst held in its slice for want of a descriptor credit must reach its cmd port no later than the later
  // of its uncontended latency after the grant and the latency after the release of a burst held from long
  // before. Each slice's context first sends four bursts into the stalled links and four more into its source
  // buffer, so that the probe VOQ's burst finds no credit. A first trial releases the links long after the
  // grants and measures the second latency, and the others release them around the cycle where the two meet.
  task automatic held_probes(input int context_index, input int uncontended);
    int filler [SLICES];
    int probe [SLICES];
    int after_release [SLICES];
    int opened;
    int start;
    int limit;
    int latency;
    int trials;

    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_MAX0, context_index == 0 ? 32'd16 : 32'd0);
    reg_write(REG_MAX1, context_index == 1 ? 32'd16 : 32'd0);
    for (int slice = 0; slice < SLICES; slice++) begin
      filler[slice] = global_voq(slice, STATE_MACROS * (150 + context_index));
      probe[slice] = global_voq(slice, STATE_MACROS * (150 + context_index) + 2);
      voq_enable(filler[slice]);
      voq_enable(probe[slice]);
    end
    reg_write(REG_CTRL, 32'h1);

    held_trial(context_index, 40, filler, probe, opened);
    start = uncontended;
    for (int slice = 0; slice < SLICES; slice++) begin
      after_release[slice] = first_seen[probe[slice]] - 1 - opened;
      check(first_seen[probe[slice]] - 1 - grant_seen[probe[slice]] > uncontended,
            $sformatf("bench: context %0d of slice %0d had a credit for its probe", context_index, slice));
      if (uncontended - after_release[slice] < start)
        start = uncontended - after_release[slice];
    end
    $display("context %0d: a probe held from long before reaches its cmd port %0d cycles after the links are released",
             context_index, after_release[0]);

    trials = 0;
    for (int offset = start; offset < start + 6; offset++) begin
      held_trial(context_index, offset, filler, probe, opened);
      for (int slice = 0; slice < SLICES; slice++) begin
        latency = first_seen[probe[slice]] - 1 - grant_seen[probe[slice]];
        limit = uncontended;
        if (opened + after_release[slice] - grant_seen[probe[slice]] > limit)
          limit = opened + after_release[slice] - grant_seen[probe[slice]];
        check(latency <= limit,
              $sformatf("context %0d: probe VOQ %0d commanded %0d cycles after its grant, with the links released %0d cycles after it, %0d expected",
                        context_index, probe[slice], latency, opened - grant_seen[probe[slice]], limit));
        trials++;
      end
    end
    $display("context %0d: %0d held probes checked against the later of the two latencies", context_index, trials);
    reg_write(REG_MAX0, 32'd64);
    reg_write(REG_MAX1, 32'd64);
  endtask

  // The two VOQs of one row, one made eligible and the other then given a grant that leaves it not
  // eligible. The eligible one must still be served once CTRL.ENABLE rises. Each VOQ of a pair takes
  // each part in turn.
  task automatic row_pairs();
    int pairs [6][2];
    int eligible_voq [6];
    int other_voq [6];
    int waited;
    logic pending;
    pairs = '{'{0, 0}, '{1, 9}, '{2, 442}, '{3, 817}, '{4, 515}, '{5, 1018}};
    reg_write(REG_MAX0, 32'd64);
    reg_write(REG_MAX1, 32'd64);
    for (int turn = 0; turn < 2; turn++) begin
      reg_write(REG_CTRL, 32'h0);

      // local VOQs l and l + STATE_MACROS share a row when l / STATE_MACROS is even
      for (int index = 0; index < 6; index++) begin
        eligible_voq[index] = global_voq(pairs[index][0], pairs[index][1] + (turn == 0 ? STATE_MACROS : 0));
        other_voq[index] = global_voq(pairs[index][0], pairs[index][1] + (turn == 0 ? 0 : STATE_MACROS));
        voq_enable(eligible_voq[index]);
        send_report(index % ENQ_PORTS, eligible_voq[index], 16 * (4 + index));
        send_grant(index % CRD_PORTS, eligible_voq[index], 1);
      end
      wait_inputs(400);
      repeat (40)
        @(posedge fabric_clk);
      for (int index = 0; index < 6; index++)
        send_grant(index % CRD_PORTS, other_voq[index], 1);
      wait_inputs(400);
      repeat (40)
        @(posedge fabric_clk);
      for (int index = 0; index < 6; index++) begin
        exact[eligible_voq[index]] = 1'b1;
        first_seen[eligible_voq[index]] = -1;
      end
      reg_write(REG_CTRL, 32'h1);
      waited = 0;
      do begin
        @(posedge fabric_clk);
        waited++;
        pending = 1'b0;
        for (int index = 0; index < 6; index++)
          pending |= first_seen[eligible_voq[index]] < 0;
      end while (pending && waited < 200);
      for (int index = 0; index < 6; index++)
        check(first_seen[eligible_voq[index]] >= 0,
              $sformatf("VOQ %0d has no command 200 cycles after CTRL.ENABLE rose, after a grant to VOQ %0d of its row",
                        eligible_voq[index], other_voq[index]));
      wait_quiet(4000);
    end
  endtask

  task automatic test_sequence();
    int stuck_slice;
    int moved;
    int accepted_before [SLICES];
    burst_t burst;
    list_slices('1, 0);
    reg_write(REG_MAX0, 32'd16);
    reg_write(REG_MAX1, 32'd16);
    links_all(LINK_READY, 100);
    feed_start(48, 768);
    enable_list();
    reg_write(REG_CTRL, 32'h1);
    repeat (300)
      @(posedge fabric_clk);

    // link 0 holds its command while the other seven carry on
    link_mode[0] = LINK_STALL;
    repeat (2)
      @(posedge fabric_clk);
    stuck_slice = -1;
    if (shown[0]) begin
      burst = burst_unpack(shown_command[0]);
      stuck_slice = int'(burst.voq) % SLICES;
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      accepted_before[slice] = slice_count[slice];
      span_max[slice] = 0;
    end
    repeat (700)
      @(posedge fabric_clk);
    for (int slice = 0; slice < SLICES; slice++)
      $display("slice %0d: %0d bursts accepted while cmd0_ready was low, widest outstanding span %0d",
               slice, slice_count[slice] - accepted_before[slice], span_max[slice] + 1);
    check(stuck_slice >= 0, "no command waited at cmd0 when its link stalled");
    moved = 0;
    for (int slice = 0; slice < SLICES; slice++)
      if (slice_count[slice] - accepted_before[slice] > moved)
        moved = slice_count[slice] - accepted_before[slice];
    check(moved >= 2 * SEQ_MOD, "the stall of cmd0 was too short to test sequence reuse");
    link_mode[0] = LINK_READY;
    repeat (300)
      @(posedge fabric_clk);
    feed_stop();
    wait_quiet(20000);
    held_numbers();
    check_used();
    check_counters();
  endtask

  // Context 0 of slice 3 alone, on slow links, so that its commands spread over all eight. Its command
  // numbered 127 is held at its link, and once link 7 has taken one of the seven numbers before it, the
  // hold lasts until the slice has had time to fill its window.
  task automatic held_numbers();
    int caught;
    int waited;
    int widest;
    int tried;
    burst_t burst;
    feed_list.delete();
    for (int index = 0; index < list_length; index++)
      feed_list.push_back(global_voq(3, spread_locals[index]));
    reg_write(REG_MAX0, 32'd2);
    reg_write(REG_MAX1, 32'd0);
    links_all(LINK_RANDOM, 12);
    feed_start(48, 768);
    caught = 0;
    widest = 0;
    tried = -1;
    for (int attempt = 0; attempt < 40 && caught < 3; attempt++) begin
      held_slice = 3;
      waited = 0;
      while (held_link < 0 && waited < 1000) begin
        @(posedge fabric_clk);
        waited++;
        for (int link = 0; link < LINKS - 1; link++) begin
          burst = burst_unpack(shown_command[link]);
          if (held_link < 0 && shown[link] && int'(burst.voq) % SLICES == held_slice && burst.seq == SEQ_MOD - 1 &&
              shown_cycle[link] != tried) begin
            tried = shown_cycle[link];
            held_seq = int'(burst.seq);
            earlier_taken = 1'b0;
            held_link = link;
            link_mode[link] = LINK_STALL;
            cmd_ready_next[link] = 1'b0;
          end
        end
      end
      if (held_link < 0)
        break;
      repeat (60)
        @(posedge fabric_clk);
      if (earlier_taken) begin
        caught++;
        span_max[held_slice] = 0;
        repeat (400)
          @(posedge fabric_clk);
        $display("slice %0d sequence %0d held at cmd%0d after link 7 took one before it: widest outstanding span %0d",
                 held_slice, held_seq, held_link, span_max[held_slice] + 1);
        if (span_max[held_slice] > widest)
          widest = span_max[held_slice];
      end
      link_mode[held_link] = LINK_RANDOM;
      held_link = -1;
    end
    check(caught == 3, $sformatf("bench: link 7 took a number just before a held command in %0d holds, 3 wanted", caught));
    check(widest >= SEQ_WINDOW - 16, "bench: no hold let slice 3 fill its window");
    feed_stop();
    links_all(LINK_READY, 100);
    wait_quiet(20000);
  endtask

  // an entry as written to VOQ_DATA
  function automatic logic [31:0] entry_word(int credit, int backlog, int residue, logic enable);
    return entry_pack(make_entry(credit, backlog, residue, enable));
  endfunction

  task automatic test_disable();
    int voq;
    int polls;
    int kept;
    logic [31:0] data;
    logic busy;
    voq = 8;

    // backlog and credit placed while disabled, so every burst is known exactly
    reg_write(REG_MAX0, 32'd21);
    reg_write(REG_MAX1, 32'd37);
    links_all(LINK_STALL, 0);
    reg_write(REG_CTRL, 32'h1);
    for (int index = 0; index < 12; index++)
      send_report(index % ENQ_PORTS, voq, 16000);
    send_grant(0, voq, 255);
    send_grant(1, voq, 255);
    send_grant(2, voq, 90);
    wait_inputs(400);
    repeat (40)
      @(posedge fabric_clk);
    voq_check(voq);
    exact[voq] = 1'b1;
    voq_enable(voq);
    repeat (300)
      @(posedge fabric_clk);
    $display("VOQ %0d: %0d bursts wait at the stalled links", voq, visible[voq]);
    check(visible[voq] > 0, "no burst of VOQ 8 reached the stalled links");

    // the disable must wait for the links
    voq_start(voq, OP_DISABLE, '0);
    for (int index = 0; index < 40; index++) begin
      reg_read(REG_VOQ_STATUS, data);
      if (!data[0])
        fail("VOQ_STATUS.BUSY cleared while earlier bursts of the slice wait at stalled links");
    end
    link_mode[3] = LINK_RANDOM;
    link_percent[3] = 30;
    busy = 1'b1;
    polls = 0;
    while (busy && polls < 5000) begin
      reg_read(REG_VOQ_STATUS, data);
      busy = data[0];
      polls++;
      if (polls == 20)
        links_all(LINK_READY, 100);
    end
    check(!busy, "disable of VOQ 8 never completes");
    voq_finish(voq, OP_DISABLE, '0);
    repeat (300)
      @(posedge fabric_clk);
    wait_quiet(4000);
    voq_check(voq);
    kept = int'(model[voq].residue);
    $display("VOQ %0d disabled with credit %0d backlog %0d residue %0d", voq, model[voq].credit, model[voq].backlog, kept);
    check(model[voq].credit != 0 && model[voq].backlog != 0, "VOQ 8 ran dry before its disable; the test proves nothing");

    // the next burst after enable starts at the kept residue
    voq_enable(voq);
    wait_quiet(20000);
    voq_check(voq);

    // disables and enables during random traffic
    list_slices(8'b1111_1111, 0);
    reg_write(REG_MAX0, 32'd1);
    reg_write(REG_MAX1, 32'd37);
    links_all(LINK_RANDOM, 60);
    input_gap_percent = 30;
    feed_start(24, 400);
    enable_list();
    for (int round = 0; round < 24; round++) begin
      int target;
      target = feed_list[random_range(0, feed_list.size() - 1)];
      voq_disable(target);
      repeat (random_range(0, 60))
        @(posedge fabric_clk);
      voq_access(feed_list[random_range(0, feed_list.size() - 1)], OP_READ, '0, data);
      voq_enable(target);
      if (round == 12)
        link_percent[5] = 3;
      if (round == 16)
        link_percent[5] = 60;
    end

    // an entry written with an open cell, exact from the first burst
    voq_access(global_voq(4, 600), OP_WRITE, entry_word(2, 40, 5, 1'b1), data);
    repeat (400)
      @(posedge fabric_clk);
    feed_stop();
    wait_quiet(20000);
    check_used();

    // context 1 switched off
    reg_write(REG_MAX0, 32'd300);
    reg_write(REG_MAX1, 32'd0);
    feed_start(40, 900);
    repeat (800)
      @(posedge fabric_clk);
    feed_stop();
    input_gap_percent = 0;
    links_all(LINK_READY, 100);
    wait_quiet(20000);
    check_used();
    check_counters();
  endtask

  task automatic test_saturation();
    int both;
    int credit_only;
    int at_limit;
    int zero;
    both = global_voq(2, 77);
    credit_only = global_voq(5, 12);
    at_limit = global_voq(1, 400);
    zero = global_voq(6, 33);
    links_all(LINK_READY, 100);

    // each slice in turn gets a report and a grant to one macro from every port, so its update buffers fill
    // while reports and grants take turns at the macro's slot
    for (int slice = 0; slice < SLICES; slice++)
      for (int port = 0; port < ENQ_PORTS; port++) begin
        send_report(port, global_voq(slice, 4 * port + 8), 16 * (slice + 1) + port);
        send_grant(port, global_voq(slice, 4 * port + 40), slice + port + 1);
      end
    wait_inputs(400);
    repeat (40)
      @(posedge fabric_clk);
    for (int slice = 0; slice < SLICES; slice++)
      for (int port = 0; port < ENQ_PORTS; port++) begin
        voq_check(global_voq(slice, 4 * port + 8));
        voq_check(global_voq(slice, 4 * port + 40));
      end

    // sums through all ports at once, with the VOQs disabled
    for (int round = 0; round < 2; round++)
      for (int port = 0; port < CRD_PORTS; port++)
        send_grant(port, both, 255);
    for (int index = 0; index < 66; index++)
      send_report(index % ENQ_PORTS, both, 16383);
    for (int port = 0; port < CRD_PORTS; port++)
      send_grant(port, credit_only, 255);
    send_grant(0, credit_only, 10);
    send_report(1, credit_only, 1600);
    for (int port = 0; port < CRD_PORTS; port++)
      send_grant(port, at_limit, 255);
    send_grant(3, at_limit, 3);
    for (int index = 0; index < 63; index++)
      send_report(index % ENQ_PORTS, at_limit, 16383);
    send_report(2, at_limit, 16368);
    send_report(0, zero, 0);
    send_grant(2, zero, 0);
    send_report(3, zero, 17);
    send_grant(1, zero, 1);
    wait_inputs(2000);
    repeat (40)
      @(posedge fabric_clk);
    check(model[both].credit == CREDIT_MAX && model[both].backlog == BACKLOG_MAX && model[both].overflow,
          "bench: VOQ both not saturated in the model");
    check(!model[at_limit].overflow && model[at_limit].credit == CREDIT_MAX && model[at_limit].backlog == BACKLOG_MAX,
          "bench: VOQ at_limit wrong in the model");
    voq_check(both);
    voq_check(credit_only);
    voq_check(at_limit);
    voq_check(zero);

    // saturated VOQs still drain, and overflow stays
    reg_write(REG_MAX0, 32'd1023);
    reg_write(REG_MAX1, 32'd1000);
    exact[both] = 1'b1;
    exact[credit_only] = 1'b1;
    exact[zero] = 1'b1;
    voq_enable(both);
    voq_enable(credit_only);
    voq_enable(zero);
    reg_write(REG_CTRL, 32'h1);
    wait_quiet(20000);
    voq_check(both);
    voq_check(credit_only);
    voq_check(zero);
    check(model[both].credit == 0 && model[both].overflow, "saturated VOQ did not drain its credit");

    // more reports on a saturated backlog, then a write clears overflow
    send_report(0, at_limit, 100);
    send_grant(1, at_limit, 255);
    wait_inputs(400);
    repeat (40)
      @(posedge fabric_clk);
    voq_check(at_limit);
    check(model[at_limit].overflow, "bench: at_limit should have overflowed");
    voq_access(at_limit, OP_WRITE, entry_word(3, 40, 0, 1'b0), both);
    voq_check(at_limit);
    check_used();
    check_counters();
  endtask

  task automatic test_fabric_reset();
    logic [31:0] data;
    logic error;
    int id;
    int first_voqs [ENQ_PORTS];
    logic [TAP_BITS-1:0] status;

    // TAP left at MBIST_STATUS
    tap_ir(IR_MBIST_STATUS);

    // random traffic
    list_slices(8'b1011_0101, 0);
    reg_write(REG_MAX0, 32'd64);
    reg_write(REG_MAX1, 32'd24);
    links_all(LINK_RANDOM, 80);
    input_gap_percent = 20;
    feed_start(40, 600);
    enable_list();
    reg_write(REG_CTRL, 32'h1);
    repeat (500)
      @(posedge fabric_clk);

    // reset between edges, with a transfer waiting on every port
    @(posedge fabric_clk);
    #(period_ns * 0.37);
    fabric_rst_n = 1'b0;
    feed_stop();
    for (int port = 0; port < ENQ_PORTS; port++)
      enq_queue[port].delete();
    for (int port = 0; port < CRD_PORTS; port++)
      crd_queue[port].delete();
    for (int voq = 0; voq < VOQS; voq++) begin
      queued_cells[voq] = 0;
      queued_words[voq] = 0;
    end
    first_voqs = '{72, 75, 2406, 15};
    for (int port = 0; port < ENQ_PORTS; port++) begin
      enq_valid_next[port] = 1'b1;
      enq_voq_next[port] = VOQ_W'(first_voqs[port]);
      enq_bytes_next[port] = BYTES_W'(100 + 16 * port);
      queued_words[first_voqs[port]] += words_of_bytes(100 + 16 * port);
      crd_valid_next[port] = 1'b1;
      crd_voq_next[port] = VOQ_W'(first_voqs[port]);
      crd_cells_next[port] = GRANT_W'(port + 1);
      queued_cells[first_voqs[port]] += port + 1;
      mark_used(first_voqs[port]);
    end
    id = ahb.issue(1'b1, 2'b10, 1'b1, REG_MAX1, 3'b010, 32'h155);
    repeat (30)
      @(posedge fabric_clk);
    #(period_ns * 0.61);
    fabric_rst_n = 1'b1;
    ahb.collect(id, data, error);
    check(!error, "write in the first cycle with hreadyout high failed");
    max_words[1] = 'h155;
    $display("hreadyout rose %0d cycles after fabric_rst_n", ahb.settle_edges);
    reg_expect(REG_MAX1, 32'h155, "MAX1 written in the first cycle after reset");
    reg_expect(REG_MAX0, 32'h40, "MAX0 after reset");
    reg_expect(REG_CTRL, 32'h0, "CTRL after reset");
    wait_ready(400);
    wait_inputs(400);
    for (int port = 0; port < ENQ_PORTS; port++) begin
      check(enq_accept_cycle[port] == enq_first_ready[port],
            $sformatf("enq%0d: transfer not taken in the first ready cycle", port));
      check(crd_accept_cycle[port] == crd_first_ready[port],
            $sformatf("crd%0d: transfer not taken in the first ready cycle", port));
    end
    $display("enq0_ready rose %0d cycles after fabric_rst_n", enq_first_ready[0] - release_cycle);
    repeat (20)
      @(posedge fabric_clk);
    for (int port = 0; port < ENQ_PORTS; port++)
      exact[first_voqs[port]] = 1'b1;
    check_used();
    check_counters();

    // the TAP kept its instruction
    tap_expect(STATUS_W, '0, "MBIST_STATUS after a fabric reset");

    // traffic again, numbered from zero
    list_slices(8'b1100_1010, 1);
    for (int port = 0; port < ENQ_PORTS; port++)
      feed_list.push_back(first_voqs[port]);
    feed_start(40, 600);
    enable_list();
    reg_write(REG_CTRL, 32'h1);
    repeat (600)
      @(posedge fabric_clk);
    feed_stop();
    input_gap_percent = 0;
    links_all(LINK_READY, 100);
    wait_quiet(20000);
    check_used();
    check_counters();
  endtask

  task automatic test_tap();
    logic [TAP_BITS-1:0] data_out;
    real rate;
    logic unused;

    // IDCODE straight after trst_n
    tap_expect(32, TAP_BITS'(IDCODE_VALUE), "IDCODE after trst_n");
    tap_ir(IR_BYPASS);
    tap_expect(1, '0, "BYPASS");
    tap_ir(IR_EXTEST);
    tap_expect(1, '0, "EXTEST");
    tap_ir(IR_SAMPLE);
    tap_expect(1, '0, "SAMPLE");
    tap_ir(4'b0101);
    tap_expect(1, '0, "instruction 0101");
    tap_ir(4'b1100);
    tap_expect(1, '0, "instruction 1100");
    tap_ir(IR_IDCODE);
    tap_expect(32, TAP_BITS'(IDCODE_VALUE), "IDCODE");
    tap_ir(IR_MBIST_STATUS);
    tap_expect(STATUS_W, '0, "MBIST_STATUS before any run");

    // MBIST_CTRL shows START and must end at 0 here
    tap_ir(IR_MBIST_CTRL);
    tap_dr(17, TAP_BITS'(17'h0B5A6), data_out);
    check(data_out[0] == 1'b0, "MBIST_CTRL captures START 1 before any start");
    check(data_out[16:1] == 16'hB5A6, "MBIST_CTRL is not one bit long");
    tap_dr(1, '0, data_out);

    // five cycles of tms high
    tap_ir(IR_BYPASS);
    tap.reset_tms();
    tap_instruction = IR_IDCODE;
    tap_expect(32, TAP_BITS'(IDCODE_VALUE), "IDCODE after five tms high cycles");
    tap_ir(IR_BYPASS);
    tap.step(1'b1, 1'b0, unused);
    tap.step(1'b0, 1'b0, unused);
    tap.step(1'b0, 1'b0, unused);
    tap.step(1'b0, 1'b1, unused);
    tap.reset_tms();
    tap_instruction = IR_IDCODE;
    tap_expect(32, TAP_BITS'(IDCODE_VALUE), "IDCODE after five tms high cycles from Shift-DR");

    // trst_n alone in mid-traffic
    tap_ir(IR_BYPASS);
    list_slices('1, 0);
    reg_write(REG_MAX0, 32'd64);
    reg_write(REG_MAX1, 32'd40);
    links_all(LINK_READY, 100);
    feed_start(96, 1536);
    enable_list();
    reg_write(REG_CTRL, 32'h1);
    repeat (300)
      @(posedge fabric_clk);
    fork
      tap.reset_pin(41.3);
      measure(0, 400, rate);
    join
    $display("commands per cycle across trst_n %0.2f", rate);
    check(rate >= 7.9, $sformatf("traffic fell to %0.2f commands per cycle across trst_n", rate));
    tap_instruction = IR_IDCODE;
    tap_expect(32, TAP_BITS'(IDCODE_VALUE), "IDCODE after trst_n in mid-traffic");
    feed_stop();
    wait_quiet(20000);
    check_used();
    check_counters();
  endtask

  task automatic expect_error(input logic select, input logic write, input logic [31:0] address,
                              input logic [2:0] size, input logic [31:0] wdata, input string name);
    int id;
    logic [31:0] data;
    logic error;
    id = ahb.issue(select, 2'b10, write, address, size, wdata);
    ahb.collect(id, data, error);
    if (!error)
      fail($sformatf("%s: OKAY where ERROR is due", name));
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic error;
    int id [4];
    int polls;
    logic [31:0] values [3];
    logic [31:0] offsets [13];
    logic [31:0] resets [13];
    logic [31:0] masks [6];
    logic [31:0] writable [6];
    offsets = '{REG_CTRL, REG_MAX0, REG_MAX1, REG_VOQ_SEL, REG_VOQ_DATA, REG_VOQ_CMD, REG_VOQ_STATUS,
                REG_ENQ_COUNT, REG_CRD_COUNT, REG_CMD_COUNT, REG_LINK_DRAINED, REG_LINK_MASK, 32'h0C};
    resets = '{32'h0, 32'h40, 32'h40, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    writable = '{REG_CTRL, REG_MAX0, REG_MAX1, REG_VOQ_SEL, REG_VOQ_DATA, REG_LINK_MASK};
    masks = '{32'h1, 32'h3FF, 32'h3FF, 32'h1FFF, 32'hFFFF_FFFF, 32'hFF};
    values = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A};

    // reset values
    for (int index = 0; index < 12; index++)
      reg_expect(offsets[index], resets[index], $sformatf("offset 0x%02h after reset", offsets[index]));

    // every writable bit, upper address bits ignored
    for (int value = 0; value < 3; value++)
      for (int index = 0; index < 6; index++) begin
        ahb.transfer(1'b1, writable[index] | 32'hC0DE_1100, values[value], data, error);
        check(!error, "write to a mapped register got ERROR");
        reg_expect(writable[index], values[value] & masks[index], $sformatf("offset 0x%02h", writable[index]));
      end
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_MAX0, 32'h40);
    reg_write(REG_MAX1, 32'h40);
    reg_write(REG_VOQ_SEL, 32'h0);
    reg_write(REG_VOQ_DATA, 32'h1234_5678);
    reg_write(REG_LINK_MASK, 32'h0);

    // errors change nothing
    for (int offset = 'h34; offset < 'h100; offset += 'h14) begin
      expect_error(1'b1, 1'b0, 32'(offset), 3'b010, '0, $sformatf("read of unmapped 0x%02h", offset));
      expect_error(1'b1, 1'b1, 32'(offset), 3'b010, 32'h1, $sformatf("write of unmapped 0x%02h", offset));
    end
    expect_error(1'b1, 1'b0, 32'h0C, 3'b010, '0, "read of unmapped 0x0C");
    expect_error(1'b1, 1'b1, 32'h0C, 3'b010, 32'h1, "write of unmapped 0x0C");
    expect_error(1'b1, 1'b1, 32'hFC, 3'b010, 32'h1, "write of unmapped 0xFC");
    for (int index = 6; index < 11; index++)
      expect_error(1'b1, 1'b1, offsets[index], 3'b010, 32'h77, $sformatf("write to read-only 0x%02h", offsets[index]));
    expect_error(1'b1, 1'b1, REG_LINK_MASK, 3'b000, 32'hFF, "byte write to LINK_MASK");
    expect_error(1'b1, 1'b1, REG_CTRL, 3'b000, 32'h1, "byte write");
    expect_error(1'b1, 1'b1, REG_MAX0, 3'b001, 32'h2, "halfword write");
    expect_error(1'b1, 1'b0, REG_MAX1, 3'b001, '0, "halfword read");
    expect_error(1'b1, 1'b1, REG_VOQ_DATA, 3'b011, 32'h2, "doubleword write");
    expect_error(1'b1, 1'b1, REG_VOQ_CMD, 3'b000, 32'h0, "byte write to VOQ_CMD");

    // IDLE, BUSY, unselected and hready-low address phases do nothing
    id[0] = ahb.issue(1'b1, 2'b00, 1'b1, REG_CTRL, 3'b010, 32'h1);
    id[1] = ahb.issue(1'b1, 2'b01, 1'b1, REG_MAX0, 3'b010, 32'h11);
    id[2] = ahb.issue(1'b0, 2'b10, 1'b1, REG_MAX1, 3'b010, 32'h22);
    id[3] = ahb.issue(1'b1, 2'b00, 1'b0, REG_MAX1, 3'b111, 32'h0);
    for (int index = 0; index < 4; index++) begin
      ahb.collect(id[index], data, error);
      check(!error, "IDLE, BUSY or unselected transfer got ERROR");
    end
    ahb.ghost(1'b1, REG_CTRL, 32'h1, 3);
    ahb.ghost(1'b1, REG_VOQ_CMD, 32'h1, 1);
    reg_expect(REG_CTRL, 32'h0, "CTRL after IDLE and ignored transfers");
    reg_expect(REG_MAX0, 32'h40, "MAX0 after errors and ignored transfers");
    reg_expect(REG_MAX1, 32'h40, "MAX1 after errors and ignored transfers");
    reg_expect(REG_VOQ_SEL, 32'h0, "VOQ_SEL after errors");
    reg_expect(REG_VOQ_DATA, 32'h1234_5678, "VOQ_DATA after errors");
    reg_expect(REG_VOQ_STATUS, 32'h0, "VOQ_STATUS after ignored VOQ_CMD transfers");
    reg_expect(REG_LINK_MASK, 32'h0, "LINK_MASK after errors");
    reg_expect(REG_LINK_DRAINED, 32'h0, "LINK_DRAINED after errors");
    voq_check(0);

    // a write then a read of one register, back to back
    id[0] = ahb.issue(1'b1, 2'b10, 1'b1, REG_MAX0, 3'b010, 32'h123);
    id[1] = ahb.issue(1'b1, 2'b10, 1'b0, REG_MAX0, 3'b010, '0);
    id[2] = ahb.issue(1'b1, 2'b10, 1'b1, REG_VOQ_DATA, 3'b010, 32'hCAFE_F00D);
    id[3] = ahb.issue(1'b1, 2'b10, 1'b0, REG_VOQ_DATA, 3'b010, '0);
    ahb.collect(id[0], data, error);
    ahb.collect(id[1], data, error);
    check(data == 32'h123 && !error, $sformatf("read right after a write of MAX0 returns 0x%08h", data));
    ahb.collect(id[2], data, error);
    ahb.collect(id[3], data, error);
    check(data == 32'hCAFE_F00D && !error, $sformatf("read right after a write of VOQ_DATA returns 0x%08h", data));
    max_words[0] = 'h123;
    reg_write(REG_MAX0, 32'h40);

    // BUSY on the first poll, then each indirect operation
    reg_write(REG_VOQ_SEL, 32'd8191);
    reg_write(REG_VOQ_DATA, 32'h8765_4321);
    mark_used(8191);
    voq_written(8191, 32'h8765_4321);
    id[0] = ahb.issue(1'b1, 2'b10, 1'b1, REG_VOQ_CMD, 3'b010, 32'(OP_WRITE));
    id[1] = ahb.issue(1'b1, 2'b00, 1'b0, REG_VOQ_STATUS, 3'b010, '0);
    id[2] = ahb.issue(1'b1, 2'b10, 1'b0, REG_VOQ_STATUS, 3'b010, '0);
    id[3] = ahb.issue(1'b1, 2'b10, 1'b0, REG_VOQ_CMD, 3'b010, '0);
    ahb.collect(id[2], data, error);
    check(data[0] == 1'b1, "VOQ_STATUS.BUSY not set two cycles after the VOQ_CMD write");
    ahb.collect(id[3], data, error);
    check(data == 32'h0 && !error, "VOQ_CMD does not read as 0");
    wait_not_busy(1000, polls);
    voq_finish(8191, OP_WRITE, 32'h8765_4321);
    reg_expect(REG_VOQ_DATA, 32'h8765_4321, "VOQ_DATA after a write command");
    voq_check(8191);
    voq_enable(8191);
    voq_check(8191);
    voq_disable(8191);
    voq_check(8191);
    voq_check(4321);
    voq_access(4321, OP_WRITE, 32'hFFFF_FFFF, data);
    voq_access(4321, OP_DISABLE, '0, data);
    voq_check(4321);
    voq_access(4321, OP_WRITE, 32'h0, data);
    voq_check(4321);

    // VOQ_CMD while a disable is held by stalled links
    links_all(LINK_STALL, 0);
    send_report(0, 1, 4000);
    send_grant(0, 1, 20);
    send_report(1, 17, 30);
    send_grant(2, 9, 30);
    wait_inputs(400);
    voq_enable(1);
    reg_write(REG_CTRL, 32'h1);
    repeat (60)
      @(posedge fabric_clk);
    reg_write(REG_VOQ_DATA, 32'h0BAD_CAFE);
    voq_start(1, OP_DISABLE, '0);
    reg_expect(REG_VOQ_STATUS, 32'h1, "VOQ_STATUS with the disable held");
    expect_error(1'b1, 1'b1, REG_VOQ_CMD, 3'b010, 32'(OP_READ), "VOQ_CMD write while BUSY");
    expect_error(1'b1, 1'b1, REG_VOQ_CMD, 3'b010, 32'(OP_ENABLE), "VOQ_CMD write while BUSY");
    reg_expect(REG_VOQ_CMD, 32'h0, "VOQ_CMD read while BUSY");
    reg_expect(REG_VOQ_STATUS, 32'h1, "VOQ_STATUS after refused commands");
    links_all(LINK_READY, 100);
    wait_not_busy(4000, polls);
    voq_finish(1, OP_DISABLE, '0);
    reg_expect(REG_VOQ_DATA, 32'h0BAD_CAFE, "VOQ_DATA after refused read command");
    wait_quiet(4000);
    voq_check(1);
    voq_check(17);
    voq_check(9);

    // counters
    send_report(2, 17, 1);
    send_report(3, 4095, 16383);
    send_grant(3, 17, 255);
    voq_enable(17);
    wait_inputs(400);
    wait_quiet(4000);
    check_counters();
    expect_error(1'b1, 1'b1, REG_ENQ_COUNT, 3'b010, 32'h0, "write to ENQ_COUNT");
    check_counters();
    check_used();
  endtask

  task automatic test_mbist();
    logic [STATUS_W-1:0] status;
    logic previous;
    real started;
    int fail_bits;
    logic [31:0] data;

    // traffic that the run stops, kept away from the macros when a fault is planted
    if (!fault_planted) begin
      list_slices(8'b0011_1100, 0);
      reg_write(REG_MAX0, 32'd64);
      reg_write(REG_MAX1, 32'd32);
      links_all(LINK_READY, 100);
      feed_start(40, 600);
      enable_list();
      reg_write(REG_CTRL, 32'h1);
      repeat (200)
        @(posedge fabric_clk);
      feed_stop();
    end
    else begin
      for (int port = 0; port < ENQ_PORTS; port++)
        send_report(port, global_voq(port, 2), 64);
    end

    // first run
    mbist_start(1'b1, previous);
    started = $realtime;
    check(previous == 1'b0, "MBIST_CTRL captured START 1 before the first run");
    mbist_status(status);
    check(status[0] && !status[1], $sformatf("first poll of the first run shows BUSY %0b DONE %0b", status[0], status[1]));
    quiet_expected = 1'b1;

    // the 2,944 operations and the 32 cycles before bist_fail is sampled, plus 40 for the synchronizers
    if (started + 3016.0 * period_ns > $realtime)
      #(started + 3016.0 * period_ns - $realtime);
    mbist_status(status);
    check(status[1], "DONE not shown 3,016 cycles after the first run started");
    for (int port = 0; port < ENQ_PORTS; port++)
      send_report(port, global_voq(port, 3), 64);
    for (int port = 0; port < CRD_PORTS; port++)
      send_grant(port, global_voq(port, 3), 1);
    if (started + 4000.0 * period_ns + 150.0 > $realtime)
      #(started + 4000.0 * period_ns + 150.0 - $realtime);
    mbist_status(status);
    fail_bits = $countones(status[STATUS_W-1:3]);
    $display("MBIST status after %0.0f cycles: BUSY %0b DONE %0b ABORTED %0b FAIL 0x%0h", ($realtime - started) / period_ns,
             status[0], status[1], status[2], status[STATUS_W-1:3]);
    check(!status[0] && status[1] && !status[2], "MBIST run not done within 4,000 cycles");
    if (fault_planted) begin
      check(fail_bits == 1, $sformatf("planted fault in macro %0d flags %0d FAIL bits", fault_index, fail_bits));
      for (int bit_index = 0; bit_index < BIST_FAIL_W; bit_index++)
        if (status[3 + bit_index])
          $display("FAIL bit %0d: slice %0d macro %0d", bit_index, bit_index / SLICE_MACROS, bit_index % SLICE_MACROS);
    end
    else begin
      check(fail_bits == 0, "MBIST flags FAIL on fault-free macros");
    end

    // a second run, whose first poll must not show the old DONE
    repeat (300)
      @(posedge fabric_clk);
    mbist_start(1'b0, previous);
    check(previous == 1'b1, "MBIST_CTRL does not capture START 1");
    mbist_start(1'b1, previous);
    started = $realtime;
    fork
      mbist_status(status);
      begin
        // after the poll has captured and shifted out BUSY and DONE
        #400.0;
        if (!fault_planted) begin
          quiet_expected = 1'b0;
          fabric_reset(20);
        end
        else begin
          #200.0;
          tap.pulse_trst(33.0);
        end
      end
    join
    check(status[0] && !status[1], $sformatf("first poll of the second run shows BUSY %0b DONE %0b", status[0], status[1]));
    if (fault_planted) begin
      tap.reset_tms();
      tap_instruction = IR_IDCODE;
    end

    if (!fault_planted) begin
      wait_ready(400);
      ready_expected = 1'b1;
      mbist_status(status);
      check(!status[0] && !status[1] && status[2],
            $sformatf("after a fabric reset in mid-run: BUSY %0b DONE %0b ABORTED %0b", status[0], status[1], status[2]));
      #(5000.0 * period_ns);
      mbist_status(status);
      check(!status[0] && !status[1] && status[2],
            $sformatf("START held high restarted the run: BUSY %0b DONE %0b ABORTED %0b", status[0], status[1], status[2]));
      mbist_start(1'b1, previous);
      check(previous == 1'b1, "START lost across the fabric reset");
      repeat (200)
        @(posedge fabric_clk);
      ready_expected = 1'b0;
      check_used();
      list_slices(8'b1000_0001, 0);
      reg_write(REG_MAX0, 32'd64);
      links_all(LINK_READY, 100);
      feed_start(40, 600);
      enable_list();
      reg_write(REG_CTRL, 32'h1);
      repeat (300)
        @(posedge fabric_clk);
      feed_stop();
      wait_quiet(20000);
      check_used();
      check_counters();
    end
    else begin
      // trst_n stops the run without DONE, and the fabric stays quiet until its own reset
      tap_instruction = IR_IDCODE;
      #(5000.0 * period_ns);
      mbist_start(1'b0, previous);
      check(previous == 1'b0, "trst_n did not clear START");
      mbist_status(status);
      check(!status[1], "run stopped by trst_n shows DONE");

      // a run stopped by an Update-DR of START 0, then one stopped by Test-Logic-Reset through tms
      mbist_start(1'b1, previous);
      #(500.0 * period_ns);
      mbist_start(1'b0, previous);
      check(previous == 1'b1, "MBIST_CTRL does not capture START 1 in a run");
      mbist_status(status);
      check(!status[0] && !status[1], $sformatf("run stopped by START 0 shows BUSY %0b DONE %0b", status[0], status[1]));
      mbist_start(1'b1, previous);
      #(500.0 * period_ns);
      tap.reset_tms();
      tap_instruction = IR_IDCODE;
      mbist_status(status);
      check(!status[0] && !status[1],
            $sformatf("run stopped by Test-Logic-Reset shows BUSY %0b DONE %0b", status[0], status[1]));
      mbist_start(1'b0, previous);
      check(previous == 1'b0, "Test-Logic-Reset did not clear START");
      mbist_stop_sweep();
      quiet_expected = 1'b0;
      fabric_reset(10);
      wait_ready(400);
      wait_inputs(400);
      repeat (20)
        @(posedge fabric_clk);
      check_used();
      check_counters();
    end
  endtask

  // Runs stopped by START 0 at tck edges around the end of a run, found from a whole run polled for
  // BUSY. A stop in the edge where the run ends leaves DONE and FAIL at 0, and one an edge later finds it done.
  task automatic mbist_stop_sweep();
    logic [TAP_BITS-1:0] data_out;
    logic [STATUS_W-1:0] status;
    logic [3:0] captured;
    logic previous;
    int start_edge;
    int stop_edge;
    int high_edge;
    int low_edge;
    int last_stopped;
    int first_done;

    // a whole run, polled
    if (tap_instruction != IR_MBIST_CTRL)
      tap_ir(IR_MBIST_CTRL);
    tap.scan_dr(1, TAP_BITS'(1), data_out);
    start_edge = tap.edges + 1;
    tap.scan_ir(IR_MBIST_STATUS, captured);
    check(captured == 4'b0001, $sformatf("IR capture 0b%04b, expected 0b0001", captured));
    tap_instruction = IR_MBIST_STATUS;
    tap.poll_low(400, high_edge, low_edge);
    check(high_edge > 0 && low_edge > 0, "BUSY not seen to fall in a polled MBIST run");
    mbist_status(status);
    check(!status[0] && status[1] && status[STATUS_W-1:3] != '0,
          $sformatf("polled run with a planted fault ends with BUSY %0b DONE %0b FAIL 0x%0h", status[0], status[1],
                    status[STATUS_W-1:3]));
    mbist_start(1'b0, previous);

    last_stopped = -1;
    first_done = -1;
    high_edge -= start_edge;
    low_edge -= start_edge;
    for (int offset = high_edge; offset <= low_edge + 2 && first_done < 0; offset++) begin
      if (tap_instruction != IR_MBIST_CTRL)
        tap_ir(IR_MBIST_CTRL);
      tap.scan_dr(1, TAP_BITS'(1), data_out);
      start_edge = tap.edges + 1;
      tap.idle(offset - 6);
      tap.scan_dr(1, '0, data_out);
      stop_edge = tap.edges + 1;
      check(stop_edge - start_edge == offset, "bench: the stop missed its tck edge");
      mbist_status(status);
      $display("MBIST run stopped %0d tck edges after its start: BUSY %0b DONE %0b FAIL 0x%0h", offset, status[0],
               status[1], status[STATUS_W-1:3]);
      check(!status[0], "BUSY still set after START 0");
      if (status[1]) begin
        first_done = offset;
      end
      else begin
        last_stopped = offset;
        check(status[STATUS_W-1:3] == '0, $sformatf("run stopped %0d tck edges after its start shows FAIL 0x%0h without DONE",
                                                    offset, status[STATUS_W-1:3]));
      end
    end
    check(last_stopped >= 0 && first_done == last_stopped + 1, "bench: the stops did not straddle the end of the run");
  endtask

  // links out of service

  // six VOQs of each given slice, fed, enabled and picked for some cycles
  task automatic mask_traffic(input logic [SLICES-1:0] slices, input int max0, input int max1, input int warm);
    list_length = 6;
    list_slices(slices, 0);
    list_length = 16;
    reg_write(REG_MAX0, 32'(max0));
    reg_write(REG_MAX1, 32'(max1));
    feed_start(40, 600);
    enable_list();
    reg_write(REG_CTRL, 32'h1);
    repeat (warm)
      @(posedge fabric_clk);
  endtask

  task automatic expect_carried(input int counted [LINKS], input logic [LINKS-1:0] links, input string when);
    for (int link = 0; link < LINKS; link++)
      if (links[link])
        check(link_count[link] > counted[link], $sformatf("cmd%0d took no command %s", link, when));
  endtask

  task automatic test_link_mask();
    int counted [LINKS];
    int waited;
    int id [2];
    logic [LINKS-1:0] value;
    logic [31:0] data;
    logic error;

    links_all(LINK_RANDOM, 75);
    mask_traffic('1, 24, 40, 200);

    // link 3 taken out of service and returned
    reg_write(REG_LINK_MASK, 32'h08);
    wait_drained(8'h08, 200, waited);
    $display("link 3 drained %0d cycles after its mask, %0d commands left after the write", waited,
             link_count[3] - mask_taken[3]);
    counted = link_count;
    repeat (300)
      @(posedge fabric_clk);
    expect_carried(counted, 8'hF7, "in 300 cycles with link 3 masked");
    reg_write(REG_LINK_MASK, 32'h00);
    counted = link_count;
    repeat (100)
      @(posedge fabric_clk);
    expect_carried(counted, 8'h08, "in 100 cycles after its mask was cleared");

    // link 0 returned before it has drained, link 7 kept out
    reg_write(REG_LINK_MASK, 32'h81);
    reg_write(REG_LINK_MASK, 32'h80);
    reg_expect(REG_LINK_MASK, 32'h80, "LINK_MASK");
    wait_drained(8'h80, 200, waited);
    counted = link_count;
    repeat (200)
      @(posedge fabric_clk);
    expect_carried(counted, 8'h7F, "in 200 cycles with link 7 masked");

    // masks changed in consecutive cycles, each held for a random time
    for (int round = 0; round < 24; round++) begin
      value = LINKS'(random_next());
      if (round % 6 == 5)
        value = '1;
      id[0] = ahb.issue(1'b1, 2'b10, 1'b1, REG_LINK_MASK, 3'b010, {24'hA5A5A5, value});
      id[1] = ahb.issue(1'b1, 2'b10, 1'b0, REG_LINK_MASK, 3'b010, '0);
      ahb.collect(id[0], data, error);
      check(!error, "LINK_MASK write got ERROR");
      mask_written(value, ahb.result_cycle[id[0]]);
      ahb.collect(id[1], data, error);
      check(!error && data == 32'(value), $sformatf("LINK_MASK reads 0x%08h after a write of 0x%02h", data, value));
      if (round % 3 == 0)
        wait_drained(value, 200, waited);
      repeat (random_range(0, 30))
        @(posedge fabric_clk);
    end
    reg_write(REG_LINK_MASK, 32'h00);
    counted = link_count;
    repeat (200)
      @(posedge fabric_clk);
    expect_carried(counted, '1, "in 200 cycles after every mask was cleared");
    feed_stop();
    links_all(LINK_READY, 100);
    wait_quiet(20000);
    check_used();
    check_counters();
  endtask

  // One burst of one VOQ, granted around the data phase of a LINK_MASK write that masks the first link in
  // service, with LINK_DRAINED polled from that data phase on. A burst granted in that cycle or earlier
  // leaves on the masked link, and one granted later on the next link in service.
  localparam int POLLS = 28;

  task automatic drained_trial(input int voq, input int target, input logic [LINKS-1:0] base_mask, input int delay,
                               output int offset, output int used_link);
    int id [POLLS + 1];
    int counted [LINKS];
    int write_cycle;
    int set_cycle;
    int sampled;
    int waited;
    logic [LINKS-1:0] value;
    logic [31:0] data;
    logic error;

    value = base_mask | LINKS'(1 << target);
    counted = link_count;
    first_seen[voq] = -1;
    send_report(0, voq, 128);
    send_grant(0, voq, 1);
    wait_inputs(400);
    exact[voq] = 1'b1;
    while (cycle < crd_accept_cycle[0] + delay)
      @(posedge fabric_clk);
    id[0] = ahb.issue(1'b1, 2'b10, 1'b1, REG_LINK_MASK, 3'b010, 32'(value));
    for (int poll = 1; poll <= POLLS; poll++)
      id[poll] = ahb.issue(1'b1, 2'b10, 1'b0, REG_LINK_DRAINED, 3'b010, '0);
    ahb.collect(id[0], data, error);
    check(!error, "LINK_MASK write got ERROR");
    write_cycle = ahb.result_cycle[id[0]];
    mask_written(value, write_cycle);
    set_cycle = -1;
    for (int poll = 1; poll <= POLLS; poll++) begin
      ahb.collect(id[poll], data, error);
      check(!error, "LINK_DRAINED read got ERROR");
      sampled = ahb.result_cycle[id[poll]] - 1;
      if (poll == 1) begin
        check(sampled == write_cycle, "bench: the first poll is not in the data phase of the write");
        check(!data[target], $sformatf("LINK_DRAINED[%0d] reads 1 in the data phase of the write that masks it", target));
      end
      drained_sampled(data, sampled);
      if (data[target] && set_cycle < 0)
        set_cycle = sampled;
    end

    waited = 0;
    while ((first_seen[voq] < 0 || outstanding[slice_of(voq)] != 0) && waited < 200) begin
      @(posedge fabric_clk);
      waited++;
    end
    used_link = -1;
    for (int link = 0; link < LINKS; link++)
      if (link_count[link] != counted[link])
        used_link = link;
    offset = first_seen[voq] - write_cycle;
    if (used_link < 0) begin
      fail($sformatf("VOQ %0d: no command 200 cycles after the polls", voq));
    end
    else if (used_link == target) begin
      // taken in the write's cycle or earlier, so accepted at the pin in the cycle it showed
      check(set_cycle >= 0, $sformatf("LINK_DRAINED[%0d] still 0 %0d cycles after the mask and %0d after its last command",
                                      target, POLLS, write_cycle + POLLS - first_seen[voq]));
      check(set_cycle <= (first_seen[voq] + LINK_DEPTH > write_cycle + 1 ? first_seen[voq] + LINK_DEPTH : write_cycle + 1),
            $sformatf("LINK_DRAINED[%0d] set %0d cycles after its last command was accepted", target,
                      set_cycle - first_seen[voq]));
    end
    else begin
      check(used_link == target + 1, $sformatf("burst granted after the mask of link %0d left on link %0d, not %0d",
                                               target, used_link, target + 1));
      check(set_cycle == write_cycle + 1, $sformatf("empty link %0d reads drained %0d cycles after the write, 1 expected",
                                                    target, set_cycle - write_cycle));
    end
    reg_write(REG_LINK_MASK, 32'(base_mask));
  endtask

  task automatic test_drained_poll();
    int id [3];
    int voq;
    int offset;
    int used_link;
    int waited;
    int target;
    int last_target;
    int first_next;
    logic [LINKS-1:0] base_mask;
    logic [31:0] data;
    logic error;

    // LINK_MASK read in the write's data phase returns the new value, LINK_DRAINED the next cycle the new mask
    id[0] = ahb.issue(1'b1, 2'b10, 1'b1, REG_LINK_MASK, 3'b010, 32'h81);
    id[1] = ahb.issue(1'b1, 2'b10, 1'b0, REG_LINK_MASK, 3'b010, '0);
    id[2] = ahb.issue(1'b1, 2'b10, 1'b0, REG_LINK_DRAINED, 3'b010, '0);
    ahb.collect(id[0], data, error);
    mask_written(8'h81, ahb.result_cycle[id[0]]);
    ahb.collect(id[1], data, error);
    check(!error && data == 32'h81, $sformatf("LINK_MASK read in the data phase of its write returns 0x%08h", data));
    ahb.collect(id[2], data, error);
    drained_sampled(data, ahb.result_cycle[id[2]] - 1);
    check(!error && data == 32'h81, $sformatf("LINK_DRAINED reads 0x%08h on idle links the cycle after the mask", data));
    reg_write(REG_LINK_MASK, 32'h0);

    voq = global_voq(2, 40);
    reg_write(REG_MAX0, 32'd16);
    reg_write(REG_MAX1, 32'd0);
    links_all(LINK_READY, 100);
    voq_enable(voq);
    reg_write(REG_CTRL, 32'h1);

    // link 0 alone, then link 5 behind masked links 0 to 4
    for (int pass = 0; pass < 2; pass++) begin
      target = pass == 0 ? 0 : 5;
      base_mask = pass == 0 ? 8'h00 : 8'h1F;
      reg_write(REG_LINK_MASK, 32'(base_mask));
      if (base_mask != '0)
        wait_drained(base_mask, 20, waited);
      last_target = -100;
      first_next = 100;
      for (int delay = 0; delay < 24; delay++) begin
        drained_trial(voq, target, base_mask, delay, offset, used_link);
        if (used_link == target && offset > last_target)
          last_target = offset;
        if (used_link == target + 1 && offset < first_next)
          first_next = offset;
      end
      $display("link %0d: bursts granted up to the write's data phase showed at most %0d cycles after it, later ones from %0d",
               target, last_target, first_next);
      check(last_target >= 0 && first_next == last_target + 1,
            $sformatf("bench: link %0d sweep did not straddle the grant in the write's data phase", target));
    end
    reg_write(REG_LINK_MASK, 32'h0);
    wait_quiet(2000);
    check_used();
    check_counters();
  endtask

  task automatic test_masked_not_ready();
    int counted [LINKS];
    int started;
    int waited;
    int left;
    logic [31:0] data;

    links_all(LINK_READY, 100);
    mask_traffic('1, 16, 12, 200);

    // link 6 stops accepting with commands in its buffer, then is masked
    link_mode[6] = LINK_STALL;
    repeat (20)
      @(posedge fabric_clk);
    check(shown[6], "bench: no command waits at cmd6 with its ready low");
    reg_write(REG_LINK_MASK, 32'h40);
    counted = link_count;
    started = cycle;
    while (cycle - started < 300) begin
      drained_read(data);
      if (data[6]) begin
        fail("LINK_DRAINED[6] reads 1 while cmd6 holds a command with its ready low");
        break;
      end
    end
    check(shown[6], "cmd6 has no command after 300 cycles masked with its ready low");
    expect_carried(counted, 8'hBF, "in 300 cycles with link 6 masked and not ready");
    $display("links other than 6 carried %0d commands in %0d cycles", cmd_count - counted.sum(), cycle - started);

    // ready rises: the held commands leave, then the bit sets
    link_mode[6] = LINK_READY;
    started = cycle;
    wait_drained(8'h40, 100, waited);
    left = link_count[6] - mask_taken[6];
    $display("cmd6: %0d held commands left after ready rose, LINK_DRAINED[6] read 1 %0d cycles later", left, waited);
    check(left >= 1, "no held command left cmd6 after its ready rose");
    repeat (100)
      @(posedge fabric_clk);
    reg_write(REG_LINK_MASK, 32'h0);
    counted = link_count;
    repeat (100)
      @(posedge fabric_clk);
    expect_carried(counted, 8'h40, "in 100 cycles after its mask was cleared");
    feed_stop();
    wait_quiet(20000);
    check_used();
    check_counters();
  endtask

  // polls BUSY for the given cycles and fails if it clears
  task automatic busy_held(input int cycles, input string name);
    logic [31:0] data;
    int started;
    started = cycle;
    while (cycle - started < cycles) begin
      reg_read(REG_VOQ_STATUS, data);
      if (!data[0]) begin
        fail($sformatf("VOQ_STATUS.BUSY cleared %0d cycles into a %s with every link masked", cycle - started, name));
        break;
      end
    end
  endtask

  task automatic test_masked_disable();
    int target;
    int written;
    int idle_voq;
    int waited;
    int polls;
    int started;
    logic [31:0] wdata;

    links_all(LINK_READY, 100);
    mask_traffic(8'b0011_0011, 8, 8, 150);
    reg_write(REG_LINK_MASK, 32'hFF);
    wait_drained(8'hFF, 200, waited);
    repeat (100)
      @(posedge fabric_clk);

    // a read completes with every link masked
    idle_voq = global_voq(1, 700);
    started = cycle;
    voq_check(idle_voq);
    $display("read of VOQ %0d took %0d cycles with every link masked", idle_voq, cycle - started);
    check(cycle - started < 60, "read of an idle VOQ waits with every link masked");

    // a disable waits for the bursts that its slice holds, until link 3 is back
    target = global_voq(1, 1);
    voq_start(target, OP_DISABLE, '0);
    busy_held(300, "disable");
    reg_write(REG_LINK_MASK, 32'hF7);
    started = cycle;
    wait_not_busy(4000, polls);
    voq_finish(target, OP_DISABLE, '0);
    $display("disable of VOQ %0d completed %0d cycles after link 3 was unmasked", target, cycle - started);
    repeat (100)
      @(posedge fabric_clk);

    // a write waits the same way, until link 7 is back
    reg_write(REG_LINK_MASK, 32'hFF);
    wait_drained(8'hFF, 200, waited);
    repeat (60)
      @(posedge fabric_clk);
    written = global_voq(4, 900);
    wdata = entry_word(3, 40, 0, 1'b0);
    voq_start(written, OP_WRITE, wdata);
    busy_held(150, "write");
    reg_write(REG_LINK_MASK, 32'h7F);
    started = cycle;
    wait_not_busy(4000, polls);
    voq_finish(written, OP_WRITE, wdata);
    $display("write of VOQ %0d completed %0d cycles after link 7 was unmasked", written, cycle - started);

    reg_write(REG_LINK_MASK, 32'h0);
    repeat (100)
      @(posedge fabric_clk);
    feed_stop();
    wait_quiet(20000);
    check_used();
    check_counters();
  endtask

  task automatic test_all_masked();
    int counted [LINKS];
    int waited;
    int commands;

    links_all(LINK_RANDOM, 70);
    mask_traffic('1, 32, 20, 200);
    reg_write(REG_LINK_MASK, 32'hFF);
    wait_drained(8'hFF, 300, waited);
    $display("every link drained %0d cycles after the mask", waited);

    // nothing leaves while the sources fill and the contexts hold their bursts
    commands = cmd_count;
    repeat (500)
      @(posedge fabric_clk);
    check(cmd_count == commands, $sformatf("%0d commands left with every link masked and drained", cmd_count - commands));
    reg_expect(REG_CMD_COUNT, 32'(cmd_count), "CMD_COUNT with every link masked");

    // back in service in two halves
    reg_write(REG_LINK_MASK, 32'h0F);
    counted = link_count;
    repeat (100)
      @(posedge fabric_clk);
    expect_carried(counted, 8'hF0, "in 100 cycles with links 0 to 3 masked");
    reg_write(REG_LINK_MASK, 32'hF0);
    counted = link_count;
    repeat (100)
      @(posedge fabric_clk);
    expect_carried(counted, 8'h0F, "in 100 cycles with links 4 to 7 masked");
    reg_write(REG_LINK_MASK, 32'h00);
    repeat (200)
      @(posedge fabric_clk);
    feed_stop();
    links_all(LINK_READY, 100);
    wait_quiet(20000);
    check_used();
    check_counters();
  endtask

  // A fabric reset with commands held in every link and source buffer, two of those links masked, and the
  // credit and enqueue buffers of slice 1 full of updates to state macro 0. Buffer entries have no reset,
  // so each first load after the reset must replace what the entry held. The updates after the reset go to
  // other VOQs of that macro, with VOQ numbers and amounts whose bits are clear wherever the earlier ones
  // had a bit set, and the bursts after it are checked whole.
  task automatic test_masked_reset();
    int id [4];
    int waited;
    int voqs[$];
    logic [31:0] data;
    logic error;

    links_all(LINK_RANDOM, 80);
    input_gap_percent = 20;
    mask_traffic('1, 64, 24, 300);

    links_all(LINK_STALL, 0);
    feed_stop();
    repeat (40)
      @(posedge fabric_clk);
    reg_write(REG_LINK_MASK, 32'h24);
    input_gap_percent = 0;
    for (int round = 0; round < 8; round++)
      for (int port = 0; port < CRD_PORTS; port++) begin
        send_grant(port, global_voq(1, 4 * (85 + 32 * port)), 85);
        send_report(port, global_voq(1, 4 * (85 + 32 * port) + 4), 16 * 85);
      end
    repeat (12)
      @(posedge fabric_clk);
    reg_expect(REG_LINK_MASK, 32'h24, "LINK_MASK before the reset");
    check(!inputs_idle(), "bench: slice 1 took every update before the reset");

    // reset between edges, with accesses and updates waiting for the first ready cycles
    @(posedge fabric_clk);
    #(period_ns * 0.37);
    fabric_rst_n = 1'b0;
    for (int port = 0; port < ENQ_PORTS; port++) begin
      enq_queue[port].delete();
      enq_valid_next[port] = 1'b0;
    end
    for (int port = 0; port < CRD_PORTS; port++) begin
      crd_queue[port].delete();
      crd_valid_next[port] = 1'b0;
    end
    for (int voq = 0; voq < VOQS; voq++) begin
      queued_cells[voq] = 0;
      queued_words[voq] = 0;
    end
    for (int round = 0; round < 2; round++)
      for (int port = 0; port < CRD_PORTS; port++) begin
        send_grant(port, global_voq(1, 40 + 128 * (port + 4 * round)), 42 - 2 * round);
        send_report(port, global_voq(1, 40 + 128 * (port + 4 * round)), 16 * (42 - 2 * round));
      end
    links_all(LINK_RANDOM, 60);
    id[0] = ahb.issue(1'b1, 2'b10, 1'b0, REG_LINK_MASK, 3'b010, '0);
    id[1] = ahb.issue(1'b1, 2'b10, 1'b0, REG_LINK_DRAINED, 3'b010, '0);
    id[2] = ahb.issue(1'b1, 2'b10, 1'b1, REG_LINK_MASK, 3'b010, 32'h81);
    id[3] = ahb.issue(1'b1, 2'b10, 1'b0, REG_LINK_MASK, 3'b010, '0);
    repeat (30)
      @(posedge fabric_clk);
    #(period_ns * 0.61);
    fabric_rst_n = 1'b1;
    ahb.collect(id[0], data, error);
    check(!error && data == 32'h0, $sformatf("LINK_MASK read in the first cycle after the reset returns 0x%08h", data));
    ahb.collect(id[1], data, error);
    drained_sampled(data, ahb.result_cycle[id[1]] - 1);
    check(!error && data == 32'h0, $sformatf("LINK_DRAINED after the reset reads 0x%08h", data));
    ahb.collect(id[2], data, error);
    check(!error, "LINK_MASK write after the reset got ERROR");
    mask_written(8'h81, ahb.result_cycle[id[2]]);
    ahb.collect(id[3], data, error);
    check(!error && data == 32'h81, $sformatf("LINK_MASK reads 0x%08h after a write of 0x81", data));
    wait_ready(400);
    wait_drained(8'h81, 20, waited);
    wait_inputs(400);
    repeat (40)
      @(posedge fabric_clk);
    check_used();
    check_counters();

    // exact bursts through buffers that held commands at the reset, links 0 and 7 joining later
    reg_write(REG_MAX0, 32'd7);
    reg_write(REG_MAX1, 32'd13);
    for (int slice = 0; slice < SLICES; slice++)
      for (int index = 0; index < 4; index++) begin
        voqs.push_back(global_voq(slice, 300 + 37 * index));
        send_grant(index, voqs[$], 20);
        send_report(index, voqs[$], 16 * 150 + index);
      end
    wait_inputs(400);
    repeat (40)
      @(posedge fabric_clk);
    foreach (voqs[index]) begin
      exact[voqs[index]] = 1'b1;
      voq_enable(voqs[index]);
    end
    links_all(LINK_RANDOM, 15);
    reg_write(REG_CTRL, 32'h1);
    repeat (100)
      @(posedge fabric_clk);
    reg_write(REG_LINK_MASK, 32'h0);
    links_all(LINK_RANDOM, 25);
    repeat (200)
      @(posedge fabric_clk);
    links_all(LINK_READY, 100);
    wait_quiet(20000);
    check_used();
    check_counters();
  endtask

  task automatic test_drained_write();
    int id [3];
    int counted [LINKS];
    int waited;
    logic [31:0] data;
    logic error;

    // refused writes set no bit and clear none
    expect_error(1'b1, 1'b1, REG_LINK_DRAINED, 3'b010, 32'hFF, "write of 0xFF to LINK_DRAINED");
    reg_expect(REG_LINK_DRAINED, 32'h0, "LINK_DRAINED after a refused write");
    reg_expect(REG_LINK_MASK, 32'h0, "LINK_MASK after a refused write to LINK_DRAINED");
    reg_write(REG_LINK_MASK, 32'h5A);
    wait_drained(8'h5A, 20, waited);
    expect_error(1'b1, 1'b1, REG_LINK_DRAINED, 3'b010, 32'h0, "write of 0 to LINK_DRAINED");
    expect_error(1'b1, 1'b1, REG_LINK_DRAINED, 3'b010, 32'hA5, "write of 0xA5 to LINK_DRAINED");
    drained_read(data);
    check(data == 32'h5A, $sformatf("LINK_DRAINED reads 0x%08h after refused writes, 0x5A expected", data));
    reg_expect(REG_LINK_MASK, 32'h5A, "LINK_MASK after refused writes to LINK_DRAINED");

    // a refused write followed at once by reads of both registers
    id[0] = ahb.issue(1'b1, 2'b10, 1'b1, REG_LINK_DRAINED, 3'b010, 32'hFF);
    id[1] = ahb.issue(1'b1, 2'b10, 1'b0, REG_LINK_MASK, 3'b010, '0);
    id[2] = ahb.issue(1'b1, 2'b10, 1'b0, REG_LINK_DRAINED, 3'b010, '0);
    ahb.collect(id[0], data, error);
    check(error, "write to LINK_DRAINED: OKAY where ERROR is due");
    ahb.collect(id[1], data, error);
    check(!error && data == 32'h5A, $sformatf("LINK_MASK reads 0x%08h right after a refused write", data));
    ahb.collect(id[2], data, error);
    drained_sampled(data, ahb.result_cycle[id[2]] - 1);
    check(!error && data == 32'h5A, $sformatf("LINK_DRAINED reads 0x%08h right after a refused write", data));

    // traffic follows LINK_MASK alone
    links_all(LINK_READY, 100);
    counted = link_count;
    mask_traffic(8'b1010_0101, 16, 16, 200);
    expect_error(1'b1, 1'b1, REG_LINK_DRAINED, 3'b010, 32'h0, "write of 0 to LINK_DRAINED in traffic");
    repeat (100)
      @(posedge fabric_clk);
    expect_carried(counted, 8'hA5, "in traffic with LINK_MASK 0x5A");
    reg_write(REG_LINK_MASK, 32'h0);
    expect_error(1'b1, 1'b1, REG_LINK_DRAINED, 3'b010, 32'hFF, "write of 0xFF to LINK_DRAINED in traffic");
    counted = link_count;
    repeat (100)
      @(posedge fabric_clk);
    expect_carried(counted, '1, "in 100 cycles after LINK_MASK was cleared");
    feed_stop();
    wait_quiet(20000);
    check_used();
    check_counters();
  endtask

  task automatic test_workload_masked();
    real rate;
    int waited;
    int expected;
    int counted;
    list_slices('1, 0);
    reg_write(REG_LINK_MASK, 32'h10);
    wait_drained(8'h10, 20, waited);
    expected = int'(commands_per_cycle(8'h10, 8'hFF, SLICES * CONTEXTS));
    counted = link_count[4];
    sustained(64, 40, 300, 2000, rate, 1'b1, real'(expected));
    $display("FIGURE commands_per_cycle_masked %0.2f", rate);
    check(rate >= 7.0 && rate >= real'(expected),
          $sformatf("one link masked and seven ready carry %0.3f commands per cycle, below %0d", rate, expected));
    check(link_count[4] == counted, $sformatf("masked cmd4 carried %0d commands", link_count[4] - counted));
    reg_write(REG_LINK_MASK, 32'h0);
    check_used();
    check_counters();
  endtask

  // fabric reset pulses

  // A fabric_rst_n pulse of 300 ps between edges k and k+1, with reports of 160 bytes and grants of 9 cells
  // to VOQs 77 to 80 at every enq and crd port, a command held at every link and a read of MAX1 in its data
  // phase. Reports and grants are given again from edge k on, to ports that have drained, so that every
  // port is ready at the pulse, and links 0 to 3 turn ready in the pulse's cycle, so that a held command
  // would leave at edge k+1. The first pulse spans the falling edge and the second lies in the low phase.
  task automatic test_reset_pulse();
    int voqs [ENQ_PORTS];
    real starts [2];
    int id;
    int pulse_cycle;
    int waited;
    logic held;
    logic ready;
    logic [31:0] data;
    logic error;
    voqs = '{77, 78, 79, 80};
    starts = '{0.37, 0.6};

    for (int round = 0; round < 2; round++) begin
      // traffic into stalled links
      links_all(LINK_STALL, 0);
      foreach (voqs[port])
        voq_enable(voqs[port]);
      reg_write(REG_CTRL, 32'h1);
      for (int item = 0; item < 24; item++)
        for (int port = 0; port < ENQ_PORTS; port++) begin
          send_report(port, voqs[port], 160);
          send_grant(port, voqs[port], 9);
        end
      wait_inputs(400);
      waited = 0;
      do begin
        @(posedge fabric_clk);
        #(period_ns * 0.3);
        waited++;
        held = 1'b1;
        ready = 1'b1;
        for (int link = 0; link < LINKS; link++)
          held &= shown[link];
        for (int port = 0; port < ENQ_PORTS; port++)
          ready &= enq_ready[port] && crd_ready[port];
      end while (!(held && ready) && waited < 200);
      check(held, "bench: the links hold no command 200 cycles into the traffic");
      check(ready, "bench: the ports are not ready 200 cycles after the traffic");

      // the pulse, with the read's address phase at edge k
      while (!ahb.idle())
        @(posedge fabric_clk);
      @(posedge fabric_clk);
      id = ahb.issue(1'b1, 2'b10, 1'b0, REG_MAX1, 3'b010, '0);
      for (int item = 0; item < 24; item++)
        for (int port = 0; port < ENQ_PORTS; port++) begin
          send_report(port, voqs[port], 160);
          send_grant(port, voqs[port], 9);
        end
      @(posedge fabric_clk);
      for (int link = 0; link < LINKS / 2; link++)
        link_mode[link] = LINK_READY;
      @(posedge fabric_clk);
      pulse_cycle = cycle;
      #(period_ns * 0.3);
      check(ahb.address_cycle[id] == pulse_cycle, "bench: the read is not in its data phase at the pulse");
      for (int port = 0; port < ENQ_PORTS; port++)
        check(enq_valid[port] && enq_ready[port] && crd_valid[port] && crd_ready[port],
              $sformatf("bench: port %0d has no transfer or is not ready at the pulse", port));
      for (int link = 0; link < LINKS; link++)
        check(shown[link] && !cmd_ready[link], $sformatf("bench: cmd%0d holds no command at the pulse", link));
      #(period_ns * (starts[round] - 0.3));
      fabric_rst_n = 1'b0;
      #0.3;
      fabric_rst_n = 1'b1;

      // read refused, ports shut through the state clear, reports and grants taken after it
      ahb.collect(id, data, error);
      check(error, "read of MAX1 in its data phase at a fabric_rst_n pulse ended OKAY");
      check(ahb.result_cycle[id] == ahb.rise_cycle + 1, "read at a fabric_rst_n pulse did not end as hreadyout rose");
      check(ahb.rise_cycle - pulse_cycle >= 5 && ahb.rise_cycle - pulse_cycle <= 9,
            $sformatf("hreadyout rose at edge %0d after the pulse", ahb.rise_cycle + 1 - pulse_cycle));
      $display("pulse %0d: hreadyout rose at edge %0d after the pulse", round, ahb.rise_cycle + 1 - pulse_cycle);
      wait_ready(400);
      $display("pulse %0d: enq0_ready rose %0d cycles after the pulse", round, enq_first_ready[0] - pulse_cycle);
      for (int port = 0; port < ENQ_PORTS; port++) begin
        check(enq_accept_cycle[port] == enq_first_ready[port],
              $sformatf("enq%0d: report not taken in the first ready cycle after the pulse", port));
        check(crd_accept_cycle[port] == crd_first_ready[port],
              $sformatf("crd%0d: grant not taken in the first ready cycle after the pulse", port));
      end
      wait_inputs(400);
      repeat (20)
        @(posedge fabric_clk);
      for (int link = 0; link < LINKS; link++)
        check(valid_cycle[link] < 0, $sformatf("cmd%0d_valid rose after the pulse in cycle %0d, with no VOQ enabled",
                                               link, valid_cycle[link]));
      check_counters();
      check_used();
      reg_expect(REG_CTRL, 32'h0, "CTRL after the pulse");

      // bursts numbered from 0 in each slice
      links_all(LINK_READY, 100);
      foreach (voqs[port])
        voq_enable(voqs[port]);
      reg_write(REG_CTRL, 32'h1);
      wait_quiet(4000);
      foreach (voqs[port])
        check(first_seq[voqs[port] % SLICES] == 0,
              $sformatf("slice %0d: first burst after the pulse numbered %0d", voqs[port] % SLICES,
                        first_seq[voqs[port] % SLICES]));
      check_used();
      check_counters();
    end
  endtask

  // AHB-Lite transfers against a fabric reset

  localparam int CASE_IN_RESET = 0;
  localparam int CASE_RELEASE = 1;
  localparam int CASE_OPEN = 2;
  localparam int CASE_NONE = 3;

  function automatic string case_text(input int kind, input logic write, input logic [31:0] address);
    string access;
    string text;
    access = "read";
    if (write)
      access = "write";
    case (kind)
      CASE_IN_RESET: text = "addressed in reset";
      CASE_RELEASE: text = "addressed after the release";
      default: text = "in its data phase as the reset asserts";
    endcase
    return $sformatf("%s of 0x%02h %s", access, address, text);
  endfunction

  // One transfer against a fabric reset of ten cycles. In reset, its address phase is in the reset's sixth
  // cycle with hready high from another slave. After the release, it is taken at the given edge, counted
  // from the last edge before the release, edge 1 included. Open, its data phase is in progress as the
  // reset asserts, with the slave alone on the bus. None gives the reset alone.
  task automatic reset_transfer(input int kind, input int edge_after, input logic write, input logic [31:0] address,
                                input logic [31:0] wdata, output int id, output int released);
    int issue_after;
    id = -1;
    ahb.shared = kind != CASE_OPEN;
    while (!ahb.idle())
      @(posedge fabric_clk);
    if (kind == CASE_OPEN) begin
      id = ahb.issue(1'b1, 2'b10, write, address, 3'b010, wdata);
      while (ahb.address_cycle[id] < 0)
        @(posedge fabric_clk);
    end
    else begin
      @(posedge fabric_clk);
    end

    // an address phase is taken two edges after its issue
    issue_after = kind == CASE_IN_RESET ? ahb.cycle + 4 : ahb.cycle + 8 + edge_after;
    #(period_ns * 0.37);
    fabric_rst_n = 1'b0;
    for (int index = 1; index <= 10; index++) begin
      @(posedge fabric_clk);
      if ((kind == CASE_IN_RESET || kind == CASE_RELEASE) && ahb.cycle == issue_after)
        id = ahb.issue(1'b1, 2'b10, write, address, 3'b010, wdata);
    end
    #(period_ns * 0.61);
    released = ahb.cycle;
    fabric_rst_n = 1'b1;
    while (kind == CASE_RELEASE && id < 0) begin
      @(posedge fabric_clk);
      if (ahb.cycle == issue_after)
        id = ahb.issue(1'b1, 2'b10, write, address, 3'b010, wdata);
    end
  endtask

  task automatic expect_reset_values(input string name);
    reg_expect(REG_CTRL, 32'h0, $sformatf("CTRL after a %s", name));
    reg_expect(REG_MAX0, 32'h40, $sformatf("MAX0 after a %s", name));
    reg_expect(REG_MAX1, 32'h40, $sformatf("MAX1 after a %s", name));
    reg_expect(REG_VOQ_SEL, 32'h0, $sformatf("VOQ_SEL after a %s", name));
    reg_expect(REG_VOQ_DATA, 32'h0, $sformatf("VOQ_DATA after a %s", name));
    reg_expect(REG_LINK_MASK, 32'h0, $sformatf("LINK_MASK after a %s", name));
  endtask

  // Writes of LINK_MASK and MAX0 and a read of MAX1 in each case, which end with ERROR as hreadyout rises and
  // leave every register at its reset value. After the release they are taken at the first edge and at the
  // last edge in reset. An address phase in the last cycle before hreadyout rises completes normally.
  task automatic test_ahb_reset();
    logic [31:0] addresses [3];
    logic [31:0] values [3];
    logic writes [3];
    int id;
    int released;
    int rise;
    int edge_after;
    logic [31:0] data;
    logic error;
    string name;
    addresses = '{REG_LINK_MASK, REG_MAX0, REG_MAX1};
    values = '{32'h10, 32'h155, 32'h0};
    writes = '{1'b1, 1'b1, 1'b0};

    // hreadyout rise after a reset with an idle bus
    reset_transfer(CASE_NONE, 0, 1'b0, '0, '0, id, released);
    while (!ahb.settled)
      @(posedge fabric_clk);
    rise = ahb.rise_cycle - released;
    $display("hreadyout rises at edge %0d after the release", rise);
    check(rise >= 5 && rise <= 9, $sformatf("hreadyout rose at edge %0d after the release", rise));

    for (int kind = CASE_IN_RESET; kind <= CASE_OPEN; kind++)
      for (int index = 0; index < 3; index++) begin
        edge_after = index == 1 ? 1 : rise - 2;
        name = case_text(kind, writes[index], addresses[index]);
        reset_transfer(kind, edge_after, writes[index], addresses[index], values[index], id, released);
        ahb.collect(id, data, error);
        check(error, $sformatf("%s ended OKAY", name));
        check(ahb.result_cycle[id] == released + rise + 1,
              $sformatf("%s ended %0d edges after the release, hreadyout rises at edge %0d", name,
                        ahb.result_cycle[id] - released, rise + 1));
        if (kind == CASE_RELEASE)
          check(ahb.address_cycle[id] == released + edge_after, $sformatf("bench: %s not at edge %0d", name, edge_after));
        expect_reset_values(name);
      end

    // address phases in the last cycle before hreadyout rises
    reset_transfer(CASE_RELEASE, rise - 1, 1'b1, REG_MAX0, 32'h155, id, released);
    ahb.collect(id, data, error);
    check(!error && ahb.result_cycle[id] == released + rise,
          $sformatf("write of MAX0 at the edge before hreadyout rises ended with hresp %0b %0d edges after the release",
                    error, ahb.result_cycle[id] - released));
    reg_expect(REG_MAX0, 32'h155, "MAX0 written at the edge before hreadyout rises");
    reset_transfer(CASE_RELEASE, rise - 1, 1'b0, REG_MAX1, '0, id, released);
    ahb.collect(id, data, error);
    check(!error && data == 32'h40 && ahb.result_cycle[id] == released + rise,
          $sformatf("read of MAX1 at the edge before hreadyout rises returned 0x%08h with hresp %0b %0d edges after the release",
                    data, error, ahb.result_cycle[id] - released));
    ahb.shared = 1'b0;
    wait_ready(400);
    check_counters();
  endtask

  // main

  // every bench variable, the bus and TAP drivers and the watchdog as at time 0
  function automatic void start_state();
    errors = 0;
    cycle = 0;
    random_state = 32'h2545_F491;
    if (seeded)
      random_state ^= 32'(seed) * 32'h9E37_79B9;
    edges_since_release = 0;
    edges_in_reset = 0;
    release_cycle = 0;
    reset_checks = 1'b0;
    reset_seen = 1'b0;
    fabric_rst_n = 1'b1;
    quiet_expected = 1'b0;
    ready_expected = 1'b0;
    window_open = 1'b0;
    window_cycles = 0;
    window_commands = 0;
    window_credit = 0;
    window_backlog = 0;
    window_updates = 0.0;
    order_on = 1'b0;
    held_link = -1;
    held_slice = -1;
    held_seq = 0;
    earlier_taken = 1'b0;
    command_cycle = 0;
    feed_on = 1'b0;
    feed_heavy = 1'b0;
    noise_on = 1'b0;
    noise_pointer = 0;
    feed_list.delete();
    feed_credit_cap = 0;
    feed_backlog_cap = 0;
    feed_pointer_enq = 0;
    feed_pointer_crd = 0;
    input_gap_percent = 0;
    list_length = 16;
    tap_instruction = IR_IDCODE;
    scan_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    for (int port = 0; port < ENQ_PORTS; port++) begin
      enq_valid[port] = 1'b0;
      enq_voq[port] = '0;
      enq_bytes[port] = '0;
      enq_valid_next[port] = 1'b0;
      enq_voq_next[port] = '0;
      enq_bytes_next[port] = '0;
      enq_seen_ready[port] = 1'b0;
      enq_first_ready[port] = 0;
      enq_accept_cycle[port] = 0;
      enq_queue[port].delete();
    end
    for (int port = 0; port < CRD_PORTS; port++) begin
      crd_valid[port] = 1'b0;
      crd_voq[port] = '0;
      crd_cells[port] = '0;
      crd_valid_next[port] = 1'b0;
      crd_voq_next[port] = '0;
      crd_cells_next[port] = '0;
      crd_seen_ready[port] = 1'b0;
      crd_first_ready[port] = 0;
      crd_accept_cycle[port] = 0;
      crd_queue[port].delete();
    end

    // A test of a list starts on a falling edge, where the pin drivers copy cmd_ready_next,
    // so it starts low like the pin. The first rising edge sets it before it is copied again.
    for (int link = 0; link < LINKS; link++) begin
      cmd_ready[link] = 1'b0;
      cmd_ready_next[link] = 1'b0;
      link_mode[link] = LINK_READY;
      link_percent[link] = 100;
    end
    for (int voq = 0; voq < VOQS; voq++) begin
      used[voq] = 1'b0;
      queued_cells[voq] = 0;
      queued_words[voq] = 0;
    end
    used_list.delete();
    for (int source = 0; source < SLICES * CONTEXTS; source++)
      source_window[source] = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int slot = 0; slot < SEQ_MOD; slot++)
        slot_seen[slice][slot] = 0;
      order_voq[slice].delete();
      order_cycle[slice].delete();
    end
    clear_model();

    // agents
    access_queue.delete();
    access_issued = 0;
    access_completed = 0;
    access_rdata = '0;
    tap_request_instruction = 1'b0;
    tap_request_length = 0;
    tap_request_data = '0;
    tap_result = '0;
    tap_issued = 0;
    tap_completed = 0;
    ahb.start();
    tap.resume();

    scan_state = 32'h6A09_E667;
    scan_hold = 1'b0;
    resting = 1'b0;
    deadline = $realtime + WATCHDOG_NS;
  endfunction

  // Bench sampling and tck stop, and the next test starts on a falling edge of fabric_clk. fabric_clk
  // keeps running, so that the DUT sees no change of clock, and tck starts again from its first period.
  task automatic rest();
    resting = 1'b1;
    ahb.resting = 1'b1;
    scan_hold = 1'b1;
    tap.pause();
    wait (scan_parked);
    @(negedge fabric_clk);
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "sources": test_sources();
      "low_voqs": test_low_voqs();
      "latency": test_latency();
      "sequence": test_sequence();
      "disable": test_disable();
      "fabric_reset": test_fabric_reset();
      "tap": test_tap();
      "registers": test_registers();
      "saturation": test_saturation();
      "mbist", "mbist_fault": test_mbist();
      "link_mask": test_link_mask();
      "drained_poll": test_drained_poll();
      "masked_not_ready": test_masked_not_ready();
      "masked_disable": test_masked_disable();
      "all_masked": test_all_masked();
      "masked_reset": test_masked_reset();
      "drained_write": test_drained_write();
      "workload_masked": test_workload_masked();
      "reset_pulse": test_reset_pulse();
      "ahb_reset": test_ahb_reset();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // +test=NAME or a list, +test=link_mask,drained_poll
  function automatic void split_tests(input string list);
    int first;
    first = 0;
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list[index] == ",") begin
        tests.push_back(list.substr(first, index - 1));
        first = index + 1;
      end
    end
  endfunction

  // Each test of a list sees what it sees in a run of its own, memories and flops without reset
  // aside, which keep what the test before left as they would across any fabric reset.
  initial begin
    string list;
    logic failed;
    list = "workload";
    void'($value$plusargs("test=%s", list));
    split_tests(list);
    seed = 1;
    seeded = $value$plusargs("seed=%d", seed);
    fault_index = 0;
    fault_planted = $value$plusargs("mbist_fault=%d", fault_index);
    total_cycles = 0;

    // the planted fault stays in the macro models for the whole run
    failed = fault_planted && tests.size() > 1;
    if (failed)
      $display("ERROR: +mbist_fault needs a run of its own, not a list of tests");

    for (int index = 0; index < tests.size() && !failed; index++) begin
      start_state();
      test_name = tests[index];
      $display("test %s, fabric_clk period %0.3f ns", test_name, period_ns);
      power_on();
      run_test(test_name);

      // no burst may be left half way through its slice's order
      for (int slice = 0; slice < SLICES; slice++)
        check(outstanding[slice] == 0, $sformatf("slice %0d: %0d bursts never completed the sequence order", slice,
                                                 outstanding[slice]));
      if (index < tests.size() - 1)
        rest();
      errors += ahb.errors;
      total_cycles += cycle;
      $display("test %s: %0d cycles, commands %0d, errors %0d", test_name, cycle, cmd_count, errors);
      failed = errors != 0;
    end

    $display("scan_out followed scan_in through the lockup latches in %0d cycles", scan_checked);
    $display("FIGURE cycles %0d", total_cycles);
    if (failed)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  end

  // Scan chain ends, with scan_en and test_mode at 0. scan_out[k] follows scan_in[k] through the top's lockup
  // latch and one in each slice, all open while fabric_clk is low. A stitched netlist ends each chain on a
  // flop, which holds through the low phase, so the latches are judged only while scan_out answers scan_in.
  initial begin : scan_ends
    logic [SCAN_CHAINS-1:0] pattern;
    logic [SCAN_CHAINS-1:0] before_change;
    logic [SCAN_CHAINS-1:0] after_change;
    scan_checked = 0;
    scan_parked = 1'b0;
    forever begin
      if (scan_hold) begin
        scan_parked = 1'b1;
        wait (!scan_hold);
        scan_parked = 1'b0;
      end
      @(negedge fabric_clk);
      #(low_ns / 8.0);
      scan_state ^= scan_state << 13;
      scan_state ^= scan_state >> 17;
      scan_state ^= scan_state << 5;
      pattern = scan_state[SCAN_CHAINS-1:0];
      scan_in = pattern;
      #(low_ns / 4.0);
      before_change = scan_out;
      scan_in = ~pattern;
      #(low_ns / 4.0);
      after_change = scan_out;
      if (before_change != after_change) begin
        scan_checked++;
        if (before_change != pattern || after_change != ~pattern)
          fail($sformatf("scan_out %b then %b while fabric_clk is low, scan_in was %b then %b", before_change,
                         after_change, pattern, ~pattern));
        @(posedge fabric_clk);
        #(high_ns / 4.0);
        scan_in = pattern;
        #(high_ns / 2.0);
        if (scan_out != ~pattern)
          fail($sformatf("scan_out %b while fabric_clk is high, the lockup latches closed on %b", scan_out, ~pattern));
      end
    end
  end

  // watchdog, set again for each test
  initial begin
    deadline = WATCHDOG_NS;
    while ($realtime < deadline - 0.0005)
      #(deadline - $realtime);
    $display("ERROR: watchdog expired in test %s at cycle %0d", test_name, cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
