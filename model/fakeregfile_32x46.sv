module fakeregfile_32x46 (
  input  logic          rclk,
  input  logic          ren_in,
  input  logic [4:0]    raddr_in,
  output logic [45:0]   rdata_out,
  input  logic          wclk,
  input  logic          wen_in,
  input  logic [4:0]    waddr_in,
  input  logic [45:0]   wdata_in,
  input  logic [45:0]   wmask_in
);

  logic [45:0] memory [0:31];
  int fault_row;
  int index;

  initial begin
    index = fakeregfile_fault_pkg::claim_index();
    fault_row = -1;
    if ($test$plusargs("mbist_fault")) begin
      int target;
      void'($value$plusargs("mbist_fault=%d", target));
      if (target == index)
        fault_row = fakeregfile_fault_pkg::plant($sformatf("%m"));
    end
  end

  // a read of the row written at the same edge returns the inverse of the old row
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in)
        rdata_out <= ~memory[raddr_in];
      else
        rdata_out <= memory[raddr_in];
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      for (int bit_index = 0; bit_index < 46; bit_index++) begin
        if (wmask_in[bit_index])
          memory[waddr_in][bit_index] <= wdata_in[bit_index];
      end

      // planted fault: bit 0 of one row stuck at 0
      if (int'(waddr_in) == fault_row)
        memory[waddr_in][0] <= 1'b0;
    end
  end

endmodule
