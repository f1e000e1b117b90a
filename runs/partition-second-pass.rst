Second pass of the partitions
=============================

Both partitions were built again from synthesis at commit cccd78e, with the
clock stage of `partition-clock-tree.rst`_, the SRAM grid pairs of
`partition-sram-grid.rst`_ and the synthesis that keeps array words apart,
and with the two fixes below (committed as 6da3bae). ``make final-ns`` and ``make final-ew`` ran
side by side at 4 threads each, and ``signoff run`` ran in full on the
routed ``mdu_port_ew``.

``mdu_port_ew`` now routes: its global route ended with no overflow and the
detailed router with no violation, and it has a GDS, reports and views.
Sign-off fails on it mostly for one flow fault found here, a cell and a net
of the clock stage that share a name. ``mdu_port_ns`` passed global route
with 17 overflowing gcells at the second attempt and was still in detailed
routing when this record was written, so it has no GDS and no sign-off run
from this pass.

Global route that never ended
-----------------------------

In the earlier try of this flow, ``mdu_port_ns``'s first global route left
20 overflowing gcells, repair moved cells by only 0.18 um on average, and the
stage took the incremental reroute. That reroute ran for 94 minutes without
an end. The stage left the incremental route the router's default of 50
rip-up rounds.

``flow/global_route.tcl`` now gives the incremental route 5 rounds (one after
a large legalization move). When it leaves overflow, the block is routed
afresh with the first route's 50 rounds. Every route runs with ``-verbose``,
and the stage reads the total overflow from the router's congestion table,
writes it to ``reports/5_1_global_route.txt`` and stops above 25 gcells. A
database that misses the limit is written as
``5_1_global_route_congested.odb``, so detailed routing never starts from
it, and a route whose table cannot be read stops the stage as well.

The first run with the bounded rounds is the limit's first failure. On
``mdu_port_ns`` the incremental route with 5 rounds ended after a few minutes
with 53 overflowing gcells, and a fresh route with 20 rounds with 27::

    global route of mdu_port_ns ends with 27 overflowing gcells (fresh route, first route 20)
    FAIL: global route of mdu_port_ns leaves 27 overflowing gcells, more than 25

The fresh route now has as many rounds as the first one.

The second run of the stage on the same clock tree database ran 4,417 s.
The first route left 20 overflowing gcells, the incremental route 53 after
repair, and the fresh route 17, under the limit::

    legalization moved cells by 0.18 um on average
    global route of mdu_port_ns ends with 17 overflowing gcells (fresh route, first route 20)

All of ``mdu_port_ns``'s overflow is on horizontal edges over and beside the
SRAM of ``gen_slice[7]`` (x = 110.2 to 118.6 um), at the end of the receive
side. After repair it sits in one column of gcells at x = 114.0 to 114.6 um,
from y = 1.7 to 50.7 um. It was not looked into further.

Congestion beside the input buffer SRAMs of ``mdu_port_ew``
-----------------------------------------------------------

In ``mdu_port_ew`` both SRAMs of an input buffer pair stand across the
partition, the outer one 5.4 um in from the link pins and the inner one a
10.8 um channel further in. The four pairs touch end to end, so the eight
SRAMs form a wall from y = 2 to 119 um between the link pins and the head
registers, and only M6 crosses it. In ``mdu_port_ns`` the same channels run
from the link pins to the head registers and open a street on every layer.

The earlier try's first global route overflowed on 1,164 gcells. Of the 850
congested edges in its report, 596 were horizontal and 482 of those had a
capacity of 6, which is M6 over an SRAM. They lay over the outer SRAM of the two lower pairs (x = 38 to 46 um)
and between it and the pins. Most of the nets there are chains of hold
buffers that run from the band outside the SRAMs to the channel behind the
outer SRAM and back, for example::

    hold4482 (35.9, 33.8) BUFx2   driven from hold9062 (48, 22), drives hold6911 (36, 34)
    hold4491 (36.2, 22.1) BUFx2   driven from hold9068 (51, 7), drives hold6951 (49, 10)

The band between the outer SRAM's halo and the core edge was 4.8 um wide.
Placement filled it to 57% with the input register and its logic, and the
tree stage's hold repair added about 200 buffers in every 10 um of its
length, on the ``rx_flit`` inputs, whose minimum input delay is zero at the
registers' mean clock arrival, and on scan hops between the band's flops. That took the band to 90%, and the
legalizer put the rest in the channel behind the outer SRAM, the nearest
free rows. Each buffer there crosses the SRAM twice on M6.

.. list-table::
   :header-rows: 1

   * - ``mdu_port_ew`` after the tree stage
     - older flow
     - earlier try
     - with the fix
   * - band outside the outer SRAMs, free width
     - 4.8 um
     - 4.8 um
     - 6.9 um
   * - hold buffers in the channel
     - 695
     - 616
     - 192
   * - nets with pins on both sides of the outer SRAMs, hold chains
     - 529
     - 630
     - 243
   * - the same, all nets
     - 969
     - 1,025
     - 780
   * - the same, most in 10 um of y
     - 116 (y = 30 um)
     - 170 (y = 10 um)
     - 78 (y = 30 um)
   * - wire length after legalization (HPWL)
     - 221,692 um
     - 231,682 um
     - 221,295 um
   * - first global route, overflowing gcells
     - 18
     - 1,164
     - 0

The older flow spilled as many buffers into the channel, but its crossings
were spread over the whole wall. In the earlier try they gathered over the
two lower pairs, where M6 offers about 105 tracks in 10 um, and overflowed
there. Why they gathered there was not isolated. The M5 pairs over the SRAMs
are not the cause. They run along the wall here, and the router's M6
resources were 147,060 with and without them. The clock nets that cross the
outer SRAMs are few (37 in the older flow, 68 in the earlier try and 69
with the fix), and the pins did not move.

The fix is in the floorplan. In ``mdu_port_ew`` the outer SRAM of each pair
stands 2.16 um further in, taken from the channel (``sram_depth`` 7.56 um and
``pair_channel`` 8.64 um in ``flow/mdu_port_ew.cfg.tcl``), and the inner SRAM
and the class table stay where they were. ``mdu_port_ns`` keeps the shared
values of 5.4 and 10.8 um in ``flow/partition.cfg.tcl``. Placement now fills
the wider band to 56%, and after hold repair it holds about 240 buffers in
10 um at about 85%, with few left over for the channel.

With the fix, ``mdu_port_ew``'s first global route had no overflow and took
3 minutes (12 before). Repair at global route moved cells by 0.29 um on
average (HPWL +4%), and the incremental route with 5 rounds also ended with
no overflow::

    Total           903775        448357           49.61%             0 /  0 /  0
    legalization moved cells by 0.29 um on average
    global route of mdu_port_ew ends with 0 overflowing gcells (incremental route, first route 0)

The 1.2 um move of the older flow was not seen again, on either level, so its
cause was not looked for.

Results
-------

Runtimes at 4 threads, side by side (``build/LEVEL/logs/runtime.txt``):

.. list-table::
   :header-rows: 1

   * - stage
     - ``mdu_port_ns``
     - ``mdu_port_ew``
   * - synthesis, floorplan, placement
     - 108 s, 58 s, 727 s
     - 104 s, 59 s, 414 s
   * - clock tree
     - 552 s
     - 550 s
   * - global route and repair
     - about 3,600 s (stopped at the limit), then 4,417 s
     - 2,141 s
   * - detailed route
     - not finished
     - 6,286 s
   * - final, report, views (SS, TT, FF)
     - not run
     - 29 s, 107 s, 129 s, 123 s, 115 s

Figures of the routed levels, from the flow's report with its own extraction
(``reports/6_final.txt``) and from sign-off. The older flow is the first
pass of `first-pass.rst`_, whose ``mdu_port_ew`` router was stopped after
four rounds.

.. list-table::
   :header-rows: 1

   * - figure
     - ``mdu_port_ns``, older flow
     - ``mdu_port_ns``, now
     - ``mdu_port_ew``, older flow
     - ``mdu_port_ew``, now
   * - overflow, first route and final
     - 0 and 0
     - 20 and 17
     - 18 and 12,307
     - 0 and 0
   * - legalization move after repair
     - 0.1 um
     - 0.18 um
     - 1.2 um
     - 0.29 um
   * - router violations, first round and last
     - 10,373 and 0
     - 12,071, then 2,882 after the second round, not finished
     - 48,072 and 17,593
     - 12,447 and 0
   * - standard cells (taps and fill aside)
     - 28,891
     - not finished
     - 30,371
     - 30,582
   * - utilization, SLVT share
     - 64.0%, 5.3%
     - not finished
     - 65.3%, 6.5%
     - 65.8%, 6.0%
   * - setup WNS at SS, flow
     - -2.3 ps
     - not finished
     - -107.6 ps
     - -14.8 ps (TNS -119.4 ps)
   * - setup at SS and FF, sign-off (func)
     - -2.3 ps, not recorded
     - not run
     - -106.0 ps, not recorded
     - -14.8 ps, +61.5 ps
   * - hold at SS and FF, flow
     - not recorded
     - not finished
     - not recorded
     - +24.8 ps, +3.7 ps
   * - hold at SS and FF, sign-off (func)
     - not recorded, +1.8 ps
     - not run
     - not recorded, -14.0 ps
     - +24.8 ps, +3.7 ps

The flow's hold figures come from a session that reads ``6_final.odb``, the
final report's SPEF at both corners and the function SDC. In ``mdu_port_ew``
the worst setup path runs from the class-table SRAM to the request register
``xb_req_outs[13]``, and 24 endpoints miss at SS. The flow's report gives the
crossbar inputs -2.9 ps and the grants 9.9 ps, against the 60 ps that the top
needs. At global route the resizer had left -81 ps (its own view, with the
margins of the flow SDC) at a cloned clock gate's enable, and detailed
routing was started all the same so that the level could be judged.

.. image:: pictures/mdu_port_ew_second_final.png
   :alt: mdu_port_ew of the second pass after routing and fill

Sign-off
--------

``signoff run signoff/mdu_port_ew.toml --out /var/cache/tonalite/so2-ew -j 4``
took 33 minutes and ended ``SIGNOFF FAIL``, with 12 checks passing.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - gatesim, equiv, structure, crossings and power (errors), rtl and ir (open, with errors)
     - yosys cannot read the final netlist: ``Cannot add cell
       \clkbuf_4_0__f_u_port.port_clk_gates0 because a signal with the same
       name was already created``
   * - parasitics
     - 43 of 32,077 loaded nets have no or partial parasitics at SS, TT and FF,
       the same 43 ``clkbuf_*_gates*`` nets
   * - slack (open)
     - setup in func at SS -14.8 ps on 24 of 9,808 endpoints (SRAM
       ``rd_out[16]`` of the class table to ``xb_req_outs[13]``), in capture
       and shift -17.7 ps on 23 (``xb_in_valid`` to a cloned gate's ENA);
       hold met at every corner (FF +3.7 ps)
   * - clocks (open)
     - port skew 55.8 ps at SS (222 of 3,413 port registers over 44.4 ps),
       50.1 ps at TT and 46.4 ps at FF; clock slew passes
   * - electrical (open)
     - 43 pins over the slew limit at SS (worst 0.5545 ns), 14 at TT, 17 at
       FF; 16 ports meet logic with no buffer
   * - routing, drc, lvs
     - nothing fails under their pending rows, which must now be removed
   * - record
     - setup -17.7 ps recorded as -106.0 ps, 22,139 synthesis cells against
       21,563, wire length 276,060 um against 297,130 um, power not measured

The name clash comes from ``flow/cts.tcl``. Each copy of a leaf buffer's
parent, made to drive a run of clock gates, gets a cell and a net of the same
name (``${parent_name}_gates$run``), and the written netlist then declares
both. The 43 names are the 43 copies, and no other name in the netlist is
shared. The parasitics failure names exactly those nets. With the net named
``${parent_name}_gates${run}_clock`` instead (commit 3e38507), the clock
stage alone, run again on this level's placed database, leaves no shared name
and the same legalized wire length (221,294.5 um). The levels still need a
rebuild from the clock tree with that change, which did not fit into this
pass.

Not run or not checked
----------------------

* ``mdu_port_ns`` has no routed database from this pass, so it has no GDS,
  views or sign-off run. Its detailed route stopped in the router's third
  round (2,733 violations at 30% of it) before it finished.
* The name clash in the clock stage is fixed in the flow (commit 3e38507),
  but no level was rebuilt with the fix, so both layouts of this pass fail
  the netlist checks.
* Setup at SS is missed in ``mdu_port_ew`` by 14.8 ps, and the crossbar
  input and grant margins for the top are not met.
* The overflow column of ``mdu_port_ns`` at x = 114 um and the cause of the
  earlier try's gathering of crossings over ``mdu_port_ew``'s lower pairs
  were not looked into.
* The limit of 25 overflowing gcells is a judgement, not a measured bound.
  ``mdu_port_ns`` is the first level routed in detail from such an overflow
  (17), and its router had not finished.

.. _first-pass.rst: first-pass.rst
.. _partition-clock-tree.rst: partition-clock-tree.rst
.. _partition-sram-grid.rst: partition-sram-grid.rst
