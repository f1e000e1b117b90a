Top third pass: tie cells and cloned clock gates
================================================

The top was rebuilt from placement with the flow of this record's commit, at
6 threads, on the same partition views and GDS as the second pass (the first
pass of both partitions, `first-pass.rst`_). Every figure rests on the
abstract SRAM models and is an estimate.

Tie cells
---------

The second pass's detailed route (stopped in its first round with 84,426
violations at 60%) warned of one net with 1,029 pins: the single TIEHI cell
that synthesis leaves for every constant one, here the write masks of the
17 deposit SRAMs and the partitions' port numbers, spread over the whole die.
The partitions have always split their tie nets at placement, and the top
now does the same (``repair_tie_fanout``). Placement inserted 1,028 TIEHI
and 7 TIELO cells, and the largest net at global route has 131 pins.

Clock gates
-----------

The top has five clock gates, each in front of 512 to 520 registers: the
local input's write side (``u_in_gate``), its read side (``u_out_gate``),
its two head registers and the deposit output. In the second pass the tree
builder hung each gate on the partitions' macro tree, two to four levels
below the test clock mux, with a subtree of three or four levels of its own.
The registers behind ``u_in_gate`` were clocked up to 58 ps after the mean,
and the hold repair on ``loc_inj_flit`` ran into its cap.

This pass splits each gate into ICGx4 clones of at most 14 registers, as the
partitions do (40 to 43 clones a gate, 210 in all), and puts them on the
register tree. Three ways of joining the clones were run. In the first the
clones' clock pins were left off during the tree. In the other two each
clone was stood in for by a register at its place, so that the builder
gave it a leaf. The second (commit a7b5a47) is the flow on which the top
was routed. The third, in the flow since, ran on its own from the same
placement at 4 threads, up to the end of the clock stage.

.. list-table::
   :header-rows: 1

   * - clone clock taken from
     - top registers at SS (mean, range)
     - latest register
   * - second pass: original gates on the macro tree
     - 545.8 ps, 278 to 636
     - ``u_local.u_input`` write data, 635.8 ps
   * - copies of a leaf's parent, six clones each, fed from the parent's input
     - 608.4 ps, 296 to 787
     - ``loc_dep_flit[7]``, 786.6 ps
   * - input of the stand-in's leaf buffer (a7b5a47)
     - 590.1 ps, 304 to 739
     - ``source_flit[2111]``, 738.8 ps
   * - the stand-in's leaf itself
     - 584.4 ps, 304 to 683
     - ``source_flit[2254]``, 683.5 ps

The builder's lower levels are long, lightly loaded nets. In the first way,
a copy placed among its clones stretched its parent's input net (for
``loc_dep_flit[7]``, ``clknet_4_8_0_router_clk``) to 24 loads over
91 x 94 um. In the second, every raised clone joined its leaf's parent net,
which ended with up to 56 loads over 33 x 54 um
(``clknet_5_6__leaf_router_clk``), and the clones that share such a net run
about 150 ps late. In both runs the mux input of ``clk`` also arrived some
80 ps later than in the second pass (335.9 ps against 253.0), which moves
the top's registers away from the partitions' registers.

After the clock stage:

.. list-table::
   :header-rows: 1

   * - figure
     - second pass
     - raised clones (a7b5a47)
     - clones on the leaf
   * - setup after repair (SS)
     - -137.5 ps on 66 endpoints
     - -187.8 ps on 166, ``u_port_xp/rx_flit[269]``
     - -181.0 ps on 143, ``u_port_xp/rx_flit[269]``
   * - hold endpoints before repair, worst
     - 2,202
     - 3,570, -182.3 ps
     - 1,982, -159.4 ps (a write-data register's scan input)
   * - hold buffers (cap 10%), left after repair
     - 4,436, -125.2 ps
     - 4,509, -108.9 ps
     - 4,510, -25.2 ps
   * - cells after the clock stage
     - 43,652
     - 44,479
     - 44,479

Clones on their stand-ins' leaves are the better of the two, and the flow
now takes them. A global route of that clock stage alone, without repair
and at 3 threads, left 7 overflowing gcells and 994,590 um of wire. Neither removes the cause: the builder's own tree
spreads the ungated registers from about 304 ps to the mean of 585 ps, and
the worst hold endpoint is now the scan input of a gated write-data
register. The partitions' registers sit at 586
to 604 ps (clock pin arrival plus the views' insertion delay), so the top's
mean is balanced to them within 20 ps in this pass, against 46 ps early in
the second.

Detailed route
--------------

The top was routed with ``TOP_ROUTE_REPAIR=0`` on the committed flow. Global
route left 2 overflowing gcells (M6) and 988,205 um of wire in 24 minutes.
Detailed routing at 6 threads then went as slowly as in the second pass::

    Completing 30% with 43718 violations.   elapsed time = 00:24:31
    Completing 60% with 81278 violations.   elapsed time = 00:57:44

The tie cells did not change that, so the tie net was not the router's
main load. The run printed no further line and was stopped after 75
minutes, still in its first round, to give its cores to the partitions'
recorded sign-off runs, so the top still has no routed database, GDS or
sign-off run. Where the violations lie was not read, because the router
writes its report only at the end. The next route should write a report
after its first round (``-droute_end_iter 1``) to find them.

Partition pins
--------------

The second-pass partitions do not fit this top. Between their first and
second floorplans, 6 pins of ``mdu_port_ew`` (``rx_flit`` on M4) and 158
pins of ``mdu_port_ns`` (``cfg_table_*`` on M5) moved by one to six tracks,
because each pin takes the nearest track clear of the power straps and the
straps moved with the SRAMs. A top routed to the first-pass LEFs therefore
has to be signed off with the first-pass partition layouts, and a top on
the second-pass partitions needs a new floorplan. Pins should be fixed by
the top, not found again at each partition floorplan.

.. _first-pass.rst: first-pass.rst
