// Tonalite-MDU: rectangle multicast and deposit unit of a 2D-torus router
//
// The four link partitions sit around the top's own logic: the allocator and crossbar, the local port with its
// injection and deposit buffers, and the configuration port. Requests from every input reach the allocator from
// flops, its grant registers drive the inputs and, a cycle later, the crossbar selects, so every path between
// levels starts and ends at a flop.
module tonalite_mdu
  import mdu_pkg::*;
(
  input  logic                  clk,
  input  logic                  fab_clk,
  input  logic                  rst_n,
  input  logic                  fab_rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic                  scan_clk_top,
  input  logic                  scan_clk_xp,
  input  logic                  scan_clk_xm,
  input  logic                  scan_clk_yp,
  input  logic                  scan_clk_ym,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [39:0]           scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [39:0]           scan_out,

  input  logic                  xp_rx_valid,
  input  logic [FLIT_WIDTH-1:0] xp_rx_flit,
  output logic                  xp_rx_ready,
  output logic                  xp_rx_credit_valid,
  output logic [1:0]            xp_rx_credit_vc,
  output logic                  xp_tx_valid,
  output logic [FLIT_WIDTH-1:0] xp_tx_flit,
  input  logic                  xp_tx_ready,
  input  logic                  xp_tx_credit_valid,
  input  logic [1:0]            xp_tx_credit_vc,

  input  logic                  xm_rx_valid,
  input  logic [FLIT_WIDTH-1:0] xm_rx_flit,
  output logic                  xm_rx_ready,
  output logic                  xm_rx_credit_valid,
  output logic [1:0]            xm_rx_credit_vc,
  output logic                  xm_tx_valid,
  output logic [FLIT_WIDTH-1:0] xm_tx_flit,
  input  logic                  xm_tx_ready,
  input  logic                  xm_tx_credit_valid,
  input  logic [1:0]            xm_tx_credit_vc,

  input  logic                  yp_rx_valid,
  input  logic [FLIT_WIDTH-1:0] yp_rx_flit,
  output logic                  yp_rx_ready,
  output logic                  yp_rx_credit_valid,
  output logic [1:0]            yp_rx_credit_vc,
  output logic                  yp_tx_valid,
  output logic [FLIT_WIDTH-1:0] yp_tx_flit,
  input  logic                  yp_tx_ready,
  input  logic                  yp_tx_credit_valid,
  input  logic [1:0]            yp_tx_credit_vc,

  input  logic                  ym_rx_valid,
  input  logic [FLIT_WIDTH-1:0] ym_rx_flit,
  output logic                  ym_rx_ready,
  output logic                  ym_rx_credit_valid,
  output logic [1:0]            ym_rx_credit_vc,
  output logic                  ym_tx_valid,
  output logic [FLIT_WIDTH-1:0] ym_tx_flit,
  input  logic                  ym_tx_ready,
  input  logic                  ym_tx_credit_valid,
  input  logic [1:0]            ym_tx_credit_vc,

  input  logic                  loc_inj_valid,
  input  logic [FLIT_WIDTH-1:0] loc_inj_flit,
  output logic                  loc_inj_ready,
  output logic                  loc_inj_credit_valid,
  output logic [1:0]            loc_inj_credit_vc,
  output logic                  loc_dep_valid,
  output logic [FLIT_WIDTH-1:0] loc_dep_flit,
  input  logic                  loc_dep_ready,
  input  logic                  loc_dep_credit_valid,
  input  logic [1:0]            loc_dep_credit_vc,

  input  logic                  ahb_hsel,
  input  logic [11:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic                  ahb_hreadyout,
  output logic                  ahb_hresp,
  output logic [31:0]           ahb_hrdata
);

  // test clocks
  logic router_clk;
  logic config_clk;

  mdu_clock_mux u_clock_mux (
    .clk       (clk),
    .scan_clk  (scan_clk_top),
    .test_mode (test_mode),
    .clk_out   (router_clk)
  );

  mdu_clock_mux u_fab_clock_mux (
    .clk       (fab_clk),
    .scan_clk  (scan_clk_top),
    .test_mode (test_mode),
    .clk_out   (config_clk)
  );

  // Scan chains of the top are stitched after synthesis.
  assign scan_out[7:0] = '0;

  // resets
  logic router_sync_n;
  logic router_dist_n;
  logic router_n;
  logic fab_n;
  logic fab_pin_n;
  logic fab_clk_n;

  mdu_reset u_reset (
    .clk           (router_clk),
    .fab_clk       (config_clk),
    .rst_n         (rst_n),
    .fab_rst_n     (fab_rst_n),
    .router_sync_n (router_sync_n),
    .router_dist_n (router_dist_n),
    .router_n      (router_n),
    .fab_n         (fab_n),
    .fab_pin_n     (fab_pin_n),
    .fab_clk_n     (fab_clk_n)
  );

  // configuration port
  logic                   cross_req;
  logic [9:0]             cross_addr;
  logic                   cross_write;
  logic [31:0]            cross_wdata;
  logic                   cross_ack;
  logic                   cross_error;
  logic [31:0]            cross_rdata;

  logic                   cfg_enable;
  logic [COORD_WIDTH-1:0] cfg_node_x;
  logic [COORD_WIDTH-1:0] cfg_node_y;
  logic                   cfg_table_we;
  logic                   cfg_table_re;
  logic [CLASS_WIDTH-1:0] cfg_table_addr;
  logic [ENTRY_WIDTH-1:0] cfg_table_wdata;
  logic [ENTRY_WIDTH-1:0] cfg_table_rdata;

  logic [4:0]             link_up;
  logic [4:0]             retired;
  logic [4:0]             dropped;
  logic                   local_link_up;

  mdu_ahb u_ahb (
    .clk         (config_clk),
    .rst_n       (fab_n),
    .hsel        (ahb_hsel),
    .haddr       (ahb_haddr),
    .htrans      (ahb_htrans),
    .hwrite      (ahb_hwrite),
    .hsize       (ahb_hsize),
    .hwdata      (ahb_hwdata),
    .hready      (ahb_hready),
    .hreadyout   (ahb_hreadyout),
    .hresp       (ahb_hresp),
    .hrdata      (ahb_hrdata),
    .cross_req   (cross_req),
    .cross_addr  (cross_addr),
    .cross_write (cross_write),
    .cross_wdata (cross_wdata),
    .cross_ack   (cross_ack),
    .cross_error (cross_error),
    .cross_rdata (cross_rdata)
  );

  mdu_cfg u_cfg (
    .clk             (router_clk),
    .router_sync_n   (router_sync_n),
    .router_dist_n   (router_dist_n),
    .router_n        (router_n),
    .fab_n           (fab_clk_n),
    .fab_pin_n       (fab_pin_n),
    .cross_req       (cross_req),
    .cross_addr      (cross_addr),
    .cross_write     (cross_write),
    .cross_wdata     (cross_wdata),
    .cross_ack       (cross_ack),
    .cross_error     (cross_error),
    .cross_rdata     (cross_rdata),
    .link_up         ({local_link_up, link_up[3:0]}),
    .retired         (retired),
    .dropped         (dropped),
    .cfg_enable      (cfg_enable),
    .cfg_node_x      (cfg_node_x),
    .cfg_node_y      (cfg_node_y),
    .cfg_table_we    (cfg_table_we),
    .cfg_table_re    (cfg_table_re),
    .cfg_table_addr  (cfg_table_addr),
    .cfg_table_wdata (cfg_table_wdata),
    .cfg_table_rdata (cfg_table_rdata)
  );

  // requests, grants and credits of the five inputs and outputs
  logic [4:0][REQUEST_COUNT-1:0]              req_valid;
  logic [4:0][REQUEST_COUNT*OUTPUT_COUNT-1:0] req_outs;
  logic [4:0][REQUEST_COUNT*2-1:0]            req_ovc;
  logic [4:0][REQUEST_COUNT-1:0]              req_head;
  logic [4:0][REQUEST_COUNT-1:0]              req_tail;
  logic [4:0]                                 grant_valid;
  logic [4:0][1:0]                            grant_vc;
  logic [4:0]                                 grant_drop;
  logic [4:0][4:0]                            grant_outs;
  logic [4:0]                                 credit_valid;
  logic [4:0][1:0]                            credit_vc;

  // crossbar sources and targets
  logic [4:0]                                 source_valid;
  logic [4:0][FLIT_WIDTH-1:0]                 source_flit;
  logic [4:0]                                 target_valid;
  logic [4:0][FLIT_WIDTH-1:0]                 target_flit;

  mdu_alloc #(
    .DEPOSIT_VC0_CREDITS (DEPOSIT_VC0_DEPTH),
    .DEPOSIT_VC1_CREDITS (DEPOSIT_VC1_DEPTH),
    .DEPOSIT_VC2_CREDITS (DEPOSIT_VC2_DEPTH)
  ) u_alloc (
    .clk          (router_clk),
    .rst_n        (router_n),
    .req_valid    (req_valid),
    .req_outs     (req_outs),
    .req_ovc      (req_ovc),
    .req_head     (req_head),
    .req_tail     (req_tail),
    .link_up      (link_up),
    .credit_valid (credit_valid),
    .credit_vc    (credit_vc),
    .grant_valid  (grant_valid),
    .grant_vc     (grant_vc),
    .grant_drop   (grant_drop),
    .grant_outs   (grant_outs)
  );

  mdu_xbar u_xbar (
    .clk         (router_clk),
    .rst_n       (router_n),
    .grant_valid (grant_valid),
    .grant_drop  (grant_drop),
    .grant_outs  (grant_outs),
    .in_valid    (source_valid),
    .in_flit     (source_flit),
    .out_valid   (target_valid),
    .out_flit    (target_flit)
  );

  // local port
  mdu_local u_local (
    .clk              (router_clk),
    .rst_n            (router_n),
    .rst_early_n      (router_dist_n),
    .scan_en          (scan_en),
    .inj_valid        (loc_inj_valid),
    .inj_flit         (loc_inj_flit),
    .inj_ready        (loc_inj_ready),
    .inj_credit_valid (loc_inj_credit_valid),
    .inj_credit_vc    (loc_inj_credit_vc),
    .dep_ready        (loc_dep_ready),
    .link_up          (local_link_up),
    .cfg_node_x       (cfg_node_x),
    .cfg_node_y       (cfg_node_y),
    .cfg_enable       (cfg_enable),
    .cfg_table_we     (cfg_table_we),
    .cfg_table_addr   (cfg_table_addr),
    .cfg_table_wdata  (cfg_table_wdata),
    .cfg_table_re     (cfg_table_re),
    .cfg_table_rdata  (cfg_table_rdata),
    .req_valid        (req_valid[PORT_LOCAL]),
    .req_outs         (req_outs[PORT_LOCAL]),
    .req_ovc          (req_ovc[PORT_LOCAL]),
    .req_head         (req_head[PORT_LOCAL]),
    .req_tail         (req_tail[PORT_LOCAL]),
    .grant_valid      (grant_valid[PORT_LOCAL]),
    .grant_vc         (grant_vc[PORT_LOCAL]),
    .grant_drop       (grant_drop[PORT_LOCAL]),
    .out_valid        (source_valid[PORT_LOCAL]),
    .out_flit         (source_flit[PORT_LOCAL]),
    .retired          (retired[PORT_LOCAL]),
    .dropped          (dropped[PORT_LOCAL])
  );

  mdu_deposit u_deposit (
    .clk              (router_clk),
    .rst_n            (router_n),
    .scan_en          (scan_en),
    .link_up          (local_link_up),
    .deposit_up       (link_up[OUT_DEPOSIT]),
    .in_valid         (target_valid[OUT_DEPOSIT]),
    .in_flit          (target_flit[OUT_DEPOSIT]),
    .credit_valid     (credit_valid[OUT_DEPOSIT]),
    .credit_vc        (credit_vc[OUT_DEPOSIT]),
    .dep_valid        (loc_dep_valid),
    .dep_flit         (loc_dep_flit),
    .dep_credit_valid (loc_dep_credit_valid),
    .dep_credit_vc    (loc_dep_credit_vc)
  );

  // link partitions
  mdu_port_ew u_port_xp (
    .clk             (clk),
    .scan_clk        (scan_clk_xp),
    .rst_n           (router_dist_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:8]),
    .scan_out        (scan_out[15:8]),
    .rx_valid        (xp_rx_valid),
    .rx_flit         (xp_rx_flit),
    .rx_ready        (xp_rx_ready),
    .rx_credit_valid (xp_rx_credit_valid),
    .rx_credit_vc    (xp_rx_credit_vc),
    .tx_valid        (xp_tx_valid),
    .tx_flit         (xp_tx_flit),
    .tx_ready        (xp_tx_ready),
    .tx_credit_valid (xp_tx_credit_valid),
    .tx_credit_vc    (xp_tx_credit_vc),
    .cfg_port        (2'd0),
    .cfg_node_x      (cfg_node_x),
    .cfg_node_y      (cfg_node_y),
    .cfg_enable      (cfg_enable),
    .cfg_table_we    (cfg_table_we),
    .cfg_table_addr  (cfg_table_addr),
    .cfg_table_wdata (cfg_table_wdata),
    .xb_req_valid    (req_valid[0]),
    .xb_req_outs     (req_outs[0]),
    .xb_req_ovc      (req_ovc[0]),
    .xb_req_head     (req_head[0]),
    .xb_req_tail     (req_tail[0]),
    .xb_grant_valid  (grant_valid[0]),
    .xb_grant_vc     (grant_vc[0]),
    .xb_grant_drop   (grant_drop[0]),
    .xb_out_valid    (source_valid[0]),
    .xb_out_flit     (source_flit[0]),
    .xb_in_valid     (target_valid[0]),
    .xb_in_flit      (target_flit[0]),
    .xb_credit_valid (credit_valid[0]),
    .xb_credit_vc    (credit_vc[0]),
    .xb_link_up      (link_up[0]),
    .xb_retired      (retired[0]),
    .xb_dropped      (dropped[0])
  );

  mdu_port_ew u_port_xm (
    .clk             (clk),
    .scan_clk        (scan_clk_xm),
    .rst_n           (router_dist_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:16]),
    .scan_out        (scan_out[23:16]),
    .rx_valid        (xm_rx_valid),
    .rx_flit         (xm_rx_flit),
    .rx_ready        (xm_rx_ready),
    .rx_credit_valid (xm_rx_credit_valid),
    .rx_credit_vc    (xm_rx_credit_vc),
    .tx_valid        (xm_tx_valid),
    .tx_flit         (xm_tx_flit),
    .tx_ready        (xm_tx_ready),
    .tx_credit_valid (xm_tx_credit_valid),
    .tx_credit_vc    (xm_tx_credit_vc),
    .cfg_port        (2'd1),
    .cfg_node_x      (cfg_node_x),
    .cfg_node_y      (cfg_node_y),
    .cfg_enable      (cfg_enable),
    .cfg_table_we    (cfg_table_we),
    .cfg_table_addr  (cfg_table_addr),
    .cfg_table_wdata (cfg_table_wdata),
    .xb_req_valid    (req_valid[1]),
    .xb_req_outs     (req_outs[1]),
    .xb_req_ovc      (req_ovc[1]),
    .xb_req_head     (req_head[1]),
    .xb_req_tail     (req_tail[1]),
    .xb_grant_valid  (grant_valid[1]),
    .xb_grant_vc     (grant_vc[1]),
    .xb_grant_drop   (grant_drop[1]),
    .xb_out_valid    (source_valid[1]),
    .xb_out_flit     (source_flit[1]),
    .xb_in_valid     (target_valid[1]),
    .xb_in_flit      (target_flit[1]),
    .xb_credit_valid (credit_valid[1]),
    .xb_credit_vc    (credit_vc[1]),
    .xb_link_up      (link_up[1]),
    .xb_retired      (retired[1]),
    .xb_dropped      (dropped[1])
  );

  mdu_port_ns u_port_yp (
    .clk             (clk),
    .scan_clk        (scan_clk_yp),
    .rst_n           (router_dist_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:24]),
    .scan_out        (scan_out[31:24]),
    .rx_valid        (yp_rx_valid),
    .rx_flit         (yp_rx_flit),
    .rx_ready        (yp_rx_ready),
    .rx_credit_valid (yp_rx_credit_valid),
    .rx_credit_vc    (yp_rx_credit_vc),
    .tx_valid        (yp_tx_valid),
    .tx_flit         (yp_tx_flit),
    .tx_ready        (yp_tx_ready),
    .tx_credit_valid (yp_tx_credit_valid),
    .tx_credit_vc    (yp_tx_credit_vc),
    .cfg_port        (2'd2),
    .cfg_node_x      (cfg_node_x),
    .cfg_node_y      (cfg_node_y),
    .cfg_enable      (cfg_enable),
    .cfg_table_we    (cfg_table_we),
    .cfg_table_addr  (cfg_table_addr),
    .cfg_table_wdata (cfg_table_wdata),
    .xb_req_valid    (req_valid[2]),
    .xb_req_outs     (req_outs[2]),
    .xb_req_ovc      (req_ovc[2]),
    .xb_req_head     (req_head[2]),
    .xb_req_tail     (req_tail[2]),
    .xb_grant_valid  (grant_valid[2]),
    .xb_grant_vc     (grant_vc[2]),
    .xb_grant_drop   (grant_drop[2]),
    .xb_out_valid    (source_valid[2]),
    .xb_out_flit     (source_flit[2]),
    .xb_in_valid     (target_valid[2]),
    .xb_in_flit      (target_flit[2]),
    .xb_credit_valid (credit_valid[2]),
    .xb_credit_vc    (credit_vc[2]),
    .xb_link_up      (link_up[2]),
    .xb_retired      (retired[2]),
    .xb_dropped      (dropped[2])
  );

  mdu_port_ns u_port_ym (
    .clk             (clk),
    .scan_clk        (scan_clk_ym),
    .rst_n           (router_dist_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[39:32]),
    .scan_out        (scan_out[39:32]),
    .rx_valid        (ym_rx_valid),
    .rx_flit         (ym_rx_flit),
    .rx_ready        (ym_rx_ready),
    .rx_credit_valid (ym_rx_credit_valid),
    .rx_credit_vc    (ym_rx_credit_vc),
    .tx_valid        (ym_tx_valid),
    .tx_flit         (ym_tx_flit),
    .tx_ready        (ym_tx_ready),
    .tx_credit_valid (ym_tx_credit_valid),
    .tx_credit_vc    (ym_tx_credit_vc),
    .cfg_port        (2'd3),
    .cfg_node_x      (cfg_node_x),
    .cfg_node_y      (cfg_node_y),
    .cfg_enable      (cfg_enable),
    .cfg_table_we    (cfg_table_we),
    .cfg_table_addr  (cfg_table_addr),
    .cfg_table_wdata (cfg_table_wdata),
    .xb_req_valid    (req_valid[3]),
    .xb_req_outs     (req_outs[3]),
    .xb_req_ovc      (req_ovc[3]),
    .xb_req_head     (req_head[3]),
    .xb_req_tail     (req_tail[3]),
    .xb_grant_valid  (grant_valid[3]),
    .xb_grant_vc     (grant_vc[3]),
    .xb_grant_drop   (grant_drop[3]),
    .xb_out_valid    (source_valid[3]),
    .xb_out_flit     (source_flit[3]),
    .xb_in_valid     (target_valid[3]),
    .xb_in_flit      (target_flit[3]),
    .xb_credit_valid (credit_valid[3]),
    .xb_credit_vc    (credit_vc[3]),
    .xb_link_up      (link_up[3]),
    .xb_retired      (retired[3]),
    .xb_dropped      (dropped[3])
  );

endmodule
