Top fourth pass: gate clones on a tree of their own, and a first detailed route
===============================================================================

The top was rebuilt from synthesis with the flow of commit 6c2cd53, on views
written from the fourth-pass partitions' clock stage (``make views-ns
views-ew VIEW_STAGE=4_cts``), so that it could start while the partitions
were routed. Their pins are those of the routed partitions. Placement, the
clock stage and global route ran at 5 threads, detailed routing at 6.
Every figure rests on the abstract SRAM models and is an estimate. The grid
fix of `top-local-port-straps.rst`_ came after this floorplan and is not in
it.

Clock stage
-----------

The clock-gate clones (214, behind the top's five gates) are now cut from
the register tree before it is built and hung on a tree of their own from
the net that the gates sat on: 35 buffers in 3 levels. The tree's root is
then padded by the gap between the means of the ungated and gated
registers::

    registers at SS before padding: ungated 563.8 ps, gated 535.6 ps
    registers at SS after padding: ungated 560.4 ps, gated 550.5 ps

The scan clocks reached their partitions within 12.1 ps of ``clk``'s
arrival there, and setup after the tree's repair was met (+0.1 ps on the
flow SDC, every mode). Every group of partition pins kept 60 ps on ``clk``
except two, at 10.9 ps with 18 endpoints each: the crossbar outputs of
``u_port_xp`` and the crossbar inputs of ``u_port_ym``.

Hold repair started at -177.8 ps on 3,539 endpoints and stopped at its cap
of 4,511 buffers (10% of the instances) with -83.2 ps and a TNS of -16.8 ns
left, for 44,500 cells in all. A look at the clocked database at FF with
placement parasitics put most of the remaining endpoints on the input SRAMs'
write data (``u_local.u_input.gen_slice[*].u_ram.u_ram/wdata_in``, -38.5 ps
at worst there), with scan inputs next. The worst of them reads::

    u_local.u_input.u_in_gate.u_icg_clone34/GCLK              268.6 ps   write-data register's clock
    clkbuf_5_16__f_router_clk/Y                               300.2 ps   register tree leaf
    u_local.u_input.gen_slice[5].u_ram.u_ram_wclk_driver/Y    371.7 ps   SRAM write-clock driver, +71.5 ps
    library hold time                                          50.0 ps
    slack                                                     -38.5 ps

The SRAM's write clock comes 107 ps after its write-data registers' clock
at FF, 71.5 ps of it in the SRAM's own clock driver and its wire from the
leaf, and the SRAM model asks 50 ps of hold on top. The rest of the gap
lies between the gate tree and the register tree's leaf at FF, although the
padding brought their means at SS within 10 ps; how it splits was not
measured. A write-clock driver placed at its leaf would remove most of the
71.5 ps, which was not tried.

.. list-table::
   :header-rows: 1

   * - figure after the clock stage
     - third pass (clones on their stand-ins' leaves)
     - fourth pass (clones on a tree of their own)
   * - partition views
     - first pass, routed
     - fourth pass, clock stage
   * - setup after repair (SS)
     - -181.0 ps on 143 endpoints
     - +0.1 ps
   * - hold endpoints before repair, worst
     - 1,982, -159.4 ps
     - 3,539, -177.8 ps
   * - hold buffers (cap 10%), left after repair
     - 4,510, -25.2 ps
     - 4,511, -83.2 ps
   * - cells after the clock stage
     - 44,479
     - 44,500

The two passes ran on different partition views and placements, so the
table does not isolate the gate tree.

Routing
-------

Global route left 2 congested edges in 24 minutes, as in the third pass.
Detailed routing, with its rounds bounded (``TOP_ROUTE_ROUNDS=1``), ran its
first round to the end for the first time::

    Completing 60% with 87239 violations.   elapsed time = 00:59:36
    Completing 100% with 168515 violations. elapsed time = 01:56:15
    Number of violations = 175314.

.. list-table:: Violations after the first round, by type and layer
   :header-rows: 1

   * - type
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - end-of-line keep-out
     - 18,114
     - 13,660
     - 25,756
     - 12,754
     - 5,102
     - 738
   * - short
     - 12,098
     - 11,064
     - 8,382
     - 5,492
     - 3,196
     - 1,474
   * - end of line
     - 4,038
     - 4,036
     - 4,477
     - 2,257
     - 674
     - 188
   * - metal spacing
     - 2,889
     - 6,645
     - 3,147
     - 2,035
     - 879
     - 287

Cut spacing on V3 to V6 adds 16,327. The router took 22.8 GB at its peak.
A bound of one round still runs the first optimisation round, which took
another 100 minutes and left 62,638 violations. Fill followed, and the final
stage wrote the top's database, netlist and GDS with the partitions' own
layouts, so the top has a routed database and a GDS for the first time,
with those violations in it.

The router's report lists each type up to 10,000 entries (40,834 listed).
Counted in squares of 20 um, they lie in the centre's logic above the SRAM
rows (y = 140 to 180 um, x = 60 to 160 um, up to 4,926 in one square) and,
fewer, between and beside the SRAM rows; almost none lie over the
partitions or in the channels. The dense logic at the top of the centre,
not the wires over the SRAM rows, is where the router runs out of room.

A sign-off run of this routed top was started once the GDS was written. It
stopped at once on the netlist: each SRAM write-clock driver and its net
shared a name, which sign-off's netlist reader refuses. The clock stage now
names those nets apart and the final stage renames any net named like a cell
(46403ff); the final stage was run again with that rename on this database
(17 nets) and sign-off started again (below).

.. image:: pictures/tonalite_mdu_fourth_final.png

First sign-off run of the routed top
------------------------------------

``signoff run signoff/tonalite_mdu.toml -j 8`` on the renamed final
database, with the routed partitions' own views and GDS, ran in full in
63 minutes (runs/signoff/tonalite_mdu-fourth.txt). The top passes design,
bench, coverage, antenna, placement, size, grid, equiv, gatesim, parasitics,
power, corners, rtl, mutants, sdc, constrained and exceptions; those with
pending rows of their own failed only on those rows, which are now removed.
structure failed only on three constant AHB read-data bits and five unread
AHB inputs, which are now listed under ``[[allow]]`` with their reasons; a
run of that check alone then passed. The rest is open:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup in func at SS -1.204 ns on 4,089 of 16,818 endpoints
       (``u_port_xp/xb_out_flit[33]`` to ``u_port_ym/xb_in_flit[33]``), hold at
       FF -75.7 ps on 1,922 endpoints (input SRAM write data)
   * - electrical
     - 2,710 pins over the slew limit at SS, 23 over capacitance
   * - lvs
     - 847 shorts, from the router's violations
   * - ir
     - 79.6% (VDD) at ``u_port_ym``'s single feed point, on the grid from
       before `top-local-port-straps.rst`_
   * - macros
     - the partitions' LEFs of the clock stage differ from the routed ones in
       their obstructions (12 places each)
   * - crossings
     - 40,816 capture-mode crossings between ``scan_clk_top`` and the
       partitions' scan clocks without an entry, not yet traced
   * - routing, drc
     - the router's own faults, seen again by the checker (36 of 40 rule
       items fail) and by DRC (M4.S.2 2,307, M5.S.2 993, M4.AUX.3 654 and
       9 more rules)
   * - clocks
     - port skew on ``clk`` 84.0 ps at SS against 44.4 (``u_local.peer_ready_q``,
       4 of 1,066 port registers over), clock slew at TT 65.5 ps against 60
       on 7 of 5,442 pins (``u_local.u_input.gen_head[2]`` payload registers)
   * - levels
     - both partitions' own runs end SIGNOFF FAIL on their open rows

The crossings row had a cause in the project's configuration: in
signoff/tonalite_mdu.toml, ``patience`` and ``related_clocks`` stood after the
``[vars]`` table and so belonged to it, and sign-off never read them as
settings. They now stand before it (6f405d1), and a run of crossings alone
then passed (runs/signoff/tonalite_mdu-crossings-fix.txt). The whole run was
then made again on the same database with ``--record`` and ``-j 4`` (7,495 s,
runs/signoff/tonalite_mdu-fourth-recorded.txt, figures in runs/signoff.csv):
20 checks pass, crossings among them, and the same nine stand open.

These figures are those of a layout whose router left 62,638 violations, so
slack, slew and LVS say more about the route than about the design.


Shift IR on the mended grid
---------------------------

A second top was built up to placement from the flow of commit bd82b6e, on
the routed fourth-pass partitions' own views, so that its grid has the M7
straps over ``u_port_ym`` (`top-local-port-straps.rst`_). ``make
scan-shift-tonalite_mdu`` flushed all 40 chains on it (23,283 flops), and
``make shift-ir`` then solved every level on that activity, the partitions
on their routed databases and the top on its placed one:

.. list-table::
   :header-rows: 1

   * - level, worst window
     - VDD
     - VSS
     - limit
     - before (`top-shift-ir.rst`_)
   * - ``mdu_port_ew`` (``u_port_xp``)
     - 0.508%
     - 0.579%
     - 1%
     - 0.443%, 0.595%
   * - ``mdu_port_ns`` (``u_port_yp``)
     - 0.984%
     - 1.171%
     - 1%
     - 0.767%, 0.768%
   * - ``tonalite_mdu``
     - 5.317%
     - 4.968%
     - 2%
     - 52.9%, 48.3%

The top's worst node is still a partition's single feed point, now 33.5 mV
at ``u_port_ym`` in its own phase against 333 mV before, and 31.3 mV at
``u_port_yp`` on VSS. ``mdu_port_ns`` fails on VSS at 7.38 mV, at the same
node beside the class-table SRAM's clock driver (17.6, 51.3 um) where
sign-off's multicast case fails. Both cases' maps are in ``runs/pictures``
(``*_ir_shift_*`` and ``*_ir_multicast_*``; the top has no multicast map,
since it has had no sign-off run).

.. _top-local-port-straps.rst: top-local-port-straps.rst
.. _top-shift-ir.rst: top-shift-ir.rst

Flat timing of the routed top
-----------------------------

``make flat-timing`` ran on the routed top (its final stage's own extraction,
written by ``flow/top_report.tcl``) with the fourth-pass partitions, every
mode at SS and FF, in about 20 minutes on 2 threads. Every loaded driver had
parasitics. The output is in runs/flat-timing-fourth.txt, and it fails:

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS (ps)
     - hold at SS (ps)
     - hold at FF (ps)
   * - func
     - -1,455.7 (``u_port_xp`` to ``u_port_ym``, crossbar bit 33)
     - -61.3
     - -75.7
   * - capture
     - -995.4 (``u_port_yp`` to ``u_port_ym``)
     - -102.2
     - -82.0
   * - shift
     - -274.0 (``u_port_ym`` to the top)
     - -102.2
     - -82.0

Inside each partition the figures equal the partitions' own sign-off runs
(-5.1 ps in ``mdu_port_ew``, -48.9 ps and a 2.8 ps hold miss in
``mdu_port_ns``). The paths between levels fail on the same long crossbar
wires that fail the top's own sign-off, and hold at FF on the input SRAMs'
write data. The worst hold in capture and shift runs from ``u_ahb.ack_seen``
into the scan input of the router reset synchronizer's first stage.
