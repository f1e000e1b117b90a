// Top-level testbench of tonalite_mdu
`timescale 1ns/1ps

// Flit and class generation, kept in a class so the bench builds one copy of it.
package mdu_bench_pkg;
  import mdu_ref_pkg::*;
  import mdu_tb_pkg::*;
  import mdu_link_pkg::*;

  class traffic;
    logic [4:0]  node_x;
    logic [4:0]  node_y;
    int unsigned sequence_number [5][4];

    // streams
    int          stream_vc_mask [5];
    logic [4:0]  stream_dest_x [5][2];
    logic [4:0]  stream_dest_y [5][2];
    int          stream_classes [8][$];
    bit          stream_in_turn [5];
    int          stream_turn [5];
    int          stream_length_max [5];

    function new();
      node_x = 5'd0;
      node_y = 5'd0;
      for (int p = 0; p < 5; p++) begin
        stream_vc_mask[p] = 0;
        stream_in_turn[p] = 1'b0;
        stream_turn[p] = 0;
        stream_length_max[p] = 1;
        for (int v = 0; v < 4; v++) sequence_number[p][v] = 0;
        for (int v = 0; v < 2; v++) begin
          stream_dest_x[p][v] = 5'd0;
          stream_dest_y[p][v] = 5'd0;
        end
      end
    endfunction

    function logic [519:0] new_flit(input int port, input int vc, input bit head, input bit tail);
      logic [519:0] flit;
      for (int k = 0; k < 16; k++) flit[k*32 +: 32] = $urandom();
      flit[519:512] = 8'($urandom());
      flit[1:0] = vc[1:0];
      flit[2] = head;
      flit[3] = tail;
      flit[4] = 1'b0;
      sequence_number[port][vc]++;
      flit[63:32] = make_tag(port, vc, sequence_number[port][vc]);
      return flit;
    endfunction

    function void send_packet(input int port, input int vc, input logic [4:0] dest_x, input logic [4:0] dest_y,
                              input int length);
      logic [519:0] flit;
      for (int k = 0; k < length; k++) begin
        flit = new_flit(port, vc, k == 0, k == length - 1);
        if (k == 0) begin
          flit[12:8] = dest_x;
          flit[17:13] = dest_y;
        end
        partners[port].push(flit);
      end
    endfunction

    function logic [519:0] multicast_flit(input int port, input int class_index);
      logic [519:0] flit;
      flit = new_flit(port, 2, 1'b1, 1'b1);
      flit[13:8] = class_index[5:0];
      return flit;
    endfunction

    function void send_multicast(input int port, input int class_index);
      partners[port].push(multicast_flit(port, class_index));
    endfunction

    // destination beyond an output
    function logic [9:0] dest_towards(input int out, input int hops);
      case (out)
        PORT_XP: return {node_y, node_x + 5'(hops)};
        PORT_XM: return {node_y, node_x - 5'(hops)};
        PORT_YP: return {node_y + 5'(hops), node_x};
        PORT_YM: return {node_y - 5'(hops), node_x};
        default: return {node_y, node_x};
      endcase
    endfunction

    // Range bounds near the node make every route case likely.
    function logic [4:0] random_bound(input logic [4:0] center);
      case ($urandom() % 8)
        0: return center;
        1: return center + 5'd1;
        2: return center - 5'd1;
        3: return center + 5'd3;
        4: return center - 5'd3;
        default: return 5'($urandom());
      endcase
    endfunction

    function logic [27:0] random_valid_class();
      logic [4:0] range_lo [2];
      logic [4:0] range_hi [2];
      logic       wrap [2];
      for (int d = 0; d < 2; d++) begin
        wrap[d] = ($urandom() % 4) == 0;
        range_lo[d] = random_bound(d == 0 ? node_x : node_y);
        range_hi[d] = random_bound(d == 0 ? node_x : node_y);
        if (wrap[d]) begin
          if (range_lo[d] < range_hi[d]) {range_lo[d], range_hi[d]} = {range_hi[d], range_lo[d]};
          if (range_lo[d] == range_hi[d]) begin
            if (range_hi[d] == 5'd31) range_hi[d] = 5'd30;
            else range_lo[d] = range_hi[d] + 5'd1;
          end
        end else if (range_lo[d] > range_hi[d]) {range_lo[d], range_hi[d]} = {range_hi[d], range_lo[d]};
      end
      return {4'($urandom()), 1'b1, 1'($urandom()), wrap[1], wrap[0], range_hi[1], range_lo[1], range_hi[0],
              range_lo[0]};
    endfunction

    // A valid class that gives exactly this output set for this input here.
    function logic [27:0] find_class(input int port, input logic [4:0] outputs);
      logic [27:0] entry;
      for (int attempt = 0; attempt < 200000; attempt++) begin
        entry = random_valid_class();
        if (class_valid(entry) && multicast_outputs(entry, port, node_x, node_y) == outputs) return entry;
      end
      report_error($sformatf("bench found no class for %s to outputs %05b", port_name(port), outputs));
      return 28'h0;
    endfunction

    function void stream_stop();
      for (int p = 0; p < 5; p++) begin
        stream_vc_mask[p] = 0;
        stream_in_turn[p] = 1'b0;
        stream_turn[p] = 0;
        stream_classes[p[2:0]].delete();
      end
    endfunction

    function void stream_unicast(input int port, input int vc, input logic [4:0] dest_x, input logic [4:0] dest_y,
                                 input int length_max);
      stream_vc_mask[port] |= 1 << vc;
      stream_dest_x[port][vc] = dest_x;
      stream_dest_y[port][vc] = dest_y;
      stream_length_max[port] = length_max;
    endfunction

    function void stream_towards(input int port, input int vc, input int out, input int length_max);
      logic [9:0] dest;
      dest = dest_towards(out, 3);
      stream_unicast(port, vc, dest[4:0], dest[9:5], length_max);
    endfunction

    function void stream_multicast(input int port, input int class_index);
      stream_vc_mask[port] |= 4;
      stream_classes[port[2:0]].push_back(class_index);
    endfunction

    function void refill();
      int vc;
      int pick;
      for (int p = 0; p < 5; p++) begin
        while (stream_vc_mask[p] != 0 && partners[p].queued_total() < 10) begin
          do vc = int'($urandom() % 3); while (!stream_vc_mask[p][vc]);
          if (vc == 2) begin
            pick = int'($urandom() % stream_classes[p[2:0]].size());
            if (stream_in_turn[p]) begin
              pick = stream_turn[p];
              stream_turn[p] = (stream_turn[p] + 1) % stream_classes[p[2:0]].size();
            end
            send_multicast(p, stream_classes[p[2:0]][pick]);
          end else send_packet(p, vc, stream_dest_x[p][vc], stream_dest_y[p][vc],
                           1 + int'($urandom() % stream_length_max[p]));
        end
      end
    endfunction

  endclass

  traffic source;

endpackage

module tonalite_mdu_tb;
  import mdu_ref_pkg::*;
  import mdu_tb_pkg::*;
  import mdu_link_pkg::*;
  import mdu_scoreboard_pkg::*;
  import mdu_bench_pkg::*;

  // reset timing, in edges after the first edge that samples the new level
  localparam int QUIET_CYCLES = 24;
  localparam longint READY_FALL_EDGES = 3;
  localparam longint READY_RISE_EDGES = 29;
  localparam longint FIRST_CREDIT_EDGES = 32;
  localparam longint FAB_FIRST_ADDRESS_EDGES = 2;

  // pipeline and credit loop
  localparam int LINK_TO_LINK_CYCLES = 5 + mdu_pkg::STAGE_DEPTH;
  localparam int LINK_TO_DEPOSIT_CYCLES = 8;
  localparam int RECEIVE_SHARE_CYCLES = 5;
  localparam int SEND_SHARE_CYCLES = 4 + mdu_pkg::STAGE_DEPTH;

  // buffer regions, and the node model's own buffer per VC
  localparam int LINK_DEPTH [3] = '{21, 21, 22};
  localparam int DEPOSIT_DEPTH [3] = '{43, 43, 42};
  localparam int NODE_DEPTH = 16;
  localparam int LINK_LATENCY = 4;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_NODE = 12'h008;
  localparam logic [11:0] REG_LINK = 12'h00C;
  localparam logic [11:0] REG_RETIRED = 12'h010;
  localparam logic [11:0] REG_DROPPED = 12'h030;
  localparam logic [11:0] REG_CLASS = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h4D44_5501;

  localparam longint WATCHDOG_CYCLES = 48000;
  localparam int LATENCY_LIMIT = 10;
  localparam int STARVATION_LIMIT = 1000;

  // clocks
  real    period_ns;
  logic   clk;
  logic   fab_clk;
  logic   scan_clk_top;
  logic   scan_clk_xp;
  logic   scan_clk_xm;
  logic   scan_clk_yp;
  logic   scan_clk_ym;
  logic   rst_n;
  logic   fab_rst_n;
  logic   test_mode;
  string  test;

  initial begin
    clk = 1'b0;
    fab_clk = 1'b0;
    scan_clk_top = 1'b0;
    scan_clk_xp = 1'b0;
    scan_clk_xm = 1'b0;
    scan_clk_yp = 1'b0;
    scan_clk_ym = 1'b0;
    rst_n = 1'b0;
    fab_rst_n = 1'b0;
    test_mode = 1'b0;
    period_ns = 0.8888;
    test = "workload";
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", period_ns));
    run_name = test;
    cycle = 0;
    errors = 0;
    checks_on = 1'b0;
    new_bench_objects();
  end

  // partners, scoreboard and traffic as at power-up
  function automatic void new_bench_objects();
    // The node answers in the next cycle, the fastest a registered partner can.
    for (int p = 0; p < 4; p++)
      partners[p] = new(p, SEND_SHARE_CYCLES, RECEIVE_SHARE_CYCLES, 21, 21, 22, 21, 21, 22);
    partners[PORT_LOCAL] = new(PORT_LOCAL, 1, 1, 32, 0, 32, NODE_DEPTH, NODE_DEPTH, NODE_DEPTH);
    board = new();
    source = new();
  endfunction

  initial begin
    #0.01;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The fabric clock starts at an odd phase to the router clock.
  initial begin
    #0.3137;
    forever #1.0 fab_clk = ~fab_clk;
  end

  // Scan clocks run at their phases in the latency run only, where test_mode stays low.
  initial begin
    #0.02;
    if (test == "latency") begin
      fork
        forever begin scan_clk_top = 1'b1; #2.5; scan_clk_top = 1'b0; #2.5; end
        begin #1.0; forever begin scan_clk_xp = 1'b1; #2.5; scan_clk_xp = 1'b0; #2.5; end end
        begin #2.0; forever begin scan_clk_xm = 1'b1; #2.5; scan_clk_xm = 1'b0; #2.5; end end
        begin #3.0; forever begin scan_clk_yp = 1'b1; #2.5; scan_clk_yp = 1'b0; #2.5; end end
        begin #4.0; forever begin scan_clk_ym = 1'b1; #2.5; scan_clk_ym = 1'b0; #2.5; end end
      join_none
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // design
  logic         rx_valid [5];
  logic [519:0] rx_flit [5];
  logic         rx_ready [5];
  logic         rx_credit_valid [5];
  logic [1:0]   rx_credit_vc [5];
  logic         tx_valid [5];
  logic [519:0] tx_flit [5];
  logic         tx_ready [5];
  logic         tx_credit_valid [5];
  logic [1:0]   tx_credit_vc [5];
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [39:0]  scan_out;

  tonalite_mdu dut (
    .clk                  (clk),
    .fab_clk              (fab_clk),
    .rst_n                (rst_n),
    .fab_rst_n            (fab_rst_n),
    .test_mode            (test_mode),
    .scan_en              (1'b0),
    .scan_clk_top         (scan_clk_top),
    .scan_clk_xp          (scan_clk_xp),
    .scan_clk_xm          (scan_clk_xm),
    .scan_clk_yp          (scan_clk_yp),
    .scan_clk_ym          (scan_clk_ym),
    .scan_in              (40'h0),
    .scan_out             (scan_out),
    .xp_rx_valid          (rx_valid[0]),
    .xp_rx_flit           (rx_flit[0]),
    .xp_rx_ready          (rx_ready[0]),
    .xp_rx_credit_valid   (rx_credit_valid[0]),
    .xp_rx_credit_vc      (rx_credit_vc[0]),
    .xp_tx_valid          (tx_valid[0]),
    .xp_tx_flit           (tx_flit[0]),
    .xp_tx_ready          (tx_ready[0]),
    .xp_tx_credit_valid   (tx_credit_valid[0]),
    .xp_tx_credit_vc      (tx_credit_vc[0]),
    .xm_rx_valid          (rx_valid[1]),
    .xm_rx_flit           (rx_flit[1]),
    .xm_rx_ready          (rx_ready[1]),
    .xm_rx_credit_valid   (rx_credit_valid[1]),
    .xm_rx_credit_vc      (rx_credit_vc[1]),
    .xm_tx_valid          (tx_valid[1]),
    .xm_tx_flit           (tx_flit[1]),
    .xm_tx_ready          (tx_ready[1]),
    .xm_tx_credit_valid   (tx_credit_valid[1]),
    .xm_tx_credit_vc      (tx_credit_vc[1]),
    .yp_rx_valid          (rx_valid[2]),
    .yp_rx_flit           (rx_flit[2]),
    .yp_rx_ready          (rx_ready[2]),
    .yp_rx_credit_valid   (rx_credit_valid[2]),
    .yp_rx_credit_vc      (rx_credit_vc[2]),
    .yp_tx_valid          (tx_valid[2]),
    .yp_tx_flit           (tx_flit[2]),
    .yp_tx_ready          (tx_ready[2]),
    .yp_tx_credit_valid   (tx_credit_valid[2]),
    .yp_tx_credit_vc      (tx_credit_vc[2]),
    .ym_rx_valid          (rx_valid[3]),
    .ym_rx_flit           (rx_flit[3]),
    .ym_rx_ready          (rx_ready[3]),
    .ym_rx_credit_valid   (rx_credit_valid[3]),
    .ym_rx_credit_vc      (rx_credit_vc[3]),
    .ym_tx_valid          (tx_valid[3]),
    .ym_tx_flit           (tx_flit[3]),
    .ym_tx_ready          (tx_ready[3]),
    .ym_tx_credit_valid   (tx_credit_valid[3]),
    .ym_tx_credit_vc      (tx_credit_vc[3]),
    .loc_inj_valid        (rx_valid[4]),
    .loc_inj_flit         (rx_flit[4]),
    .loc_inj_ready        (rx_ready[4]),
    .loc_inj_credit_valid (rx_credit_valid[4]),
    .loc_inj_credit_vc    (rx_credit_vc[4]),
    .loc_dep_valid        (tx_valid[4]),
    .loc_dep_flit         (tx_flit[4]),
    .loc_dep_ready        (tx_ready[4]),
    .loc_dep_credit_valid (tx_credit_valid[4]),
    .loc_dep_credit_vc    (tx_credit_vc[4]),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hreadyout),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .ahb_hrdata           (ahb_hrdata)
  );

  // neighbours and node
  for (genvar p = 0; p < 5; p++) begin : gen_partner
    mdu_link_model #(.PORT(p), .LATENCY(p == PORT_LOCAL ? 0 : LINK_LATENCY)) u_partner (
      .clk(clk), .rx_valid(rx_valid[p]), .rx_flit(rx_flit[p]), .rx_ready(rx_ready[p]),
      .rx_credit_valid(rx_credit_valid[p]), .rx_credit_vc(rx_credit_vc[p]), .tx_valid(tx_valid[p]),
      .tx_flit(tx_flit[p]), .tx_ready(tx_ready[p]), .tx_credit_valid(tx_credit_valid[p]),
      .tx_credit_vc(tx_credit_vc[p]));
  end

  mdu_ahb_master u_ahb (
    .fab_clk(fab_clk), .fab_rst_n(fab_rst_n), .hsel(ahb_hsel), .haddr(ahb_haddr), .htrans(ahb_htrans),
    .hwrite(ahb_hwrite), .hsize(ahb_hsize), .hwdata(ahb_hwdata), .hreadyout(ahb_hreadyout), .hresp(ahb_hresp),
    .hrdata(ahb_hrdata));

  // scoreboard at the pins
  logic [4:0]   accept_valid;
  logic [4:0]   out_valid;
  logic [4:0]   own_ready;
  logic [4:0]   peer_ready;
  logic [4:0]   credit_valid;

  always_comb begin
    for (int p = 0; p < 5; p++) begin
      accept_valid[p] = rx_valid[p] && rx_ready[p];
      out_valid[p] = tx_valid[p];
      own_ready[p] = rx_ready[p];
      peer_ready[p] = tx_ready[p];
      credit_valid[p] = rx_credit_valid[p];
    end
  end

  mdu_scoreboard u_scoreboard (
    .clk(clk), .accept_valid(accept_valid), .accept_flit(rx_flit), .out_valid(out_valid),
    .out_flit(tx_flit), .own_ready(own_ready), .peer_ready(peer_ready), .credit_valid(credit_valid),
    .credit_vc(rx_credit_vc));

  // streams
  bit streams_on;
  logic [4:0] node_x;
  logic [4:0] node_y;

  initial begin
    streams_on = 1'b0;
    node_x = 5'd0;
    node_y = 5'd0;
  end

  always @(posedge clk) if (streams_on && source != null) source.refill();

  // AHB access
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, output logic [31:0] read_data, output bit error);
    int ticket;
    ticket = u_ahb.completed + 1;
    u_ahb.request_write = write;
    u_ahb.request_address = address;
    u_ahb.request_data = data;
    u_ahb.request_size = size;
    u_ahb.request_address_only = 1'b0;
    u_ahb.request_pipelined = 1'b0;
    u_ahb.request_start_cycle = 0;
    u_ahb.request_pending = 1'b1;
    wait (u_ahb.completed == ticket);
    read_data = u_ahb.read_data;
    error = u_ahb.error || u_ahb.timed_out || u_ahb.aborted;
  endtask

  // Post a request without waiting. The master drives it at the first edge from start_cycle on.
  function automatic int ahb_post(input bit write, input logic [11:0] address, input logic [31:0] data,
                                  input longint start_cycle);
    u_ahb.request_write = write;
    u_ahb.request_address = address;
    u_ahb.request_data = data;
    u_ahb.request_size = 3'd2;
    u_ahb.request_address_only = 1'b0;
    u_ahb.request_pipelined = 1'b0;
    u_ahb.request_start_cycle = start_cycle;
    u_ahb.request_pending = 1'b1;
    return u_ahb.completed + 1;
  endfunction

  task automatic ahb_transfer_at(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 input longint start_cycle, output logic [31:0] read_data, output bit error);
    int ticket;
    ticket = ahb_post(write, address, data, start_cycle);
    wait (u_ahb.completed == ticket);
    if (u_ahb.address_cycle != start_cycle + 1)
      report_error($sformatf("bench: address phase in fab_clk cycle %0d, planned %0d", u_ahb.address_cycle,
                             start_cycle + 1));
    read_data = u_ahb.read_data;
    error = u_ahb.error || u_ahb.timed_out || u_ahb.aborted;
  endtask

  task automatic ahb_address_only(input logic [11:0] address, input logic [31:0] data, input longint start_cycle);
    int ticket;
    ticket = u_ahb.completed + 1;
    u_ahb.request_write = 1'b1;
    u_ahb.request_address = address;
    u_ahb.request_data = data;
    u_ahb.request_size = 3'd2;
    u_ahb.request_address_only = 1'b1;
    u_ahb.request_pipelined = 1'b0;
    u_ahb.request_start_cycle = start_cycle;
    u_ahb.request_pending = 1'b1;
    wait (u_ahb.completed == ticket);
  endtask

  // Two reads or writes back to back. The second address phase is posted once the first is in its data phase.
  task automatic ahb_pipelined(input bit first_write, input logic [11:0] first_address, input logic [31:0] first_data,
                               input bit second_write, input logic [11:0] second_address,
                               input logic [31:0] second_data, output logic [31:0] first_read,
                               output logic [31:0] second_read, output bit error);
    int ticket;
    int taken;
    taken = u_ahb.pipelined_taken;
    ticket = ahb_post(first_write, first_address, first_data, 0);
    wait (!u_ahb.request_pending);
    repeat (2) @(posedge fab_clk);
    u_ahb.request_write = second_write;
    u_ahb.request_address = second_address;
    u_ahb.request_data = second_data;
    u_ahb.request_pipelined = 1'b1;
    u_ahb.request_pending = 1'b1;
    wait (u_ahb.completed == ticket);
    first_read = u_ahb.read_data;
    error = u_ahb.error || u_ahb.timed_out || u_ahb.aborted;
    wait (u_ahb.completed == ticket + 1);
    second_read = u_ahb.read_data;
    error = error || u_ahb.error || u_ahb.timed_out || u_ahb.aborted;
    if (u_ahb.pipelined_taken != taken + 1)
      report_error("bench: the second address phase did not overlap the first data phase");
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error,
                           output bit error);
    logic [31:0] read_data;
    ahb_transfer(1'b1, address, data, 3'd2, read_data, error);
    if (error != expect_error)
      report_error($sformatf("AHB write 0x%03h: expected %s seen %s", address, expect_error ? "ERROR" : "OKAY",
                             error ? "ERROR" : "OKAY"));
  endtask

  task automatic ahb_read(input logic [11:0] address, input bit expect_error, output logic [31:0] data,
                          output bit error);
    ahb_transfer(1'b0, address, 32'h0, 3'd2, data, error);
    if (error != expect_error)
      report_error($sformatf("AHB read 0x%03h: expected %s seen %s", address, expect_error ? "ERROR" : "OKAY",
                             error ? "ERROR" : "OKAY"));
  endtask

  task automatic ahb_check(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    bit error;
    ahb_read(address, 1'b0, data, error);
    if (!error && data !== expected)
      report_error($sformatf("AHB read 0x%03h: expected 0x%08h seen 0x%08h", address, expected, data));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    bit error;
    ahb_write(address, data, 1'b0, error);
  endtask

  task automatic write_class(input int class_index, input logic [27:0] entry);
    bit error;
    board.class_write_start(class_index, entry);
    ahb_write(REG_CLASS + 12'(4 * class_index), {4'h0, entry}, 1'b0, error);
    board.class_write_end(class_index, !error);
  endtask

  task automatic set_node(input logic [4:0] x, input logic [4:0] y);
    bit error;
    node_x = x;
    node_y = y;
    source.node_x = x;
    source.node_y = y;
    board.node_write_start(x, y);
    ahb_write(REG_NODE, {19'h0, y, 3'h0, x}, 1'b0, error);
    board.node_write_end(!error);
  endtask

  // waiting
  task automatic wait_cycles(input longint count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit all_links_up();
    for (int p = 0; p < 5; p++) if (!partners[p].link_up) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_links_up(input string where);
    int waited;
    waited = 0;
    while (!all_links_up() && waited < 600) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 600) report_error($sformatf("%s: links not up after 600 cycles", where));
  endtask

  // Idle links give every credit back within the credit-return time of the largest region.
  task automatic check_credits_home(input string where);
    wait_cycles(100);
    for (int p = 0; p < 5; p++) partners[p].check_credits_home(where);
  endtask

  function automatic bit bench_quiet();
    for (int p = 0; p < 5; p++) if (!partners[p].idle() || tx_valid[p] || rx_valid[p]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic drain(input string where);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 60 && waited < 3000) begin
      @(posedge clk);
      waited++;
      quiet = bench_quiet() ? quiet + 1 : 0;
    end
    if (waited >= 3000) report_error($sformatf("%s: traffic did not drain in 3000 cycles", where));
  endtask

  // rate windows
  longint window_accepted [5];
  longint window_delivered [5];
  longint window_start;

  function automatic void window_open();
    window_start = cycle;
    for (int p = 0; p < 5; p++) begin
      window_accepted[p] = board.accepted[p];
      window_delivered[p] = board.delivered[p];
    end
  endfunction

  function automatic real window_rate(input int port, input bit at_output);
    longint count;
    count = at_output ? board.delivered[port] - window_delivered[port] : board.accepted[port] - window_accepted[port];
    return real'(count) / real'(cycle - window_start);
  endfunction

  // Pin logs give exact windows: the cycles of every VC 2 credit that an input returned and of every departure.
  typedef struct {
    logic [31:0] tag;
    longint      cycle;
    int          class_index;
  } accept_t;

  longint  credit_log [8][$];
  accept_t accept_log [8][$];
  longint  leave_cycle [8][logic [31:0]];

  always @(posedge clk) begin
    if (checks_on) begin
      for (int p = 0; p < 5; p++) begin
        if (rx_credit_valid[p] && rx_credit_vc[p] == 2'd2) credit_log[p[2:0]].push_back(cycle);
        if (rx_valid[p] && rx_ready[p] && rx_flit[p][1:0] == 2'd2)
          accept_log[p[2:0]].push_back('{tag: flit_tag(rx_flit[p]), cycle: cycle,
                                         class_index: int'(rx_flit[p][13:8])});
        if (tx_valid[p]) leave_cycle[p[2:0]][flit_tag(tx_flit[p])] = cycle;
      end
    end
  end

  function automatic int credits_between(input int port, input longint first, input longint last);
    int count;
    count = 0;
    foreach (credit_log[port[2:0]][k])
      if (credit_log[port[2:0]][k] >= first && credit_log[port[2:0]][k] < last) count++;
    return count;
  endfunction

  // the first few cycles of [first, last) without a VC 2 credit
  function automatic string credit_gaps(input int port, input longint first, input longint last);
    string  text;
    longint expected;
    int     shown;
    text = "";
    expected = first;
    shown = 0;
    foreach (credit_log[port[2:0]][k]) begin
      if (credit_log[port[2:0]][k] < first) continue;
      while (expected < last && expected < credit_log[port[2:0]][k] && shown < 4) begin
        text = {text, $sformatf(" %0d", expected)};
        expected++;
        shown++;
      end
      expected = credit_log[port[2:0]][k] + 1;
    end
    while (expected < last && shown < 4) begin
      text = {text, $sformatf(" %0d", expected)};
      expected++;
      shown++;
    end
    return text;
  endfunction

  // watchdog
  always @(posedge clk) begin
    if (cycle == WATCHDOG_CYCLES) begin
      report_error($sformatf("watchdog: run still going after %0d cycles", WATCHDOG_CYCLES));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // reset
  longint release_cycle;
  longint ready_low_from;
  longint ready_rise_cycle;
  longint first_credit_cycle;
  bit     rise_probe;
  int     probe_out [5] = '{PORT_XM, PORT_XP, PORT_YM, PORT_YP, PORT_XP};

  initial begin
    release_cycle = 0;
    ready_low_from = -1;
    ready_rise_cycle = -1;
    first_credit_cycle = -1;
    rise_probe = 1'b0;
  end

  // ready and first credit timing after a router reset
  always @(posedge clk) begin
    for (int p = 0; p < 5; p++) begin
      if (ready_low_from >= 0 && cycle >= ready_low_from && (ready_rise_cycle < 0 || cycle < ready_rise_cycle) &&
          rx_ready[p])
        report_error($sformatf("%s own ready high during a router reset or its quiet time", port_name(p)));
      if (cycle == ready_rise_cycle) begin
        if (!rx_ready[p]) report_error($sformatf("%s own ready low in the first stated cycle after a router reset",
                                                 port_name(p)));
        if (rise_probe && !(rx_valid[p] && rx_ready[p]))
          report_error($sformatf("%s flit in the first stated cycle after a reset not accepted (valid %0d ready %0d)",
                                 port_name(p), rx_valid[p], rx_ready[p]));
      end
      if (first_credit_cycle >= 0 && ready_rise_cycle < 0 && tx_ready[p]) begin
        if (cycle < first_credit_cycle && rx_credit_valid[p])
          report_error($sformatf("%s credit %0d cycles before the first stated cycle after a router reset",
                                 port_name(p), first_credit_cycle - cycle));
        if (cycle == first_credit_cycle && !rx_credit_valid[p])
          report_error($sformatf("%s no credit in the first stated cycle after a router reset", port_name(p)));
      end
    end
    if (cycle == ready_rise_cycle) begin
      ready_low_from = -1;
      ready_rise_cycle = -1;
    end
    if (cycle == first_credit_cycle) first_credit_cycle = -1;
  end

  // Resets change on the falling edge, so the cycle read there is the one whose end samples them.
  task automatic router_reset(input int cycles, input bit probe);
    longint assert_cycle;
    @(negedge clk);
    rst_n = 1'b0;
    assert_cycle = cycle;
    board.purge_cycle = assert_cycle + longint'(READY_FALL_EDGES + 2);
    ready_low_from = assert_cycle + longint'(READY_FALL_EDGES + 1);
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
    ready_rise_cycle = release_cycle + longint'(READY_RISE_EDGES + 1);
    first_credit_cycle = release_cycle + longint'(FIRST_CREDIT_EDGES + 1);
    rise_probe = probe;
    if (probe) begin
      for (int p = 0; p < 5; p++) begin
        logic [519:0] flit;
        logic [9:0] dest;
        dest = source.dest_towards(probe_out[p], 3);
        flit = source.new_flit(p, 0, 1'b1, 1'b1);
        flit[12:8] = dest[4:0];
        flit[17:13] = dest[9:5];
        partners[p].probe_flit = flit;
        partners[p].probe_send_cycle = ready_rise_cycle - longint'(p == PORT_LOCAL ? 1 : LINK_LATENCY + 1);
        partners[p].probe_armed = 1'b1;
      end
    end
  endtask

  // The release returns the fab_clk cycle whose end first samples fab_rst_n high.
  bit fab_reset_quiet_check;

  initial fab_reset_quiet_check = 1'b0;

  always @(posedge fab_clk)
    if (fab_reset_quiet_check && (!ahb_hreadyout || ahb_hresp))
      report_error($sformatf("during a fabric reset the slave answered HREADYOUT %0d HRESP %0d, expected 1 and 0",
                             ahb_hreadyout, ahb_hresp));

  task automatic fabric_reset_assert();
    @(negedge fab_clk);
    fab_rst_n = 1'b0;
    repeat (3) @(negedge fab_clk);
    fab_reset_quiet_check = 1'b1;
  endtask

  task automatic fabric_reset_release(output longint release_fab_cycle);
    @(negedge fab_clk);
    fab_reset_quiet_check = 1'b0;
    fab_rst_n = 1'b1;
    release_fab_cycle = u_ahb.fab_cycle;
  endtask

  // bring-up
  task automatic bring_up(input logic [4:0] x, input logic [4:0] y);
    wait_cycles(12);
    checks_on = 1'b1;
    for (int p = 0; p < 5; p++) partners[p].ready_request = 1'b1;
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
    repeat (FAB_FIRST_ADDRESS_EDGES + 1) @(posedge fab_clk);
    ahb_check(REG_ID, ID_VALUE);
    ahb_check(REG_CTRL, 32'h0);
    ahb_check(REG_NODE, 32'h0);
    set_node(x, y);
    ahb_check(REG_NODE, {19'h0, y, 3'h0, x});
    for (int p = 0; p < 5; p++)
      if (rx_ready[p]) report_error($sformatf("bring-up: %s own ready high before CTRL.enable", port_name(p)));
  endtask

  task automatic enable_router(input string where);
    longint enable_cycle;
    enable_cycle = cycle;
    for (int p = 0; p < 5; p++) partners[p].rotation_armed = 1'b1;
    write_register(REG_CTRL, 32'h1);
    wait_links_up(where);
    if (cycle - enable_cycle < longint'(QUIET_CYCLES))
      report_error($sformatf("%s: links up %0d cycles after CTRL.enable was written, inside the quiet time",
                             where, cycle - enable_cycle));
    ahb_check(REG_LINK, 32'h1F);
    check_credits_home(where);
  endtask

  // Disable, move the node and enable again, with no traffic in flight.
  task automatic move_node(input logic [4:0] x, input logic [4:0] y, input string where);
    write_register(REG_CTRL, 32'h0);
    wait_cycles(20);
    ahb_check(REG_LINK, 32'h0);
    set_node(x, y);
    enable_router(where);
  endtask

  // end of a case
  task automatic check_case_end(input string where);
    logic [31:0] data;
    bit error;
    streams_on = 1'b0;
    source.stream_stop();
    drain(where);
    board.check_drained(where);
    for (int p = 0; p < 5; p++) begin
      ahb_read(REG_RETIRED + 12'(4 * p), 1'b0, data, error);
      if (!error && data !== 32'(board.retired[p]))
        report_error($sformatf("%s: RETIRED[%s] expected %0d seen %0d", where, port_name(p), board.retired[p],
                               data));
      ahb_read(REG_DROPPED + 12'(4 * p), 1'b0, data, error);
      if (!error && data !== 32'(board.dropped[p]))
        report_error($sformatf("%s: DROPPED[%s] expected %0d seen %0d", where, port_name(p), board.dropped[p],
                               data));
    end
    check_credits_home(where);
    for (int p = 0; p < 5; p++)
      $display("port %-3s accepted %0d delivered %0d retired %0d dropped %0d", port_name(p), board.accepted[p],
               board.delivered[p], board.retired[p], board.dropped[p]);
  endtask

  task automatic finish_run();
    check_case_end("end of run");
    $display("cycles %0d, flits purged by resets %0d, allowed losses %0d", cycle, board.purged, board.skipped);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // Workload classes give every input its own output.
  localparam int CLASS_EAST = 1;
  localparam int CLASS_WEST = 2;
  localparam int CLASS_NORTH = 3;
  localparam int CLASS_SOUTH = 4;
  localparam int CLASS_INJECT = 5;

  task automatic load_workload_classes();
    write_class(CLASS_EAST, source.find_class(PORT_XM, 5'b10000));
    write_class(CLASS_WEST, source.find_class(PORT_XP, 5'b00010));
    write_class(CLASS_NORTH, source.find_class(PORT_YM, 5'b00100));
    write_class(CLASS_SOUTH, source.find_class(PORT_YP, 5'b01000));
    write_class(CLASS_INJECT, source.find_class(PORT_LOCAL, 5'b00001));
  endtask

  function automatic void start_workload();
    source.stream_multicast(PORT_XM, CLASS_EAST);
    source.stream_multicast(PORT_XP, CLASS_WEST);
    source.stream_multicast(PORT_YM, CLASS_NORTH);
    source.stream_multicast(PORT_YP, CLASS_SOUTH);
    source.stream_multicast(PORT_LOCAL, CLASS_INJECT);
    streams_on = 1'b1;
  endfunction

  function automatic real lowest_input_rate(input logic [4:0] ports_mask, input string where);
    real lowest;
    lowest = 2.0;
    for (int p = 0; p < 5; p++) begin
      if (ports_mask[p]) begin
        $display("%s: %s accepted %.3f flits per cycle, output %s sent %.3f", where, port_name(p),
                 window_rate(p, 1'b0), output_name(p), window_rate(p, 1'b1));
        if (window_rate(p, 1'b0) < lowest) lowest = window_rate(p, 1'b0);
      end
    end
    return lowest;
  endfunction

  // sustained all-port multicast
  task automatic run_workload();
    real lowest;
    realtime start_ns;
    bring_up(5'd9, 5'd20);
    load_workload_classes();
    enable_router("workload");
    start_workload();
    wait_cycles(300);
    window_open();
    start_ns = $realtime;
    wait_cycles(1500);
    lowest = lowest_input_rate(5'b11111, "workload");
    $display("FIGURE port_flits_per_cycle %.3f", lowest);
    $display("FIGURE workload_start_ns %.1f", start_ns);
    $display("FIGURE workload_end_ns %.1f", $realtime);
    if (lowest < 1.0)
      report_error($sformatf("workload: lowest input rate expected 1.000 seen %.3f flits per cycle", lowest));
    source.stream_stop();
  endtask

  // head latency and credit loop
  longint      accept_mark [5];
  int          credit_return_delay [5];

  initial for (int p = 0; p < 5; p++) begin
    accept_mark[p] = -1;
    credit_return_delay[p] = -1;
  end

  always @(posedge clk) begin
    for (int p = 0; p < 5; p++) begin
      if (rx_credit_valid[p] && accept_mark[p] >= 0) begin
        credit_return_delay[p] = int'(cycle - accept_mark[p]);
        accept_mark[p] = -1;
      end
      if (rx_valid[p] && rx_ready[p]) accept_mark[p] = cycle;
    end
  end

  task automatic run_latency();
    int pair_class [5][5];
    int class_index;
    int worst;
    int expected;
    int return_delay;
    int send_delay;
    longint credit_cycle;
    longint send_cycle;
    logic [9:0] dest;
    bring_up(5'd9, 5'd20);
    class_index = 10;
    for (int i = 0; i < 5; i++)
      for (int o = 0; o < 5; o++) begin
        pair_class[i][o] = -1;
        if (crosspoint(i, o)) begin
          pair_class[i][o] = class_index;
          write_class(class_index, source.find_class(i, 5'(1 << o)));
          class_index++;
        end
      end
    enable_router("latency");

    // one head at a time
    return_delay = 0;
    for (int i = 0; i < 5; i++)
      for (int o = 0; o < 5; o++) begin
        if (pair_class[i][o] < 0) continue;
        dest = source.dest_towards(o, 3);
        credit_return_delay[i] = -1;
        source.send_packet(i, 0, dest[4:0], dest[9:5], 1);
        wait_cycles(30);
        if (i != LOCAL && credit_return_delay[i] > return_delay) return_delay = credit_return_delay[i];
        source.send_multicast(i, pair_class[i][o]);
        wait_cycles(30);
      end
    worst = 0;
    for (int i = 0; i < 5; i++)
      for (int o = 0; o < 5; o++) begin
        if (pair_class[i][o] < 0) continue;
        $display("latency %s to %s: %0d to %0d cycles", port_name(i), output_name(o), board.latency_min[i][o],
                 board.latency_max[i][o]);
        if (board.latency_count[i][o] != 2)
          report_error($sformatf("latency: %s to %s measured %0d heads, expected 2", port_name(i), output_name(o),
                                 board.latency_count[i][o]));
        if (i != LOCAL && o != LOCAL && board.latency_max[i][o] > worst) worst = board.latency_max[i][o];
        expected = i == LOCAL ? -1 : o == LOCAL ? LINK_TO_DEPOSIT_CYCLES : LINK_TO_LINK_CYCLES;
        if (expected > 0 && (board.latency_min[i][o] != expected || board.latency_max[i][o] != expected))
          report_error($sformatf("latency: %s to %s head latency expected %0d seen %0d to %0d", port_name(i),
                                 output_name(o), expected, board.latency_min[i][o], board.latency_max[i][o]));
      end
    $display("FIGURE head_latency_cycles %0d", worst);
    if (worst > LATENCY_LIMIT)
      report_error($sformatf("latency: head latency expected at most %0d seen %0d", LATENCY_LIMIT, worst));

    // Fill the east partner's VC 0, then free one entry and time the waiting flit.
    partners[PORT_XP].drain_enable[0] = 1'b0;
    dest = source.dest_towards(PORT_XP, 3);
    for (int k = 0; k < LINK_DEPTH[0] + 1; k++) source.send_packet(PORT_XM, 0, dest[4:0], dest[9:5], 1);
    wait_cycles(80);
    if (partners[PORT_XP].occupancy(0) != LINK_DEPTH[0])
      report_error($sformatf("latency: east partner VC0 holds %0d flits, expected %0d",
                             partners[PORT_XP].occupancy(0), LINK_DEPTH[0]));
    partners[PORT_XP].drain_enable[0] = 1'b1;
    @(posedge clk);
    partners[PORT_XP].drain_enable[0] = 1'b0;
    credit_cycle = -1;
    send_cycle = -1;
    for (int k = 0; k < 40 && send_cycle < 0; k++) begin
      @(posedge clk);
      if (tx_credit_valid[PORT_XP] && credit_cycle < 0) credit_cycle = cycle;
      if (tx_valid[PORT_XP] && credit_cycle >= 0) send_cycle = cycle;
    end
    partners[PORT_XP].drain_enable[0] = 1'b1;
    send_delay = int'(send_cycle - credit_cycle);
    if (credit_cycle < 0 || send_cycle < 0) begin
      report_error("latency: waiting flit not sent after a credit was returned");
      send_delay = -1;
    end
    $display("FIGURE credit_return_cycles %0d", return_delay);
    $display("FIGURE credit_to_send_cycles %0d", send_delay);
    if (return_delay != RECEIVE_SHARE_CYCLES)
      report_error($sformatf("latency: rx pins to rx_credit pins expected %0d cycles seen %0d", RECEIVE_SHARE_CYCLES,
                             return_delay));
    if (send_delay != SEND_SHARE_CYCLES)
      report_error($sformatf("latency: tx_credit pins to tx pins expected %0d cycles seen %0d", SEND_SHARE_CYCLES,
                             send_delay));
  endtask

  // unicast routes and drops
  task automatic unicast_round(input string where);
    int offsets [5] = '{0, 3, 16, 17, 29};
    for (int p = 0; p < 5; p++)
      for (int vc = 0; vc < 2; vc++) begin
        if (p == LOCAL && vc == 1) continue;
        for (int k = 0; k < 14; k++) begin
          logic [4:0] dest_x;
          logic [4:0] dest_y;
          dest_x = node_x + 5'(offsets[$urandom() % 5]);
          dest_y = node_y + 5'(offsets[$urandom() % 5]);
          source.send_packet(p, vc, dest_x, dest_y, 1 + int'($urandom() % 8));
        end
      end
    drain(where);
  endtask

  task automatic run_unicast();
    logic [519:0] flit;
    logic [9:0] dest;
    bring_up(5'd0, 5'd31);
    enable_router("unicast");
    unicast_round("unicast at (0,31)");

    // turns onto the dateline hop
    source.send_packet(PORT_XM, 0, 5'd0, 5'd3, 4);
    source.send_packet(PORT_XP, 1, 5'd0, 5'd5, 3);
    source.send_packet(PORT_LOCAL, 0, 5'd0, 5'd2, 2);
    drain("dateline turn");
    if (board.delivered_vc[PORT_YP][1] == 0)
      report_error("unicast: no flit left on yp VC1 after turns onto the dateline hop");

    // drops and a forwarded poisoned tail
    flit = source.new_flit(PORT_XP, 0, 1'b0, 1'b0);
    partners[PORT_XP].push(flit);
    flit = source.new_flit(PORT_YM, 1, 1'b0, 1'b1);
    partners[PORT_YM].push(flit);
    flit = source.new_flit(PORT_YP, 3, 1'b1, 1'b1);
    partners[PORT_YP].push(flit);
    dest = source.dest_towards(PORT_XP, 4);
    flit = source.new_flit(PORT_XM, 0, 1'b1, 1'b0);
    flit[12:8] = dest[4:0];
    flit[17:13] = dest[9:5];
    partners[PORT_XM].push(flit);
    partners[PORT_XM].push(source.new_flit(PORT_XM, 0, 1'b0, 1'b0));
    flit = '0;
    flit[3] = 1'b1;
    flit[4] = 1'b1;
    partners[PORT_XM].push(flit);
    drain("drops");

    // Stray bodies between VC 0 packets just after a link-up. Credits then come back round robin over the three
    // VCs, so a flit arrives every third cycle and each stray body is dropped as its predecessor is popped. The
    // neighbours take different times to use a credit, so the drops meet every phase of the credit round robin.
    write_register(REG_CTRL, 32'h0);
    wait_cycles(20);
    for (int p = 0; p < 4; p++) begin
      partners[p].send_delay = SEND_SHARE_CYCLES + p % 3;
      dest = source.dest_towards(p ^ 1, 3);
      for (int k = 0; k < 12; k++) begin
        source.send_packet(p, 0, dest[4:0], dest[9:5], 1);
        partners[p].push(source.new_flit(p, 0, 1'b0, 1'b0));
      end
    end
    write_register(REG_CTRL, 32'h1);
    wait_links_up("stray bodies after link-up");
    drain("stray bodies after link-up");
    check_credits_home("stray bodies after link-up");
    for (int p = 0; p < 4; p++) partners[p].send_delay = SEND_SHARE_CYCLES;

    move_node(5'd31, 5'd0, "unicast at (31,0)");
    unicast_round("unicast at (31,0)");
    source.send_packet(PORT_XP, 0, 5'd31, 5'd20, 5);
    source.send_packet(PORT_XM, 1, 5'd31, 5'd25, 2);
    drain("dateline turn south");
    for (int o = 0; o < 4; o++)
      if (board.delivered_vc[o][1] == 0)
        report_error($sformatf("unicast: no flit left on %s VC1", output_name(o)));
  endtask

  // multicast classes
  task automatic multicast_round(input int classes, input int flits, input string where);
    for (int k = 0; k < flits; k++)
      for (int p = 0; p < 5; p++)
        if ($urandom() % 2 == 0) source.send_multicast(p, int'($urandom() % classes));
    drain(where);
  endtask

  task automatic run_multicast();
    logic [519:0] flit;
    logic [27:0] entry;
    bring_up(5'd0, 5'd31);
    for (int c = 0; c < 20; c++) write_class(c, source.random_valid_class());
    write_class(20, class_encode(5'd28, 5'd3, 5'd30, 5'd1, 1'b1, 1'b1, 1'b1, 1'b1));
    write_class(21, class_encode(5'd0, 5'd3, 5'd31, 5'd31, 1'b0, 1'b0, 1'b0, 1'b1));
    write_class(22, class_encode(5'd0, 5'd3, 5'd30, 5'd31, 1'b0, 1'b0, 1'b1, 1'b0));
    write_class(23, class_encode(5'd4, 5'd6, 5'd30, 5'd31, 1'b1, 1'b0, 1'b1, 1'b1));
    write_class(24, class_encode(5'd6, 5'd4, 5'd30, 5'd31, 1'b0, 1'b0, 1'b1, 1'b1));
    write_class(25, class_encode(5'd0, 5'd3, 5'd2, 5'd29, 1'b0, 1'b1, 1'b1, 1'b1));
    write_class(26, class_encode(5'd0, 5'd3, 5'd31, 5'd29, 1'b0, 1'b0, 1'b1, 1'b1));
    write_class(27, class_encode(5'd30, 5'd2, 5'd29, 5'd31, 1'b1, 1'b0, 1'b1, 1'b1));
    entry = class_encode(5'd31, 5'd1, 5'd31, 5'd0, 1'b1, 1'b1, 1'b1, 1'b1);
    entry[27:24] = 4'hA;
    write_class(28, entry);
    ahb_check(REG_CLASS + 12'(4 * 28), {4'h0, entry});
    enable_router("multicast");

    // directed classes, then random ones
    for (int p = 0; p < 5; p++)
      for (int c = 20; c < 29; c++) source.send_multicast(p, c);
    drain("multicast directed");
    if (board.retired[PORT_XP] < 6)
      report_error($sformatf("multicast: RETIRED[xp] after the directed cases expected at least 6 seen %0d",
                             board.retired[PORT_XP]));
    multicast_round(29, 50, "multicast at (0,31)");

    // malformed multicast
    for (int p = 0; p < 5; p++) begin
      flit = source.multicast_flit(p, 20);
      flit[3] = 1'b0;
      partners[p].push(flit);
      flit = source.multicast_flit(p, 20);
      flit[2] = 1'b0;
      partners[p].push(flit);
    end
    drain("malformed multicast");

    move_node(5'd17, 5'd12, "multicast at (17,12)");
    for (int c = 0; c < 10; c++) write_class(c, source.random_valid_class());
    multicast_round(29, 40, "multicast at (17,12)");
  endtask

  // contention and back-pressure
  task automatic run_contention();
    longint sent_before [5][5];
    longint departures;
    int     full_cycles;
    int     class_continue;
    int     class_enter;
    int     class_deposit;
    bring_up(5'd9, 5'd20);
    load_workload_classes();
    class_continue = 6;
    class_enter = 7;
    class_deposit = 8;
    write_class(class_continue, source.find_class(PORT_XM, 5'b00001));
    write_class(class_enter, source.find_class(PORT_LOCAL, 5'b00001));
    write_class(class_deposit, source.find_class(PORT_XP, 5'b10010));
    enable_router("contention");
    streams_on = 1'b1;

    // two inputs on one output
    for (int i = 0; i < 5; i++) for (int o = 0; o < 5; o++) sent_before[i][o] = board.delivered_from[i][o];
    source.stream_towards(PORT_XP, 0, PORT_XM, 6);
    source.stream_towards(PORT_XP, 1, PORT_XM, 6);
    source.stream_towards(PORT_LOCAL, 0, PORT_XM, 6);
    wait_cycles(300);
    source.stream_stop();
    drain("two inputs on xm");
    if (board.delivered_from[PORT_XP][PORT_XM] - sent_before[PORT_XP][PORT_XM] < 60 ||
        board.delivered_from[PORT_LOCAL][PORT_XM] - sent_before[PORT_LOCAL][PORT_XM] < 60)
      report_error($sformatf("contention: xm output shared unfairly, xp sent %0d and loc sent %0d in 300 cycles",
                             board.delivered_from[PORT_XP][PORT_XM] - sent_before[PORT_XP][PORT_XM],
                             board.delivered_from[PORT_LOCAL][PORT_XM] - sent_before[PORT_LOCAL][PORT_XM]));

    // multicast against a wormhole owner
    for (int i = 0; i < 5; i++) for (int o = 0; o < 5; o++) sent_before[i][o] = board.delivered_from[i][o];
    source.stream_towards(PORT_XM, 0, PORT_YP, 8);
    source.stream_multicast(PORT_YM, CLASS_NORTH);
    wait_cycles(300);
    source.stream_stop();
    drain("multicast against wormhole");
    if (board.delivered_from[PORT_XM][PORT_YP] - sent_before[PORT_XM][PORT_YP] < 60 ||
        board.delivered_from[PORT_YM][PORT_YP] - sent_before[PORT_YM][PORT_YP] < 60)
      report_error($sformatf("contention: yp output shared unfairly, xm sent %0d and ym sent %0d in 300 cycles",
                             board.delivered_from[PORT_XM][PORT_YP] - sent_before[PORT_XM][PORT_YP],
                             board.delivered_from[PORT_YM][PORT_YP] - sent_before[PORT_YM][PORT_YP]));

    // credits withheld in turn
    source.stream_towards(PORT_XM, 0, PORT_XP, 6);
    source.stream_towards(PORT_XM, 1, PORT_LOCAL, 6);
    source.stream_multicast(PORT_XM, CLASS_EAST);
    source.stream_towards(PORT_XP, 0, PORT_YM, 6);
    source.stream_towards(PORT_XP, 1, PORT_XM, 6);
    source.stream_multicast(PORT_XP, CLASS_WEST);
    source.stream_towards(PORT_YM, 0, PORT_YP, 6);
    source.stream_towards(PORT_YM, 1, PORT_YP, 6);
    source.stream_multicast(PORT_YM, CLASS_NORTH);
    source.stream_towards(PORT_YP, 0, PORT_YM, 6);
    source.stream_towards(PORT_YP, 1, PORT_LOCAL, 6);
    source.stream_multicast(PORT_YP, CLASS_SOUTH);
    source.stream_towards(PORT_LOCAL, 0, PORT_YP, 6);
    source.stream_multicast(PORT_LOCAL, CLASS_INJECT);
    for (int p = 0; p < 5; p++) begin
      for (int vc = 0; vc < 3; vc++) partners[p].drain_enable[vc] = 1'b0;
      wait_cycles(90);
      for (int vc = 0; vc < 3; vc++) partners[p].drain_enable[vc] = 1'b1;
      wait_cycles(20);
    end
    source.stream_stop();
    drain("back-pressure");

    // Multicast flits for a full deposit buffer wait with their other outputs.
    for (int vc = 0; vc < 3; vc++) partners[PORT_LOCAL].drain_enable[vc] = 1'b0;
    departures = board.deposit_multicast_departures;
    source.stream_unicast(PORT_XM, 0, node_x, node_y, 4);
    source.stream_unicast(PORT_XM, 1, node_x, node_y, 4);
    source.stream_multicast(PORT_XP, class_deposit);
    source.stream_multicast(PORT_YM, CLASS_NORTH);
    wait_cycles(400);
    if (board.deposit_multicast_departures - departures > longint'(DEPOSIT_DEPTH[2] + NODE_DEPTH))
      report_error($sformatf("contention: %0d flits for a full deposit buffer left on links, expected at most %0d",
                             board.deposit_multicast_departures - departures, DEPOSIT_DEPTH[2] + NODE_DEPTH));
    if (partners[PORT_LOCAL].occupancy(0) != NODE_DEPTH || partners[PORT_LOCAL].occupancy(2) != NODE_DEPTH)
      report_error("contention: the node's deposit buffer did not fill while it withheld credits");
    source.stream_stop();
    for (int vc = 0; vc < 3; vc++) partners[PORT_LOCAL].drain_enable[vc] = 1'b1;
    drain("deposit full");

    // A flit sent without a credit into a full region is dropped and counted.
    partners[PORT_YP].drain_enable[0] = 1'b0;
    source.stream_towards(PORT_XM, 0, PORT_YP, 1);
    full_cycles = 0;
    for (int k = 0; k < 400 && full_cycles < 40; k++) begin
      @(posedge clk);
      full_cycles = partners[PORT_XM].credits[0] == 0 && partners[PORT_XM].queued_total() > 0 ? full_cycles + 1 : 0;
    end
    if (full_cycles < 40) report_error("contention: the xm VC0 region did not fill");
    for (int k = 0; k < 2; k++) begin
      logic [519:0] flit;
      logic [9:0] dest;
      dest = source.dest_towards(PORT_YP, 3);
      flit = source.new_flit(PORT_XM, 0, 1'b1, 1'b1);
      flit[12:8] = dest[4:0];
      flit[17:13] = dest[9:5];
      board.drop_expected[flit_tag(flit)] = 1'b1;
      partners[PORT_XM].raw_queue.push_back(flit);
    end
    wait_cycles(20);
    source.stream_stop();
    partners[PORT_YP].drain_enable[0] = 1'b1;
    drain("full region");

    // starvation guard
    board.clear_latency();
    partners[PORT_XP].drain_interval = 3;
    source.stream_multicast(PORT_XM, class_continue);
    wait_cycles(100);
    for (int k = 0; k < 5; k++) begin
      source.send_multicast(PORT_LOCAL, class_enter);
      wait_cycles(120);
    end
    source.stream_stop();
    partners[PORT_XP].drain_interval = 1;
    drain("starvation guard");
    $display("FIGURE starvation_wait_cycles %0d", board.latency_max[PORT_LOCAL][PORT_XP]);
    if (board.latency_count[PORT_LOCAL][PORT_XP] != 5)
      report_error($sformatf("contention: %0d of 5 entering flits left on xp while the ring was busy",
                             board.latency_count[PORT_LOCAL][PORT_XP]));
    if (board.latency_max[PORT_LOCAL][PORT_XP] > STARVATION_LIMIT)
      report_error($sformatf("contention: entering flit waited %0d cycles, bench bound %0d",
                             board.latency_max[PORT_LOCAL][PORT_XP], STARVATION_LIMIT));
  endtask

  // one VC per stream at full rate
  task automatic run_single_vc();
    real lowest [3];
    real rate;
    int  phase_vc [5];
    int  phase_in [5];
    int  phase_out [5];
    int  streams;
    bring_up(5'd9, 5'd20);
    for (int i = 0; i < 5; i++)
      for (int o = 0; o < 5; o++)
        if (crosspoint(i, o)) write_class(20 + i * 5 + o, source.find_class(i, 5'(1 << o)));
    enable_router("single_vc");
    streams_on = 1'b1;
    for (int v = 0; v < 3; v++) lowest[v] = 2.0;
    for (int phase = 0; phase < 6; phase++) begin
      streams = 0;
      if (phase < 3) begin
        phase_in[0] = PORT_XM; phase_out[0] = PORT_XP; phase_vc[0] = phase;
        phase_in[1] = PORT_XP; phase_out[1] = PORT_XM; phase_vc[1] = (phase + 1) % 3;
        phase_in[2] = PORT_YM; phase_out[2] = PORT_YP; phase_vc[2] = (phase + 2) % 3;
        phase_in[3] = PORT_YP; phase_out[3] = PORT_YM; phase_vc[3] = phase;
        streams = 4;
      end else begin
        phase_in[0] = PORT_XM; phase_out[0] = PORT_LOCAL; phase_vc[0] = phase - 3;
        phase_in[1] = PORT_YP; phase_out[1] = PORT_YM; phase_vc[1] = phase - 3;
        streams = 2;
        if (phase < 5) begin
          phase_in[2] = PORT_LOCAL; phase_out[2] = PORT_XP; phase_vc[2] = phase == 3 ? 0 : 2;
          streams = 3;
        end
      end
      for (int s = 0; s < streams; s++) begin
        if (phase_vc[s] == 2) source.stream_multicast(phase_in[s], 20 + phase_in[s] * 5 + phase_out[s]);
        else source.stream_towards(phase_in[s], phase_vc[s], phase_out[s], 8);
      end
      wait_cycles(100);
      window_open();
      wait_cycles(250);
      for (int s = 0; s < streams; s++) begin
        rate = window_rate(phase_in[s], 1'b0);
        if (window_rate(phase_out[s], 1'b1) < rate) rate = window_rate(phase_out[s], 1'b1);
        $display("single_vc: %s to %s on VC%0d, %.3f flits per cycle", port_name(phase_in[s]),
                 output_name(phase_out[s]), phase_vc[s], rate);
        if (rate < lowest[phase_vc[s]]) lowest[phase_vc[s]] = rate;
        if (rate < 1.0)
          report_error($sformatf("single_vc: %s to %s on VC%0d expected 1.000 seen %.3f flits per cycle",
                                 port_name(phase_in[s]), output_name(phase_out[s]), phase_vc[s], rate));
      end
      source.stream_stop();
      drain("single_vc phase");
    end
    for (int v = 0; v < 3; v++) $display("FIGURE vc%0d_flits_per_cycle %.3f", v, lowest[v]);

    // Backlogged VC 1 streams, straight on and turning
    backlog_phase(PORT_YP, PORT_YM, PORT_YM, PORT_YP, "single_vc backlog straight");
    backlog_phase(PORT_XM, PORT_YP, PORT_XP, PORT_YM, "single_vc backlog turning");
  endtask

  // The downstream neighbours stop draining until both inputs are full. Once they drain again, each stream must
  // run at one flit per cycle with its flits read back from the buffer.
  task automatic backlog_phase(input int first_in, input int first_out, input int second_in, input int second_out,
                               input string where);
    int         stream_in [2];
    int         stream_out [2];
    int         out_vc;
    real        rate;
    route_t     route;
    logic [9:0] dest;
    stream_in = '{first_in, second_in};
    stream_out = '{first_out, second_out};
    for (int s = 0; s < 2; s++) source.stream_towards(stream_in[s], 1, stream_out[s], 2);
    wait_cycles(50);
    for (int s = 0; s < 2; s++) partners[stream_out[s]].drain_all(1'b0);
    wait_cycles(80);
    for (int s = 0; s < 2; s++) begin
      dest = source.dest_towards(stream_out[s], 3);
      route = unicast_route(stream_in[s], 2'd1, node_x, node_y, dest[4:0], dest[9:5]);
      out_vc = int'(route.vc);
      if (partners[stream_out[s]].occupancy(out_vc) != LINK_DEPTH[out_vc])
        report_error($sformatf("%s: %s partner VC%0d holds %0d flits, expected %0d", where,
                               output_name(stream_out[s]), out_vc, partners[stream_out[s]].occupancy(out_vc),
                               LINK_DEPTH[out_vc]));
      partners[stream_out[s]].drain_all(1'b1);
    end
    wait_cycles(60);
    window_open();
    wait_cycles(200);
    for (int s = 0; s < 2; s++) begin
      rate = window_rate(stream_out[s], 1'b1);
      $display("%s: %s to %s on VC1, %.3f flits per cycle", where, port_name(stream_in[s]),
               output_name(stream_out[s]), rate);
      if (rate < 1.0)
        report_error($sformatf("%s: %s to %s on VC1 expected 1.000 seen %.3f flits per cycle", where,
                               port_name(stream_in[s]), output_name(stream_out[s]), rate));
    end
    source.stream_stop();
    drain(where);
  endtask

  // class writes under load
  localparam int SPARE_CLASS = 63;
  localparam int SHARE_WRITES = 96;
  localparam longint SHARE_WRITE_SPACING = 23;
  localparam longint CLASS_WRITE_SPACING = 80;
  localparam longint SINGLE_WINDOW = 300;
  localparam longint SINGLE_WRITE_AT = 100;
  localparam longint WINDOW_LEAD = 20;
  localparam longint WINDOW_TAIL = 40;

  // A streaming input returns one VC 2 credit a cycle, so every slot that it loses in [first, last) is a cycle of
  // the window without a credit.
  task automatic check_slots(input logic [4:0] ports, input longint first, input longint last, input int allowed,
                             input string where);
    int served;
    int lost;
    while (cycle < last + 2) @(posedge clk);
    for (int p = 0; p < 5; p++) begin
      if (!ports[p]) continue;
      served = credits_between(p, first, last);
      lost = int'(last - first) - served;
      $display("%s: %s returned %0d credits in cycles %0d to %0d, %0d slots lost, %0d allowed", where, port_name(p),
               served, first, last - 1, lost, allowed);
      if (lost > allowed)
        report_error($sformatf("%s: %s lost %0d flit slots in cycles %0d to %0d, expected at most %0d (first in%s)",
                               where, port_name(p), lost, first, last - 1, allowed, credit_gaps(p, first, last)));
    end
  endtask

  task automatic run_table_write();
    int          class_port [6] = '{0, PORT_XM, PORT_XP, PORT_YM, PORT_YP, PORT_LOCAL};
    logic [27:0] normal [6];
    logic [27:0] other [6];
    logic [27:0] new_entry;
    longint      first;
    longint      start;
    bring_up(5'd9, 5'd20);
    load_workload_classes();
    for (int c = CLASS_EAST; c <= CLASS_INJECT; c++) begin
      normal[c] = board.class_entry(c);
      other[c] = source.find_class(class_port[c], multicast_outputs(normal[c], class_port[c], node_x, node_y));
    end
    enable_router("table_write");

    // One class at full rate on one input through single writes of another class. An input that streams up to
    // three classes in turn routes the flit that meets a write from its last two class routes, so neither write
    // may cost it a slot.
    source.stream_multicast(PORT_XM, CLASS_EAST);
    streams_on = 1'b1;
    wait_cycles(200);
    for (int k = 0; k < 2; k++) begin
      first = cycle + 1;
      while (cycle < first + SINGLE_WRITE_AT) @(posedge clk);
      write_class(SPARE_CLASS, source.random_valid_class());
      check_slots(5'b00010, first, first + SINGLE_WINDOW, 0,
                  k == 0 ? "table_write first write" : "table_write second write");
    end
    source.stream_stop();
    drain("single writes");

    // Every input streams one class and meets its first write here, which must cost it nothing. Each write moves a
    // streamed class to another entry with the same outputs, so no flit is retired, and the output sets stay apart.
    start_workload();
    wait_cycles(200);
    first = cycle + 1;
    for (int k = 0; k < 10; k++) begin
      int c;
      c = CLASS_EAST + k % 5;
      while (cycle < first + WINDOW_LEAD + CLASS_WRITE_SPACING * k) @(posedge clk);
      write_class(c, k < 5 ? other[c] : normal[c]);
    end
    check_slots(5'b11111, first, cycle + WINDOW_TAIL, 0, "table_write streamed classes");

    // A write displaces one lookup at every input, and the next flit of the same class shares its read. Writes
    // start every 23 cycles, one more than a link input's multicast region, so the sharing flit lands about one
    // buffer entry further on each time, and over the series in every entry of each region, the local one too.
    // The streams met their first write above, so these cost them nothing.
    first = cycle + 1;
    while (cycle < first + WINDOW_LEAD) @(posedge clk);
    for (int k = 0; k < SHARE_WRITES; k++) begin
      start = cycle;
      write_class(SPARE_CLASS, source.random_valid_class());
      while (cycle < start + SHARE_WRITE_SPACING) @(posedge clk);
    end
    check_slots(5'b11111, first, cycle + WINDOW_TAIL, 0, "table_write unused class");

    // writes that move routes
    for (int k = 0; k < 10; k++) begin
      int c;
      c = CLASS_EAST + int'($urandom() % 5);
      new_entry = source.random_valid_class();
      if ($urandom() % 4 == 0) new_entry[23] = 1'b0;
      write_class(c, new_entry);
      wait_cycles(50);
    end
    for (int c = CLASS_EAST; c <= CLASS_INJECT; c++) write_class(c, normal[c]);
    wait_cycles(100);
  endtask

  // entering multicast flit against a busy ring
  localparam int GUARD_WAIT = 32;
  localparam int GUARD_HOLD = 16;
  localparam int GUARD_HOLD_MAX = 2048;
  localparam int RING_CLASS = 1;
  localparam longint ENTER_SETTLE = 60;

  // Longest wait of an entering flit when the ring output gets one credit every spacing cycles and a continuing
  // flit is always waiting. Each try counts GUARD_WAIT waiting cycles and reserves in the next. A reservation whose
  // hold is shorter than the spacing can end without the grant, after at most the hold before its first credit and
  // the hold after it, and the hold then doubles. The first hold that is at least the spacing keeps the reservation
  // until the second credit, at most 2 * spacing - 1 cycles in, and the flit is granted in the next cycle. The
  // head latency covers the way in to the allocator and out to the pins. A credit every 17 cycles at STAGE_DEPTH 1
  // gives 6 + (33 + 32) + (33 + 34) = 138 cycles.
  function automatic int entering_bound(input int spacing);
    int hold;
    int bound;
    hold = GUARD_HOLD;
    bound = LINK_TO_LINK_CYCLES;
    while (hold < spacing && hold < GUARD_HOLD_MAX) begin
      bound += GUARD_WAIT + 1 + 2 * hold;
      hold *= 2;
    end
    return bound + GUARD_WAIT + 1 + 2 * spacing;
  endfunction

  // One entering flit from the node, valid at loc_inj in cycle inject. A flit still waiting at its bound is freed
  // by ending the pacing, so the next case starts clean.
  task automatic entering_case(input int spacing, input int phase, input longint inject);
    logic [519:0] flit;
    logic [31:0]  tag;
    longint       accepted;
    longint       waited;
    int           bound;
    bound = entering_bound(spacing);
    flit = source.multicast_flit(PORT_LOCAL, RING_CLASS);
    tag = flit_tag(flit);
    partners[PORT_LOCAL].push(flit);
    partners[PORT_LOCAL].send_after = inject - 1;
    while (!leave_cycle[PORT_XP].exists(tag) && cycle < inject + longint'(bound) + 2) @(posedge clk);
    @(posedge clk);
    accepted = board.head_accept_cycle.exists(tag) ? board.head_accept_cycle[tag] : -1;
    if (accepted != inject)
      report_error($sformatf("starvation: entering flit accepted in cycle %0d, bench sent it for cycle %0d",
                             accepted, inject));
    if (leave_cycle[PORT_XP].exists(tag)) begin
      waited = leave_cycle[PORT_XP][tag] - accepted;
      $display("starvation: credit every %0d cycles, phase %0d, entering flit on xp_tx after %0d cycles, bound %0d",
               spacing, phase, waited, bound);
      if (waited > longint'(bound))
        report_error($sformatf("starvation: credit every %0d cycles, phase %0d: entering flit waited %0d cycles, %s",
                               spacing, phase, waited, $sformatf("expected at most %0d", bound)));
      return;
    end
    report_error($sformatf("starvation: credit every %0d cycles, phase %0d: entering flit not on xp_tx after %0d %s",
                           spacing, phase, cycle - inject, $sformatf("cycles, expected within %0d", bound)));
    partners[PORT_XP].pace(2, 0, 0);
    while (!leave_cycle[PORT_XP].exists(tag)) @(posedge clk);
  endtask

  task automatic run_starvation();
    int     spacings [6] = '{12, 15, 16, 17, 40, 100};
    int     phase;
    longint origin;
    for (int p = 0; p < 5; p++) partners[p].link_latency = 0;
    partners[PORT_XM].send_delay = 1;
    bring_up(5'd10, 5'd10);

    // From xm the class continues on xp, from the node it enters the X ring there.
    write_class(RING_CLASS, class_encode(5'd20, 5'd20, 5'd3, 5'd3, 1'b0, 1'b0, 1'b0, 1'b1));
    partners[PORT_XP].fill_region(2);
    partners[PORT_XP].pace(2, 17, longint'(1) << 40);
    enable_router("starvation");

    // The step of a partner in cycle c shows at the pins in cycle c + 1 with no link-layer stage.
    origin = cycle + 10;
    partners[PORT_XP].pace(2, 17, origin - 1);
    partners[PORT_XM].send_after = origin - 1;
    for (int k = 0; k < 200; k++) source.send_multicast(PORT_XM, RING_CLASS);
    entering_case(17, int'(60 % 17), origin + 60);

    // spacings at several phases of the credits
    source.stream_multicast(PORT_XM, RING_CLASS);
    streams_on = 1'b1;
    foreach (spacings[s]) begin
      for (int k = 0; k < (spacings[s] > 20 ? 2 : 3); k++) begin
        phase = spacings[s] > 20 ? k * spacings[s] / 2 : k * spacings[s] / 3;
        origin = cycle + 2;
        partners[PORT_XP].pace(2, spacings[s], origin - 1);
        entering_case(spacings[s], phase, origin + longint'(spacings[s]) *
                      ((ENTER_SETTLE + longint'(spacings[s]) - 1) / longint'(spacings[s])) + longint'(phase));
      end
    end
    source.stream_stop();
    partners[PORT_XP].pace(2, 0, 0);
  endtask

  // two entering inputs on one output
  localparam int TURN_CLASS = 1;
  localparam longint OWNER_SETTLE = 40;

  // One owner's longest service, from the start of its count of waiting cycles to its grant: the tries of
  // entering_bound without the head latency (132 cycles at one credit every 17, 275 at one every 40).
  function automatic int owner_service(input int spacing);
    return entering_bound(spacing) - LINK_TO_LINK_CYCLES;
  endfunction

  // A flit that starts to wait just after the other entering input took the reservation first sees that input's
  // whole service and then its own, with the hold back at GUARD_HOLD because the other owner was granted. That
  // grant is seen a cycle later, so our count starts a cycle after it. One credit every 17 cycles at STAGE_DEPTH 1
  // gives 6 + 132 + 1 + 132 = 271 cycles, one every 40 gives 557.
  function automatic int owner_bound(input int spacing);
    return LINK_TO_LINK_CYCLES + 2 * owner_service(spacing) + 1;
  endfunction

  // One entering flit from the node, pushed to the node model in cycle inject. A flit still waiting at its bound is
  // freed by ending the pacing until it leaves, which hands the whole yp region back, and the pacing then starts
  // again.
  task automatic owner_case(input int spacing, input longint inject, output longint left);
    logic [519:0] flit;
    logic [31:0]  tag;
    longint       accepted;
    int           bound;
    bound = owner_bound(spacing);
    flit = source.multicast_flit(PORT_LOCAL, TURN_CLASS);
    tag = flit_tag(flit);
    while (cycle < inject) @(posedge clk);
    partners[PORT_LOCAL].push(flit);
    while (!board.head_accept_cycle.exists(tag) && cycle < inject + 20) @(posedge clk);
    left = cycle;
    if (!board.head_accept_cycle.exists(tag)) begin
      report_error($sformatf("guard_owner: entering flit from the node not accepted within 20 cycles of cycle %0d",
                             inject));
      return;
    end
    accepted = board.head_accept_cycle[tag];
    while (!leave_cycle[PORT_YP].exists(tag) && cycle < accepted + longint'(bound) + 2) @(posedge clk);
    if (leave_cycle[PORT_YP].exists(tag)) begin
      left = leave_cycle[PORT_YP][tag];
      $display("guard_owner: credit every %0d cycles, node flit accepted in cycle %0d left on yp_tx after %0d %s",
               spacing, accepted, left - accepted, $sformatf("cycles, bound %0d", bound));
      if (left - accepted > longint'(bound))
        report_error($sformatf("guard_owner: credit every %0d cycles: node flit accepted in cycle %0d waited %0d %s",
                               spacing, accepted, left - accepted, $sformatf("cycles, expected at most %0d", bound)));
      return;
    end
    report_error($sformatf("guard_owner: credit every %0d cycles: node flit accepted in cycle %0d not on yp_tx %s",
                           spacing, accepted, $sformatf("after %0d cycles, expected within %0d", cycle - accepted,
                                                        bound)));
    partners[PORT_YP].pace(2, 0, 0);
    while (!leave_cycle[PORT_YP].exists(tag) && cycle < accepted + longint'(bound) + 200) @(posedge clk);
    left = cycle;
    partners[PORT_YP].pace(2, spacing, cycle + 1);
  endtask

  // Flits of one class from one source leave in order, so each xm flit waits from its acceptance or from the
  // departure of the xm flit before it, whichever is later. Waits that start in [first, last) are held to the bound,
  // and one still running at the check counts up to now.
  function automatic void check_xm_entering(input int spacing, input longint first, input longint last);
    longint previous;
    longint start;
    longint waited;
    longint worst;
    int     checked;
    int     late;
    int     bound;
    bound = owner_bound(spacing);
    previous = -1;
    worst = 0;
    checked = 0;
    late = 0;
    foreach (accept_log[PORT_XM][k]) begin
      start = accept_log[PORT_XM][k].cycle > previous ? accept_log[PORT_XM][k].cycle : previous;
      if (leave_cycle[PORT_YP].exists(accept_log[PORT_XM][k].tag))
        waited = leave_cycle[PORT_YP][accept_log[PORT_XM][k].tag] - start;
      else waited = cycle - start;
      if (start >= first && start < last) begin
        checked++;
        if (waited > worst) worst = waited;
        if (waited > longint'(bound)) begin
          late++;
          if (late <= 3)
            report_error($sformatf("guard_owner: credit every %0d cycles: xm flit accepted in cycle %0d %s",
                                   spacing, accept_log[PORT_XM][k].cycle,
                                   $sformatf("waited %0d cycles from cycle %0d, expected at most %0d", waited,
                                             start, bound)));
        end
      end
      if (!leave_cycle[PORT_YP].exists(accept_log[PORT_XM][k].tag)) break;
      previous = leave_cycle[PORT_YP][accept_log[PORT_XM][k].tag];
    end
    $display("guard_owner: credit every %0d cycles, %0d xm flits from cycle %0d to %0d, longest wait %0d, bound %0d",
             spacing, checked, first, last - 1, worst, bound);
    if (checked == 0) report_error($sformatf("guard_owner: no xm flit waited on yp from cycle %0d to %0d", first,
                                             last - 1));
  endfunction

  task automatic run_guard_owner();
    int          spacings [2] = '{40, 17};
    longint      offsets [2][4] = '{'{0, 97, 203, -1}, '{0, 23, 58, 91}};
    logic [27:0] entry;
    longint      origin [3];
    longint      left;
    real         rate;
    for (int p = 0; p < 5; p++) partners[p].link_latency = 0;
    bring_up(5'd10, 5'd10);

    // From xm the class turns onto yp, from ym it continues there, and from the node it enters there alone.
    entry = class_encode(5'd10, 5'd10, 5'd10, 5'd13, 1'b0, 1'b0, 1'b0, 1'b1);
    for (int p = PORT_XM; p <= PORT_LOCAL; p++)
      if (p != PORT_YP && multicast_outputs(entry, p, node_x, node_y) != 5'b00100)
        report_error($sformatf("bench: class does not route %s to yp alone", port_name(p)));
    write_class(TURN_CLASS, entry);
    partners[PORT_YP].fill_region(2);
    partners[PORT_YP].pace(2, spacings[0], longint'(1) << 40);
    enable_router("guard_owner");

    // The node's unicast stream to xm keeps it at the back of the grant order.
    origin[0] = cycle + 2;
    partners[PORT_YP].pace(2, spacings[0], origin[0] - 1);
    source.stream_multicast(PORT_XM, TURN_CLASS);
    source.stream_multicast(PORT_YM, TURN_CLASS);
    source.stream_towards(PORT_LOCAL, 0, PORT_XM, 4);
    streams_on = 1'b1;
    window_open();

    // The sparser credits come first, so a wait that spans the change of pacing stays within the first bound.
    left = origin[0];
    foreach (spacings[s]) begin
      if (s > 0) begin
        origin[s] = cycle + 2;
        partners[PORT_YP].pace(2, spacings[s], origin[s] - 1);
        left = origin[s];
      end
      for (int k = 0; k < 4 && offsets[s][k] >= 0; k++)
        owner_case(spacings[s], left + OWNER_SETTLE + offsets[s][k], left);
      wait_cycles(OWNER_SETTLE);
    end
    origin[2] = cycle;
    foreach (spacings[s]) check_xm_entering(spacings[s], origin[s], origin[s + 1]);
    rate = window_rate(PORT_XM, 1'b1);
    $display("guard_owner: node unicast to xm at %.3f flits per cycle", rate);
    if (rate < 0.9) report_error($sformatf("bench: node unicast to xm at %.3f flits per cycle, expected 0.9 or more",
                                           rate));
    source.stream_stop();
    partners[PORT_YP].pace(2, 0, 0);
  endtask

  // NODE moves under a multicast stream
  localparam int MOVE_WIDE_CLASS = 1;
  localparam int MOVE_NARROW_CLASS = 2;
  localparam int MOVE_SPARE_CLASS = 40;
  localparam longint MOVE_LEAD = 100;
  localparam longint MOVE_RUN_ON = 120;
  localparam int MOVE_SPARE_WRITES = 3;

  // With W the clk cycle in which the NODE write's data phase began and R the one in which its OKAY was sampled:
  // the write is carried out before it is answered, so a flit accepted after R was never in the router during the
  // write and must take the new NODE. The two clocks' edges can meet, which leaves R uncertain by a cycle, so we
  // hold flits from R + 1 to it. A flit whose first copy left before W was gone before the write and must take the
  // old NODE. Nothing but NODE changes the streamed routes, and no class is written until MOVE_RUN_ON cycles after
  // the move. The writes of an unused class that follow take lookup slots, so the flits that meet them take their
  // routes from the input's cache of recent class routes, which must by then hold the new NODE too.
  task automatic node_move_series(input logic [4:0] x, input logic [4:0] y, input int classes, input string where);
    logic [4:0]  old_x;
    logic [4:0]  old_y;
    logic [4:0]  old_outputs;
    logic [4:0]  new_outputs;
    logic [4:0]  seen;
    logic [31:0] tag;
    longint      origin;
    longint      data_start;
    longint      data_end;
    longint      spare_start;
    longint      stop;
    longint      first_leave;
    longint      start;
    int          class_index;
    int          checked;
    int          cached;
    int          stale;
    int          early_new;
    int          either_new;
    int          either;
    old_x = node_x;
    old_y = node_y;
    origin = cycle + 1;
    source.stream_multicast(PORT_XM, MOVE_WIDE_CLASS);
    if (classes > 1) source.stream_multicast(PORT_XM, MOVE_NARROW_CLASS);
    source.stream_in_turn[PORT_XM] = 1'b1;
    streams_on = 1'b1;
    while (cycle < origin + MOVE_LEAD) @(posedge clk);

    set_node(x, y);
    data_start = u_ahb.data_start_cycle;
    data_end = u_ahb.data_end_cycle;
    wait_cycles(MOVE_RUN_ON);

    spare_start = cycle;
    for (int k = 0; k < MOVE_SPARE_WRITES; k++) begin
      start = cycle;
      write_class(MOVE_SPARE_CLASS, source.random_valid_class());
      while (cycle < start + 23 + 4 * k) @(posedge clk);
    end
    wait_cycles(40);
    stop = cycle;
    source.stream_stop();
    drain(where);

    checked = 0;
    cached = 0;
    stale = 0;
    early_new = 0;
    either = 0;
    either_new = 0;
    foreach (accept_log[PORT_XM][k]) begin
      if (accept_log[PORT_XM][k].cycle < origin || accept_log[PORT_XM][k].cycle >= stop) continue;
      tag = accept_log[PORT_XM][k].tag;
      class_index = accept_log[PORT_XM][k].class_index;
      old_outputs = multicast_outputs(board.class_entry(class_index), PORT_XM, old_x, old_y);
      new_outputs = multicast_outputs(board.class_entry(class_index), PORT_XM, x, y);
      seen = 5'd0;
      first_leave = -1;
      for (int o = 0; o < 5; o++) begin
        if (leave_cycle[o].exists(tag)) begin
          seen[o] = 1'b1;
          if (first_leave < 0 || leave_cycle[o][tag] < first_leave) first_leave = leave_cycle[o][tag];
        end
      end
      if (accept_log[PORT_XM][k].cycle >= data_end + 1) begin
        checked++;
        if (accept_log[PORT_XM][k].cycle >= spare_start) cached++;
        if (seen != new_outputs) begin
          stale++;
          if (stale <= 3)
            report_error({$sformatf("%s: class %0d flit accepted on xm in cycle %0d, %0d cycles after the NODE %s",
                                    where, class_index, accept_log[PORT_XM][k].cycle,
                                    accept_log[PORT_XM][k].cycle - data_end, "write was answered"),
                          $sformatf(", left on %05b, expected %05b for the new NODE (old NODE %05b)%s", seen,
                                    new_outputs, old_outputs,
                                    accept_log[PORT_XM][k].cycle >= spare_start ? ", among the unused-class writes" :
                                                                                  "")});
        end
      end else if (first_leave >= 0 && first_leave < data_start) begin
        if (seen != old_outputs) begin
          early_new++;
          if (early_new <= 3)
            report_error({$sformatf("%s: class %0d flit accepted on xm in cycle %0d left in cycle %0d %s %0d",
                                    where, class_index, accept_log[PORT_XM][k].cycle, first_leave,
                                    "before the NODE write's data phase began in cycle", data_start),
                          $sformatf(", on %05b, expected %05b for the old NODE", seen, old_outputs)});
        end
      end else begin
        either++;
        if (seen == new_outputs) either_new++;
      end
    end
    $display("%s: NODE (%0d,%0d) to (%0d,%0d), data phase cycles %0d to %0d, %0d of %0d flits in the router then %s",
             where, old_x, old_y, x, y, data_start, data_end, either_new, either, "took the new NODE");
    $display("%s: %0d flits accepted from cycle %0d on, %0d of them from the first unused-class write on, %0d %s",
             where, checked, data_end + 1, cached, stale, "took another route than the new NODE's");
    if (checked == 0 || cached == 0)
      report_error($sformatf("%s: bench checked %0d flits after the move, %0d among the unused-class writes", where,
                             checked, cached));
    if (stale > 3) report_error($sformatf("%s: %0d flits after the move took another route", where, stale));
    if (early_new > 3) report_error($sformatf("%s: %0d flits before the move took another route", where, early_new));
  endtask

  task automatic run_node_move();
    for (int p = 0; p < 5; p++) partners[p].link_latency = 0;
    bring_up(5'd10, 5'd10);

    // From xm at (10,10) the wide class leaves on xp, yp and the deposit port and the narrow one on ym. At (15,11)
    // the wide one leaves on yp, ym and the deposit port and the narrow one on xp.
    write_class(MOVE_WIDE_CLASS, class_encode(5'd5, 5'd15, 5'd10, 5'd12, 1'b0, 1'b0, 1'b1, 1'b1));
    write_class(MOVE_NARROW_CLASS, class_encode(5'd9, 5'd10, 5'd8, 5'd10, 1'b0, 1'b0, 1'b0, 1'b1));
    enable_router("node_move");
    node_move_series(5'd15, 5'd11, 2, "node_move two classes");
    node_move_series(5'd10, 5'd10, 1, "node_move one class");
  endtask

  // class lookups against a series of table writes
  localparam int ORDER_UNUSED_FIRST = 40;
  localparam longint ORDER_WRITES_FROM = 100;
  localparam longint ORDER_LONG_LEAD = 150;
  localparam longint ORDER_RUN_ON = 150;
  localparam int ORDER_MOVE_GAP = 9;

  // Lost slots that a series may cost an input streaming this many classes in turn. Up to three classes are routed
  // from the input's last two class routes, four lose a slot at the first write only, and five or more may lose
  // one at every write.
  function automatic longint order_slots_allowed(input int classes, input int writes);
    if (classes <= 3) return 0;
    if (classes == 4) return 1;
    return longint'(writes);
  endfunction

  // These checks run after the drain, when the scoreboard may already have used up the printed errors, so
  // their findings are shown in any case.
  function automatic void report_order_miss(input string message);
    if (errors >= ERROR_PRINT_LIMIT) $display("ERROR run=%s cycle=%0d %s", run_name, cycle, message);
    report_error(message);
  endfunction

  // Checks of one series, with W the clk cycle in which a write's data phase began and R the one in which its
  // OKAY was sampled. The write cannot be carried out before W, so a flit accepted in W - 5 or earlier takes the
  // entry that stood before it, and every table holds it before R, so a flit accepted from R + 2 on takes the new
  // one. Without a lost slot the stream is back at its head latency from R + 2 to the next W - 5. Class 1 moves
  // after the unused-class writes, and then back and forth after every ORDER_MOVE_GAP of them, so that a stream
  // that falls behind meets the moves at several depths.
  task automatic lookup_order_series(input int port, input int classes, input int writes, input int moves,
                                     input longint lead, input logic [27:0] old_entry,
                                     input logic [27:0] moved_entry);
    string       name;
    int          straight;
    int          total;
    int          unused;
    int          move_write [$];
    logic [4:0]  move_outputs [$];
    logic [4:0]  before_outputs;
    logic [4:0]  entry_outputs;
    logic [4:0]  seen;
    logic [4:0]  added;
    logic [27:0] entry;
    longint      origin;
    longint      start;
    longint      spacing;
    longint      data_start [$];
    longint      data_end [$];
    longint      stop;
    longint      first;
    longint      last;
    longint      accepted;
    longint      latency;
    longint      added_leave;
    longint      allowed;
    longint      lost;
    int          added_out;
    int          early_new;
    int          late_old;
    int          checked_new;
    int          slow;
    int          served;
    logic [31:0] tag;
    name = $sformatf("%s, %0d classes", port_name(port), classes);
    straight = port ^ 1;
    origin = cycle + 1;
    for (int c = 1; c <= classes; c++) source.stream_multicast(port, c);
    source.stream_in_turn[port] = 1'b1;
    streams_on = 1'b1;
    while (cycle < origin + lead) @(posedge clk);

    // unused classes, then class 1 moves
    total = writes + 1 + (moves - 1) * (ORDER_MOVE_GAP + 1);
    unused = 0;
    entry = old_entry;
    for (int k = 0; k < total; k++) begin
      start = cycle;
      spacing = 20 + longint'($urandom() % 11);
      if (k >= writes && (k - writes) % (ORDER_MOVE_GAP + 1) == 0) begin
        entry = entry == old_entry ? moved_entry : old_entry;
        move_write.push_back(k);
        move_outputs.push_back(multicast_outputs(entry, port, node_x, node_y));
        write_class(1, entry);
      end else begin
        write_class(ORDER_UNUSED_FIRST + unused % 20, source.random_valid_class());
        unused++;
      end
      data_start.push_back(u_ahb.data_start_cycle);
      data_end.push_back(u_ahb.data_end_cycle);
      if (k < total - 1) while (cycle < start + spacing) @(posedge clk);
    end
    wait_cycles(ORDER_RUN_ON);
    stop = cycle;
    source.stream_stop();
    drain("lookup order");

    // credit of the first flit, which finds every credit of VC 2 returned
    first = -1;
    last = -1;
    foreach (accept_log[port][k]) begin
      if (accept_log[port][k].cycle < origin) continue;
      first = accept_log[port][k].cycle;
      break;
    end
    foreach (credit_log[port[2:0]][k]) begin
      if (first < 0 || credit_log[port[2:0]][k] < first) continue;
      last = credit_log[port[2:0]][k];
      break;
    end
    if (first < 0 || last - first != longint'(RECEIVE_SHARE_CYCLES))
      report_order_miss($sformatf("lookup_order: first flit on %s accepted in cycle %0d, VC 2 credit in cycle %0d, %s",
                                  name, first, last, $sformatf("expected after %0d", RECEIVE_SHARE_CYCLES)));

    // Class 1 flits take the entry before a move up to its W - 5, and the moved one from its R + 2.
    early_new = 0;
    late_old = 0;
    checked_new = 0;
    before_outputs = multicast_outputs(old_entry, port, node_x, node_y);
    foreach (accept_log[port][k]) begin
      int after_move;
      accepted = accept_log[port][k].cycle;
      if (accepted < origin || accepted >= stop || accept_log[port][k].class_index != 1) continue;
      after_move = -2;
      if (accepted <= data_start[move_write[0]] - 5) after_move = -1;
      foreach (move_write[m])
        if (accepted >= data_end[move_write[m]] + 2 &&
            (m == moves - 1 || accepted <= data_start[move_write[m + 1]] - 5))
          after_move = m;
      if (after_move < -1) continue;
      if (after_move == moves - 1) checked_new++;
      entry_outputs = after_move < 0 ? before_outputs : move_outputs[after_move];
      tag = accept_log[port][k].tag;
      seen = 5'd0;
      for (int o = 0; o < 5; o++) if (leave_cycle[o].exists(tag)) seen[o] = 1'b1;
      if (seen == entry_outputs) continue;

      // the next move's entry taken early, or the last move's entry missed
      if (after_move < moves - 1) begin
        added = move_outputs[after_move + 1] & ~entry_outputs;
        added_out = -1;
        added_leave = -1;
        for (int o = 0; o < 5; o++)
          if (added[o] && added_out < 0 && leave_cycle[o].exists(tag)) begin
            added_out = o;
            added_leave = leave_cycle[o][tag];
          end
        early_new++;
        if (early_new <= 3)
          report_order_miss({$sformatf("lookup_order: %s, class 1 flit accepted in cycle %0d left on %05b", name,
                                       accepted, seen),
                             added_out < 0 ? "" : $sformatf(" (on %s in cycle %0d)",
                                                            added_out == PORT_LOCAL ? "loc_dep" :
                                                                                      {port_name(added_out), "_tx"},
                                                            added_leave),
                             $sformatf(", expected %05b, as the data phase of class 1 write %0d of %0d %s %0d",
                                       entry_outputs, after_move + 2, moves, "began in cycle",
                                       data_start[move_write[after_move + 1]])});
      end else begin
        late_old++;
        if (late_old <= 3)
          report_order_miss({$sformatf("lookup_order: %s, class 1 flit accepted in cycle %0d left on %05b", name,
                                       accepted, seen),
                             $sformatf(", expected %05b, as class 1 write %0d was answered in cycle %0d",
                                       entry_outputs, after_move + 1, data_end[move_write[after_move]])});
      end
    end
    $display("lookup_order: %s, %0d writes, class 1 moved %0d times with data phases from cycle %0d to %0d", name,
             total, moves, data_start[move_write[0]], data_start[move_write[moves - 1]]);
    $display("lookup_order: %s, %0d class 1 flits before a later move took another route than the entry then %s",
             name, early_new, "in effect");
    $display("lookup_order: %s, %0d class 1 flits accepted 2 or more cycles after the last move, %0d %s", name,
             checked_new, late_old, "took another route than its entry");
    if (early_new > 3)
      report_order_miss($sformatf("lookup_order: %s, %0d class 1 flits took a later entry early", name,
                                  early_new));
    if (late_old > 3)
      report_order_miss($sformatf("lookup_order: %s, %0d class 1 flits missed a moved entry", name, late_old));
    if (checked_new == 0)
      report_order_miss($sformatf("lookup_order: %s, bench checked no class 1 flit after a move", name));

    // head latency between writes, for streams that lose no slot
    if (order_slots_allowed(classes, total) == 0) begin
      slow = 0;
      for (int j = 0; j < total; j++) begin
        first = data_end[j] + 2;
        last = j < total - 1 ? data_start[j + 1] - 5 : stop;
        foreach (accept_log[port][k]) begin
          if (accept_log[port][k].cycle < first || accept_log[port][k].cycle > last) continue;
          tag = accept_log[port][k].tag;
          latency = leave_cycle[straight].exists(tag) ? leave_cycle[straight][tag] - accept_log[port][k].cycle : -1;
          if (latency != longint'(LINK_TO_LINK_CYCLES)) begin
            slow++;
            if (slow <= 3)
              report_order_miss($sformatf("lookup_order: flit on %s accepted in cycle %0d, %0d cycles after %s %s",
                                     name, accept_log[port][k].cycle, accept_log[port][k].cycle - data_end[j],
                                     $sformatf("write %0d", j),
                                     $sformatf("was answered, left on %s_tx after %0d cycles, expected %0d",
                                               port_name(straight), latency, LINK_TO_LINK_CYCLES)));
          end
        end
      end
      $display("lookup_order: %s, %0d flits between writes left later than the head latency of %0d cycles", name,
               slow, LINK_TO_LINK_CYCLES);
      if (slow > 3) report_order_miss($sformatf("lookup_order: %0d flits between writes on %s left late", slow, name));
    end

    // lost slots
    first = data_start[0] - WINDOW_LEAD;
    last = data_end[total - 1] + WINDOW_TAIL;
    served = credits_between(port, first, last);
    lost = last - first - longint'(served);
    allowed = order_slots_allowed(classes, total);
    $display("lookup_order: %s returned %0d credits in cycles %0d to %0d with %0d writes, %0d slots lost, %0d allowed",
             name, served, first, last - 1, total, lost, allowed);
    if (lost > allowed)
      report_order_miss($sformatf("lookup_order: %s lost %0d flit slots in cycles %0d to %0d, expected at most %0d %s",
                             name, lost, first, last - 1, allowed,
                             $sformatf("(first in%s)", credit_gaps(port, first, last))));

    // Four classes may lose their slot at the first write only, which is over well before this window.
    if (classes == 4) begin
      first = data_end[0] + WINDOW_TAIL;
      lost = last - first - longint'(credits_between(port, first, last));
      $display("lookup_order: %s, %0d slots lost in cycles %0d to %0d after the first write, 0 allowed", name, lost,
               first, last - 1);
      if (lost > 0)
        report_order_miss($sformatf("lookup_order: %s lost %0d flit slots in cycles %0d to %0d after the first %s",
                               name, lost, first, last - 1,
                               $sformatf("(first in%s)", credit_gaps(port, first, last))));
    end
  endtask

  // Route copies against a waiting write. Table accesses take lookup slots from an input while it streams five
  // classes in turn, so its multicast region fills with flits that wait for their lookups. The local input loses
  // its slots to CLASS reads, and a link input to writes of unused classes. The stream then ends in a tail of known
  // classes, class 1 moves, and a class 1 probe arrives as the last flit ahead of the write is looked up. The input
  // then holds the old class 1 route among its copies, or in the lookup of that last flit.
  localparam int COPY_READS = 24;
  localparam int COPY_WRITES = 20;
  localparam longint COPY_LEAD = 60;

  // A link input's region holds a backlog of about 16 lookups, which would not outlast the crossing of the class 1
  // write. Its stream therefore runs on into the write's data phase, and the tail is in by this many cycles after
  // the phase begins, just ahead of the write reaching the tables. Its partner also uses each credit at once.
  localparam longint COPY_LINK_TAIL_END = 5;

  // A write is carried out at least 35 cycles before its OKAY and reaches the tables 2 cycles later. Only a flit
  // accepted within 4 cycles of that may take either entry.
  localparam longint COPY_NEW_BEFORE_OKAY = 35 - 2 - 5;

  task automatic route_copy_case(input int port, input string name, input int tail [$], input int uncredited,
                                 input logic [27:0] old_entry, input logic [27:0] new_entry);
    logic [519:0] flit;
    logic [31:0]  data;
    logic [31:0]  probe_tag;
    logic [31:0]  tag;
    logic [4:0]   old_outputs;
    logic [4:0]   new_outputs;
    logic [4:0]   seen;
    longint       posted;
    longint       data_start;
    longint       data_end;
    longint       accepted;
    longint       probe_accept;
    int           accept_base;
    int           credit_base;
    int           older;
    bit           error;
    bit           writing;
    bit           sent;
    write_class(1, old_entry);
    old_outputs = multicast_outputs(old_entry, port, node_x, node_y);
    new_outputs = multicast_outputs(new_entry, port, node_x, node_y);
    accept_base = accept_log[port].size();
    credit_base = credit_log[port].size();
    for (int c = 1; c <= 5; c++) source.stream_multicast(port, c);
    source.stream_in_turn[port] = 1'b1;
    streams_on = 1'b1;
    wait_cycles(COPY_LEAD);
    if (port == PORT_LOCAL)
      for (int k = 0; k < COPY_READS; k++)
        ahb_read(REG_CLASS + 12'(4 * (ORDER_UNUSED_FIRST + k % 20)), 1'b0, data, error);
    else
      for (int k = 0; k < COPY_WRITES; k++) write_class(ORDER_UNUSED_FIRST + k % 20, source.random_valid_class());

    // tail and move
    if (port == PORT_LOCAL) end_copy_stream(port, tail);
    writing = 1'b1;
    posted = cycle;
    fork
      begin
        write_class(1, new_entry);
        writing = 1'b0;
      end
    join_none
    if (port != PORT_LOCAL) begin
      while (u_ahb.data_start_cycle < posted) @(negedge clk);
      while (cycle < u_ahb.data_start_cycle + COPY_LINK_TAIL_END - 1 - longint'(tail.size())) @(negedge clk);
      end_copy_stream(port, tail);
    end

    // A flit that waits for no lookup returns its credit RECEIVE_SHARE_CYCLES after it is accepted, so while the
    // input drains one lookup a cycle, the count of uncredited flits tells how many lookups are left. The count is
    // read on the falling edge, after the pin logs of the cycle.
    sent = 1'b0;
    probe_tag = 32'h0;
    while (writing) begin
      @(negedge clk);
      if (!sent && partners[port].queued_total() == 0 &&
          (accept_log[port].size() - accept_base) - (credit_log[port].size() - credit_base) <= uncredited) begin
        flit = source.multicast_flit(port, 1);
        probe_tag = flit_tag(flit);
        partners[port].push(flit);
        sent = 1'b1;
      end
    end
    data_start = u_ahb.data_start_cycle;
    data_end = u_ahb.data_end_cycle;
    drain(name);

    // The probe takes the new entry, and class 1 flits well ahead of the write the old one.
    probe_accept = -1;
    older = 0;
    for (int k = accept_base; k < accept_log[port].size(); k++) begin
      if (accept_log[port][k].class_index != 1) continue;
      tag = accept_log[port][k].tag;
      accepted = accept_log[port][k].cycle;
      seen = 5'd0;
      for (int o = 0; o < 5; o++) if (leave_cycle[o].exists(tag)) seen[o] = 1'b1;
      if (sent && tag == probe_tag) begin
        probe_accept = accepted;
        if (accepted < data_end - COPY_NEW_BEFORE_OKAY)
          report_order_miss($sformatf("%s: %s, bench sent the class 1 probe in cycle %0d, %s %0d", run_name, name,
                                      accepted, "too close to the write answered in cycle", data_end));
        else if (seen != new_outputs)
          report_order_miss($sformatf("%s: %s, class 1 flit accepted in cycle %0d left on %05b, %s %s %0d",
                                      run_name, name, accepted, seen, $sformatf("expected %05b", new_outputs),
                                      "as the class 1 write was carried out before its OKAY in cycle", data_end));
      end else if (accepted <= data_start - 5) begin
        older++;
        if (seen != old_outputs)
          report_order_miss($sformatf("%s: %s, class 1 flit accepted in cycle %0d left on %05b, %s %s %0d",
                                      run_name, name, accepted, seen, $sformatf("expected %05b", old_outputs),
                                      "as the data phase of the class 1 write began in cycle", data_start));
      end
    end
    $display("%s: %s, class 1 write in cycles %0d to %0d, probe accepted in cycle %0d, %0d older %s", run_name,
             name, data_start, data_end, probe_accept, older, "class 1 flits checked");
    if (probe_accept < 0)
      report_order_miss($sformatf("%s: %s, class 1 probe not accepted before the write was answered", run_name,
                                  name));
  endtask

  task automatic end_copy_stream(input int port, input int tail [$]);
    streams_on = 1'b0;
    source.stream_stop();
    partners[port].send_queue[2].delete();
    foreach (tail[k]) source.send_multicast(port, tail[k]);
  endtask

  // From xm and ym at (10,10) classes 1 to 5 leave straight on, and they differ only in the X range so that each
  // takes a lookup of its own. The moved class 1 adds the Y outputs and the deposit port from xm, and the deposit
  // port from ym.
  task automatic load_order_classes(output logic [27:0] first_entry, output logic [27:0] moved_entry);
    first_entry = class_encode(5'd20, 5'd20, 5'd3, 5'd3, 1'b0, 1'b0, 1'b0, 1'b1);
    moved_entry = class_encode(5'd8, 5'd12, 5'd8, 5'd12, 1'b0, 1'b0, 1'b1, 1'b1);
    write_class(1, first_entry);
    write_class(2, class_encode(5'd20, 5'd21, 5'd3, 5'd3, 1'b0, 1'b0, 1'b1, 1'b1));
    for (int c = 3; c <= 5; c++) write_class(c, class_encode(5'd20, 5'(19 + c), 5'd3, 5'd3, 1'b0, 1'b0, 1'b0, 1'b1));
  endtask

  // Each input unit has its own route cache, so the Y partition's inputs need a stream of their own.
  task automatic run_lookup_order();
    int          writes [3] = '{8, 19, 30};
    int          y_writes [2] = '{11, 26};
    int          few_classes [2] = '{3, 4};
    logic [27:0] first_entry;
    logic [27:0] moved_entry;
    for (int p = 0; p < 5; p++) partners[p].link_latency = 0;
    bring_up(5'd10, 5'd10);
    load_order_classes(first_entry, moved_entry);
    enable_router("lookup_order");
    foreach (writes[k]) begin
      if (k > 0) write_class(1, first_entry);
      lookup_order_series(PORT_XM, 2, writes[k], 1, ORDER_WRITES_FROM, first_entry, moved_entry);
    end
    foreach (y_writes[k]) begin
      write_class(1, first_entry);
      lookup_order_series(PORT_YM, 2, y_writes[k], 1, ORDER_WRITES_FROM, first_entry, moved_entry);
    end
    foreach (few_classes[k]) begin
      write_class(1, first_entry);
      lookup_order_series(PORT_XM, few_classes[k], 12, 1, ORDER_WRITES_FROM, first_entry, moved_entry);
    end

    // Five classes in turn at one flit a cycle through about 80 writes of unused classes, then class 1 moves and
    // moves back among further ones.
    write_class(1, first_entry);
    lookup_order_series(PORT_XM, 5, 80, 6, ORDER_LONG_LEAD, first_entry, moved_entry);

    // The probe meets the copies in the last lookup slot ahead of the write, in the write's own slot, and behind a
    // class 1 flit whose lookup it could share.
    route_copy_case(PORT_LOCAL, "copies in the last slot", '{1, 2, 3}, RECEIVE_SHARE_CYCLES + 2, first_entry,
                    moved_entry);
    route_copy_case(PORT_LOCAL, "copies in the write slot", '{1, 2, 3}, RECEIVE_SHARE_CYCLES + 1, first_entry,
                    moved_entry);
    route_copy_case(PORT_LOCAL, "shared lookup", '{2, 3, 4, 1}, RECEIVE_SHARE_CYCLES + 2, first_entry, moved_entry);
  endtask

  // The same three cases at the xm input, whose class table is its partition's own.
  // One input of each partition, since the two partitions are signed off apart.
  task automatic run_link_copies();
    int          link_ports [2] = '{PORT_XM, PORT_YM};
    logic [27:0] first_entry;
    logic [27:0] moved_entry;
    for (int p = 0; p < 5; p++) partners[p].link_latency = 0;
    partners[PORT_XM].send_delay = 1;
    partners[PORT_YM].send_delay = 1;
    bring_up(5'd10, 5'd10);
    load_order_classes(first_entry, moved_entry);
    enable_router("link copies");
    foreach (link_ports[k]) begin
      route_copy_case(link_ports[k], $sformatf("%s copies in the last slot", port_name(link_ports[k])), '{1, 2, 3},
                      RECEIVE_SHARE_CYCLES + 2, first_entry, moved_entry);
      route_copy_case(link_ports[k], $sformatf("%s copies in the write slot", port_name(link_ports[k])), '{1, 2, 3},
                      RECEIVE_SHARE_CYCLES + 1, first_entry, moved_entry);
      route_copy_case(link_ports[k], $sformatf("%s shared lookup", port_name(link_ports[k])), '{2, 3, 4, 1},
                      RECEIVE_SHARE_CYCLES + 2, first_entry, moved_entry);
    end
  endtask

  // router reset and link restarts
  task automatic full_rate_phase(input bit second, input string where);
    real lowest;
    source.stream_stop();
    drain(where);
    if (!second) begin
      source.stream_unicast(PORT_XM, 0, node_x, node_y, 8);
      source.stream_unicast(PORT_XM, 1, node_x, node_y, 8);
      source.stream_multicast(PORT_XM, CLASS_EAST);
      source.stream_towards(PORT_XP, 0, PORT_XM, 8);
      source.stream_towards(PORT_XP, 1, PORT_XM, 8);
      source.stream_multicast(PORT_XP, CLASS_WEST);
      source.stream_towards(PORT_LOCAL, 0, PORT_XP, 8);
      source.stream_multicast(PORT_LOCAL, CLASS_INJECT);
    end else begin
      source.stream_towards(PORT_XM, 0, PORT_XP, 8);
      source.stream_towards(PORT_XM, 1, PORT_XP, 8);
      source.stream_multicast(PORT_XM, 30);
      source.stream_unicast(PORT_XP, 0, node_x, node_y, 8);
      source.stream_unicast(PORT_XP, 1, node_x, node_y, 8);
      source.stream_multicast(PORT_XP, 31);
      source.stream_towards(PORT_LOCAL, 0, PORT_XM, 8);
      source.stream_multicast(PORT_LOCAL, 32);
    end
    source.stream_towards(PORT_YM, 0, PORT_YP, 8);
    source.stream_towards(PORT_YM, 1, PORT_YP, 8);
    source.stream_multicast(PORT_YM, CLASS_NORTH);
    source.stream_towards(PORT_YP, 0, PORT_YM, 8);
    source.stream_towards(PORT_YP, 1, PORT_YM, 8);
    source.stream_multicast(PORT_YP, CLASS_SOUTH);
    wait_cycles(100);
    window_open();
    wait_cycles(300);
    lowest = lowest_input_rate(5'b11111, where);
    if (lowest < 1.0)
      report_error($sformatf("%s: lowest input rate expected 1.000 seen %.3f flits per cycle", where, lowest));
    source.stream_stop();
    drain(where);
  endtask

  function automatic void mixed_traffic();
    source.stream_towards(PORT_XM, 0, PORT_YP, 8);
    source.stream_towards(PORT_XM, 1, PORT_XP, 8);
    source.stream_multicast(PORT_XM, CLASS_EAST);
    source.stream_towards(PORT_XP, 0, PORT_YM, 8);
    source.stream_unicast(PORT_XP, 1, node_x, node_y, 8);
    source.stream_multicast(PORT_XP, CLASS_WEST);
    source.stream_towards(PORT_YM, 0, PORT_YP, 8);
    source.stream_unicast(PORT_YM, 1, node_x, node_y, 8);
    source.stream_multicast(PORT_YM, CLASS_NORTH);
    source.stream_towards(PORT_YP, 0, PORT_YM, 8);
    source.stream_towards(PORT_YP, 1, PORT_YM, 8);
    source.stream_multicast(PORT_YP, CLASS_SOUTH);
    source.stream_towards(PORT_LOCAL, 0, PORT_XM, 8);
    source.stream_multicast(PORT_LOCAL, CLASS_INJECT);
  endfunction

  task automatic run_router_reset();
    logic [9:0] dest;
    longint base;
    int     full_cycles;
    bring_up(5'd9, 5'd20);
    load_workload_classes();
    write_class(30, source.find_class(PORT_XM, 5'b00001));
    write_class(31, source.find_class(PORT_XP, 5'b10000));
    write_class(32, source.find_class(PORT_LOCAL, 5'b00010));
    write_class(33, source.find_class(PORT_XM, 5'b10001));
    enable_router("router_reset");
    streams_on = 1'b1;

    // long reset in mid-traffic
    mixed_traffic();
    wait_cycles(150);
    router_reset(12, 1'b1);
    wait_cycles(READY_RISE_EDGES + 2);
    wait_links_up("after a long router reset");
    wait_cycles(150);

    // A short reset must still hold the readies low for the quiet time.
    router_reset(3, 1'b1);
    wait_cycles(READY_RISE_EDGES + 2);
    wait_links_up("after a short router reset");

    // stray bodies of a cut packet
    for (int k = 0; k < 3; k++) partners[PORT_YM].push(source.new_flit(PORT_YM, 0, 1'b0, k == 2));
    wait_cycles(100);
    source.stream_stop();
    drain("after the short reset");
    check_credits_home("after the short reset");

    // full rate on every VC
    full_rate_phase(1'b0, "full rate after reset, first set");
    full_rate_phase(1'b1, "full rate after reset, second set");

    // The west partner restarts after flit 3 of a packet that turns north.
    partners[PORT_XM].send_interval = 4;
    partners[PORT_XP].send_interval = 4;
    base = partners[PORT_XM].sent_count[0];
    dest = source.dest_towards(PORT_YP, 3);
    source.send_packet(PORT_XM, 0, dest[4:0], dest[9:5], 8);
    dest = source.dest_towards(PORT_XM, 3);
    source.send_packet(PORT_XP, 0, dest[4:0], dest[9:5], 8);
    while (partners[PORT_XM].sent_count[0] < base + 3) @(posedge clk);
    partners[PORT_XM].ready_request = 1'b0;
    partners[PORT_XM].stale_credits = 1'b1;
    wait_cycles(40);
    partners[PORT_XM].stale_credits = 1'b0;
    partners[PORT_XM].ready_request = 1'b1;
    partners[PORT_XM].send_interval = 1;
    partners[PORT_XP].send_interval = 1;
    wait_links_up("west partner restart");
    drain("west partner restart");
    if (board.generated_delivered != 1)
      report_error($sformatf("router_reset: poisoned tails delivered expected 1 seen %0d", board.generated_delivered));

    // The west partner comes up last and credits at once; the router must count every credit.
    partners[PORT_XM].ready_request = 1'b0;
    wait_cycles(40);
    partners[PORT_XM].drain_all(1'b0);
    partners[PORT_XM].ready_request = 1'b1;
    wait_links_up("west partner up last");
    dest = source.dest_towards(PORT_XM, 3);
    for (int k = 0; k < LINK_DEPTH[0] + 9; k++) source.send_packet(PORT_XP, 0, dest[4:0], dest[9:5], 1);
    wait_cycles(150);
    if (partners[PORT_XM].occupancy(0) != LINK_DEPTH[0])
      report_error($sformatf("router_reset: router sent %0d flits on credits for %0d after the partner came up last",
                             partners[PORT_XM].occupancy(0), LINK_DEPTH[0]));
    partners[PORT_XM].drain_all(1'b1);
    drain("west partner up last");

    // A cut packet fills its region; its poisoned tail waits for an entry and takes no credit.
    partners[PORT_YP].drain_enable[0] = 1'b0;
    dest = source.dest_towards(PORT_YP, 3);
    source.send_packet(PORT_XM, 0, dest[4:0], dest[9:5], 3 * LINK_DEPTH[0]);
    full_cycles = 0;
    for (int k = 0; k < 400 && full_cycles < 40; k++) begin
      @(posedge clk);
      full_cycles = partners[PORT_XM].credits[0] == 0 && partners[PORT_XM].queued_total() > 0 ? full_cycles + 1 : 0;
    end
    if (full_cycles < 40) report_error("router_reset: the xm VC0 region did not fill with the cut packet");
    partners[PORT_XM].ready_request = 1'b0;
    wait_cycles(40);
    partners[PORT_XM].ready_request = 1'b1;
    wait_links_up("poison into a full region");
    source.send_packet(PORT_XM, 0, dest[4:0], dest[9:5], 4);
    wait_cycles(80);
    if (partners[PORT_XM].held_credits(0) != 0)
      report_error($sformatf("router_reset: VC0 credits returned into a full region with a poisoned tail pending: %0d",
                             partners[PORT_XM].held_credits(0)));
    partners[PORT_YP].drain_enable[0] = 1'b1;
    drain("poison into a full region");
    if (board.generated_delivered != 2)
      report_error($sformatf("router_reset: poisoned tails delivered expected 2 seen %0d", board.generated_delivered));

    poison_sweep();

    // The node restarts under a full-rate stream for the deposit output and east. Every copy must wait while the
    // local port is down.
    source.stream_multicast(PORT_XM, 33);
    wait_cycles(100);
    partners[PORT_LOCAL].ready_request = 1'b0;
    wait_cycles(60);
    partners[PORT_LOCAL].ready_request = 1'b1;
    wait_links_up("node restart");
    wait_cycles(100);
    source.stream_stop();
    drain("node restart");
    mixed_traffic();
    wait_cycles(200);
  endtask

  // Poisoned tails over whole regions. Each restart cuts a packet after its third flit, so the tail takes the
  // fourth entry and 21 restarts step it through every entry of a 21-entry region. The packets leave on outputs
  // that stay up, the X+ ones alternate between two routes, and the multicast regions of the Y- and X- inputs
  // stay full of waiting flits meanwhile.
  task automatic poison_sweep();
    int         cut_port [3];
    int         cut_vc [3];
    int         cut_out;
    longint     base [3];
    bit         cut [3];
    logic [9:0] dest;
    longint     tails;
    cut_port = '{PORT_YM, PORT_XM, PORT_XP};
    cut_vc = '{0, 0, 1};
    partners[PORT_YP].drain_enable[2] = 1'b0;
    partners[PORT_XP].drain_enable[2] = 1'b0;
    for (int k = 0; k < 2 * LINK_DEPTH[2]; k++) begin
      source.send_multicast(PORT_YM, CLASS_NORTH);
      source.send_multicast(PORT_XM, 30);
    end
    wait_cycles(100);
    for (int p = 0; p < 2; p++)
      if (partners[cut_port[p]].held_credits(2) != 0 || partners[cut_port[p]].queued_total() != 0)
        report_error($sformatf("router_reset: the %s multicast region did not fill before the poison sweep",
                               port_name(cut_port[p])));
    tails = board.generated_delivered;
    for (int p = 0; p < 3; p++) partners[cut_port[p]].send_interval = 4;
    for (int k = 0; k < LINK_DEPTH[0]; k++) begin
      for (int p = 0; p < 3; p++) begin
        cut_out = p == 0 ? PORT_YP : p == 1 || k % 2 == 0 ? PORT_LOCAL : PORT_YP;
        dest = source.dest_towards(cut_out, 3);
        base[p] = partners[cut_port[p]].sent_count[cut_vc[p]];
        source.send_packet(cut_port[p], cut_vc[p], dest[4:0], dest[9:5], 8);
        cut[p] = 1'b0;
      end
      while (!(cut[0] && cut[1] && cut[2])) begin
        @(posedge clk);
        for (int p = 0; p < 3; p++) begin
          if (!cut[p] && partners[cut_port[p]].sent_count[cut_vc[p]] >= base[p] + 3) begin
            partners[cut_port[p]].ready_request = 1'b0;
            cut[p] = 1'b1;
          end
        end
      end
      wait_cycles(40);
      for (int p = 0; p < 3; p++) partners[cut_port[p]].ready_request = 1'b1;
      wait_links_up("poison sweep");
    end
    for (int p = 0; p < 3; p++) partners[cut_port[p]].send_interval = 1;
    partners[PORT_YP].drain_enable[2] = 1'b1;
    partners[PORT_XP].drain_enable[2] = 1'b1;
    drain("poison sweep");
    if (board.generated_delivered - tails != longint'(3 * LINK_DEPTH[0]))
      report_error($sformatf("router_reset: poison sweep delivered %0d poisoned tails, expected %0d",
                             board.generated_delivered - tails, 3 * LINK_DEPTH[0]));
  endtask

  // Our own enable is cleared while three unicast packets are open. The X- and node packets are already flowing to
  // Y+ and X+, so both sides cut them and their poisoned tails are discarded at the inputs. The X+ packet waits for
  // a Y- credit with its head still in the buffer, so it owns nothing on Y- and leaves whole after the restart,
  // closed by its poisoned tail. A brief drop clears and sets enable back to back.
  localparam int CUT_LENGTH = 24;
  localparam int FOLLOW_LENGTH = 4;

  bit enable_writes_done;

  task automatic enable_drop_round(input bit brief, input string where);
    int         cut_in [3];
    int         cut_out [3];
    int         next_in [4];
    int         next_out [4];
    longint     sent_base [3];
    longint     accepted_base;
    longint     delivered_base [3];
    longint     next_base [4];
    longint     tails;
    longint     fall_cycle;
    longint     waiting_accepted;
    int         waited;
    logic [9:0] dest;
    cut_in = '{PORT_XM, PORT_LOCAL, PORT_XP};
    cut_out = '{PORT_YP, PORT_XP, PORT_YM};
    next_in = '{PORT_XM, PORT_LOCAL, PORT_XP, PORT_YM};
    next_out = '{PORT_XP, PORT_YM, PORT_YP, PORT_YP};

    // Y- region of the neighbour full
    partners[PORT_YM].drain_enable[0] = 1'b0;
    dest = source.dest_towards(PORT_YM, 3);
    for (int k = 0; k < LINK_DEPTH[0]; k++) source.send_packet(PORT_YP, 0, dest[4:0], dest[9:5], 1);
    waited = 0;
    while (partners[PORT_YM].occupancy(0) < LINK_DEPTH[0] && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (partners[PORT_YM].occupancy(0) != LINK_DEPTH[0])
      report_error($sformatf("%s: bench filled %0d of %0d entries of the ym neighbour's VC0 region", where,
                             partners[PORT_YM].occupancy(0), LINK_DEPTH[0]));

    // open packets
    tails = board.generated_delivered;
    accepted_base = board.accepted_vc[PORT_XP][0];
    for (int k = 0; k < 3; k++) begin
      partners[cut_in[k]].send_interval = 4;
      sent_base[k] = partners[cut_in[k]].sent_count[0];
      delivered_base[k] = board.delivered_from[cut_in[k]][cut_out[k]];
      dest = source.dest_towards(cut_out[k], 3);
      source.send_packet(cut_in[k], 0, dest[4:0], dest[9:5], CUT_LENGTH);
    end
    waited = 0;
    while (waited < 300 && !(board.delivered_from[PORT_XM][PORT_YP] >= delivered_base[0] + 2 &&
                             board.delivered_from[PORT_LOCAL][PORT_XP] >= delivered_base[1] + 2 &&
                             board.accepted_vc[PORT_XP][0] >= accepted_base + 3)) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 300) report_error($sformatf("%s: bench packets did not start in 300 cycles", where));

    // Rotation is checked only where the region is empty at the link-up.
    for (int p = 0; p < 5; p++) partners[p].rotation_armed = p != PORT_XP;
    enable_writes_done = 1'b0;
    fork
      begin
        write_register(REG_CTRL, 32'h0);
        if (!brief) begin
          wait_cycles(40);
          ahb_check(REG_LINK, 32'h0);
        end
        write_register(REG_CTRL, 32'h1);
        enable_writes_done = 1'b1;
      end
    join_none
    waited = 0;
    while (rx_ready[PORT_XM] && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    fall_cycle = cycle;
    if (waited >= 200) report_error($sformatf("%s: xm own ready still high 200 cycles after CTRL.enable was cleared",
                                              where));
    for (int p = 0; p < 5; p++)
      if (rx_ready[p]) report_error($sformatf("%s: %s own ready high in cycle %0d, when xm's fell", where,
                                              port_name(p), fall_cycle));
    if (board.delivered_from[PORT_XP][PORT_YM] != delivered_base[2])
      report_error($sformatf("%s: bench expected the xp head to wait for a ym credit, but it left", where));
    wait (enable_writes_done);
    wait_links_up(where);
    $display("%s: own readies fell in cycle %0d, links up again in cycle %0d", where, fall_cycle, cycle);
    ahb_check(REG_LINK, 32'h1F);

    // Every cut packet lost its rest at the sender.
    for (int k = 0; k < 3; k++)
      if (partners[cut_in[k]].sent_count[0] - sent_base[k] >= longint'(CUT_LENGTH))
        report_error($sformatf("%s: bench packet from %s was not cut by the enable drop", where,
                               port_name(cut_in[k])));

    // Link-up credits. The X+ VC 0 region still holds the waiting packet and its tail.
    wait_cycles(100);
    waiting_accepted = board.accepted_vc[PORT_XP][0] - accepted_base;
    for (int p = 0; p < 5; p++) if (p != PORT_XP) partners[p].check_credits_home(where);
    for (int vc = 0; vc < 3; vc++) begin
      int expected;
      expected = LINK_DEPTH[vc] - (vc == 0 ? int'(waiting_accepted) + 1 : 0);
      if (partners[PORT_XP].held_credits(vc) != expected)
        report_error($sformatf("%s: xp VC%0d credits at link-up with %0d flits and a poisoned tail waiting: %s",
                               where, vc, waiting_accepted,
                               $sformatf("expected %0d seen %0d", expected, partners[PORT_XP].held_credits(vc))));
    end

    // Next packets on the same input VCs, and onto the released output VCs
    for (int k = 0; k < 4; k++) begin
      next_base[k] = board.delivered_from[next_in[k]][next_out[k]];
      dest = source.dest_towards(next_out[k], 3);
      source.send_packet(next_in[k], 0, dest[4:0], dest[9:5], FOLLOW_LENGTH);
    end
    wait_cycles(60);
    partners[PORT_YM].drain_enable[0] = 1'b1;
    drain(where);
    for (int k = 0; k < 3; k++) partners[cut_in[k]].send_interval = 1;

    // Only the waiting packet's tail leaves, behind every flit of that packet.
    if (board.generated_delivered - tails != 1)
      report_error($sformatf("%s: poisoned tails delivered expected 1 (xp to ym) seen %0d", where,
                             board.generated_delivered - tails));
    if (board.delivered_from[PORT_XP][PORT_YM] - delivered_base[2] != waiting_accepted + 1)
      report_error($sformatf("%s: ym flits of the waiting xp packet expected %0d (%0d and a poisoned tail) seen %0d",
                             where, waiting_accepted + 1, waiting_accepted,
                             board.delivered_from[PORT_XP][PORT_YM] - delivered_base[2]));
    for (int k = 0; k < 4; k++)
      if (board.delivered_from[next_in[k]][next_out[k]] - next_base[k] != longint'(FOLLOW_LENGTH))
        report_error($sformatf("%s: packet from %s to %s after the restart expected %0d flits seen %0d", where,
                               port_name(next_in[k]), output_name(next_out[k]), FOLLOW_LENGTH,
                               board.delivered_from[next_in[k]][next_out[k]] - next_base[k]));
    check_credits_home(where);
  endtask

  task automatic run_enable_drop();
    bring_up(5'd9, 5'd20);
    load_workload_classes();
    enable_router("enable_drop");
    enable_drop_round(1'b0, "enable cleared in mid-packet");
    enable_drop_round(1'b1, "enable pulsed low in mid-packet");

    // everything still runs
    streams_on = 1'b1;
    mixed_traffic();
    wait_cycles(200);
  endtask

  // fabric reset and AHB around resets
  bit links_must_stay_up;

  initial links_must_stay_up = 1'b0;

  always @(posedge clk)
    if (links_must_stay_up)
      for (int p = 0; p < 5; p++)
        if (!rx_ready[p]) report_error($sformatf("%s own ready fell while only the fabric was reset", port_name(p)));

  // shortest ready pulse
  int ready_high_cycles;
  int shortest_ready_pulse;

  initial begin
    ready_high_cycles = 0;
    shortest_ready_pulse = 1 << 30;
  end

  always @(posedge clk) begin
    if (!checks_on) ready_high_cycles = 0;
    else if (rx_ready[PORT_XP]) ready_high_cycles++;
    else begin
      if (ready_high_cycles > 0 && ready_high_cycles < shortest_ready_pulse) shortest_ready_pulse = ready_high_cycles;
      ready_high_cycles = 0;
    end
  end

  task automatic run_fabric_reset();
    logic [31:0] data;
    logic [31:0] pipelined_data;
    logic [27:0] old_entry [64];
    logic [27:0] new_entry;
    bit          error;
    int          ticket;
    longint      release_fab;
    longint      previous_release;
    bring_up(5'd9, 5'd20);
    load_workload_classes();
    write_class(0, source.find_class(PORT_YP, 5'b01000));
    for (int c = 40; c < 44; c++) begin
      old_entry[c] = source.random_valid_class();
      write_class(c, old_entry[c]);
    end

    // register rules
    write_register(REG_NODE, 32'hFFFF_E0E0 | {19'h0, node_y, 3'h0, node_x});
    ahb_check(REG_NODE, {19'h0, node_y, 3'h0, node_x});
    ahb_write(REG_CLASS + 12'(4 * 42), 32'hFFFF_FFFF, 1'b0, error);
    ahb_check(REG_CLASS + 12'(4 * 42), 32'h0FFF_FFFF);
    write_class(42, old_entry[42]);
    ahb_read(12'h0F0, 1'b1, data, error);
    ahb_write(12'h0F0, 32'h1, 1'b1, error);
    ahb_read(12'h200, 1'b1, data, error);
    ahb_read(12'h102, 1'b1, data, error);
    ahb_write(REG_ID, 32'h0, 1'b1, error);
    ahb_write(REG_LINK, 32'h1F, 1'b1, error);
    ahb_write(REG_RETIRED, 32'h5, 1'b1, error);
    ahb_write(REG_DROPPED + 12'h8, 32'h5, 1'b1, error);
    ahb_check(REG_ID, ID_VALUE);
    ahb_transfer(1'b1, REG_CLASS + 12'(4 * 41), 32'h0, 3'd1, data, error);
    if (!error) report_error("fabric_reset: halfword write to CLASS[41] expected ERROR seen OKAY");
    ahb_check(REG_CLASS + 12'(4 * 41), {4'h0, old_entry[41]});

    // back-to-back accesses with overlapping phases
    ahb_pipelined(1'b1, REG_NODE, {19'h0, node_y, 3'h0, node_x}, 1'b0, REG_NODE, 32'h0, data, pipelined_data,
                  error);
    if (error || pipelined_data !== {19'h0, node_y, 3'h0, node_x})
      report_error($sformatf("fabric_reset: NODE read after its write back to back expected OKAY 0x%08h %s",
                             {19'h0, node_y, 3'h0, node_x},
                             $sformatf("seen %s 0x%08h", error ? "ERROR" : "OKAY", pipelined_data)));
    ahb_pipelined(1'b0, REG_CLASS + 12'(4 * 43), 32'h0, 1'b0, REG_CTRL, 32'h0, data, pipelined_data, error);
    if (error || data !== {4'h0, old_entry[43]} || pipelined_data !== 32'h0)
      report_error($sformatf("fabric_reset: CLASS[43] and CTRL read back to back expected OKAY 0x%08h 0x0 %s",
                             {4'h0, old_entry[43]}, $sformatf("seen %s 0x%08h 0x%08h", error ? "ERROR" : "OKAY",
                                                                data, pipelined_data)));
    enable_router("fabric_reset");
    write_register(REG_CTRL, 32'hFFFF_FFFF);
    ahb_check(REG_CTRL, 32'h1);
    source.stream_multicast(PORT_YP, 0);
    start_workload();
    wait_cycles(100);

    // Enable is set and cleared at a sweep of spacings, so the readies pulse briefly under traffic.
    for (int spacing = 1; spacing <= 6; spacing++) begin
      write_register(REG_CTRL, 32'h0);
      wait_cycles(40);
      write_register(REG_CTRL, 32'h1);
      repeat (spacing) @(posedge fab_clk);
      write_register(REG_CTRL, 32'h0);
      wait_cycles(40);
    end
    write_register(REG_CTRL, 32'h1);
    wait_links_up("enable pulses");
    $display("fabric_reset: shortest own ready pulse %0d cycles", shortest_ready_pulse);
    if (shortest_ready_pulse > 4)
      report_error($sformatf("fabric_reset: the enable sweep gave no ready pulse of 4 cycles or less (shortest %0d)",
                             shortest_ready_pulse));
    wait_cycles(150);

    // fabric reset in mid-write
    links_must_stay_up = 1'b1;
    new_entry = source.random_valid_class();
    ticket = ahb_post(1'b1, REG_CLASS + 12'(4 * 40), {4'h0, new_entry}, 0);
    wait (u_ahb.data_phase);
    fabric_reset_assert();
    wait (u_ahb.completed == ticket);
    if (!u_ahb.aborted) report_error("fabric_reset: the write cut by the fabric reset was answered before it");
    ahb_address_only(REG_CLASS + 12'(4 * 42), 32'h0, 0);
    repeat (3) @(posedge fab_clk);

    // The address phase sampled one edge after the release is still ignored.
    fabric_reset_release(release_fab);
    ahb_address_only(REG_CLASS + 12'(4 * 43), 32'h0, release_fab);
    if (u_ahb.address_cycle != release_fab + 1)
      report_error($sformatf("bench: ignored address phase sampled in fab_clk cycle %0d, planned %0d",
                             u_ahb.address_cycle, release_fab + 1));
    wait_cycles(20);

    // first accepted address phase
    fabric_reset_assert();
    repeat (3) @(posedge fab_clk);
    fabric_reset_release(release_fab);
    ahb_transfer_at(1'b1, REG_CLASS + 12'(4 * 41), 32'h0123_4567,
                    release_fab + longint'(FAB_FIRST_ADDRESS_EDGES - 1), data, error);
    if (error) report_error("fabric_reset: write in the first accepted address phase answered ERROR");
    ahb_check(REG_CLASS + 12'(4 * 41), 32'h0123_4567);
    ahb_read(REG_CLASS + 12'(4 * 40), 1'b0, data, error);
    if (data[27:0] !== old_entry[40] && data[27:0] !== new_entry)
      report_error($sformatf("fabric_reset: CLASS[40] cut by a fabric reset expected 0x%07h or 0x%07h seen 0x%08h",
                             old_entry[40], new_entry, data));
    ahb_check(REG_CLASS + 12'(4 * 42), {4'h0, old_entry[42]});
    ahb_check(REG_CLASS + 12'(4 * 43), {4'h0, old_entry[43]});
    ahb_check(REG_CTRL, 32'h1);
    ahb_check(REG_NODE, {19'h0, node_y, 3'h0, node_x});
    ahb_check(REG_CLASS, {4'h0, board.class_entry(0)});
    ahb_check(REG_LINK, 32'h1F);
    wait_cycles(100);
    links_must_stay_up = 1'b0;
    source.stream_stop();
    drain("fabric reset");

    // accesses during a router reset
    fork
      router_reset(200, 1'b0);
    join_none
    wait_cycles(12);
    new_entry = source.random_valid_class();
    ahb_write(REG_CLASS + 12'(4 * CLASS_NORTH), {4'h0, new_entry}, 1'b1, error);
    ahb_read(REG_CLASS + 12'(4 * CLASS_NORTH), 1'b1, data, error);
    ahb_read(REG_CTRL, 1'b1, data, error);
    ahb_check(REG_ID, ID_VALUE);
    if (rst_n !== 1'b0) report_error("fabric_reset: router reset ended before the accesses inside it");
    wait (rst_n === 1'b1);

    // The first access after the reset gets OKAY with effect or ERROR without.
    @(posedge fab_clk);
    new_entry = source.random_valid_class();
    board.class_write_start(43, new_entry);
    ahb_transfer(1'b1, REG_CLASS + 12'(4 * 43), {4'h0, new_entry}, 3'd2, data, error);
    board.class_write_end(43, !error);
    $display("fabric_reset: write in the first fab_clk cycle after the router reset answered %s",
             error ? "ERROR" : "OKAY");
    wait_links_up("router reset with AHB accesses");
    ahb_check(REG_CLASS + 12'(4 * 43), {4'h0, error ? old_entry[43] : new_entry});
    ahb_check(REG_CLASS + 12'(4 * CLASS_NORTH), {4'h0, board.class_entry(CLASS_NORTH)});
    for (int p = 0; p < 5; p++) for (int k = 0; k < 6; k++) source.send_multicast(p, CLASS_NORTH);
    drain("tables after an ERROR write");

    // A table write cut by a router reset lands in all five tables or none.
    new_entry = source.random_valid_class();
    previous_release = release_cycle;
    fork
      begin
        repeat (3) @(posedge fab_clk);
        router_reset(40, 1'b0);
      end
    join_none
    board.class_write_start(CLASS_SOUTH, new_entry);
    ahb_transfer(1'b1, REG_CLASS + 12'(4 * CLASS_SOUTH), {4'h0, new_entry}, 3'd2, data, error);
    board.class_write_end(CLASS_SOUTH, !error);
    $display("fabric_reset: table write cut by a router reset answered %s", error ? "ERROR" : "OKAY");
    wait (release_cycle != previous_release);
    wait_cycles(READY_RISE_EDGES + 2);
    wait_links_up("router reset during a table write");
    ahb_check(REG_CLASS + 12'(4 * CLASS_SOUTH), {4'h0, board.class_entry(CLASS_SOUTH)});
    for (int p = 0; p < 5; p++) for (int k = 0; k < 6; k++) source.send_multicast(p, CLASS_SOUTH);
    drain("tables after a cut write");

    // Test mode with the scan clocks stopped freezes every register, so flits at the inputs are not taken. The
    // switch happens while clk is low, so the clock muxes give no edge.
    @(negedge clk);
    test_mode = 1'b1;
    checks_on = 1'b0;
    for (int p = 0; p < 5; p++) begin
      logic [519:0] flit;
      logic [9:0] dest;
      dest = source.dest_towards(probe_out[p], 3);
      flit = source.new_flit(p, 0, 1'b1, 1'b1);
      flit[12:8] = dest[4:0];
      flit[17:13] = dest[9:5];
      partners[p].probe_flit = flit;
      partners[p].probe_send_cycle = cycle + 4;
      partners[p].probe_armed = 1'b1;
    end
    wait_cycles(30);
    @(negedge clk);
    test_mode = 1'b0;
    checks_on = 1'b1;
    drain("test mode");
    check_credits_home("test mode");
  endtask

  // Both resets are held together for POWER_UP_FAB_CYCLES, as at power-up, so CTRL and NODE clear too. The
  // partners, scoreboard, traffic and pin logs then start afresh, and the next case begins with bring_up.
  localparam int POWER_UP_FAB_CYCLES = 3;

  task automatic power_up_again(input string where);
    check_case_end(where);
    $display("%s: ended in cycle %0d, flits purged by resets %0d, allowed losses %0d", where, cycle, board.purged,
             board.skipped);
    checks_on = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge fab_clk);
    fab_rst_n = 1'b0;
    repeat (POWER_UP_FAB_CYCLES) @(negedge fab_clk);

    new_bench_objects();
    for (int p = 0; p < 8; p++) begin
      credit_log[p[2:0]].delete();
      accept_log[p[2:0]].delete();
      leave_cycle[p[2:0]].delete();
    end
    for (int p = 0; p < 5; p++) begin
      accept_mark[p] = -1;
      credit_return_delay[p] = -1;
    end
    streams_on = 1'b0;
    node_x = 5'd0;
    node_y = 5'd0;
  endtask

  // class table write cut by a fabric reset
  localparam int CUT_CLASS = 1;
  localparam int CUT_UNUSED_FIRST = 41;
  localparam int CUT_UNUSED_COUNT = 19;
  localparam int CUT_WRITES = 30;
  localparam int CUT_NEXT_CLASS = 60;
  localparam longint CUT_LEAD = 40;
  localparam longint CUT_RESET_EDGES = 5;
  localparam longint CUT_SECOND_READ = 60;
  localparam longint CUT_RUN_ON = 100;

  // The local input streams classes 1 to 5 in turn while unused classes are written, so each write costs it a
  // lookup and its flits queue for theirs. The class 1 write sampled on fab_clk edge W then waits at the local
  // table when the fabric reset cuts its transfer on edge W + 5, and the access sampled on edge F + 2 finds it
  // still under way. With S the clk cycle in which that write's data phase began and R the one in which the access
  // after the reset was answered, class 1 flits accepted in S - 5 or earlier take the old entry and those from
  // R + 2 on take the entry that the reads show.
  task automatic fabric_table_case(input int reset_cycles, input bit write_next, input logic [27:0] old_entry,
                                   input logic [27:0] new_entry, inout int unused);
    string       name;
    string       outcome;
    logic [27:0] next_entry;
    logic [31:0] data;
    logic [31:0] again;
    logic [31:0] tag;
    logic [4:0]  old_outputs;
    logic [4:0]  new_outputs;
    logic [4:0]  kept_outputs;
    logic [4:0]  seen;
    bit          error;
    bit          carried;
    int          ticket;
    int          accept_base;
    int          older;
    int          later;
    int          wrong;
    longint      previous_address;
    longint      write_fab;
    longint      release_fab;
    longint      write_start;
    longint      answer_end;
    longint      accepted;
    longint      backlog;
    name = $sformatf("fabric_table, %0d-cycle fabric reset, %s", reset_cycles,
                     write_next ? $sformatf("CLASS[%0d] write", CUT_NEXT_CLASS) : "CLASS[1] read");
    old_outputs = multicast_outputs(old_entry, PORT_LOCAL, node_x, node_y);
    new_outputs = multicast_outputs(new_entry, PORT_LOCAL, node_x, node_y);
    accept_base = accept_log[PORT_LOCAL].size();
    for (int c = 1; c <= 5; c++) source.stream_multicast(PORT_LOCAL, c);
    source.stream_in_turn[PORT_LOCAL] = 1'b1;
    streams_on = 1'b1;
    wait_cycles(CUT_LEAD);

    // backlog from unused classes
    for (int k = 0; k < CUT_WRITES; k++) begin
      write_class(CUT_UNUSED_FIRST + unused % CUT_UNUSED_COUNT, source.random_valid_class());
      unused++;
      repeat ($urandom() % 7) @(posedge fab_clk);
    end

    // class 1 write, cut on edges W + 5 onwards
    board.class_write_start(CUT_CLASS, new_entry);
    previous_address = u_ahb.address_cycle;
    ticket = ahb_post(1'b1, REG_CLASS + 12'(4 * CUT_CLASS), {4'h0, new_entry}, 0);
    wait (u_ahb.address_cycle != previous_address);
    write_fab = u_ahb.address_cycle;
    write_start = u_ahb.data_start_cycle;
    while (u_ahb.fab_cycle < write_fab + CUT_RESET_EDGES) @(negedge fab_clk);
    links_must_stay_up = 1'b1;
    fab_rst_n = 1'b0;
    for (int k = 1; k < reset_cycles; k++) begin
      @(negedge fab_clk);
      if (k == 3) fab_reset_quiet_check = 1'b1;
    end
    fabric_reset_release(release_fab);
    if (release_fab != write_fab + CUT_RESET_EDGES + longint'(reset_cycles))
      report_error($sformatf("bench: %s released on fab_clk edge %0d, planned W + %0d with W %0d", name, release_fab,
                             CUT_RESET_EDGES + longint'(reset_cycles), write_fab));
    if (u_ahb.completed != ticket || !u_ahb.aborted)
      report_error($sformatf("%s: the class 1 write was answered before the fabric reset cut it", name));

    // access sampled on edge F + 2
    if (write_next) begin
      next_entry = source.random_valid_class();
      board.class_write_start(CUT_NEXT_CLASS, next_entry);
      ahb_transfer_at(1'b1, REG_CLASS + 12'(4 * CUT_NEXT_CLASS), {4'h0, next_entry},
                      release_fab + longint'(FAB_FIRST_ADDRESS_EDGES - 1), data, error);
      board.class_write_end(CUT_NEXT_CLASS, !error);
      answer_end = u_ahb.data_end_cycle;
      if (error) report_error($sformatf("%s: write on edge F + 2 answered ERROR", name));
      ahb_check(REG_CLASS + 12'(4 * CUT_NEXT_CLASS), {4'h0, next_entry});
      ahb_read(REG_CLASS + 12'(4 * CUT_CLASS), 1'b0, data, error);
    end else begin
      ahb_transfer_at(1'b0, REG_CLASS + 12'(4 * CUT_CLASS), 32'h0, release_fab + longint'(FAB_FIRST_ADDRESS_EDGES - 1),
                      data, error);
      answer_end = u_ahb.data_end_cycle;
      if (error) report_error($sformatf("%s: read on edge F + 2 answered ERROR", name));
      wait_cycles(CUT_SECOND_READ);
      ahb_read(REG_CLASS + 12'(4 * CUT_CLASS), 1'b0, again, error);
      if (again !== data)
        report_error($sformatf("%s: CLASS[1] read 0x%08h on edge F + 2 and 0x%08h %0d cycles later", name, data,
                               again, CUT_SECOND_READ));
    end

    // whole or not at all
    carried = data === {4'h0, new_entry};
    if (!carried && data !== {4'h0, old_entry})
      report_error($sformatf("%s: CLASS[1] after the cut write expected 0x%07h or 0x%07h seen 0x%08h", name,
                             old_entry, new_entry, data));
    board.class_write_end(CUT_CLASS, carried);
    ahb_check(REG_CTRL, 32'h1);
    ahb_check(REG_NODE, {19'h0, node_y, 3'h0, node_x});
    wait_cycles(CUT_RUN_ON);
    links_must_stay_up = 1'b0;
    streams_on = 1'b0;
    source.stream_stop();
    drain(name);
    board.check_drained(name);

    // class 1 flits before and after the write
    kept_outputs = carried ? new_outputs : old_outputs;
    older = 0;
    later = 0;
    wrong = 0;
    backlog = -1;
    for (int k = accept_base; k < accept_log[PORT_LOCAL].size(); k++) begin
      tag = accept_log[PORT_LOCAL][k].tag;
      accepted = accept_log[PORT_LOCAL][k].cycle;
      if (accepted <= write_start && leave_cycle[PORT_XP].exists(tag)) backlog = leave_cycle[PORT_XP][tag] - accepted;
      if (accept_log[PORT_LOCAL][k].class_index != CUT_CLASS) continue;
      seen = 5'd0;
      for (int o = 0; o < 5; o++) if (leave_cycle[o].exists(tag)) seen[o] = 1'b1;
      if (accepted <= write_start - 5) begin
        older++;
        if (seen != old_outputs) begin
          wrong++;
          if (wrong <= 3)
            report_order_miss($sformatf("%s: class 1 flit accepted in cycle %0d left on %05b, expected %05b %s %0d",
                                        name, accepted, seen, old_outputs,
                                        "as the data phase of the cut write began in cycle", write_start));
        end
      end else if (accepted >= answer_end + 2) begin
        later++;
        if (seen != kept_outputs) begin
          wrong++;
          if (wrong <= 3)
            report_order_miss($sformatf("%s: class 1 flit accepted in cycle %0d left on %05b, expected %05b %s %0d",
                                        name, accepted, seen, kept_outputs,
                                        "as the access after the reset was answered in cycle", answer_end));
        end
      end
    end
    outcome = "carried out";
    if (!carried) outcome = "not carried out";
    $display("%s: W %0d F %0d, class 1 write from cycle %0d %s, access after the reset answered in cycle %0d", name,
             write_fab, release_fab, write_start, outcome, answer_end);
    $display("%s: flits took %0d cycles from loc_inj to xp_tx when the write began, %0d older and %0d later %s", name,
             backlog, older, later, "class 1 flits checked");
    if (older == 0 || later == 0)
      report_order_miss($sformatf("%s: bench checked %0d older and %0d later class 1 flits", name, older, later));

    // old entry back for the next case
    write_class(CUT_CLASS, old_entry);
  endtask

  // At node (10,10) classes 1 to 5 leave the local input on xp alone, and each takes a lookup of its own.
  task automatic run_fabric_table();
    int          reset_cycles [3] = '{3, 2, 4};
    int          unused;
    logic [27:0] old_entry;
    logic [27:0] new_entry;
    for (int p = 0; p < 5; p++) partners[p].link_latency = 0;
    bring_up(5'd10, 5'd10);
    for (int c = 1; c <= 5; c++) begin
      write_class(c, class_encode(5'd20, 5'(19 + c), 5'd3, 5'd3, 1'b0, 1'b0, 1'b0, 1'b1));
      if (multicast_outputs(board.class_entry(c), PORT_LOCAL, node_x, node_y) != 5'b00001)
        report_error($sformatf("bench: class %0d does not route the local input to xp alone", c));
    end
    old_entry = board.class_entry(CUT_CLASS);
    new_entry = class_encode(5'd20, 5'd26, 5'd3, 5'd3, 1'b0, 1'b0, 1'b0, 1'b1);
    enable_router("fabric_table");
    unused = 0;
    foreach (reset_cycles[k]) begin
      fabric_table_case(reset_cycles[k], 1'b0, old_entry, new_entry, unused);
      fabric_table_case(reset_cycles[k], 1'b1, old_entry, new_entry, unused);
    end
  endtask

  // writes cut by a 2-cycle fabric reset
  localparam int CUT_WRITE_CLASS = 57;
  localparam int CUT_MAIN_COUNT = 64;
  localparam int CUT_OTHER_COUNT = 12;
  localparam longint CUT_READ_EDGES = 30;
  localparam real CUT_PIN_NS = 0.025;
  localparam int CUT_LATE_COUNT = 16;
  localparam int CUT_LATE_TRIES = 120;

  typedef enum int {
    CUT_TARGET_CLASS,
    CUT_TARGET_NODE,
    CUT_TARGET_CTRL
  } cut_target_t;

  logic [31:0] cut_class_value;
  logic [31:0] cut_class_next;

  // last rising edges of both clocks
  realtime clk_rise_time;
  realtime clk_period_seen;
  realtime fab_rise_time;
  realtime fab_period_seen;

  initial begin
    clk_rise_time = 0.0;
    clk_period_seen = 1.0;
    fab_rise_time = 0.0;
    fab_period_seen = 2.0;
  end

  always @(posedge clk) begin
    clk_period_seen = $realtime - clk_rise_time;
    clk_rise_time = $realtime;
  end

  always @(posedge fab_clk) begin
    fab_period_seen = $realtime - fab_rise_time;
    fab_rise_time = $realtime;
  end

  // time from a coming fab_clk edge, counted as u_ahb.fab_cycle counts them, to the first clk edge after it
  function automatic realtime clk_lag(input longint edge_number);
    realtime at;
    realtime since;
    at = fab_rise_time + fab_period_seen * real'(edge_number - u_ahb.fab_cycle + 1);
    since = at - clk_rise_time;
    return clk_period_seen * real'($rtoi(since / clk_period_seen) + 1) - since;
  endfunction

  // time of a coming fab_clk edge
  function automatic realtime fab_edge_time(input longint edge_number);
    return fab_rise_time + fab_period_seen * real'(edge_number - u_ahb.fab_cycle + 1);
  endfunction

  // time from a moment to the first clk edge after it
  function automatic realtime clk_wait(input realtime at);
    realtime since;
    since = at - clk_rise_time;
    return clk_period_seen * real'($rtoi(since / clk_period_seen) + 1) - since;
  endfunction

  // clk edges between a fall of the pin and the next fab_clk edge, gap later
  function automatic int edges_before(input realtime wait_ns, input realtime gap);
    if (wait_ns > gap) return 0;
    return $rtoi((gap - wait_ns) / clk_period_seen) + 1;
  endfunction

  // Slots of a late fall by the wait from the fall to the next clk edge. Slots 0 and 1 have one clk edge more between
  // the fall and the next fab_clk edge than slots 2 and 3, and each pair splits its range of waits in halves. A clk
  // edge within 1 ps of the fall or of that fab_clk edge leaves the fall in no slot, because the simulator then
  // decides which of the two comes first.
  function automatic int fall_slot(input realtime wait_ns, input realtime gap);
    realtime bound;
    bound = gap - clk_period_seen * real'($rtoi(gap / clk_period_seen));
    if (wait_ns < 0.001 || wait_ns > clk_period_seen - 0.001) return -1;
    if (wait_ns > bound - 0.001 && wait_ns < bound + 0.001) return -1;
    if (wait_ns < bound) return wait_ns < bound / 2.0 ? 0 : 1;
    return wait_ns < (bound + clk_period_seen) / 2.0 ? 2 : 3;
  endfunction

  // The write's address phase is sampled on fab_clk edge A - 1 - lead. fab_rst_n falls fall_ns after edge A - 1, is
  // sampled low on edges A to A + reset_cycles - 1 and rises rise_ns after the last of them, whose lag to the next
  // clk edge lies in the given quarter of the clk period. A fall later than CUT_PIN_NS is placed by its own phase
  // instead, in the slot that fall_slot gives. The master shares the reset, so from the fall HWDATA carries other
  // values or zero and never the write's data.
  task automatic fabric_cut_case(input cut_target_t target, input reset_data_t reset_data, input int quarter,
                                 input int lead, input int reset_cycles, input real fall_ns, input real rise_ns,
                                 output bit wrong);
    string       name;
    string       behaviour;
    logic [11:0] address;
    logic [31:0] old_value;
    logic [31:0] written;
    logic [31:0] data;
    logic [4:0]  x;
    logic [4:0]  y;
    bit          error;
    int          ticket;
    int          tries;
    longint      address_edge;
    longint      last_low_edge;
    longint      release_fab;
    realtime     lag;
    bit          late;
    int          phase;
    realtime     fall_wait;
    realtime     fall_gap;
    wrong = 1'b0;
    case (target)
      CUT_TARGET_CLASS: begin
        address = REG_CLASS + 12'(4 * CUT_WRITE_CLASS);
        old_value = cut_class_value;
        written = cut_class_next;
        while (written == 32'h0 || written == old_value) written = {4'h0, source.random_valid_class()};
        cut_class_next = 32'h0;
        name = $sformatf("CLASS[%0d]", CUT_WRITE_CLASS);
      end
      CUT_TARGET_NODE: begin
        address = REG_NODE;
        old_value = {19'h0, node_y, 3'h0, node_x};
        do begin
          x = 5'($urandom());
          y = 5'($urandom());
        end while ({x, y} == {node_x, node_y} || {x, y} == 10'h0);
        written = {19'h0, y, 3'h0, x};
        name = "NODE";
      end
      default: begin
        address = REG_CTRL;
        old_value = 32'h1;
        written = 32'h1;
        name = "CTRL";
      end
    endcase

    // address edge whose last low edge has its lag in the quarter, or whose late fall lies in the slot
    late = fall_ns > CUT_PIN_NS;
    fall_gap = fab_period_seen - fall_ns;
    @(negedge fab_clk);
    tries = 0;
    do begin
      if (tries > 0) @(negedge fab_clk);
      address_edge = u_ahb.fab_cycle + 1;
      last_low_edge = address_edge + longint'(lead + reset_cycles);
      lag = clk_lag(last_low_edge);
      fall_wait = clk_wait(fab_edge_time(address_edge + longint'(lead)) + fall_ns);
      phase = late ? fall_slot(fall_wait, fall_gap) : $rtoi(4.0 * lag / clk_period_seen);
      tries++;
    end while (tries < (late ? CUT_LATE_TRIES : 8) && phase != quarter);
    behaviour = "(a) changing data";
    if (reset_data == RESET_DATA_ZERO) behaviour = "(b) zero data";
    name = $sformatf("fabric_cut, case %s, %s write of 0x%08h, address on A - %0d, %0d-cycle reset, %s %.3f ns %s %0d",
                     behaviour, name, written, lead + 1, reset_cycles, "next clk edge", lag, "after edge A +",
                     reset_cycles - 1);
    if (late) begin
      name = $sformatf("%s, pin falling %.3f ns after edge A - 1, %0d clk edges from the fall to edge A", name, fall_ns,
                       edges_before(fall_wait, fall_gap));
      if (phase != quarter)
        report_error($sformatf("bench: %s found no fall in slot %0d within %0d fab_clk edges", name, quarter,
                               CUT_LATE_TRIES));
    end

    // Clearing CTRL.enable would restart the links, so that case is judged from the registers alone.
    links_must_stay_up = target != CUT_TARGET_CTRL;
    u_ahb.reset_data = reset_data;
    ticket = ahb_post(1'b1, address, written, address_edge - 1);
    wait (u_ahb.address_cycle == address_edge);
    repeat (lead) @(posedge fab_clk);
    #(fall_ns);
    fab_rst_n = 1'b0;
    repeat (reset_cycles) @(posedge fab_clk);
    #(rise_ns);
    release_fab = u_ahb.fab_cycle;
    fab_rst_n = 1'b1;
    if (release_fab != last_low_edge + 1)
      report_error($sformatf("bench: %s released before fab_clk edge %0d, planned %0d", name, release_fab,
                             last_low_edge + 1));
    wait (u_ahb.completed == ticket);
    if (!u_ahb.aborted) report_error($sformatf("%s: answered before the fabric reset cut it", name));

    // read back on edge F + 30
    ahb_transfer_at(1'b0, address, 32'h0, release_fab + CUT_READ_EDGES - 1, data, error);
    if (error) report_error($sformatf("%s: read on edge F + %0d answered ERROR", name, CUT_READ_EDGES));
    else if (data !== old_value && data !== written) begin
      wrong = 1'b1;
      report_error($sformatf("%s: expected the old value 0x%08h or the written one, read 0x%08h", name, old_value,
                             data));
    end
    u_ahb.reset_data = RESET_DATA_KEPT;
    if (error) data = old_value;

    // The router must route with the coordinates that NODE reads, so one packet goes each way.
    case (target)
      CUT_TARGET_CLASS: begin
        cut_class_value = data;
        board.class_write_start(CUT_WRITE_CLASS, data[27:0]);
        board.class_write_end(CUT_WRITE_CLASS, 1'b1);
      end
      CUT_TARGET_NODE: begin
        if (data !== old_value) begin
          node_x = data[4:0];
          node_y = data[12:8];
          source.node_x = node_x;
          source.node_y = node_y;
          board.node_write_start(node_x, node_y);
          board.node_write_end(1'b1);
        end
        for (int out = 0; out < 5; out++) begin
          logic [9:0] dest;
          dest = source.dest_towards(out, 1);
          source.send_packet(LOCAL, 0, dest[4:0], dest[9:5], 1);
        end
        drain(name);
        if (data !== old_value) set_node(old_value[4:0], old_value[12:8]);
      end
      default: begin
        if (data !== old_value) begin
          write_register(REG_CTRL, 32'h1);
          wait_links_up(name);
        end
        ahb_check(REG_LINK, 32'h1F);
      end
    endcase
    links_must_stay_up = 1'b0;
  endtask

  // With NODE at (10,10) and every link up, each block of eight cuts covers both master behaviours in every
  // quarter of the clk period. The other cuts have the address on A - 2, a 3-cycle reset or a later rise. In the late
  // cuts the pin falls shortly before edge A, so the slave takes on A what the master drives after the fall. Each
  // block of eight covers both behaviours in every slot of the fall, so one clk edge more or fewer lies between the
  // fall and edge A.
  task automatic run_fabric_cut();
    int          wrong_main [2];
    int          wrong_other;
    int          wrong_late [2];
    real         late_fall [4] = '{0.5, 1.0, 1.5, 1.85};
    bit          wrong;
    cut_target_t target;
    reset_data_t reset_data;
    cut_class_value = 32'h09E3_2564;
    cut_class_next = 32'h08C5_A9EB;
    write_class(CUT_WRITE_CLASS, cut_class_value[27:0]);
    wrong_main = '{0, 0};
    wrong_other = 0;

    // address on A - 1, 2-cycle reset
    for (int k = 0; k < CUT_MAIN_COUNT; k++) begin
      reset_data = k % 2 == 0 ? RESET_DATA_CHANGING : RESET_DATA_ZERO;
      case (k / 8)
        5, 6: target = CUT_TARGET_NODE;
        7: target = CUT_TARGET_CTRL;
        default: target = CUT_TARGET_CLASS;
      endcase
      fabric_cut_case(target, reset_data, (k / 2) % 4, 0, 2, CUT_PIN_NS, CUT_PIN_NS, wrong);
      if (wrong) wrong_main[k % 2]++;
    end

    // address on A - 2, 3-cycle reset, rise 1 ns after A + 1
    for (int k = 0; k < CUT_OTHER_COUNT; k++) begin
      reset_data = k % 2 == 0 ? RESET_DATA_CHANGING : RESET_DATA_ZERO;
      target = k % 4 < 2 ? CUT_TARGET_CLASS : CUT_TARGET_NODE;
      fabric_cut_case(target, reset_data, k % 4, k / 4 == 0 ? 1 : 0, k / 4 == 1 ? 3 : 2, CUT_PIN_NS,
                      k / 4 == 2 ? 1.0 : CUT_PIN_NS, wrong);
      if (wrong) wrong_other++;
    end
    $display("fabric_cut: writes with the address on A - 1 and a 2-cycle reset %s %0d of %0d (a), %0d of %0d (b)",
             "landed with other data in", wrong_main[0], CUT_MAIN_COUNT / 2, wrong_main[1], CUT_MAIN_COUNT / 2);
    $display("fabric_cut: other cuts landed with other data in %0d of %0d", wrong_other, CUT_OTHER_COUNT);

    // address on A - 1, 2-cycle reset, late fall
    foreach (late_fall[f]) begin
      wrong_late = '{0, 0};
      for (int k = 0; k < CUT_LATE_COUNT; k++) begin
        reset_data = k % 2 == 0 ? RESET_DATA_CHANGING : RESET_DATA_ZERO;
        target = k < CUT_LATE_COUNT / 2 ? CUT_TARGET_CLASS : CUT_TARGET_NODE;
        fabric_cut_case(target, reset_data, (k / 2) % 4, 0, 2, late_fall[f], CUT_PIN_NS, wrong);
        if (wrong) wrong_late[k % 2]++;
      end
      $display("fabric_cut: writes with the pin falling %.3f ns after edge A - 1 %s %0d of %0d (a), %0d of %0d (b)",
               late_fall[f], "landed with other data in", wrong_late[0], CUT_LATE_COUNT / 2, wrong_late[1],
               CUT_LATE_COUNT / 2);
    end
  endtask

  // pipelined accesses after CLASS accesses
  localparam int PIPELINE_GROUPS = 20;
  localparam int PIPELINE_WRITE_CHAINS = 24;
  localparam int PIPELINE_MIXES = 40;
  localparam int ACCESS_WAITS_MIN = 5;
  localparam int ACCESS_WAITS_MAX = 8;
  localparam int CLASS_WRITE_WAITS_MIN = 20;
  localparam int CLASS_WRITE_WAITS_MAX = 24;

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
  } access_t;

  typedef struct {
    int min;
    int max;
    int count;
  } wait_range_t;

  localparam wait_range_t NO_WAITS = '{min: 0, max: 0, count: 0};

  function automatic wait_range_t wait_range_add(input wait_range_t range, input int waits);
    wait_range_t added;
    added = range;
    if (range.count == 0 || waits < range.min) added.min = waits;
    if (range.count == 0 || waits > range.max) added.max = waits;
    added.count = range.count + 1;
    return added;
  endfunction

  function automatic string wait_range_text(input wait_range_t range);
    if (range.count == 0) return "none";
    return $sformatf("%0d to %0d over %0d", range.min, range.max, range.count);
  endfunction

  function automatic bit is_class_write(input access_t access);
    return access.write && access.address >= REG_CLASS;
  endfunction

  // Each address phase after the first is sampled on the edge that ends the data phase before it.
  task automatic ahb_chain(input access_t chain [$], ref logic [31:0] read_data [$], ref int waits [$],
                           ref bit error [$]);
    int ticket;
    int taken;
    read_data.delete();
    waits.delete();
    error.delete();
    taken = u_ahb.pipelined_taken;
    ticket = ahb_post(chain[0].write, chain[0].address, chain[0].data, 0);
    wait (!u_ahb.request_pending);
    repeat (2) @(posedge fab_clk);
    foreach (chain[k]) begin
      if (k + 1 < chain.size()) begin
        u_ahb.request_write = chain[k + 1].write;
        u_ahb.request_address = chain[k + 1].address;
        u_ahb.request_data = chain[k + 1].data;
        u_ahb.request_pipelined = 1'b1;
        u_ahb.request_pending = 1'b1;
      end
      wait (u_ahb.completed == ticket + k);
      read_data.push_back(u_ahb.read_data);
      waits.push_back(u_ahb.answered_waits);
      error.push_back(u_ahb.error || u_ahb.timed_out || u_ahb.aborted);
    end
    if (u_ahb.pipelined_taken != taken + chain.size() - 1)
      report_error($sformatf("bench: %0d of %0d address phases overlapped the data phase before them",
                             u_ahb.pipelined_taken - taken, chain.size() - 1));
  endtask

  // register value with no traffic since the last router reset
  function automatic logic [31:0] quiet_register(input logic [11:0] address);
    if (address >= REG_CLASS) return {4'h0, board.class_entry(int'(address[7:2]))};
    case (address)
      REG_CTRL: return 32'h1;
      REG_NODE: return {19'h0, node_y, 3'h0, node_x};
      REG_LINK: return 32'h1F;
      default: return 32'h0;
    endcase
  endfunction

  // A write of NODE or CTRL writes the value that the register holds, and a write of CLASS a new entry.
  function automatic access_t make_access(input bit write, input logic [11:0] address);
    access_t access;
    access.write = write;
    access.address = address;
    access.data = 32'h0;
    if (write) access.data = address >= REG_CLASS ? {4'h0, source.random_valid_class()} : quiet_register(address);
    return access;
  endfunction

  // Carry out a chain and check every answer and its wait states.
  task automatic pipelined_chain(input access_t chain [$], input string where, ref int waits [$]);
    logic [31:0] read_data [$];
    bit          error [$];
    logic [31:0] expected [$];
    int          low;
    int          high;
    string       text;
    text = "";
    waits.delete();
    foreach (chain[k]) begin
      if (chain[k].write) text = {text, $sformatf(" write 0x%03h", chain[k].address)};
      else text = {text, $sformatf(" read 0x%03h", chain[k].address)};
      expected.push_back(chain[k].write ? 32'h0 : quiet_register(chain[k].address));
      if (is_class_write(chain[k]))
        board.class_write_start(int'(chain[k].address[7:2]), chain[k].data[27:0]);
    end
    ahb_chain(chain, read_data, waits, error);
    foreach (chain[k]) begin
      if (is_class_write(chain[k])) board.class_write_end(int'(chain[k].address[7:2]), !error[k]);
      low = is_class_write(chain[k]) ? CLASS_WRITE_WAITS_MIN : ACCESS_WAITS_MIN;
      high = is_class_write(chain[k]) ? CLASS_WRITE_WAITS_MAX : ACCESS_WAITS_MAX;
      if (error[k])
        report_error($sformatf("%s: access %0d of%s answered ERROR", where, k + 1, text));
      else if (!chain[k].write && read_data[k] !== expected[k])
        report_error($sformatf("%s: access %0d of%s read 0x%08h, expected 0x%08h", where, k + 1, text, read_data[k],
                               expected[k]));
      if (waits[k] < low || waits[k] > high)
        report_error($sformatf("%s: access %0d of%s took %0d wait states, expected %0d to %0d", where, k + 1, text,
                               waits[k], low, high));
    end
  endtask

  // At node (10,10) with every link up and no traffic, groups of three accesses follow each other on the bus, each
  // address phase sampled on the edge that ends the data phase before it. Groups are 10 to 40 clk cycles apart, so
  // they meet the two clocks at different phases.
  task automatic run_pipelined_access();
    access_t     chain [$];
    int          waits [$];
    wait_range_t position [3];
    wait_range_t reads;
    wait_range_t writes;
    wait_range_t class_writes;
    logic [11:0] readable [$];
    logic [11:0] address;
    bit          write;
    bring_up(5'd10, 5'd10);
    for (int c = 0; c < 64; c++) write_class(c, source.random_valid_class());
    enable_router("pipelined_access");
    foreach (position[k]) position[k] = NO_WAITS;
    reads = NO_WAITS;
    writes = NO_WAITS;
    class_writes = NO_WAITS;

    // reads of CLASS[0], CLASS[1] and CLASS[2]
    for (int g = 0; g < PIPELINE_GROUPS; g++) begin
      wait_cycles(longint'(10 + $urandom() % 31));
      chain.delete();
      for (int k = 0; k < 3; k++) chain.push_back(make_access(1'b0, REG_CLASS + 12'(4 * k)));
      pipelined_chain(chain, $sformatf("pipelined_access, CLASS reads, group %0d", g), waits);
      foreach (waits[k]) position[k] = wait_range_add(position[k], waits[k]);
    end
    $display("pipelined_access: wait states of back-to-back reads, CLASS[0] %s, CLASS[1] %s, CLASS[2] %s",
             wait_range_text(position[0]), wait_range_text(position[1]), wait_range_text(position[2]));

    // writes after a CLASS read or write
    for (int g = 0; g < PIPELINE_WRITE_CHAINS; g++) begin
      int first;
      int second;
      wait_cycles(longint'(10 + $urandom() % 31));
      first = 3 + $urandom() % 61;
      do second = 3 + $urandom() % 61; while (second == first);
      chain.delete();
      case (g % 4)
        0: begin
          chain.push_back(make_access(1'b0, REG_CLASS + 12'(4 * first)));
          chain.push_back(make_access(1'b1, REG_NODE));
          chain.push_back(make_access(1'b1, REG_CTRL));
        end
        1: begin
          chain.push_back(make_access(1'b0, REG_CLASS + 12'(4 * first)));
          chain.push_back(make_access(1'b1, REG_CLASS + 12'(4 * second)));
          chain.push_back(make_access(1'b1, REG_NODE));
        end
        2: begin
          chain.push_back(make_access(1'b1, REG_CLASS + 12'(4 * first)));
          chain.push_back(make_access(1'b1, REG_CTRL));
          chain.push_back(make_access(1'b1, REG_CLASS + 12'(4 * second)));
        end
        default: begin
          chain.push_back(make_access(1'b1, REG_CLASS + 12'(4 * first)));
          chain.push_back(make_access(1'b0, REG_CLASS + 12'(4 * second)));
          chain.push_back(make_access(1'b1, REG_NODE));
        end
      endcase
      pipelined_chain(chain, $sformatf("pipelined_access, writes, chain %0d", g), waits);
      for (int k = 1; k < 3; k++) begin
        if (is_class_write(chain[k])) class_writes = wait_range_add(class_writes, waits[k]);
        else if (chain[k].write) writes = wait_range_add(writes, waits[k]);
      end
    end
    $display("pipelined_access: wait states of writes after a CLASS access, NODE and CTRL %s, CLASS %s",
             wait_range_text(writes), wait_range_text(class_writes));

    // random mixes of every register behind the crossing
    readable = '{REG_CTRL, REG_NODE, REG_LINK};
    for (int i = 0; i < 5; i++) begin
      readable.push_back(REG_RETIRED + 12'(4 * i));
      readable.push_back(REG_DROPPED + 12'(4 * i));
    end
    writes = NO_WAITS;
    class_writes = NO_WAITS;
    for (int g = 0; g < PIPELINE_MIXES; g++) begin
      int written [$];
      wait_cycles(longint'(10 + $urandom() % 31));
      chain.delete();
      for (int k = 0; k < 3; k++) begin
        write = $urandom() % 3 == 0;
        if ($urandom() % 3 != 0) begin
          int c;
          do c = $urandom() % 64; while (write && c inside {written});
          if (write) written.push_back(c);
          address = REG_CLASS + 12'(4 * c);
        end else if (write) begin
          address = $urandom() % 2 == 0 ? REG_CTRL : REG_NODE;
        end else begin
          address = readable[$urandom() % readable.size()];
        end
        chain.push_back(make_access(write, address));
      end
      pipelined_chain(chain, $sformatf("pipelined_access, mix %0d", g), waits);
      foreach (waits[k]) begin
        if (is_class_write(chain[k])) class_writes = wait_range_add(class_writes, waits[k]);
        else if (chain[k].write) writes = wait_range_add(writes, waits[k]);
        else reads = wait_range_add(reads, waits[k]);
      end
    end
    $display("pipelined_access: wait states in random mixes, reads %s, NODE and CTRL writes %s, CLASS writes %s",
             wait_range_text(reads), wait_range_text(writes), wait_range_text(class_writes));
  endtask

  // router reset after a short fabric reset
  localparam int ORDER_ROUNDS = 48;
  localparam int ORDER_FIRST_CYCLE_ROUNDS = 16;
  localparam int ORDER_LATER_ROUNDS = ORDER_ROUNDS - ORDER_FIRST_CYCLE_ROUNDS;
  localparam int ORDER_ROUTER_CYCLES = 40;
  localparam int ORDER_READ_CYCLES = 60;
  localparam real ORDER_PIN_NS = 0.025;

  // fab_rst_n falls 25 ps after a fab_clk edge, is sampled low on reset_cycles edges and rises 25 ps after the last of
  // them, at a lag to the next clk edge in the given quarter of the clk period. rst_n falls delay_cycles clk periods
  // after that rise and stays low for ORDER_ROUTER_CYCLES. The resets are never low together at the pins, so CTRL
  // and NODE must keep their values.
  task automatic reset_order_round(input int reset_cycles, input real delay_cycles, input int quarter,
                                   output bit kept, output realtime delay);
    string       name;
    logic [31:0] ctrl;
    logic [31:0] node;
    bit          error;
    int          tries;
    longint      last_low_edge;
    longint      assert_cycle;
    realtime     lag;
    realtime     rise_time;
    realtime     wait_ns;

    // fab_clk edge whose rise lies in the quarter
    @(negedge fab_clk);
    tries = 0;
    do begin
      if (tries > 0) @(negedge fab_clk);
      last_low_edge = u_ahb.fab_cycle + longint'(reset_cycles);
      lag = clk_lag(last_low_edge) - ORDER_PIN_NS;
      if (lag < 0.0) lag += clk_period_seen;
      tries++;
    end while (tries < 8 && $rtoi(4.0 * lag / clk_period_seen) != quarter);

    // fabric reset
    @(posedge fab_clk);
    #(ORDER_PIN_NS);
    fab_rst_n = 1'b0;
    repeat (reset_cycles) @(posedge fab_clk);
    #(ORDER_PIN_NS);
    fab_rst_n = 1'b1;
    rise_time = $realtime;

    // router reset, kept 5 ps or more away from every clk edge
    delay = delay_cycles * clk_period_seen;
    wait_ns = clk_wait(rise_time + delay);
    if (wait_ns < 0.005 || wait_ns > clk_period_seen - 0.005) delay += 0.01;
    #(delay);
    rst_n = 1'b0;
    assert_cycle = cycle;
    board.purge_cycle = assert_cycle + longint'(READY_FALL_EDGES + 2);
    ready_low_from = assert_cycle + longint'(READY_FALL_EDGES + 1);
    repeat (ORDER_ROUTER_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
    ready_rise_cycle = release_cycle + longint'(READY_RISE_EDGES + 1);
    first_credit_cycle = release_cycle + longint'(FIRST_CREDIT_EDGES + 1);
    rise_probe = 1'b0;

    // both registers read back
    wait_cycles(longint'(ORDER_READ_CYCLES));
    ahb_read(REG_CTRL, 1'b0, ctrl, error);
    ahb_read(REG_NODE, 1'b0, node, error);
    name = $sformatf("reset_order, %0d-cycle fabric reset rising %.3f ns before a clk edge, rst_n falling %.3f ns %s",
                     reset_cycles, lag, delay, "after it");
    kept = ctrl === 32'h1 && node === {19'h0, node_y, 3'h0, node_x};
    if (!kept) begin
      report_error($sformatf("%s: CTRL 0x%08h NODE 0x%08h, expected 0x00000001 0x%08h", name, ctrl, node,
                             {19'h0, node_y, 3'h0, node_x}));
      set_node(node_x, node_y);
      write_register(REG_CTRL, 32'h1);
    end
    wait_links_up(name);
    ahb_check(REG_LINK, 32'h1F);
  endtask

  // Of every four rounds in a row, one has its rise in each quarter of the clk period. In the first rounds rst_n
  // falls 1 to 1.75 clk periods after the rise, in the others 2 to 8, and the fabric resets last 2 or 3 cycles.
  task automatic run_reset_order();
    int      kept_first;
    int      kept_later;
    bit      kept;
    real     delay_cycles;
    realtime delay;
    string   cleared;
    bring_up(5'd10, 5'd10);
    enable_router("reset_order");
    ahb_check(REG_NODE, 32'h0000_0A0A);
    ahb_check(REG_CTRL, 32'h1);
    kept_first = 0;
    kept_later = 0;
    cleared = "";
    for (int r = 0; r < ORDER_ROUNDS; r++) begin
      if (r < ORDER_FIRST_CYCLE_ROUNDS) delay_cycles = 1.0 + real'(r / 4) / 4.0;
      else delay_cycles = 2.0 + 6.0 * real'(r - ORDER_FIRST_CYCLE_ROUNDS) / real'(ORDER_LATER_ROUNDS - 1);
      reset_order_round(2 + (r % 4 + r / 4) % 2, delay_cycles, r % 4, kept, delay);
      if (kept && r < ORDER_FIRST_CYCLE_ROUNDS) kept_first++;
      if (kept && r >= ORDER_FIRST_CYCLE_ROUNDS) kept_later++;
      if (!kept) cleared = {cleared, $sformatf(" %.3f", delay)};
    end
    $display("reset_order: CTRL and NODE kept in %0d of %0d rounds with rst_n falling 1 to 1.75 clk periods %s",
             kept_first, ORDER_FIRST_CYCLE_ROUNDS, "after fab_rst_n rose");
    $display("reset_order: CTRL and NODE kept in %0d of %0d rounds with rst_n falling 2 to 8 clk periods after it",
             kept_later, ORDER_LATER_ROUNDS);
    if (cleared != "") $display("reset_order: cleared with rst_n falling these ns after the rise:%s", cleared);
  endtask

  initial begin
    wait_cycles(1);
    case (test)
      "workload": run_workload();
      "latency": run_latency();
      "unicast": run_unicast();
      "multicast": run_multicast();
      "contention": run_contention();
      "single_vc": run_single_vc();
      "table_write": begin
        run_table_write();
        power_up_again("table_write");
        run_link_copies();
        power_up_again("link copies");
        run_pipelined_access();
      end
      "starvation": begin
        run_starvation();
        power_up_again("starvation");
        run_guard_owner();
      end
      "lookup_order": begin
        run_lookup_order();
        power_up_again("lookup_order");
        run_node_move();
      end
      "router_reset": begin
        run_router_reset();
        power_up_again("router_reset");
        run_reset_order();
      end
      "enable_drop": run_enable_drop();
      "fabric_reset": begin
        run_fabric_reset();
        power_up_again("fabric_reset");
        run_fabric_table();
        run_fabric_cut();
      end
      "fabric_table": run_fabric_table();
      "pipelined_access": run_pipelined_access();
      "reset_order": run_reset_order();
      "fabric_cut": begin
        bring_up(5'd10, 5'd10);
        enable_router("fabric_cut");
        run_fabric_cut();
      end
      default: report_error($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
