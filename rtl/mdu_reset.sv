// Reset synchronizers and distribution flops of the top
//
// The router reset passes a synchronizer, one distribution flop that drives the partitions, and one more flop for
// the top's own logic, which matches the flop each partition adds on entry. The fabric reset has a synchronizer
// on each clock. Every stage is a plain flop, since no scan flop of the kit has an asynchronous reset.
//
// The router end of the configuration crossing (fab_clk_n) enters its fabric reset from the pin, synchronized to
// clk, and leaves it only once the fabric side's own reset (fab_n), synchronized to clk, has ended too. The fabric
// side drops its request when its reset takes effect, so the router end never leaves reset while a request that the
// fabric side raised after the pin fell is still raised, and never carries out an access with data that the slave
// took after the pin fell. The pin's own synchronized reset (fab_pin_n) goes to the configuration registers as well,
// which clear only while it and the router reset are both asserted.
module mdu_reset (
  input  logic clk,
  input  logic fab_clk,
  input  logic rst_n,
  input  logic fab_rst_n,

  output logic router_sync_n,
  output logic router_dist_n,
  output logic router_n,
  output logic fab_n,
  output logic fab_pin_n,
  output logic fab_clk_n
);

  // router reset
  mdu_sync #(
    .RESET_USED (1'b0)
  ) u_router_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (rst_n),
    .data_out (router_sync_n)
  );

  always_ff @(posedge clk) begin
    router_dist_n <= router_sync_n;
    router_n <= router_dist_n;
  end

  // fabric reset on both clocks
  mdu_sync #(
    .RESET_USED (1'b0)
  ) u_fab_sync (
    .clk      (fab_clk),
    .rst_n    (1'b1),
    .data_in  (fab_rst_n),
    .data_out (fab_n)
  );

  logic fab_side_n;

  mdu_sync #(
    .RESET_USED (1'b0)
  ) u_fab_clk_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (fab_rst_n),
    .data_out (fab_pin_n)
  );

  mdu_sync #(
    .RESET_USED (1'b0)
  ) u_fab_side_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (fab_n),
    .data_out (fab_side_n)
  );

  assign fab_clk_n = fab_pin_n && fab_side_n;

endmodule
