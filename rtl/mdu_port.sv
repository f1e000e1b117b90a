// Port partition: input unit, class table and output staging of one link
//
// Every pin of the inner edge is registered on entry or driven from a flop, and the link pins meet the input
// register and the last staging entry. The partition registers its reset and configuration once, so the input unit
// and the table see only local flops.
module mdu_port
  import mdu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  scan_clk,
  input  logic                                  rst_n,
  input  logic                                  test_mode,
  input  logic                                  scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]                            scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]                            scan_out,

  input  logic                                  rx_valid,
  input  logic [FLIT_WIDTH-1:0]                 rx_flit,
  output logic                                  rx_ready,
  output logic                                  rx_credit_valid,
  output logic [1:0]                            rx_credit_vc,

  output logic                                  tx_valid,
  output logic [FLIT_WIDTH-1:0]                 tx_flit,
  input  logic                                  tx_ready,
  input  logic                                  tx_credit_valid,
  input  logic [1:0]                            tx_credit_vc,

  input  logic [1:0]                            cfg_port,
  input  logic [COORD_WIDTH-1:0]                cfg_node_x,
  input  logic [COORD_WIDTH-1:0]                cfg_node_y,
  input  logic                                  cfg_enable,
  input  logic                                  cfg_table_we,
  input  logic [CLASS_WIDTH-1:0]                cfg_table_addr,
  input  logic [ENTRY_WIDTH-1:0]                cfg_table_wdata,

  output logic [REQUEST_COUNT-1:0]              xb_req_valid,
  output logic [REQUEST_COUNT*OUTPUT_COUNT-1:0] xb_req_outs,
  output logic [REQUEST_COUNT*2-1:0]            xb_req_ovc,
  output logic [REQUEST_COUNT-1:0]              xb_req_head,
  output logic [REQUEST_COUNT-1:0]              xb_req_tail,
  input  logic                                  xb_grant_valid,
  input  logic [1:0]                            xb_grant_vc,
  input  logic                                  xb_grant_drop,
  output logic                                  xb_out_valid,
  output logic [FLIT_WIDTH-1:0]                 xb_out_flit,
  input  logic                                  xb_in_valid,
  input  logic [FLIT_WIDTH-1:0]                 xb_in_flit,
  output logic                                  xb_credit_valid,
  output logic [1:0]                            xb_credit_vc,
  output logic                                  xb_link_up,
  output logic                                  xb_retired,
  output logic                                  xb_dropped
);

  // test clock
  logic port_clk;

  mdu_clock_mux u_clock_mux (
    .clk       (clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (port_clk)
  );

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // reset and configuration copies
  logic                   reset_n;
  logic [1:0]             port_q;
  logic [COORD_WIDTH-1:0] node_x_q;
  logic [COORD_WIDTH-1:0] node_y_q;
  logic                   enable_q;
  logic                   table_we_q;
  logic [CLASS_WIDTH-1:0] table_addr_q;
  logic [ENTRY_WIDTH-1:0] table_wdata_q;

  always_ff @(posedge port_clk) begin
    reset_n <= rst_n;
    port_q <= cfg_port;
    node_x_q <= cfg_node_x;
    node_y_q <= cfg_node_y;
    table_addr_q <= cfg_table_addr;
    table_wdata_q <= cfg_table_wdata;
  end

  always_ff @(posedge port_clk) begin
    if (!reset_n) begin
      enable_q <= 1'b0;
      table_we_q <= 1'b0;
    end else begin
      enable_q <= cfg_enable;
      table_we_q <= cfg_table_we;
    end
  end

  // link state
  logic peer_ready_q;
  logic link_up_q;

  always_ff @(posedge port_clk) begin
    if (!reset_n) begin
      peer_ready_q <= 1'b0;
      link_up_q <= 1'b0;
    end else begin
      peer_ready_q <= tx_ready;
      link_up_q <= rx_ready && peer_ready_q;
    end
  end

  assign xb_link_up = link_up_q;

  // Credits are passed on as received, and the top discards them while the link is down.
  always_ff @(posedge port_clk) begin
    if (!reset_n) begin
      xb_credit_valid <= 1'b0;
      xb_credit_vc <= 2'd0;
    end else begin
      xb_credit_valid <= tx_credit_valid;
      xb_credit_vc <= tx_credit_vc;
    end
  end

  // class table
  logic                   lookup_valid;
  logic [CLASS_WIDTH-1:0] lookup_class;
  logic                   lookup_accept;
  logic                   write_hold;
  logic                   stale_valid;
  logic [CLASS_WIDTH-1:0] stale_class;
  logic [ENTRY_WIDTH-1:0] lookup_data;

  mdu_class_table u_class_table (
    .clk           (port_clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .write_enable  (table_we_q),
    .write_addr    (table_addr_q),
    .write_data    (table_wdata_q),
    .write_hold    (write_hold),
    .read_enable   (1'b0),
    .read_addr     ('0),
    .lookup_valid  (lookup_valid),
    .lookup_addr   (lookup_class),
    .lookup_accept (lookup_accept),
    .stale_valid   (stale_valid),
    .stale_class   (stale_class),
    .read_data     (lookup_data)
  );

  // input unit
  mdu_input u_input (
    .clk             (port_clk),
    .rst_n           (reset_n),
    .rst_early_n     (rst_n),
    .scan_en         (scan_en),
    .in_port         ({1'b0, port_q}),
    .node_x          (node_x_q),
    .node_y          (node_y_q),
    .enable          (enable_q),
    .link_up         (link_up_q),
    .peer_ready      (tx_ready),
    .rx_valid        (rx_valid),
    .rx_flit         (rx_flit),
    .rx_ready        (rx_ready),
    .rx_credit_valid (rx_credit_valid),
    .rx_credit_vc    (rx_credit_vc),
    .lookup_valid    (lookup_valid),
    .lookup_class    (lookup_class),
    .lookup_accept   (lookup_accept),
    .lookup_data     (lookup_data),
    .table_write     (table_we_q),
    .write_hold      (write_hold),
    .stale_valid     (stale_valid),
    .stale_class     (stale_class),
    .req_valid       (xb_req_valid),
    .req_outs        (xb_req_outs),
    .req_ovc         (xb_req_ovc),
    .req_head        (xb_req_head),
    .req_tail        (xb_req_tail),
    .grant_valid     (xb_grant_valid),
    .grant_vc        (xb_grant_vc),
    .grant_drop      (xb_grant_drop),
    .out_valid       (xb_out_valid),
    .out_flit        (xb_out_flit),
    .retired         (xb_retired),
    .dropped         (xb_dropped)
  );

  // output staging
  mdu_stage u_stage (
    .clk       (port_clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .in_valid  (xb_in_valid),
    .in_flit   (xb_in_flit),
    .out_valid (tx_valid),
    .out_flit  (tx_flit)
  );

endmodule
