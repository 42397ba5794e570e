`timescale 1ns / 100fs

module tap_mbist_tb;
  import fts_pkg::*;

  localparam int STATUS_W = 3 + BIST_FAIL_W;

  logic fabric_clk = 1'b0;
  logic fabric_rst_n;
  logic [ENQ_PORTS-1:0] enq_valid;
  wire [ENQ_PORTS-1:0] enq_ready;
  logic [ENQ_PORTS-1:0][VOQ_W-1:0] enq_voq;
  logic [ENQ_PORTS-1:0][BYTES_W-1:0] enq_bytes;
  logic [CRD_PORTS-1:0] crd_valid;
  wire [CRD_PORTS-1:0] crd_ready;
  logic [CRD_PORTS-1:0][VOQ_W-1:0] crd_voq;
  logic [CRD_PORTS-1:0][GRANT_W-1:0] crd_cells;
  wire [LINKS-1:0] cmd_valid;
  logic [LINKS-1:0] cmd_ready;
  wire [LINKS-1:0][CMD_W-1:0] cmd_data;
  logic hsel;
  logic [31:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [2:0] hburst;
  logic [3:0] hprot;
  logic [31:0] hwdata;
  logic hready;
  wire hreadyout;
  wire [31:0] hrdata;
  wire hresp;
  logic tck = 1'b0;
  logic tms;
  logic tdi;
  wire tdo;
  logic trst_n;
  logic [SCAN_CHAINS-1:0] scan_in;
  wire [SCAN_CHAINS-1:0] scan_out;
  logic scan_en;
  logic test_mode;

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

  localparam real FABRIC_HALF_NS = 0.5555;
  localparam real TCK_HALF_NS = 10.0;
  localparam logic [15:0] MARKER = 16'hB38D;

  int errors = 0;
  int tck_edges = 0;

  // The timescale's precision of 100 fs keeps this half period from being rounded to 0.556 ns.
  always #(FABRIC_HALF_NS) fabric_clk = ~fabric_clk;

  task automatic fail(input string text);
    $display("ERROR at %t: %s", $realtime, text);
    errors++;
  endtask

  task automatic fabric_cycles(input int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  // tms and tdi change while tck is low, and tdo is read just before the rising edge
  task automatic tap_cycle(input logic mode, input logic data, output logic captured);
    tms = mode;
    tdi = data;
    #(TCK_HALF_NS);
    captured = tdo;
    tck = 1'b1;
    tck_edges++;
    #(TCK_HALF_NS);
    tck = 1'b0;
  endtask

  task automatic tap_step(input logic mode);
    logic unused;
    tap_cycle(mode, 1'b0, unused);
  endtask

  // from Run-Test/Idle through Shift-IR or Shift-DR and back
  task automatic tap_shift(input bit instruction, input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    logic captured;
    data_out = '0;
    tap_step(1'b1);
    if (instruction)
      tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    for (int index = 0; index < length; index++) begin
      tap_cycle(index == length - 1, data_in[index], captured);
      data_out[index] = captured;
    end
    tap_step(1'b1);
    tap_step(1'b0);
  endtask

  task automatic select(input logic [3:0] code);
    logic [127:0] out;
    tap_shift(1'b1, 4, 128'(code), out);
  endtask

  // A marker shifted in behind the register comes out after as many bits as the register holds.
  // The shift is sized to the expected length, so that the steps ahead of START, and with them
  // the phase between tck and fabric_clk, stay the same from run to run.
  task automatic measure(input string name, input string code, input int expected);
    logic [127:0] out;
    logic [63:0] captured;
    int length;
    tap_shift(1'b0, expected + 16, {112'd0, MARKER}, out);
    length = -1;
    for (int offset = 0; offset <= expected && length < 0; offset++)
      if (out[offset +: 16] === MARKER)
        length = offset;
    if (length < 1) begin
      fail($sformatf("%s: the marker did not come back within %0d bits", name, expected + 16));
      return;
    end
    captured = out[63:0] & ((length >= 64) ? '1 : ((64'd1 << length) - 1));
    $display("register %s %s length %0d capture 0x%0h", name, code, length, captured);
  endtask

  // The instruction register is measured alike, with ones behind the marker, so that it ends
  // up holding BYPASS.
  task automatic measure_instruction();
    logic [127:0] out;
    int length;
    tap_shift(1'b1, 48, {{112{1'b1}}, MARKER}, out);
    length = -1;
    for (int offset = 0; offset <= 32 && length < 0; offset++)
      if (out[offset +: 16] === MARKER)
        length = offset;
    if (length < 1) begin
      fail("IR: the marker did not come back within 48 bits");
      return;
    end
    $display("register IR none length %0d capture 0x%0h", length, out[63:0] & ((64'd1 << length) - 1));
  endtask

  // events after START, from the flops' outputs and slice 0's ports
  bit armed = 1'b0;
  realtime start_at = -1.0;
  realtime mode_at = -1.0;
  realtime done_at = -1.0;
  realtime busy_clear_at = -1.0;
  realtime first_operation_at = -1.0;
  realtime last_operation_at = -1.0;
  int operations = 0;
  int busy_changes = 0;
  always @(dut.\u_test.u_tap.start$_DFF_PN0_ .QN)
    if (armed && start_at < 0) start_at = $realtime;
  always @(dut.\u_test.u_mbist.bist_mode$_SDFFE_PN0P_ .QN)
    if (armed && start_at >= 0 && mode_at < 0) mode_at = $realtime;
  always @(dut.\u_test.u_mbist.done$_SDFFE_PN0P_ .QN)
    if (armed && mode_at >= 0 && done_at < 0) done_at = $realtime;
  always @(dut.\u_test.u_tap.busy$_DFFE_PN0P_ .QN)
    if (armed && start_at >= 0) begin
      busy_changes++;
      if (busy_changes == 2) busy_clear_at = $realtime;
    end
  always @(posedge fabric_clk)
    if (armed && start_at >= 0 && dut.u_slice0.bist_valid === 1'b1) begin
      operations++;
      if (first_operation_at < 0) first_operation_at = $realtime;
      last_operation_at = $realtime;
    end

  task automatic event_line(input string name, input realtime at);
    if (at < 0) begin
      fail($sformatf("%s not seen", name));
      return;
    end
    $display("event %s fabric_clk %0.1f tck %0.1f", name, (at - start_at) / (2 * FABRIC_HALF_NS), (at - start_at) / (2 * TCK_HALF_NS));
  endtask

  initial begin
    logic [127:0] out;
    logic busy;
    int start_tck;
    int capture_tck;
    int polls;

    $timeformat(-9, 3, " ns", 12);

    // both resets, as in the gate-level bench
    enq_valid = '0; crd_valid = '0; cmd_ready = '1; hsel = 1'b0; htrans = 2'b00; hready = 1'b1;
    tms = 1'b1; tdi = 1'b0; scan_en = 1'b0; test_mode = 1'b0; scan_in = '0;
    enq_voq = '0; enq_bytes = '0; crd_voq = '0; crd_cells = '0; haddr = '0; hwrite = 1'b0; hsize = 3'b010;
    hburst = '0; hprot = '0; hwdata = '0;
    fabric_rst_n = 1'b0;
    trst_n = 1'b0;
    fabric_cycles(4);
    repeat (2) tap_step(1'b1);
    trst_n = 1'b1;
    fabric_cycles(32);
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    fabric_cycles(40);

    // Test-Logic-Reset, then Run-Test/Idle
    repeat (5) tap_step(1'b1);
    tap_step(1'b0);
    measure("after_reset", "none", 32);

    // each data register
    select(4'b0001); measure("IDCODE", "0001", 32);
    select(4'b0000); measure("EXTEST", "0000", 1);
    select(4'b0010); measure("SAMPLE", "0010", 1);
    select(4'b1111); measure("BYPASS", "1111", 1);
    select(4'b0101); measure("unused", "0101", 1);
    select(4'b1001); measure("MBIST_STATUS", "1001", STATUS_W);
    select(4'b1000); measure("MBIST_CTRL", "1000", 1);

    // START 0 then 1, which sets START at the edge that leaves Update-DR
    tap_shift(1'b0, 1, 128'd0, out);
    armed = 1'b1;
    tap_shift(1'b0, 1, 128'd1, out);
    start_tck = tck_edges;
    select(4'b1001);

    // Capture-DR and one shift every five tck cycles until BUSY reads 0
    tap_step(1'b1);
    tap_step(1'b0);
    polls = 0;
    busy = 1'b1;
    while (busy === 1'b1 && polls < 2000) begin
      tap_step(1'b0);
      capture_tck = tck_edges;
      tap_cycle(1'b1, 1'b0, busy);
      tap_step(1'b1);
      tap_step(1'b1);
      tap_step(1'b0);
      polls++;
    end
    tap_step(1'b1);
    tap_step(1'b1);
    tap_step(1'b0);
    if (busy !== 1'b0)
      fail($sformatf("BUSY still 1 after %0d polls", polls));

    $display("START set at %t", start_at);
    event_line("bist_mode", mode_at);
    event_line("first_operation", first_operation_at);
    event_line("last_operation", last_operation_at);
    event_line("done", done_at);
    event_line("busy_clear", busy_clear_at);
    $display("operations at slice 0: %0d", operations);
    $display("BUSY first read 0 at the Capture-DR %0d tck edges after START, polled every 5 tck cycles", capture_tck - start_tck);

    tap_shift(1'b0, STATUS_W, 128'd0, out);
    $display("status: BUSY %b DONE %b ABORTED %b FAIL %h", out[0], out[1], out[2], out[STATUS_W-1:3]);
    if (out[2:0] !== 3'b010 || out[STATUS_W-1:3] !== '0)
      fail("the run did not end with DONE alone and no FAIL bit");
    measure_instruction();

    if (errors == 0)
      $display("RESULT PASS");
    else
      $display("RESULT FAIL %0d errors", errors);
    $finish;
  end

endmodule
