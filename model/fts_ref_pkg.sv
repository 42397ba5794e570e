package fts_ref_pkg;

  import fts_pkg::*;

  // entry, most significant field first as in VOQ_DATA
  typedef struct packed {
    logic                 overflow;
    logic                 enable;
    logic [RESIDUE_W-1:0] residue;
    logic [BACKLOG_W-1:0] backlog;
    logic [CREDIT_W-1:0]  credit;
  } entry_t;

  // burst command, most significant field first
  typedef struct packed {
    logic [VOQ_W-1:0]       voq;
    logic [CMD_WORDS_W-1:0] words;
    logic [CMD_CELLS_W-1:0] cells;
    logic [RESIDUE_W-1:0]   residue;
    logic                   close;
    logic [SOURCE_W-1:0]    source;
    logic [SEQ_W-1:0]       seq;
  } burst_t;

  // outcome of one pick
  typedef struct {
    entry_t      entry;
    bit          empty;
    int unsigned words;
    int unsigned cells;
    int unsigned residue;
    bit          close;
  } pick_t;

  // software access codes on sw_op and VOQ_CMD
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_ENABLE = 2'd2;
  localparam logic [1:0] OP_DISABLE = 2'd3;

  // packing
  function automatic logic [ENTRY_W-1:0] entry_pack(entry_t entry);
    return ENTRY_W'(entry);
  endfunction

  function automatic entry_t entry_unpack(logic [ENTRY_W-1:0] bits);
    return entry_t'(bits);
  endfunction

  function automatic logic [CMD_W-1:0] burst_pack(burst_t burst);
    return CMD_W'(burst);
  endfunction

  function automatic burst_t burst_unpack(logic [CMD_W-1:0] bits);
    return burst_t'(bits);
  endfunction

  function automatic entry_t make_entry(int unsigned credit, int unsigned backlog, int unsigned residue,
                                        bit enable, bit overflow = 1'b0);
    entry_t entry;
    entry.credit = CREDIT_W'(credit);
    entry.backlog = BACKLOG_W'(backlog);
    entry.residue = RESIDUE_W'(residue);
    entry.enable = enable;
    entry.overflow = overflow;
    return entry;
  endfunction

  // numbering
  function automatic int unsigned global_voq(int unsigned slice, int unsigned local_voq);
    return local_voq * SLICES + slice;
  endfunction

  function automatic int unsigned slice_of(int unsigned voq);
    return voq % SLICES;
  endfunction

  function automatic int unsigned local_of(int unsigned voq);
    return voq / SLICES;
  endfunction

  function automatic int unsigned source_of(int unsigned slice, int unsigned context_index);
    return slice * CONTEXTS + context_index;
  endfunction

  function automatic int unsigned macro_of(int unsigned local_voq);
    return local_voq % STATE_MACROS;
  endfunction

  function automatic int unsigned row_of(int unsigned local_voq);
    return (local_voq / STATE_MACROS) / 2;
  endfunction

  function automatic int unsigned half_of(int unsigned local_voq);
    return (local_voq / STATE_MACROS) % 2;
  endfunction

  function automatic int unsigned words_of_bytes(int unsigned bytes);
    return (bytes + WORDS_PER_CELL - 1) / WORDS_PER_CELL;
  endfunction

  // updates
  function automatic entry_t report_words(entry_t entry, int unsigned words);
    int unsigned sum;
    sum = int'(entry.backlog) + words;
    if (sum > BACKLOG_MAX) begin
      entry.backlog = BACKLOG_W'(BACKLOG_MAX);
      entry.overflow = 1'b1;
    end
    else begin
      entry.backlog = BACKLOG_W'(sum);
    end
    return entry;
  endfunction

  function automatic entry_t report_bytes(entry_t entry, int unsigned bytes);
    return report_words(entry, words_of_bytes(bytes));
  endfunction

  function automatic entry_t grant(entry_t entry, int unsigned cells);
    int unsigned sum;
    sum = int'(entry.credit) + cells;
    if (sum > CREDIT_MAX) begin
      entry.credit = CREDIT_W'(CREDIT_MAX);
      entry.overflow = 1'b1;
    end
    else begin
      entry.credit = CREDIT_W'(sum);
    end
    return entry;
  endfunction

  function automatic entry_t software(entry_t entry, logic [1:0] op, logic [ENTRY_W-1:0] wdata);
    case (op)
      OP_WRITE: entry = entry_unpack(wdata);
      OP_ENABLE: entry.enable = 1'b1;
      OP_DISABLE: entry.enable = 1'b0;
      default: ;
    endcase
    return entry;
  endfunction

  // picks
  function automatic bit eligible(entry_t entry);
    return entry.enable && entry.backlog != 0 && (entry.credit != 0 || entry.residue != 0);
  endfunction

  function automatic int unsigned room_of(entry_t entry);
    int unsigned room;
    room = WORDS_PER_CELL * int'(entry.credit);
    if (entry.residue != 0)
      room += WORDS_PER_CELL - int'(entry.residue);
    return room;
  endfunction

  function automatic pick_t pick(entry_t entry, int unsigned max_words);
    pick_t result;
    int unsigned words;
    int unsigned cells;
    int unsigned start;

    result.entry = entry;
    result.empty = 1'b1;
    result.words = 0;
    result.cells = 0;
    result.residue = 0;
    result.close = 1'b0;
    if (max_words == 0 || !eligible(entry))
      return result;

    // sizing
    start = int'(entry.residue);
    words = int'(entry.backlog);
    if (max_words < words)
      words = max_words;
    if (room_of(entry) < words)
      words = room_of(entry);
    cells = (start + words + WORDS_PER_CELL - 1) / WORDS_PER_CELL;
    if (start != 0)
      cells -= 1;

    // new entry
    result.empty = 1'b0;
    result.words = words;
    result.cells = cells;
    result.residue = start;
    result.close = (words == int'(entry.backlog));
    result.entry.credit = entry.credit - CREDIT_W'(cells);
    result.entry.backlog = entry.backlog - BACKLOG_W'(words);
    result.entry.residue = result.close ? '0 : RESIDUE_W'((start + words) % WORDS_PER_CELL);
    return result;
  endfunction

  // residue a burst leaves behind
  function automatic int unsigned end_residue(burst_t burst);
    if (burst.close)
      return 0;
    return (int'(burst.residue) + int'(burst.words)) % WORDS_PER_CELL;
  endfunction

  function automatic burst_t make_burst(int unsigned voq, pick_t result, int unsigned source,
                                        int unsigned seq);
    burst_t burst;
    burst.voq = VOQ_W'(voq);
    burst.words = CMD_WORDS_W'(result.words);
    burst.cells = CMD_CELLS_W'(result.cells);
    burst.residue = RESIDUE_W'(result.residue);
    burst.close = result.close;
    burst.source = SOURCE_W'(source);
    burst.seq = SEQ_W'(seq);
    return burst;
  endfunction

  // cells a burst charges, from its own fields
  function automatic int unsigned cells_of(int unsigned start, int unsigned words);
    int unsigned cells;
    cells = (start + words + WORDS_PER_CELL - 1) / WORDS_PER_CELL;
    if (start != 0)
      cells -= 1;
    return cells;
  endfunction

  // links that carry one command each per cycle: unmasked, ready and with a source behind each
  function automatic int unsigned commands_per_cycle(logic [LINKS-1:0] mask, logic [LINKS-1:0] ready,
                                                     int unsigned sources);
    int unsigned links;
    links = $countones(~mask & ready);
    return links < sources ? links : sources;
  endfunction

  function automatic string entry_text(entry_t entry);
    return $sformatf("credit %0d backlog %0d residue %0d enable %0d overflow %0d",
                     entry.credit, entry.backlog, entry.residue, entry.enable, entry.overflow);
  endfunction

  function automatic string burst_text(burst_t burst);
    return $sformatf("voq %0d words %0d cells %0d residue %0d close %0d source %0d seq %0d",
                     burst.voq, burst.words, burst.cells, burst.residue, burst.close, burst.source,
                     burst.seq);
  endfunction

endpackage
