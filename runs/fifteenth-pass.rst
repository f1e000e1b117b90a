Fifteenth pass: partitions
==========================

The partitions' build as ``make signoff`` runs it, on the RTL of 9011a9b
and the flow of 102b859. The top was not built in this pass.

The patch stage's leftover violations
-------------------------------------

On two other machines, ``make signoff`` from a clean checkout stopped in
the patch stage of ``mdu_port_ns``, whose route of the changed nets left
104 violations after its 20 router iterations, and no level was signed off.
Two changes in 102b859:

- ``make signoff`` makes each level's build an item of its own
  (``build-LEVEL`` in ``build/signoff/results``). A build that stops fails
  its item, that level's sign-off, the top's build when a partition's fails,
  and the scripts that read every level; the other levels go on, and the
  summary lists every item.
- The partitions' ECO and patch stages mend what their detailed route
  leaves (``flow/route_mend.tcl``): for up to five rounds, the nets that
  the router's markers name lose their wires and are routed again over the
  others. A stage that still has violations after that stops as before.

Builds
------

On this machine both partitions went from synthesis through the ECO,
sign-off's extraction and the patch stage at 4 threads, with the commands
of ``make signoff``'s build items; the stages up to the route stage ran in
a clone of 6cd6676 (the same flow files for those stages), and the ECO and
patch stages at 102b859. Neither the ECO's full route nor the patch's route
left a violation, so the mend did not run:

.. list-table::
   :header-rows: 1

   * - stage
     - ``mdu_port_ew``
     - ``mdu_port_ns``
   * - route stage, router violations by round
     - 11,731, 3,362, 3,010, 270, 47, 1, 0
     - 12,697, 3,096, 2,753, 217, 0
   * - ECO's full route, by round
     - 12,870, 1,953, 1,363, 87, 2, 1, 1, 0
     - 14,185, 2,470, 1,488, 142, 51, 14, 13, 13, 0
   * - before the patch (sign-off's SPEF): setup, hold, slew misses
     - +6.8 ps, +8.9 ps, 0
     - +11.3 ps, +4.3 ps, 3
   * - patch
     - 100 nets changed; route 308, 16, 11, 2, 2, 0
     - 60 nets changed, 2 nets split by a buffer; route 182, 25, 23, 4, 4, 0

The failure reported from the other machines was therefore not reproduced
here, and the mend has not run on a real leftover.

The mend, tried apart
---------------------

A scratch run on the routed ``mdu_port_ns`` cleared the wires of the 181
signal nets whose guides reach a 12 by 12 um box and routed them with a
single router iteration, which left 23 violations at 23 markers. Read so,
every marker record was parsed. What it showed:

- With the markers removed from the database before the mend, the mend
  stopped with ``FAIL: the router leaves 23 violations and the database
  holds no marker of them``.
- The report writes a name without the escapes that the database keeps
  before brackets, so ``u_port.u_input.gen_slice[3].u_ram.read_data[29]``
  was not found and its net was not cleared.
- The first version of the mend also cleared, from its second round on,
  every net whose global-route guides reach within a growing halo of a
  marker. Guides are long boxes, so the second round cleared 1,679 nets and
  the third 12,833, and with one router iteration a round the violations
  went 23, 24, 483. The halo was therefore taken out, and names are looked
  up again with their escapes.

The mend as committed after this pass, with names looked up again and no
halo, was started on the same 23 violations with five router iterations a
round. It cleared the 14 nets that the markers name and was stopped at its
45-minute limit inside that first round's route, beside the two sign-off
runs, so whether it brings the violations to 0 is not known. The layouts of this pass were made with the first
version, which did not run on them.

Sign-off
--------

``signoff run --record -j 6`` on both partitions, on the layouts of the
flow of 102b859:

.. list-table::
   :header-rows: 1

   * - figure
     - ``mdu_port_ew``
     - ``mdu_port_ns``
   * - sign-off
     - SIGNOFF PASS, 27 checks (runs/signoff/mdu_port_ew-fifteenth.txt)
     - SIGNOFF PASS, 28 checks (runs/signoff/mdu_port_ns-fifteenth.txt)
   * - setup at SS, hold
     - +15.2 ps, +6.9 ps
     - +12.6 ps, +10.0 ps
   * - static IR (worst rail)
     - 0.62%
     - 0.56%
   * - placed cells, SLVT share
     - 30,100, 5.7%
     - 30,684, 3.8%

``mdu_port_ns`` gave the fourteenth pass's figures again; ``mdu_port_ew``'s
patch changed 100 nets (83 on the fourteenth pass) and its hold slack is
3.1 ps less. The mutation check left the same survivors: bit 3 of ``owed``
and the per-entry write of ``entry_side`` on both levels, and ``go_west`` in
the X+ continuation on ``mdu_port_ns``.
