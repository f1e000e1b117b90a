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

Detailed route
--------------

Two rounds of the detailed router on 10 threads took 5,198 s and left far
fewer violations than in the fourth pass, though not none:

.. list-table::
   :header-rows: 1

   * - pass
     - after the first round
     - after the second
     - time
   * - fourth (6c2cd53, clock-stage views, old grid, no repair)
     - 175,314
     - 62,638
     - about 216 min on 6 threads
   * - fifth (final views, mended grid, repair at global route)
     - 46,837
     - 18,574
     - 87 min on 10 threads

What is left is end-of-line keep-out (8,881), shorts (3,466), metal spacing
(2,855) and end-of-line spacing (2,223), on M2 (8,144), M3 (5,424) and M4
(3,162). Counted in 20 um squares, they sit where they sat before, in the
dense logic above the SRAM rows: 2,125 in x 120 to 140 um, y 140 to 160 um,
and over 1,000 in each of three more squares along y 140 to 180 um. Which of
the three changes cut the count has not been separated.

The flow's own report on the final database (``make
build/tonalite_mdu/reports/timing_6_final.txt``, extraction of the routed
wires) reads:

.. list-table::
   :header-rows: 1

   * - figure
     - fourth pass (sign-off)
     - fifth pass (flow report)
   * - setup, every mode
     - -1,204 ps, crossbar ``u_port_xp`` to ``u_port_ym``
     - -811.7 ps, ``u_port_xm/cfg_table_addr[3]``
   * - setup TNS
     - -301.6 ns
     - -8.7 ns
   * - hold, every mode
     - -75.7 ps at FF
     - -87.0 ps
   * - SLVT share
     - 0.7%
     - 5.5%

The worst paths now run from the configuration registers in the centre to
the far partitions (``u_port_xm`` and ``u_port_ym``), whose wires the
router detoured around the congested squares: -244.8 ps after the repair at
global route, -811.7 ps once routed.

.. image:: pictures/tonalite_mdu_fifth_final.png

Sign-off of the routed top
--------------------------

``signoff run signoff/tonalite_mdu.toml --record -j 8`` on the final
database took 4,919 s (runs/signoff/tonalite_mdu-fifth.txt, figures in
runs/signoff.csv). 20 checks pass, macros among them now that the top is
built on the routed partitions' own LEFs (macros failed only on its stale
pending row, since removed). Against the fourth pass:

.. list-table::
   :header-rows: 1

   * - check
     - fourth pass (6c2cd53)
     - fifth pass
   * - slack, setup at SS
     - -1,204 ps on 4,089 endpoints (301.6 ns)
     - -811.3 ps on 196 (8.4 ns), ``cfg_table_addr[3]`` to ``u_port_xm``
   * - slack, hold
     - -75.7 ps at FF on 1,922
     - -68.0 ps at FF on 1,226 (input SRAM write data), -44.3 ps at SS on
       1,049 link outputs
   * - electrical
     - 2,710 slew and 23 capacitance misses at SS
     - 831 slew and 1 capacitance miss
   * - clocks, port skew on ``clk``
     - 84.0 ps
     - 58.4 ps (``u_deposit.dep_credit_vc_q[0]``)
   * - lvs
     - 847 shorts
     - 833 shorts
   * - drc
     - M4.S.2 2,307, M5.S.2 993, M4.AUX.3 654
     - M4.S.2 430, M4.AUX.3 356, M4.S.1 326, M5.S.2 122
   * - ir
     - 79.6% (VDD)
     - 7.94% (VDD), 7.49% (VSS), at the partitions' single feed points
   * - macros
     - 12 LEF differences a partition
     - passes

The LVS shorts barely fell while the router's count fell by two thirds:
the shorts that are left lie in the same squares above the SRAM rows.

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

The committed clock stage was then taken through global route and its
repair on 3 threads (6,726 s), to judge it before a detailed route:

.. list-table::
   :header-rows: 1

   * - after global route and repair
     - clock stage of this pass
     - committed clock stage (f1b97be)
   * - congested edges before and after repair
     - 2, 0
     - 7, 0
   * - wire
     - 1,022,117 um
     - 1,015,156 um
   * - setup left, on time
     - -244.8 ps on 44 endpoints (``u_port_xm/cfg_node_y[4]``)
     - -100.5 ps on 44 endpoints (``u_port_xp/rx_valid``)

It has not been routed in detail, so its hold and the router's count are
not known.

Flat timing
-----------

``make flat-timing`` on the routed top of this pass and the fourth-pass
partitions (runs/flat-timing-fifth.txt, about 35 minutes on 6 threads)
fails in every mode:

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS (ps)
     - hold at SS (ps)
     - hold at FF (ps)
   * - func
     - -1,321.5 (``cfg_table_addr[3]`` to ``u_port_xm``)
     - -151.9 (``loc_inj_flit[434]`` to input SRAM write data)
     - -95.1 (``loc_dep_credit_valid``)
   * - capture
     - -372.3
     - -85.9
     - -72.1
   * - shift
     - -372.3
     - -65.6
     - -70.2

The worst setup is the same detoured configuration wire that fails the top's
own sign-off, here 510 ps worse, since the flat netlist sees the
partition's register behind its input pin. The worst hold is on top-level
inputs, which the SDC drives from the test controller's budget.
