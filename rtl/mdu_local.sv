// Injection side of the local port, built like a link partition's receive side
//
// The node's flits enter an input unit with its own VC 0 and VC 2 regions and are routed as coming from the
// local direction, with multicast routes from the top's own class table. The table's read port serves AHB reads of
// the class entries. Configuration and table accesses are registered once on entry, as in the partitions, so a
// write reaches all five tables on the same edge.
module mdu_local
  import mdu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  rst_early_n,
  input  logic                                  scan_en,

  input  logic                                  inj_valid,
  input  logic [FLIT_WIDTH-1:0]                 inj_flit,
  output logic                                  inj_ready,
  output logic                                  inj_credit_valid,
  output logic [1:0]                            inj_credit_vc,
  input  logic                                  dep_ready,
  output logic                                  link_up,

  input  logic [COORD_WIDTH-1:0]                cfg_node_x,
  input  logic [COORD_WIDTH-1:0]                cfg_node_y,
  input  logic                                  cfg_enable,
  input  logic                                  cfg_table_we,
  input  logic [CLASS_WIDTH-1:0]                cfg_table_addr,
  input  logic [ENTRY_WIDTH-1:0]                cfg_table_wdata,
  input  logic                                  cfg_table_re,
  output logic [ENTRY_WIDTH-1:0]                cfg_table_rdata,

  output logic [REQUEST_COUNT-1:0]              req_valid,
  output logic [REQUEST_COUNT*OUTPUT_COUNT-1:0] req_outs,
  output logic [REQUEST_COUNT*2-1:0]            req_ovc,
  output logic [REQUEST_COUNT-1:0]              req_head,
  output logic [REQUEST_COUNT-1:0]              req_tail,
  input  logic                                  grant_valid,
  input  logic [1:0]                            grant_vc,
  input  logic                                  grant_drop,
  output logic                                  out_valid,
  output logic [FLIT_WIDTH-1:0]                 out_flit,
  output logic                                  retired,
  output logic                                  dropped
);

  // configuration copies
  logic [COORD_WIDTH-1:0] node_x_q;
  logic [COORD_WIDTH-1:0] node_y_q;
  logic                   enable_q;
  logic                   table_we_q;
  logic                   table_re_q;
  logic [CLASS_WIDTH-1:0] table_addr_q;
  logic [ENTRY_WIDTH-1:0] table_wdata_q;

  always_ff @(posedge clk) begin
    node_x_q <= cfg_node_x;
    node_y_q <= cfg_node_y;
    table_addr_q <= cfg_table_addr;
    table_wdata_q <= cfg_table_wdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      table_we_q <= 1'b0;
      table_re_q <= 1'b0;
    end else begin
      enable_q <= cfg_enable;
      table_we_q <= cfg_table_we;
      table_re_q <= cfg_table_re;
    end
  end

  // link state
  logic peer_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peer_ready_q <= 1'b0;
      link_up <= 1'b0;
    end else begin
      peer_ready_q <= dep_ready;
      link_up <= inj_ready && peer_ready_q;
    end
  end

  // class table
  logic                   lookup_valid;
  logic [CLASS_WIDTH-1:0] lookup_class;
  logic                   lookup_accept;
  logic                   write_hold;
  logic                   stale_valid;
  logic [CLASS_WIDTH-1:0] stale_class;
  logic [ENTRY_WIDTH-1:0] table_data;

  mdu_class_table u_class_table (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_enable  (table_we_q),
    .write_addr    (table_addr_q),
    .write_data    (table_wdata_q),
    .write_hold    (write_hold),
    .read_enable   (table_re_q),
    .read_addr     (table_addr_q),
    .lookup_valid  (lookup_valid),
    .lookup_addr   (lookup_class),
    .lookup_accept (lookup_accept),
    .stale_valid   (stale_valid),
    .stale_class   (stale_class),
    .read_data     (table_data)
  );

  assign cfg_table_rdata = table_data;

  // input unit
  mdu_input #(
    .VC0_BASE  (INJECT_VC0_BASE),
    .VC0_DEPTH (INJECT_VC0_DEPTH),
    .VC1_BASE  (INJECT_VC1_BASE),
    .VC1_DEPTH (INJECT_VC1_DEPTH),
    .VC2_BASE  (INJECT_VC2_BASE),
    .VC2_DEPTH (INJECT_VC2_DEPTH)
  ) u_input (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_early_n     (rst_early_n),
    .scan_en         (scan_en),
    .in_port         (3'(PORT_LOCAL)),
    .node_x          (node_x_q),
    .node_y          (node_y_q),
    .enable          (enable_q),
    .link_up         (link_up),
    .peer_ready      (dep_ready),
    .rx_valid        (inj_valid),
    .rx_flit         (inj_flit),
    .rx_ready        (inj_ready),
    .rx_credit_valid (inj_credit_valid),
    .rx_credit_vc    (inj_credit_vc),
    .lookup_valid    (lookup_valid),
    .lookup_class    (lookup_class),
    .lookup_accept   (lookup_accept),
    .lookup_data     (table_data),
    .table_write     (table_we_q),
    .write_hold      (write_hold),
    .stale_valid     (stale_valid),
    .stale_class     (stale_class),
    .req_valid       (req_valid),
    .req_outs        (req_outs),
    .req_ovc         (req_ovc),
    .req_head        (req_head),
    .req_tail        (req_tail),
    .grant_valid     (grant_valid),
    .grant_vc        (grant_vc),
    .grant_drop      (grant_drop),
    .out_valid       (out_valid),
    .out_flit        (out_flit),
    .retired         (retired),
    .dropped         (dropped)
  );

endmodule
