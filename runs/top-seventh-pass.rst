Top, seventh pass
=================

The seventh pass builds the top from synthesis to GDS on the final views of
the sixth-pass partitions (before their patch stage), with the clock stage
of commit f303d1e and, for the first time, the top's ECO stage:
``make final-top TOP_ECO=1 TOP_THREADS=12 TOP_ROUTE_ROUNDS=16`` from commit
f303d1e with the ECO's slew margin of 54a5582. Every figure rests on the
abstract SRAM models and is an estimate.

Clock stage: the fabric registers in test
-----------------------------------------

On clock-tree views of the same partitions (a trial top in a worktree of its
own, placed and clocked only), the hold repair of the clock stage started
from -190.2 ps and stopped at its cap of 4,504 buffers with -37.3 ps and
-8.7 ns left. The worst endpoint, before and after, was the scan input of
the AHB-Lite request synchronizer's first stage
(``u_cfg.u_req_sync.meta_q``), which the chain reaches from a fabric
register. In test both clock muxes pass ``scan_clk_top``, and the stage
matched their scan inputs to each other, but below the muxes the router
clock's tree is 257.7 ps deep at SS and the fabric clock's 98.5 ps, so every
hop from a fabric register into a router register started some 160 ps
early.

The fabric mux's scan input is now padded by the difference of the two
trees. On the same placement:

.. list-table::
   :header-rows: 1

   * - clock stage, on clock-tree views
     - hold at the start
     - hold left at the cap (about 4,500 buffers)
     - setup after repair
   * - as before
     - -190.2 ps, -54.5 ns
     - -37.3 ps, -8.7 ns
     - +0.1 ps
   * - fabric mux padded (committed, f303d1e)
     - -96.4 ps, -46.6 ns
     - -16.5 ps, -6.0 ns
     - +0.1 ps
   * - gate roots not padded
     - -193.9 ps, -40.4 ns
     - -117.0 ps, -2.3 ns
     - -0.1 ps
   * - both
     - -92.2 ps, -35.0 ns
     - -12.6 ps, -1.9 ns
     - -0.1 ps

The hold that is left after the fabric fix sits on the local input's write
data registers (``u_local.u_input.gen_slice[*].u_ram.write_data``), which
take ``loc_inj_flit`` straight from the pins. The stage pads the gate roots
until the gated registers arrive with the ungated ones (577.8 ps at SS),
while the port budgets count from the register nearest the mean of all
registers (535.6 ps), where the gated ones already were (535.6 ps). Leaving
the roots alone cut the hold TNS left at the cap by a further two thirds,
with setup unchanged. That change came after this pass had passed its clock
stage, so it is committed for the next pass and not in these figures.

On the final views the same stage (f303d1e) put the mean register at 582.2
ps, padded the fabric mux by 157.5 ps (router tree 255.8 ps, fabric 98.3
ps), and its hold repair started from -110.1 ps (-55.1 ns, on a scan hop in
the deposit unit, ``u_deposit.entry_side[97][4]``) and stopped at the cap
(4,504 buffers) with -23.5 ps and -7.7 ns left, on the local input's write
data. Setup after the stage's repair was -7.2 ps (``u_port_yp/rx_valid``).

Global route
------------

The global route left 26 congested edges and none after its repair, with
1,029,954 um of wire. Its repair inserted 389 buffers for 409 slew and 5
capacitance misses, and setup repair left -94.6 ps on
``u_port_yp/xb_in_flit[12]``. The stage took 2,755 s on 12 threads.

Detailed route and final stage
------------------------------

Sixteen rounds took 5,877 s on 12 threads, with the partitions' sign-off
runs sharing the machine for the last half hour:

.. list-table::
   :header-rows: 1

   * - rounds
     - violations
   * - 1 to 4
     - 46,420, 18,574, 18,285, 3,611
   * - 5 to 8
     - 1,431, 938, 645, 560
   * - 9 to 12
     - 476, 385, 284, 194
   * - 13 to 16
     - 158, 138, 126, 115
   * - left in the database
     - 106

The sixth pass settled faster (2,285 after round 4, 85 left). The
partitions were then patched (runs/partition-sixth-pass.rst), which changed
their cells inside but no pin, so the final stage, its timing report and
sign-off read the patched partitions' views and GDS, while floorplan to
route had read the views from before the patch. The final stage was made
from the route stage's database (``make -o build/tonalite_mdu/5_route.odb``
on the final targets, so that make did not take the new views for a reason
to place the top again).

The flow's report on the final database (``timing_6_final``, extraction of
the routed wires):

.. list-table::
   :header-rows: 1

   * - figure
     - sixth pass
     - seventh pass
   * - setup WNS, TNS at SS
     - -255.8 ps, -4.41 ns
     - -309.9 ps (``u_port_xm`` configuration and reset pins), -6.35 ns
   * - crossbar pins
     - -238.1 ps
     - -264.1 ps (``u_port_yp`` outputs to ``u_port_ym`` inputs)
   * - hold WNS, TNS
     - -75.8 ps, -33.9 ns
     - -67.4 ps, -32.8 ns
   * - SLVT share
     - 5.7%
     - 4.4%

The top's ECO stage, first run
------------------------------

The ECO stage (``TOP_ECO=1``) ran its extraction and its repair step on the
routed top, side by side with the final stage; it was stopped before its
database was written, so that sign-off had the machine, and its route step
has still not run. On the flow's extraction it read setup -309.9 ps, hold
-67.4 ps and 1,040 slew misses before repair. ``repair_design`` found 1,254
slew misses with its margin and inserted 506 buffers and resized 521 cells;
setup repair left -309.9 ps on ``u_port_xm/rst_n`` and the configuration
pins, where ``makeBufferedNet`` failed for the driver ``cfg_table_we``;
hold repair inserted 2,651 buffers and left -54.9 ps (-21.8 ns) on the link
outputs (``xm_tx_flit[10]``), which the top cannot mend. On the old wires
159 slew misses were left, and the top then held 48,127 cells.

Sign-off
--------

``signoff run signoff/tonalite_mdu.toml --record -j 12`` on the final
database took 1,848 s and ended SIGNOFF OPEN with 22 checks passed
(runs/signoff/tonalite_mdu-seventh.txt, figures in runs/signoff.csv).
``levels`` passes for the first time, since both partitions' own runs now
end SIGNOFF PASS on the same GDS and RTL.

.. list-table::
   :header-rows: 1

   * - check
     - sixth pass (partial run)
     - seventh pass
   * - slack, setup at SS
     - -255.3 ps on 142
     - -309.4 ps on 179 (``router_dist_n`` to ``u_port_xm/rst_n``), capture
       -272.1 ps (``u_port_yp`` to ``u_port_ym`` crossbar)
   * - slack, hold
     - -48.3 ps on 1,034 link outputs
     - -67.4 ps at SS on 385 (scan hops into the local input), -47.2 ps at
       FF on 521 (``loc_inj_flit`` to input SRAM write data), -55.9 ps on
       1,011 link outputs
   * - electrical, slew at SS
     - 739 pins
     - 1,039 pins (worst 0.626 ns), 1 capacitance pin
   * - clocks
     - not reported
     - port skew 60.5 ps against 44.4 (13 of 1,066 registers), clock slew
       101.7 ps at TT on 17 pins
   * - lvs
     - 8 shorts
     - 5 shorts
   * - routing
     - not reported
     - 108 rule markers, shorts on M2 to M7 at the partition edges
   * - drc
     - not reported
     - V8.W.1 1,818 and V8.S.1-2 639 in the grid's M8 to M9 via arrays,
       M5.AUX.3 6, M5.S.2 4 (125 of 625 windows)
   * - ir
     - 7.94% (VDD), 7.49% (VSS), fifth pass's grid
     - 2.30% (VDD), 2.16% (VSS), grid of 3afe9cf
   * - levels
     - fails on the partitions' runs
     - passes

What is left
------------

- The top ECO's route step on this database, then its final stage and
  sign-off: its repair already read 1,254 slew misses and took hold from
  -67.4 to -54.9 ps on the old wires.
- The grid's M8 to M9 via arrays, which break the V8 width and spacing
  rules: ``add_pdn_connect`` there needs a cut pitch.
- Static IR at 2.30% against 1.6%, now worst at the centre's clock buffers
  and an input SRAM's clock driver, no longer at the partitions' feeds.
- The reset and configuration wires to ``u_port_xm`` and the crossbar path
  from ``u_port_yp`` to ``u_port_ym``.
- Hold on the link outputs, which only the partitions can mend.
- The unpadded gate roots (0f5b111), not yet in a full pass.

.. image:: pictures/tonalite_mdu_seventh_final.png
