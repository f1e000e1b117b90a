M7 straps over the local port
=============================

In the top's grid the M7 straps over ``u_port_ym`` stopped short wherever
local-port pins ran beside them. From x = 56 to 178 um every strap of both
rails began at y = 56.4 um (VDD) or 56.9 um (VSS), above the partition, so
each M6 supply pin of ``u_port_ym`` had 5 vias to M7 where ``u_port_yp`` has
16. This is the 41 um from a strap's centre to its nearest via that
`top-shift-ir.rst`_ traced the top's shift drop to. The grid generator gave
no message.

We ran the grid twice more on the same floorplan. With the ``loc_*`` pins
removed first, every strap reached y = 2.36 um and ``u_port_ym`` got 160 vias
a rail. With the partitions' grid left out, the straps stopped as before.
The pins are the cause, and the partitions' halo is not. The generator
bloats a fixed pin by its own spacing (0.032 um on M7) and a strap by the
strap's (0.072 um at 0.544 um width), and where the two bloated boxes touch
it cuts the strap across its whole width for the pin's whole length
(``Shape::cut`` in OpenROAD's ``src/pdn/src/shape.cpp``). The pins cleared
the straps by the 0.072 um that the deck needs, so the nearest pin sat
0.096 um from a strap, inside the 0.104 um that the two halos need. Each
strap lost its piece from the die edge to y = 55.15 um, and the rest was
trimmed back to its first via up to M8.

``free_tracks`` in ``flow/top_floorplan.tcl`` now keeps a pin track clear of
a strap by the pin's spacing as well, so the nearest local-port pin lies
0.160 um from a strap. The local port keeps 1,617 of the 1,661 free tracks
for its 1,050 pins. 577 of those pins moved by up to 0.83 um, and 43 pins
in the channel mouths moved by up to 0.53 um along M5, where the same rule
applies. ``flow/top_pdn.tcl`` now also checks that every point of every M6
supply pin of a partition lies within one M7 strap pitch (10.752 um) of a via
to M7. On the old floorplan it stops the stage::

    u_port_ym VDD pin at y 52.197, x 2.700 to 177.930: 5 vias to M7, a point 128.5 um from the nearest
    u_port_ym VSS pin at y 51.813, x 2.700 to 177.930: 5 vias to M7, a point 123.1 um from the nearest
    Error: top_pdn.tcl, 203 20 partition supply pins are loosely tied to the M7 straps

.. list-table:: ``u_port_ym`` in the grid (VDD / VSS)
   :header-rows: 1

   * - figure
     - before
     - after
     - ``u_port_yp``
   * - M7 strap length over the partition
     - 313 / 257 um
     - 887 / 824 um
     - 838 / 875 um
   * - vias from M6 to M7
     - 50 / 50
     - 160 / 160
     - 160 / 170
   * - nearest via to a pin's centre, worst pin
     - 40.9 / 35.5 um
     - 2.1 / 3.3 um
     - 4.3 / 1.1 um
   * - farthest point of a pin from a via
     - 128.5 / 123.1 um
     - under 10.752 um
     - under 10.752 um

Over ``u_port_xm`` each VSS pin has 4 vias to M7 against 5 over
``u_port_xp``, because the VSS strap at x = 54.5 um lies past the ends of
its pins (54.0 um). That is the pitch falling that way and passes the check.

Only the floorplan and grid stages were run. Placement, the shift IR and
sign-off's ``ir`` check were not run on this grid, so the top's 52.9% shift
figure has not been measured again.

.. _top-shift-ir.rst: top-shift-ir.rst
