module fts_link_alloc
  import fts_pkg::*;
#(
  parameter int SOURCES = SLICES * CONTEXTS,
  parameter int LINK_DEPTH = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [SOURCES-1:0]            arrive,
  input  logic [LINKS-1:0]              link_credit,
  // links taken out of service (LINK_MASK) and those of them that hold no command (LINK_DRAINED)
  input  logic [LINKS-1:0]              link_mask,
  output logic [LINKS-1:0]              link_drained,
  output logic [LINKS-1:0][SOURCES-1:0] grant,
  output logic [SOURCES-1:0]            taken
);

  localparam int WAITING_W = $clog2(SOURCE_DEPTH + 1);
  localparam int ROOM_W = $clog2(LINK_DEPTH + 1);
  localparam int GROUPS = SOURCES / 4;

  // counts are kept in unary up to LINKS, bit n-1 set when at least n inputs are set

  function automatic logic [3:0] count_four(input logic [3:0] bits);
    logic [3:0] count;
    count[0] = |bits;
    count[1] = (bits[0] & (bits[1] | bits[2] | bits[3])) | (bits[1] & (bits[2] | bits[3])) | (bits[2] & bits[3]);
    count[2] = (bits[0] & bits[1] & (bits[2] | bits[3])) | (bits[2] & bits[3] & (bits[0] | bits[1]));
    count[3] = &bits;
    return count;
  endfunction

  function automatic logic [LINKS-1:0] add_counts(input logic [LINKS-1:0] first, input logic [LINKS-1:0] second);
    logic [LINKS:0] at_least_first;
    logic [LINKS:0] at_least_second;
    logic [LINKS-1:0] sum;
    at_least_first = {first, 1'b1};
    at_least_second = {second, 1'b1};
    for (int total = 1; total <= LINKS; total++) begin
      sum[total - 1] = 1'b0;
      for (int part = 0; part <= total; part++)
        sum[total - 1] = sum[total - 1] | (at_least_first[part] & at_least_second[total - part]);
    end
    return sum;
  endfunction

  // groups of four, then a balanced tree of additions
  function automatic logic [LINKS-1:0] count_sources(input logic [SOURCES-1:0] bits);
    logic [GROUPS-1:0][LINKS-1:0] sum;
    for (int group = 0; group < GROUPS; group++)
      sum[group] = LINKS'(count_four(bits[4 * group +: 4]));
    for (int span = 1; span < GROUPS; span = span * 2)
      for (int group = 0; group + span < GROUPS; group = group + 2 * span)
        sum[group] = add_counts(sum[group], sum[group + span]);
    return sum[0];
  endfunction

  function automatic logic [LINKS-1:0] count_links(input logic [LINKS-1:0] bits);
    return add_counts(LINKS'(count_four(bits[3:0])), LINKS'(count_four(bits[7:4])));
  endfunction

  // bit n set for exactly n, from at least n and at least n + 1
  function automatic logic [LINKS-1:0] exactly(input logic [LINKS-1:0] at_least);
    return {at_least[LINKS-2:0], 1'b1} & ~at_least;
  endfunction

  logic [SOURCES-1:0] ready;
  logic [SOURCES-1:0] window;
  logic [SOURCES-1:0] window_used;
  logic [LINKS-1:0][ROOM_W-1:0] room;

  logic [LINKS-1:0] free;
  logic [LINKS-1:0] free_at_least;
  logic [LINKS-1:0][LINKS-1:0] link_rank;
  logic [LINKS-1:0] granted;
  logic [LINKS-1:0] ready_at_least;
  logic [SOURCES-1:0] take;
  logic [LINKS-1:0][SOURCES-1:0] select;
  logic wrapped;
  logic [SOURCES-1:0] served_tail;
  logic [SOURCES-1:0] window_next;

  // links with buffer room and not masked, ranked from link 0
  // A masked link is given no grant, so once its room count is full it stays full until the
  // mask bit clears, and a drained bit read as 1 at any time is safe.
  for (genvar link = 0; link < LINKS; link++) begin : g_free
    assign free[link] = (room[link] != '0 || link_credit[link]) && !link_mask[link];
    assign link_drained[link] = link_mask[link] && room[link] == ROOM_W'(LINK_DEPTH);
    assign link_rank[link] = exactly(count_links(free & LINKS'((1 << link) - 1)));
  end

  assign free_at_least = count_links(free);

  // rank of each ready source counted from the pointer, all in parallel
  for (genvar source = 0; source < SOURCES; source++) begin : g_source
    logic [SOURCES-1:0] ahead;
    logic [LINKS-1:0] rank;
    logic [WAITING_W-1:0] waiting;
    logic [WAITING_W-1:0] waiting_next;

    for (genvar other = 0; other < SOURCES; other++) begin : g_order
      if (other < source) begin : g_below
        assign ahead[other] = window[other] || !window[source];
      end else if (other > source) begin : g_above
        assign ahead[other] = window[other] && !window[source];
      end else begin : g_self
        assign ahead[other] = 1'b0;
      end
    end

    assign rank = exactly(count_sources(ready & ahead)) & {LINKS{ready[source]}};

    // the n-th free link takes the n-th ready source
    for (genvar link = 0; link < LINKS; link++) begin : g_link
      assign select[link][source] = free[link] && (rank & link_rank[link]) != '0;
    end

    assign take[source] = (rank & free_at_least) != '0;

    // descriptors not yet allocated, counted here rather than at the source buffer so that the loop stays in one place
    assign waiting_next = waiting + WAITING_W'(arrive[source]) - WAITING_W'(take[source]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        waiting <= '0;
        ready[source] <= 1'b0;
      end else begin
        waiting <= waiting_next;
        ready[source] <= waiting_next != '0;
      end
    end
  end

  // a free link is granted when there are more ready sources than its rank
  assign ready_at_least = count_sources(ready);

  for (genvar link = 0; link < LINKS; link++) begin : g_granted
    assign granted[link] = free[link] && (link_rank[link] & ready_at_least) != '0;
  end

  // the last source served is the highest one taken past the pointer, or below it when the takes wrapped
  assign wrapped = (taken & ~window_used) != '0;
  assign served_tail = taken & (wrapped ? ~window_used : window_used);

  // the pointer moves to the source after it, and an empty window stands for source 0
  for (genvar source = 0; source < SOURCES; source++) begin : g_window
    assign window_next[source] = (served_tail >> source) == '0;
  end

  // the pointer follows the takes a cycle late, from the registered takes and the window they were ranked in,
  // which keeps the ranking out of its loop and leaves even and odd cycles each a plain round robin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window <= '1;
      for (int link = 0; link < LINKS; link++)
        room[link] <= ROOM_W'(LINK_DEPTH);
    end else begin
      for (int link = 0; link < LINKS; link++)
        room[link] <= room[link] + ROOM_W'(link_credit[link]) - ROOM_W'(granted[link]);
      if (taken != '0)
        window <= window_next;
    end
  end

  // nothing is ready in reset, so the allocation registers clear without a reset of their own
  always_ff @(posedge clk) begin
    grant <= select;
    taken <= take;
    window_used <= window;
  end

endmodule
