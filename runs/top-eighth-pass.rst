Top, eighth pass
================

The eighth pass builds the top again from its grid to GDS on the final
views of the signed-off partitions (sixth pass, after their patch stage), with
``make final-top TOP_ECO=0 TOP_THREADS=12 TOP_ROUTE_ROUNDS=16`` from commit
dc9ba5a, and the top's ECO stage was then run on the routed database. It is
the first full pass with the unpadded gate roots (0f5b111). Every figure
rests on the abstract SRAM models and is an estimate.

What the seventh pass's layout showed
-------------------------------------

The worst setup paths of the seventh pass (-309.4 ps and -297.5 ps at SS)
ended on the reset and configuration pins of ``u_port_xm``, which sit on its
inner edge at y = 190 um, at the far end from the configuration registers
in the centre. Their last wire alone took 0.42 ns (``rebuffer22170`` to
``u_port_xm/rst_n``, 1.27 ns slew) and 0.60 ns (``place13682`` to
``u_port_xm/cfg_node_y[3]``). The routed DEF shows why: from the channel
below ``u_port_xm`` the wire ran out to x = 1.27 um, up the die's left edge
to y = 241 um, along the die's top edge and back down to the pin, some
470 um where the channel offered 126 um. Between the die edge and each
partition's outer edge lies a strip 2.16 um wide with no rows, which only
the link wires cross; to the global router its layers were free while the
channel beside ``u_port_xm`` was full, and M2 to M6 over the partition are
blocked. 46 nets ran along these strips for more than 10 um: 23 the whole
length of ``u_port_xm``'s outer edge (176 um each; every configuration and
reset wire of ``u_port_xm``, and two crossbar wires, among them
``wire22149`` to ``wire22148`` on the crossbar path from ``u_port_yp`` to
``u_port_ym``, whose slew of 0.626 ns was the worst of the 1,039 slew pins),
25 along its top, 28 along the bottom edge under ``u_port_ym`` (the static
``test_mode`` net for 176 um, a scan-enable net and local-port wires) and
one scan output along ``u_port_yp``'s top. No buffer can stand in a strip,
so repair never saw these wires as it placed its buffers on straight trees.

The DRC of the seventh pass flagged V8 width and spacing in the far-net
bars over the partitions (flow/top_grid.tcl). Those bars' M8 to M9 via
arrays were laid side by side at the array's own width, and over the far
net's own M9 straps on top of the grid's arrays, so that cuts of two arrays
overlapped. On the seventh pass's grid 59,850 pairs of V8 cuts in one row
stood closer than the 57 nm rule; sign-off's deck sampled 125 of 625
windows and so reported 1,818 V8.W.1 and 639 V8.S.1-2 of them.

Changes
-------

- Die margins (flow/top_route.tcl, 50d0de6 and dc9ba5a): each strip along
  the left, top and right edges gets a barrier every 10 um, a blockage
  0.4 um long across the strip on each layer that runs along it (M3, M5
  and M7 on the left and right, M2, M4 and M6 on the top), 198 in all. The
  link wires still cross on their own layer. A first global route with
  barriers on the bottom strips too left 83 congested edges, 13 of them at
  those barriers on local-port wires, which have no horizontal layer over
  ``u_port_ym``; the bottom strips therefore stay open. The final stage
  removes the blockages before it writes the database, DEF and GDS.
- Far-net bar vias (flow/top_grid.tcl, 28055ef): each array keeps 0.1 um
  from its neighbours and from the grid's own arrays. On the new grid no
  two V8 cuts of a row stand closer than 57 nm (a check on the database;
  sign-off's DRC is the judge). The bars hold 168 arrays, and 252 places
  were left to the grid's own arrays there.
- The top ECO's route retries when the router stops with DRT-1231, as the
  partitions' patch stage does.

Clock stage
-----------

With the gate roots unpadded (0f5b111), the clock stage put the ungated
registers at 604.4 ps and the gated ones at 562.1 ps at SS (mean register
547.1 ps). Its hold repair started from -93.1 ps (-36.9 ns, 2,805
endpoints, worst on a scan hop in the deposit unit) and stopped at its cap
of 4,507 buffers with -10.6 ps and -2.5 ns left, worst on a link input
(``u_port_xp/rx_flit[297]``), against -23.5 ps and -7.7 ns in the seventh
pass. The stage took 841 s.

Global route
------------

The global route left 44 congested edges (26 in the seventh pass), none
after its repair, with 1,009,434 um of wire. Its repair found 342 slew
misses and inserted 298 buffers, and setup repair on the global route's
parasitics ended at +2.5 ps above its 40 ps margin with four endpoints
short (``u_port_ym/rx_valid``), where the seventh pass left -94.6 ps on a
crossbar input. The stage took 1,919 s (2,755 s before).

Detailed route and final stage
------------------------------

Sixteen rounds took 5,752 s on 12 threads:

.. list-table::
   :header-rows: 1

   * - rounds
     - eighth pass
     - seventh pass
   * - 1 to 4
     - 38,873, 17,431, 16,712, 2,778
     - 46,420, 18,574, 18,285, 3,611
   * - 5 to 8
     - 1,317, 735, 508, 419
     - 1,431, 938, 645, 560
   * - 9 to 12
     - 374, 349, 291, 220
     - 476, 385, 284, 194
   * - 13 to 16
     - 216, 213, 207, 181
     - 158, 138, 126, 115
   * - left in the database
     - 174
     - 106

Of the 174 (117 shorts, 31 end-of-line keep-outs, 17 spacing), 59 sit in
one cluster of the centre's logic at x = 153 to 155 um, y = 162 to 170 um,
80 touch a partition's obstruction at its inner edge (38 ``u_port_xm``, 31
``u_port_ym``, 11 ``u_port_xp``) and 35 lie elsewhere.

No wire now runs along the left, top or right strips. 25 nets still run
more than 10 um along the open bottom strip (1,079 um in all, against
6,121 um on 46 nets before), the longest the static ``test_mode`` net
(177 um) and local-port wires.

The flow's report on the final database (``timing_6_final``, extraction of
the routed wires; the final stage took the route stage's database, see
below):

.. list-table::
   :header-rows: 1

   * - figure
     - seventh pass
     - eighth pass
   * - setup WNS, TNS at SS
     - -309.9 ps, -6.35 ns
     - -79.5 ps, -3.58 ns
   * - configuration and reset pins of ``u_port_xm``
     - -309.9 ps
     - +94.4 ps
   * - crossbar inputs of ``u_port_ym``
     - -264.1 ps
     - -77.3 ps (``u_port_yp/xb_out_flit[36]`` to
       ``u_port_ym/xb_in_flit[36]``)
   * - hold WNS, TNS
     - -67.4 ps, -32.8 ns
     - -18.9 ps, -3.06 ns
   * - SLVT share
     - 4.4%
     - 3.7%

The worst path now runs from ``u_port_yp``'s crossbar output through the
multiplexer ``_40460_``, which placement put at (59.9, 123.7 um) in the
channel beside ``u_port_xm``, and a BUFx3 whose wire to ``u_port_ym``'s pin
takes 254 ps with 790 ps of slew.

The top's ECO stage
-------------------

The ECO stage's extraction and repair ran on the routed database. Before
it, on the flow's extraction: setup -79.5 ps (-3.58 ns), hold -18.9 ps,
924 slew misses, 44,807 cells. Its repair inserted and resized cells to
46,575 and left, on the old wires, setup +3.6 ps with no negative slack,
hold -10.2 ps and 133 slew misses, with 5,354 nets changed. In the first
attempt the incremental global route of those nets ran for 20 minutes with
one thread busy and wrote nothing, and it was stopped. Its rip-up rounds
are now bounded as in the route stage (97740ad); with that bound it left no
congested edge. The ECO's detailed route had started when the machine was
shut down, so this pass has no routed ECO database.

Sign-off
--------

``signoff run --record -j 12`` ran on the final stage made from the route
stage's database (``TOP_ECO=0``). Before the shutdown it had passed lock,
corners (14 of 14), bench (19 of 19), equiv, rtl, mutants and exceptions,
and found clocks open: port skew of 67.2 ps at SS against 44.44 ps, at
``u_local.u_input.entry_route[34][6]``, a route-entry register of the
local input. The
other checks had not reported. The
pass was built again on a new machine as the ninth pass
(`top-ninth-pass.rst`_).

.. _top-ninth-pass.rst: top-ninth-pass.rst

.. image:: pictures/tonalite_mdu_eighth_final.png

