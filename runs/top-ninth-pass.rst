Top, ninth pass
===============

The machine that held the eighth pass was replaced before that pass's ECO
route and sign-off had finished, so every level was built again from the
committed files: both partitions with the recipe of their sixth pass
(``make route-X final-X ECO=1 THREADS=7``, sign-off's extraction, the patch
stage at 4 threads, then ``signoff run --record -j 4``), and the top with
``make final-top TOP_THREADS=12 TOP_ROUTE_ROUNDS=16``, first from its route
stage (``TOP_ECO=0``) and then through its ECO stage (``TOP_ECO=1``), which
was tried with a step that moves late port registers up the clock tree
(5d02527) and was stopped in its route. That step has been taken out again
(see below). Every figure rests on the abstract SRAM models and is an
estimate.

Partitions
----------

``mdu_port_ns`` came out as in its sixth pass, down to the router's counts
by round and the final figures. ``mdu_port_ew`` did not: its first round of
detailed routing left 12,383 violations where the sixth pass left 12,387,
so placement, the clock stage or the global route already differed at 7
threads. The cause was not looked for. Both levels end SIGNOFF PASS again
(runs/signoff/mdu_port_ew-rebuilt.txt and mdu_port_ns-rebuilt.txt).

.. list-table::
   :header-rows: 1

   * - figure
     - ``mdu_port_ew``, sixth pass
     - ``mdu_port_ew``, rebuilt
   * - detailed route, violations by round
     - 12,387, 3,534, 3,135, 129, 14, 10, 9, 9, 0
     - 12,383, 3,557, 3,019, 142, 4, 0
   * - before the ECO: setup, hold, slew pins
     - -16.1 ps, +3.3 ps, 31
     - -9.4 ps, +2.4 ps, 34
   * - ECO: nets changed
     - 297
     - 283
   * - patch on sign-off's SPEF: hold before, cells added, nets rerouted
     - -5.8 ps; 28 hold buffers, 2 slew buffers; 67 nets
     - -7.7 ps; 53 hold buffers; 109 nets
   * - sign-off: setup, hold
     - +3.4 ps, +9.9 ps
     - +3.0 ps, +9.3 ps
   * - standard cells, utilization, SLVT
     - 30,226, 65.6%, 4.7%
     - 30,245, 65.6%, 4.7%

The top's views changed with ``mdu_port_ew``'s, so the top's clock stage
and everything after it differ from the eighth pass.

Port registers and the mean clock arrival
-----------------------------------------

The port budgets count from the register nearest the mean arrival of clk,
and sign-off holds every register on a port path within 5% of the period
(44.44 ps) of that mean. The eighth pass failed this at 67.2 ps. On this
pass's clock tree (placement estimates) the mean was 566.5 ps at SS, the
gated registers averaged 582.1 ps and the ungated ones 624.8 ps, and 25 of
1,110 port registers stood more than 44.44 ps from the mean at SS, all of
them late. They were the ends of the top's scan chains (up to +91.2 ps at
``u_local.u_input.entry_route[43][5]``), the deposit unit's credit outputs
(+66.4 ps) and the local port's valid and ready registers (+44 to +58 ps).

The ECO stage was given a step that moves each port register that stands
more than 34 ps after the mean at SS or FF from its leaf net up the
register tree, at most
three buffers, to the first net on which it lands within 32 ps at both
corners (flow/top_clock_align.tcl in 5d02527). It ran before the ECO's
repair, so that setup and hold were repaired with the new arrivals, and the
moved pins' nets were routed again with the other changed nets. Tried on a copy of this
pass's clock stage, it moved 26 registers and left the worst at +31.9 ps at
SS and +16.9 ps at FF, none over 44.44 ps.

Clock stage, global and detailed route
--------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - eighth pass
     - ninth pass
   * - registers at SS: ungated, gated, mean of all
     - 604.4, 562.1, 547.1 ps
     - 624.8, 582.1, 566.7 ps
   * - hold repair in the clock stage: start, left at the cap of 4,502
     - -93.1 ps; -10.6 ps, -2.5 ns
     - -107.1 ps; -8.8 ps, -1.7 ns
   * - global route: congested edges before and after repair, buffers
     - 44, 0; 298
     - 39, 0; 358 for 346 slew misses
   * - detailed route, 16 rounds: first round, left, run time
     - 38,873; 174; 5,752 s
     - 46,031; 100; 4,244 s

Of the 100 violations that the route stage left (93 shorts, 4 end-of-line
keep-outs, 3 spacing), 70 touch a partition's obstruction at its inner
edge (36 ``u_port_xm``, 26 ``u_port_ym``, 8 ``u_port_xp``), 2 lie in the
centre cluster at x = 150 to 157 um that held 59 in the eighth pass, and 28
elsewhere.

Sign-off on the route stage's database
--------------------------------------

The final stage was made from the route stage's database
(``TOP_ECO=0``). ``signoff run -j 3`` first ran on a copy of it, in a
checkout of its own, while the ECO stage ran, and then ``signoff run
--record -j 10`` ran on it in the main checkout (runs/signoff/tonalite_mdu-ninth.txt).
Both found the same items. The recorded run ended SIGNOFF OPEN with 22
checks passed, ``levels`` among them on the two signed-off partitions, and
seven open: routing, IR, DRC, LVS, slack, clocks and electrical, each on
its pending row. runs/signoff.csv holds its figures.

.. list-table::
   :header-rows: 1

   * - item
     - seventh pass
     - ninth pass, before the ECO
   * - setup at SS, func
     - -309.4 ps, 179 endpoints
     - -187.3 ps, 192 endpoints (crossbar inputs)
   * - hold at SS, FF
     - -67.4 ps, -47.2 ps
     - -79.2 ps, -75.0 ps (scan hops into the head registers)
   * - output hold on the link outputs at SS
     - -55.9 ps, 1,011 outputs
     - -51.7 ps, 1,434 outputs
   * - slew pins at SS
     - 1,039
     - 797 (worst 0.923 ns at ``_40514_/A2``)
   * - port skew at SS
     - 60.5 ps, 13 of 1,066 registers over
     - 47.9 ps, 14 over (``gen_slice[7].u_ram.write_data[27]``)
   * - clock slew at TT
     - 101.7 ps, 17 pins
     - 71.9 ps, 13 pins
   * - router faults that sign-off reads
     - 11 of 15 items
     - 11 of 15 items (100 violations, 22 shorts)
   * - LVS shorts
     - 5
     - 4
   * - DRC
     - V8.W.1 1,818, V8.S.1-2 639, M5.AUX.3 6, M5.S.2 4
     - M5.AUX.3 11, M6.AUX.3 2
   * - static IR, multicast
     - 2.30% VDD, 2.16% VSS
     - 2.35% VDD, 2.12% VSS

The far-net bar vias of 28055ef cleared the grid's V8 faults, and the
centre's router cluster has gone. The worst setup paths now end on
crossbar inputs whose multiplexers drive through slews of 0.9 ns
(``place12316``, a BUFx3 on 62 fF, then ``_37341_``), which is what the ECO
stage's slew repair is for. The electrical check also counts 4,285 ports
that meet logic or a partition pin with no buffer between them: the top
buffers none of its own ports, and the link ports run straight into the
partitions, whose own port buffers a timing view does not show.

Scan shift, shift IR and flat timing
------------------------------------

``make scan-shift`` flushed all 40 chains (8 a partition and 8 at the top)
on the partitions' final netlists and the top's final netlist. ``make
shift-ir`` then solved each 1 ns window of that shift on the routed
layouts:

.. list-table::
   :header-rows: 1

   * - level
     - limit
     - VDD
     - VSS
   * - ``mdu_port_ew``
     - 1.0%
     - 0.398%
     - 0.344%
   * - ``mdu_port_ns``
     - 1.0%
     - 0.505%
     - 0.483%
   * - ``tonalite_mdu``
     - 2.0%
     - 1.570%
     - 1.432%

All three pass. The fourth pass had read 1.171% on ``mdu_port_ns``'s VSS
and 5.32% at the placed top, before the top's grid of 3afe9cf and the
partitions' halo straps. The maps of both IR cases are in runs/pictures
(``make ir-maps``).

``make flat-timing`` timed the three levels' final netlists and SPEFs
together (runs/flat-timing-ninth.txt) and fails in func and capture, as in
the fifth pass, but by much less:

.. list-table::
   :header-rows: 1

   * - worst slack
     - fifth pass
     - ninth pass
   * - func setup at SS
     - -1,321.5 ps
     - -261.5 ps (``u_port_xp`` crossbar output to ``u_port_ym``)
   * - func hold at SS, FF
     - -151.9 ps, -95.1 ps
     - -116.3 ps, -78.3 ps (``loc_inj_flit`` into the input SRAMs' write data)
   * - capture setup at SS
     - -372.3 ps
     - -238.4 ps
   * - shift setup at SS, hold at FF
     - -372.3 ps, -70.2 ps
     - -22.9 ps, -15.6 ps

Inside each partition the flat paths meet setup and hold (+3.0 ps and
+9.3 ps at worst). The link outputs read +11.8 ps of hold at SS and +1.9 ps
at FF on ``u_port_xm`` here, where sign-off, which times the partitions by
their Liberty views, reads -51.7 ps at SS on the same outputs. The views'
shortest clock-to-output arcs are therefore well below the flat paths. The
cause was not looked for.

The ECO stage
-------------

The ECO stage ran on the routed database with the port-register step of
5d02527 ahead of its repair. On the flow's extraction it found setup at
-187.7 ps, hold at -79.2 ps and 798 slew misses. The port-register step
judged 527 port registers more than 34 ps after the mean, most of them the
local input's and the deposit output's gated registers, and moved the clock
pins of 40 gate clones and 10 registers up the tree. The repair then left,
on the old wires, setup at -62.2 ps (``u_port_xm/rx_valid``, a link input
that the repair may not buffer), hold at -50.0 ps after 2,529 hold
buffers, and 136 slew misses, with 47,813 cells and 7,184 nets changed.

Its detailed route left 94,407, 20,233, 14,296 and 10,219 violations in
its first four rounds, where the route stage had come down to 2,821 by its
fourth, and was stopped in the fifth, since it could not have finished
with a sign-off in the time left for this pass. There is no ECO database of this pass.

Sign-off then showed that the port-register step had judged the wrong
registers. On the same layout, sign-off found 14 of 1,066 port registers
more than 44.44 ps from a mean of 603.0 ps at SS, where the step had
counted 486. The ECO's session loads SS and FF together and reads the
flow's own extraction, whereas sign-off times one corner a session on its
own extraction, and the two disagree on the mean or on the arrivals. The
cause was not isolated, and the step did not print the mean it used. Its
moves, 499 late registers through 40 gate clones and 10 leaf nets, rested
on figures that sign-off does not share, so the step was taken out of the
ECO stage again. A new version must take its mean and arrivals from a
session with one corner and be held against sign-off's list before it
moves anything.

Open
----

- The ECO's route must converge: after a repair that changes 7,000 nets,
  its first rounds stayed well above the route stage's.
- Link-output hold (-51.7 ps at SS on 1,434 outputs) and link-input hold
  margins have to be balanced at the partitions, since the top's hold
  repair cannot place cells on the link wires.
- The top buffers none of its ports (electrical ``port_buffers``).
- Static IR at the SRAM clock drivers beside the input SRAMs, 2.35%
  against 1.6%.
- The top's cells: 44,818 before the ECO and 47,813 after its repair,
  against the ceiling of 38,000.

.. image:: pictures/tonalite_mdu_ninth_final.png
