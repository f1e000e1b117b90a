Top, fifth pass
===============

The fifth pass takes the second top of the fourth pass (placed and clocked
with the flow of bd82b6e, on the routed partitions' own views and with the
M7 straps over ``u_port_ym``) through global and detailed routing, and
tries a change to the clock stage on a copy of its placement.

Global route with repair
------------------------

Without repair after global routing, the routed top of 6c2cd53 had crossbar
wires of up to 0.57 ns between a partition pin and its driver, 2,710 pins
over the slew limit and setup missed by 1.2 ns. The repair is back, without
its hold step (6f405d1), since hold repair on global-route parasitics
reroutes after every buffer and had not ended after 40 minutes before.
``make build/tonalite_mdu/5_route.odb TOP_THREADS=10 TOP_ROUTE_ROUNDS=1
TOP_ROUTE_REPAIR=1`` from the clock stage:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - global route
     - 28 minutes, 2 congested edges, 1,022,117 um of wire
   * - ``repair_design``
     - 349 slew violations, 300 buffers, 99 resized cells
   * - setup repair, partition clocks 70 ps late
     - -712.4 to -165.8 ps, 3,136 to 60 endpoints, 103 buffers, 2,119
       resized (1,679 of them Vt swaps)
   * - setup repair, partition clocks 70 ps early
     - -305.8 ps, 1,140 to 289 endpoints, 118 buffers, 1,182 resized
   * - setup repair, on time
     - -244.8 ps on 44 endpoints (``u_port_xm/cfg_node_y[4]``)
   * - incremental route after repair
     - no congested edge
   * - whole stage
     - 6,637 s

Clock stage: SRAM clocks against their launching registers
----------------------------------------------------------

The hold that the fourth pass left at the clock stage's cap of buffers sat on
the input SRAMs' write data. At FF the write clock of
``u_local.u_input.gen_slice[4]`` came at 445.7 ps, through its BUFx12 driver
(71.9 ps with its input wire, 50 fF of clock pins), while the write-data
registers behind the clock-gate clones came at 334.2 ps. With the model's
50 ps of hold, each data bit needed about 100 ps of delay::

  u_local.u_input.gen_slice[4].u_ram.write_data[0]$_DFF_P_/CLK   334.18
  u_local.u_input.gen_slice[4].u_ram.u_ram/wdata_in[0]           417.97  (two hold buffers)
  u_local.u_input.gen_slice[4].u_ram.u_ram/wclk                  445.66
  slack (VIOLATED)                                                -57.30

The clock stage now moves each SRAM driver up its clock's register tree
until, at FF, the SRAM is clocked some 20 ps ahead of its earliest launching
register, within 40 um of the feed and ahead of the padding of the gated
trees. Both variants ran on a copy of this pass's placement (4 threads):

.. list-table::
   :header-rows: 1

   * - clock stage
     - ungated / gated registers at SS (ps)
     - setup after repair (ps)
     - hold buffers
     - hold left at FF (ps)
     - hold TNS left (ps)
   * - fourth pass (drivers on the leaf's parent)
     - 666.2 / 653.4
     - -48.6
     - 4,537 (cap)
     - -58.2
     - -28,368
   * - feeds anywhere in the register tree, after padding
     - 697.7 / 653.4
     - -92.9
     - 3,782
     - -45.2
     - -30,135
   * - feeds within 40 um, ahead of padding (committed)
     - 680.8 / 672.0
     - -68.5
     - 4,535 (cap)
     - -49.1
     - -9,217

Without a bound on the stub, eight drivers hung on the first two levels of
the trunk and their long stubs made every register on it about 31 ps later,
while the padding, done before, left the gated registers behind. With the
bound, hold TNS at the cap fell to a third; the worst hold left is a scan
path (``cross_rdata[11]`` SI), and setup is still worst on the link input
``u_port_xp/rx_valid``. Four input SRAMs (slices 0 to 3) found no feed
within 40 um that came earlier than their leaf, and stay some 65 ps after
their write data at FF. This clock stage has not been routed.
