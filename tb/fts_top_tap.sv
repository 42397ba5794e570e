module fts_top_tap (
  output logic tck,
  output logic tms,
  output logic tdi,
  output logic trst_n,
  input  logic tdo
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_BITS = 128;

  // sampled one picosecond ahead of each rising tck
  logic sample;
  int edges;

  // tck stops after a falling edge while hold is set
  logic hold;
  logic parked;

  initial begin
    hold = 1'b0;
    parked = 1'b0;
    start();
    forever begin
      #3.217;
      while (!hold) begin
        #9.999 sample = 1'b1;
        #0.001 tck = 1'b1;
        #10.0;
        tck = 1'b0;
        sample = 1'b0;
      end
      parked = 1'b1;
      wait (!hold);
      parked = 1'b0;
    end
  end

  function automatic void start();
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b1;
    sample = 1'b0;
    edges = 0;
  endfunction

  task automatic pause();
    hold = 1'b1;
    wait (parked);
  endtask

  // pins as at time 0, and tck from its first period again
  function automatic void resume();
    start();
    hold = 1'b0;
  endfunction

  always @(posedge tck)
    edges++;

  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge sample);
    tdo_value = tdo;
  endtask

  task automatic idle(input int cycles);
    logic unused;
    repeat (cycles)
      step(1'b0, 1'b0, unused);
  endtask

  // asynchronous reset, ending in Run-Test/Idle
  task automatic reset_pin(input real low_ns);
    logic unused;
    #0.411;
    trst_n = 1'b0;
    #(low_ns);
    trst_n = 1'b1;
    step(1'b0, 1'b0, unused);
  endtask

  // trst_n alone, whatever the state of a scan in progress
  task automatic pulse_trst(input real low_ns);
    trst_n = 1'b0;
    #(low_ns);
    trst_n = 1'b1;
  endtask

  // five cycles with tms high, then Run-Test/Idle
  task automatic reset_tms();
    logic unused;
    repeat (5)
      step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic scan(input logic instruction, input int length, input logic [MAX_BITS-1:0] data_in,
                      output logic [MAX_BITS-1:0] data_out);
    logic bit_out;
    data_out = '0;
    step(1'b1, 1'b0, bit_out);
    if (instruction)
      step(1'b1, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
    for (int index = 0; index < length; index++) begin
      step(index == length - 1, data_in[index], bit_out);
      data_out[index] = bit_out;
    end
    step(1'b1, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
  endtask

  // Capture-DR and one shift every five cycles, until the first bit out is 0. Gives the edges that
  // captured the last 1 and the first 0, and ends in Run-Test/Idle.
  task automatic poll_low(input int limit, output int high_edge, output int low_edge);
    logic bit_out;
    logic first_bit;
    int capture_edge;
    high_edge = -1;
    low_edge = -1;
    step(1'b1, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
    for (int pass = 0; pass < limit; pass++) begin
      step(1'b0, 1'b0, bit_out);
      capture_edge = edges + 1;
      step(1'b1, 1'b0, first_bit);
      if (first_bit)
        high_edge = capture_edge;
      else
        low_edge = capture_edge;
      step(1'b1, 1'b0, bit_out);
      if (!first_bit || pass == limit - 1)
        break;
      step(1'b1, 1'b0, bit_out);
      step(1'b0, 1'b0, bit_out);
    end
    step(1'b0, 1'b0, bit_out);
  endtask

  task automatic scan_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic [MAX_BITS-1:0] data_out;
    scan(1'b1, 4, MAX_BITS'(instruction), data_out);
    captured = data_out[3:0];
  endtask

  task automatic scan_dr(input int length, input logic [MAX_BITS-1:0] data_in,
                         output logic [MAX_BITS-1:0] data_out);
    scan(1'b0, length, data_in, data_out);
  endtask

endmodule
