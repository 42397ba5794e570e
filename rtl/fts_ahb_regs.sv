module fts_ahb_regs
  import fts_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pin_rst_n,
  input  logic                   pin_enable,

  input  logic                   hsel,
  input  logic [7:2]             haddr,
  input  logic                   transfer,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic [31:0]            hwdata,
  input  logic                   hready,
  output logic                   hreadyout,
  output logic [31:0]            hrdata,
  output logic                   hresp,

  input  logic [ENQ_PORTS-1:0]   enq_event,
  input  logic [CRD_PORTS-1:0]   crd_event,
  input  logic [LINKS-1:0]       cmd_event,

  // links taken out of service: the mask goes to the allocator, which forms the drained bits
  output logic [LINKS-1:0]       link_mask,
  input  logic [LINKS-1:0]       link_drained,

  output logic                   cfg_enable,
  output logic [MAX_W-1:0]       cfg_max0,
  output logic [MAX_W-1:0]       cfg_max1,

  input  logic                   stop,
  output logic                   sw_request,
  output logic [1:0]             sw_op,
  output logic [VOQ_W-1:0]       sw_voq,
  output logic [ENTRY_W-1:0]     sw_wdata,
  input  logic                   sw_done,
  input  logic [ENTRY_W-1:0]     sw_rdata
);

  // word offsets
  localparam logic [5:0] REG_CTRL = 6'h00;
  localparam logic [5:0] REG_MAX0 = 6'h01;
  localparam logic [5:0] REG_MAX1 = 6'h02;
  localparam logic [5:0] REG_VOQ_SEL = 6'h04;
  localparam logic [5:0] REG_VOQ_DATA = 6'h05;
  localparam logic [5:0] REG_VOQ_CMD = 6'h06;
  localparam logic [5:0] REG_VOQ_STATUS = 6'h07;
  localparam logic [5:0] REG_ENQ_COUNT = 6'h08;
  localparam logic [5:0] REG_CRD_COUNT = 6'h09;
  localparam logic [5:0] REG_CMD_COUNT = 6'h0A;
  localparam logic [5:0] REG_LINK_MASK = 6'h0B;
  localparam logic [5:0] REG_LINK_DRAINED = 6'h0C;

  localparam logic [MAX_W-1:0] MAX_RESET = MAX_W'(12'h040);
  localparam logic [1:0] OP_READ = 2'd0;

  logic [VOQ_W-1:0] voq_sel;
  logic [ENTRY_W-1:0] voq_data;
  logic [31:0] enq_count;
  logic [31:0] crd_count;
  logic [31:0] cmd_count;
  logic busy;
  logic skip;
  logic [1:0] access_op;
  logic write_phase;
  logic [5:0] write_index;

  logic start;
  logic mapped;
  logic read_only;
  logic error;
  logic launch;
  logic out_of_range;
  logic complete;
  logic busy_next;
  logic enable_next;
  logic [MAX_W-1:0] max0_next;
  logic [MAX_W-1:0] max1_next;
  logic [LINKS-1:0] link_mask_next;
  logic [VOQ_W-1:0] voq_sel_next;
  logic [ENTRY_W-1:0] voq_data_next;
  logic [3:0][31:0] read_value;
  logic [3:0][31:0] read_lane;
  logic [1:0] read_word;
  logic response_ready;
  logic response_error;
  logic link_mask_read;
  logic in_reset;
  logic data_phase;
  logic stale;

  // address phase
  assign start = hsel && transfer && hready;

  always_comb begin
    mapped = 1'b0;
    read_only = 1'b0;
    case (haddr)
      REG_CTRL, REG_MAX0, REG_MAX1, REG_VOQ_SEL, REG_VOQ_DATA, REG_VOQ_CMD, REG_LINK_MASK: begin
        mapped = 1'b1;
      end
      REG_VOQ_STATUS, REG_ENQ_COUNT, REG_CRD_COUNT, REG_CMD_COUNT, REG_LINK_DRAINED: begin
        mapped = 1'b1;
        read_only = 1'b1;
      end
      default: mapped = 1'b0;
    endcase
  end

  // event counters
  fts_event_counter #(
    .EVENTS (ENQ_PORTS)
  ) u_enq_count (
    .clk    (clk),
    .rst_n  (rst_n),
    .events (enq_event),
    .value  (enq_count)
  );

  fts_event_counter #(
    .EVENTS (CRD_PORTS)
  ) u_crd_count (
    .clk    (clk),
    .rst_n  (rst_n),
    .events (crd_event),
    .value  (crd_count)
  );

  fts_event_counter #(
    .EVENTS (LINKS)
  ) u_cmd_count (
    .clk    (clk),
    .rst_n  (rst_n),
    .events (cmd_event),
    .value  (cmd_count)
  );

  // register values as seen from the next data phase
  assign launch = write_phase && write_index == REG_VOQ_CMD;
  assign complete = busy && (skip || sw_done);
  assign busy_next = launch || (busy && !complete);
  assign enable_next = (write_phase && write_index == REG_CTRL) ? hwdata[0] : cfg_enable;
  assign max0_next = (write_phase && write_index == REG_MAX0) ? hwdata[MAX_W-1:0] : cfg_max0;
  assign max1_next = (write_phase && write_index == REG_MAX1) ? hwdata[MAX_W-1:0] : cfg_max1;
  assign voq_sel_next = (write_phase && write_index == REG_VOQ_SEL) ? hwdata[VOQ_W-1:0] : voq_sel;
  assign link_mask_next = (write_phase && write_index == REG_LINK_MASK) ? hwdata[LINKS-1:0] : link_mask;

  // a software write to VOQ_DATA wins over a read result landing in the same cycle
  always_comb begin
    voq_data_next = voq_data;
    if (write_phase && write_index == REG_VOQ_DATA)
      voq_data_next = hwdata;
    else if (complete && access_op == OP_READ)
      voq_data_next = skip ? '0 : sw_rdata;
  end

  assign error = start && (!mapped || hsize != 3'b010 || (hwrite && read_only)
                           || (hwrite && haddr == REG_VOQ_CMD && busy_next));

  // read data in four lanes by haddr[3:2]
  // The address phase selects within each lane by haddr[7:4], and the data phase picks the
  // lane, so the read mux is split across the register and the pins take it in two halves.
  always_comb begin
    read_value = '0;
    case (haddr[7:4])
      4'h0: begin
        read_value[REG_CTRL[1:0]] = 32'(enable_next);
        read_value[REG_MAX0[1:0]] = 32'(max0_next);
        read_value[REG_MAX1[1:0]] = 32'(max1_next);
      end
      4'h1: begin
        read_value[REG_VOQ_SEL[1:0]] = 32'(voq_sel_next);
        read_value[REG_VOQ_DATA[1:0]] = voq_data_next;
        read_value[REG_VOQ_STATUS[1:0]] = 32'(busy_next);
      end
      4'h2: begin
        read_value[REG_ENQ_COUNT[1:0]] = enq_count;
        read_value[REG_CRD_COUNT[1:0]] = crd_count;
        read_value[REG_CMD_COUNT[1:0]] = cmd_count;
      end
      // the drained bits as the allocator forms them in the address phase
      4'h3: begin
        read_value[REG_LINK_DRAINED[1:0]] = 32'(link_drained);
      end
      default: read_value = '0;
    endcase
  end

  // VOQ numbers the slices do not hold
  if (SLICES * SLICE_VOQS < (1 << VOQ_W)) begin : g_range
    assign out_of_range = voq_sel >= VOQ_W'(SLICES * SLICE_VOQS);
  end else begin : g_full
    assign out_of_range = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      cfg_max0 <= MAX_RESET;
      cfg_max1 <= MAX_RESET;
      voq_sel <= '0;
      voq_data <= '0;
      link_mask <= '0;
      busy <= 1'b0;
      skip <= 1'b0;
      sw_request <= 1'b0;
      access_op <= OP_READ;
      write_phase <= 1'b0;
      write_index <= '0;
      read_lane <= '0;
      read_word <= '0;
      link_mask_read <= 1'b0;
    end else begin
      cfg_enable <= enable_next;
      cfg_max0 <= max0_next;
      cfg_max1 <= max1_next;
      voq_sel <= voq_sel_next;
      voq_data <= voq_data_next;
      link_mask <= link_mask_next;
      busy <= busy_next;

      // such a VOQ, or any VOQ once MBIST has run, completes at once without a slice
      skip <= launch && (out_of_range || stop);
      sw_request <= launch && !out_of_range && !stop;
      if (launch)
        access_op <= hwdata[1:0];

      // data phase
      write_phase <= start && hwrite && !error;
      write_index <= haddr;
      // unmapped offsets read as 0 anyway, so the read is qualified without the address decode
      read_lane <= (start && !hwrite && hsize == 3'b010) ? read_value : '0;
      read_word <= haddr[3:2];

      // LINK_MASK is read from the register itself in the data phase, which holds the value
      // that the address phase saw as next, so its lane needs no registers of its own
      link_mask_read <= start && !hwrite && hsize == 3'b010 && haddr == REG_LINK_MASK;
    end
  end

  // A data phase that meets a fabric reset
  // The master may take an address phase in reset whenever the bus's hready is high, and a data
  // phase in progress when the reset asserts waits through it, since hreadyout is low. Neither can
  // take effect, so such a data phase is marked stale and answered with ERROR once the response
  // flops leave reset. These two flops follow the bus, not the reset: a data phase is open from an
  // address phase until an edge with hready high, which closes it, and at which no data phase of
  // this slave can be open otherwise. They therefore hold their value through a reset, and are
  // known from the first edge with hready high after power-up.
  assign in_reset = !pin_rst_n;

  always_ff @(posedge clk) begin
    data_phase <= start || (data_phase && !hready);
    stale <= (start && in_reset) || (data_phase && !hready && (stale || in_reset));
  end

  // response flops gate the pins, so they clear at the first edge of a reset
  // ERROR takes two cycles, the first with hreadyout low
  always_ff @(posedge clk) begin
    if (!pin_rst_n) begin
      response_ready <= 1'b0;
      response_error <= 1'b0;
    end else if (!response_ready && response_error) begin
      response_ready <= 1'b1;
    end else if (stale && !response_error) begin
      response_ready <= 1'b0;
      response_error <= 1'b1;
    end else begin
      response_ready <= !error;
      response_error <= error;
    end
  end

  assign sw_op = access_op;
  assign sw_voq = voq_sel;
  assign sw_wdata = voq_data;
  assign hrdata = read_lane[read_word] | (link_mask_read ? 32'(link_mask) : '0);
  assign hreadyout = response_ready && pin_enable;
  assign hresp = response_error && pin_enable;

endmodule
