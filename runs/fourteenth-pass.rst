Fourteenth pass
===============

Writes cut by a fabric reset
----------------------------

The AHB-Lite slave takes ``HWDATA`` on the edge that ends a write's first
data-phase cycle and raises its request there. A fabric reset reaches the
slave two ``fab_clk`` edges after the pin is first sampled low, so a write
whose address was sampled on edge A-1, with the pin falling just after it,
still took ``HWDATA`` on edge A and raised its request; the slave dropped
it on edge F = A+2. The ``clk`` side's fabric reset, synchronized from the
pin, could end before F after a 2-cycle reset, so the request was still
seen and the write was carried out with whatever ``HWDATA`` held after the
pin fell. A master on the same reset no longer drives the write's data by
then (AMBA 3 AHB-Lite, reset), and ``CLASS``, ``NODE`` and ``CTRL`` took
values that no master wrote. A pin that fell less than one ``clk`` cycle
before edge A could also let the ``clk`` side see the request before its
own reset arrived.

Two changes to the top's crossing mend it:

- The ``clk`` side leaves the fabric reset only once the slave's own
  synchronized reset, passed into ``clk`` by a third synchronizer, has
  ended too, so the request that the slave raised after the fall has
  dropped by then (``mdu_reset``).
- The ``clk`` side carries out a request only after seeing it for two
  cycles (``mdu_cfg``). The pin's synchronizer on ``clk`` then always
  resets it first when the pin fell before the slave took the data.

The second adds one ``clk`` cycle to every access. Measured over 400
accesses of each kind at the rated clocks, a single ``NODE`` access took
5 wait states (4 or 5 before), a ``CLASS`` read 6 or 7 (6), a ``CLASS``
write 20 (19 or 20), and accesses whose address phase overlapped the
previous data phase 6 or 7 (``NODE``) and 21 or 22 (``CLASS`` writes), as
before. The interface specification now gives 5 to 8 wait states and 20
to 24 for a ``CLASS`` write; the lower bound follows from the request's
three ``clk`` edges before it is carried out (over 2.67 ns), which always
miss the first ``fab_clk`` edge of the acknowledge's synchronizer.

The last part of the ``fabric_reset`` run cuts 140 writes: 64 with the
pin 25 ps after edge A-1 over the four quarters of the ``clk`` phase
(``CLASS[57]``, ``NODE`` with five unicast probes after each, ``CTRL``),
12 with the address on A-2, a 3-cycle reset or a later rise, and 64 with
the pin falling 0.5, 1.0, 1.5 and 1.85 ns after edge A-1, with and without
a ``clk`` edge between the fall and edge A. The master drives other data
(case a) or zero (case b) from the fall, and each register is read back on
edge F+30. Writes that landed with other data, per 8 or 32:

.. list-table::
   :header-rows: 1

   * - RTL
     - fall 25 ps, (a) and (b) of 32
     - fall 1.5 and 1.85 ns, (a) and (b) of 8
   * - before the mend, STAGE_DEPTH 1 and 3, seeds 1 to 4
     - 6 to 8 each
     - 4 each
   * - ``mdu_reset`` change alone
     - 0
     - 4 each
   * - ``mdu_cfg`` change alone
     - 0
     - 0
   * - both
     - 0
     - 0

Falls at 0.5 and 1.0 ns failed 1 to 3 times in 8 before the mend. With
both changes all twelve runs pass at STAGE_DEPTH 1 and at 3, and
``fabric_reset`` passes with seeds 1 to 4 at both depths; ``make xcheck``
passes. The ``mdu_cfg`` change alone passes every case, since after a
2-cycle reset the ``clk`` side gets at most one look at the request before
the slave drops it; no case shows that the longer reset is needed at the
rated clocks, and it stays for clock ratios where the ``clk`` side would
look twice. Known limits of the cases: the late slots sit on an 8 ps grid
and are barely spread, no traffic runs during the cuts apart from the
``NODE`` probes, and the ``CTRL`` cuts write 1 over 1.

The same cause let a 2-cycle fabric reset leave a stale acknowledge for an
access to a register other than ``CLASS``, which the previous pass listed
from the RTL alone; it no longer arises, since the ``clk`` side stays in
reset until the slave's request has dropped.

Partitions
----------

The build folder of the earlier passes was gone, so both partitions were
laid out again from synthesis on 9011a9b, whose partition modules are
those of 7806972, with the same commands as the twelfth pass: ``make
final-X ECO=1 THREADS=4``, ``signoff run --only parasitics``, the patch
stage at 4 threads (``PATCH_SETUP_MARGIN=15`` on ``mdu_port_ew``) and
``signoff run --record -j 3``. The two builds ran side by side in 2 hours 4
minutes. The layouts are not those of the twelfth pass: the same flow on
the same RTL gave slightly different figures on this machine (before the
ECO, -129.6 ps against -124.7 ps on ``mdu_port_ns``), so both were signed
off again.

.. list-table::
   :header-rows: 1

   * - figure
     - ``mdu_port_ew``
     - ``mdu_port_ns``
   * - before the ECO (own extraction): setup, hold
     - -8.2 ps, +3.5 ps
     - -129.6 ps, -16.2 ps
   * - after the ECO (own extraction): setup, hold
     - +7.2 ps, +6.9 ps
     - +11.3 ps, +4.3 ps
   * - patch on sign-off's SPEF
     - 83 nets changed
     - 60 nets changed, 2 nets split by a buffer
   * - sign-off
     - SIGNOFF PASS, 27 checks; setup +15.1 ps, hold +10.0 ps
       (runs/signoff/mdu_port_ew-fourteenth.txt)
     - SIGNOFF PASS, 28 checks; setup +12.6 ps, hold +10.0 ps
       (runs/signoff/mdu_port_ns-fourteenth.txt)
   * - static IR (sign-off), VDD and VSS
     - 0.59%, 0.62%
     - 0.56%, 0.56%
   * - routed cells, SLVT share
     - 30,105, 5.8%
     - 30,684, 3.8%

Sign-off's mutation check left the same survivors as the thirteenth pass:
bit 3 of ``owed`` and the per-entry write of ``entry_side`` on both
levels, and ``go_west`` in the X+ continuation on ``mdu_port_ns``.

Top: synthesis to the clock tree
--------------------------------

The top was synthesized on 9011a9b (34,942 cells), placed (-4.2 ps on the
flow's estimate, 39,435 cells) and clocked on the partitions' final views
of this pass, at 12 threads (``TOP_THREADS=12``). The clock stage came out
as on the thirteenth pass: -71.9 ps in every mode, 45,137 cells, the
ungated registers at 604.3 ps and the gated ones at 474.2 ps at SS, and
hold repair stopped at its cap of 4,487 buffers with 5,756 endpoints short
at its start. The clock-pin step's first global route left 31 congested
edges (78 on the thirteenth pass).

Hold repair at the cap
----------------------

Hold repair was run again on the stage's database from before it
(``4_cts_setup.odb``), in sessions apart from the flow, and the endpoints
that it left were listed, worst over SS and FF:

.. list-table::
   :header-rows: 1

   * - endpoints left
     - before repair (FF)
     - repair as in the flow
     - hold cells alone
   * - link inputs and the partitions' ``scan_in`` and handshake pins,
       from ports (wires kept out of repair)
     - 4,264
     - 4,264, -696.9 ps
     - 4,264, -696.9 ps
   * - input SRAM write data
     - 640
     - 634, -63.2 ps
     - 0
   * - scan hops into top registers
     - 737
     - 270, -159.4 ps
     - 4, -23.9 ps (from ``scan_in`` ports)
   * - partition crossbar inputs
     - 1,213
     - 48, -48.1 ps
     - 0
   * - other top registers and partition pins
     - about 520
     - 28
     - 0
   * - cells added
     -
     - 4,487 ``BUFx2``, at the cap
     - 3,262, nearly all ``HB4xp67`` (RVT), stopped on its own

In the flow, repair had the kit's LVT hold cells and every buffer to choose
from, and took ``BUFx2`` (RVT) each time. It adds some 8 ps at FF, so repair
strung up to 13 of them on one SRAM data bit (the input SRAM write data
needs 50 ps of hold) and 11 on a ``source_flit`` bit, and reached the cap
with some thousand endpoints still short. With plain buffers barred and
the LVT and RVT hold cells free, the same repair mended every endpoint but
the link wires with 3,262 cells. The link wires' -697 ps at SS is the
test-mode timing of the link and chain pins from the clock's ideal edge,
which the README's open items describe; the listing does not separate
the modes.

Top: global route
-----------------

The global-route stage routed afresh with 15 congested edges (19 on the
thirteenth pass) and none after repair. Its setup repair started from
-213.8 ps on 4,086 endpoints and ended at -54.5 ps, the worst at
``scan_out[31]``, with 1,806 endpoints under its 40 ps margin (repair's own
figures on the global route's parasitics; the thirteenth pass ended at
-86.4 ps). The stage took 103 minutes at 12 threads on a machine that was
also running other jobs. The detailed route started from this database at
02:25 at 12 threads, bounded at 16 rounds.

Trial: the clock stage with hold cells alone
--------------------------------------------

The clock stage was run once more from the same placement, outside the
flow (3 threads), with ``repair_link_hold`` barring every ``BUF*`` cell and
freeing the kit's LVT and RVT hold cells (``HB*``) for its repair only, and
restoring the flow's cell list after it:

.. code-block:: tcl

   set buffers [get_lib_cells BUF*]
   set_dont_use $buffers
   unset_dont_use [get_lib_cells {HB*_ASAP7_75t_L HB*_ASAP7_75t_R}]
   repair_timing -hold -hold_margin 10 -max_buffer_percent 10
   unset_dont_use $buffers
   foreach pattern $::dont_use_cells {
     set_dont_use [get_lib_cells $pattern]
   }

.. list-table::
   :header-rows: 1

   * - figure after the clock stage (flow's report, SS)
     - flow
     - trial
   * - standard cells
     - 45,137
     - 43,904
   * - hold repair
     - stopped at its cap (4,487 cells)
     - ended below the cap
   * - setup WNS, every mode
     - -71.9 ps
     - -71.8 ps
   * - setup TNS, every mode
     - -19,589.8 ps (1,083 endpoints on clk)
     - -31,610.4 ps (1,308 endpoints on clk)

The trial mends every hold miss that repair may touch and saves 1,233
cells, but costs 12 ns of setup TNS on 225 more endpoints, since a hold
cell adds far more delay at SS than at FF; the flow's global-route repair
works on those. It was not taken into the flow, because the route of this
pass had already started on the flow's clock stage. The trial went on
through the clock-pin step (5 congested edges at its first global route,
against 31) and into the global-route stage (10 congested edges, against
15), whose setup repair was still in its last round when this record was
written:

.. list-table::
   :header-rows: 1

   * - global-route repair, end of round
     - flow
     - trial
   * - start
     - -213.8 ps, 4,086 endpoints
     - -350.5 ps, 4,453 endpoints
   * - round 1 (partition pins late by 70 ps)
     - -124.5 ps, 3,890 under margin
     - -125.4 ps, 3,801
   * - round 2 (early by 70 ps)
     - -38.1 ps, 1,075
     - -95.6 ps, 2,272
   * - round 3 (on time, 40 ps margin)
     - -54.5 ps, 1,806
     - not ended

The trial routes with less congestion but leaves setup further behind at
global route, with the local input's head registers
(``gen_head[0].gen_present.payload_q``) among the worst endpoints. It is
the next step for the top, weighed against the setup that the hold cells
cost there.

Top: where the detailed route's violations lie
----------------------------------------------

The detailed route (12 threads) left these violations after each round,
against the thirteenth pass (7 threads):

.. list-table::
   :header-rows: 1

   * - round
     - 0
     - 3
     - 6
     - 8
     - 10
     - 12
     - 13
     - 14
     - 15
   * - fourteenth pass
     - 52,919
     - 4,607
     - 1,139
     - 861
     - 529
     - 285
     - 194
     - 156
     - 148
   * - thirteenth pass
     - 51,272
     - 6,423
     - 2,634
     - 1,947
     - 1,325
     - 967
     - 912
     - 825
     - 809

The sixteen rounds took 106 minutes, against some four hours on the
thirteenth pass. Of the 148 violations left (72 shorts, 38 end-of-line
keep-outs, 26 spacing; M2 52, M4 42, M6 22), 61 lie at the inner edge of
``u_port_xm`` (44 of them against the partition's own obstruction) and 86
in the local input's band described below, 60 of them in the tile at
(140, 160) um; the ninth pass left 100, 70 of them at the partitions'
inner edges. The route stage's database carries them; the ECO stage's
route, which works on them, has not run. The report of the second round (21,629 listed, end-of-line keep-outs capped at
10,000) was binned by type, layer and 20 um tile:

- by layer: M2 9,159, M3 6,280, M4 3,977, M5 849, vias 1,145, the rest
  under 200; by type: end-of-line keep-out 10,000, shorts 4,362, spacing
  3,252, end-of-line spacing 2,626, cut spacing 970;
- by region: 21,459 in the centre, 170 at the partitions' edges (129 at
  ``u_port_xm``), against 70 of 100 at the inner edges on the ninth pass;
- by tile: the band from y = 140 to 180 um and x = 60 to 160 um holds about
  half, led by (140, 160) with 2,950 and (120, 160) with 1,789; the rest of
  the centre has a few hundred a tile at most.

That band holds the local input's control logic: in the 40 um square at
x = 120 to 160, y = 140 to 180 lie some 4,100 cells, among them 475 scan
flops and many AO22, AO221 and AO32 cells of ``entry_side``,
``entry_route``, ``owed`` and ``fetch_addr``, at 39 to 46% of each tile's
area and with few hold buffers. The violations are on M2 and M3, where the
cells' pins are reached, so the band is hard to route locally although the
global route shows no congested edge there. The control logic grew when
table writes began to wait for older lookups (7806972), which the ninth
pass did not have. Spreading those cells at placement (padding on the
local input's logic, or a lower density there) is the change to try
before the next detailed route; it has not been run.

Top: final stage and a partial sign-off
---------------------------------------

The route stage ended with 117 violations after its last round (a
seventeenth, which the bound of 16 lets the router run). The final stage
was made from the route stage's database (``TOP_ECO=0``, no ECO) and
``signoff run --only routing,slack -j 8`` ran on it; the other checks,
among them DRC, LVS, IR and the bench, were not run. Both ended OPEN
(runs/signoff/tonalite_mdu-fourteenth-route-stage.txt, with the pending
rows' reasons, which are the ninth pass's, left out):

.. list-table::
   :header-rows: 1

   * - item
     - worst
     - endpoints short
   * - setup, func, SS
     - -213.1 ps (``u_port_ym/xb_dropped`` to ``u_cfg.dropped_q[3]``)
     - 1,874 of 17,104
   * - setup, capture, SS
     - -194.9 ps
     - 306
   * - output setup, func, SS
     - -53.8 ps (``u_port_yp/scan_out[7]`` to ``scan_out[31]``)
     - 4
   * - hold, func, SS / TT / FF
     - -212.6 / -194.3 / -188.1 ps (``scan_in[7]`` to a local input
       register's scan input)
     - 2,063 / 2,520 / 2,773 of 17,040
   * - hold, capture, SS / TT / FF
     - -707.0 / -518.0 / -410.4 ps (link inputs, ``xp_rx_flit[2]``)
     - 2,332 / 2,559 / 2,805 of 17,101
   * - output hold, func and capture, FF
     - -4.2 ps (``loc_dep_flit[493]``)
     - 17 and 20
   * - routing
     - 4 of 18 items pass: shorts on M2, M4, M5 (23 and 14 of them at
       ``u_port_xm``'s inner edge, x = 54 um), end-of-line and spacing
       faults around (148, 175) um in the local input's band
     -

This is the route stage's layout before any ECO: the ECO stage, which
repairs timing on the extracted top and reroutes the leftover violations,
and the clock stage's hold repair that stopped at its cap both weigh on
these figures. The hold misses in capture at the link inputs are the
test-mode timing of the link pins from the clock's ideal edge.
