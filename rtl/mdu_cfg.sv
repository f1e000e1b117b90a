// Router-side configuration registers and the router end of the AHB crossing
//
// A synchronized request executes one register access and raises the acknowledge with its result until the request
// falls, and this handshake is reset only by the fabric reset, which lasts here until the fabric side's own reset has
// ended and its request has fallen (see mdu_reset). An access has effect only when all three router reset
// stages show no reset, so a table write launched here lands in every table before any level enters reset. CTRL and
// NODE are cleared only while the router reset and the pin's own fabric reset (fab_pin_n) are both asserted.
//
// A class table access, once executed, is carried out whole: its table strobes and the wait that spaces table accesses
// are cleared only while both of those resets are asserted, so a fabric reset neither cuts them nor lets the next
// access reach a table while a write still waits there. The wait answers the access only if its request stayed raised
// throughout; a request that a fabric reset withdrew is not answered, and the next request is carried out when the
// wait ends.
module mdu_cfg
  import mdu_pkg::*;
(
  input  logic                   clk,
  input  logic                   router_sync_n,
  input  logic                   router_dist_n,
  input  logic                   router_n,
  input  logic                   fab_n,
  input  logic                   fab_pin_n,

  input  logic                   cross_req,
  input  logic [9:0]             cross_addr,
  input  logic                   cross_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]            cross_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic                   cross_ack,
  output logic                   cross_error,
  output logic [31:0]            cross_rdata,

  input  logic [4:0]             link_up,
  input  logic [4:0]             retired,
  input  logic [4:0]             dropped,

  output logic                   cfg_enable,
  output logic [COORD_WIDTH-1:0] cfg_node_x,
  output logic [COORD_WIDTH-1:0] cfg_node_y,
  output logic                   cfg_table_we,
  output logic                   cfg_table_re,
  output logic [CLASS_WIDTH-1:0] cfg_table_addr,
  output logic [ENTRY_WIDTH-1:0] cfg_table_wdata,
  input  logic [ENTRY_WIDTH-1:0] cfg_table_rdata
);

  // Read data of the top's table arrives three cycles after the access executes. A write reaches the tables two
  // cycles after it executes and may then wait at each one until the flits ahead of it have been looked up, at most
  // one cycle for each entry of the largest multicast region. The write is answered once every table holds it.
  localparam int MULTICAST_REGION = INJECT_VC2_DEPTH > PORT_VC2_DEPTH ? INJECT_VC2_DEPTH : PORT_VC2_DEPTH;
  localparam logic [5:0] TABLE_READ_WAIT = 6'd2;
  localparam logic [5:0] TABLE_WRITE_WAIT = 6'(MULTICAST_REGION + 1);

  // request synchronizer
  logic req_seen;
  logic req_held;

  mdu_sync u_req_sync (
    .clk      (clk),
    .rst_n    (fab_n),
    .data_in  (cross_req),
    .data_out (req_seen)
  );

  // A write is carried out only once its request has been seen for two cycles. The fabric reset's synchronizer on clk
  // then always reaches this end first when the pin fell before the slave took the write data, so such a write is
  // dropped. A CLASS read takes no data from the fabric side and goes on the first look, which makes up for the
  // cycles it spends at the top's table. Other reads keep the second look, so they take the wait states of a write.
  always_ff @(posedge clk) begin
    if (!fab_n) begin
      req_held <= 1'b0;
    end else begin
      req_held <= req_seen;
    end
  end

  // register decode
  logic [9:0] word;
  logic       router_ready;
  logic       execute;
  logic       is_ctrl;
  logic       is_node;
  logic       is_link;
  logic       is_retired;
  logic       is_dropped;
  logic       is_class;
  logic [2:0] counter_index;

  logic       table_wait;
  logic [5:0] table_wait_time;
  logic       table_read;
  logic       table_done;
  logic       table_answer;

  assign word = cross_addr;
  assign router_ready = router_sync_n && router_dist_n && router_n;
  assign execute = req_seen && (req_held || (is_class && !cross_write)) && !cross_ack && !table_wait;

  always_comb begin
    is_ctrl = word == 10'd1;
    is_node = word == 10'd2;
    is_link = word == 10'd3;
    is_retired = word >= 10'd4 && word <= 10'd8;
    is_dropped = word >= 10'd12 && word <= 10'd16;
    is_class = word[9:6] == 4'b0001;
    counter_index = is_retired ? 3'(word - 10'd4) : 3'(word - 10'd12);
  end

  // status counters
  logic [4:0]       retired_q;
  logic [4:0]       dropped_q;
  logic [4:0][15:0] retired_count;
  logic [4:0][15:0] dropped_count;

  always_ff @(posedge clk) begin
    if (!router_n) begin
      retired_q <= '0;
      dropped_q <= '0;
      retired_count <= '0;
      dropped_count <= '0;
    end else begin
      retired_q <= retired;
      dropped_q <= dropped;
      for (int i = 0; i < 5; i++) begin
        if (retired_q[i] && retired_count[i] != 16'hFFFF) begin
          retired_count[i] <= retired_count[i] + 16'd1;
        end
        if (dropped_q[i] && dropped_count[i] != 16'hFFFF) begin
          dropped_count[i] <= dropped_count[i] + 16'd1;
        end
      end
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (is_ctrl) begin
      read_value[0] = cfg_enable;
    end
    if (is_node) begin
      read_value[4:0] = cfg_node_x;
      read_value[12:8] = cfg_node_y;
    end
    if (is_link) begin
      read_value[4:0] = link_up;
    end
    if (is_retired) begin
      read_value[15:0] = retired_count[counter_index];
    end
    if (is_dropped) begin
      read_value[15:0] = dropped_count[counter_index];
    end
  end

  // CTRL and NODE clear with the pin's own fabric reset, which rises on the second or third clk edge after fab_rst_n
  // does. A router reset takes effect on edge A + 4, with A the first edge that samples rst_n low, so one that begins
  // after fab_rst_n has risen never meets it. The handshake's fabric reset ends one to two fab_clk cycles later and
  // could meet it.
  always_ff @(posedge clk) begin
    if (!router_n && !fab_pin_n) begin
      cfg_enable <= 1'b0;
      cfg_node_x <= '0;
      cfg_node_y <= '0;
    end else if (execute && router_ready && cross_write) begin
      if (is_ctrl) begin
        cfg_enable <= cross_wdata[0];
      end
      if (is_node) begin
        cfg_node_x <= cross_wdata[4:0];
        cfg_node_y <= cross_wdata[12:8];
      end
    end
  end

  // handshake
  always_ff @(posedge clk) begin
    if (!fab_n) begin
      cross_ack <= 1'b0;
      cross_error <= 1'b0;
      table_answer <= 1'b0;
    end else begin
      if (execute) begin
        cross_error <= !router_ready;
        if (router_ready && is_class) begin
          table_answer <= 1'b1;
        end else begin
          cross_ack <= 1'b1;
        end
      end else if (table_wait) begin
        if (!req_seen) begin
          table_answer <= 1'b0;
        end
        if (table_done) begin
          cross_ack <= table_answer && req_seen;
          table_answer <= 1'b0;
        end
      end else if (!req_seen) begin
        cross_ack <= 1'b0;
      end
    end
  end

  // table access and the wait that follows it
  assign table_done = table_wait_time == (table_read ? TABLE_READ_WAIT : TABLE_WRITE_WAIT);

  always_ff @(posedge clk) begin
    if (!router_n && !fab_pin_n) begin
      cfg_table_we <= 1'b0;
      cfg_table_re <= 1'b0;
      table_wait <= 1'b0;
      table_wait_time <= '0;
      table_read <= 1'b0;
    end else begin
      cfg_table_we <= execute && router_ready && cross_write && is_class;
      cfg_table_re <= execute && router_ready && !cross_write && is_class;
      if (execute && router_ready && is_class) begin
        table_wait <= 1'b1;
        table_wait_time <= '0;
        table_read <= !cross_write;
      end else if (table_wait) begin
        table_wait_time <= table_wait_time + 6'd1;
        if (table_done) begin
          table_wait <= 1'b0;
        end
      end
    end
  end

  // Read data and table operands are data registers and take no reset.
  always_ff @(posedge clk) begin
    if (execute) begin
      cross_rdata <= read_value;
      cfg_table_addr <= word[5:0];
      cfg_table_wdata <= cross_wdata[ENTRY_WIDTH-1:0];
    end else if (table_wait && table_read && table_wait_time == TABLE_READ_WAIT) begin
      cross_rdata <= {4'd0, cfg_table_rdata};
    end
  end

endmodule
