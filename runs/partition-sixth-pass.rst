Sixth pass of the partitions
============================

Both partitions were rebuilt from synthesis on a new machine with the halo
pairs of commits 982c391 and ab42272 and the ECO's slew margin of 20%:
``make route-ew final-ew ECO=1 THREADS=7`` and the same for ``mdu_port_ns``
side by side, then ``signoff run --record -j 7`` on each. The new patch
stage (``PATCH=1``, commit 82f98e9 and later) then mended the last misses
on sign-off's own SPEF, the final stage and the views were written again,
and ``signoff run`` ran in full once more: with ``--record -j 5`` and its
own ``--out`` for ``mdu_port_ew``, then with ``--record`` for
``mdu_port_ns`` and without for ``mdu_port_ew``, both to sign-off's default
folder, which the top's ``levels`` check reads (runs/signoff/mdu_port_ew-sixth.txt
and mdu_port_ns-sixth.txt are those last two runs). Both levels end SIGNOFF
PASS. Every figure
rests on the abstract SRAM models and is an estimate.

The supply short beside the class table
---------------------------------------

The fifth pass's VDD to VSS short on M5 at (17.748, 47.790 um) in
``mdu_port_ns`` came from the strap script itself. To build the pair beside
the class-table SRAM it copies the core pair at x 22.380 um, and it took
every vertical M5 box whose centre lay in that pair's x range, at any
height. One of them was a VDD stripe of the input SRAM slice 1's own grid
(x 22.500 to 22.620 um, y 6.69 to 33.98 um), and its copy landed on the new
pair's VSS stripe. The copy now takes only stripes that lie within the
pair's x range and overlap the SRAM's height.

The script also checks its result: each new M5 stripe against every M5
shape of the other supply, via enclosures and M5 pins included, with the
M5 spacing of 0.072 um, and the floorplan stops on a hit. On the fifth
pass's floorplan the check fails as it should (``FAIL: add_halo_straps: 2
new M5 stripes too close to the other supply``, the two stripes at x 17.628
to 17.868 um); on this pass it reads 16 and 12 new stripes clear.

The level's worst IR node of the fifth pass (VDD 0.84% at 17.90, 51.57 um)
sat in the top row beside the class table, right under the new pair, whose
stripes stopped two rows short of the core's edge and so left that row's
VDD rail to the next core pair. A new pair now runs as far as its source
pair's stripes do, up to the core's edge, and the class-table pair gained
the two via stacks of the last rails (92 shapes in place of 86).
``mdu_port_ew``'s pairs do not reach the core's edges and came out as in
the fifth pass: its floorplan, placement and route were the same, down to
the router's counts by round.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``mdu_port_ew``
     - ``mdu_port_ns``
   * - run time: place, clock tree, global route, route, ECO route
     - 139 s, 225 s, 628 s, 1,377 s, 1,622 s
     - 117 s, 144 s, 619 s, 1,452 s, 1,691 s
   * - detailed route, violations by round
     - 12,387, 3,534, 3,135, 129, 14, 10, 9, 9, 0
     - 11,632, 3,222, 2,868, 304, 37, 19, 19, 0
   * - before the ECO (flow's extraction): setup, hold, slew pins
     - -16.1 ps, +3.3 ps, 31
     - -83.7 ps, -1.2 ps, 72
   * - ECO: nets changed, route violations by round
     - 297; 13,099, 2,169, 1,589, 134, 0
     - 503; 11,967, 2,124, 1,548, 183, 35, 20, 7, 7, 0
   * - first sign-off run (after the ECO)
     - 25 checks pass; hold -5.8 ps at FF on one scan hop
       (``gen_slice[6].u_ram.write_data[29]`` to
       ``gen_head[1].gen_present.payload_q[455]``/SI); slew passes
     - 23 pass, and routing, LVS, slack and IR pass now; slew open on 13
       pins at SS (worst 0.414 ns at ``entry_route[52][4]``/SI)
   * - patch: cells added, nets rerouted, router violations by round
     - 28 hold buffers, 2 slew buffers, 4 resized; 67 nets; 93, 12, 11, 3,
       3, 0
     - 30 hold buffers, 2 split buffers, 3 resized; 70 nets; 190, 17, 12,
       1, 0
   * - sign-off after the patch
     - SIGNOFF PASS, 27 checks; setup +3.4 ps, hold +9.9 ps
     - SIGNOFF PASS, 28 checks; setup +6.4 ps, hold +9.8 ps
   * - standard cells, utilization, SLVT (final)
     - 30,226, 65.6%, 4.7%
     - 30,106, 65.4%, 3.8%

The patch stage
---------------

The ECO reroutes every signal net, and that route moves a few pins past a
limit that the ECO had met on its own extraction before the route. The
patch stage reads sign-off's SPEF of the ECO's layout, so its figures before
repair are sign-off's own (hold -5.8 ps on ``mdu_port_ew``, 13 slew pins on
``mdu_port_ns``, setup +3.5 and +6.4 ps, all as sign-off read them). It
repairs slew with the ECO's margin and hold with 10 ps, legalizes only the
new and resized cells, and routes only the nets that changed, over the
wires of all the others.

On ``mdu_port_ns`` the router stopped with DRT-1231 on the test-enable pin
of ``gen_slice[5].u_ram.write_data[57]``, a net the patch had not touched
but whose access point a new cell took. The stage now reads the pin from the
router's output, destroys that net's wires as well and routes again; the
second attempt routed clean.

Two ``mdu_port_ns`` nets kept their slew after ``repair_design``, which
buffers a long net along its placement estimate and left these alone: the
port buffer of ``scan_in[7]``, which drives the chain's first register 112
um away (0.414 ns at SS), and a wire buffer driving 12 loads 60 um away
(0.367 ns). The stage now gives each net still over its limit one buffer
midway between its driver and its loads' centre. Its first version chose
the nets one pin at a time, so that each load it had moved named the new
net next and one net got a chain of 12 buffers; that run was stopped, and
the nets are now gathered before any is split.

.. image:: pictures/mdu_port_ew_sixth_final.png

The first run after the patch on ``mdu_port_ns`` passed every check and
failed only on its stale pending row for slew; with the row removed, the
next run ended SIGNOFF PASS.

.. image:: pictures/mdu_port_ns_sixth_final.png
