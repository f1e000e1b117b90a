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
register tree. Two ways of joining them were run; neither worked.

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
   * - input of the leaf buffer of a stand-in register at the clone's place
     - 590.1 ps, 304 to 739
     - ``source_flit[2111]``, 738.8 ps

The builder's lower levels are long, lightly loaded nets. In the first way,
a copy placed among its clones stretched its parent's input net (for
``loc_dep_flit[7]``, ``clknet_4_8_0_router_clk``) to 24 loads over
91 x 94 um. In the second, every raised clone joined its leaf's parent net,
which ended with up to 56 loads over 33 x 54 um
(``clknet_5_6__leaf_router_clk``), and the clones that share such a net run
about 150 ps late. In both runs the mux input of ``clk`` also arrived some
80 ps later than in the second pass (335.9 ps against 253.0), which moves
the top's registers away from the partitions' registers.

After the clock stage of the second way:

.. list-table::
   :header-rows: 1

   * - figure
     - second pass
     - this pass
   * - setup after repair (SS)
     - -137.5 ps on 66 endpoints
     - -187.8 ps on 166 endpoints, ``u_port_xp/rx_flit[269]``
   * - hold buffers (cap 10%)
     - 4,436, -125.2 ps left
     - 4,509, -108.9 ps left (``u_local.u_input`` write data)
   * - placement utilization of the centre
     - 81%
     - 82%

The next tree should leave each clone on its stand-in's leaf, where it
comes about one gate delay late, and balance that delay by sizing rather
than by moving the clone up. The mux input should be padded or balanced to
the partitions' clock pins, as the scan clocks already are.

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
