Integration notes
=================

Tonalite-MDU is handed to the accelerator's top level as one hard block
(``tonalite_mdu``) that contains four hardened port partitions. The chip sees
only the top's pins and its abstract. The partition databases come along
because the top's sign-off, its IR analysis and the chip's scan flow need
them.

Deliverables
------------

.. list-table:: Hand-off per level
   :header-rows: 1
   :widths: 30 70

   * - item
     - contents
   * - databases
     - routed OpenROAD databases of ``tonalite_mdu``, ``mdu_port_ew`` and
       ``mdu_port_ns``
   * - views
     - GDS, LEF, Liberty at the SS and FF corners, gate-level netlist, SPEF
       and SDC per mode (``func``, ``capture``, ``shift``) for each level
   * - chain definitions
     - eight chains per level, each with its scan-in and scan-out pin, its
       scan clock, its length and whether it inverts
   * - IR maps
     - static drop per rail for the all-port multicast workload and for scan
       shift, for each level and for the whole block
   * - sign-off record
     - the result of the sign-off command at every level and of the
       project's own checks, with any miss listed

The views are built by make from a clean checkout. Figures that rest on the
abstract SRAM models, timing and IR included, are estimates.

Placement in the chip
---------------------

The block is a square of about 243 um with the outline given in the plan. The
X+ link pins are on the east edge, X- on the west, Y+ on the north and Y- on
the south. The local port and AHB-Lite are also on the south edge. The block
routes on M1 to M7 and takes M8 and M9 for power. It expects VDD and VSS bumps
each on a 50 um pitch over the whole block, with its M9 straps as the
sources.

Port timing
-----------

The link layer sits next to the block, and each interface is constrained at
the block's pins as below.

.. list-table:: Interface budgets in func
   :header-rows: 1
   :widths: 40 30 30

   * - ports
     - clock
     - input and output delay
   * - ``xp_*``, ``xm_*``, ``yp_*``, ``ym_*``
     - ``clk``
     - 355 ps
   * - ``loc_*``
     - ``clk``
     - 445 ps
   * - ``ahb_*``
     - ``fab_clk``
     - 1.0 ns

The link layer between two routers must take at most 4 cycles in each
direction, equal for flits, credits and ready, in order and without loss.
The input buffers are sized for that latency. By the count of the quiet time
in the interface specification, a link layer of up to 10 cycles each way
still restarts correctly, though only 4 has been simulated, and a single VC
then runs below one flit per cycle. Beyond 10 cycles a flit or credit sent
before a restart could be taken after it. The node's side of the local port is assumed to add no cycles, and the
node must keep ``loc_dep_ready`` low for at least 3 cycles whenever it drops
it.

AHB-Lite address
----------------

The block decodes only ``ahb_haddr[11:0]``. The chip's address decoder
places it in a 4 KB window and drives ``ahb_hsel`` for that window, so the
base address is chosen at the chip level and the block never sees it.
``ahb_hready`` is the bus's HREADY as usual. Accesses inside the window that
miss the register map are answered with ERROR.

Clocks, resets and test
-----------------------

``clk`` and ``fab_clk`` are asynchronous, and the block synchronizes both
resets itself, so ``rst_n`` and ``fab_rst_n`` can be driven from any source.
At power-up both resets must be asserted together for the time that the
interface specification gives, since only that returns ``CTRL`` and ``NODE``
to zero.

The chip's test controller drives the five scan clocks at 200 MHz with rising
edges 1 ns apart, in the same phases in capture as in shift.

.. list-table:: Scan clock phases
   :header-rows: 1
   :widths: 34 22 22 22

   * - pin
     - rising edge
     - chains
     - level
   * - ``scan_clk_top``
     - 0 ns
     - 7 to 0
     - top
   * - ``scan_clk_xp``
     - 1 ns
     - 15 to 8
     - X+ partition
   * - ``scan_clk_xm``
     - 2 ns
     - 23 to 16
     - X- partition
   * - ``scan_clk_yp``
     - 3 ns
     - 31 to 24
     - Y+ partition
   * - ``scan_clk_ym``
     - 4 ns
     - 39 to 32
     - Y- partition

In capture and shift the controller drives every input pin and samples every
output pin on the rising edge of ``scan_clk_top``, link and scan pins
included. Scan pins get 444 ps outside the chip each way and the other pins
their function-mode budgets. A partition's registers see their own scan clock
about 575 ps after its pin edge, so a link pin timed on that clock would miss
hold by some 400 ps, while from the top's edge it is a path of one to four
fifths of the period.

``test_mode`` stays high in capture and shift and selects the scan clock for
every register of the block, the AHB-Lite domain included. ``scan_en`` is
high in shift only, and the controller must change it only in a scan period
of its own in which every scan clock stays low. A partition then first
samples a new value at its phase of the next period, which is what the
top's multicycle exception on ``scan_en`` states. A chain never leaves its level, so the phases never meet
inside a chain. Chains built from SDFH flops invert, and the controller's
patterns must follow the chain definitions. The shift IR case assumes that
each phase's energy falls within its own fifth of the scan period, which holds
only with this phasing.

Present state
-------------

The repository holds the following.

* RTL of the three levels, with the SRAM, clock-gate, clock-mux and
  synchronizer wrappers and simulation models of the SRAMs.
* The self-checking top-level testbench and its reference model. All ten
  runs pass on the RTL, with one flit per cycle at every input under the
  workload and a head latency of 6 cycles.
* The torus-wide route-function check and the link restart model, which
  both pass, and the four-state check of the outputs after reset.
* Constraints for every level and mode, and the sign-off configurations.
* The flow of both partitions to GDS with their timing views at SS, TT and
  FF. Both route with no violation in the third pass, and each has been
  through a whole ``signoff run`` with its netlist checks.
* The top's flow from synthesis to GDS on the partitions' views. The clock
  stage delivers ``clk`` to each partition early by its insertion delay and
  brings each scan clock to the latency of ``clk``. The top's clock gates are
  cloned onto the register tree and its tie nets split. The clocked top's
  global route leaves 2 overflowing gcells.
* The scan shift simulation through all 40 chains, the shift IR analysis,
  flat timing across the levels and the target checks, with ``make
  signoff`` around them.

Not yet delivered
-----------------

* The top has not been routed in detail, so it has no GDS and no sign-off
  run. Its detailed route was still in its first round after 75 minutes
  (81,278 violations at 60%). Its clock tree spreads the registers from
  304 to about 700 ps at SS, hold repair stops at its buffer cap, and the
  top holds 44,479 cells against a ceiling of 38,000.
* The partitions' pins moved between passes, so the top must be
  floorplanned again on the third-pass views.
* Setup at the partitions' class-table SRAM and outputs, port skew in
  ``mdu_port_ew`` (70.7 ps against 44.4 ps), slew, the static IR of the
  all-port workload, the top's shift IR and flat timing are open.
* The testbench has no directed case yet for our own ``enable`` cleared in
  the middle of a unicast packet.
* Every size, timing and power figure so far rests on the abstract SRAM
  models and is an estimate.
