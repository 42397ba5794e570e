module fts_top_ahb (
  input  logic        fabric_clk,
  input  logic        strobe,
  input  logic        fabric_rst_n,
  output logic        hsel,
  output logic [31:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SLOTS = 1024;

  typedef struct packed {
    logic        select;
    logic [1:0]  trans;
    logic        write;
    logic [31:0] address;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic [9:0]  id;
  } request_t;

  request_t pending[$];
  request_t address_phase;
  request_t data_phase;
  logic address_valid;
  logic data_valid;
  logic error_first;
  logic hold_ready_low;
  logic hold_ready_low_next;
  logic ghost_active;
  request_t ghost_request;

  // the bus around the slave
  logic bus_reset;
  logic shared;
  logic data_select;
  logic data_select_next;

  // results by id
  logic        done [SLOTS];
  logic [31:0] result_data [SLOTS];
  logic        result_error [SLOTS];
  int          result_cycle [SLOTS];
  int          address_cycle [SLOTS];
  logic        address_in_reset [SLOTS];
  logic        met_reset [SLOTS];
  int          next_id;

  // protocol bookkeeping
  int cycle;
  int edges_since_release;
  logic settled;
  int settle_edges;
  int rise_cycle;
  logic pulse_seen;
  logic data_in_reset;
  int errors;
  logic check_reset;
  int completed_okay;
  int completed_error;
  logic resting;

  initial
    start();

  function automatic void start();
    resting = 1'b0;
    pending.delete();
    address_phase = '0;
    data_phase = '0;
    address_valid = 1'b0;
    data_valid = 1'b0;
    error_first = 1'b0;
    hold_ready_low = 1'b0;
    hold_ready_low_next = 1'b0;
    ghost_active = 1'b0;
    ghost_request = '0;
    bus_reset = 1'b0;
    shared = 1'b0;
    data_select = 1'b0;
    data_select_next = 1'b0;
    next_id = 0;
    cycle = 0;
    edges_since_release = 0;
    settled = 1'b0;
    settle_edges = 0;
    rise_cycle = 0;
    pulse_seen = 1'b0;
    data_in_reset = 1'b0;
    errors = 0;
    check_reset = 1'b0;
    completed_okay = 0;
    completed_error = 0;
    for (int index = 0; index < SLOTS; index++) begin
      done[index] = 1'b0;
      result_data[index] = '0;
      result_error[index] = 1'b0;
      result_cycle[index] = 0;
      address_cycle[index] = -1;
      address_in_reset[index] = 1'b0;
      met_reset[index] = 1'b0;
    end
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    hburst = 3'b000;
    hprot = 4'b0011;
    hwdata = '0;
  endfunction

  // The data phase on the bus waits on this slave's hreadyout while the slave holds it. Otherwise
  // another slave holds it, which answers at once on a shared bus unless a ghost holds it off, and
  // a bus with this slave alone returns hreadyout. The bus drives hready high during its own reset.
  assign hready = bus_reset || (data_select ? hreadyout : (shared || hreadyout) && !hold_ready_low);

  // the data phase select of the bus, registered at the edge like a decoder's
  always @(posedge fabric_clk)
    data_select <= data_select_next;

  // a pulse between two strobes resets the block as much as a low level at a strobe
  always @(negedge fabric_rst_n)
    pulse_seen = 1'b1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0.3f ns: ahb: %s", $realtime, message);
  endfunction

  // A transfer of this slave whose data phase was open at an edge in reset, or whose address phase was
  // taken at an edge at which the block was still in reset, meets the reset. The block leaves reset an
  // edge before hreadyout or hresp first rise after the release, so such an address phase is at least two
  // cycles ahead of that rise, and it must end with the ERROR whose first cycle is at the rise.
  function automatic void complete(request_t request, logic [31:0] data, logic error);
    logic met;
    met = request.select && request.trans[1] &&
          (data_in_reset || (address_in_reset[request.id] && address_cycle[request.id] <= rise_cycle - 2));
    done[request.id] = 1'b1;
    result_data[request.id] = data;
    result_error[request.id] = error;
    result_cycle[request.id] = cycle;
    met_reset[request.id] = met;
    if (!(request.select && request.trans[1]) && error)
      fail($sformatf("ERROR response to an IDLE or BUSY transfer at 0x%08h", request.address));
    if (met && !error)
      fail($sformatf("transfer at 0x%08h, hwrite %0b, met a fabric reset and ended OKAY", request.address,
                     request.write));
    if (met && error && cycle != rise_cycle + 1)
      fail($sformatf("ERROR to a transfer that met a fabric reset ended in cycle %0d, hreadyout rose in cycle %0d",
                     cycle, rise_cycle + 1));
    if (error)
      completed_error++;
    else
      completed_okay++;
  endfunction

  // bus engine, sampled just before each rising edge
  always @(posedge strobe) if (!resting) begin
    logic in_reset;
    logic mine;
    cycle++;
    in_reset = !fabric_rst_n || pulse_seen;
    pulse_seen = 1'b0;
    mine = data_valid && data_phase.select;

    // the block in reset, an open data phase of this slave waits through it
    if (in_reset) begin
      if (check_reset && (hreadyout || hresp))
        fail($sformatf("hreadyout %0b hresp %0b while the block is in reset", hreadyout, hresp));
      if (mine)
        data_in_reset = 1'b1;
      error_first = 1'b0;
      settled = 1'b0;
      edges_since_release = 0;
    end

    if (bus_reset) begin
      data_valid = 1'b0;
      error_first = 1'b0;
    end
    else begin
      // first response after the release
      if (!in_reset && !settled && (hreadyout || hresp)) begin
        settled = 1'b1;
        settle_edges = edges_since_release;
        rise_cycle = cycle;
        if (check_reset && edges_since_release > 8)
          fail($sformatf("hreadyout rose %0d cycles after fabric_rst_n rose", edges_since_release));
      end

      // this slave's data phase, or the slave idle
      if (!in_reset && settled) begin
        if (mine) begin
          if (hreadyout) begin
            if (error_first && !hresp)
              fail("second cycle of an ERROR response has hresp low");
            if (hresp && !error_first)
              fail("ERROR response without its first cycle with hreadyout low");
            complete(data_phase, hrdata, hresp);
            data_valid = 1'b0;
            error_first = 1'b0;
          end
          else if (!hresp) begin
            fail("wait state from a zero wait state slave");
          end
          else if (error_first) begin
            fail("first cycle of an ERROR response lasts more than one cycle");
          end
          else begin
            error_first = 1'b1;
          end
        end
        else if (!hreadyout || hresp) begin
          fail($sformatf("hreadyout %0b hresp %0b with no data phase of this slave", hreadyout, hresp));
        end
      end

      // another slave's data phase
      if (data_valid && !mine && hready) begin
        complete(data_phase, '0, 1'b0);
        data_valid = 1'b0;
      end

      // address phase ends at an edge with hready high
      if (hready) begin
        if (address_valid) begin
          if (data_valid)
            fail("bench: an address phase taken with a data phase still open");
          data_phase = address_phase;
          data_valid = 1'b1;
          data_in_reset = 1'b0;
          address_cycle[address_phase.id] = cycle;
          address_in_reset[address_phase.id] = !settled;
        end
        address_valid = 1'b0;
      end
      if (!address_valid && pending.size() > 0) begin
        address_phase = pending.pop_front();
        address_valid = 1'b1;
      end
    end

    data_select_next = data_valid && data_phase.select;
    if (!in_reset)
      edges_since_release++;
  end

  always @(negedge fabric_clk) begin
    hold_ready_low = hold_ready_low_next;
    if (ghost_active) begin
      hsel = ghost_request.select;
      haddr = ghost_request.address;
      htrans = ghost_request.trans;
      hwrite = ghost_request.write;
      hsize = ghost_request.size;
      hwdata = ghost_request.wdata;
    end
    else if (address_valid) begin
      hsel = address_phase.select;
      haddr = address_phase.address;
      htrans = address_phase.trans;
      hwrite = address_phase.write;
      hsize = address_phase.size;
    end
    else begin
      hsel = 1'b0;
      htrans = 2'b00;
      hwrite = 1'b0;
    end
    if (data_valid && !ghost_active)
      hwdata = data_phase.wdata;
  end

  // requests
  function automatic int issue(input logic select, input logic [1:0] trans, input logic write,
                               input logic [31:0] address, input logic [2:0] size, input logic [31:0] wdata);
    request_t request;
    int id;
    id = next_id;
    next_id = (next_id + 1) % SLOTS;
    done[id] = 1'b0;
    address_cycle[id] = -1;
    address_in_reset[id] = 1'b0;
    met_reset[id] = 1'b0;
    request.select = select;
    request.trans = trans;
    request.write = write;
    request.address = address;
    request.size = size;
    request.wdata = wdata;
    request.id = 10'(id);
    pending.push_back(request);
    return id;
  endfunction

  task automatic collect(input int id, output logic [31:0] data, output logic error);
    while (!done[id])
      @(posedge fabric_clk);
    data = result_data[id];
    error = result_error[id];
  endtask

  task automatic transfer(input logic write, input logic [31:0] address, input logic [31:0] wdata,
                          output logic [31:0] data, output logic error);
    collect(issue(1'b1, 2'b10, write, address, 3'b010, wdata), data, error);
  endtask

  // an address phase shown while hready is held low, then withdrawn
  task automatic ghost(input logic write, input logic [31:0] address, input logic [31:0] wdata,
                       input int cycles);
    while (pending.size() > 0 || address_valid || data_valid)
      @(posedge fabric_clk);
    ghost_request = '0;
    ghost_request.select = 1'b1;
    ghost_request.trans = 2'b10;
    ghost_request.write = write;
    ghost_request.address = address;
    ghost_request.size = 3'b010;
    ghost_request.wdata = wdata;
    ghost_active = 1'b1;
    hold_ready_low_next = 1'b1;
    repeat (cycles)
      @(posedge fabric_clk);
    ghost_request.select = 1'b0;
    ghost_request.trans = 2'b00;
    hold_ready_low_next = 1'b0;
    repeat (2)
      @(posedge fabric_clk);
    ghost_active = 1'b0;
  endtask

  function automatic logic idle();
    return pending.size() == 0 && !address_valid && !data_valid;
  endfunction

endmodule
