// Class-route table with write, read and lookup on one SRAM port
//
// A write that meets a lookup backlog waits in a pending register until the input has looked up every flit that
// arrived before it, so those flits take the old entry and later ones the new. The configuration block spaces table
// accesses further apart than the longest wait, so a write never finds another one pending.
module mdu_class_table
  import mdu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   write_enable,
  input  logic [CLASS_WIDTH-1:0] write_addr,
  input  logic [ENTRY_WIDTH-1:0] write_data,
  input  logic                   write_hold,
  input  logic                   read_enable,
  input  logic [CLASS_WIDTH-1:0] read_addr,
  input  logic                   lookup_valid,
  input  logic [CLASS_WIDTH-1:0] lookup_addr,
  output logic                   lookup_accept,
  output logic                   stale_valid,
  output logic [CLASS_WIDTH-1:0] stale_class,
  output logic [ENTRY_WIDTH-1:0] read_data
);

  // pending write
  logic                   pending_valid;
  logic [CLASS_WIDTH-1:0] pending_addr;
  logic [ENTRY_WIDTH-1:0] pending_data;
  logic                   commit_new;
  logic                   commit;

  // A reset ends the wait, so the write still lands in every table.
  assign commit_new = write_enable && !write_hold && !pending_valid;
  assign commit = commit_new || pending_valid && (!write_hold || write_enable || !rst_n);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (write_enable && !commit_new) begin
      pending_valid <= 1'b1;
    end else if (commit) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_enable) begin
      pending_addr <= write_addr;
      pending_data <= write_data;
    end
  end

  assign stale_valid = pending_valid;
  assign stale_class = pending_addr;

  // port arbitration
  logic                   chip_enable;
  logic [CLASS_WIDTH-1:0] addr;
  logic [ENTRY_WIDTH-1:0] data;

  assign lookup_accept = !commit && !read_enable;
  assign chip_enable = commit || read_enable || lookup_valid;
  assign data = pending_valid ? pending_data : write_data;

  always_comb begin
    if (commit) begin
      addr = pending_valid ? pending_addr : write_addr;
    end else if (read_enable) begin
      addr = read_addr;
    end else begin
      addr = lookup_addr;
    end
  end

  mdu_ram_1p_64x28 u_ram (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (chip_enable),
    .write_enable (commit),
    .addr         (addr),
    .write_data   (data),
    .read_data    (read_data)
  );

  // Checks, armed by the first reset because state before it is random
  // verilator lint_off PROCASSINIT
  logic clock_seen = 1'b0;
  logic checks_armed = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    clock_seen <= 1'b1;
    if (!rst_n && clock_seen) begin
      checks_armed <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(write_enable && pending_valid));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(read_enable && pending_valid));

endmodule
