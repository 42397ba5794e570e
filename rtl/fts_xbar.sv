module fts_xbar
  import fts_pkg::*;
#(
  parameter int LINK_DEPTH = 4
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    open,

  input  logic [SLICES*CONTEXTS-1:0]              dsc_valid,
  // the slice and source fields follow from the source number and are not stored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SLICES*CONTEXTS-1:0][CMD_W-1:0]   dsc_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SLICES*CONTEXTS-1:0]              dsc_credit,

  input  logic [LINKS-1:0]                        link_credit,
  input  logic [LINKS-1:0]                        link_mask,
  output logic [LINKS-1:0]                        link_drained,
  output logic [LINKS-1:0]                        link_valid,
  output logic [LINKS-1:0][CMD_W-1:0]             link_data
);

  localparam int SOURCES = SLICES * CONTEXTS;
  localparam int HIGH_W = CMD_W - CMD_VOQ_LSB - SLICE_W;
  localparam int MIDDLE_W = CMD_VOQ_LSB - CMD_SOURCE_LSB - SOURCE_W;
  localparam int LOW_W = CMD_SOURCE_LSB;
  localparam int STORED_W = HIGH_W + MIDDLE_W + LOW_W;

  logic [SOURCES-1:0] arrive;
  logic [SOURCES-1:0] taken;
  logic [LINKS-1:0][SOURCES-1:0] grant;
  logic [SOURCES-1:0][STORED_W-1:0] head;

  // descriptors left over from before a reset are not taken
  assign arrive = dsc_valid & {SOURCES{open}};

  // source buffers
  for (genvar source = 0; source < SOURCES; source++) begin : g_source
    fts_fifo #(
      .WIDTH (STORED_W),
      .DEPTH (SOURCE_DEPTH)
    ) u_buffer (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (arrive[source]),
      .push_data ({dsc_data[source][CMD_W-1 -: HIGH_W],
                   dsc_data[source][CMD_SOURCE_LSB + SOURCE_W +: MIDDLE_W],
                   dsc_data[source][LOW_W-1:0]}),
      .pop       (taken[source]),
      .head      (head[source]),
      // the allocator keeps its own count of the descriptors waiting
      // verilator lint_off PINCONNECTEMPTY
      .count     ()
      // verilator lint_on PINCONNECTEMPTY
    );
  end

  // allocation stage
  fts_link_alloc #(
    .SOURCES    (SOURCES),
    .LINK_DEPTH (LINK_DEPTH)
  ) u_alloc (
    .clk         (clk),
    .rst_n       (rst_n),
    .arrive      (arrive),
    .link_credit (link_credit),
    .link_mask   (link_mask),
    .link_drained (link_drained),
    .grant       (grant),
    .taken       (taken)
  );

  // an entry is free once allocated, since the slice cannot refill it before transport reads it
  assign dsc_credit = taken;

  // transport stage
  for (genvar link = 0; link < LINKS; link++) begin : g_link
    logic [STORED_W-1:0] stored;
    logic [SOURCE_W-1:0] number;

    always_comb begin
      stored = '0;
      number = '0;
      for (int source = 0; source < SOURCES; source++) begin
        stored = stored | (grant[link][source] ? head[source] : '0);
        number = number | (grant[link][source] ? SOURCE_W'(source) : '0);
      end
    end

    always_ff @(posedge clk) begin
      link_valid[link] <= grant[link] != '0;
      link_data[link] <= {stored[STORED_W-1 -: HIGH_W],
                          number[SOURCE_W-1:1],
                          stored[LOW_W +: MIDDLE_W],
                          number,
                          stored[LOW_W-1:0]};
    end
  end

endmodule
