// survivor 12: the update buffer of slice 1's credits with and without the mutant, each feeding a copy of
// slice 1's credit port; the environment over-approximates fts_top and fts_slice
module miter
  import fts_pkg::*;
(
  input  logic               clk,
  input  logic               top_rst_n,
  input  logic               request,
  input  logic [LOCAL_W-1:0] in_voq,
  input  logic [GRANT_W-1:0] in_cells,
  input  logic               clear_end,
  input  logic               bist_mode,
  input  logic               others_clear,
  input  logic               bist_used,
  input  logic               grant
);

  localparam int WIDTH = LOCAL_W + GRANT_W;
  localparam int INDEX_W = $clog2(VOQS_PER_MACRO);

  logic reset_n;
  logic clear_done;
  logic halted;
  logic running;

  // reset, settling and port opening of fts_top
  logic settled;
  logic slice_rst_n;
  logic clear_done_seen;
  logic open;
  logic opened;

  fts_reset_pipe #(.STAGES(8)) u_settle_pipe (.clk(clk), .rst_n(top_rst_n), .q(settled));
  fts_reset_pipe #(.STAGES(2)) u_slice_reset_pipe (.clk(clk), .rst_n(top_rst_n), .q(slice_rst_n));
  fts_pipe #(.WIDTH(1), .STAGES(2)) u_clear_pipe (.clk(clk), .d(clear_done), .q(clear_done_seen));

  always_ff @(posedge clk) begin
    if (!top_rst_n)
      open <= 1'b0;
    else
      open <= settled && clear_done_seen && others_clear && !bist_used;
  end

  // a port takes an update only while open, and a fabric reset empties the ports and the steering
  always_ff @(posedge clk) begin
    if (!top_rst_n)
      opened <= 1'b0;
    else
      opened <= opened || open;
  end

  // slice 1's reset, state clear and halt of fts_slice, the clear ending after any number of cycles
  always_ff @(posedge clk)
    reset_n <= slice_rst_n;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_done <= 1'b0;
      halted <= 1'b0;
    end else begin
      if (!clear_done && clear_end)
        clear_done <= 1'b1;
      halted <= halted || bist_mode;
    end
  end

  assign running = clear_done && !halted;

  // two copies: a without the mutant, b with it
  logic [1:0]              count_a, count_b;
  logic [WIDTH-1:0]        head_a, head_b;
  logic                    ready_a, ready_b;
  logic                    pop_a, pop_b;
  logic                    valid_a, valid_b;
  logic [STATE_MACROS-1:0] macro_a, macro_b;
  logic [INDEX_W-1:0]      index_a, index_b;
  logic [GRANT_W-1:0]      payload_a, payload_b;

  assign pop_a = count_a != '0 && ready_a;
  assign pop_b = count_b != '0 && ready_b;

  // slice 1's part of the credit steering: a grant takes a buffer entry, which the transfer returns,
  // and the item moves in the next cycle
  logic [1:0] room;
  logic       granted;
  logic       in_valid;
  logic       give;

  assign give = request && (room != '0 || pop_a);

  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      room <= 2'd2;
      granted <= 1'b0;
    end else begin
      room <= room + 2'(pop_a) - 2'(give);
      granted <= give;
    end
  end

  assign in_valid = granted;

  fts_fifo #(.WIDTH(WIDTH), .DEPTH(2)) u_fifo_a (
    .clk(clk), .rst_n(top_rst_n), .push(in_valid), .push_data({in_voq, in_cells}), .pop(pop_a),
    .head(head_a), .count(count_a));

  fts_fifo_mutant #(.WIDTH(WIDTH), .DEPTH(2)) u_fifo_b (
    .clk(clk), .rst_n(top_rst_n), .push(in_valid), .push_data({in_voq, in_cells}), .pop(pop_b),
    .head(head_b), .count(count_b));

  fts_update_port #(.PAYLOAD_W(GRANT_W)) u_port_a (
    .clk(clk), .rst_n(reset_n), .running(running),
    .port_valid(count_a != '0), .port_ready(ready_a), .port_voq(head_a[WIDTH-1:GRANT_W]),
    .port_payload(head_a[GRANT_W-1:0]),
    .head_valid(valid_a), .head_macro(macro_a), .head_index(index_a), .head_payload(payload_a), .pop(grant));

  fts_update_port #(.PAYLOAD_W(GRANT_W)) u_port_b (
    .clk(clk), .rst_n(reset_n), .running(running),
    .port_valid(count_b != '0), .port_ready(ready_b), .port_voq(head_b[WIDTH-1:GRANT_W]),
    .port_payload(head_b[GRANT_W-1:0]),
    .head_valid(valid_b), .head_macro(macro_b), .head_index(index_b), .head_payload(payload_b), .pop(grant));

  // a port holds an update only if it took one while open since the last reset, and the slot arbiter
  // grants only a request, which the slice makes only while running
  always_comb begin
    if (grant)
      assume (running && valid_a);
  end

  // what slice 1 takes from its credit port, and the ready it returns
  always_comb begin
    assert (count_a == count_b);
    assert (ready_a == ready_b);
    assert (valid_a == valid_b);
    assert (macro_a == macro_b);
    assert (index_a == index_b);
    assert (payload_a == payload_b);
  end

`ifdef COVER
  // the environment reaches transfers and grants, and the mutant does change what the buffer holds
  always_comb begin
    cover (valid_a && grant && payload_a != '0);
    cover (count_a == 2'd2 && u_fifo_a.entry[1] != u_fifo_b.entry[1]);
    cover (count_a == '0 && head_a != head_b && running);
  end
`endif

endmodule
