Runs
====

One line a run of the flow that decided something. The bench run that
changed the credit timing is recorded in `bench-credit-timing.rst`_, the
partition views for the top in `top-partition-views.rst`_ and the rail ties at
the top in `top-rail-ties.rst`_, the M7 straps over the local port in
`top-local-port-straps.rst`_, and the first full sign-off run of
``mdu_port_ns`` in `signoff-mdu_port_ns-first.rst`_. The first shift IR
on the top's own chain flush is in `top-shift-ir.rst`_, the top's clock tree
and global route in `top-route.rst`_, the partitions' new clock stage, SRAM
grid and ECO stage in `partition-clock-tree.rst`_, `partition-sram-grid.rst`_
and `partition-eco.rst`_, the first pass of every level to GDS and
sign-off in `first-pass.rst`_, the second pass of the partitions in
`partition-second-pass.rst`_, the clocked top's global route in
`top-second-pass.rst`_, the third pass of the partitions and the top in
`partition-third-pass.rst`_ and `top-third-pass.rst`_, and the fourth pass
of the partitions and the top in `partition-fourth-pass.rst`_ and
`top-fourth-pass.rst`_, the top's fifth and sixth passes in
`top-fifth-pass.rst`_ and `top-sixth-pass.rst`_, the top's grid for static IR, measured on copies of that pass and then
routed globally, in `top-grid-ir.rst`_, and the fifth and sixth passes of the
partitions in `partition-fifth-pass.rst`_ and `partition-sixth-pass.rst`_, the top's seventh and eighth passes in `top-seventh-pass.rst`_ and
`top-eighth-pass.rst`_, the ninth pass, with every level rebuilt, in
`top-ninth-pass.rst`_, and the tenth, with the partitions' clock pins delayed
after a first global route, in `top-tenth-pass.rst`_, and the eleventh, with
every level laid out again on the mended RTL, in `eleventh-pass.rst`_, and the twelfth, with both partitions signed off on the table write that waits, in `twelfth-pass.rst`_, and the thirteenth, with table accesses kept across a fabric reset, in `thirteenth-pass.rst`_, and the fourteenth, with writes cut by a fabric reset dropped and every level laid out again, in `fourteenth-pass.rst`_, and the fifteenth, with the partitions built as ``make signoff`` builds them, in `fifteenth-pass.rst`_, and the sixteenth, with the crossing's two regressions mended and the partitions' builds from a clean checkout, in `sixteenth-pass.rst`_. Slack is at SS with 5% OCV
derates and the setup uncertainty of 26.7 ps; before the clock tree the clocks
are ideal and the wires estimated, so those figures are not sign-off figures.
Area is the standard-cell area without taps. Every figure rests on the
abstract SRAM models and is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - `first synthesis <first-synthesis.rst>`_
     - all
     - 1b5bae1
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 23,194 / 33,693
     - 4,899 / 8,336
   * - `partition placement <partition-placement.rst>`_
     - mdu_port_ns
     - 7ef08f2
     - placement
     - +1.4
     - 0
     - not run
     - not run
     - not run
     - 22,398
     - 3,235
   * - `partition placement <partition-placement.rst>`_
     - mdu_port_ew
     - 7ef08f2
     - placement
     - +2.7
     - 0
     - not run
     - not run
     - not run
     - 22,625
     - 3,258
   * - `top floorplan <top-floorplan.rst>`_
     - tonalite_mdu
     - 149d3e0
     - global route
     - not timed
     - not timed
     - not run
     - 26,251 in total
     - not run
     - 34,499
     - not read
   * - `partition route <partition-route.rst>`_
     - mdu_port_ns
     - see record
     - detailed route
     - +0.9 (extracted; +119.0 first reported without wires)
     - 0
     - not run
     - 0
     - 0 (router)
     - 29,057
     - 3,767

   * - `first pass <first-pass.rst>`_
     - mdu_port_ns
     - ef8cf7b
     - GDS, full sign-off
     - -2.3 (sign-off)
     - -2.3
     - +1.8 (FF)
     - 0
     - 0 (sign-off)
     - 28,891
     - 3,797
   * - `first pass <first-pass.rst>`_
     - mdu_port_ew
     - ef8cf7b, global route of 2d18113
     - GDS with 17,593 router violations, full sign-off
     - -106.0 (sign-off)
     - -709.7
     - -14.0 (FF)
     - 12,307
     - 17,593 (router)
     - 30,371
     - 3,907
   * - `top clock tree and global route <top-route.rst>`_
     - tonalite_mdu
     - 9dcec3f
     - clock tree; global route stops on its overflow
     - 0.0 after the tree's setup repair
     - 0
     - -85.2 at the repair's buffer cap
     - 25 placed, 21,523 clocked
     - not run
     - 37,698
     - 5,032
   * - `second partition pass <partition-second-pass.rst>`_
     - mdu_port_ew
     - cccd78e with the fixes of 6da3bae
     - GDS with no router violation, full sign-off
     - -14.8 (sign-off)
     - -119.4
     - +3.7 (FF, sign-off)
     - 0
     - 0 (router; sign-off's routing, DRC and LVS find nothing)
     - 30,582
     - 3,955
   * - `second partition pass <partition-second-pass.rst>`_
     - mdu_port_ns
     - cccd78e with the fixes of 6da3bae
     - global route; detailed route stopped unfinished
     - not measured
     - not measured
     - not measured
     - 20 first, 17 final
     - 2,882 after the router's second round
     - not measured
     - not measured
   * - `top second pass <top-second-pass.rst>`_
     - tonalite_mdu
     - 4e5d961, global route of fd3967a
     - global route without repair; detailed route started
     - -137.5 after the tree's setup repair
     - not measured
     - -125.2 at the repair's buffer cap
     - 4 clocked
     - not finished
     - 43,652
     - not measured
   * - `third partition pass <partition-third-pass.rst>`_
     - mdu_port_ew
     - 3e38507 (from the clock stage)
     - GDS with no router violation, full sign-off
     - -14.8 (sign-off)
     - -127.1 (sign-off)
     - +5.4 (sign-off)
     - 0
     - 0 (router; sign-off's routing, DRC and LVS find nothing)
     - 30,582
     - 3,955
   * - `third partition pass <partition-third-pass.rst>`_
     - mdu_port_ns
     - 3e38507 (from the clock stage)
     - GDS with no router violation, full sign-off
     - -65.2 (sign-off), outputs -83.7
     - -1,332 (sign-off)
     - +0.3 (sign-off)
     - 20 first, 17 final
     - 0 (router; sign-off's routing, DRC and LVS find nothing)
     - 30,106
     - 3,910
   * - `fourth partition pass <partition-fourth-pass.rst>`_
     - mdu_port_ew
     - 9a27439
     - GDS with no router violation, full sign-off
     - -5.1 (sign-off)
     - -27.6 (sign-off)
     - +6.8 (sign-off)
     - 0
     - 0 (router; sign-off's routing, DRC and LVS find nothing)
     - 30,387
     - 3,976
   * - `fourth partition pass <partition-fourth-pass.rst>`_
     - mdu_port_ns
     - 9a27439
     - GDS with no router violation, full sign-off
     - -48.9 (sign-off), outputs -84.3
     - -278 (sign-off), outputs -338
     - -2.8 (sign-off)
     - 0
     - 0 (router; sign-off's routing, DRC and LVS find nothing)
     - 30,007
     - 3,910
   * - `top third pass <top-third-pass.rst>`_
     - tonalite_mdu
     - a7b5a47
     - global route without repair; detailed route stopped in its first round
     - -187.8 after the tree's setup repair
     - not measured
     - -108.9 at the repair's buffer cap
     - 2 clocked
     - 81,278 at 60% of the first round
     - 44,479
     - not measured
   * - `top fourth pass <top-fourth-pass.rst>`_
     - tonalite_mdu
     - 6c2cd53
     - detailed route bounded to two rounds, GDS
     - +0.1 after the tree's setup repair (flow SDC)
     - not measured
     - -83.2 at the repair's buffer cap
     - 2 clocked
     - 175,314 after the first round, 62,638 after the second
     - 44,500
     - 5,605
   * - `top fifth pass <top-fifth-pass.rst>`_
     - tonalite_mdu
     - bd82b6e (clock stage), 6f405d1 (route)
     - detailed route bounded to two rounds, GDS, full sign-off
     - -811.3 (sign-off)
     - -8,380 (sign-off)
     - -68.0 at FF (sign-off)
     - 0 after repair
     - 46,837 after the first round, 18,574 after the second
     - 45,348
     - not measured
   * - `top sixth pass <top-sixth-pass.rst>`_
     - tonalite_mdu
     - f1b97be (clock stage), 6f405d1 (route), run from c89e715
     - detailed route of 16 rounds, GDS, sign-off cut off half-way
     - -255.3 (sign-off)
     - -4,410 (flow report)
     - -48.3 on link outputs (sign-off)
     - 0 after repair
     - 44,423 after the first round, 85 after the sixteenth
     - 44,773 after the clock stage
     - not measured

   * - `partition fifth pass <partition-fifth-pass.rst>`_
     - mdu_port_ew
     - 73ee7ad
     - GDS after the ECO, full sign-off
     - +3.8 (sign-off)
     - 0
     - +7.3 (sign-off)
     - 0
     - 0 (router)
     - 30,185
     - 3,934
   * - `partition fifth pass <partition-fifth-pass.rst>`_
     - mdu_port_ns
     - 73ee7ad
     - GDS after the ECO, full sign-off
     - -2.5 (sign-off)
     - -2.5
     - +9.3 (sign-off)
     - 0
     - 0 (router), 1 supply short (sign-off)
     - 30,071
     - 3,914
   * - `top grid, global route <top-grid-ir.rst>`_
     - tonalite_mdu
     - 315d8f9
     - global route with repair, on clock-tree views of the fifth-pass partitions
     - -55.8 (flow, global route)
     - not read
     - -37.3 at the clock stage's cap
     - 9, then 0 after repair
     - not run
     - not read
     - not measured
   * - `partition sixth pass <partition-sixth-pass.rst>`_
     - mdu_port_ew
     - 982c391 to 82f98e9
     - GDS after the ECO and the patch, full sign-off
     - +3.4 (sign-off)
     - 0
     - +9.9 (sign-off)
     - 0
     - 0 (router)
     - 30,226
     - 3,938
   * - `partition sixth pass <partition-sixth-pass.rst>`_
     - mdu_port_ns
     - 982c391 to 20f1084
     - GDS after the ECO and the patch, full sign-off
     - +6.4 (sign-off)
     - 0
     - +9.8 (sign-off)
     - 0
     - 0 (router)
     - 30,106
     - 3,919
   * - `top seventh pass <top-seventh-pass.rst>`_
     - tonalite_mdu
     - f303d1e
     - GDS from the route stage (ECO repair run, not routed), full sign-off
     - -309.4 (sign-off)
     - -5,924
     - -67.4 (sign-off)
     - 0 after repair
     - 106 (router)
     - 44,970
     - 5,788
   * - `top eighth pass <top-eighth-pass.rst>`_
     - tonalite_mdu
     - dc9ba5a
     - GDS from the route stage, ECO repair (its route cut off by the machine's shutdown), sign-off cut off
     - -79.5 (flow)
     - -3,580
     - -18.9 (flow)
     - 0 after repair
     - 174 (router)
     - 44,807
     - 5,744
   * - `partitions rebuilt <top-ninth-pass.rst>`_
     - mdu_port_ew
     - 97740ad
     - GDS after ECO and patch, full sign-off (SIGNOFF PASS)
     - +3.0 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 0
     - 0 (router)
     - 30,245
     - 3,939
   * - `top ninth pass <top-ninth-pass.rst>`_
     - tonalite_mdu
     - 97740ad
     - GDS from the route stage, full sign-off (SIGNOFF OPEN, recorded); ECO repair run, its route stopped in round 5
     - -187.3 (sign-off)
     - -4,430
     - -79.2 (sign-off)
     - 0 after repair
     - 100 (router)
     - 44,818
     - 5,754
   * - `eleventh pass <eleventh-pass.rst>`_
     - mdu_port_ns
     - 1639773 (flow at 087bdb8)
     - GDS through the ECO and patch, full sign-off (SIGNOFF PASS, recorded)
     - +8.2 (sign-off)
     - 0
     - +10.0 (sign-off)
     - 0
     - 0 (router)
     - 30,819
     - 4,020
   * - `eleventh pass <eleventh-pass.rst>`_
     - mdu_port_ew
     - 1639773 (flow at 67ec1ab)
     - GDS through the ECO and patch, full sign-off (SIGNOFF FAIL on slack, recorded)
     - -5.9 (sign-off)
     - -10.0
     - +8.9 (sign-off)
     - 0
     - 0 (router)
     - 31,215
     - 4,055
   * - `eleventh pass <eleventh-pass.rst>`_
     - tonalite_mdu
     - 1639773 (flow at 749ff88)
     - global route with repair; detailed route stopped after two rounds (27,093 violations)
     - -244.2 (repair's own measure)
     - not measured
     - not measured
     - 0 after repair (69 before)
     - not routed
     - not counted
     - not counted

   * - `twelfth pass <twelfth-pass.rst>`_
     - mdu_port_ew
     - 7806972
     - sign-off
     - +16.5
     - 0
     - +10.0
     - 0
     - 0
     - 30,100 cells
     - not counted
   * - `twelfth pass <twelfth-pass.rst>`_
     - mdu_port_ns
     - 7806972
     - sign-off
     - +6.4
     - 0
     - +5.2
     - 0
     - 0
     - 30,705 cells
     - not counted
   * - `twelfth pass <twelfth-pass.rst>`_
     - tonalite_mdu
     - 7806972
     - clock tree
     - -60.4 (flow's estimate)
     - -651.0
     - not judged before routing
     - not routed
     - not routed
     - 45,024 cells
     - not counted
   * - `thirteenth pass <thirteenth-pass.rst>`_
     - mdu_port_ew
     - ceb5e61
     - sign-off (layout of the twelfth pass)
     - +16.5
     - 0
     - +10.0
     - 0
     - 0
     - 30,100 cells
     - not counted
   * - `thirteenth pass <thirteenth-pass.rst>`_
     - mdu_port_ns
     - ceb5e61
     - sign-off (layout of the twelfth pass)
     - +6.4
     - 0
     - +5.2
     - 0
     - 0
     - 30,705 cells
     - not counted
   * - `thirteenth pass <thirteenth-pass.rst>`_
     - tonalite_mdu
     - ceb5e61
     - detailed route, 809 violations after sixteen rounds, still running
     - -86.4 (repair's estimate)
     - -1,208.3 over endpoints (repair's estimate)
     - not judged before routing
     - 0 congested edges
     - not routed
     - 45,024 cells after the clock tree
     - not counted

   * - `fourteenth pass <fourteenth-pass.rst>`_
     - mdu_port_ew
     - 9011a9b
     - sign-off (laid out again from synthesis)
     - +15.1
     - 0
     - +10.0
     - 0
     - 0
     - 30,105 cells
     - not counted
   * - `fourteenth pass <fourteenth-pass.rst>`_
     - mdu_port_ns
     - 9011a9b
     - sign-off (laid out again from synthesis)
     - +12.6
     - 0
     - +10.0
     - 0
     - 0
     - 30,684 cells
     - not counted
   * - `fourteenth pass <fourteenth-pass.rst>`_
     - tonalite_mdu
     - 9011a9b
     - final stage from the route stage (117 router violations); sign-off routing and slack only
     - -213.1 (sign-off, func at SS)
     - 1,874 endpoints short
     - -212.6 func, -707.0 capture (SS)
     - 0 congested edges
     - not routed
     - 45,137 cells after the clock tree
     - not counted

   * - `fifteenth pass <fifteenth-pass.rst>`_
     - mdu_port_ew
     - 102b859 (RTL 9011a9b)
     - sign-off (make signoff's build, from synthesis)
     - +15.2
     - 0
     - +6.9
     - 0
     - 0
     - 30,100 cells
     - not counted
   * - `fifteenth pass <fifteenth-pass.rst>`_
     - mdu_port_ns
     - 102b859 (RTL 9011a9b)
     - sign-off (make signoff's build, from synthesis)
     - +12.6
     - 0
     - +10.0
     - 0
     - 0
     - 30,684 cells
     - not counted
   * - `sixteenth pass <sixteenth-pass.rst>`_
     - mdu_port_ew
     - 29191ef (RTL 8ec2fc7)
     - sign-off (make signoff's build from a clean checkout)
     - +16.2
     - 0
     - +7.3
     - 0
     - 0
     - 30,087 cells
     - not counted
   * - `sixteenth pass <sixteenth-pass.rst>`_
     - mdu_port_ns
     - 29191ef (RTL 8ec2fc7)
     - make signoff's build from a clean checkout: patch route leaves 104 router violations, mend not finished
     - +4.2 (before the patch, on sign-off's SPEF)
     - 0
     - +4.7 (before the patch)
     - 0
     - 104 router violations
     - 30,656 cells before the patch
     - not counted

.. _bench-credit-timing.rst: bench-credit-timing.rst
.. _top-partition-views.rst: top-partition-views.rst
.. _top-rail-ties.rst: top-rail-ties.rst
.. _top-local-port-straps.rst: top-local-port-straps.rst
.. _signoff-mdu_port_ns-first.rst: signoff-mdu_port_ns-first.rst
.. _top-shift-ir.rst: top-shift-ir.rst
.. _top-route.rst: top-route.rst
.. _partition-clock-tree.rst: partition-clock-tree.rst
.. _partition-sram-grid.rst: partition-sram-grid.rst
.. _partition-eco.rst: partition-eco.rst
.. _first-pass.rst: first-pass.rst
.. _partition-second-pass.rst: partition-second-pass.rst
.. _top-second-pass.rst: top-second-pass.rst
.. _partition-third-pass.rst: partition-third-pass.rst
.. _top-third-pass.rst: top-third-pass.rst
.. _partition-fourth-pass.rst: partition-fourth-pass.rst
.. _top-fourth-pass.rst: top-fourth-pass.rst
.. _top-fifth-pass.rst: top-fifth-pass.rst
.. _top-grid-ir.rst: top-grid-ir.rst
.. _top-sixth-pass.rst: top-sixth-pass.rst
.. _partition-fifth-pass.rst: partition-fifth-pass.rst
.. _partition-sixth-pass.rst: partition-sixth-pass.rst
.. _top-seventh-pass.rst: top-seventh-pass.rst
.. _top-eighth-pass.rst: top-eighth-pass.rst
.. _top-ninth-pass.rst: top-ninth-pass.rst
.. _top-tenth-pass.rst: top-tenth-pass.rst
.. _eleventh-pass.rst: eleventh-pass.rst
.. _twelfth-pass.rst: twelfth-pass.rst
.. _thirteenth-pass.rst: thirteenth-pass.rst
.. _fourteenth-pass.rst: fourteenth-pass.rst
.. _fifteenth-pass.rst: fifteenth-pass.rst
.. _sixteenth-pass.rst: sixteenth-pass.rst
