Fourth pass of the partitions
=============================

Both partitions were rebuilt from synthesis with the flow of commit
9a27439, which carries two changes against the third pass. The input unit no
longer keeps ``credit_last`` beside ``rx_credit_vc`` (c498268), and the clock
stage now runs the gate-driver, SRAM clock and port-buffer edits of the ECO
on the built tree and repairs slew and capacitance with a 20% margin ahead
of setup repair (9a27439). ``make final-ew`` and ``make final-ns`` ran side
by side at 5 threads each, and ``signoff run --record`` then ran in full on
each level at ``-j 3`` (runs/signoff/mdu_port_ew-fourth.txt and
mdu_port_ns-fourth.txt). Every figure rests on the abstract SRAM models and
is an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - ``mdu_port_ew``
     - ``mdu_port_ns``
   * - setup after the clock stage's repair (flow, SS)
     - -30.6 ps (-72.8 in the third pass)
     - -22.2 ps (-57.3)
   * - hold buffers of the clock stage, port buffers
     - 4,340, 1,116
     - 4,359, 1,116
   * - global route, overflowing gcells; setup after its repair
     - 0; -23.8 ps
     - 0; -27.4 ps
   * - detailed route, violations by round
     - 12,567, 3,669, 3,014, 204, 18, 11, 11, 0
     - 11,713, 3,270, 2,653, 155, 45, 14, 2, 2, 0
   * - run time of global and detailed route
     - 38 min, 72 min
     - 26 min, 68 min
   * - standard cells, utilization, SLVT
     - 30,387, 66.0%, 7.2%
     - 30,007, 65.3%, 3.7%
   * - setup in func at SS (sign-off)
     - -5.1 ps on 7 endpoints (class-table SRAM to ``entry_route``)
     - -48.9 ps on 9 endpoints (``in_flit_q`` to ``entry_class``), outputs -84.3 ps on 9 (``xb_out_flit[184]``)
   * - setup in capture and shift at SS
     - met (+8.5 ps)
     - registers met (+19.5 ps), outputs -96.4 ps on 12
   * - hold, every corner
     - met, +6.8 ps at worst
     - -2.8 ps on 2 endpoints at FF (input SRAM slice 5 write data)
   * - port skew at SS (limit 44.4 ps)
     - 31.3 ps (70.7 in the third pass)
     - 29.9 ps
   * - slew at SS, TT, FF (pins over 0.32 ns)
     - 10, 0, 0 (43, 14, 17)
     - 55, 38, 37 (82, 69, 68)
   * - static IR at the worst rail (limit 0.8%)
     - VSS 1.03% (1.26%)
     - VSS 1.09%, VDD 0.85% (0.98%, 0.97%)
   * - recorded sign-off run
     - 22 checks pass; open: ir, slack, electrical
     - 24 checks pass; open: ir, slack, electrical

The netlist-to-RTL comparison now passes on both levels. Its 26 registers
came from synthesis merging bit 0 of ``credit_last`` with ``rx_credit_vc``,
two registers that hold the same value. With ``credit_last`` gone, the
returned credit's VC register orders the next choice itself, and the bench's
ten runs pass as before. Port buffers also pass on both levels, and
``mdu_port_ew`` now meets port skew. Its gate-driver step found no run to
move at placement estimates, so the gain comes from the rest of the clock
stage and was not traced further. Each recorded run ended SIGNOFF FAIL only
on the pending rows that these passes made stale (``rtl`` on both levels,
``clocks`` on ``mdu_port_ew``), which are now removed.

.. image:: pictures/mdu_port_ns_fourth_final.png

What is left
------------

``mdu_port_ns`` misses setup on 9 output bits. The worst runs from
``xb_out_flit[184]``'s register through an INVx1 that drives 29 fF of routed
wire to its pin at 0.52 ns of slew. Global route's repair saw that net
within its 20% slew margin, so the routed wire is far longer than its
estimate. A port driver of at least x2 strength, or an ECO on the routed
parasitics, is the fix. The second group is nine ``entry_class`` registers
at -48.9 ps. The worst slew pins of ``mdu_port_ns`` hang on the many-load
nets of placement buffers (``place2229``, a BUFx5), and the 10 of
``mdu_port_ew`` on the test-mode select of the clock mux.

In ``mdu_port_ew`` the class-table SRAM is still clocked 47 ps after the
registers that its read data reaches, although the clock stage lifted it
by 42.8 ps. Its read path misses by 5.1 ps.

Against the third pass, IR drop fell on ``mdu_port_ew``'s VSS (1.26% to
1.03%) and ``mdu_port_ns``'s VDD (0.97% to 0.85%) but rose on
``mdu_port_ns``'s VSS (0.98% to 1.09%), now that the SRAM clock drivers
stand 3 um outside the macro edge. The worst node of each level still lies
beside an SRAM clock driver, above 0.8%. Which share of the change comes
from the move was not measured. The ECO stage was not run in this pass.
