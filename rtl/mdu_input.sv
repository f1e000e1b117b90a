// Input unit: receive pipeline, input buffer, route, copy tracking and credit return
//
// Flits are captured in the input register, written into the SRAM region of their VC and, when the VC is empty,
// also into its head register. Routes are computed one cycle later (unicast from the header, multicast from the
// class table in arrival order, or from a small cache of recent class routes when a table access takes the lookup
// slot) and kept per entry, and the request registers offer the head of every VC and the flit behind it. A grant pops
// the VC and reads the next flit at once, so the crossbar output register takes either the head register or the SRAM
// output and back-to-back grants never wait.
module mdu_input
  import mdu_pkg::*;
#(
  parameter int VC0_BASE = PORT_VC0_BASE,
  parameter int VC0_DEPTH = PORT_VC0_DEPTH,
  parameter int VC1_BASE = PORT_VC1_BASE,
  parameter int VC1_DEPTH = PORT_VC1_DEPTH,
  parameter int VC2_BASE = PORT_VC2_BASE,
  parameter int VC2_DEPTH = PORT_VC2_DEPTH
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                rst_early_n,
  input  logic                                scan_en,

  input  logic [2:0]                          in_port,
  input  logic [COORD_WIDTH-1:0]              node_x,
  input  logic [COORD_WIDTH-1:0]              node_y,
  input  logic                                enable,
  input  logic                                link_up,
  input  logic                                peer_ready,

  input  logic                                rx_valid,
  input  logic [FLIT_WIDTH-1:0]               rx_flit,
  output logic                                rx_ready,
  output logic                                rx_credit_valid,
  output logic [1:0]                          rx_credit_vc,

  output logic                                lookup_valid,
  output logic [CLASS_WIDTH-1:0]              lookup_class,
  input  logic                                lookup_accept,
  input  logic [ENTRY_WIDTH-1:0]              lookup_data,
  input  logic                                table_write,
  output logic                                write_hold,
  input  logic                                stale_valid,
  input  logic [CLASS_WIDTH-1:0]              stale_class,

  output logic [REQUEST_COUNT-1:0]            req_valid,
  output logic [REQUEST_COUNT*OUTPUT_COUNT-1:0] req_outs,
  output logic [REQUEST_COUNT*2-1:0]          req_ovc,
  output logic [REQUEST_COUNT-1:0]            req_head,
  output logic [REQUEST_COUNT-1:0]            req_tail,

  input  logic                                grant_valid,
  input  logic [1:0]                          grant_vc,
  input  logic                                grant_drop,

  output logic                                out_valid,
  output logic [FLIT_WIDTH-1:0]               out_flit,

  output logic                                retired,
  output logic                                dropped
);

  localparam int ENTRIES = 64;
  localparam int ADDR_WIDTH = 6;
  localparam int COUNT_WIDTH = 7;
  localparam int OWED_WIDTH = 8;
  localparam int SIDE_WIDTH = 6;
  localparam int ROUTE_WIDTH = OUTPUT_COUNT + 2;

  typedef logic [ADDR_WIDTH-1:0] addr_t;
  typedef logic [COUNT_WIDTH-1:0] count_t;

  // region layout
  function automatic int region_base(input int vc);
    if (vc == 0) begin
      return VC0_BASE;
    end else if (vc == 1) begin
      return VC1_BASE;
    end
    return VC2_BASE;
  endfunction

  function automatic int region_depth(input int vc);
    if (vc == 0) begin
      return VC0_DEPTH;
    end else if (vc == 1) begin
      return VC1_DEPTH;
    end
    return VC2_DEPTH;
  endfunction

  function automatic addr_t next_addr(input int vc, input addr_t addr);
    if (32'(addr) == region_base(vc) + region_depth(vc) - 1) begin
      return addr_t'(region_base(vc));
    end
    return addr + addr_t'(1);
  endfunction

  function automatic logic in_region_of(input int vc, input int entry);
    return entry >= region_base(vc) && entry < region_base(vc) + region_depth(vc);
  endfunction

  function automatic addr_t start_addr(input int vc, input int offset);
    return addr_t'(region_base(vc) + (offset % region_depth(vc)));
  endfunction

  // input register
  logic                  in_valid_q;
  logic [FLIT_WIDTH-1:0] in_flit_q;
  logic                  in_load;
  logic                  in_clk;

  assign in_load = rx_valid && rx_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= in_load;
    end
  end

  mdu_clock_gate u_in_gate (
    .clk       (clk),
    .enable    (in_load),
    .scan_en   (scan_en),
    .gated_clk (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_flit_q <= rx_flit;
  end

  // header decode
  logic [1:0]             in_vc;
  logic                   in_head;
  logic                   in_tail;
  logic                   in_multicast;
  logic [CLASS_WIDTH-1:0] in_class;
  logic [SIDE_WIDTH-1:0]  in_side;

  assign in_vc = in_flit_q[VC_LSB +: 2];
  assign in_head = in_flit_q[HEAD_BIT];
  assign in_tail = in_flit_q[TAIL_BIT];
  assign in_multicast = in_vc == 2'(VC_MULTICAST);
  assign in_class = in_flit_q[CLASS_LSB +: CLASS_WIDTH];
  assign in_side = {in_flit_q[USER_LSB +: 3], in_flit_q[POISON_BIT], in_tail, in_head};

  // per-VC state
  addr_t                head_addr [VC_COUNT];
  addr_t                second_addr [VC_COUNT];
  addr_t                third_addr [VC_COUNT];
  addr_t                tail_addr [VC_COUNT];
  count_t               count [VC_COUNT];
  logic [VC_COUNT-1:0]  fill_pending;
  logic [3:0]           packet_open;
  logic [ROUTE_WIDTH-1:0] packet_route [2];

  // region occupancy
  logic [3:0]          region_present;
  logic [3:0]          region_full;
  logic [VC_COUNT-1:0] flit_behind;

  always_comb begin
    region_present[3] = 1'b0;
    region_full[3] = 1'b0;
    for (int v = 0; v < VC_COUNT; v++) begin
      region_present[v] = region_depth(v) > 0;
      region_full[v] = 32'(count[v]) == region_depth(v);
      flit_behind[v] = count[v] > count_t'(1);
    end
  end

  // drop decision
  logic in_region;
  logic drop_malformed;
  logic drop_orphan;
  logic drop_silent;
  logic in_drop;
  logic in_store;
  logic [VC_COUNT-1:0] store_vc;
  logic [VC_COUNT-1:0] drop_credit;

  assign in_region = region_present[in_vc];
  assign drop_malformed = in_multicast && !(in_head && in_tail);
  assign drop_orphan = !in_multicast && !in_head && !packet_open[in_vc];
  assign drop_silent = !in_region || region_full[in_vc];
  assign in_drop = drop_silent || drop_malformed || drop_orphan;
  assign in_store = in_valid_q && !in_drop;

  // A dropped flit on a real region used one of our credits, so we return it.
  always_comb begin
    for (int v = 0; v < VC_COUNT; v++) begin
      store_vc[v] = in_store && in_vc == 2'(v);
      drop_credit[v] = in_valid_q && in_vc == 2'(v) && !drop_silent && (drop_malformed || drop_orphan);
    end
  end

  // pop selection
  logic [VC_COUNT-1:0] head_retire_q;
  logic [VC_COUNT-1:0] retire_vc;
  logic [VC_COUNT-1:0] pop_vc;
  logic                retire_pop;

  always_comb begin
    retire_vc = '0;
    for (int v = VC_COUNT - 1; v >= 0; v--) begin
      if (head_retire_q[v]) begin
        retire_vc = '0;
        retire_vc[v] = 1'b1;
      end
    end
    retire_pop = !grant_valid && head_retire_q != '0;
    for (int v = 0; v < VC_COUNT; v++) begin
      pop_vc[v] = grant_valid ? grant_vc == 2'(v) : retire_pop && retire_vc[v];
    end
  end

  // buffer read
  logic  read_enable;
  addr_t read_addr;
  logic  grant_behind;
  addr_t grant_addr;
  logic  retire_behind;
  addr_t retire_addr;

  // The read port decodes the grant pins on its own, away from the wide fanout of the pop select.
  always_comb begin
    grant_behind = 1'b0;
    grant_addr = '0;
    retire_behind = 1'b0;
    retire_addr = '0;
    for (int v = 0; v < VC_COUNT; v++) begin
      if (region_present[v]) begin
        grant_behind = grant_behind | (flit_behind[v] && grant_vc == 2'(v));
        grant_addr = grant_addr | (second_addr[v] & {ADDR_WIDTH{grant_vc == 2'(v)}});
        retire_behind = retire_behind | (flit_behind[v] && retire_vc[v]);
        retire_addr = retire_addr | (second_addr[v] & {ADDR_WIDTH{retire_vc[v]}});
      end
    end
    read_enable = grant_valid ? grant_behind : retire_pop && retire_behind;
    read_addr = grant_valid ? grant_addr : retire_addr;
  end

  // buffer write
  addr_t write_addr;

  always_comb begin
    write_addr = '0;
    for (int v = 0; v < VC_COUNT; v++) begin
      if (region_present[v]) begin
        write_addr = write_addr | (tail_addr[v] & {ADDR_WIDTH{in_vc == 2'(v)}});
      end
    end
  end

  // payload slices
  logic [PAYLOAD_WIDTH-1:0] read_payload;

  for (genvar s = 0; s < SLICE_COUNT; s++) begin : gen_slice
    mdu_ram_2p_64x64 u_ram (
      .clk          (clk),
      .scan_en      (scan_en),
      .write_enable (in_store),
      .write_addr   (write_addr),
      .write_data   (in_flit_q[SIDEBAND_WIDTH + s*SLICE_WIDTH +: SLICE_WIDTH]),
      .read_enable  (read_enable),
      .read_addr    (read_addr),
      .read_data    (read_payload[s*SLICE_WIDTH +: SLICE_WIDTH])
    );
  end

  // route stage
  logic                          route_valid_q;
  addr_t                         route_entry_q;
  logic [1:0]                    route_vc_q;
  logic                          route_head_q;
  logic [COORD_WIDTH-1:0]        route_dest_x_q;
  logic [COORD_WIDTH-1:0]        route_dest_y_q;
  logic                          lookup_done_q;
  addr_t                         lookup_entry_q;
  logic [OUTPUT_COUNT-1:0]       unicast_outs;
  logic [1:0]                    unicast_vc;
  logic [OUTPUT_COUNT-1:0]       multicast_outs;
  logic [ROUTE_WIDTH-1:0]        unicast_route;
  logic [ROUTE_WIDTH-1:0]        multicast_route;
  logic [ROUTE_WIDTH-1:0]        stage_route;
  logic                          lookup_hit;
  logic [OUTPUT_COUNT-1:0]       hit_outs_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      route_valid_q <= 1'b0;
    end else begin
      route_valid_q <= in_store && !in_multicast || lookup_hit;
    end
  end

  always_ff @(posedge clk) begin
    route_entry_q <= write_addr;
    route_vc_q <= in_vc;
    route_head_q <= in_head;
    route_dest_x_q <= in_flit_q[DEST_X_LSB +: COORD_WIDTH];
    route_dest_y_q <= in_flit_q[DEST_Y_LSB +: COORD_WIDTH];
  end

  mdu_route u_route (
    .in_port        (in_port),
    .node_x         (node_x),
    .node_y         (node_y),
    .in_vc          (route_vc_q),
    .dest_x         (route_dest_x_q),
    .dest_y         (route_dest_y_q),
    .class_entry    (lookup_data),
    .unicast_outs   (unicast_outs),
    .unicast_vc     (unicast_vc),
    .multicast_outs (multicast_outs)
  );

  // Body flits take the route of their packet's head.
  always_comb begin
    if (route_head_q) begin
      unicast_route = {unicast_outs, unicast_vc};
    end else begin
      unicast_route = route_vc_q[0] ? packet_route[1] : packet_route[0];
    end
    multicast_route = {multicast_outs, 2'(VC_MULTICAST)};
  end

  // A multicast flit in the route stage was routed from the route cache.
  assign stage_route = route_vc_q == 2'(VC_MULTICAST) ? {hit_outs_q, 2'(VC_MULTICAST)} : unicast_route;

  always_ff @(posedge clk) begin
    for (int v = 0; v < 2; v++) begin
      if (route_valid_q && route_head_q && route_vc_q == 2'(v)) begin
        packet_route[v] <= unicast_route;
      end
    end
  end

  // poison tail insertion
  logic [VC_COUNT-1:0]   poison_want;
  logic [VC_COUNT-1:0]   poison_want_next;
  logic [VC_COUNT-1:0]   poison_insert;
  logic                  link_was_up;
  logic [3:0]            link_down_time;
  logic                  poison_allowed;
  logic [VC_COUNT-1:0]   open_after_store;

  assign poison_allowed = link_up || 32'(link_down_time) == POISON_DELAY;

  // A packet still open while the link is down gets a poisoned tail once late flits can no longer arrive.
  // The route stage must not hold the VC, so that the packet route is final.
  always_comb begin
    poison_insert = '0;
    for (int v = 0; v < VC_COUNT; v++) begin
      open_after_store[v] = packet_open[v];
      if (store_vc[v]) begin
        open_after_store[v] = !in_tail && v != VC_MULTICAST;
      end
    end
    for (int v = 0; v < 2; v++) begin
      poison_insert[v] = region_present[v] && poison_want[v] && poison_allowed && !region_full[v] && !store_vc[v] &&
                         !(route_valid_q && route_vc_q == 2'(v));
    end
    poison_insert[1] = poison_insert[1] && !poison_insert[0];
    for (int v = 0; v < VC_COUNT; v++) begin
      poison_want_next[v] = (poison_want[v] || !link_up) && open_after_store[v] && !poison_insert[v];
    end
  end

  // class lookups in arrival order
  addr_t  lookup_addr;
  count_t lookup_backlog;
  logic   lookup_issue;
  logic   lookup_share;
  logic   lookup_share_q;
  logic   lookup_skip;
  logic [CLASS_WIDTH-1:0] lookup_class_q;
  logic [CLASS_WIDTH-1:0] entry_class [ENTRIES];
  logic [CLASS_WIDTH-1:0] backlog_class;

  always_comb begin
    backlog_class = '0;
    for (int e = VC2_BASE; e < VC2_BASE + VC2_DEPTH; e++) begin
      backlog_class = backlog_class | (entry_class[e] & {CLASS_WIDTH{lookup_addr == addr_t'(e)}});
    end
  end

  assign lookup_valid = lookup_backlog != '0 || store_vc[VC_MULTICAST];
  assign lookup_class = lookup_backlog != '0 ? backlog_class : in_class;
  assign lookup_issue = lookup_valid && lookup_accept;

  // route cache
  localparam int CACHE_WAYS = 2;
  localparam int WAY_WIDTH = $clog2(CACHE_WAYS);

  logic [CACHE_WAYS-1:0]    cache_valid;
  logic [CLASS_WIDTH-1:0]   cache_class [CACHE_WAYS];
  logic [OUTPUT_COUNT-1:0]  cache_outs [CACHE_WAYS];
  logic [WAY_WIDTH-1:0]     cache_victim;
  logic [2*COORD_WIDTH-1:0] cache_node;
  logic                     node_moved;
  logic                     cache_clear;
  logic                     cache_hit;
  logic [OUTPUT_COUNT-1:0]  cache_hit_outs;
  logic                     cache_known;
  logic                     cache_fill;
  logic                     in_stale;

  // A cached route is only as new as the table and the node coordinates, so a cycle in which the table port is
  // taken or the node moves empties the cache. A table read empties it too, since the input cannot tell it from a
  // write.
  assign node_moved = {node_y, node_x} != cache_node;
  assign cache_clear = !lookup_accept || node_moved;

  // While a write waits, the cached route of its class is the old one, and a flit arriving then must not take it.
  assign in_stale = stale_valid && in_class == stale_class;

  always_comb begin
    cache_hit = 1'b0;
    cache_hit_outs = '0;
    cache_known = 1'b0;
    for (int w = 0; w < CACHE_WAYS; w++) begin
      if (cache_valid[w] && cache_class[w] == in_class) begin
        cache_hit = !node_moved && !in_stale;
        cache_hit_outs = cache_hit_outs | cache_outs[w];
      end
      if (cache_valid[w] && cache_class[w] == lookup_class_q) begin
        cache_known = 1'b1;
      end
    end
  end

  assign cache_fill = lookup_done_q && !cache_clear && !cache_known;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_valid <= '0;
      cache_victim <= '0;
    end else if (cache_clear) begin
      cache_valid <= '0;
    end else if (cache_fill) begin
      cache_valid[cache_victim] <= 1'b1;
      cache_victim <= 32'(cache_victim) == CACHE_WAYS - 1 ? '0 : cache_victim + WAY_WIDTH'(1);
    end
  end

  always_ff @(posedge clk) begin
    cache_node <= {node_y, node_x};
    lookup_class_q <= lookup_class;
    hit_outs_q <= cache_hit_outs;
    if (cache_fill) begin
      cache_class[cache_victim] <= lookup_class_q;
      cache_outs[cache_victim] <= multicast_outs;
    end
  end

  // A table write or read takes the lookup slot of its cycle, and under full-rate multicast no later slot is free to
  // make it up. The arriving flit therefore takes its route from the cache when the slot cannot serve it, either
  // because the port is taken or because the slot goes to the single backlogged flit. A hit in the write cycle gives
  // the entry from before the write, as a lookup issued a cycle earlier would. Failing a hit, an arriving flit that
  // names the same class as the single backlogged flit shares its read and takes its route from the stored copy in
  // the next cycle.
  assign lookup_hit = store_vc[VC_MULTICAST] && cache_hit &&
                      (lookup_backlog == '0 ? !lookup_accept : lookup_backlog == count_t'(1) && lookup_accept);
  assign lookup_share = lookup_issue && lookup_backlog == count_t'(1) && store_vc[VC_MULTICAST] &&
                        in_class == backlog_class && !in_stale && !lookup_hit;
  assign lookup_skip = lookup_hit || lookup_share;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_addr <= addr_t'(VC2_BASE);
      lookup_backlog <= '0;
      lookup_done_q <= 1'b0;
      lookup_share_q <= 1'b0;
    end else begin
      if (lookup_issue && lookup_skip) begin
        lookup_addr <= next_addr(VC_MULTICAST, next_addr(VC_MULTICAST, lookup_addr));
      end else if (lookup_issue || lookup_skip) begin
        lookup_addr <= next_addr(VC_MULTICAST, lookup_addr);
      end
      lookup_backlog <= lookup_backlog + count_t'(store_vc[VC_MULTICAST]) - count_t'(lookup_issue) -
                        count_t'(lookup_skip);
      lookup_done_q <= lookup_issue;
      lookup_share_q <= lookup_share;
    end
  end

  always_ff @(posedge clk) begin
    lookup_entry_q <= lookup_addr;
  end

  // lookups owed to flits that arrived before a waiting table write
  count_t older_count;

  assign write_hold = table_write ? lookup_backlog != '0 : older_count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older_count <= '0;
    end else if (table_write) begin
      older_count <= lookup_backlog - count_t'(lookup_issue);
    end else if (older_count != '0) begin
      older_count <= older_count - count_t'(lookup_issue);
    end
  end

  // per-entry sideband, class and route
  logic [SIDE_WIDTH-1:0]  entry_side [ENTRIES];
  logic [ROUTE_WIDTH-1:0] entry_route [ENTRIES];
  logic [ENTRIES-1:0]     entry_routed;
  addr_t                  pop_addr;
  logic                   pop_any;
  logic [SIDE_WIDTH-1:0]  poison_side;
  addr_t                  poison_addr;
  logic                   poison_any;

  assign poison_side = {3'b000, 1'b1, 1'b1, 1'b0};

  always_comb begin
    pop_addr = '0;
    poison_addr = '0;
    pop_any = pop_vc != '0;
    poison_any = poison_insert != '0;
    for (int v = 0; v < VC_COUNT; v++) begin
      if (region_present[v]) begin
        pop_addr = pop_addr | (head_addr[v] & {ADDR_WIDTH{pop_vc[v]}});
      end
    end
    for (int v = 0; v < VC_COUNT; v++) begin
      if (region_present[v]) begin
        poison_addr = poison_addr | (tail_addr[v] & {ADDR_WIDTH{poison_insert[v]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (in_store && write_addr == addr_t'(e)) begin
        entry_side[e] <= in_side;
        entry_class[e] <= in_class;
      end else if (poison_any && poison_addr == addr_t'(e)) begin
        entry_side[e] <= poison_side;
      end
    end
  end

  // entries routed by a lookup, the sharing one in the route stage's entry register
  logic [ENTRIES-1:0] lookup_route;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      lookup_route[e] = in_region_of(VC_MULTICAST, e) &&
                        (lookup_done_q && lookup_entry_q == addr_t'(e) || lookup_share_q && route_entry_q == addr_t'(e));
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (route_valid_q && route_entry_q == addr_t'(e)) begin
        entry_route[e] <= stage_route;
      end else if (lookup_route[e]) begin
        entry_route[e] <= multicast_route;
      end else if (poison_any && poison_addr == addr_t'(e)) begin
        entry_route[e] <= poison_insert[1] ? packet_route[1] : packet_route[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_routed <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (route_valid_q && route_entry_q == addr_t'(e)) begin
          entry_routed[e] <= 1'b1;
        end else if (lookup_route[e]) begin
          entry_routed[e] <= 1'b1;
        end else if (poison_any && poison_addr == addr_t'(e)) begin
          entry_routed[e] <= 1'b1;
        end else if (pop_any && pop_addr == addr_t'(e)) begin
          entry_routed[e] <= 1'b0;
        end
      end
    end
  end

  // pointers and counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int v = 0; v < VC_COUNT; v++) begin
        if (region_present[v]) begin
          head_addr[v] <= start_addr(v, 0);
          second_addr[v] <= start_addr(v, 1);
          third_addr[v] <= start_addr(v, 2);
          tail_addr[v] <= start_addr(v, 0);
        end else begin
          head_addr[v] <= '0;
          second_addr[v] <= '0;
          third_addr[v] <= '0;
          tail_addr[v] <= '0;
        end
        count[v] <= '0;
      end
      fill_pending <= '0;
    end else begin
      for (int v = 0; v < VC_COUNT; v++) begin
        if (region_present[v]) begin
          if (pop_vc[v]) begin
            head_addr[v] <= second_addr[v];
            second_addr[v] <= third_addr[v];
            third_addr[v] <= next_addr(v, third_addr[v]);
          end
          if (store_vc[v] || poison_insert[v]) begin
            tail_addr[v] <= next_addr(v, tail_addr[v]);
          end
          count[v] <= count[v] + count_t'(store_vc[v]) + count_t'(poison_insert[v]) - count_t'(pop_vc[v]);
          fill_pending[v] <= pop_vc[v] && flit_behind[v];
        end
      end
    end
  end

  // open packets and poison requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open <= '0;
      poison_want <= '0;
      link_was_up <= 1'b0;
      link_down_time <= '0;
    end else begin
      for (int v = 0; v < VC_COUNT; v++) begin
        packet_open[v] <= open_after_store[v] && !poison_insert[v];
      end
      poison_want <= poison_want_next;
      link_was_up <= link_up;
      if (link_up) begin
        link_down_time <= '0;
      end else if (32'(link_down_time) != POISON_DELAY) begin
        link_down_time <= link_down_time + 4'd1;
      end
    end
  end

  // head registers
  logic [PAYLOAD_WIDTH-1:0] head_payload [VC_COUNT];

  for (genvar v = 0; v < VC_COUNT; v++) begin : gen_head
    if (region_depth(v) > 0) begin : gen_present
      logic bypass;
      logic load;
      logic head_clk;

      assign bypass = store_vc[v] && (count[v] == '0 || (count[v] == count_t'(1) && pop_vc[v]));
      assign load = bypass || fill_pending[v];

      mdu_clock_gate u_gate (
        .clk       (clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (head_clk)
      );

      logic [PAYLOAD_WIDTH-1:0] payload_q;

      always_ff @(posedge head_clk) begin
        if (bypass) begin
          payload_q <= in_flit_q[FLIT_WIDTH-1:SIDEBAND_WIDTH];
        end else begin
          payload_q <= read_payload;
        end
      end

      assign head_payload[v] = payload_q;
    end else begin : gen_absent
      assign head_payload[v] = '0;
    end
  end

  // entry fetch for requests
  logic [ROUTE_WIDTH-1:0] fetch_route [VC_COUNT][3];
  logic [SIDE_WIDTH-1:0]  fetch_side [VC_COUNT][3];
  logic                   fetch_routed [VC_COUNT][3];
  addr_t                  fetch_addr [VC_COUNT][3];

  always_comb begin
    for (int v = 0; v < VC_COUNT; v++) begin
      fetch_addr[v][0] = head_addr[v];
      fetch_addr[v][1] = second_addr[v];
      fetch_addr[v][2] = third_addr[v];
    end
  end

  logic                   stored_routed [VC_COUNT][3];
  logic [ROUTE_WIDTH-1:0] stored_route [VC_COUNT][3];
  logic [SIDE_WIDTH-1:0]  stored_side [VC_COUNT][3];

  always_comb begin
    for (int v = 0; v < VC_COUNT; v++) begin
      for (int k = 0; k < 3; k++) begin
        stored_routed[v][k] = 1'b0;
        stored_route[v][k] = '0;
        stored_side[v][k] = '0;
        for (int e = 0; e < ENTRIES; e++) begin
          if (in_region_of(v, e) && fetch_addr[v][k] == addr_t'(e)) begin
            stored_routed[v][k] = stored_routed[v][k] | entry_routed[e];
            stored_route[v][k] = stored_route[v][k] | (entry_route[e] & {ROUTE_WIDTH{entry_routed[e]}});
            stored_side[v][k] = stored_side[v][k] | entry_side[e];
          end
        end
      end
    end
  end

  // Routes written this cycle bypass into the fetch, so a request is registered in the route cycle. Lookups serve
  // only the multicast region, so the table's route enters that VC's fetch alone and drives no other.
  always_comb begin
    for (int v = 0; v < VC_COUNT; v++) begin
      for (int k = 0; k < 3; k++) begin
        fetch_side[v][k] = stored_side[v][k];
        if (v == VC_MULTICAST && lookup_done_q && lookup_entry_q == fetch_addr[v][k]) begin
          fetch_routed[v][k] = 1'b1;
          fetch_route[v][k] = multicast_route;
        end else if (route_valid_q && route_entry_q == fetch_addr[v][k]) begin
          fetch_routed[v][k] = 1'b1;
          fetch_route[v][k] = stage_route;
        end else begin
          fetch_routed[v][k] = stored_routed[v][k];
          fetch_route[v][k] = stored_route[v][k];
        end
      end
    end
  end

  // request registers
  logic [REQUEST_COUNT-1:0]  slot_routed;
  logic [ROUTE_WIDTH-1:0]    slot_route [REQUEST_COUNT];
  logic [SIDE_WIDTH-1:0]     slot_side [REQUEST_COUNT];
  logic [REQUEST_COUNT-1:0]  slot_live;
  logic [VC_COUNT-1:0]       head_retire;
  logic                      retire_hold;
  logic [SIDE_WIDTH-1:0]     head_side_q [VC_COUNT];

  always_comb begin
    for (int v = 0; v < VC_COUNT; v++) begin
      for (int s = 0; s < 2; s++) begin
        slot_routed[2*v+s] = region_present[v] && (pop_vc[v] ? fetch_routed[v][s+1] : fetch_routed[v][s]);
        slot_route[2*v+s] = pop_vc[v] ? fetch_route[v][s+1] : fetch_route[v][s];
        slot_side[2*v+s] = pop_vc[v] ? fetch_side[v][s+1] : fetch_side[v][s];
        slot_live[2*v+s] = slot_route[2*v+s][ROUTE_WIDTH-1:2] != '0;
      end
      head_retire[v] = slot_routed[2*v] && !slot_live[2*v];
    end
  end

  // A flit with an empty output set needs a cycle without a grant, so we hold every request until it is retired.
  // The hold uses the registered flags to keep it off the route path, so it starts a cycle late.
  assign retire_hold = head_retire_q != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= '0;
      req_outs <= '0;
      req_ovc <= '0;
      req_head <= '0;
      req_tail <= '0;
      head_retire_q <= '0;
      for (int v = 0; v < VC_COUNT; v++) begin
        head_side_q[v] <= '0;
      end
    end else begin
      for (int r = 0; r < REQUEST_COUNT; r++) begin
        req_valid[r] <= slot_routed[r] && slot_live[r] && !retire_hold;
        req_outs[r*OUTPUT_COUNT +: OUTPUT_COUNT] <= slot_route[r][ROUTE_WIDTH-1:2];
        req_ovc[r*2 +: 2] <= slot_route[r][1:0];
        req_head[r] <= slot_side[r][0] && slot_routed[r];
        req_tail[r] <= slot_side[r][1] && slot_routed[r];
      end
      head_retire_q <= head_retire;
      for (int v = 0; v < VC_COUNT; v++) begin
        head_side_q[v] <= slot_side[2*v];
      end
    end
  end

  // crossbar output register
  logic                     out_load;
  logic                     out_clk;
  logic [PAYLOAD_WIDTH-1:0] out_payload;
  logic [SIDEBAND_WIDTH-1:0] out_sideband;
  logic [VC_COUNT-1:0]      take_head;
  logic [VC_COUNT-1:0]      take_read;

  assign out_load = grant_valid && !grant_drop;

  // A poisoned tail never wrote the SRAM, so its payload is forced to zero here.
  always_comb begin
    out_payload = '0;
    out_sideband = '0;
    for (int v = 0; v < VC_COUNT; v++) begin
      take_head[v] = grant_vc == 2'(v) && !fill_pending[v] && !head_side_q[v][2];
      take_read[v] = grant_vc == 2'(v) && fill_pending[v] && !head_side_q[v][2];
      out_payload = out_payload | (head_payload[v] & {PAYLOAD_WIDTH{take_head[v]}});
      if (grant_vc == 2'(v)) begin
        out_sideband = {head_side_q[v], req_ovc[4*v +: 2]};
      end
    end
    out_payload = out_payload | (read_payload & {PAYLOAD_WIDTH{take_read != '0}});
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= out_load;
    end
  end

  mdu_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_flit <= {out_payload, out_sideband};
  end

  // status pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retired <= 1'b0;
      dropped <= 1'b0;
    end else begin
      retired <= retire_pop && (head_side_q[0][0] && retire_vc[0] ||
                                head_side_q[1][0] && retire_vc[1] ||
                                head_side_q[2][0] && retire_vc[2]);
      dropped <= in_valid_q && in_drop;
    end
  end

  // own ready after the quiet time
  logic [4:0] quiet_time;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_time <= '0;
    end else if (!enable) begin
      quiet_time <= '0;
    end else if (32'(quiet_time) != QUIET_CYCLES) begin
      quiet_time <= quiet_time + 5'd1;
    end
  end

  // Ready falls on the early reset, a cycle before the logic behind it is reset.
  logic rx_ready_next;

  assign rx_ready_next = rst_n && rst_early_n && enable && 32'(quiet_time) == QUIET_CYCLES;

  always_ff @(posedge clk) begin
    rx_ready <= rx_ready_next;
  end

  // owed credits
  logic signed [OWED_WIDTH-1:0] owed [VC_COUNT];
  logic signed [OWED_WIDTH-1:0] owed_base [VC_COUNT];
  logic [VC_COUNT-1:0]          credit_base;
  logic [VC_COUNT-1:0]          credit_by_pop;
  logic [VC_COUNT-1:0]          credit_ready;
  logic [VC_COUNT-1:0]          credit_send;
  logic [1:0]                   owed_gain [VC_COUNT];
  logic [VC_COUNT-1:0]          owed_loss;

  // The counter is rebuilt from the free entries in the first cycle of a link session, which sends no credit.
  // An entry freed in this cycle returns its credit at once, which saves a cycle of the credit loop. The pop comes
  // late from the grant pins, so it only selects among terms prepared from registers.
  always_comb begin
    for (int v = 0; v < VC_COUNT; v++) begin
      if (link_was_up) begin
        owed_base[v] = owed[v];
      end else begin
        owed_base[v] = OWED_WIDTH'(region_depth(v)) - OWED_WIDTH'(count[v]) - OWED_WIDTH'(poison_want[v]);
      end
      credit_base[v] = link_up && link_was_up && (owed[v] > 0 || (owed[v] == 0 && drop_credit[v]));
      credit_by_pop[v] = link_up && link_was_up && (owed[v] == 0 || (owed[v] == -1 && drop_credit[v]));
      credit_ready[v] = credit_base[v] || (pop_vc[v] && credit_by_pop[v]);
    end
    credit_send = '0;
    for (int i = VC_COUNT; i >= 1; i--) begin
      if (credit_ready[(32'(rx_credit_vc) + i) % VC_COUNT]) begin
        credit_send = '0;
        credit_send[(32'(rx_credit_vc) + i) % VC_COUNT] = 1'b1;
      end
    end
    for (int v = 0; v < VC_COUNT; v++) begin
      owed_gain[v] = 2'(pop_vc[v]) + 2'(link_was_up && drop_credit[v]);
      owed_loss[v] = link_was_up ? credit_send[v] : store_vc[v];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int v = 0; v < VC_COUNT; v++) begin
        owed[v] <= '0;
      end
      rx_credit_valid <= 1'b0;
      // The VC of the last credit also sets the order of the next choice, so it starts on the last VC and VC 0
      // comes first.
      rx_credit_vc <= 2'(VC_COUNT - 1);
    end else begin
      for (int v = 0; v < VC_COUNT; v++) begin
        case ({owed_gain[v], owed_loss[v]})
          3'b001: owed[v] <= owed_base[v] - OWED_WIDTH'(1);
          3'b010: owed[v] <= owed_base[v] + OWED_WIDTH'(1);
          3'b100: owed[v] <= owed_base[v] + OWED_WIDTH'(2);
          3'b101: owed[v] <= owed_base[v] + OWED_WIDTH'(1);
          default: owed[v] <= owed_base[v];
        endcase
      end
      // No credit leaves in a cycle whose own or peer ready is low. The owed counts are rebuilt at the next link-up.
      rx_credit_valid <= credit_send != '0 && rx_ready_next && peer_ready;
      for (int v = 0; v < VC_COUNT; v++) begin
        if (credit_send[v]) begin
          rx_credit_vc <= 2'(v);
        end
      end
    end
  end

endmodule
