Third pass of the partitions
============================

Both partitions were rebuilt from their clock stage with the flow of commit
3e38507, whose gate-driver copies and their nets have names of their own.
``make final-ew`` and ``make final-ns`` ran side by side at 4 threads each,
and ``signoff run`` then ran in full on each routed level at ``-j 4``,
once and again with ``--record`` after the pending rows were brought up to
date (runs/signoff/mdu_port_ew-third.txt and mdu_port_ns-third.txt are the
recorded runs).
Both levels now route with no violation and have a GDS and views, and
sign-off's netlist checks run on both. Every figure rests on the abstract
SRAM models and is an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - ``mdu_port_ew``
     - ``mdu_port_ns``
   * - global route, overflowing gcells (first, final)
     - 0, 0 (incremental route)
     - 20, 17 (fresh route)
   * - detailed route, violations by round
     - 12,447, 2,988, 2,843, 210, 30, 24, 21, 21, 0
     - 12,071, 2,882, 2,505, 114, 6, 1, 1, 0
   * - run time of global and detailed route
     - 46 min, 107 min
     - 82 min, 99 min
   * - standard cells, utilization, SLVT
     - 30,582, 65.8%, 6.0%
     - 30,106, 65.3%, 5.6%
   * - setup in func at SS (sign-off)
     - -14.8 ps on 25 endpoints (class-table SRAM to ``xb_req_outs``)
     - -65.2 ps on 98 endpoints (class-table SRAM to ``xb_req_outs``), outputs -83.7 ps (``xb_out_flit[245]``)
   * - setup in capture and shift at SS
     - -20.4 ps (``xb_in_valid`` to a gate clone's enable)
     - -19.9 ps (``xb_grant_valid`` to a head payload register)
   * - hold, every corner
     - met, +5.4 ps at worst
     - met, +0.3 ps at worst
   * - static IR (ideal supplies)
     - VDD passes, VSS 1.26%
     - 0.97% VDD, 0.98% VSS
   * - recorded sign-off run
     - 21 checks pass; open: rtl, ir, slack, clocks, electrical
     - 23 checks pass; open: rtl, ir, slack, electrical

``mdu_port_ew`` came out with the same cell count, utilization and flow
slack as the second pass, whose layout was built from the same floorplan and
placement. Its netlist is now read: gatesim, equiv, structure, crossings,
power and parasitics pass, and their pending rows are removed. The 26
registers of the netlist-to-RTL comparison (``owed``, ``credit_last``,
``rx_credit_vc``) are the same as on every netlist of the synthesis that
keeps array words apart.

``mdu_port_ns`` is worse on setup than in its first pass (-2.3 ps). The
worst output path runs from ``xb_out_flit[245]`` through an INVx1 that
drives 31 fF of wire to its pin at 0.51 ns of slew, and the class-table
SRAM is clocked late as in ``mdu_port_ew``. Its port skew now passes, and
so does gatesim, which the first pass missed. Slew remains in both levels,
and port skew in ``mdu_port_ew``. Their causes, found on the second-pass ``mdu_port_ew``, are in
`partition-eco.rst`_: gate drivers fed from far copies of their tree
buffer, the class-table SRAM's clock driver one level too low, clock-gate
enables and flop outputs with long unbuffered nets, and 16 ports that meet
logic directly. The ECO stage that mends them does not yet route.

.. image:: pictures/mdu_port_ns_third_final.png
   :alt: mdu_port_ns routed, third pass

.. _partition-eco.rst: partition-eco.rst
