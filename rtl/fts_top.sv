module fts_top
  import fts_pkg::*;
(
  input  logic                          fabric_clk,
  input  logic                          fabric_rst_n,

  input  logic                          enq0_valid,
  output logic                          enq0_ready,
  input  logic [VOQ_W-1:0]              enq0_voq,
  input  logic [BYTES_W-1:0]            enq0_bytes,

  input  logic                          enq1_valid,
  output logic                          enq1_ready,
  input  logic [VOQ_W-1:0]              enq1_voq,
  input  logic [BYTES_W-1:0]            enq1_bytes,

  input  logic                          enq2_valid,
  output logic                          enq2_ready,
  input  logic [VOQ_W-1:0]              enq2_voq,
  input  logic [BYTES_W-1:0]            enq2_bytes,

  input  logic                          enq3_valid,
  output logic                          enq3_ready,
  input  logic [VOQ_W-1:0]              enq3_voq,
  input  logic [BYTES_W-1:0]            enq3_bytes,

  input  logic                          crd0_valid,
  output logic                          crd0_ready,
  input  logic [VOQ_W-1:0]              crd0_voq,
  input  logic [GRANT_W-1:0]            crd0_cells,

  input  logic                          crd1_valid,
  output logic                          crd1_ready,
  input  logic [VOQ_W-1:0]              crd1_voq,
  input  logic [GRANT_W-1:0]            crd1_cells,

  input  logic                          crd2_valid,
  output logic                          crd2_ready,
  input  logic [VOQ_W-1:0]              crd2_voq,
  input  logic [GRANT_W-1:0]            crd2_cells,

  input  logic                          crd3_valid,
  output logic                          crd3_ready,
  input  logic [VOQ_W-1:0]              crd3_voq,
  input  logic [GRANT_W-1:0]            crd3_cells,

  output logic                          cmd0_valid,
  input  logic                          cmd0_ready,
  output logic [CMD_W-1:0]              cmd0_data,

  output logic                          cmd1_valid,
  input  logic                          cmd1_ready,
  output logic [CMD_W-1:0]              cmd1_data,

  output logic                          cmd2_valid,
  input  logic                          cmd2_ready,
  output logic [CMD_W-1:0]              cmd2_data,

  output logic                          cmd3_valid,
  input  logic                          cmd3_ready,
  output logic [CMD_W-1:0]              cmd3_data,

  output logic                          cmd4_valid,
  input  logic                          cmd4_ready,
  output logic [CMD_W-1:0]              cmd4_data,

  output logic                          cmd5_valid,
  input  logic                          cmd5_ready,
  output logic [CMD_W-1:0]              cmd5_data,

  output logic                          cmd6_valid,
  input  logic                          cmd6_ready,
  output logic [CMD_W-1:0]              cmd6_data,

  output logic                          cmd7_valid,
  input  logic                          cmd7_ready,
  output logic [CMD_W-1:0]              cmd7_data,

  input  logic                          hsel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]                   haddr,
  input  logic [1:0]                    htrans,
  input  logic                          hwrite,
  input  logic [2:0]                    hsize,
  input  logic [2:0]                    hburst,
  input  logic [3:0]                    hprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]                   hwdata,
  input  logic                          hready,
  output logic                          hreadyout,
  output logic [31:0]                   hrdata,
  output logic                          hresp,

  input  logic                          tck,
  input  logic                          tms,
  input  logic                          tdi,
  output logic                          tdo,
  input  logic                          trst_n,

  input  logic [SCAN_CHAINS-1:0]        scan_in,
  output logic [SCAN_CHAINS-1:0]        scan_out,
  input  logic                          scan_en,
  input  logic                          test_mode
);

  localparam int SOURCES = SLICES * CONTEXTS;
  localparam int UPDATE_DEPTH = 2;
  localparam int LINK_DEPTH = 4;
  localparam int SETTLE_CYCLES = 8;
  localparam int CFG_W = 1 + 2 * MAX_W;
  localparam int BIST_W = 3 + BIST_ADDR_W + 2 + 1;
  localparam int EVENT_W = ENQ_PORTS + CRD_PORTS + LINKS;

  // resets
  logic sync_rst_n;
  logic top_rst_n;
  logic slice_rst_n;
  logic settled;
  logic pin_rst_n;
  logic pin_enable;
  logic open;

  // ports
  logic [ENQ_PORTS-1:0] enq_valid;
  logic [ENQ_PORTS-1:0] enq_ready;
  logic [ENQ_PORTS-1:0][VOQ_W-1:0] enq_voq;
  logic [ENQ_PORTS-1:0][BYTES_W-1:0] enq_bytes;
  logic [CRD_PORTS-1:0] crd_valid;
  logic [CRD_PORTS-1:0] crd_ready;
  logic [CRD_PORTS-1:0][VOQ_W-1:0] crd_voq;
  logic [CRD_PORTS-1:0][GRANT_W-1:0] crd_cells;
  logic [LINKS-1:0] cmd_valid;
  logic [LINKS-1:0] cmd_ready;
  logic [LINKS-1:0][CMD_W-1:0] cmd_data;

  // steering
  logic [ENQ_PORTS-1:0] enq_event;
  logic [ENQ_PORTS-1:0][SLICES-1:0] enq_head_target;
  logic [ENQ_PORTS-1:0][SLICES-1:0] enq_next_target;
  logic [ENQ_PORTS-1:0][LOCAL_W-1:0] enq_head_voq;
  logic [ENQ_PORTS-1:0][WORDS_IN_W-1:0] enq_head_words;
  logic [ENQ_PORTS-1:0] enq_head_pop;
  logic [CRD_PORTS-1:0] crd_event;
  logic [CRD_PORTS-1:0][SLICES-1:0] crd_head_target;
  logic [CRD_PORTS-1:0][SLICES-1:0] crd_next_target;
  logic [CRD_PORTS-1:0][LOCAL_W-1:0] crd_head_voq;
  logic [CRD_PORTS-1:0][GRANT_W-1:0] crd_head_cells;
  logic [CRD_PORTS-1:0] crd_head_pop;
  logic [SLICES-1:0] enq_steer_valid;
  logic [SLICES-1:0][LOCAL_W-1:0] enq_steer_voq;
  logic [SLICES-1:0][WORDS_IN_W-1:0] enq_steer_words;
  logic [SLICES-1:0] enq_credit;
  logic [SLICES-1:0] crd_steer_valid;
  logic [SLICES-1:0][LOCAL_W-1:0] crd_steer_voq;
  logic [SLICES-1:0][GRANT_W-1:0] crd_steer_cells;
  logic [SLICES-1:0] crd_credit;

  // slice ports
  logic [SLICES-1:0] clear_done;
  logic [SLICES-1:0] clear_done_seen;
  logic [SLICES-1:0] enq_update_valid;
  logic [SLICES-1:0] enq_update_ready;
  logic [SLICES-1:0][LOCAL_W-1:0] enq_update_voq;
  logic [SLICES-1:0][WORDS_IN_W-1:0] enq_update_words;
  logic [SLICES-1:0] crd_update_valid;
  logic [SLICES-1:0] crd_update_ready;
  logic [SLICES-1:0][LOCAL_W-1:0] crd_update_voq;
  logic [SLICES-1:0][GRANT_W-1:0] crd_update_cells;
  logic [SLICES-1:0] sw_valid;
  logic [SLICES-1:0] sw_ready;
  logic [1:0] sw_op;
  logic [LOCAL_W-1:0] sw_voq;
  logic [ENTRY_W-1:0] sw_wdata;
  logic [SLICES-1:0] sw_done;
  logic [SLICES-1:0][ENTRY_W-1:0] sw_rdata;
  logic [SOURCES-1:0] dsc_valid;
  logic [SOURCES-1:0][CMD_W-1:0] dsc_data;
  logic [SOURCES-1:0] dsc_credit;
  logic [SLICES-1:0][LINKS-1:0] acc_valid;
  logic [LINKS*SEQ_W-1:0] acc_seq;
  logic slice_enable;
  logic [MAX_W-1:0] slice_max0;
  logic [MAX_W-1:0] slice_max1;
  logic slice_bist_mode;
  logic slice_bist_valid;
  logic slice_bist_write;
  logic [BIST_ADDR_W-1:0] slice_bist_addr;
  logic [1:0] slice_bist_pattern;
  logic slice_bist_mask;
  logic [SLICES-1:0][SLICE_MACROS-1:0] bist_fail;
  logic [SLICES:0][SCAN_CHAINS-1:0] scan_chain;

  // software access
  logic cfg_enable;
  logic [MAX_W-1:0] cfg_max0;
  logic [MAX_W-1:0] cfg_max1;
  logic sw_request;
  logic [1:0] sw_request_op;
  logic [VOQ_W-1:0] sw_request_voq;
  logic [ENTRY_W-1:0] sw_request_wdata;
  logic sw_complete;
  logic [ENTRY_W-1:0] sw_result;
  logic [ENQ_PORTS-1:0] enq_event_seen;
  logic [CRD_PORTS-1:0] crd_event_seen;
  logic [LINKS-1:0] cmd_event_seen;
  logic [LINKS-1:0] link_mask;
  logic [LINKS-1:0] link_drained;

  // crossbar and links
  logic [LINKS-1:0] transport_valid;
  logic [LINKS-1:0][CMD_W-1:0] transport_data;
  logic [LINKS-1:0] lane_valid;
  logic [LINKS-1:0][SLICE_W-1:0] lane_slice;
  logic [LINKS-1:0][SEQ_W-1:0] lane_seq;

  // test
  logic bist_mode;
  logic bist_valid;
  logic bist_write;
  logic [BIST_ADDR_W-1:0] bist_addr;
  logic [1:0] bist_pattern;
  logic bist_mask;
  logic [BIST_FAIL_W-1:0] bist_fail_seen;
  logic bist_used;

  // reset synchronizer and pipeline
  fts_reset_sync u_reset (
    .clk         (fabric_clk),
    .async_rst_n (fabric_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (sync_rst_n)
  );

  // stretched, so that even a reset pulse between two clock edges holds each slice in reset for five cycles
  fts_reset_pipe #(
    .STAGES (3)
  ) u_reset_pipe (
    .clk   (fabric_clk),
    .rst_n (sync_rst_n),
    .q     (top_rst_n)
  );

  fts_reset_pipe #(
    .STAGES (2)
  ) u_slice_reset_pipe (
    .clk   (fabric_clk),
    .rst_n (top_rst_n),
    .q     (slice_rst_n)
  );

  // clear_done is ignored until the slices have surely seen their reset
  fts_reset_pipe #(
    .STAGES (SETTLE_CYCLES)
  ) u_settle_pipe (
    .clk   (fabric_clk),
    .rst_n (top_rst_n),
    .q     (settled)
  );

  fts_pipe #(
    .WIDTH  (SLICES),
    .STAGES (2)
  ) u_clear_pipe (
    .clk   (fabric_clk),
    .d     (clear_done),
    .q     (clear_done_seen)
  );

  // ports open after the state clear and stay shut once MBIST has run
  always_ff @(posedge fabric_clk) begin
    if (!top_rst_n)
      open <= 1'b0;
    else
      open <= settled && clear_done_seen == '1 && !bist_used;
  end

  // the flops that gate pins clear at the first edge of a reset, an edge ahead of the rest of the top
  assign pin_rst_n = top_rst_n && sync_rst_n;

  // The pins are gated by the raw reset, which pulls them low as it asserts, and by the synchronizer's
  // output, which asserts with it and holds them low until the gating flops have cleared, however
  // short the pulse
  assign pin_enable = fabric_rst_n && sync_rst_n;

  // pins
  assign enq_valid = {enq3_valid, enq2_valid, enq1_valid, enq0_valid};
  assign enq_voq = {enq3_voq, enq2_voq, enq1_voq, enq0_voq};
  assign enq_bytes = {enq3_bytes, enq2_bytes, enq1_bytes, enq0_bytes};
  assign enq0_ready = enq_ready[0];
  assign enq1_ready = enq_ready[1];
  assign enq2_ready = enq_ready[2];
  assign enq3_ready = enq_ready[3];

  assign crd_valid = {crd3_valid, crd2_valid, crd1_valid, crd0_valid};
  assign crd_voq = {crd3_voq, crd2_voq, crd1_voq, crd0_voq};
  assign crd_cells = {crd3_cells, crd2_cells, crd1_cells, crd0_cells};
  assign crd0_ready = crd_ready[0];
  assign crd1_ready = crd_ready[1];
  assign crd2_ready = crd_ready[2];
  assign crd3_ready = crd_ready[3];

  assign cmd_ready = {cmd7_ready, cmd6_ready, cmd5_ready, cmd4_ready, cmd3_ready, cmd2_ready, cmd1_ready, cmd0_ready};
  assign cmd0_valid = cmd_valid[0];
  assign cmd1_valid = cmd_valid[1];
  assign cmd2_valid = cmd_valid[2];
  assign cmd3_valid = cmd_valid[3];
  assign cmd4_valid = cmd_valid[4];
  assign cmd5_valid = cmd_valid[5];
  assign cmd6_valid = cmd_valid[6];
  assign cmd7_valid = cmd_valid[7];
  assign cmd0_data = cmd_data[0];
  assign cmd1_data = cmd_data[1];
  assign cmd2_data = cmd_data[2];
  assign cmd3_data = cmd_data[3];
  assign cmd4_data = cmd_data[4];
  assign cmd5_data = cmd_data[5];
  assign cmd6_data = cmd_data[6];
  assign cmd7_data = cmd_data[7];

  // enqueue and credit ports
  for (genvar port = 0; port < ENQ_PORTS; port++) begin : g_enq
    fts_port_in #(
      .AMOUNT_IN_W    (BYTES_W),
      .AMOUNT_W       (WORDS_IN_W),
      .BYTES_TO_WORDS (1'b1)
    ) u_port (
      .clk         (fabric_clk),
      .rst_n       (top_rst_n),
      .pin_rst_n   (pin_rst_n),
      .open        (open),
      .pin_enable  (pin_enable),
      .valid       (enq_valid[port]),
      .ready       (enq_ready[port]),
      .voq         (enq_voq[port]),
      .amount      (enq_bytes[port]),
      .accepted    (enq_event[port]),
      .head_target (enq_head_target[port]),
      .next_target (enq_next_target[port]),
      .head_voq    (enq_head_voq[port]),
      .head_amount (enq_head_words[port]),
      .head_pop    (enq_head_pop[port])
    );
  end

  for (genvar port = 0; port < CRD_PORTS; port++) begin : g_crd
    fts_port_in #(
      .AMOUNT_IN_W    (GRANT_W),
      .AMOUNT_W       (GRANT_W),
      .BYTES_TO_WORDS (1'b0)
    ) u_port (
      .clk         (fabric_clk),
      .rst_n       (top_rst_n),
      .pin_rst_n   (pin_rst_n),
      .open        (open),
      .pin_enable  (pin_enable),
      .valid       (crd_valid[port]),
      .ready       (crd_ready[port]),
      .voq         (crd_voq[port]),
      .amount      (crd_cells[port]),
      .accepted    (crd_event[port]),
      .head_target (crd_head_target[port]),
      .next_target (crd_next_target[port]),
      .head_voq    (crd_head_voq[port]),
      .head_amount (crd_head_cells[port]),
      .head_pop    (crd_head_pop[port])
    );
  end

  // steering
  fts_steer #(
    .PORTS    (ENQ_PORTS),
    .AMOUNT_W (WORDS_IN_W),
    .DEPTH    (UPDATE_DEPTH)
  ) u_enq_steer (
    .clk           (fabric_clk),
    .rst_n         (top_rst_n),
    .head_target   (enq_head_target),
    .next_target   (enq_next_target),
    .head_voq      (enq_head_voq),
    .head_amount   (enq_head_words),
    .head_pop      (enq_head_pop),
    .credit        (enq_credit),
    .send          (enq_steer_valid),
    .send_voq      (enq_steer_voq),
    .send_amount   (enq_steer_words)
  );

  fts_steer #(
    .PORTS    (CRD_PORTS),
    .AMOUNT_W (GRANT_W),
    .DEPTH    (UPDATE_DEPTH)
  ) u_crd_steer (
    .clk           (fabric_clk),
    .rst_n         (top_rst_n),
    .head_target   (crd_head_target),
    .next_target   (crd_next_target),
    .head_voq      (crd_head_voq),
    .head_amount   (crd_head_cells),
    .head_pop      (crd_head_pop),
    .credit        (crd_credit),
    .send          (crd_steer_valid),
    .send_voq      (crd_steer_voq),
    .send_amount   (crd_steer_cells)
  );

  // update buffers on the spine
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_update
    fts_update_buffer #(
      .WIDTH (LOCAL_W + WORDS_IN_W),
      .DEPTH (UPDATE_DEPTH)
    ) u_enq_buffer (
      .clk       (fabric_clk),
      .rst_n     (top_rst_n),
      .in_valid  (enq_steer_valid[slice]),
      .in_data   ({enq_steer_voq[slice], enq_steer_words[slice]}),
      .out_valid (enq_update_valid[slice]),
      .out_data  ({enq_update_voq[slice], enq_update_words[slice]}),
      .out_ready (enq_update_ready[slice]),
      .credit    (enq_credit[slice])
    );

    fts_update_buffer #(
      .WIDTH (LOCAL_W + GRANT_W),
      .DEPTH (UPDATE_DEPTH)
    ) u_crd_buffer (
      .clk       (fabric_clk),
      .rst_n     (top_rst_n),
      .in_valid  (crd_steer_valid[slice]),
      .in_data   ({crd_steer_voq[slice], crd_steer_cells[slice]}),
      .out_valid (crd_update_valid[slice]),
      .out_data  ({crd_update_voq[slice], crd_update_cells[slice]}),
      .out_ready (crd_update_ready[slice]),
      .credit    (crd_credit[slice])
    );
  end

  // registers
  fts_pipe #(
    .WIDTH  (EVENT_W),
    .STAGES (1)
  ) u_event_pipe (
    .clk   (fabric_clk),
    .d     ({lane_valid, crd_event, enq_event}),
    .q     ({cmd_event_seen, crd_event_seen, enq_event_seen})
  );

  fts_ahb_regs u_ahb (
    .clk        (fabric_clk),
    .rst_n      (top_rst_n),
    .pin_rst_n  (pin_rst_n),
    .pin_enable (pin_enable),
    .hsel       (hsel),
    .haddr      (haddr[7:2]),
    .transfer   (htrans[1]),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp),
    .enq_event  (enq_event_seen),
    .crd_event  (crd_event_seen),
    .cmd_event  (cmd_event_seen),
    .link_mask  (link_mask),
    .link_drained (link_drained),
    .cfg_enable (cfg_enable),
    .cfg_max0   (cfg_max0),
    .cfg_max1   (cfg_max1),
    .stop       (bist_used),
    .sw_request (sw_request),
    .sw_op      (sw_request_op),
    .sw_voq     (sw_request_voq),
    .sw_wdata   (sw_request_wdata),
    .sw_done    (sw_complete),
    .sw_rdata   (sw_result)
  );

  fts_sw_access u_sw (
    .clk           (fabric_clk),
    .rst_n         (top_rst_n),
    .request       (sw_request),
    .request_op    (sw_request_op),
    .request_voq   (sw_request_voq),
    .request_wdata (sw_request_wdata),
    .done          (sw_complete),
    .rdata         (sw_result),
    .sw_valid      (sw_valid),
    .sw_ready      (sw_ready),
    .sw_op         (sw_op),
    .sw_voq        (sw_voq),
    .sw_wdata      (sw_wdata),
    .sw_done       (sw_done),
    .sw_rdata      (sw_rdata)
  );

  fts_pipe #(
    .WIDTH  (CFG_W),
    .STAGES (2)
  ) u_cfg_pipe (
    .clk   (fabric_clk),
    .d     ({cfg_enable, cfg_max0, cfg_max1}),
    .q     ({slice_enable, slice_max0, slice_max1})
  );

  // crossbar
  fts_xbar #(
    .LINK_DEPTH (LINK_DEPTH)
  ) u_xbar (
    .clk         (fabric_clk),
    .rst_n       (top_rst_n),
    .open        (open),
    .dsc_valid   (dsc_valid),
    .dsc_data    (dsc_data),
    .dsc_credit  (dsc_credit),
    .link_credit (lane_valid),
    .link_mask   (link_mask),
    .link_drained (link_drained),
    .link_valid  (transport_valid),
    .link_data   (transport_data)
  );

  // link buffers in the south band
  for (genvar link = 0; link < LINKS; link++) begin : g_link
    fts_link_buffer #(
      .DEPTH (LINK_DEPTH)
    ) u_buffer (
      .clk        (fabric_clk),
      .rst_n      (top_rst_n),
      .pin_rst_n  (pin_rst_n),
      .open       (open),
      .pin_enable (pin_enable),
      .in_valid   (transport_valid[link]),
      .in_data    (transport_data[link]),
      .cmd_valid  (cmd_valid[link]),
      .cmd_data   (cmd_data[link]),
      .cmd_ready  (cmd_ready[link]),
      .lane_valid (lane_valid[link]),
      .lane_slice (lane_slice[link]),
      .lane_seq   (lane_seq[link])
    );
  end

  fts_accept u_accept (
    .clk        (fabric_clk),
    .lane_valid (lane_valid),
    .lane_slice (lane_slice),
    .lane_seq   (lane_seq),
    .acc_valid  (acc_valid),
    .acc_seq    (acc_seq)
  );

  // TAP and MBIST
  fts_test_ctrl u_test (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .rst_n        (top_rst_n),
    .bist_mode    (bist_mode),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_mask    (bist_mask),
    .bist_fail    (bist_fail_seen),
    .bist_used    (bist_used)
  );

  fts_pipe #(
    .WIDTH  (BIST_W),
    .STAGES (2)
  ) u_bist_pipe (
    .clk   (fabric_clk),
    .d     ({bist_mode, bist_valid, bist_write, bist_addr, bist_pattern, bist_mask}),
    .q     ({slice_bist_mode, slice_bist_valid, slice_bist_write, slice_bist_addr, slice_bist_pattern, slice_bist_mask})
  );

  fts_pipe #(
    .WIDTH  (BIST_FAIL_W),
    .STAGES (2)
  ) u_fail_pipe (
    .clk   (fabric_clk),
    .d     (bist_fail),
    .q     (bist_fail_seen)
  );

  // scan chains enter through a lockup latch and pass the slices in placement order
  for (genvar chain = 0; chain < SCAN_CHAINS; chain++) begin : g_scan
    fts_lockup_latch u_lockup (
      .clk (fabric_clk),
      .d   (scan_in[chain]),
      .q   (scan_chain[0][chain])
    );
  end

  assign scan_out = scan_chain[SLICES];

  // slices, north row 0 to 3 and south row 4 to 7, west to east

  fts_slice u_slice0 (
    .fabric_clk   (fabric_clk),
    .rst_n        (slice_rst_n),
    .slice_id     (SLICE_W'(0)),
    .clear_done   (clear_done[0]),
    .enq_valid    (enq_update_valid[0]),
    .enq_ready    (enq_update_ready[0]),
    .enq_voq      (enq_update_voq[0]),
    .enq_words    (enq_update_words[0]),
    .crd_valid    (crd_update_valid[0]),
    .crd_ready    (crd_update_ready[0]),
    .crd_voq      (crd_update_voq[0]),
    .crd_cells    (crd_update_cells[0]),
    .sw_valid     (sw_valid[0]),
    .sw_ready     (sw_ready[0]),
    .sw_op        (sw_op),
    .sw_voq       (sw_voq),
    .sw_wdata     (sw_wdata),
    .sw_done      (sw_done[0]),
    .sw_rdata     (sw_rdata[0]),
    .dsc0_valid   (dsc_valid[0]),
    .dsc0_data    (dsc_data[0]),
    .dsc0_credit  (dsc_credit[0]),
    .dsc1_valid   (dsc_valid[1]),
    .dsc1_data    (dsc_data[1]),
    .dsc1_credit  (dsc_credit[1]),
    .acc_valid    (acc_valid[0]),
    .acc_seq      (acc_seq),
    .cfg_enable   (slice_enable),
    .cfg_max0     (slice_max0),
    .cfg_max1     (slice_max1),
    .bist_mode    (slice_bist_mode),
    .bist_valid   (slice_bist_valid),
    .bist_write   (slice_bist_write),
    .bist_addr    (slice_bist_addr),
    .bist_pattern (slice_bist_pattern),
    .bist_mask    (slice_bist_mask),
    .bist_fail    (bist_fail[0]),
    .scan_in      (scan_chain[0]),
    .scan_out     (scan_chain[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode)
  );

  fts_slice u_slice1 (
    .fabric_clk   (fabric_clk),
    .rst_n        (slice_rst_n),
    .slice_id     (SLICE_W'(1)),
    .clear_done   (clear_done[1]),
    .enq_valid    (enq_update_valid[1]),
    .enq_ready    (enq_update_ready[1]),
    .enq_voq      (enq_update_voq[1]),
    .enq_words    (enq_update_words[1]),
    .crd_valid    (crd_update_valid[1]),
    .crd_ready    (crd_update_ready[1]),
    .crd_voq      (crd_update_voq[1]),
    .crd_cells    (crd_update_cells[1]),
    .sw_valid     (sw_valid[1]),
    .sw_ready     (sw_ready[1]),
    .sw_op        (sw_op),
    .sw_voq       (sw_voq),
    .sw_wdata     (sw_wdata),
    .sw_done      (sw_done[1]),
    .sw_rdata     (sw_rdata[1]),
    .dsc0_valid   (dsc_valid[2]),
    .dsc0_data    (dsc_data[2]),
    .dsc0_credit  (dsc_credit[2]),
    .dsc1_valid   (dsc_valid[3]),
    .dsc1_data    (dsc_data[3]),
    .dsc1_credit  (dsc_credit[3]),
    .acc_valid    (acc_valid[1]),
    .acc_seq      (acc_seq),
    .cfg_enable   (slice_enable),
    .cfg_max0     (slice_max0),
    .cfg_max1     (slice_max1),
    .bist_mode    (slice_bist_mode),
    .bist_valid   (slice_bist_valid),
    .bist_write   (slice_bist_write),
    .bist_addr    (slice_bist_addr),
    .bist_pattern (slice_bist_pattern),
    .bist_mask    (slice_bist_mask),
    .bist_fail    (bist_fail[1]),
    .scan_in      (scan_chain[1]),
    .scan_out     (scan_chain[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode)
  );

  fts_slice u_slice2 (
    .fabric_clk   (fabric_clk),
    .rst_n        (slice_rst_n),
    .slice_id     (SLICE_W'(2)),
    .clear_done   (clear_done[2]),
    .enq_valid    (enq_update_valid[2]),
    .enq_ready    (enq_update_ready[2]),
    .enq_voq      (enq_update_voq[2]),
    .enq_words    (enq_update_words[2]),
    .crd_valid    (crd_update_valid[2]),
    .crd_ready    (crd_update_ready[2]),
    .crd_voq      (crd_update_voq[2]),
    .crd_cells    (crd_update_cells[2]),
    .sw_valid     (sw_valid[2]),
    .sw_ready     (sw_ready[2]),
    .sw_op        (sw_op),
    .sw_voq       (sw_voq),
    .sw_wdata     (sw_wdata),
    .sw_done      (sw_done[2]),
    .sw_rdata     (sw_rdata[2]),
    .dsc0_valid   (dsc_valid[4]),
    .dsc0_data    (dsc_data[4]),
    .dsc0_credit  (dsc_credit[4]),
    .dsc1_valid   (dsc_valid[5]),
    .dsc1_data    (dsc_data[5]),
    .dsc1_credit  (dsc_credit[5]),
    .acc_valid    (acc_valid[2]),
    .acc_seq      (acc_seq),
    .cfg_enable   (slice_enable),
    .cfg_max0     (slice_max0),
    .cfg_max1     (slice_max1),
    .bist_mode    (slice_bist_mode),
    .bist_valid   (slice_bist_valid),
    .bist_write   (slice_bist_write),
    .bist_addr    (slice_bist_addr),
    .bist_pattern (slice_bist_pattern),
    .bist_mask    (slice_bist_mask),
    .bist_fail    (bist_fail[2]),
    .scan_in      (scan_chain[2]),
    .scan_out     (scan_chain[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode)
  );

  fts_slice u_slice3 (
    .fabric_clk   (fabric_clk),
    .rst_n        (slice_rst_n),
    .slice_id     (SLICE_W'(3)),
    .clear_done   (clear_done[3]),
    .enq_valid    (enq_update_valid[3]),
    .enq_ready    (enq_update_ready[3]),
    .enq_voq      (enq_update_voq[3]),
    .enq_words    (enq_update_words[3]),
    .crd_valid    (crd_update_valid[3]),
    .crd_ready    (crd_update_ready[3]),
    .crd_voq      (crd_update_voq[3]),
    .crd_cells    (crd_update_cells[3]),
    .sw_valid     (sw_valid[3]),
    .sw_ready     (sw_ready[3]),
    .sw_op        (sw_op),
    .sw_voq       (sw_voq),
    .sw_wdata     (sw_wdata),
    .sw_done      (sw_done[3]),
    .sw_rdata     (sw_rdata[3]),
    .dsc0_valid   (dsc_valid[6]),
    .dsc0_data    (dsc_data[6]),
    .dsc0_credit  (dsc_credit[6]),
    .dsc1_valid   (dsc_valid[7]),
    .dsc1_data    (dsc_data[7]),
    .dsc1_credit  (dsc_credit[7]),
    .acc_valid    (acc_valid[3]),
    .acc_seq      (acc_seq),
    .cfg_enable   (slice_enable),
    .cfg_max0     (slice_max0),
    .cfg_max1     (slice_max1),
    .bist_mode    (slice_bist_mode),
    .bist_valid   (slice_bist_valid),
    .bist_write   (slice_bist_write),
    .bist_addr    (slice_bist_addr),
    .bist_pattern (slice_bist_pattern),
    .bist_mask    (slice_bist_mask),
    .bist_fail    (bist_fail[3]),
    .scan_in      (scan_chain[3]),
    .scan_out     (scan_chain[4]),
    .scan_en      (scan_en),
    .test_mode    (test_mode)
  );

  fts_slice u_slice4 (
    .fabric_clk   (fabric_clk),
    .rst_n        (slice_rst_n),
    .slice_id     (SLICE_W'(4)),
    .clear_done   (clear_done[4]),
    .enq_valid    (enq_update_valid[4]),
    .enq_ready    (enq_update_ready[4]),
    .enq_voq      (enq_update_voq[4]),
    .enq_words    (enq_update_words[4]),
    .crd_valid    (crd_update_valid[4]),
    .crd_ready    (crd_update_ready[4]),
    .crd_voq      (crd_update_voq[4]),
    .crd_cells    (crd_update_cells[4]),
    .sw_valid     (sw_valid[4]),
    .sw_ready     (sw_ready[4]),
    .sw_op        (sw_op),
    .sw_voq       (sw_voq),
    .sw_wdata     (sw_wdata),
    .sw_done      (sw_done[4]),
    .sw_rdata     (sw_rdata[4]),
    .dsc0_valid   (dsc_valid[8]),
    .dsc0_data    (dsc_data[8]),
    .dsc0_credit  (dsc_credit[8]),
    .dsc1_valid   (dsc_valid[9]),
    .dsc1_data    (dsc_data[9]),
    .dsc1_credit  (dsc_credit[9]),
    .acc_valid    (acc_valid[4]),
    .acc_seq      (acc_seq),
    .cfg_enable   (slice_enable),
    .cfg_max0     (slice_max0),
    .cfg_max1     (slice_max1),
    .bist_mode    (slice_bist_mode),
    .bist_valid   (slice_bist_valid),
    .bist_write   (slice_bist_write),
    .bist_addr    (slice_bist_addr),
    .bist_pattern (slice_bist_pattern),
    .bist_mask    (slice_bist_mask),
    .bist_fail    (bist_fail[4]),
    .scan_in      (scan_chain[4]),
    .scan_out     (scan_chain[5]),
    .scan_en      (scan_en),
    .test_mode    (test_mode)
  );

  fts_slice u_slice5 (
    .fabric_clk   (fabric_clk),
    .rst_n        (slice_rst_n),
    .slice_id     (SLICE_W'(5)),
    .clear_done   (clear_done[5]),
    .enq_valid    (enq_update_valid[5]),
    .enq_ready    (enq_update_ready[5]),
    .enq_voq      (enq_update_voq[5]),
    .enq_words    (enq_update_words[5]),
    .crd_valid    (crd_update_valid[5]),
    .crd_ready    (crd_update_ready[5]),
    .crd_voq      (crd_update_voq[5]),
    .crd_cells    (crd_update_cells[5]),
    .sw_valid     (sw_valid[5]),
    .sw_ready     (sw_ready[5]),
    .sw_op        (sw_op),
    .sw_voq       (sw_voq),
    .sw_wdata     (sw_wdata),
    .sw_done      (sw_done[5]),
    .sw_rdata     (sw_rdata[5]),
    .dsc0_valid   (dsc_valid[10]),
    .dsc0_data    (dsc_data[10]),
    .dsc0_credit  (dsc_credit[10]),
    .dsc1_valid   (dsc_valid[11]),
    .dsc1_data    (dsc_data[11]),
    .dsc1_credit  (dsc_credit[11]),
    .acc_valid    (acc_valid[5]),
    .acc_seq      (acc_seq),
    .cfg_enable   (slice_enable),
    .cfg_max0     (slice_max0),
    .cfg_max1     (slice_max1),
    .bist_mode    (slice_bist_mode),
    .bist_valid   (slice_bist_valid),
    .bist_write   (slice_bist_write),
    .bist_addr    (slice_bist_addr),
    .bist_pattern (slice_bist_pattern),
    .bist_mask    (slice_bist_mask),
    .bist_fail    (bist_fail[5]),
    .scan_in      (scan_chain[5]),
    .scan_out     (scan_chain[6]),
    .scan_en      (scan_en),
    .test_mode    (test_mode)
  );

  fts_slice u_slice6 (
    .fabric_clk   (fabric_clk),
    .rst_n        (slice_rst_n),
    .slice_id     (SLICE_W'(6)),
    .clear_done   (clear_done[6]),
    .enq_valid    (enq_update_valid[6]),
    .enq_ready    (enq_update_ready[6]),
    .enq_voq      (enq_update_voq[6]),
    .enq_words    (enq_update_words[6]),
    .crd_valid    (crd_update_valid[6]),
    .crd_ready    (crd_update_ready[6]),
    .crd_voq      (crd_update_voq[6]),
    .crd_cells    (crd_update_cells[6]),
    .sw_valid     (sw_valid[6]),
    .sw_ready     (sw_ready[6]),
    .sw_op        (sw_op),
    .sw_voq       (sw_voq),
    .sw_wdata     (sw_wdata),
    .sw_done      (sw_done[6]),
    .sw_rdata     (sw_rdata[6]),
    .dsc0_valid   (dsc_valid[12]),
    .dsc0_data    (dsc_data[12]),
    .dsc0_credit  (dsc_credit[12]),
    .dsc1_valid   (dsc_valid[13]),
    .dsc1_data    (dsc_data[13]),
    .dsc1_credit  (dsc_credit[13]),
    .acc_valid    (acc_valid[6]),
    .acc_seq      (acc_seq),
    .cfg_enable   (slice_enable),
    .cfg_max0     (slice_max0),
    .cfg_max1     (slice_max1),
    .bist_mode    (slice_bist_mode),
    .bist_valid   (slice_bist_valid),
    .bist_write   (slice_bist_write),
    .bist_addr    (slice_bist_addr),
    .bist_pattern (slice_bist_pattern),
    .bist_mask    (slice_bist_mask),
    .bist_fail    (bist_fail[6]),
    .scan_in      (scan_chain[6]),
    .scan_out     (scan_chain[7]),
    .scan_en      (scan_en),
    .test_mode    (test_mode)
  );

  fts_slice u_slice7 (
    .fabric_clk   (fabric_clk),
    .rst_n        (slice_rst_n),
    .slice_id     (SLICE_W'(7)),
    .clear_done   (clear_done[7]),
    .enq_valid    (enq_update_valid[7]),
    .enq_ready    (enq_update_ready[7]),
    .enq_voq      (enq_update_voq[7]),
    .enq_words    (enq_update_words[7]),
    .crd_valid    (crd_update_valid[7]),
    .crd_ready    (crd_update_ready[7]),
    .crd_voq      (crd_update_voq[7]),
    .crd_cells    (crd_update_cells[7]),
    .sw_valid     (sw_valid[7]),
    .sw_ready     (sw_ready[7]),
    .sw_op        (sw_op),
    .sw_voq       (sw_voq),
    .sw_wdata     (sw_wdata),
    .sw_done      (sw_done[7]),
    .sw_rdata     (sw_rdata[7]),
    .dsc0_valid   (dsc_valid[14]),
    .dsc0_data    (dsc_data[14]),
    .dsc0_credit  (dsc_credit[14]),
    .dsc1_valid   (dsc_valid[15]),
    .dsc1_data    (dsc_data[15]),
    .dsc1_credit  (dsc_credit[15]),
    .acc_valid    (acc_valid[7]),
    .acc_seq      (acc_seq),
    .cfg_enable   (slice_enable),
    .cfg_max0     (slice_max0),
    .cfg_max1     (slice_max1),
    .bist_mode    (slice_bist_mode),
    .bist_valid   (slice_bist_valid),
    .bist_write   (slice_bist_write),
    .bist_addr    (slice_bist_addr),
    .bist_pattern (slice_bist_pattern),
    .bist_mask    (slice_bist_mask),
    .bist_fail    (bist_fail[7]),
    .scan_in      (scan_chain[7]),
    .scan_out     (scan_chain[8]),
    .scan_en      (scan_en),
    .test_mode    (test_mode)
  );

endmodule
