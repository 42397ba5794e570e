`timescale 1ns / 100fs

module fts_gate_tb;
  import fts_pkg::*;

  localparam int STATUS_W = 3 + BIST_FAIL_W;
  localparam int MAX_CHAIN = 65536;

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

  real fabric_half_ns = 0.5555;
  real tck_half_ns = 10.0;
  string test_name;
  int errors = 0;

  always #(fabric_half_ns) fabric_clk = ~fabric_clk;

  task automatic fail(input string text);
    $display("ERROR at %t: %s", $realtime, text);
    errors++;
  endtask

  task automatic fabric_cycles(input int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  // tap
  // tms and tdi change while tck is low, and tdo is read just before the rising edge
  task automatic tap_cycle(input logic mode, input logic data, output logic captured);
    tms = mode;
    tdi = data;
    #(tck_half_ns);
    captured = tdo;
    tck = 1'b1;
    #(tck_half_ns);
    tck = 1'b0;
  endtask

  task automatic tap_step(input logic mode);
    logic unused;
    tap_cycle(mode, 1'b0, unused);
  endtask

  task automatic tap_reset();
    repeat (5) tap_step(1'b1);
    tap_step(1'b0);
  endtask

  // from run-test/idle through one shift state back to run-test/idle
  task automatic tap_shift(input bit instruction, input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic captured;
    data_out = 'x;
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

  task automatic tap_instruction(input logic [IR_W-1:0] code);
    logic [63:0] unused;
    tap_shift(1'b1, IR_W, 64'(code), unused);
  endtask

  task automatic tap_data(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    tap_shift(1'b0, length, data_in, data_out);
  endtask

  task automatic idle_inputs();
    enq_valid = '0;
    crd_valid = '0;
    cmd_ready = '1;
    hsel = 1'b0;
    htrans = 2'b00;
    hready = 1'b1;
    tms = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;

    // data inputs that no valid qualifies stay unknown, so any use of them shows as X
    enq_voq = 'x;
    enq_bytes = 'x;
    crd_voq = 'x;
    crd_cells = 'x;
    haddr = 'x;
    hwrite = 1'bx;
    hsize = 'x;
    hburst = 'x;
    hprot = 'x;
    hwdata = 'x;

    // scan_in is held low as a tester holds it, since it reaches scan_out through the
    // lockup latches alone until the chains are stitched
    tdi = 1'b0;
    scan_in = '0;
  endtask

  // both resets from power-up, the tap clocked while trst_n is low
  task automatic power_up_reset();
    idle_inputs();
    fabric_rst_n = 1'b0;
    trst_n = 1'b0;
    fabric_cycles(4);
    repeat (2) tap_step(1'b1);
    trst_n = 1'b1;
    fabric_cycles(32);
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
  endtask

  // x check
  localparam int CONTROL_W = ENQ_PORTS + CRD_PORTS + LINKS + 3 + SCAN_CHAINS;

  function automatic logic [CONTROL_W-1:0] control_outputs();
    return {enq_ready, crd_ready, cmd_valid, hreadyout, hresp, tdo, scan_out};
  endfunction

  function automatic string control_name(input int index);
    int link_base;
    int crd_base;
    int enq_base;
    link_base = SCAN_CHAINS + 3;
    crd_base = link_base + LINKS;
    enq_base = crd_base + CRD_PORTS;
    if (index < SCAN_CHAINS)
      return $sformatf("scan_out[%0d]", index);
    if (index == SCAN_CHAINS)
      return "tdo";
    if (index == SCAN_CHAINS + 1)
      return "hresp";
    if (index == SCAN_CHAINS + 2)
      return "hreadyout";
    if (index < crd_base)
      return $sformatf("cmd%0d_valid", index - link_base);
    if (index < enq_base)
      return $sformatf("crd%0d_ready", index - crd_base);
    return $sformatf("enq%0d_ready", index - enq_base);
  endfunction

  logic checking = 1'b0;
  logic [CONTROL_W-1:0] unknown_seen = '0;
  int samples = 0;

  always @(negedge fabric_clk) begin
    if (checking) begin
      logic [CONTROL_W-1:0] values;
      values = control_outputs();
      samples++;
      for (int index = 0; index < CONTROL_W; index++) begin
        if (values[index] !== 1'b0 && values[index] !== 1'b1 && !unknown_seen[index]) begin
          unknown_seen[index] = 1'b1;
          fail($sformatf("%s is %b after reset", control_name(index), values[index]));
        end
      end
    end
  end

  task automatic run_xcheck();
    logic [63:0] idcode;
    int cycles;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 400;

    power_up_reset();
    checking = 1'b1;
    tap_reset();
    tap_instruction(IR_IDCODE);
    tap_data(32, '0, idcode);
    if (idcode[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE read %h, expected %h", idcode[31:0], IDCODE_VALUE));
    fabric_cycles(cycles);
    checking = 1'b0;
    $display("checked %0d control outputs at %0d fabric_clk edges after reset", CONTROL_W, samples);
    if (enq_ready !== '1 || crd_ready !== '1)
      fail($sformatf("input ports not ready %0d cycles after reset (enq %b, crd %b)", samples, enq_ready, crd_ready));
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      fail($sformatf("AHB-Lite idle response is hreadyout %b hresp %b", hreadyout, hresp));
  endtask

  // mbist
  task automatic read_status(output logic [STATUS_W-1:0] status);
    logic [63:0] shifted;
    tap_instruction(IR_MBIST_STATUS);
    tap_data(STATUS_W, '0, shifted);
    status = shifted[STATUS_W-1:0];
  endtask

  task automatic run_mbist();
    logic [63:0] unused;
    logic [STATUS_W-1:0] status;
    logic [BIST_FAIL_W-1:0] failed;
    realtime started;
    realtime bound;
    int expected_failures;
    int failures;

    if (!$value$plusargs("expect_failures=%d", expected_failures))
      expected_failures = 0;
    power_up_reset();
    fabric_cycles(40);
    tap_reset();

    // start
    tap_instruction(IR_MBIST_CTRL);
    tap_data(1, 64'd0, unused);
    tap_data(1, 64'd1, unused);
    started = $realtime;
    read_status(status);
    $display("status after start: BUSY %b DONE %b ABORTED %b", status[0], status[1], status[2]);
    if (status[2:0] !== 3'b001)
      fail($sformatf("BUSY is not set alone after START (status[2:0] %b)", status[2:0]));

    // the run takes under 4,000 fabric_clk cycles, and the status needs a few tck cycles to cross back
    bound = started + 4000 * 2 * fabric_half_ns + 4 * 2 * tck_half_ns;
    do begin
      read_status(status);
    end while (status[1] !== 1'b1 && $realtime < bound);
    $display("status %0d fabric_clk cycles after start: BUSY %b DONE %b ABORTED %b FAIL %h",
             int'(($realtime - started) / (2 * fabric_half_ns)), status[0], status[1], status[2], status[STATUS_W-1:3]);
    if (status[2:0] !== 3'b010)
      fail($sformatf("the run did not end with DONE alone within the bound (status[2:0] %b)", status[2:0]));

    failed = status[STATUS_W-1:3];
    failures = 0;
    for (int bit_index = 0; bit_index < BIST_FAIL_W; bit_index++) begin
      if (failed[bit_index] === 1'b1) begin
        failures++;
        $display("FAIL bit %0d: slice %0d macro %0d", bit_index + 3, bit_index / SLICE_MACROS, bit_index % SLICE_MACROS);
      end else if (failed[bit_index] !== 1'b0) begin
        fail($sformatf("FAIL bit %0d is %b", bit_index + 3, failed[bit_index]));
      end
    end
    $display("%0d FAIL bits set, %0d expected", failures, expected_failures);
    if (failures != expected_failures)
      fail($sformatf("%0d FAIL bits set, %0d expected", failures, expected_failures));

    // the planted macro's own bit, slice s macro m at bit 3 + 6 s + m
    if (fakeregfile_fault_pkg::planted != "") begin
      int slice;
      int macro;
      slice = name_index(fakeregfile_fault_pkg::planted, "u_slice");
      macro = name_index(fakeregfile_fault_pkg::planted, "g_state[");
      if (macro < 0) begin
        macro = name_index(fakeregfile_fault_pkg::planted, "g_queue[");
        if (macro >= 0)
          macro = macro + STATE_MACROS;
      end
      if (slice < 0 || macro < 0)
        fail($sformatf("no slice and macro in the planted macro's name %s", fakeregfile_fault_pkg::planted));
      else begin
        $display("fault planted in %s: slice %0d macro %0d, FAIL bit %0d expected",
                 fakeregfile_fault_pkg::planted, slice, macro, 3 + SLICE_MACROS * slice + macro);
        if (failed[SLICE_MACROS * slice + macro] !== 1'b1)
          fail($sformatf("FAIL bit %0d of the planted macro is not set", 3 + SLICE_MACROS * slice + macro));
      end
    end
  endtask

  // the decimal number that follows the first occurrence of key in name, or -1
  function automatic int name_index(string name, string key);
    int value;
    bit found;
    for (int start = 0; start + key.len() <= name.len(); start++) begin
      if (name.substr(start, start + key.len() - 1) == key) begin
        value = 0;
        found = 0;
        for (int position = start + key.len(); position < name.len(); position++) begin
          if (name[position] < "0" || name[position] > "9")
            break;
          value = value * 10 + (name[position] - "0");
          found = 1;
        end
        return found ? value : -1;
      end
    end
    return -1;
  endfunction

  // scan
  // Each chain gets its own pseudo-random stream, and scan_out is read in the low phase,
  // when the last lockup latch passes the final flop's QN.
  logic [SCAN_CHAINS-1:0] pattern [MAX_CHAIN];
  logic [SCAN_CHAINS-1:0] observed [MAX_CHAIN];

  // the shift count after which a chain's stream shows in full, as 2 x count + inversion, or -1
  function automatic int arrival(input int chain, input int shifts);
    for (int delay = 0; delay + 32 <= shifts; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match;
        match = 1'b1;
        for (int index = delay; index < shifts && match; index++)
          match = observed[index][chain] === (pattern[index - delay][chain] ^ polarity[0]);
        if (match)
          return 2 * (delay + 1) + polarity;
      end
    end
    return -1;
  endfunction

  task automatic run_scan();
    int length [SCAN_CHAINS];
    int shifts;
    logic [31:0] state [SCAN_CHAINS];

    shifts = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      string key;
      int value;
      key = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(key, value))
        $fatal(1, "no +length%0d", chain);
      length[chain] = value;
      shifts = (length[chain] > shifts) ? length[chain] : shifts;
      state[chain] = 32'h1234_5678 + 32'(chain) * 32'h0101_0101;
    end
    shifts += 128;
    if (shifts > MAX_CHAIN)
      $fatal(1, "chains longer than %0d", MAX_CHAIN);

    // the tester holds the fabric reset released and the tap in reset while the chains shift
    idle_inputs();
    tdi = 1'b0;
    trst_n = 1'b0;
    fabric_rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    @(negedge fabric_clk);

    for (int index = 0; index < shifts; index++) begin
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        state[chain] = {state[chain][30:0], state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0]};
        pattern[index][chain] = state[chain][0];
      end
      scan_in = pattern[index];
      @(posedge fabric_clk);
      @(negedge fabric_clk);
      #(fabric_half_ns / 2);
      observed[index] = scan_out;
    end

    // after shift i the output shows the bit applied length shifts earlier
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      int found;
      int arrived;
      bit inverted;
      bit expected_inversion;
      expected_inversion = length[chain] % 2;
      found = arrival(chain, shifts);
      if (found < 0) begin
        fail($sformatf("chain %0d: the pattern never arrived at scan_out (expected after %0d shifts)", chain, length[chain]));
      end else begin
        arrived = found / 2;
        inverted = found % 2;
        $display("chain %0d: arrived after %0d shifts (expected %0d), %s (expected %s)", chain, arrived, length[chain],
                 inverted ? "inverted" : "true", expected_inversion ? "inverted" : "true");
        if (arrived != length[chain] || inverted != expected_inversion)
          fail($sformatf("chain %0d: %0d shifts %s, expected %0d %s", chain, arrived, inverted ? "inverted" : "true",
                         length[chain], expected_inversion ? "inverted" : "true"));
      end
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "xcheck";
    if (test_name == "scan")
      fabric_half_ns = 5.0;

    if (test_name == "xcheck")
      run_xcheck();
    else if (test_name == "mbist")
      run_mbist();
    else if (test_name == "scan")
      run_scan();
    else
      fail($sformatf("unknown test %s", test_name));

    if (errors == 0)
      $display("RESULT PASS");
    else
      $display("RESULT FAIL %0d errors", errors);
    $finish;
  end

endmodule
