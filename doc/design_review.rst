Design review
=============

Before design work started, the plan was reviewed from the requirements and
the plan alone. Every finding came with a concrete case that fails, and the
plan was changed for each of them. Two later cases, A and B, came up while the
restart protocol and the multicast allocator were worked out, and they were
reviewed the same way. Cases C to E are counterexamples that the link restart
model found, each with the rule that fixed it. Bench runs are named by their
``+test`` argument, and the status gives the result of the covering test or
run on the present RTL and layouts.

.. list-table::
   :header-rows: 1
   :widths: 5 9 28 24 20 14

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - R1
     - serious
     - The router is reset alone while the VC 0 region of its X+ input is
       full. The neighbour's count is zero and no credit ever comes back, so
       VC 0 on that link is dead. Our own counts restart full while the
       neighbour still holds our flits, so we overrun it.
     - A ready on every link and local direction. Credits are cleared while
       the link is down and every free entry is credited again when it comes
       up.
     - ``+test=router_reset``, a reset in mid-traffic followed by full-rate
       traffic on every VC of every port through neighbours that keep
       running, and ``make model``
     - passes: ``router_reset`` in sign-off's bench check of the routed
       ``mdu_port_ns`` (commit da8823e, 14 of 14 bench items); the restart
       model was not run again in this pass
   * - R2
     - serious
     - An 8-flit VC 0 packet from X- to Y+ is cut by a reset after flit 3.
       The north neighbour keeps VC 0 owned, and flits 4 to 8 arrive after
       the reset and are taken for heads.
     - A generated ``poison`` tail closes the cut packet at the receiver, the
       sender discards the rest of it, and body flits with no open packet
       are dropped and counted.
     - ``+test=router_reset``, a reset in mid-packet, checking that no body
       flit is routed as a head and that the poisoned tail leaves on the
       packet's port
     - passes: ``router_reset`` in the same bench check (commit da8823e)
   * - R3
     - serious
     - Class x 8..11, y 4..4 with ``deposit`` clear leaves a westbound copy
       at (8,4) with no output, so it is never granted and stops the
       multicast VC of the row. A wrapped range x 4..6 covers columns 4 to 6
       twice, and lo above hi without wrap has no meaning.
     - Rules for invalid entries. A flit with an empty output set is retired
       at its input, credited and counted, and unicast to the node itself is
       retired the same way.
     - ``+test=multicast`` with deposit-clear classes and invalid entries,
       ``+test=unicast`` with unicast to self, and the route-function check
       (``tests/route_check``) over every rectangle of the 32x32 torus
     - passes: ``multicast`` and ``unicast`` in the same bench check
       (commit da8823e), and ``make route-check`` in CI
   * - R4
     - serious
     - In capture the Y- request launches at 4 ns and is captured by the top
       at 5 ns, so it has 1 ns less 150 ps of uncertainty and no common clock
       path. That is less room than in func, and a path with under about
       40 ps of func slack fails capture.
     - The phases stay in capture. Every path across a level boundary runs
       from flop to flop with little logic in the partition and keeps at
       least 60 ps of func setup slack at SS. The top delivers each scan clock
       with the latency of ``clk``.
     - sign-off timing in capture at every level, and the flat timing script
       in capture at SS and FF
     - open. ``make flat-timing`` on the routed top of the ninth pass and the
       rebuilt partitions (commit 97740ad) gives capture setup at SS of
       -238.4 ps at worst between phases (top to ``u_port_xp``, a crossbar
       path with 0.9 ns of slew that the ECO stage's repair is meant to
       mend), and func paths between levels under the 60 ps margin in most
       groups. The top's clock stage pads each scan clock to the arrival of
       ``clk`` at its partition within 12 ps at SS. Sign-off in capture on
       both partitions passes.
   * - R5
     - serious
     - The 16 local-port SRAMs do not fit in the south half of a 114 um
       centre (134 um in one row, 62 um tall in two). The top's estimate also
       left out the crossbar, some 5,000 to 8,000 cells.
     - The centre is drawn from the macro outlines as two rows of facing
       pairs (90.9 by 72.4 um as placed), with a free lane at the Y-
       crossbar pins. This sets L - W at about 124 um.
     - the top floorplan script with all macros placed, and the top's
       global-route congestion map
     - open. The floorplan places all 17 SRAMs of the centre, and the routed
       top of the ninth pass (commit 97740ad) leaves no congested edge after
       global route and 100 violations after sixteen rounds of detailed
       route, 70 of them at the partitions' inner edges and 2 over the
       centre's logic. Its sign-off run fails routing, LVS (4 shorts) and
       DRC where those violations lie.
   * - R6
     - moderate
     - Under the sustained workload a table write takes the table in one
       cycle. The flit that needed that lookup either takes the route of the
       write cycle, which belongs to the wrong class, or every later lookup
       slips a cycle for good.
     - The route is kept per buffer entry with a valid bit, lookups are
       served in arrival order, and each write costs one flit slot.
     - ``+test=table_write``, writes during the sustained workload with every
       route checked
     - fixed. A write waits at each table until the flits that arrived
       before it have been looked up, so they take the old entry whatever
       the number of classes in turn. For up to three classes the flit that
       meets a write is routed from the input's copies of the last two class
       routes, so no slot is lost and the head latency stays at 6 cycles
       (8 at STAGE_DEPTH 3). Four classes lose one slot at the first write,
       and five or more one slot at each write. ``lookup_order`` streams two,
       three, four and five classes in turn at full rate through series of
       writes, holds each stream to those slot counts, and checks the entry
       that every class 1 flit takes around moves of class 1. It fails on the
       design in which a write took the table at once, and ``table_write``
       allows no lost slot for one class.
   * - R7
     - moderate
     - A single VC 0 stream from X- to X+ with 16-entry regions leaves only
       5 cycles of the credit loop for the link layer in both directions,
       which its boundary registers already use.
     - The specification assumes at most 4 cycles each way and sizes the
       regions from the whole loop.
     - ``+test=single_vc``, one VC at a time through neighbours with that
       latency, with the rate reported per VC
     - passes, 1.000 flits per cycle on each VC
   * - R8
     - moderate
     - Source (0,0) inside its own wrapped rectangle with ``deposit`` set.
       The plan said both that every node of the rectangle gets a copy and
       that the source never does.
     - One rule, the source never gets its own flit.
     - ``+test=multicast`` with the source inside a deposit rectangle, and
       ``tests/route_check``
     - passes
   * - R9
     - moderate
     - X- is the R180 copy of X+, so an output pin at offset s lands at
       L + W - s. Every bus between opposite ports crosses the centre on a
       diagonal of up to 228 um, with about 1,040 crossings at each midline.
     - Crossbar outputs on one half of the centre-facing edge and inputs on
       the other, in mirrored bit order, so opposite copies meet on straight
       wires.
     - the top floorplan check (pin sides) and the top's global route
     - Floorplan passes with all 1,040 bits of each pair on straight wires.
       Global-route overflow is open.
   * - R10
     - moderate
     - A fabric reset clears the crossing's registers while the router side
       is still synchronizing, so class 0 is written with zeros in all five
       tables. A router reset during the handshake answers ERROR but the
       write still lands. A write in the first cycle after ``fab_rst_n``
       rises is lost and answered OKAY. A fabric reset during a ``CLASS``
       write that still waits at a table also ended the 35-cycle spacing of
       table accesses, so the first access after the reset reached the
       table at once: a read returned the old entry before the write was
       carried out, and a write ended the waiting one early. A fabric reset
       of 2 cycles could end on the ``clk`` side before the slave had
       dropped a request raised after the pin fell, so a write whose data
       phase the reset cut was carried out with whatever ``HWDATA`` held
       then, at some phases of the two clocks.
     - The crossing's address and data registers take no fabric reset, an
       ERROR answer cancels the write, and the specification states the
       first cycle in which each port accepts after each reset. A table
       access and its wait are cleared only when both resets are asserted,
       and the wait answers its access only if the request stayed raised.
       The ``clk`` side leaves the fabric reset only after the slave's own
       reset has ended, and carries out a write only once it has seen its
       request for two cycles, so a write whose data the slave sampled
       after the pin fell is never carried out. A ``CLASS`` read goes on
       the first look, so that one pipelined after another access stays
       within 8 wait states. ``CTRL``, ``NODE`` and the table access clear
       with the pin's own fabric reset, which has ended before a router
       reset that begins after ``fab_rst_n`` rises takes effect.
     - ``+test=fabric_reset`` and ``+test=router_reset``, each reset alone in
       the middle of an AHB transfer and an access in the first cycle after
       it. ``fabric_reset`` ends with a local input streaming five classes
       in turn while a ``CLASS`` write waits at its table, cut by fabric
       resets of 2, 3 and 4 cycles and followed on edge F+2 by a read of
       that class or a write of another. Its last part cuts 140 writes of
       ``CLASS[57]``, ``NODE`` and ``CTRL`` by fabric resets of 2 and 3
       cycles, with a master on the same reset that drives other data or
       zero from the fall, the pin falling from 25 ps to 1.85 ns after the
       edge that samples the address, over the phase of the two clocks,
       and reads each register back 30 cycles later
     - passes. The part with the waiting write fails on the design before
       the mend, on the class table's assertions and, with them off, on
       the bench's read-back check. A second write ending the wait early is
       caught by the assertion alone. The cut writes fail on the design
       before the mend at STAGE_DEPTH 1 and 3 (some 6 to 8 of 32 early
       falls in each case, and every late fall with no ``clk`` edge before
       edge A); with the ``clk`` side's two-cycle look alone they pass, so
       no case shows that the longer reset of the ``clk`` side is needed
       at the rated clocks. ``+test=table_write`` ends with
       ``pipelined_access``: 20 groups of three ``CLASS`` reads, each
       address phase on the edge that ends the previous data phase, and
       writes and random mixes after ``CLASS`` accesses, each answer within
       5 to 8 wait states (20 to 24 for a ``CLASS`` write). It fails on the
       design before the first-look read (9 wait states). ``+test=router_reset``
       ends with ``reset_order``: 48 fabric resets of 2 and 3 cycles, each
       followed 1 to 8 ``clk`` cycles after its rise by a router reset, and
       ``CTRL`` and ``NODE`` read back. It fails on the design that cleared
       them with the longer fabric reset (rounds with ``rst_n`` falling
       0.89 to 1.95 ns after the rise).
   * - R11
     - minor
     - In capture both top domains run on ``scan_clk_top`` through separate
       trees. The crossing bits become same-clock paths, and their func
       constraint (maximum delay, hold false) had left hold unrepaired.
     - Hold is repaired with ``test_mode`` and ``scan_en`` left free.
     - sign-off hold in capture and shift at FF for the top
     - planned, not run yet
   * - R12
     - minor
     - The latency table counted one cycle fewer than its stages.
     - Latency runs from the cycle a head flit is valid at the input to the
       cycle it is valid at the output, 7 cycles at ``STAGE_DEPTH`` 2 and 6 at
       the chosen depth of 1.
     - ``+test=latency`` and its figure
     - passes, 6 cycles
   * - R13
     - minor
     - M7 over the south partition would also carry AHB-Lite (about 114
       wires), and each M7 strap takes about 7 tracks.
     - AHB-Lite, clocks, resets and test pins enter through the channel
       mouths, and the M7 straps over the south partition leave the local
       port's tracks free.
     - the top's global-route congestion map over the south partition
     - open, global-route overflow over ``u_port_ym``
   * - R14
     - minor
     - In shift a partition's crossbar outputs toggle nets of the top during
       the partition's window, which a split by level books to the top's
       window.
     - Shift energy is taken per 1 ns window by simulation time.
     - the shift IR script
     - passes on both partitions at placement and clock tree. The top's run
       waits for its chains.
   * - R15
     - minor
     - A unicast packet turning north at (5,31) takes the hop from 31 to 0,
       which is VC 0 as a turn or VC 1 as a dateline hop.
     - The dateline rule wins after the turn, so the packet uses VC 1.
     - ``+test=unicast``, a directed case turning onto the dateline hop
     - passes
   * - A
     - serious
     - After a short router reset, flits and credits sent before the reset
       are still on the link when the ready rises again. A late credit adds
       to the fresh count and the neighbour overruns a region.
     - The own ready stays low for at least a whole link round trip from
       its first low cycle. The quiet time of 24 cycles gives at least 25
       low cycles against the 13 needed.
     - ``+test=router_reset`` with a short reset, and ``make model``, whose
       variant with a quiet time one cycle short must fail
     - passes
   * - B
     - moderate
     - Under the bubble rule a multicast flit entering a ring needs two
       credits, while continuing flits need one and can hold the count at
       one for as long as the ring is busy, so the entering flit starves.
     - A starvation guard in the allocator. Once an entering flit has waited
       32 cycles, the output holds continuing flits and other inputs'
       entering flits back while VC 2 credits keep coming back within a hold
       time, which starts at 16 cycles and doubles at each reservation that
       fails, up to 2,048.
     - a directed case in ``+test=contention``, ``+test=starvation`` with
       one credit every 12, 15, 16, 17, 40 and 100 cycles at several phases,
       followed, in the same run after both resets, by a case with a second
       input entering the same output
     - passes. The entering flit waits at most 42 cycles in ``contention``
       and at most 405 cycles in ``starvation`` (one credit every 100
       cycles), and at most 444 cycles in that second case against a
       bound of 557. ``starvation`` fails on the design before the mend,
       and its second case fails without the owner rule. Open: a credit spacing
       above 2,048 cycles can still starve it.
   * - C
     - serious
     - Our own ``enable`` is cleared just after the head of a unicast packet
       is accepted. The sender sees our ready fall and discards the rest of
       the packet, so the packet stays open and the sender's next head
       arrives inside it.
     - The receiver closes an open packet with a poisoned tail on every fall
       of ``link_up``, whatever its cause.
     - ``make model``, whose variant with tails only on the peer's ready
       fall must fail. No directed bench case yet.
     - model passes, bench case open
   * - D
     - moderate
     - The neighbour returns its first credit in the cycle after its ready
       rises. If the credit counter saw ``link_up`` through one register more
       than the credits, that credit would be discarded and lost from
       bring-up on.
     - Credits and ``link_up`` are registered alike, and a credit is counted
       in the first cycle of ``link_up``.
     - ``+test=router_reset`` with a neighbour that comes up last and
       credits at once, and ``make model``
     - passes
   * - E
     - serious
     - A ready cleared by the same reset as the logic behind it is still
       high in the first reset cycle. A flit is accepted into a region that
       the reset is emptying, and the rest of its packet later arrives with
       no open packet.
     - The ready register takes the reset one cycle ahead of the logic
       behind it.
     - ``+test=router_reset``, resets while flits arrive, and ``make model``
     - passes
