Tonalite-MDU plan
=================

Tonalite-MDU is the rectangle multicast and deposit unit of the router on
every die of our training accelerator. Pods connect up to 1,024 dies as a
32x32 torus, and collectives rely on this unit to copy a flit to every node of
a rectangle. The block has four link ports (X+, X-, Y+, Y-) and the node's
local port, and it is built in ASAP7 to close at 1.125 GHz at SS, 0.63 V and
100 C. What the block does at its ports is given in the interface
specification. This page covers how it is built.

Each link port is a hardened partition, and the top holds the crossbar, the
allocator, the local port and the configuration port. The block was planned
at about 95,000 placed instances and has 53 SRAM macros, and the first
synthesis came out higher, as the cell budget shows. Sizes on this page are
estimates until the levels are placed and routed, and every figure that rests
on the abstract SRAM models (the ``fakeram7`` and ``fakeregfile`` outlines,
timing and power) is an estimate.

Levels and units
----------------

The port logic is one RTL module, ``mdu_port``, hardened twice. ASAP7 does not
allow a standard-cell block to turn by 90 degrees, because vertical fins break
the kit's fin rule, so one partition cannot face all four edges. The two
levels ``mdu_port_ew`` (X+ and X-) and ``mdu_port_ns`` (Y+ and Y-) are thin
wrappers around ``mdu_port`` with the same ports, and the top instantiates
them without parameter overrides.

.. list-table:: Units of a port partition
   :header-rows: 1
   :widths: 24 76

   * - unit
     - contents
   * - receive pipeline
     - input register at the outer edge, header decode and VC steering
   * - input buffer
     - 64 flits in eight ``fakeregfile_64x64``, one per 64-bit slice, in
       static regions per VC. A head register per VC with a bypass, so
       back-to-back grants never wait for an SRAM read. Sideband and route
       per entry in flops.
   * - class-route table
     - one ``fakeram7_64x28``, single port, read only for multicast flits
   * - route logic
     - output set, output VC and deposit bit from the destination or the
       class entry
   * - copy tracking
     - holds the head flit of each VC until the top grants its whole output
       set, then frees the entry and returns the credit
   * - output staging FIFO
     - ``STAGE_DEPTH`` entries between the crossbar and the link output, the
       last of them the output register at the outer edge

.. list-table:: Units of the top
   :header-rows: 1
   :widths: 24 76

   * - unit
     - contents
   * - crossbar
     - 520 bits wide, five inputs by five outputs with 16 crosspoints, since
       X-then-Y routing rules out U-turns and turns from Y into X
   * - allocator
     - one grant per input per cycle, credits per output and VC, and VC
       ownership for wormhole packets
   * - local port
     - injection buffer of 64 flits in eight ``fakeregfile_64x64``, deposit
       buffer of 128 flits in eight ``fakeregfile_128x64``, its own
       ``fakeram7_64x28`` class table and route logic for injected flits
   * - configuration
     - AHB-Lite slave on ``fab_clk`` and the crossing into ``clk``

SRAMs, clock gates, clock muxes and synchronizers sit behind wrapper modules
(``mdu_ram_2p_64x64``, ``mdu_ram_2p_128x64``, ``mdu_ram_1p_64x28``,
``mdu_clock_gate``, ``mdu_clock_mux`` and ``mdu_sync``). The SRAM wrappers
hold every enable off while ``scan_en`` is high.

Pipeline
--------

A head flit spends two cycles in the source partition (input register, then
route and request), one in the top's allocator, one loading the crossbar
output register in the source partition and one crossing the top into the
first staging entry of the destination, and then moves through the rest of
the staging FIFO to the output pins. The cycle table is in the interface
specification. We placed the stages so that every signal that crosses a level
boundary starts and ends at a flop, with only the crossbar multiplexer in the
top on the flit's way across.

The allocator's loop from grant to credit and ownership update closes in one
cycle, so back-to-back flits on one VC need no spare cycle. The partition
offers two requests per VC, the head of the VC and the flit behind it, and
the top picks between them from its own registered grant. That removes the
path from the top through a partition and back within one cycle.

``STAGE_DEPTH`` was planned at 2 and may be 1 to 3. It is set after the
first synthesis so that the instance count of the whole design comes nearest
to 95,000, which made it 1 (see the cell budget below). Throughput stays one
flit per cycle at any depth, and each entry adds a cycle to the head latency
and to the credit loop. At a depth of 1 the only staging entry is the output
register at the outer edge, so the crossbar drives it directly across the
partition's short side. A head flit then takes 6 cycles from a link input to
a link output and 8 to the deposit port, against the limit of 10.

Clocks and modes
----------------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 34 12 16 38

   * - clock
     - period
     - modes
     - notes
   * - ``clk``
     - 0.8888 ns
     - func
     - router clock, every level
   * - ``fab_clk``
     - 2.0 ns
     - func
     - AHB-Lite, top only, asynchronous to ``clk``
   * - ``scan_clk_top``, ``scan_clk_xp``, ``scan_clk_xm``, ``scan_clk_yp``,
       ``scan_clk_ym``
     - 5.0 ns
     - capture, shift
     - rising edges at 0, 1, 2, 3 and 4 ns, each partition sees its own as
       ``scan_clk``

Setup uncertainty is 3% of the period (26.7 ps for ``clk``) and hold
uncertainty 8 ps. Hold is checked at FF in every mode, and setup at SS.

The modes are ``func``, ``capture`` and ``shift``. With ``test_mode`` high, a
clock mux (``mdu_clock_mux``) in each level selects that level's scan clock
for every register of the level, the ``fab_clk`` domain of the top included.
The test controller drives the five phases in capture as well as in shift, so
a partition and the top never capture on the same edge. The top carries each
scan clock to its partition with the same latency as ``clk``.

Capture room
~~~~~~~~~~~~

A path between levels in capture launches on one phase and is captured on a
later one. The tightest pairs are 1 ns apart.

.. list-table:: Setup room of cross-level paths in capture
   :header-rows: 1
   :widths: 50 50

   * - launch and capture
     - room
   * - X+ to X-, X- to Y+, Y+ to Y- (crossbar), Y- to top, top to X+
     - 1 ns
   * - X+ to Y+, X- to Y-, Y+ to top, top to X-
     - 2 ns
   * - X+ to Y-, X- to top, top to Y+
     - 3 ns
   * - X- to X+, Y- to Y+, X+ to top, top to Y-
     - 4 ns

At 1 ns less 150 ps of uncertainty a path has 850 ps, against 862 ps in func,
and the two clock trees share no path, so 5% OCV applies to both insertion
delays in full. A path therefore needs about 40 ps of func slack to pass
capture. We keep every cross-level path at 60 ps of func setup slack or more
at SS. Hold between different phases has at least 1 ns of margin by
construction, and hold within a phase is repaired at FF like any other.

In capture both top domains run on ``scan_clk_top`` through separate muxes,
so the bits that cross from ``fab_clk`` to ``clk`` become same-clock paths.
Hold is therefore repaired with ``test_mode`` and ``scan_en`` left free, and
the crossing's func exception does not remove those paths from hold repair.

Clock tree
~~~~~~~~~~

The top builds one tree for each clock from its pin. The partitions' clock
pins are macro sinks for the tree builder, which reads each partition's own
insertion delay from the ``max_clock_tree_path`` arc of its timing view and
delivers ``clk`` to the pin early by that much. A partition's registers then
see the edge with the top's registers. The SRAMs are taken off the tree
while it is built and joined to the nearest leaf of the register tree
afterwards, because the builder would otherwise hang them on the early tree
of the partitions.

Each scan clock has a pin and a net of its own, so the builder cannot
balance it against ``clk``. The flow therefore puts delay buffers in front
of each partition's ``scan_clk`` pin until it arrives as late as that
partition's ``clk`` pin (less any difference between the two insertion
delays of the view), and in front of the scan inputs of the two test clock
muxes until ``scan_clk_top`` arrives with ``clk``. A path between levels then
sees the same latencies in capture as in func.

The upper half of the levels of each tree take the doubled-spacing rule.
Those are the trunks that cross the centre beside the crossbar buses to
reach the partition pins and the register clusters, where coupling would
move the edge. The leaf nets keep the default rule, since the centre is
short of tracks.

Resets
------

``rst_n`` (router) and ``fab_rst_n`` (fabric) are asserted asynchronously at
the pins and synchronized in the top. Every flop with a reset uses a
synchronous one, because no ASAP7 scan flop has an asynchronous reset. Flit
payload registers take no reset.

The router reset passes a two-flop synchronizer in the top and then one
distribution flop, which drives the partitions' ``rst_n``. Each partition
registers it once more on entry, and the top's own router logic uses a copy
delayed to match, so every level leaves reset on the same edge. The
registers that drive the own readies take the reset one stage earlier,
straight from the distribution flop, so that a port's ready is already low in
the first cycle in which the logic behind it is in reset. The fabric
reset passes a synchronizer in the ``fab_clk`` domain for the AHB slave and a
second one into ``clk`` for the crossing's ``clk`` side. That side leaves the
fabric reset only once the slave's own reset, passed into ``clk`` by a third
synchronizer, has ended as well, so a request that the slave raised after the
pin fell has dropped by then. It carries out a write only after seeing its
request for two cycles, by which time a fall of the pin before the slave
sampled the write data has reset it. A ``CLASS`` read goes on the first look,
which keeps it within 8 wait states when it follows another access. The
crossing's address and data registers take no fabric reset. ``CTRL`` and
``NODE`` reset only while the router reset and the pin's own fabric reset,
synchronized into ``clk``, are both asserted, so a router reset that begins
after ``fab_rst_n`` has risen keeps them. What each reset does at the ports
is in the interface specification.

Floorplan
---------

The four partitions sit as a pinwheel around a square centre that holds the
top's logic. With a partition of L by W and a channel of c between
neighbouring partitions, the centre has side L - W + c and the die is a
square of side L + W + c plus its edge margins.

.. list-table:: Partition placement
   :header-rows: 1
   :widths: 16 18 26 16 24

   * - instance
     - level
     - place
     - orientation
     - outer edge
   * - ``u_port_ym``
     - ``mdu_port_ns``
     - south, x 0 to L
     - R0
     - south
   * - ``u_port_xp``
     - ``mdu_port_ew``
     - east, y 0 to L
     - R0
     - east
   * - ``u_port_yp``
     - ``mdu_port_ns``
     - north, x W to L + W
     - R180
     - north
   * - ``u_port_xm``
     - ``mdu_port_ew``
     - west, y W to L + W
     - R180
     - west

Sizes
~~~~~

The plan started from about 19,000 cells in a partition at about 0.17 um2
each, plus nine SRAMs, which came to about 9,300 um2 at 56% utilization. The
outline is now derived from the synthesized ``mdu_port_ns``, and both
partition levels share it, because the pinwheel needs one long side L and one
short side W for all four partitions.

.. list-table:: Partition area from synthesis
   :header-rows: 1
   :widths: 70 30

   * - item
     - area
   * - standard cells of the synthesized netlist
     - 2,775.8 um2
   * - scan flops, 4,459 at 0.0729 um2 each above a plain flop
     - 325.1 um2
   * - SRAMs, eight ``fakeregfile_64x64`` of 8.36 by 28.0 um and one
       ``fakeram7_64x28`` of 14.63 by 6.0 um
     - 1,960.4 um2
   * - placed area
     - 5,061.3 um2
   * - core at 56% utilization
     - 9,037.9 um2

The centre fixes L - W at 124 um, as explained below. The core lies two
rows (0.54 um) inside the outline on every side, so its short side Wc solves
Wc (Wc + 124) = 9,037.9 um2, which gives 51.498 um. That makes W = 52.578 um
and L = W + 124 = 176.578 um. Both are rounded down to whole rows of 0.27 um,
which are also whole sites, so that the rows fit in either orientation. The
outline is 176.31 by 52.38 um, with a core of 175.23 by 51.30 um
(8,989.3 um2). At floorplan both levels come to 56.0% utilization with the
present netlists (5,035.1 um2 of instances).

The centre is drawn from the macro outlines rather than from area. The 16
buffer SRAMs of the local port go in two rows of facing pairs, the eight
``fakeregfile_64x64`` in one row and the eight ``fakeregfile_128x64`` (8.36 by
33.6 um) in the other. The two macros of a pair share a 6 um pin channel, and
the rows stand 10.8 um apart, so the block takes 90.9 by 72.4 um. The class
table sits 6 um east of the injection row. With the crossbar and allocator
around the block and a free lane in front of the Y- crossbar pins, the plan
put the centre at about 124 um, and the outline keeps L - W at that value.
The pinwheel places each partition one 10 um channel from its neighbour,
which widens the centre by the channel, so the centre is L - W + 10 =
133.93 um square.

The die side is L + W, one channel and an edge margin of 2.16 um on each
side, which is 243.01 um. The top floorplan script rounds it up to whole rows
with a little slack for the R180 copies, whose pins it aligns to the R0
copies', and gets 243.27 um (901 rows). The top's floorplan has so far been
run on partition abstracts of an earlier outline, 178.47 by 54.54 um. It has
the same L - W and so the same centre, and its die is 247.59 um.

.. list-table:: Floorplan sizes
   :header-rows: 1
   :widths: 50 50

   * - item
     - size
   * - partition (L by W)
     - 176.31 by 52.38 um
   * - channel between partitions
     - 10 um
   * - centre
     - 133.93 by 133.93 um
   * - die
     - 243.27 by 243.27 um
   * - local-port macro block
     - 90.9 by 72.4 um

Every size here rests on the abstract SRAM models, so they are all
estimates.

Macros
~~~~~~

Each partition is bit-sliced along its long side, since the flit crosses the
short side W in both directions. The input-buffer SRAMs sit under the 64-bit
lanes they serve, one row of eight in ``mdu_port_ns`` and two columns of four
in ``mdu_port_ew``. In the centre the local-port SRAMs keep a free lane in
front of the Y- crossbar pins, whose buses cross the SRAMs on M5 and above.
SRAMs are placed R0 or MY only, with the pin edges of a pair facing each
other across the shared channel.

Pins
~~~~

Link pins lie on a partition's outer edge, a few microns inside the die edge,
so that the top joins them to its own pins with straight wires. Crossbar pins
lie on the part of the inner edge that faces the centre, about 124 um long.
That part carries about 1,120 pins (two 521-bit flit buses, the requests,
grants, credits and status), which fit on every second M5 track of a
horizontal edge or every second M4 track of a vertical one at 48 nm pitch.

The crossbar outputs take one half of the centre-facing edge and the inputs
the other half, in mirrored bit order. An R0 copy's output bit b at offset s
then meets the R180 copy's input bit b at offset L + W - s, which is the same
place across the centre, so opposite ports join on straight wires. Clocks,
resets, configuration and test pins enter through the channel mouths.

The local port pins lie on the south edge of the die, over ``u_port_ym``.
Partitions route on M1 to M6, so the top reaches the centre on M7, running
north across ``u_port_ym``. That is about 1,050 wires on some 1,900 M7 tracks,
in pin order matched to their entry into the centre. AHB-Lite enters through
the mouth of the channel that meets the south edge, not over the partition.

Power grid and IR drop
----------------------

Partitions have M1 and M2 rails and M5 and M6 straps, with their supply pins
on M6. The top adds M7, M8 and M9 straps over the whole die, and the VDD and
VSS bumps, each on a 50 um pitch, are the sources on M9. The M7 straps over
``u_port_ym`` are spaced to leave the local port's tracks.

M8 and M9 carry nothing but the grid, so they are as dense as the grid
generator allows: M8 straps of 1.7 um at 5.4 um per net, and six 2 um M9
straps in every 25 um. The M9 straps under a pad column take the net of its
bumps, and those between two columns take the net of the farther one. The
sign-off solver feeds a partition or an SRAM at the middle of each of its
supply pins, so short feed straps stand on those middle lines, tied down to
the pins and up to the grid. Each partition gets three on M7, and each SRAM a
pair on M5 and a pair on M7. A partition's far net (the one whose bump column
lies farther from the line, about 19 um against 6 um) must still carry the
partition's whole current sideways to its pads. Over each partition, M9
between the two nets' pad straps therefore runs across as bars of the far net.

The drop from the bumps to a cell adds up over the levels, so the 3% static
limit per rail is shared.

.. list-table:: IR drop shares
   :header-rows: 1
   :widths: 40 30 30

   * - level
     - share at 1.25 times measured power
     - sign-off limit at measured power
   * - partition, its own grid
     - 1.0%
     - 0.8%
   * - top, bumps to partition pins
     - 2.0%
     - 1.6%

Case (a) is the all-port multicast workload at 1.25 times its measured power,
which is why the limits at measured power are 0.8 times the shares. For the
SRAMs we take 1.5 mW per 64x64, 2 mW per 128x64 and 1 mW per 64x28 at full
access, which makes 13 mW in a partition and 29 mW in the top. Case (b) is
scan shift. It takes the energy of every 1 ns window of the shift simulation
by simulation time, not by the level that owns the cells, because a
partition's crossbar outputs toggle nets of the top during the partition's
own window. The project's own script checks it against the same shares.

Scan
----

Every level has eight chains of at most 900 flops, each wholly inside its
level and its scan clock, so no chain hop crosses a phase. After scan
insertion each partition has 4,459 scan flops, stitched as seven chains of
558 and one of 553. The top has about 5,440 flops, so its chains will hold
about 680 each, and they are not stitched yet. No chain ends on the first
stage of a synchronizer. The ASAP7 scan flop (SDFH) has only a QN output, so chains
invert, and the chain definitions give the inversion of each chain. Clock
gating uses ``ICGx1`` with its SE pin on ``scan_en``.

Threshold voltage
-----------------

Synthesis maps to LVT, which has no limit. Timing repair may swap cells on
critical paths to SLVT up to 25% of the cells of each level, and the
project's target script counts them. After placement 2.4% of the cells of
each partition are SLVT, and 3.0% of ``mdu_port_ns`` after clock tree
synthesis.

Boundary timing budgets
-----------------------

Budgets are set on the partition's inner-edge ports in func at SS. Each
output delay is the part of the period that the top and the far side take,
and each input delay the part taken before the pin. The period is 888.8 ps.

.. list-table:: Partition boundary budgets
   :header-rows: 1
   :widths: 38 12 16 34

   * - ports
     - kind
     - budget
     - partition's own share
   * - ``xb_out_flit``, ``xb_out_valid``
     - output
     - 600 ps
     - 289 ps, clock-to-output of the crossbar output register
   * - ``xb_in_flit``, ``xb_in_valid``
     - input
     - 600 ps
     - 289 ps, pin to the first staging entry (the output register at
       ``STAGE_DEPTH`` 1)
   * - ``xb_req_*``
     - output
     - 550 ps
     - 339 ps, from the request registers
   * - ``xb_grant_*``
     - input
     - 250 ps
     - 639 ps, fanout to 520 multiplexer selects
   * - ``xb_credit_*``, ``xb_link_up``, ``xb_retired``, ``xb_dropped``
     - output
     - 550 ps
     - 339 ps, from flops
   * - ``cfg_*``
     - input
     - 300 ps
     - 589 ps, static or from top registers
   * - ``rst_n``
     - input
     - 300 ps
     - 589 ps, from the top's distribution flop

The crossbar path runs from the source partition's output register through
the top's multiplexer into the destination's first staging entry. Its two
budgets of 600 ps meet, since each partition keeps 289 ps and the top keeps
the 311 ps between them for the wire across the centre and a two- or
four-input multiplexer. The requests get 550 ps in the top because the
allocator is deep, and the grant gets only 250 ps because it fans out to the
520 selects of the partition's crossbar output register. Every cross-level
path also keeps the 60 ps of func slack that capture needs. The flat timing
script checks the same paths across the hierarchy.

At placement, with estimated wires and ideal clocks, the tightest
cross-level groups of ``mdu_port_ns`` are the crossbar outputs at 60.6 ps
and the grants at 68.5 ps, and the grants of ``mdu_port_ew`` are at
65.1 ps. After clock tree synthesis of ``mdu_port_ns`` the crossbar inputs
are at -9.2 ps, so the 60 ps margin does not hold there yet. These figures
rest on estimated parasitics and the abstract SRAM models.

Cell budget
-----------

.. list-table:: Cells per level
   :header-rows: 1
   :widths: 28 16 20 20 16

   * - level
     - planned
     - first synthesis
     - placed, with taps and end caps apart
     - ceiling
   * - ``mdu_port_ns``
     - 19,000
     - 23,194
     - 22,398 and 2,447
     - 38,000
   * - ``mdu_port_ew``
     - 19,000
     - same RTL
     - 22,625 and 3,348
     - 38,000
   * - ``tonalite_mdu``, own logic
     - 19,000
     - about 33,700
     - not reported yet
     - 38,000

The ceilings are twice the planned size of a level. The first synthesis was
run at ``STAGE_DEPTH`` 2, and the placed counts are at 1, at which both
partition levels synthesize to 21,363 cells. The whole design
came to about 126,500 cells at ``STAGE_DEPTH`` 2 and about 122,300 at 1, both
above the planned 95,000, so the depth was set to 1. No function was cut or
padded to move the count. Clock tree synthesis and its repair bring
``mdu_port_ns`` to 29,489 cells, still well under its ceiling.

The top's own logic came out well above the plan because of the crossbar (16
crosspoints of 520 bits), the injection input unit (about 3,400 flops) and
the deposit sideband flops. It sits about 4,300 cells under its ceiling
before placement and clock-tree buffers, which makes it the level to watch.
All of these counts rest on the abstract SRAM models.

Verification
------------

The self-checking testbench drives the top's pins through neighbour models
with the assumed link latency of 4 cycles and a node model on the local port,
and checks every flit that leaves against a reference model written from the
interface specification. Its ten runs pass on the RTL.

.. list-table:: Testbench runs on the RTL
   :header-rows: 1
   :widths: 18 52 30

   * - run (``+test=``)
     - cases
     - figures
   * - ``workload``
     - all five inputs and outputs busy at once with multicast flits whose
       output sets do not collide
     - ``port_flits_per_cycle`` 1.000
   * - ``latency``
     - one head at a time from every link input to every link output, and a
       flit waiting for a credit
     - ``head_latency_cycles`` 6
   * - ``unicast``
     - routes, the turn onto the dateline hop, unicast to self, drops, stray
       body flits after a link-up
     -
   * - ``multicast``
     - directed and random classes, invalid and deposit-clear entries, the
       source inside its own rectangle, malformed multicast flits
     -
   * - ``contention``
     - two inputs on one output, multicast against a wormhole owner, credits
       withheld, a full deposit buffer, the starvation guard
     - ``starvation_wait_cycles`` 42
   * - ``single_vc``
     - one backlogged VC at a time, straight on and turning
     - 1.000 flits per cycle on each of VC 0, 1 and 2
   * - ``table_write``
     - table writes during the workload, some of which move routes, and a
       series of writes 23 cycles apart, which moves the flit that shares a
       displaced lookup through every entry of each multicast region, and
       flits of a class whose write still waits at ``xm`` or ``ym`` meeting
       that input's route copies
     -
   * - ``router_reset``
     - long and short resets in mid-traffic, neighbour restarts in
       mid-packet, a neighbour that comes up last, poisoned tails into full
       regions, a node restart, full rate on every VC afterwards
     -
   * - ``fabric_reset``
     - register rules, enable set and cleared under traffic, fabric resets
       in mid-write, the first access after each reset, accesses during a
       router reset, fabric resets while a class write waits at the local
       input's table, writes cut by 2-cycle fabric resets with a master that
       drops its data at the fall
     -
   * - ``enable_drop``
     - our own ``enable`` cleared, for 40 cycles and back to back, while
       three unicast packets are open: two already flowing are cut on both
       sides, and one still waiting for a credit leaves whole with its
       poisoned tail; link-up credits, the next packet on every input
     -

The route-function check (``make route-check``) runs the reference route
function over the whole 32x32 torus. In 1,036,096 cases of a rectangle and
a source, each node of the rectangle other than the source gets exactly one
copy. Invalid entries always give an empty output set, every unicast path
between two nodes (1,048,576) arrives, and the unicast channel dependency
graph has no cycle. It passes.

Link restart model
~~~~~~~~~~~~~~~~~~

The restart rules of the interface specification (readies, quiet time,
credits at link-up and the poisoned tail) were checked with a Murphi model
before the RTL was written, and ``make model`` runs it with rumur. The model
follows one VC between two routers cycle by cycle, A sending and B receiving
into a region of 2 entries. Every output to the link is a register, and the
link is a 2-stage pipeline in each direction that keeps its order. In every
cycle the environment chooses resets and enable drops of either side, what A
sends and whether B's region drains. Packets are 1 to 3 flits long and at
most 3 events (a reset or an enable drop of either side) occur. Each flit and
credit carries the number of ready falls before it was sent, so the checks
can tell old traffic from new.

The model checks that:

* no flit is accepted into a full region, and none that was sent before B's
  last restart;
* A never counts a credit from before its last restart and never holds more
  than 2;
* live credits, flits in flight and occupied entries never exceed the region,
  and while both sides stay up none of them is lost;
* packets reach B well formed and leave it whole, one at a time, with a cut
  packet closed by exactly one poisoned tail;
* from every state a flit can still leave the region and a packet can still
  close.

At a latency of 2 the round trip is 6 cycles, and after an enable drop the
model's ready is low for its quiet time plus one cycle, so the quiet time is
5. The model passes with 323,143 states in under a minute on three threads.
Four variants, each with one rule turned over, must fail, and ``make model``
fails if one of them finds no error.

.. list-table:: Variants that must fail
   :header-rows: 1
   :widths: 24 24 52

   * - variant
     - change
     - error and why
   * - ``link_restart_short_quiet``
     - quiet time 4
     - A credit from before a restart is counted. A's ready is high for a
       single cycle, B returns a credit during that pulse and credits its
       region in full at the next link-up, and the old credit arrives with
       the new ones.
   * - ``link_restart_own_drop``
     - poisoned tail only when the peer's ready falls
     - A head arrives inside an open packet. B's enable is cleared after the
       head of a 2-flit packet, A discards the tail, and nothing closes the
       packet at B.
   * - ``link_restart_late_credit_view``
     - A sees ``link_up`` one register later than its credits
     - A credit is lost while the link is up. B's first credit arrives in the
       first cycle of A's ``link_up`` and is discarded.
   * - ``link_restart_ready_in_reset``
     - ready cleared by the same reset as the logic behind it
     - A body or tail flit arrives with no open packet. A flit is accepted in
       B's first reset cycle into a region that the reset empties.

The model leaves out more than one VC (the round-robin credit return, the
multicast VC and its bubble rule), the local port, flits in the other
direction (the mirror image, on the same two readies), regions above 2
entries, packets above 3 flits, more than 3 events and the AHB path that
writes ``enable``. It also leaves out the router's internal pipeline. The
allocator's delay from grant to pins is folded into one output register, and
no model of that pipeline was written. We counted the RTL's own stages by
hand for the quiet time in the interface specification instead, and the
restart cases of the testbench check them. Two larger runs were made once
outside ``make model``. With 4 events (921,379 states) no error is found, and
with a latency of 3 a quiet time of 7 passes while 6 fails with an old
credit counted, so the rule scales with the latency as derived.

Each counterexample has a testbench case. The ``router_reset`` run
covers the short reset, a neighbour that restarts in mid-packet, a neighbour
that comes up last and credits at once, a poisoned tail into a full region
and resets while flits arrive. The ``fabric_reset`` run clears and sets
``enable`` at a sweep of spacings under traffic, so the readies go high for 4
cycles or less. The case of ``link_restart_own_drop``, our own ``enable``
cleared in the middle of a unicast packet, is the ``enable_drop`` run. With
the receive side changed to write a poisoned tail only when the peer's ready
falls, that run fails (no entry held for the tail, the waiting packet
delivered without it) while the other nine runs pass.
