Top second pass: clocked top through global route
=================================================

The top was rebuilt from synthesis at commit 4e5d961 (flow) with
``make build/tonalite_mdu/4_cts.odb`` and then
``make build/tonalite_mdu/6_final.odb TOP_ROUTE_REPAIR=0`` at commit fd3967a,
at 6 threads. It sits on the partitions' views and GDS of the first pass
(`first-pass.rst`_): ``mdu_port_ns`` routed clean and ``mdu_port_ew`` with
17,593 router violations and -106 ps of setup on its link inputs. Every
figure rests on the abstract SRAM models and is an estimate.

Global route of the clocked top
-------------------------------

The first pass's clocked top overflowed on 21,523 gcells (M6 12,119), against
25 on the placed top. Its congestion report named ``xm_rx_flit`` and
``xp_rx_flit`` 30,249 times, and 9,892 of its 14,524 entries lay on gcells
of zero capacity over ``u_port_xm`` and ``u_port_xp``. Each of those wires ran from
its pin at the die edge into the centre and back::

    3_place.odb  xm_rx_flit[363]  bterm (0.000, 156.192)  ->  u_port_xm/rx_flit[363] (2.256, 156.204)
    4_cts.odb    xm_rx_flit[363]  bterm (0.000, 156.192)  ->  hold19496/A (55.764, 156.735)

Hold repair had put a buffer on the link wire, and with no row between the
die edge and the partition the legalizer placed it in the centre, 50 um
across the partition. On the old clocked top before hold repair, with the
flow SDC's false paths left out, ``xm_rx_flit[363]`` held +151 ps at SS and
+30 ps at FF in function mode, while the test-mode paths missed by hundreds
of picoseconds (-412 ps on ``u_port_xm/rx_flit[464]`` at SS, -226 ps at FF).
In capture and shift each link counted from its own partition's scan clock,
which clocks no register of the top, so its budget started at the ideal edge
while the partition's registers see that edge about 575 ps later. The stage
had false paths to keep those paths out of repair; why buffers still went on
the link wires was not found.

Three changes went in (4e5d961):

* the 4,264 wires between a top pin and a partition pin are kept out of hold
  repair (``set_dont_touch`` around ``repair_timing -hold``), and sign-off
  judges their hold;
* in capture and shift every pin now counts from ``scan_clk_top``, so a link
  input is a path of one to four fifths of the scan period into its
  partition, and scan pins take 444 ps outside the chip as in function mode
  (doc/integration.rst, signoff/tonalite_mdu.ports.toml);
* each SRAM clock pin gets a BUFx12 of its own, fed from the input of the
  nearest leaf buffer, in place of a direct join to a leaf net.

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - this pass
   * - hold buffers at the clock stage (cap 10%)
     - 4,427, -85 ps left
     - 4,436, -125 ps left (``cross_ack`` scan input)
   * - hold buffers on link wires
     - at least 2 seen, legalized in the centre
     - 0 (4,264 wires held)
   * - latest SRAM clock pin (SS)
     - 737.6 ps
     - 635.8 ps
   * - clk at the top's registers (SS)
     - 267.7 to 737.6 ps, mean 529.1
     - 278.4 to 635.8 ps, mean 545.8
   * - scan clocks at the partition pins (SS, target from clk)
     - within 11 ps
     - within 11 ps, 44 delay buffers
   * - first global route, overflow
     - 21,523 (M6 12,119)
     - 4 (M6), 992,405 um of wire against 1,297,380
   * - global route time
     - 1 h 34 min
     - 27 min

Setup after the tree ended at -137.5 ps on 66 endpoints, all on link inputs
of ``u_port_xp`` and ``u_port_xm`` (``u_port_xp/rx_flit[269]``), which the
top cannot mend: the wire is straight and short, and the path's slack is set
by ``mdu_port_ew``'s own link-input paths, 106 ps short in its first-pass
layout.

Repair after global route
-------------------------

The first try ran the stage's repair on global-route parasitics. Setup repair
(three passes, partition pins 70 ps late, early and on time) took about
40 minutes and ended at -166.4 ps on 185 endpoints, again led by
``u_port_xp/rx_flit[269]``. Hold repair then found 2,015 endpoints at
-118.0 ps and had printed no further line after 40 minutes, so the run was
stopped. OpenROAD reroutes the touched nets after every change on these
parasitics. The stage now takes ``TOP_ROUTE_REPAIR=0`` (fd3967a), which ends
it after the global route. The routed top then carries the clock stage's
repair alone, and its remaining setup and hold misses are for an ECO stage.

Detailed route
--------------

The stage's first call stopped at once: ``detailed_route`` no longer takes
``-bottom_routing_layer`` (DRT-0509). The layers are now set with
``set_routing_layers`` to M2 to M7 (7de4588). Since the global route stage's
stamp covers ``flow/top_route.tcl``, make would have routed globally again, so
the detailed route, final stage and GDS merge were run outside make, with
make's environment on the database of the global route above, at 6 threads,
at 01:40. Pin access took about 10 minutes. The router's first round had
reached 30% with 45,186 violations after 32 minutes, and the run was still
going when this record was written, so the top has no routed database, GDS or sign-off
run from this pass.

Not run or not checked
----------------------

* ``signoff run`` on the top, and the project's scan shift, shift IR, flat
  timing and target scripts on a routed top.
* Hold at the top after global route, since the stage ran without repair.
* The paths behind the clock stage's 4,436 hold buffers were read only on
  the database before hold repair (``4_cts_setup.odb``, placement
  estimates, the flow SDC, reports capped at 400 endpoints a group). About
  79% of the buffers lie in two strips of 25 um: y = 50 to 75 um, along the
  channel above ``u_port_ym`` and so in the rows nearest the local port's
  pins, which stand on M7 over that partition, and x = 175 to 200 um below
  y = 50 um. The worst hold endpoints are
  the SRAM write-data registers of the local input, fed straight from
  ``loc_inj_flit``. Their clock passes ``u_local.u_input.u_in_gate`` and
  reaches them at 348.8 ps at FF, while the port's budget counts from the
  register nearest the mean arrival, at 296.1 ps. With a minimum input
  delay of zero, each such bit misses by about 63 ps at FF (-105.6 ps at
  SS), and all 400 reported endpoints of ``clk`` at FF are of this kind
  (``u_ram.write_data``). In ``scan_clk_top`` the worst is -128.8 ps at FF,
  and 310 of the 400 reported endpoints are the same registers. The clock
  gate's extra level is the cause to remove, as the partitions' clock stage
  does by moving gates one level up. The 25-um strip at x = 175 to 200 um
  was not explained.
