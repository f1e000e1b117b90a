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

The final targets (``make final-ns``, ``final-ew`` and ``final-top``, and so
``make signoff``) write each level's views to ``build/LEVEL/views`` beside the
GDS in ``build/LEVEL/6_final.gds``: the abstract ``LEVEL.lef``, the timing
models ``LEVEL_ss.lib`` and ``LEVEL_ff.lib``, the netlist ``LEVEL.v``, the SPEF
and ``LEVEL_func.sdc``, ``LEVEL_capture.sdc`` and ``LEVEL_shift.sdc``. Each
timing model is written in a session that loads its corner alone, from
constraints without input drivers, and the top's models carry the arcs through
its partitions and SRAMs. The SDC files are written by the timer from each
mode's constraints on the routed database, in ps and fF, and each port budget
refers to the clock pin of the register nearest the mean clock arrival at SS.
Figures that rest on the
abstract SRAM models, timing and IR included, are estimates. The README gives
the present state of each item.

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
in the interface specification, a link layer of up to 10 cycles each way at
``STAGE_DEPTH`` 1, and 9 at 2 or 3, still restarts correctly, though only 4
has been simulated, and a single VC then runs below one flit per cycle.
Beyond that a flit or credit sent before a restart could be taken after it.
The node's side of the local port is assumed to add no cycles, and the node
must keep ``loc_dep_ready`` low for at least 3 cycles whenever it drops it.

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
``CTRL`` and ``NODE`` return to zero when both resets are asserted at once.
At power-up both must be held together for at least 3 ``fab_clk`` cycles to
make sure of it, and a shorter overlap, such as a short fabric reset inside a
router reset, may clear them too. A router reset that begins after
``fab_rst_n`` has risen keeps them.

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

In capture and shift the link layer's registers at each link run on the scan
clock of the partition behind it (``scan_clk_xp`` at the X+ link, and so on),
and the test controller drives and samples each chain's ``scan_in`` and
``scan_out`` on the scan clock of the chain's level, as the table gives. The
chip must clock those registers with the insertion delay that the block's
own registers see on the same clock, which is about the latency of ``clk`` in
function mode. Link pins then keep their 355 ps each way and scan pins get
1 ns outside the block, while the local port, AHB-Lite and reset pins count
from ``scan_clk_top`` with their function-mode budgets.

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
