`timescale 1ns/1ps

module fts_slice_tb;

  import fts_pkg::*;
  import fts_ref_pkg::*;

  // check modes of a VOQ
  localparam int EXACT = 0;
  localparam int LOOSE = 1;
  localparam int UNKNOWN = 2;

  // link policies
  localparam int LINKS_READY = 0;
  localparam int LINKS_RANDOM = 1;
  localparam int LINKS_STOPPED = 2;
  localparam int LINKS_SLOW = 3;

  localparam int SEQ_COUNT = 1 << SEQ_W;
  localparam int RECENT = 32;
  localparam int LINK_LATENCY = 2;
  localparam int SLOW_INTERVAL = 12;
  localparam int CLEAR_LIMIT = 200;
  localparam int SW_LIMIT = 4000;
  localparam int MAX_ERRORS = 20;

  // clock
  real period_ns = 1.111;
  logic fabric_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) fabric_clk = ~fabric_clk;
  end

  // slice ports
  logic                   rst_n = 1'b0;
  logic [SLICE_W-1:0]     slice_id = '0;
  logic                   clear_done;
  logic                   enq_valid = 1'b0;
  logic                   enq_ready;
  logic [LOCAL_W-1:0]     enq_voq = '0;
  logic [WORDS_IN_W-1:0]  enq_words = '0;
  logic                   crd_valid = 1'b0;
  logic                   crd_ready;
  logic [LOCAL_W-1:0]     crd_voq = '0;
  logic [GRANT_W-1:0]     crd_cells = '0;
  logic                   sw_valid = 1'b0;
  logic                   sw_ready;
  logic [1:0]             sw_op = '0;
  logic [LOCAL_W-1:0]     sw_voq = '0;
  logic [ENTRY_W-1:0]     sw_wdata = '0;
  logic                   sw_done;
  logic [ENTRY_W-1:0]     sw_rdata;
  logic                   dsc0_valid;
  logic [CMD_W-1:0]       dsc0_data;
  logic                   dsc0_credit = 1'b0;
  logic                   dsc1_valid;
  logic [CMD_W-1:0]       dsc1_data;
  logic                   dsc1_credit = 1'b0;
  logic [LINKS-1:0]       acc_valid = '0;
  logic [LINKS*SEQ_W-1:0] acc_seq = '0;
  logic                   cfg_enable = 1'b0;
  logic [MAX_W-1:0]       cfg_max0 = MAX_W'(64);
  logic [MAX_W-1:0]       cfg_max1 = MAX_W'(64);
  logic                   bist_mode = 1'b0;
  logic                   bist_valid = 1'b0;
  logic                   bist_write = 1'b0;
  logic [BIST_ADDR_W-1:0] bist_addr = '0;
  logic [1:0]             bist_pattern = '0;
  logic                   bist_mask = 1'b0;
  logic [SLICE_MACROS-1:0] bist_fail;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   scan_en = 1'b0;
  logic                   test_mode = 1'b0;

  fts_slice dut (
    .fabric_clk  (fabric_clk),
    .rst_n       (rst_n),
    .slice_id    (slice_id),
    .clear_done  (clear_done),
    .enq_valid   (enq_valid),
    .enq_ready   (enq_ready),
    .enq_voq     (enq_voq),
    .enq_words   (enq_words),
    .crd_valid   (crd_valid),
    .crd_ready   (crd_ready),
    .crd_voq     (crd_voq),
    .crd_cells   (crd_cells),
    .sw_valid    (sw_valid),
    .sw_ready    (sw_ready),
    .sw_op       (sw_op),
    .sw_voq      (sw_voq),
    .sw_wdata    (sw_wdata),
    .sw_done     (sw_done),
    .sw_rdata    (sw_rdata),
    .dsc0_valid  (dsc0_valid),
    .dsc0_data   (dsc0_data),
    .dsc0_credit (dsc0_credit),
    .dsc1_valid  (dsc1_valid),
    .dsc1_data   (dsc1_data),
    .dsc1_credit (dsc1_credit),
    .acc_valid   (acc_valid),
    .acc_seq     (acc_seq),
    .cfg_enable  (cfg_enable),
    .cfg_max0    (cfg_max0),
    .cfg_max1    (cfg_max1),
    .bist_mode   (bist_mode),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_pattern(bist_pattern),
    .bist_mask   (bist_mask),
    .bist_fail   (bist_fail),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .scan_en     (scan_en),
    .test_mode   (test_mode)
  );

  // bench records
  typedef struct {
    int unsigned voq;
    int unsigned amount;
  } update_t;

  typedef struct {
    logic [1:0]         op;
    int unsigned        voq;
    logic [ENTRY_W-1:0] wdata;
    bit                 final_check;
  } access_t;

  typedef struct {
    access_t     access;
    bit          compare;
    entry_t      expected;
    longint      accepted;
    longint      barrier_low;
    longint      barrier_high;
  } pending_t;

  typedef struct {
    burst_t burst;
    int     context_index;
    longint received;
    longint taken;
    longint accept_edge;
    bit     accepted;
    bit     processed;
    bit     held;
  } flight_t;

  // run state
  longint cycle = 0;
  int errors = 0;
  int unsigned seed = 1;
  string test_name = "workload";
  bit in_reset = 1'b1;
  longint reset_release = 0;
  longint clear_cycle = -1;
  bit clear_seen = 1'b0;
  bit bist_expected_quiet = 1'b1;
  longint cycle_limit = 400000;
  int trace_voq = -1;
  int reset_edges = 0;

  // per-VOQ reference state
  entry_t model [SLICE_VOQS];
  int mode [SLICE_VOQS];
  entry_t base [SLICE_VOQS];
  longint granted [SLICE_VOQS];
  longint reported [SLICE_VOQS];
  longint issued_cells [SLICE_VOQS];
  longint issued_words [SLICE_VOQS];
  int chain [SLICE_VOQS];
  bit enabled [SLICE_VOQS];
  bit quiet [SLICE_VOQS];
  bit saturation_risk [SLICE_VOQS];
  longint queued_words [SLICE_VOQS];
  longint queued_cells [SLICE_VOQS];
  longint last_enq [SLICE_VOQS];
  longint last_crd [SLICE_VOQS];
  longint last_sw [SLICE_VOQS];
  longint last_served [SLICE_VOQS];
  longint max_gap [SLICE_VOQS];
  int served [SLICE_VOQS];

  // update ports
  update_t enq_queue [$];
  update_t crd_queue [$];
  access_t sw_queue [$];
  bit sw_busy = 1'b0;
  pending_t sw_pending;
  logic [ENTRY_W-1:0] sw_last_rdata = '0;
  longint sw_done_count = 0;
  longint enq_count = 0;
  longint crd_count = 0;

  // update generators
  bit gen_enq = 1'b0;
  bit gen_crd = 1'b0;
  bit gen_sw = 1'b0;
  int gen_enq_low = 0;
  int gen_enq_high = SLICE_VOQS - 1;
  int gen_enq_macro = -1;
  int gen_crd_low = 0;
  int gen_crd_high = SLICE_VOQS - 1;
  int gen_crd_macro = -1;
  int gen_sw_low = 0;
  int gen_sw_high = SLICE_VOQS - 1;
  int gen_sw_macro = -1;
  bit gen_sw_reads_only = 1'b1;
  int gen_words_min = 1;
  int gen_words_max = 1024;
  int gen_cells_min = 1;
  int gen_cells_max = 255;

  // descriptors and links
  flight_t flights [longint];
  longint source_buffer [CONTEXTS][$];
  longint link_pool [$];
  int slice_credit [CONTEXTS];
  bit source_stall [CONTEXTS];
  int source_stall_percent = 0;
  int link_policy = LINKS_READY;
  int link_accept_percent = 100;
  longint hold_from = -1;
  longint hold_count = 0;
  longint accept_base = 0;
  longint next_process = 0;
  longint received_top = 0;
  longint last_by_context [CONTEXTS];
  longint last_dsc_cycle = 0;
  longint last_activity = 0;
  longint bursts_checked = 0;
  longint exact_checked = 0;
  int max_span = 0;
  longint last_slow_accept = 0;
  longint same_voq_pairs = 0;
  longint last_voq_processed = -1;
  int last_context_processed = -1;

  // pick counting
  bit count_window = 1'b0;
  longint window_picks = 0;
  longint window_cycles = 0;
  longint dsc_total = 0;
  longint dsc_by_context [CONTEXTS];

  // credit pulses of context 0 seen by the slice, while a directed case logs them
  bit credit_log = 1'b0;
  longint credit_seen [$];

  // pick order of a directed case
  bit order_on = 1'b0;
  int order_voq [$];
  longint order_cycle [$];

  // next values driven at the clock edge
  bit next_enq_valid;
  bit next_crd_valid;
  bit next_sw_valid;
  logic [CONTEXTS-1:0] next_credit;
  logic [LINKS-1:0] next_acc_valid;
  logic [LINKS*SEQ_W-1:0] next_acc_seq;

  // errors
  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= MAX_ERRORS) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void trace(int v, string text);
    if (v == trace_voq)
      $display("trace cycle %0d voq %0d: %s", cycle, v, text);
  endfunction

  // random numbers
  function automatic int unsigned random_next();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random_next() % (high - low + 1));
  endfunction

  function automatic int max_of(int context_index);
    return context_index == 0 ? int'(cfg_max0) : int'(cfg_max1);
  endfunction

  // reference state
  function automatic void reset_voq(int v);
    model[v] = '0;
    mode[v] = EXACT;
    base[v] = '0;
    granted[v] = 0;
    reported[v] = 0;
    issued_cells[v] = 0;
    issued_words[v] = 0;
    chain[v] = 0;
    enabled[v] = 1'b0;
    quiet[v] = 1'b0;
    saturation_risk[v] = 1'b0;
    last_enq[v] = -1000;
    last_crd[v] = -1000;
    last_sw[v] = -1000;
    last_served[v] = 0;
    max_gap[v] = 0;
    served[v] = 0;
  endfunction

  function automatic void to_loose(int v);
    if (mode[v] != EXACT)
      return;
    mode[v] = LOOSE;
    base[v] = model[v];
    granted[v] = 0;
    reported[v] = 0;
    issued_cells[v] = 0;
    issued_words[v] = 0;
  endfunction

  function automatic void to_unknown(int v);
    mode[v] = UNKNOWN;
    chain[v] = -1;
  endfunction

  function automatic entry_t loose_entry(int v);
    entry_t entry;
    entry.credit = CREDIT_W'(longint'(base[v].credit) + granted[v] - issued_cells[v]);
    entry.backlog = BACKLOG_W'(longint'(base[v].backlog) + reported[v] - issued_words[v]);
    entry.residue = RESIDUE_W'(chain[v] < 0 ? 0 : chain[v]);
    entry.enable = enabled[v];
    entry.overflow = base[v].overflow;
    return entry;
  endfunction

  function automatic longint credit_bound(int v);
    if (mode[v] == EXACT)
      return longint'(model[v].credit) + queued_cells[v];
    if (mode[v] == LOOSE)
      return longint'(base[v].credit) + granted[v] - issued_cells[v] + queued_cells[v];
    return CREDIT_MAX;
  endfunction

  function automatic longint backlog_bound(int v);
    if (mode[v] == EXACT)
      return longint'(model[v].backlog) + queued_words[v];
    if (mode[v] == LOOSE)
      return longint'(base[v].backlog) + reported[v] - issued_words[v] + queued_words[v];
    return BACKLOG_MAX;
  endfunction

  // an update of another port to this VOQ may still be waiting for its slot
  function automatic bit recent_other(int v, int port);
    bit recent;
    recent = 1'b0;
    if (port != 0 && cycle - last_enq[v] < RECENT)
      recent = 1'b1;
    if (port != 1 && cycle - last_crd[v] < RECENT)
      recent = 1'b1;
    if (port != 2 && cycle - last_sw[v] < RECENT)
      recent = 1'b1;
    return recent;
  endfunction

  function automatic bit may_pick(entry_t entry);
    return eligible(entry) && cfg_enable && (cfg_max0 != 0 || cfg_max1 != 0);
  endfunction

  function automatic bit ambiguous(int v, int port);
    return may_pick(model[v]) || recent_other(v, port);
  endfunction

  // accepted updates
  function automatic void apply_report(int v, int unsigned words);
    trace(v, $sformatf("report %0d words accepted, mode %0d", words, mode[v]));
    if (mode[v] == EXACT && words != 0 && ambiguous(v, 0))
      to_loose(v);
    if (mode[v] == EXACT) begin
      model[v] = report_words(model[v], words);
    end
    else if (mode[v] == LOOSE) begin
      reported[v] += words;
      if (longint'(base[v].backlog) + reported[v] - issued_words[v] > BACKLOG_MAX)
        saturation_risk[v] = 1'b1;
    end
    if (words != 0)
      last_enq[v] = cycle;
  endfunction

  function automatic void apply_grant(int v, int unsigned cells);
    trace(v, $sformatf("grant %0d cells accepted, mode %0d", cells, mode[v]));
    if (mode[v] == EXACT && cells != 0 && ambiguous(v, 1))
      to_loose(v);
    if (mode[v] == EXACT) begin
      model[v] = grant(model[v], cells);
    end
    else if (mode[v] == LOOSE) begin
      granted[v] += cells;
      if (longint'(base[v].credit) + granted[v] - issued_cells[v] > CREDIT_MAX)
        saturation_risk[v] = 1'b1;
    end
    if (cells != 0)
      last_crd[v] = cycle;
  endfunction

  function automatic void apply_access(access_t access, output bit compare, output entry_t expected);
    int v;
    entry_t after;
    v = access.voq;
    trace(v, $sformatf("software op %0d data %h accepted, mode %0d", access.op, access.wdata, mode[v]));
    compare = 1'b0;
    expected = model[v];
    case (access.op)
      OP_READ: begin
        compare = mode[v] == EXACT && !may_pick(model[v]) && !recent_other(v, 2) && !access.final_check;
      end
      OP_WRITE: begin
        if (mode[v] == EXACT && !ambiguous(v, 2)) begin
          model[v] = entry_unpack(access.wdata);
          chain[v] = int'(model[v].residue);
        end
        else begin
          to_unknown(v);
        end
        enabled[v] = access.wdata[ENTRY_ENABLE_BIT];
        quiet[v] = 1'b0;
      end
      OP_ENABLE: begin
        after = software(model[v], OP_ENABLE, '0);
        if (mode[v] == EXACT && after != model[v] && recent_other(v, 2))
          to_loose(v);
        if (mode[v] == EXACT)
          model[v] = after;
        enabled[v] = 1'b1;
        quiet[v] = 1'b0;
      end
      OP_DISABLE: begin
        after = software(model[v], OP_DISABLE, '0);
        if (mode[v] == EXACT && after != model[v] && ambiguous(v, 2))
          to_loose(v);
        if (mode[v] == EXACT)
          model[v] = after;
        enabled[v] = 1'b0;
      end
    endcase
    last_sw[v] = cycle;
  endfunction

  // a completed disable leaves the VOQ settled when nothing else is in flight
  function automatic void settle(int v);
    if (mode[v] != LOOSE || saturation_risk[v] || chain[v] < 0)
      return;
    if (recent_other(v, 2))
      return;
    model[v] = loose_entry(v);
    mode[v] = EXACT;
  endfunction

  function automatic void resync(int v, entry_t entry);
    model[v] = entry;
    mode[v] = EXACT;
    chain[v] = int'(entry.residue);
    enabled[v] = entry.enable;
    saturation_risk[v] = 1'b0;
    granted[v] = 0;
    reported[v] = 0;
    issued_cells[v] = 0;
    issued_words[v] = 0;
  endfunction

  // final read of a VOQ at rest
  function automatic void check_final(int v, entry_t seen);
    entry_t expected;
    bit known;
    known = 1'b1;
    if (mode[v] == EXACT)
      expected = model[v];
    else if (mode[v] == LOOSE && !saturation_risk[v] && chain[v] >= 0)
      expected = loose_entry(v);
    else
      known = 1'b0;
    if (known && seen != expected)
      fail($sformatf("voq %0d read back %s, expected %s", v, entry_text(seen), entry_text(expected)));
    if (cfg_enable && (cfg_max0 != 0 || cfg_max1 != 0) && eligible(seen))
      fail($sformatf("voq %0d left eligible at rest: %s", v, entry_text(seen)));
    resync(v, seen);
  endfunction

  // one burst in sequence order
  function automatic void process_burst(longint u);
    flight_t flight;
    burst_t burst;
    pick_t expected;
    int v;
    int limit;
    int context_index;

    flight = flights[u];
    burst = flight.burst;
    context_index = flight.context_index;
    v = int'(burst.voq >> SLICE_W);
    limit = max_of(context_index);
    bursts_checked++;
    trace(int'(burst.voq >> SLICE_W), $sformatf("burst %0d from context %0d received at %0d: %s", u, context_index,
                                                flight.received, burst_text(burst)));

    if (burst.voq[SLICE_W-1:0] != slice_id)
      fail($sformatf("burst %0d names slice %0d: %s", u, burst.voq[SLICE_W-1:0], burst_text(burst)));
    if (v >= SLICE_VOQS) begin
      fail($sformatf("burst %0d names voq %0d beyond the slice", u, v));
      return;
    end
    if (burst.source != SOURCE_W'(source_of(slice_id, context_index)))
      fail($sformatf("burst %0d on context %0d has source %0d", u, context_index, burst.source));
    if (burst.words == 0 || int'(burst.words) > limit)
      fail($sformatf("burst %0d words %0d outside 1 to %0d", u, burst.words, limit));
    if (int'(burst.cells) != cells_of(burst.residue, burst.words))
      fail($sformatf("burst %0d cells %0d, arithmetic gives %0d: %s", u, burst.cells,
                     cells_of(burst.residue, burst.words), burst_text(burst)));
    if (!burst.close && int'(burst.words) < limit && end_residue(burst) != 0)
      fail($sformatf("burst %0d is short of its maximum yet leaves an open cell: %s", u, burst_text(burst)));
    if (quiet[v])
      fail($sformatf("burst %0d of voq %0d after its disable completed", u, v));
    if (chain[v] >= 0) begin
      if (int'(burst.residue) != chain[v])
        fail($sformatf("burst %0d of voq %0d starts at residue %0d, previous burst ended at %0d", u, v,
                       burst.residue, chain[v]));
      chain[v] = int'(end_residue(burst));
    end

    case (mode[v])
      EXACT: begin
        expected = pick(model[v], limit);
        if (expected.empty) begin
          fail($sformatf("burst %0d of voq %0d, which was not eligible: %s, entry %s", u, v,
                         burst_text(burst), entry_text(model[v])));
          to_unknown(v);
        end
        else if (int'(burst.words) != expected.words || int'(burst.cells) != expected.cells ||
                 int'(burst.residue) != expected.residue || burst.close != expected.close) begin
          fail($sformatf("burst %0d of voq %0d: %s, expected words %0d cells %0d residue %0d close %0d", u, v,
                         burst_text(burst), expected.words, expected.cells, expected.residue, expected.close));
          to_unknown(v);
        end
        else begin
          model[v] = expected.entry;
          exact_checked++;
        end
      end
      LOOSE: begin
        issued_cells[v] += burst.cells;
        issued_words[v] += burst.words;
        if (!saturation_risk[v]) begin
          if (issued_cells[v] > longint'(base[v].credit) + granted[v])
            fail($sformatf("voq %0d has issued %0d cells against %0d granted", v, issued_cells[v],
                           longint'(base[v].credit) + granted[v]));
          if (issued_words[v] > longint'(base[v].backlog) + reported[v])
            fail($sformatf("voq %0d has issued %0d words against %0d reported", v, issued_words[v],
                           longint'(base[v].backlog) + reported[v]));
          if (!burst.close && issued_words[v] == longint'(base[v].backlog) + reported[v])
            fail($sformatf("burst %0d of voq %0d empties it without close", u, v));
        end
      end
      default: ;
    endcase

    // service record
    if (flight.received - last_served[v] > max_gap[v])
      max_gap[v] = flight.received - last_served[v];
    last_served[v] = flight.received;
    served[v]++;
    if (last_voq_processed == v && last_context_processed != context_index)
      same_voq_pairs++;
    last_voq_processed = v;
    last_context_processed = context_index;
  endfunction

  // a descriptor leaves the slice
  function automatic void receive(int context_index, logic [CMD_W-1:0] data);
    burst_t burst;
    flight_t flight;
    longint u;
    int distance;

    burst = burst_unpack(data);
    if (slice_credit[context_index] == 0)
      fail($sformatf("context %0d sends a descriptor without a credit", context_index));
    else
      slice_credit[context_index]--;

    distance = int'((burst.seq - SEQ_W'(accept_base)) & (SEQ_COUNT - 1));
    u = accept_base + distance;
    if (distance + 1 > max_span)
      max_span = distance + 1;
    if (distance >= SEQ_WINDOW)
      fail($sformatf("sequence %0d spans %0d numbers from the oldest outstanding", burst.seq, distance + 1));
    if (flights.exists(u)) begin
      fail($sformatf("sequence %0d issued while an earlier burst with that number is outstanding", burst.seq));
      return;
    end
    if (u <= last_by_context[context_index])
      fail($sformatf("context %0d sends sequence %0d out of pick order", context_index, burst.seq));
    last_by_context[context_index] = u;

    flight.burst = burst;
    flight.context_index = context_index;
    flight.received = cycle;
    flight.taken = -1;
    flight.accept_edge = -1;
    flight.accepted = 1'b0;
    flight.processed = 1'b0;
    flight.held = hold_count > 0 && u >= hold_from && u < hold_from + hold_count;
    flights[u] = flight;
    source_buffer[context_index].push_back(u);
    if (u + 1 > received_top)
      received_top = u + 1;
    last_dsc_cycle = cycle;
    if (order_on) begin
      order_voq.push_back(int'(burst.voq >> SLICE_W));
      order_cycle.push_back(cycle);
    end
    dsc_total++;
    dsc_by_context[context_index]++;
    if (count_window)
      window_picks++;

    while (flights.exists(next_process) && !flights[next_process].processed) begin
      process_burst(next_process);
      flights[next_process].processed = 1'b1;
      next_process++;
    end
  endfunction

  // the top's source buffers and links
  function automatic void run_links();
    int lanes;
    longint u;
    int index;

    next_credit = '0;
    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
      if (source_buffer[context_index].size() > 0 && !source_stall[context_index] &&
          random_range(1, 100) > source_stall_percent) begin
        u = source_buffer[context_index].pop_front();
        flights[u].taken = cycle;
        link_pool.push_back(u);
        next_credit[context_index] = 1'b1;
        slice_credit[context_index]++;
      end
    end

    next_acc_valid = '0;
    next_acc_seq = '0;
    lanes = 0;
    index = 0;

    // slow links take only the oldest waiting burst, one in every SLOW_INTERVAL cycles
    if (link_policy == LINKS_SLOW) begin
      int oldest;
      oldest = -1;
      foreach (link_pool[i])
        if (oldest < 0 || link_pool[i] < link_pool[oldest])
          oldest = i;
      if (oldest >= 0 && cycle - last_slow_accept >= SLOW_INTERVAL &&
          cycle - flights[link_pool[oldest]].taken >= LINK_LATENCY && !flights[link_pool[oldest]].held) begin
        u = link_pool[oldest];
        next_acc_valid[0] = 1'b1;
        next_acc_seq[0 +: SEQ_W] = SEQ_W'(u);
        flights[u].accepted = 1'b1;
        flights[u].accept_edge = cycle + 1;
        link_pool.delete(oldest);
        last_slow_accept = cycle;
      end
      index = link_pool.size();
    end

    while (index < link_pool.size() && lanes < LINKS) begin
      bit take;
      u = link_pool[index];
      take = cycle - flights[u].taken >= LINK_LATENCY && !flights[u].held;
      if (link_policy == LINKS_STOPPED)
        take = 1'b0;
      if (link_policy == LINKS_RANDOM && random_range(1, 100) > link_accept_percent)
        take = 1'b0;
      if (take) begin
        int lane;
        lane = (lanes + int'(cycle)) % LINKS;
        next_acc_valid[lane] = 1'b1;
        next_acc_seq[lane*SEQ_W +: SEQ_W] = SEQ_W'(u);
        flights[u].accepted = 1'b1;
        flights[u].accept_edge = cycle + 1;
        link_pool.delete(index);
        lanes++;
      end
      else begin
        index++;
      end
    end

    while (flights.exists(accept_base) && flights[accept_base].accepted) begin
      if (flights.exists(accept_base - 2 * SEQ_COUNT))
        flights.delete(accept_base - 2 * SEQ_COUNT);
      accept_base++;
    end
  endfunction

  // new transfers offered at the update ports
  function automatic int target_voq(int low, int high, int macro);
    int v;
    v = random_range(low, high);
    if (macro >= 0)
      v = v - (v % STATE_MACROS) + macro;
    if (v > high)
      v -= STATE_MACROS;
    return v;
  endfunction

  function automatic void generate_updates();
    update_t update;
    access_t access;
    int v;
    longint room;

    if (gen_enq && enq_queue.size() == 0) begin
      for (int attempt = 0; attempt < 8; attempt++) begin
        v = target_voq(gen_enq_low, gen_enq_high, gen_enq_macro);
        room = BACKLOG_MAX - backlog_bound(v);
        if (room >= 1 && mode[v] != UNKNOWN) begin
          update.voq = v;
          update.amount = random_range(gen_words_min, gen_words_max);
          if (update.amount > room)
            update.amount = int'(room);
          enq_queue.push_back(update);
          queued_words[v] += update.amount;
          break;
        end
      end
    end

    if (gen_crd && crd_queue.size() == 0) begin
      for (int attempt = 0; attempt < 8; attempt++) begin
        v = target_voq(gen_crd_low, gen_crd_high, gen_crd_macro);
        room = CREDIT_MAX - credit_bound(v);
        if (room >= 1 && mode[v] != UNKNOWN) begin
          update.voq = v;
          update.amount = random_range(gen_cells_min, gen_cells_max);
          if (update.amount > room)
            update.amount = int'(room);
          crd_queue.push_back(update);
          queued_cells[v] += update.amount;
          break;
        end
      end
    end

    if (gen_sw && sw_queue.size() == 0 && !sw_busy) begin
      access.voq = target_voq(gen_sw_low, gen_sw_high, gen_sw_macro);
      access.op = OP_READ;
      if (!gen_sw_reads_only)
        access.op = 2'(random_range(0, 3));
      access.wdata = '0;
      access.final_check = 1'b0;
      if (access.op == OP_WRITE)
        access.wdata = entry_pack(make_entry(random_range(0, 40), random_range(0, 500), random_range(0, 15),
                                             random_range(0, 1)));
      sw_queue.push_back(access);
    end
  endfunction

  // software access completes
  function automatic void complete_access(logic [ENTRY_W-1:0] rdata);
    int v;
    entry_t seen;
    v = sw_pending.access.voq;
    seen = entry_unpack(rdata);
    trace(v, $sformatf("software op %0d done, read %s", sw_pending.access.op, entry_text(seen)));
    if (sw_pending.access.op == OP_READ) begin
      sw_last_rdata = rdata;
      if (sw_pending.compare && seen != sw_pending.expected)
        fail($sformatf("read of voq %0d returned %s, expected %s", v, entry_text(seen),
                       entry_text(sw_pending.expected)));
      if (sw_pending.access.final_check)
        check_final(v, seen);
    end

    // write and disable wait for every earlier burst
    if (sw_pending.access.op == OP_WRITE || sw_pending.access.op == OP_DISABLE) begin
      for (longint u = sw_pending.barrier_low; u < sw_pending.barrier_high; u++) begin
        if (flights.exists(u) ? !flights[u].accepted || flights[u].accept_edge >= cycle : u >= accept_base) begin
          fail($sformatf("%s of voq %0d completed before burst %0d was accepted",
                         sw_pending.access.op == OP_WRITE ? "write" : "disable", v, u));
          break;
        end
      end
    end

    // a burst of a VOQ still waiting for its link when the VOQ's disable completes was picked after the disable
    if (sw_pending.access.op == OP_DISABLE ||
        (sw_pending.access.op == OP_WRITE && !sw_pending.access.wdata[ENTRY_ENABLE_BIT])) begin
      foreach (flights[u]) begin
        if (int'(flights[u].burst.voq >> SLICE_W) == v && (!flights[u].accepted || flights[u].accept_edge >= cycle)) begin
          fail($sformatf("burst %0d of voq %0d waits for its link after the %s of that VOQ completed", u, v,
                         sw_pending.access.op == OP_WRITE ? "write" : "disable"));
          break;
        end
      end
    end

    // a completed access is no longer waiting for its slot
    last_sw[v] = -1000;
    if (sw_pending.access.op == OP_DISABLE) begin
      quiet[v] = 1'b1;
      settle(v);
    end
    sw_busy = 1'b0;
    sw_done_count++;
  endfunction

  // clock edge
  always @(posedge fabric_clk) begin
    cycle++;
    if (cycle > cycle_limit) begin
      fail("watchdog: the run did not finish");
      $display("BENCH FAIL");
      $finish;
    end

    next_enq_valid = 1'b0;
    next_crd_valid = 1'b0;
    next_sw_valid = 1'b0;
    next_credit = '0;
    next_acc_valid = '0;
    next_acc_seq = '0;

    if (!rst_n) begin
      // rst_n may pass a register stage, so outputs are judged from the third reset edge on
      reset_edges++;
      if (reset_edges >= 3) begin
        if (enq_ready || crd_ready || sw_ready || dsc0_valid || dsc1_valid || sw_done || clear_done)
          fail($sformatf("outputs active during reset: ready %b%b%b valid %b%b done %b clear %b", enq_ready,
                         crd_ready, sw_ready, dsc0_valid, dsc1_valid, sw_done, clear_done));
        if (bist_fail != '0)
          fail("bist_fail set during reset");
      end
      in_reset = 1'b1;
      environment_reset();
    end
    else begin
      if (in_reset) begin
        in_reset = 1'b0;
        reset_release = cycle;
      end
      reset_edges = 0;
      environment_step();
    end

    enq_valid <= next_enq_valid;
    crd_valid <= next_crd_valid;
    sw_valid <= next_sw_valid;
    if (next_enq_valid) begin
      enq_voq <= LOCAL_W'(enq_queue[0].voq);
      enq_words <= WORDS_IN_W'(enq_queue[0].amount);
    end
    if (next_crd_valid) begin
      crd_voq <= LOCAL_W'(crd_queue[0].voq);
      crd_cells <= GRANT_W'(crd_queue[0].amount);
    end
    if (next_sw_valid) begin
      sw_op <= sw_queue[0].op;
      sw_voq <= LOCAL_W'(sw_queue[0].voq);
      sw_wdata <= sw_queue[0].wdata;
    end
    dsc0_credit <= next_credit[0];
    dsc1_credit <= next_credit[1];
    acc_valid <= next_acc_valid;
    acc_seq <= next_acc_seq;
  end

  function automatic void environment_reset();
    foreach (model[v]) begin
      reset_voq(v);
      queued_words[v] = 0;
      queued_cells[v] = 0;
    end
    foreach (enq_queue[i])
      queued_words[enq_queue[i].voq] += enq_queue[i].amount;
    foreach (crd_queue[i])
      queued_cells[crd_queue[i].voq] += crd_queue[i].amount;
    flights.delete();
    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
      source_buffer[context_index].delete();
      slice_credit[context_index] = SOURCE_DEPTH;
      last_by_context[context_index] = -1;
    end
    link_pool.delete();
    accept_base = 0;
    next_process = 0;
    received_top = 0;
    hold_count = 0;
    sw_busy = 1'b0;
    clear_seen = 1'b0;
    clear_cycle = -1;
    last_voq_processed = -1;
    last_context_processed = -1;
    last_dsc_cycle = cycle;
    // a transfer offered across the reset is offered again afterwards
    next_enq_valid = enq_queue.size() > 0;
    next_crd_valid = crd_queue.size() > 0;
    next_sw_valid = sw_queue.size() > 0;
  endfunction

  function automatic void environment_step();
    // reset clear
    if (clear_done && !clear_seen) begin
      clear_seen = 1'b1;
      clear_cycle = cycle;
    end
    if (clear_seen && !clear_done)
      fail("clear_done fell without a reset");
    if (!clear_seen && cycle - reset_release > CLEAR_LIMIT) begin
      fail($sformatf("clear_done not seen %0d cycles after reset", CLEAR_LIMIT));
      clear_seen = 1'b1;
    end
    if (!clear_done && (enq_ready || crd_ready || sw_ready))
      fail("an update port is ready before clear_done");
    if (bist_expected_quiet && !bist_mode && bist_fail != '0)
      fail($sformatf("bist_fail %b outside a self-test", bist_fail));

    if (bist_mode) begin
      if (dsc0_valid || dsc1_valid)
        fail("descriptor issued while bist_mode is 1");
      next_enq_valid = 1'b0;
      next_crd_valid = 1'b0;
      next_sw_valid = 1'b0;
      return;
    end

    // accepted transfers
    if ((enq_valid && enq_ready) || (crd_valid && crd_ready) || sw_done || dsc0_valid || dsc1_valid)
      last_activity = cycle;
    if (enq_valid && enq_ready) begin
      update_t update;
      update = enq_queue.pop_front();
      queued_words[update.voq] -= update.amount;
      apply_report(update.voq, update.amount);
      enq_count++;
    end
    if (crd_valid && crd_ready) begin
      update_t update;
      update = crd_queue.pop_front();
      queued_cells[update.voq] -= update.amount;
      apply_grant(update.voq, update.amount);
      crd_count++;
    end
    if (sw_done) begin
      if (!sw_busy)
        fail("sw_done without an outstanding access");
      else
        complete_access(sw_rdata);
    end
    if (sw_busy && sw_ready && cycle > sw_pending.accepted + 1)
      fail("sw_ready high while an access is outstanding");
    if (sw_busy && cycle - sw_pending.accepted > SW_LIMIT) begin
      fail($sformatf("software access to voq %0d not done after %0d cycles", sw_pending.access.voq, SW_LIMIT));
      sw_busy = 1'b0;
    end
    if (sw_valid && sw_ready) begin
      access_t access;
      bit compare;
      entry_t expected;
      access = sw_queue.pop_front();
      apply_access(access, compare, expected);
      sw_pending.access = access;
      sw_pending.compare = compare;
      sw_pending.expected = expected;
      sw_pending.accepted = cycle;
      sw_pending.barrier_low = accept_base;
      sw_pending.barrier_high = received_top;
      sw_busy = 1'b1;
    end

    // descriptors and links
    if (credit_log && dsc0_credit)
      credit_seen.push_back(cycle);
    run_links();
    if (dsc0_valid)
      receive(0, dsc0_data);
    if (dsc1_valid)
      receive(1, dsc1_data);
    if (count_window)
      window_cycles++;

    generate_updates();
    next_enq_valid = enq_queue.size() > 0;
    next_crd_valid = crd_queue.size() > 0;
    next_sw_valid = sw_queue.size() > 0 && !sw_busy;
  endfunction

  // test steps, taken at the falling edge
  task automatic step(int count = 1);
    repeat (count)
      @(negedge fabric_clk);
  endtask

  task automatic apply_reset(int length = 6);
    @(negedge fabric_clk);
    rst_n = 1'b0;
    step(length);
    rst_n = 1'b1;
  endtask

  task automatic wait_clear();
    int waited;
    waited = 0;
    while (!clear_done && waited < CLEAR_LIMIT + 10) begin
      step();
      waited++;
    end
    if (!clear_done)
      fail("clear_done did not rise");
    step();
  endtask

  task automatic start(int length = 6);
    apply_reset(length);
    wait_clear();
  endtask

  task automatic configure(bit enable, int max0, int max1);
    @(negedge fabric_clk);
    cfg_enable = enable;
    cfg_max0 = MAX_W'(max0);
    cfg_max1 = MAX_W'(max1);
    last_activity = cycle;
  endtask

  task automatic report(int v, int words);
    update_t update;
    update.voq = v;
    update.amount = words;
    enq_queue.push_back(update);
    queued_words[v] += words;
  endtask

  task automatic grant_cells(int v, int cells);
    update_t update;
    update.voq = v;
    update.amount = cells;
    crd_queue.push_back(update);
    queued_cells[v] += cells;
  endtask

  task automatic access_voq(logic [1:0] op, int v, logic [ENTRY_W-1:0] wdata = '0, bit final_check = 1'b0);
    access_t access;
    access.op = op;
    access.voq = v;
    access.wdata = wdata;
    access.final_check = final_check;
    sw_queue.push_back(access);
  endtask

  task automatic wait_access();
    longint waited;
    waited = 0;
    while ((sw_queue.size() > 0 || sw_busy) && waited < SW_LIMIT + 100) begin
      step();
      waited++;
    end
  endtask

  task automatic software_op(logic [1:0] op, int v, logic [ENTRY_W-1:0] wdata = '0);
    access_voq(op, v, wdata);
    wait_access();
  endtask

  task automatic write_entry(int v, entry_t entry);
    software_op(OP_WRITE, v, entry_pack(entry));
  endtask

  task automatic read_entry(int v, output entry_t entry);
    software_op(OP_READ, v);
    entry = entry_unpack(sw_last_rdata);
  endtask

  task automatic wait_updates();
    int waited;
    waited = 0;
    while ((enq_queue.size() > 0 || crd_queue.size() > 0 || sw_queue.size() > 0 || sw_busy) && waited < 20000) begin
      step();
      waited++;
    end
    if (waited >= 20000)
      fail("update queues did not empty");
  endtask

  // wait until the slice has nothing left to say
  task automatic drain(int idle = 64, int limit = 40000);
    int waited;
    wait_updates();
    waited = 0;
    while (waited < limit) begin
      if (cycle - last_activity >= idle && link_pool.size() == 0 && source_buffer[0].size() == 0 &&
          source_buffer[1].size() == 0 && accept_base == received_top)
        break;
      step();
      waited++;
    end
    if (waited >= limit)
      fail("descriptors did not drain");
    if (next_process != received_top)
      fail($sformatf("sequence gap: bursts up to %0d received, only %0d in order", received_top, next_process));
    for (int context_index = 0; context_index < CONTEXTS; context_index++)
      if (slice_credit[context_index] != SOURCE_DEPTH)
        fail($sformatf("context %0d holds %0d credits at rest", context_index, slice_credit[context_index]));
  endtask

  // read back a range of VOQs at rest and compare with the reference
  task automatic check_range(int low, int high, int stride = 1);
    for (int v = low; v <= high; v += stride) begin
      access_voq(OP_READ, v, '0, 1'b1);
      wait_access();
    end
  endtask

  task automatic check_list(int voqs[$]);
    foreach (voqs[i]) begin
      access_voq(OP_READ, voqs[i], '0, 1'b1);
      wait_access();
    end
  endtask

  // reports and grants may still be waiting for their slot when a read arrives on another port
  task automatic settle_updates(int v);
    wait_updates();
    while (cycle - last_enq[v] < RECENT || cycle - last_crd[v] < RECENT)
      step();
  endtask

  task automatic expect_entry(int v, entry_t expected, string what);
    entry_t seen;
    settle_updates(v);
    read_entry(v, seen);
    if (seen != expected)
      fail($sformatf("%s: voq %0d holds %s, expected %s", what, v, entry_text(seen), entry_text(expected)));
  endtask

  task automatic measure_window(int cycles, output real rate);
    @(negedge fabric_clk);
    window_picks = 0;
    window_cycles = 0;
    count_window = 1'b1;
    step(cycles);
    count_window = 1'b0;
    rate = real'(window_picks) / real'(window_cycles);
  endtask

  task automatic set_links(int policy, int percent = 100);
    link_policy = policy;
    link_accept_percent = percent;
  endtask

  task automatic release_holds();
    foreach (flights[u])
      flights[u].held = 1'b0;
    hold_count = 0;
  endtask

  task automatic stop_generators();
    gen_enq = 1'b0;
    gen_crd = 1'b0;
    gen_sw = 1'b0;
  endtask

  longint window_mark = 0;

  // sustained picks under full update load, then VOQs of one burst each
  task automatic test_workload();
    real rate;
    real one_burst_rate;
    longint earlier;
    longint first;
    longint last;
    int waited;

    slice_id = SLICE_W'(5);
    configure(1'b0, 64, 64);
    start();

    // one burst per VOQ
    for (int v = 0; v < SLICE_VOQS; v++)
      write_entry(v, make_entry(4, 64, 0, 1'b1));
    earlier = dsc_total;
    first = -1;
    configure(1'b1, 64, 64);
    waited = 0;
    while (dsc_total < earlier + SLICE_VOQS && waited < 20000) begin
      step();
      waited++;
      if (first < 0 && dsc_total > earlier)
        first = cycle;
    end
    last = cycle;
    if (dsc_total != earlier + SLICE_VOQS)
      fail($sformatf("one-burst phase gave %0d bursts for %0d VOQs", dsc_total - earlier, SLICE_VOQS));
    one_burst_rate = real'(SLICE_VOQS) / real'(last - first + 1);
    $display("one-burst VOQs: %0d bursts in %0d cycles, %0.2f picks per cycle", SLICE_VOQS, last - first + 1,
             one_burst_rate);
    drain();

    // backlog and credit for thousands of cycles, loaded with the scheduler off
    configure(1'b0, 64, 64);
    for (int v = 0; v < SLICE_VOQS; v++) begin
      report(v, 700);
      grant_cells(v, 60);
    end
    wait_updates();
    configure(1'b1, 64, 64);

    // full update load on every port, with small amounts
    gen_words_min = 1;
    gen_words_max = 32;
    gen_cells_min = 1;
    gen_cells_max = 4;
    gen_enq = 1'b1;
    gen_crd = 1'b1;
    gen_sw = 1'b1;
    gen_sw_reads_only = 1'b1;
    step(200);
    earlier = enq_count + crd_count;
    measure_window(4000, rate);
    $display("window of 4000 cycles: %0d descriptors, %0d updates accepted", window_picks,
             enq_count + crd_count - earlier);
    if (rate < 1.995)
      fail($sformatf("picks per cycle %0.3f under full update load", rate));
    stop_generators();
    drain(64, 60000);
    check_range(0, SLICE_VOQS - 1);
    $display("workload: conservation and final state of %0d VOQs checked", SLICE_VOQS);
    $display("FIGURE picks_per_cycle %0.2f", rate);
    $display("FIGURE one_burst_picks_per_cycle %0.2f", one_burst_rate);
  endtask

  // service bound with every VOQ eligible, and small eligible sets
  task automatic fairness_begin();
    foreach (last_served[v]) begin
      last_served[v] = cycle;
      max_gap[v] = 0;
      served[v] = 0;
    end
  endtask

  function automatic longint worst_gap(int v);
    longint gap;
    gap = max_gap[v];
    if (cycle - last_served[v] > gap)
      gap = cycle - last_served[v];
    return gap;
  endfunction

  // a small eligible set among loaded VOQs that are not eligible
  task automatic fairness_set(int voqs[$], string name, int cells, real min_rate);
    int least;
    longint gap;
    longint total;
    real rate;
    foreach (voqs[i])
      write_entry(voqs[i], make_entry(cells, cells * 16, 0, 1'b0));
    foreach (voqs[i])
      software_op(OP_ENABLE, voqs[i]);
    step(30);
    fairness_begin();
    step(400);
    least = 1 << 30;
    gap = 0;
    total = 0;
    foreach (voqs[i]) begin
      $display("%s: voq %0d served %0d times in 400 cycles, longest gap %0d", name, voqs[i], served[voqs[i]],
               worst_gap(voqs[i]));
      total += served[voqs[i]];
      if (served[voqs[i]] < least)
        least = served[voqs[i]];
      if (worst_gap(voqs[i]) > gap)
        gap = worst_gap(voqs[i]);
    end
    rate = real'(total) / 400.0;
    $display("%s: %0.2f picks per cycle", name, rate);
    if (rate < min_rate)
      fail($sformatf("%s: %0.2f picks per cycle, at least %0.2f expected", name, rate, min_rate));
    if (least < int'(total) / voqs.size() / 4)
      fail($sformatf("%s: a VOQ was served only %0d times", name, least));
    if (gap > 16)
      fail($sformatf("%s: a VOQ waited %0d cycles", name, gap));
    drain(64, 4000);
    check_list(voqs);
  endtask

  // one context alone serves a sparse set
  task automatic single_context(int context_index);
    int voqs[$];
    longint gap;
    int least;
    longint total;
    real rate;
    for (int v = 3; v < SLICE_VOQS; v += 37)
      voqs.push_back(v);
    configure(1'b0, context_index == 0 ? 16 : 0, context_index == 1 ? 16 : 0);
    foreach (voqs[i])
      write_entry(voqs[i], make_entry(20, 320, 0, 1'b1));
    configure(1'b1, context_index == 0 ? 16 : 0, context_index == 1 ? 16 : 0);
    step(20);
    fairness_begin();
    step(400);
    gap = 0;
    least = 1 << 30;
    total = 0;
    foreach (voqs[i]) begin
      if (worst_gap(voqs[i]) > gap)
        gap = worst_gap(voqs[i]);
      if (served[voqs[i]] < least)
        least = served[voqs[i]];
      total += served[voqs[i]];
    end
    rate = real'(total) / 400.0;
    $display("context %0d alone over %0d VOQs: longest wait %0d cycles, fewest services %0d, %0.2f picks per cycle",
             context_index, voqs.size(), gap, least, rate);
    if (rate < 0.985)
      fail($sformatf("context %0d alone made %0.3f picks per cycle", context_index, rate));
    if (gap > voqs.size() + 8)
      fail($sformatf("context %0d alone: a VOQ waited %0d cycles", context_index, gap));
    drain(64, 4000);
    check_list(voqs);
  endtask

  // one context alone over one macro: each pick takes the next eligible VOQ in its search direction, and
  // the macro is picked in every second cycle, since P2 skips the macro it picked in the previous cycle
  task automatic search_order(int context_index, int macro, int indices[$], int rounds, string name);
    int sorted[$];
    int position;
    int expected;
    bit order_failed;
    bit rate_failed;
    int voqs[$];

    sorted = indices;
    sorted.sort();
    if (context_index == 1)
      sorted.reverse();
    foreach (sorted[i])
      voqs.push_back(sorted[i] * STATE_MACROS + macro);

    configure(1'b0, 16, 16);
    start();
    foreach (voqs[i])
      write_entry(voqs[i], make_entry(200, 3200, 0, 1'b1));
    order_voq.delete();
    order_cycle.delete();
    order_on = 1'b1;
    configure(1'b1, context_index == 0 ? 16 : 0, context_index == 1 ? 16 : 0);
    step(2 * voqs.size() * rounds + 40);
    order_on = 1'b0;
    configure(1'b0, 16, 16);

    if (order_voq.size() < voqs.size() * rounds)
      fail($sformatf("%s, context %0d in macro %0d: %0d picks in %0d cycles, at least %0d expected", name,
                     context_index, macro, order_voq.size(), 2 * voqs.size() * rounds + 40, voqs.size() * rounds));
    order_failed = 1'b0;
    rate_failed = 1'b0;
    for (int i = 1; i < order_voq.size(); i++) begin
      position = -1;
      foreach (voqs[k])
        if (voqs[k] == order_voq[i - 1])
          position = k;
      expected = position < 0 ? -1 : voqs[(position + 1) % voqs.size()];
      if (order_voq[i] != expected && !order_failed) begin
        fail($sformatf("%s, context %0d in macro %0d: voq %0d picked after voq %0d, round robin gives %0d", name,
                       context_index, macro, order_voq[i], order_voq[i - 1], expected));
        order_failed = 1'b1;
      end
      if (order_cycle[i] - order_cycle[i - 1] != 2 && !rate_failed) begin
        fail($sformatf("%s, context %0d in macro %0d: voq %0d picked %0d cycles after voq %0d, 2 expected", name,
                       context_index, macro, order_voq[i], order_cycle[i] - order_cycle[i - 1], order_voq[i - 1]));
        rate_failed = 1'b1;
      end
    end
    drain(64, 4000);
    check_list(voqs);
  endtask

  // One context alone over every macro, with a pattern of its own in each. The context turns to the next macro
  // in every cycle, and within a macro each pick takes the next eligible VOQ in its search direction.
  task automatic search_macros(int context_index, int first[STATE_MACROS], int second[STATE_MACROS], int rounds);
    int sorted [STATE_MACROS][$];
    int previous [STATE_MACROS];
    int voqs[$];
    int position;
    int expected;
    int macro;
    bit order_failed;
    bit rate_failed;

    for (int m = 0; m < STATE_MACROS; m++) begin
      sorted[m] = '{first[m] * STATE_MACROS + m, second[m] * STATE_MACROS + m};
      sorted[m].sort();
      if (context_index == 1)
        sorted[m].reverse();
      voqs = {voqs, sorted[m]};
      previous[m] = -1;
    end

    configure(1'b0, 16, 16);
    start();
    foreach (voqs[i])
      write_entry(voqs[i], make_entry(200, 3200, 0, 1'b1));
    order_voq.delete();
    order_cycle.delete();
    order_on = 1'b1;
    configure(1'b1, context_index == 0 ? 16 : 0, context_index == 1 ? 16 : 0);
    step(voqs.size() * rounds + 40);
    order_on = 1'b0;
    configure(1'b0, 16, 16);

    if (order_voq.size() < voqs.size() * rounds)
      fail($sformatf("pairs of groups, context %0d: %0d picks, at least %0d expected", context_index, order_voq.size(),
                     voqs.size() * rounds));
    order_failed = 1'b0;
    rate_failed = 1'b0;
    for (int i = 0; i < order_voq.size(); i++) begin
      macro = macro_of(order_voq[i]);
      if (previous[macro] >= 0) begin
        position = -1;
        foreach (sorted[macro][k])
          if (sorted[macro][k] == previous[macro])
            position = k;
        expected = position < 0 ? -1 : sorted[macro][(position + 1) % sorted[macro].size()];
        if (order_voq[i] != expected && !order_failed) begin
          fail($sformatf("pairs of groups, context %0d in macro %0d: voq %0d picked after voq %0d, round robin gives %0d",
                         context_index, macro, order_voq[i], previous[macro], expected));
          order_failed = 1'b1;
        end
      end
      previous[macro] = order_voq[i];
      if (i > 0 && order_cycle[i] - order_cycle[i - 1] != 1 && !rate_failed) begin
        fail($sformatf("pairs of groups, context %0d: voq %0d picked %0d cycles after voq %0d, 1 expected", context_index,
                       order_voq[i], order_cycle[i] - order_cycle[i - 1], order_voq[i - 1]));
        rate_failed = 1'b1;
      end
    end
    drain(64, 4000);
    check_list(voqs);
  endtask

  // eligible patterns within a macro, by index
  task automatic search_patterns();
    int spread[$];
    int dense[$];
    int even[$];
    int odd[$];

    // one per group at every offset, a full group beside lone high offsets, and every row's halves apart
    for (int group = 0; group < 16; group++)
      spread.push_back(group * 16 + (7 * group + 3) % 16);
    for (int offset = 0; offset < 16; offset++)
      dense.push_back(offset);
    dense.push_back(7 * 16 + 15);
    dense.push_back(9 * 16 + 14);
    dense.push_back(12 * 16 + 1);
    dense.push_back(15 * 16);
    for (int index = 0; index < VOQS_PER_MACRO; index += 2) begin
      even.push_back(index);
      odd.push_back(index + 1);
    end

    for (int macro = 0; macro < STATE_MACROS; macro++) begin
      for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
        search_order(context_index, macro, spread, 3, "one VOQ per group");
        search_order(context_index, macro, dense, 3, "a full group and lone offsets");
      end
      search_order(0, macro, even, 2, "even halves");
      search_order(1, macro, odd, 2, "odd halves");
    end

    // two neighbouring groups alone, so that each group is in turn the only one above the pointer and the lowest
    for (int shift = 0; shift < 15; shift++) begin
      int first [STATE_MACROS];
      int second [STATE_MACROS];
      for (int macro = 0; macro < STATE_MACROS; macro++) begin
        int group;
        group = (shift + 4 * macro) % 15;
        first[macro] = group * 16 + (3 * group + macro) % 16;
        second[macro] = (group + 1) * 16 + (5 * group + macro) % 16;
      end
      for (int context_index = 0; context_index < CONTEXTS; context_index++)
        search_macros(context_index, first, second, 3);
    end
    $display("search order: round robin in both directions and a pick every second cycle in every macro");
  endtask

  task automatic test_fairness();
    longint gap;
    int worst;
    int least;
    int voqs[$];
    int pattern;

    slice_id = SLICE_W'(2);
    configure(1'b0, 16, 16);
    start();
    for (int v = 0; v < SLICE_VOQS; v++)
      write_entry(v, make_entry(30, 480, 0, 1'b1));
    configure(1'b1, 16, 16);
    step(200);
    fairness_begin();
    step(4096);
    gap = 0;
    worst = 0;
    least = 1 << 30;
    for (int v = 0; v < SLICE_VOQS; v++) begin
      if (worst_gap(v) > gap) begin
        gap = worst_gap(v);
        worst = v;
      end
      if (served[v] < least)
        least = served[v];
    end
    $display("every VOQ eligible: longest wait %0d cycles (voq %0d), fewest services %0d in 4096 cycles", gap,
             worst, least);
    if (gap > SLICE_VOQS + SLICE_VOQS / 8)
      fail($sformatf("voq %0d waited %0d cycles with every VOQ eligible", worst, gap));
    if (least < 6)
      fail($sformatf("a VOQ was served only %0d times in 4096 cycles", least));

    // decoys: disabled with credit or backlog or both, and enabled with only one of them
    start();
    configure(1'b1, 16, 16);
    for (int v = 0; v < SLICE_VOQS; v++) begin
      pattern = (v / STATE_MACROS) % 4;
      if (pattern == 0 || pattern == 2)
        report(v, 50);
      if (pattern == 0 || pattern == 1)
        grant_cells(v, 3);
    end
    wait_updates();
    for (int v = 0; v < 128; v++) begin
      pattern = (v / STATE_MACROS) % 4;
      if (pattern == 1 || pattern == 2)
        access_voq(OP_ENABLE, v);
    end
    wait_access();
    voqs = '{13, 15, 274, 785};
    fairness_set(voqs, "eligible set {13, 15, 274, 785}", 300, 1.9);
    voqs = '{1, 5, 9, 1021};
    fairness_set(voqs, "one macro {1, 5, 9, 1021}", 150, 0.95);

    // one eligible VOQ per macro leaves no turn to spare for a stale bitmap bit
    voqs = '{100, 201, 302, 403};
    fairness_set(voqs, "one per macro {100, 201, 302, 403}", 300, 1.95);
    check_range(0, SLICE_VOQS - 1, 5);

    single_context(0);
    single_context(1);
    search_patterns();
  endtask

  // update slots: a stream of reports to the only eligible VOQ, and picks under update load
  task automatic test_updates();
    real rate;
    int voqs[$];

    slice_id = SLICE_W'(7);
    configure(1'b1, 64, 64);
    start();

    write_entry(6, make_entry(0, 0, 0, 1'b1));
    gen_enq_low = 6;
    gen_enq_high = 6;
    gen_crd_low = 6;
    gen_crd_high = 6;
    gen_sw_low = 6;
    gen_sw_high = 6;
    gen_words_min = 1;
    gen_words_max = 8;
    gen_cells_min = 1;
    gen_cells_max = 2;
    gen_enq = 1'b1;
    step(20);
    gen_crd = 1'b1;
    gen_sw = 1'b1;
    gen_sw_reads_only = 1'b1;
    step(20);
    fairness_begin();
    window_mark = enq_count;
    step(1000);
    $display("only eligible voq 6: %0d bursts, longest gap %0d cycles, %0d reports in 1000 cycles", served[6],
             worst_gap(6), enq_count - window_mark);
    if (served[6] < 100 || worst_gap(6) > 32)
      fail($sformatf("voq 6 starved by its own reports: %0d bursts, gap %0d", served[6], worst_gap(6)));
    stop_generators();
    drain();
    voqs = '{6};
    check_list(voqs);

    // A report offered in every cycle to the only eligible VOQ takes every slot it can get. Picks must still
    // come at least every second cycle, and from each context at least once in five.
    configure(1'b1, 1, 1);
    write_entry(6, make_entry(1000, 30000, 0, 1'b1));
    gen_words_min = 1;
    gen_words_max = 4;
    gen_enq = 1'b1;
    step(30);
    begin
      longint last_any;
      longint last_context [CONTEXTS];
      longint gap_any;
      longint gap_context;
      last_any = cycle;
      last_context = '{cycle, cycle};
      gap_any = 0;
      gap_context = 0;
      window_mark = enq_count;
      repeat (600) begin
        step();
        if (dsc0_valid || dsc1_valid) begin
          if (cycle - last_any > gap_any)
            gap_any = cycle - last_any;
          last_any = cycle;
        end
        for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
          if (context_index == 0 ? dsc0_valid : dsc1_valid) begin
            if (cycle - last_context[context_index] > gap_context)
              gap_context = cycle - last_context[context_index];
            last_context[context_index] = cycle;
          end
        end
      end
      $display("report in every cycle to voq 6: %0d reports in 600 cycles, picks at most %0d apart, %0d from one context",
               enq_count - window_mark, gap_any, gap_context);
      if (gap_any > 2 || gap_context > 5)
        fail($sformatf("voq 6 under a report in every cycle: picks %0d cycles apart, %0d from one context", gap_any,
                       gap_context));
    end
    stop_generators();
    drain();
    check_list(voqs);

    // updates held on two macros, reads on a third
    configure(1'b0, 64, 64);
    for (int v = 0; v < 128; v++)
      write_entry(v, make_entry(200, 3200, 0, 1'b1));
    configure(1'b1, 64, 64);
    gen_enq_low = 0;
    gen_enq_high = 127;
    gen_enq_macro = 0;
    gen_crd_low = 0;
    gen_crd_high = 127;
    gen_crd_macro = 1;
    gen_sw_low = 0;
    gen_sw_high = 127;
    gen_sw_macro = 2;
    gen_words_min = 1;
    gen_words_max = 16;
    gen_cells_min = 1;
    gen_cells_max = 1;
    gen_enq = 1'b1;
    gen_crd = 1'b1;
    gen_sw = 1'b1;
    step(100);
    measure_window(1000, rate);
    $display("updates on macros 0 and 1, reads on macro 2: %0.2f picks per cycle", rate);
    if (rate < 1.995)
      fail($sformatf("picks per cycle %0.3f with updates on two macros", rate));

    // every update on one macro
    gen_crd_macro = 0;
    gen_sw_macro = 0;
    step(50);
    measure_window(400, rate);
    $display("every update on macro 0: %0.2f picks per cycle", rate);
    if (rate < 1.995)
      fail($sformatf("picks per cycle %0.3f with updates on one macro", rate));
    stop_generators();
    gen_enq_macro = -1;
    gen_crd_macro = -1;
    gen_sw_macro = -1;
    drain(64, 8000);
    check_range(0, 127);
  endtask

  // both VOQs of one row in consecutive slots
  task automatic row_pair(int a, int b);
    int voqs[$];
    voqs = '{a, b};

    // a is picked while b takes reports and grants
    write_entry(a, make_entry(10, 150, 0, 1'b0));
    write_entry(b, make_entry(0, 0, 0, 1'b0));
    software_op(OP_ENABLE, a);
    for (int i = 0; i < 40; i++) begin
      report(b, i + 1);
      grant_cells(b, 1 + i % 3);
    end
    drain();
    check_list(voqs);

    // a is picked while b is written and read
    write_entry(a, make_entry(10, 150, 7, 1'b0));
    software_op(OP_ENABLE, a);
    for (int i = 0; i < 12; i++) begin
      access_voq(OP_WRITE, b, entry_pack(make_entry(i * 83 % 1024, i * 5417 % 65536, i % 16, 1'b0, i[0])));
      access_voq(OP_READ, b);
      wait_access();
    end
    drain();
    check_list(voqs);

    // both are picked, alternating in one macro
    write_entry(a, make_entry(8, 100, 5, 1'b0));
    write_entry(b, make_entry(8, 100, 9, 1'b0));
    software_op(OP_ENABLE, a);
    software_op(OP_ENABLE, b);
    drain();
    check_list(voqs);

    // b is picked while a takes reports, grants and reads
    write_entry(a, make_entry(0, 0, 0, 1'b0));
    write_entry(b, make_entry(10, 150, 3, 1'b0));
    software_op(OP_ENABLE, b);
    for (int i = 0; i < 40; i++) begin
      report(a, 41 - i);
      grant_cells(a, 2);
    end
    drain();
    for (int i = 0; i < 4; i++) begin
      access_voq(OP_READ, a);
      wait_access();
    end
    check_list(voqs);
    $display("row pair %0d and %0d (macro %0d row %0d): picks of one with updates of the other checked", a, b,
             macro_of(a), row_of(a));
  endtask

  // a grant to one half of a row and a report to the other half a few slots later, so that the report's read
  // meets the grant's write and must take the row from the W register
  task automatic forwarding(int gap, bit middle);
    int voqs[$];
    voqs = '{0, STATE_MACROS, 2 * STATE_MACROS};
    write_entry(0, make_entry(10 + gap, 100, 3, 1'b0));
    write_entry(STATE_MACROS, make_entry(20, 200 + gap, 5, 1'b0));
    write_entry(2 * STATE_MACROS, make_entry(30, 300, 7, 1'b0));
    step(4);
    grant_cells(0, 5 + gap);
    if (middle) begin
      step(1);
      report(2 * STATE_MACROS, 11);
      step(gap - 1);
    end
    else begin
      step(gap);
    end
    report(STATE_MACROS, 40 + gap);
    wait_updates();
    step(RECENT);
    check_list(voqs);
  endtask

  task automatic test_row();
    slice_id = SLICE_W'(1);
    configure(1'b1, 3, 3);
    start();
    for (int gap = 1; gap <= 3; gap++)
      forwarding(gap, 1'b0);
    forwarding(2, 1'b1);
    $display("forwarding: grant and report to the two halves of a row one to three slots apart checked");
    row_pair(0, STATE_MACROS);
    row_pair(1, 1 + STATE_MACROS);
    row_pair(SLICE_VOQS - 2 * STATE_MACROS + 2, SLICE_VOQS - STATE_MACROS + 2);
    row_pair(8 * STATE_MACROS + 3, 9 * STATE_MACROS + 3);
  endtask

  // back-to-back picks of one VOQ by both contexts
  task automatic test_pair();
    int voqs[$];
    longint pairs;

    slice_id = SLICE_W'(6);
    configure(1'b1, 20, 20);
    start();

    // context 0 has a deep queue when voq 8 becomes eligible
    write_entry(8, make_entry(2, 100, 12, 1'b0));
    configure(1'b0, 20, 20);
    for (int v = 100; v < 140; v++)
      write_entry(v, make_entry(5, 80, 0, 1'b1));
    source_stall[0] = 1'b1;
    configure(1'b1, 20, 20);
    step(60);
    software_op(OP_ENABLE, 8);
    step(20);
    source_stall[0] = 1'b0;
    drain();
    voqs = '{8};
    check_list(voqs);
    check_range(100, 139);

    // one VOQ alone, different maxima, scrambled returns
    configure(1'b1, 20, 7);
    pairs = same_voq_pairs;
    source_stall_percent = 30;
    write_entry(8, make_entry(30, 400, 3, 1'b1));
    step(300);
    source_stall_percent = 0;
    drain();
    check_list(voqs);
    $display("voq 8 alone: %0d back-to-back picks by different contexts", same_voq_pairs - pairs);
    if (same_voq_pairs == pairs)
      fail("no back-to-back picks of one VOQ by both contexts");

    // two VOQs of one macro with random links
    set_links(LINKS_RANDOM, 40);
    source_stall_percent = 25;
    write_entry(8, make_entry(40, 700, 11, 1'b1));
    write_entry(8 + STATE_MACROS, make_entry(40, 700, 1, 1'b1));
    step(400);
    set_links(LINKS_READY);
    source_stall_percent = 0;
    drain();
    voqs = '{8, 8 + STATE_MACROS};
    check_list(voqs);
    $display("pair: sequence order, per-context order and residue chains checked, widest span %0d", max_span);
  endtask

  // disable rules
  task automatic wait_for_bursts(int v, int count, int limit = 2000);
    int start_count;
    int waited;
    start_count = served[v];
    waited = 0;
    while (served[v] < start_count + count && waited < limit) begin
      step();
      waited++;
    end
    if (served[v] < start_count + count)
      fail($sformatf("voq %0d gave no bursts", v));
  endtask

  task automatic test_disable();
    int voqs[$];
    entry_t kept;
    longint latency;
    int streaming;

    slice_id = SLICE_W'(4);
    configure(1'b1, 5, 5);
    start();
    streaming = 9;
    voqs = '{9};

    // the only eligible VOQ disabled in traffic, once in every macro
    for (int macro = 0; macro < STATE_MACROS; macro++) begin
      int v;
      v = 41 * STATE_MACROS + macro;
      voqs = '{v};
      write_entry(v, make_entry(100, 4000, 0, 1'b1));
      wait_for_bursts(v, 23 + macro);
      software_op(OP_DISABLE, v);
      step(40);
      drain();
      check_list(voqs);
    end

    // picks chosen before the disable reach stage S after it and must be empty; the links then take one burst
    // at a time, so any burst picked after the disable still waits when the disable completes
    for (int macro = 0; macro < STATE_MACROS; macro++) begin
      int v;
      longint earlier;
      v = 57 * STATE_MACROS + macro;
      voqs = '{v};
      write_entry(v, make_entry(300, 9000, 0, 1'b1));
      wait_for_bursts(v, 12);
      set_links(LINKS_STOPPED);
      step(3);
      access_voq(OP_DISABLE, v);
      step(40);
      earlier = received_top;
      set_links(LINKS_SLOW);
      wait_access();
      set_links(LINKS_READY);
      drain();
      if (received_top != earlier)
        fail($sformatf("voq %0d gave %0d bursts after its disable was applied", v, received_top - earlier));
      check_list(voqs);
    end

    voqs = '{9};
    write_entry(streaming, make_entry(100, 4000, 0, 1'b0));
    kept = '0;
    for (int attempt = 0; attempt < 4 && kept.residue == 0; attempt++) begin
      software_op(OP_ENABLE, streaming);
      wait_for_bursts(streaming, 37 + attempt);
      software_op(OP_DISABLE, streaming);
      step(100);
      drain();
      read_entry(streaming, kept);
      $display("disabled in traffic after %0d bursts, kept %s", served[streaming], entry_text(kept));
      if (kept.enable)
        fail("enable still set after the disable completed");
      check_list(voqs);
    end
    if (kept.residue == 0)
      fail("no disable in traffic caught an open cell");

    // enabled again, its next burst starts at the kept residue
    software_op(OP_ENABLE, streaming);
    wait_for_bursts(streaming, 20);
    software_op(OP_DISABLE, streaming);
    drain();
    check_list(voqs);

    // a disable waits for withheld acceptances
    software_op(OP_ENABLE, streaming);
    wait_for_bursts(streaming, 10);
    set_links(LINKS_STOPPED);
    step(10);
    access_voq(OP_DISABLE, streaming);
    step(150);
    if (!sw_busy)
      fail("disable completed while acceptances were withheld");
    set_links(LINKS_READY);
    wait_access();
    step(50);
    drain();
    check_list(voqs);

    // a write to another VOQ waits too
    software_op(OP_ENABLE, streaming);
    wait_for_bursts(streaming, 10);
    set_links(LINKS_STOPPED);
    step(10);
    access_voq(OP_WRITE, 20, entry_pack(make_entry(3, 33, 0, 1'b0)));
    step(150);
    if (!sw_busy)
      fail("write completed while acceptances were withheld");
    set_links(LINKS_READY);
    wait_access();
    software_op(OP_DISABLE, streaming);
    drain();
    voqs = '{9, 20};
    check_list(voqs);

    // an open cell written in survives a disable and the next enable starts there
    write_entry(30, make_entry(2, 50, 9, 1'b0));
    software_op(OP_DISABLE, 30);
    expect_entry(30, make_entry(2, 50, 9, 1'b0), "disable of a VOQ with an open cell");
    software_op(OP_ENABLE, 30);
    drain();
    voqs = '{30};
    check_list(voqs);

    // grant to descriptor
    write_entry(40, make_entry(0, 100, 0, 1'b1));
    step(20);
    grant_cells(40, 1);
    wait_for_bursts(40, 1, 200);
    latency = last_served[40] - last_crd[40];
    $display("grant accepted to descriptor: %0d cycles", latency);
    if (latency > 15)
      fail($sformatf("grant to descriptor took %0d cycles", latency));
    drain();
    voqs = '{40};
    check_list(voqs);

    // bursts held for want of a credit
    configure(1'b1, 16, 0);
    for (int offset = 5; offset <= 14; offset++)
      held_pair(offset, int'(latency));
    configure(1'b1, 5, 5);
    $display("disable: no burst after completion, completion after acceptances, residue kept across enable");
  endtask

  // Two VOQs granted one cycle apart while context 0 has no credit, the credits coming back from the given
  // offset after the first grant. The first burst finds its queue free, and the second finds it free or busy
  // as the first leaves early or late. A pick comes 4 cycles before the descriptor of an idle context with a
  // credit, so it lies grant_latency - 4 cycles after its grant.
  task automatic held_pair(int offset, int grant_latency);
    int voqs [2];
    int filler;
    longint pick [2];
    longint credit [2];
    longint expected [2];
    longint seen [2];

    filler = 70 * STATE_MACROS;
    voqs = '{70 * STATE_MACROS + 1, 70 * STATE_MACROS + 2};

    // four filler bursts wait at the stalled source and take every credit
    source_stall[0] = 1'b1;
    foreach (voqs[i])
      write_entry(voqs[i], make_entry(0, 16, 0, 1'b1));
    write_entry(filler, make_entry(4, 64, 0, 1'b1));
    step(40);
    if (slice_credit[0] != 0)
      fail($sformatf("bench: context 0 still holds %0d credits behind the stalled source", slice_credit[0]));

    credit_seen.delete();
    credit_log = 1'b1;
    foreach (voqs[i])
      grant_cells(voqs[i], 1);
    wait_updates();
    while (cycle < last_crd[voqs[0]] + offset)
      step();
    source_stall[0] = 1'b0;
    foreach (voqs[i])
      wait_for_bursts(voqs[i], 1, 200);
    credit_log = 1'b0;

    foreach (voqs[i]) begin
      pick[i] = last_crd[voqs[i]] + grant_latency - 4;
      credit[i] = credit_seen.size() > i ? credit_seen[i] : -1;
      seen[i] = last_served[voqs[i]];
    end
    expected[0] = pick[0] + 4;
    if (credit[0] + 2 > expected[0])
      expected[0] = credit[0] + 2;
    expected[1] = seen[0] <= pick[1] + 4 ? pick[1] + 4 : pick[1] + 7;
    if (seen[0] + 1 > expected[1])
      expected[1] = seen[0] + 1;
    if (credit[1] + 2 > expected[1])
      expected[1] = credit[1] + 2;
    foreach (voqs[i])
      if (seen[i] != expected[i] || credit[i] < 0)
        fail($sformatf("held burst %0d of voq %0d: descriptor %0d cycles after its pick, %0d expected (credit %0d cycles after the pick)",
                       i, voqs[i], seen[i] - pick[i], expected[i] - pick[i], credit[i] - pick[i]));
    $display("held pair, credits from %0d cycles after the first pick: descriptors %0d and %0d cycles after their picks",
             credit[0] - pick[0], seen[0] - pick[0], seen[1] - pick[1]);
    drain();
  endtask

  // sequence window with one old burst held
  task automatic test_window();
    longint earlier;
    longint outstanding;

    slice_id = SLICE_W'(0);
    configure(1'b0, 16, 16);
    start();
    for (int v = 0; v < 64; v++)
      write_entry(v, make_entry(20, 320, 0, 1'b1));
    configure(1'b1, 16, 16);
    step(50);

    max_span = 0;
    hold_from = received_top;
    hold_count = 1;
    step(400);
    outstanding = received_top - accept_base;
    $display("one burst held: %0d outstanding, widest span %0d, last descriptor %0d cycles ago", outstanding,
             max_span, cycle - last_dsc_cycle);
    // a stop one short of the window is accepted, since the package states the window as a strict bound
    if (max_span > SEQ_WINDOW || outstanding < SEQ_WINDOW - 1 || outstanding > SEQ_WINDOW)
      fail($sformatf("slice stopped at %0d outstanding, the window is %0d", outstanding, SEQ_WINDOW));
    if (cycle - last_dsc_cycle < 100)
      fail("slice kept issuing with its window full");
    earlier = dsc_total;
    release_holds();
    step(100);
    if (dsc_total - earlier < 100)
      fail($sformatf("slice resumed with only %0d bursts in 100 cycles", dsc_total - earlier));

    // several held bursts under random links
    set_links(LINKS_RANDOM, 50);
    hold_from = received_top + 5;
    hold_count = 3;
    step(300);
    release_holds();
    step(100);
    set_links(LINKS_READY);
    drain();
    check_range(0, 63);

    // One VOQ alone with burst n held and every later burst accepted promptly. The slice reserves a number for
    // each of up to ten picks in flight, so with one pick a cycle it may stop that many short of the window.
    begin
      longint held;
      int voqs[$];
      voqs = '{201};
      configure(1'b1, 4, 4);
      write_entry(201, make_entry(1000, 60000, 0, 1'b1));
      step(30);
      held = received_top + 2;
      hold_from = held;
      hold_count = 1;
      max_span = 0;
      step(300);
      $display("voq 201 alone with burst %0d held: bursts sent up to %0d, widest span %0d", held, received_top - 1,
               max_span);
      if (received_top > held + SEQ_WINDOW || received_top < held + SEQ_WINDOW - 10)
        fail($sformatf("voq 201 alone sent bursts up to %0d with burst %0d held, %0d to %0d expected",
                       received_top - 1, held, held + SEQ_WINDOW - 11, held + SEQ_WINDOW - 1));
      if (cycle - last_dsc_cycle < 100)
        fail("slice kept issuing with its window full");
      release_holds();
      step(50);
      if (received_top < held + SEQ_WINDOW + 20)
        fail($sformatf("voq 201 resumed with only %0d bursts in 50 cycles", received_top - held - SEQ_WINDOW + 1));
      software_op(OP_DISABLE, 201);
      drain();
      check_list(voqs);
    end
    $display("window: stop before reuse, resume after release, conservation of 65 VOQs checked");
  endtask

  // saturation, zero updates and software access
  task automatic test_saturation();
    entry_t entry;
    int voqs[$];

    slice_id = SLICE_W'(3);
    configure(1'b1, 64, 64);
    start();

    // credit
    write_entry(10, make_entry(1000, 0, 0, 1'b1));
    grant_cells(10, 23);
    wait_updates();
    expect_entry(10, make_entry(1023, 0, 0, 1'b1), "grant to exactly full credit");
    grant_cells(10, 1);
    wait_updates();
    expect_entry(10, make_entry(1023, 0, 0, 1'b1, 1'b1), "grant beyond full credit");
    write_entry(11, make_entry(900, 0, 4, 1'b0));
    grant_cells(11, 255);
    grant_cells(11, 255);
    wait_updates();
    expect_entry(11, make_entry(1023, 0, 4, 1'b0, 1'b1), "two grants beyond full credit");

    // backlog
    write_entry(12, make_entry(0, 65000, 0, 1'b1));
    report(12, 535);
    wait_updates();
    expect_entry(12, make_entry(0, 65535, 0, 1'b1), "report to exactly full backlog");
    report(12, 1);
    wait_updates();
    expect_entry(12, make_entry(0, 65535, 0, 1'b1, 1'b1), "report beyond full backlog");
    write_entry(13, make_entry(7, 64600, 0, 1'b0));
    report(13, 1024);
    grant_cells(13, 255);
    report(13, 1024);
    grant_cells(13, 255);
    grant_cells(13, 255);
    grant_cells(13, 255);
    wait_updates();
    expect_entry(13, make_entry(1023, 65535, 0, 1'b0, 1'b1), "reports and grants beyond both fields");

    // both fields up to their limits in every macro, from a backlog whose upper bits are not all ones
    for (int macro = 0; macro < STATE_MACROS; macro++) begin
      int v;
      v = 4 * STATE_MACROS + macro;
      write_entry(v, make_entry(1000, 61400, 0, 1'b0));
      report(v, 1000);
      grant_cells(v, 23);
      wait_updates();
      expect_entry(v, make_entry(1023, 62400, 0, 1'b0), "report across the upper backlog bits");
      report(v, 1024);
      report(v, 1024);
      report(v, 1087);
      wait_updates();
      expect_entry(v, make_entry(1023, 65535, 0, 1'b0), "reports to exactly full backlog");
      report(v, 1);
      grant_cells(v, 1);
      wait_updates();
      expect_entry(v, make_entry(1023, 65535, 0, 1'b0, 1'b1), "report and grant beyond both fields");
      write_entry(v, '0);
    end

    // zero updates change nothing
    write_entry(14, make_entry(5, 7, 3, 1'b0));
    report(14, 0);
    grant_cells(14, 0);
    wait_updates();
    expect_entry(14, make_entry(5, 7, 3, 1'b0), "report and grant of zero");
    report(14, 1024);
    wait_updates();
    expect_entry(14, make_entry(5, 1031, 3, 1'b0), "report of 1024 words");

    // overflow is sticky until written
    report(12, 0);
    grant_cells(12, 1);
    wait_updates();
    drain();
    voqs = '{10, 11, 12, 13, 14};
    check_list(voqs);
    write_entry(12, make_entry(2, 40, 0, 1'b0, 1'b0));
    expect_entry(12, make_entry(2, 40, 0, 1'b0, 1'b0), "write clears overflow");

    // software write and read of every field, all macros and both halves
    configure(1'b0, 64, 64);
    for (int i = 0; i < 64; i++) begin
      int v;
      logic [ENTRY_W-1:0] pattern;
      v = (i * 97 + i / 8) % SLICE_VOQS;
      case (i % 4)
        0: pattern = 32'hFFFF_FFFF;
        1: pattern = 32'hAAAA_AAAA;
        2: pattern = 32'h5555_5555;
        default: pattern = random_next();
      endcase
      software_op(OP_WRITE, v, pattern);
      software_op(OP_READ, v);
      if (sw_last_rdata != pattern)
        fail($sformatf("voq %0d written %h, read %h", v, pattern, sw_last_rdata));
    end
    for (int v = SLICE_VOQS - 2 * STATE_MACROS; v < SLICE_VOQS; v++) begin
      software_op(OP_WRITE, v, ~ENTRY_W'(v) ^ 32'h4000_0000);
      software_op(OP_READ, v);
      if (sw_last_rdata != (~ENTRY_W'(v) ^ 32'h4000_0000))
        fail($sformatf("voq %0d read %h", v, sw_last_rdata));
    end
    for (int i = 0; i < 64; i++)
      software_op(OP_WRITE, (i * 97 + i / 8) % SLICE_VOQS, '0);
    for (int v = SLICE_VOQS - 2 * STATE_MACROS; v < SLICE_VOQS; v++)
      software_op(OP_WRITE, v, '0);
    configure(1'b1, 64, 64);

    // a saturated VOQ still sends
    write_entry(12, make_entry(0, 65535, 0, 1'b1, 1'b1));
    grant_cells(12, 9);
    drain();
    voqs = '{12};
    check_list(voqs);
    $display("saturation: credit and backlog saturate with overflow, zero updates, software access checked");
  endtask

  // reset alone in traffic
  task automatic test_reset();
    int voqs[$];
    longint accepted_at;

    slice_id = SLICE_W'(6);
    configure(1'b1, 32, 32);
    start();
    for (int v = 32; v < SLICE_VOQS; v += 31)
      write_entry(v, make_entry(1, 5, 0, 1'b0));

    // picks and updates fight for macro 0 when each reset comes
    for (int round = 0; round < 3; round++) begin
      for (int v = 0; v < 32; v += STATE_MACROS)
        write_entry(v, make_entry(10, 300, 0, 1'b1));
      gen_enq_low = 0;
      gen_enq_high = 31;
      gen_enq_macro = 0;
      gen_crd_low = 0;
      gen_crd_high = 31;
      gen_crd_macro = 0;
      gen_sw_low = 0;
      gen_sw_high = 31;
      gen_sw_macro = 0;
      gen_sw_reads_only = 1'b1;
      gen_words_min = 1;
      gen_words_max = 40;
      gen_cells_min = 1;
      gen_cells_max = 3;
      gen_enq = 1'b1;
      gen_crd = 1'b1;
      gen_sw = 1'b1;
      set_links(LINKS_RANDOM, 70);
      step(100 + 37 * round);

      // reset for four cycles, with a transfer waiting on each port
      stop_generators();
      @(negedge fabric_clk);
      rst_n = 1'b0;
      enq_queue.delete();
      crd_queue.delete();
      sw_queue.delete();
      report(5, 100);
      grant_cells(5, 3);
      access_voq(OP_ENABLE, 5);
      step(4);
      rst_n = 1'b1;
      accepted_at = enq_count;
      wait_clear();
      wait_access();
      wait_updates();
      $display("reset of 4 cycles in traffic: clear_done %0d cycles after release", clear_cycle - reset_release);
      if (enq_count != accepted_at + 1)
        fail("report offered across the reset was not accepted");
      set_links(LINKS_READY);
      drain();
      check_range(0, 31);
    end
    gen_enq_macro = -1;
    gen_crd_macro = -1;
    gen_sw_macro = -1;
    check_range(32, SLICE_VOQS - 1, 31);

    // reset with a disable waiting for withheld acceptances
    write_entry(7, make_entry(50, 2000, 0, 1'b1));
    wait_for_bursts(7, 5);
    set_links(LINKS_STOPPED);
    access_voq(OP_DISABLE, 7);
    step(30);
    apply_reset(10);
    set_links(LINKS_READY);
    wait_clear();
    check_range(0, 15);
    write_entry(7, make_entry(2, 40, 0, 1'b1));
    drain();
    voqs = '{7};
    check_list(voqs);
    $display("reset: ports quiet in reset, state cleared, sequence restarts, first-cycle transfers accepted");
  endtask

  // collar operations
  task automatic bist_op(bit write, int row, logic [1:0] pattern, bit mask = 1'b0);
    @(negedge fabric_clk);
    bist_valid = 1'b1;
    bist_write = write;
    bist_addr = BIST_ADDR_W'(row);
    bist_pattern = pattern;
    bist_mask = mask;
  endtask

  task automatic bist_idle(int count);
    @(negedge fabric_clk);
    bist_valid = 1'b0;
    bist_write = 1'b0;
    step(count - 1);
  endtask

  // march C- over every row with one background
  task automatic march(bit checkerboard, output int operations);
    logic [1:0] zero;
    logic [1:0] one;
    zero = {checkerboard, 1'b0};
    one = {checkerboard, 1'b1};
    operations = 0;
    for (int row = 0; row < ROWS; row++) begin
      bist_op(1'b1, row, zero);
      operations++;
    end
    for (int row = 0; row < ROWS; row++) begin
      bist_op(1'b0, row, zero);
      bist_op(1'b1, row, one);
      operations += 2;
    end
    for (int row = 0; row < ROWS; row++) begin
      bist_op(1'b0, row, one);
      bist_op(1'b1, row, zero);
      operations += 2;
    end
    for (int row = ROWS - 1; row >= 0; row--) begin
      bist_op(1'b0, row, zero);
      bist_op(1'b1, row, one);
      operations += 2;
    end
    for (int row = ROWS - 1; row >= 0; row--) begin
      bist_op(1'b0, row, one);
      bist_op(1'b1, row, zero);
      operations += 2;
    end
    for (int row = 0; row < ROWS; row++) begin
      bist_op(1'b0, row, zero);
      operations++;
    end
  endtask

  // masked write of a pattern over its inverse
  task automatic mask_step(output int operations);
    operations = 0;
    for (int row = 0; row < ROWS; row++) begin
      bist_op(1'b1, row, 2'b01);
      bist_op(1'b1, row, 2'b00, 1'b1);
      operations += 2;
    end
    for (int row = 0; row < ROWS; row++) begin
      bist_op(1'b0, row, 2'b00, 1'b1);
      operations++;
    end
    for (int row = 0; row < ROWS; row++) begin
      bist_op(1'b1, row, 2'b10);
      bist_op(1'b1, row, 2'b11, 1'b1);
      bist_op(1'b0, row, 2'b11, 1'b1);
      operations += 3;
    end
  endtask

  function automatic int ones(logic [SLICE_MACROS-1:0] bits);
    int count;
    count = 0;
    for (int i = 0; i < SLICE_MACROS; i++)
      count += int'(bits[i]);
    return count;
  endfunction

  task automatic traffic_check(int low, int high);
    for (int v = low; v <= high; v++)
      write_entry(v, make_entry(3, 100 + v, v % 16, 1'b1));
    drain();
    check_range(low, high);
  endtask

  task automatic test_bist();
    int fault;
    bit faulty;
    int operations;
    int total;

    faulty = $value$plusargs("mbist_fault=%d", fault);
    slice_id = SLICE_W'(7);
    configure(1'b1, 24, 40);
    start();
    traffic_check(0, 15);

    // march with solid and checkerboard backgrounds, then the mask step
    bist_expected_quiet = 1'b0;
    @(negedge fabric_clk);
    bist_mode = 1'b1;
    bist_idle(8);
    if (bist_fail != '0)
      fail("bist_fail not cleared when bist_mode rose");
    total = 0;
    march(1'b0, operations);
    total += operations;
    march(1'b1, operations);
    total += operations;
    mask_step(operations);
    total += operations;
    bist_idle(10);
    $display("march C- with two backgrounds and the mask step: %0d operations, bist_fail %b", total, bist_fail);
    if (!faulty && bist_fail != '0)
      fail($sformatf("bist_fail %b on fault-free macros", bist_fail));
    if (faulty && ones(bist_fail) != 1)
      fail($sformatf("planted fault in macro instance %0d gave bist_fail %b", fault, bist_fail));

    // sticky until bist_mode rises again
    if (faulty) begin
      logic [SLICE_MACROS-1:0] seen;
      seen = bist_fail;
      @(negedge fabric_clk);
      bist_mode = 1'b0;
      step(5);
      if (bist_fail != seen)
        fail("bist_fail not held after bist_mode fell");
      @(negedge fabric_clk);
      bist_mode = 1'b1;
      bist_idle(5);
      if (bist_fail != '0)
        fail("bist_fail not cleared when bist_mode rose again");
      bist_op(1'b1, 5, 2'b01);
      bist_op(1'b0, 5, 2'b01);
      bist_idle(10);
      if (bist_fail != seen)
        fail($sformatf("second test of row 5 gave bist_fail %b, first gave %b", bist_fail, seen));
      @(negedge fabric_clk);
      bist_mode = 1'b0;
      apply_reset(6);
      if (bist_fail != '0)
        fail("bist_fail not cleared by reset");
    end
    else begin
      @(negedge fabric_clk);
      bist_mode = 1'b0;
      apply_reset(6);
    end
    bist_expected_quiet = 1'b1;

    // traffic after the reset that follows a self-test
    wait_clear();
    traffic_check(0, 15);
    traffic_check(SLICE_VOQS - 16, SLICE_VOQS - 1);
    if (faulty)
      $display("bist: exactly one fail bit for the planted fault, traffic after the reset checked");
    else
      $display("bist: no fail bit on good macros, traffic after the reset checked");
  endtask

  // mixed traffic with random links and software access
  task automatic test_random();
    int maxima [5][2];
    longint context_before [CONTEXTS];
    longint quiet_before;
    int late[$];

    slice_id = SLICE_W'(2);
    maxima = '{'{64, 64}, '{1023, 1}, '{0, 37}, '{17, 0}, '{250, 16}};
    configure(1'b1, 64, 64);
    start();
    for (int phase = 0; phase < 5; phase++) begin
      configure(1'b1, maxima[phase][0], maxima[phase][1]);
      for (int i = 0; i < 48; i++) begin
        int v;
        v = random_range(0, 255);
        write_entry(v, make_entry(random_range(0, 60), random_range(0, 3000), random_range(0, 15),
                                  random_range(0, 3) != 0));
      end
      context_before[0] = dsc_by_context[0];
      context_before[1] = dsc_by_context[1];
      gen_enq_low = 0;
      gen_enq_high = 255;
      gen_crd_low = 0;
      gen_crd_high = 255;
      gen_sw_low = 0;
      gen_sw_high = 255;
      gen_words_min = 0;
      gen_words_max = 1024;
      gen_cells_min = 0;
      gen_cells_max = 30;
      gen_sw_reads_only = 1'b0;
      gen_enq = 1'b1;
      gen_crd = 1'b1;
      gen_sw = 1'b1;
      set_links(LINKS_RANDOM, 30 + 15 * phase);
      source_stall_percent = 10 * phase;
      for (int burst = 0; burst < 3; burst++) begin
        step(250);
        hold_from = received_top + random_range(0, 4);
        hold_count = random_range(1, 6);
        step(random_range(20, 200));
        release_holds();
      end
      stop_generators();
      set_links(LINKS_READY);
      source_stall_percent = 0;
      drain(64, 60000);
      check_range(0, 255);
      for (int context_index = 0; context_index < CONTEXTS; context_index++)
        if (maxima[phase][context_index] == 0 && dsc_by_context[context_index] != context_before[context_index])
          fail($sformatf("context %0d picked with a maximum of 0", context_index));
      $display("random phase %0d, maxima %0d and %0d: %0d and %0d descriptors", phase, maxima[phase][0],
               maxima[phase][1], dsc_by_context[0] - context_before[0], dsc_by_context[1] - context_before[1]);
    end

    // VOQs written, or enabled and then given backlog and credit, while the scheduler is off are picked once it
    // is on
    configure(1'b0, 64, 64);
    for (int v = 0; v < 16; v++) begin
      write_entry(v, make_entry(5, 100, 0, 1'b1));
      late.push_back(v);
    end
    for (int v = 300; v < 1024; v += 45) begin
      write_entry(v, make_entry(0, 0, 0, 1'b0));
      software_op(OP_ENABLE, v);
      report(v, 20 + v % 90);
      grant_cells(v, 1 + v % 3);
      late.push_back(v);
    end
    wait_updates();
    quiet_before = dsc_total;
    step(200);
    if (dsc_total != quiet_before)
      fail("descriptors while cfg_enable is 0");
    fairness_begin();
    configure(1'b1, 64, 64);
    step(100);
    foreach (late[i])
      if (served[late[i]] == 0)
        fail($sformatf("voq %0d, made eligible while cfg_enable was 0, not picked within 100 cycles of its rise",
                       late[i]));
    drain();
    check_list(late);
    $display("random: conservation, chains and final state of 256 VOQs in five phases checked");
  endtask

  // scan chain ends, with scan_en and test_mode at 0
  longint scan_checked = 0;
  logic [31:0] scan_state = 32'h1F2E_3D4C;

  initial begin : scan_ends
    logic [SCAN_CHAINS-1:0] pattern;
    logic [SCAN_CHAINS-1:0] before_change;
    logic [SCAN_CHAINS-1:0] after_change;
    forever begin
      @(negedge fabric_clk);
      #(period_ns / 8.0);
      scan_state ^= scan_state << 13;
      scan_state ^= scan_state >> 17;
      scan_state ^= scan_state << 5;
      pattern = scan_state[SCAN_CHAINS-1:0];
      scan_in = pattern;
      #(period_ns / 8.0);
      before_change = scan_out;
      scan_in = ~pattern;
      #(period_ns / 8.0);
      after_change = scan_out;

      // A stitched netlist ends each chain on a flop, which holds through the low phase, so the lockup
      // latch is judged only while scan_out answers scan_in.
      if (before_change != after_change) begin
        scan_checked++;
        if (before_change != pattern || after_change != ~pattern)
          fail($sformatf("scan_out %b then %b while fabric_clk is low, scan_in was %b then %b", before_change,
                         after_change, pattern, ~pattern));
        @(posedge fabric_clk);
        #(period_ns / 8.0);
        scan_in = pattern;
        #(period_ns / 4.0);
        if (scan_out != ~pattern)
          fail($sformatf("scan_out %b while fabric_clk is high, the lockup latch closed on %b", scan_out, ~pattern));
      end
    end
  end

  // run
  initial begin
    real figure;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace_voq=%d", trace_voq));
    if (seed == 0)
      seed = 1;
    foreach (model[v]) begin
      reset_voq(v);
      queued_words[v] = 0;
      queued_cells[v] = 0;
    end
    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
      slice_credit[context_index] = SOURCE_DEPTH;
      source_stall[context_index] = 1'b0;
      dsc_by_context[context_index] = 0;
      last_by_context[context_index] = -1;
    end
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": test_workload();
      "fairness": test_fairness();
      "updates": test_updates();
      "row": test_row();
      "pair": test_pair();
      "order": begin
        test_row();
        test_pair();
      end
      "disable": test_disable();
      "window": test_window();
      "saturation": test_saturation();
      "reset": test_reset();
      "bist": test_bist();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    step(4);
    $display("scan_out followed scan_in through the lockup latches in %0d cycles", scan_checked);
    $display("bursts checked %0d, exactly against the reference %0d, software accesses %0d", bursts_checked,
             exact_checked, sw_done_count);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
