module fts_fifo_mutant #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 2
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         push,
  input  logic [WIDTH-1:0]             push_data,
  input  logic                         pop,
  output logic [WIDTH-1:0]             head,
  output logic [$clog2(DEPTH+1)-1:0]   count
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] entry;

  // entries move down on a pop, so the head is always entry 0 and needs no read mux
  assign head = entry[0];

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic load_kept;
    logic load_moved;
    logic load;
    logic shift;
    logic hold;
    logic [WIDTH-1:0] next;

    // pop arrives late, so it only chooses between selects decoded ahead for either case
    assign load_kept = push && count == COUNT_W'(index);
    assign load_moved = push && count == COUNT_W'(index + 1);
    assign load = pop ? load_moved : load_kept;
    assign shift = pop && !load_moved;
    // survivor 12: '!load_kept' stuck at 1 in entry 1
    assign hold = (index == 1) ? !pop : !pop && !load_kept;

    if (index < DEPTH - 1) begin : g_inner
      assign next = entry[index + 1];
    end else begin : g_last
      assign next = '0;
    end

    // one-hot and-or terms, so that each bit maps to a single complex gate, and no reset
    always_ff @(posedge clk) begin
      entry[index] <= ({WIDTH{load}} & push_data)
                    | ({WIDTH{shift}} & next)
                    | ({WIDTH{hold}} & entry[index]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      count <= '0;
    else
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
  end

endmodule
