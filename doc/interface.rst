Tonalite-MDU interface
======================

Tonalite-MDU is the router of one die in a 32x32 torus. It moves flits between
the four torus links (X+, X-, Y+, Y-) and the node's local port, and it copies
a multicast flit to every node of a rectangle of the torus. Unicast packets are
routed X first and then Y. Multicast flits are routed from a class table that
the node's software loads over AHB-Lite. Everything below is seen at the ports
of ``tonalite_mdu`` and in its registers, and a testbench can check the design
from these rules alone.

Flits and packets
-----------------

A flit is 520 bits, an 8-bit sideband below a 512-bit payload.

.. list-table:: Flit fields
   :header-rows: 1
   :widths: 14 12 74

   * - bits
     - field
     - meaning
   * - 1:0
     - ``vc``
     - virtual channel (see below)
   * - 2
     - ``head``
     - first flit of a packet
   * - 3
     - ``tail``
     - last flit of a packet
   * - 4
     - ``poison``
     - set on a tail that the router generated to close a packet cut short
       by a link restart
   * - 7:5
     - ``user``
     - carried unchanged for the nodes
   * - 519:8
     - payload
     - carried unchanged, and holds the route header in a head flit

The route header sits at the bottom of the head flit's payload.

.. list-table:: Route header
   :header-rows: 1
   :widths: 14 18 68

   * - bits
     - field
     - used by
   * - 12:8
     - ``dest_x``
     - head flit of a unicast packet
   * - 17:13
     - ``dest_y``
     - head flit of a unicast packet
   * - 13:8
     - ``class``
     - multicast flit

.. list-table:: Virtual channels
   :header-rows: 1
   :widths: 10 90

   * - vc
     - use
   * - 0
     - unicast, before the dateline of the current dimension
   * - 1
     - unicast, after the dateline
   * - 2
     - multicast, single-flit packets with bubble flow control
   * - 3
     - not used, so a flit on it is dropped and counted

A unicast packet has one or more flits. The first has ``head`` set and the
last has ``tail`` set, and a one-flit packet has both. A multicast packet is a
single flit with ``head`` and ``tail`` both set. A flit on VC 2 that lacks
either bit is dropped and counted.

The router rewrites only ``flit[1:0]``, with the VC on which the flit leaves.
Every other bit leaves exactly as it arrived. For example, a unicast head sent
by node (3,7) to node (9,7) on VC 0 arrives at the deposit port of (9,7) with
the same 518 upper bits and ``vc`` still 0.

Ports
-----

Directions are given from the router's side. The link and local ports belong
to ``clk`` and the AHB-Lite port to ``fab_clk``.

.. list-table:: Link ports, ``<p>`` is ``xp``, ``xm``, ``yp`` or ``ym``
   :header-rows: 1
   :widths: 34 8 8 50

   * - port
     - dir
     - width
     - function
   * - ``<p>_rx_valid``
     - in
     - 1
     - a flit arrives from the neighbour
   * - ``<p>_rx_flit``
     - in
     - 520
     - the arriving flit
   * - ``<p>_rx_ready``
     - out
     - 1
     - own ready of the receive side
   * - ``<p>_rx_credit_valid``
     - out
     - 1
     - one credit returned to the neighbour
   * - ``<p>_rx_credit_vc``
     - out
     - 2
     - VC of the returned credit
   * - ``<p>_tx_valid``
     - out
     - 1
     - a flit leaves towards the neighbour
   * - ``<p>_tx_flit``
     - out
     - 520
     - the leaving flit
   * - ``<p>_tx_ready``
     - in
     - 1
     - the neighbour's ready
   * - ``<p>_tx_credit_valid``
     - in
     - 1
     - one credit received from the neighbour
   * - ``<p>_tx_credit_vc``
     - in
     - 2
     - VC of the received credit

The ``xp`` pair connects to the east neighbour. Flits travelling west arrive
on ``xp_rx`` and flits travelling east leave on ``xp_tx``. In the same way
``xm`` faces west, ``yp`` north and ``ym`` south.

.. list-table:: Local port
   :header-rows: 1
   :widths: 34 8 8 50

   * - port
     - dir
     - width
     - function
   * - ``loc_inj_valid``
     - in
     - 1
     - the node injects a flit
   * - ``loc_inj_flit``
     - in
     - 520
     - the injected flit
   * - ``loc_inj_ready``
     - out
     - 1
     - own ready of the injection side
   * - ``loc_inj_credit_valid``
     - out
     - 1
     - one injection credit returned to the node
   * - ``loc_inj_credit_vc``
     - out
     - 2
     - VC of that credit
   * - ``loc_dep_valid``
     - out
     - 1
     - a flit is deposited to the node
   * - ``loc_dep_flit``
     - out
     - 520
     - the deposited flit
   * - ``loc_dep_ready``
     - in
     - 1
     - the node's ready
   * - ``loc_dep_credit_valid``
     - in
     - 1
     - one deposit credit received from the node
   * - ``loc_dep_credit_vc``
     - in
     - 2
     - VC of that credit

.. list-table:: AHB-Lite slave, on ``fab_clk``
   :header-rows: 1
   :widths: 34 8 8 50

   * - port
     - dir
     - width
     - function
   * - ``ahb_hsel``
     - in
     - 1
     - slave select from the chip's address decoder
   * - ``ahb_haddr``
     - in
     - 12
     - byte offset in the register block
   * - ``ahb_htrans``
     - in
     - 2
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - write when high
   * - ``ahb_hsize``
     - in
     - 3
     - transfer size, only 2 (word) is legal
   * - ``ahb_hwdata``
     - in
     - 32
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - bus ready
   * - ``ahb_hreadyout``
     - out
     - 1
     - slave ready
   * - ``ahb_hresp``
     - out
     - 1
     - 0 OKAY, 1 ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - read data

.. list-table:: Clocks, resets and test
   :header-rows: 1
   :widths: 34 8 8 50

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - router clock, 1.125 GHz
   * - ``fab_clk``
     - in
     - 1
     - fabric clock of the AHB-Lite port, 500 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - router reset, active low, asynchronous at the pin
   * - ``fab_rst_n``
     - in
     - 1
     - fabric reset, active low, asynchronous at the pin
   * - ``test_mode``
     - in
     - 1
     - selects the scan clocks for every register
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_clk_top``, ``scan_clk_xp``, ``scan_clk_xm``, ``scan_clk_yp``,
       ``scan_clk_ym``
     - in
     - 1 each
     - scan clocks of the top and of the four partitions
   * - ``scan_in``
     - in
     - 40
     - chain inputs
   * - ``scan_out``
     - out
     - 40
     - chain outputs

Chains 7 to 0 belong to the top, 15 to 8 to X+, 23 to 16 to X-, 31 to 24 to
Y+ and 39 to 32 to Y-. Scan is inserted after synthesis, so in the RTL
``scan_out`` is driven low.

Link and local-port protocol
----------------------------

Every link direction and both directions of the local port use the same
protocol, with credits per VC and a ready that says whether the link is up.
The local port works like a link whose far end is the node. Its injection side
(``loc_inj_*``) is a receive side of the router, and its deposit side
(``loc_dep_*``) is a send side.

Transfers and credits
~~~~~~~~~~~~~~~~~~~~~

A flit is accepted in a cycle in which its valid and the receiver's own ready
are both high. One flit takes one credit of its VC, and a sender sends only
while it holds a credit for that VC and the link is up. Valid and ready do not
form a handshake with back-pressure. A flit whose valid is high while the
receiver's own ready is low is discarded, is never stored and earns no credit.

A receiver returns a credit by raising its credit valid for one cycle with the
VC beside it. At most one credit moves per cycle in each direction. A credit
is returned when a flit leaves its buffer entry, whether it was forwarded,
retired or discarded, and for a flit dropped on arrival as listed below.

Link state
~~~~~~~~~~

.. list-table:: Readies of each port
   :header-rows: 1
   :widths: 20 40 40

   * - port
     - own ready (output)
     - peer's ready (input)
   * - link ``<p>``
     - ``<p>_rx_ready``
     - ``<p>_tx_ready``
   * - local
     - ``loc_inj_ready``
     - ``loc_dep_ready``

The router's own ready is a register output. It is high while the router is
out of reset, ``CTRL.enable`` is set and the quiet time has passed, and it
never depends on the peer's ready. The router registers the peer's ready
once. At the pins, a port's link is up in cycle t (``link_up``) when its own
ready is high in cycle t and the peer's ready was high in cycle t-1. Both
directions of a port share one ``link_up``. The ``LINK`` register and the
partitions' ``xb_link_up`` show it one cycle later.

Credits follow ``link_up`` at the pins exactly.

* A receive side returns a credit in cycle t only when ``link_up`` is high in
  cycle t. No credit leaves in a cycle in which the own ready is low, nor in
  the cycle after one in which the peer's ready was low at the pins.
* A send side counts every credit that arrives in a cycle in which its
  ``link_up`` is high, the first cycle of ``link_up`` included. A credit that
  arrives in any other cycle is discarded, and while ``link_up`` is low the
  send side holds no credits.

For example, our own ready is already high and the east neighbour's ready
reaches ``xp_tx_ready`` in cycle 100. ``link_up`` of X+ is high from cycle
101, and a credit at ``xp_tx_credit_valid`` in cycle 101 is counted. The
neighbour may therefore return its first credit in the cycle after its ready
rises, with no cycle to spare.

A sender's credits are void from the cycle in which the receiver's ready
falls. The sender sees the fall only a link latency later and may still send
on them, but those flits arrive while that ready is low and are discarded
(see the quiet time below). The receiver can therefore reuse the entries
behind those credits at once, as the poisoned tail below does.

The register that drives the own ready takes the router reset one cycle
ahead of the logic behind the port, so the ready is low from the first cycle
in which that logic is in reset. No flit is ever accepted into logic that is
being reset.

Restart
~~~~~~~

When ``link_up`` rises, the receive side returns one credit for every free
entry of the regions that the port feeds, one per cycle and round robin over
the VCs, and from then on one for each entry as it frees. The first of these
credits leaves 3 cycles after ``link_up`` rises. The sender starts from zero
and builds its count from these credits.

When ``link_up`` falls, for whatever reason, the router ends every unicast
packet that was cut in the middle on that port.

* Send side. The output VCs owned on that output are released. The input VC
  that was sending the packet discards the rest of it, up to and including its
  tail, without forwarding it, and returns the credits upstream as usual.
  Flits already granted still leave on the output and are thrown away by the
  peer, whose ready is low.
* Receive side. Every unicast VC with an open packet (head accepted, tail
  not yet) gets a generated tail with ``vc`` equal to that VC, ``head`` 0,
  ``tail`` 1, ``poison`` 1, ``user`` 0 and an all-zero payload. The tail is
  written at least 8 cycles after ``link_up`` falls, when no late flit of the
  packet can still arrive, in the first cycle in which its region has a free
  entry and no arriving flit is written to that VC. It leaves along the
  packet's route like any tail. Its entry is held back from the credits
  returned at the next link-up until the tail has used it, so when the region
  is full, the entry that frees next goes to the tail and returns no credit.

The tail is generated on every fall of ``link_up``, whether the peer's ready
fell or the router's own (``CTRL.enable`` cleared). In the second case the
sender sees our ready fall and discards the rest of the packet, so without
the tail the packet would stay open and the sender's next head would arrive
inside it. After a router reset there is nothing left to close, since the
reset empties every buffer, and the router downstream closes the packet by
the same rule when it sees our ready fall.

Here is an example. The X- neighbour is sending an 8-flit packet on VC 0 that
our router forwards to Y+. After flit 3 has been accepted, the neighbour is
reset and its ready falls. Flits 1 to 3 leave on ``yp_tx`` as usual, and a
generated tail with ``poison`` set follows them on the same VC, so the north
neighbour sees a complete packet and frees its VC. Flits 4 to 8 are never
accepted.

Dropped flits
~~~~~~~~~~~~~

An accepted flit that breaks the rules below is dropped at the input register
and counted in ``DROPPED`` of its input. The restart rules mean that a
conforming neighbour never sends one, so a count there points to a sender
that broke the protocol.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - flit
     - credit returned
   * - body flit (``head`` 0) on VC 0 or VC 1 with no open packet on its VC
     - yes, while the link is up
   * - VC 2 flit without both ``head`` and ``tail``
     - yes, while the link is up
   * - VC 3, or a VC without a region (VC 1 at the local port)
     - no
   * - a flit whose region is full, because the sender had no credit
     - no

A head flit on a VC whose packet is still open is never sent by a conforming
sender, and the outcome is not specified.

Link-layer latency and region sizes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The link layer between two routers is assumed to take at most 4 cycles in each
direction, so a flit valid at our ``tx`` pins in cycle t is valid at the
neighbour's ``rx`` pins in cycle t + 4 at the latest. Credits and ready take
the same latency as flits, and the link layer keeps their order and loses
nothing. The node's side of the local port is assumed to take no cycles.

A credit spent in an allocation cycle can be spent again 10 cycles later
plus the link layer both ways, which makes 18 cycles at the assumed latency.
The 10 cycles are 3 from the allocation to our ``tx`` pins, 5 from the
neighbour's ``rx`` pins to its ``rx_credit`` pins, and 2 from our
``tx_credit`` pins to the allocation that uses the credit. Every staging entry
beyond the first adds a cycle. A region of 21 entries therefore keeps one VC
at one flit per cycle at every allowed ``STAGE_DEPTH``. The buffers are split
into static regions per VC.

.. list-table:: Buffer regions and the credits returned at link-up
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - buffer
     - VC 0
     - VC 1
     - VC 2
     - entries
   * - link input buffer (credits on ``<p>_rx_credit_*``)
     - 21
     - 21
     - 22
     - 64
   * - injection buffer (credits on ``loc_inj_credit_*``)
     - 32
     - 0
     - 32
     - 64
   * - deposit buffer
     - 43
     - 43
     - 42
     - 128

The injection buffer has no VC 1 region, so the node never holds a VC 1
credit and injects on VC 0 and VC 2 only.

The deposit buffer sends to the node against the credits that the node
returns on ``loc_dep_credit_*``, at most one flit per cycle, choosing round
robin among the VCs that have a flit and a credit. The router counts up to 127
node credits per VC, so the node advertises at most 127 entries on each VC.
The allocator can grant the deposit output from 5 cycles after the local
``link_up`` rises, so the first flit reaches ``loc_dep_valid`` 10 cycles
after the rise at the earliest. The output closes 2 cycles after
``link_up`` falls. While it is closed the deposit buffer is
held empty, so every flit that was waiting for the node is lost, and flits
still arriving from earlier grants are discarded. The allocator treats a
closed deposit output like a link that is down, and it starts again from the
full deposit regions when the output opens.

Quiet time
~~~~~~~~~~

A ready that falls must stay low, counted from its first low cycle at the
pins, for a whole round trip of the link. The round trip is the link latency
to the peer, the peer's own cycles from its ready input to the last flit or
credit that can still leave its pins, and the link latency back. Everything
sent before the fall then arrives while the ready is still low and is
discarded, so nothing from before a restart is accepted or counted after it.
A shorter low time breaks the link in two ways. A credit returned during a
short ready pulse can arrive after the next rise and be counted on top of
the fresh credits, so the sender overruns the region. A flit sent on an old
credit can arrive after the ready has risen again and be accepted into a
region that has just been credited again in full.

Between two routers of this design at the assumed link latency, the flit
path is the longer one. The receiver's own ready is low at its pins from
cycle 0.

.. list-table:: Round trip after a receiver's ready falls, ``STAGE_DEPTH`` 1
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - event
   * - 0
     - first low cycle of the receiver's own ready
   * - 4
     - the sender's peer-ready pin is low
   * - 5
     - last allocation for that output, since the sender's registered
       ``link_up`` still shows the link up
   * - 8
     - that flit is valid at the sender's ``tx`` pins
   * - 12
     - it is valid at the receiver's ``rx`` pins and is discarded

The ready must therefore stay low for at least 13 cycles, and one more for
each staging entry beyond the first (14 at ``STAGE_DEPTH`` 2, 15 at 3). The
credit path is shorter. Towards a port whose ready fell in cycle 0, the
peer's last credit leaves in cycle 4, because its peer-ready pin was still
high in cycle 3, and arrives in cycle 8, so it needs 9 low cycles.

The router holds its own ready low for at least ``QUIET_CYCLES`` (24)
cycles after the cause has gone, that is, after it leaves reset or after
``CTRL.enable`` is set again, plus one cycle for the register that carries
``enable``. The shortest
low time is 25 cycles, when ``enable`` is cleared for a single cycle, and a
reset holds the ready low for longer. That is 12 cycles more than the 13 we
need. A link layer of L cycles each way needs 2L + 5 low cycles at
``STAGE_DEPTH`` 1 and one more for each staging entry beyond the first, so
25 cycles cover a link layer of up to 10 cycles each way at ``STAGE_DEPTH`` 1
and 9 at 2 or 3.

At the local port the node's side takes no cycles. A flit can still be valid
on ``loc_dep_valid`` two cycles after ``loc_dep_ready`` falls, so the node
must hold ``loc_dep_ready`` low for at least 3 cycles.

Routing
-------

The router takes its own coordinates (nx, ny) from the ``NODE`` register.
Which ``NODE`` value a flit that is in the router while ``NODE`` is written
takes is free. The later flits of a packet follow its head. A write to
``NODE`` takes effect before it is answered OKAY, so every flit accepted
after the OKAY is routed with the new coordinates.

Inputs are named by the port a flit arrives on, so a flit on ``xm`` is
travelling east and one on ``yp`` is travelling south.

Unicast
~~~~~~~

A unicast head is routed from ``dest_x`` and ``dest_y``, and every later flit
of the packet follows the head's output and output VC.

1. If ``dest_x`` differs from nx, the packet goes east (``xp``) when
   (``dest_x`` - nx) mod 32 is at most 16, and west (``xm``) otherwise.
2. Otherwise, if ``dest_y`` differs from ny, it goes north (``yp``) when
   (``dest_y`` - ny) mod 32 is at most 16, and south (``ym``) otherwise.
3. Otherwise it is deposited.

Ties at 16 hops therefore go east or north. The dateline of each ring lies
between coordinates 31 and 0, so the dateline hops are east from nx 31, west
from nx 0, north from ny 31 and south from ny 0.

.. list-table:: Unicast output VC
   :header-rows: 1
   :widths: 50 50

   * - hop
     - output VC
   * - dateline hop
     - 1
   * - entering a dimension (from the local port, or turning from X into Y)
     - 0
   * - continuing in the same dimension
     - the input VC
   * - deposit
     - the input VC

The dateline row wins over the others, so a packet that turns north at
(5,31) takes the hop to (5,0) on VC 1, and it keeps VC 1 until it leaves the
Y ring. A packet from (30,2) to (1,2) goes east on VC 0 to (31,2), on VC 1 to
(0,2) and to (1,2), and arrives at the deposit port on VC 1.

A head whose route would be a U-turn, a turn from Y into X, or a deposit of a
packet that the node itself injected (unicast to self) has an empty output
set. Such a packet is retired, as described under empty output sets below.

Multicast classes
~~~~~~~~~~~~~~~~~

A multicast flit names one of 64 classes. Each class is a rectangle of the
torus with a deposit bit, held in a 28-bit entry.

.. list-table:: Class entry
   :header-rows: 1
   :widths: 14 16 70

   * - bits
     - field
     - meaning
   * - 4:0
     - ``x_lo``
     - first column of the X range
   * - 9:5
     - ``x_hi``
     - last column of the X range
   * - 14:10
     - ``y_lo``
     - first row of the Y range
   * - 19:15
     - ``y_hi``
     - last row of the Y range
   * - 20
     - ``x_wrap``
     - the X range runs up from ``x_lo`` through 31 to ``x_hi``
   * - 21
     - ``y_wrap``
     - the same for Y
   * - 22
     - ``deposit``
     - nodes of the rectangle deliver the flit to their node
   * - 23
     - ``valid``
     - the entry is in use
   * - 27:24
     - spare
     - read back as written, no function

With wrap clear a column c lies in the X range when ``x_lo`` <= c <= ``x_hi``.
With wrap set it lies in the range when c >= ``x_lo`` or c <= ``x_hi``. Rows
and the Y range work the same way. We write in_x(c) and in_y(r) for these
tests. An entry is invalid when ``valid`` is clear, or in either dimension
wrap is set and lo <= hi, or wrap is clear and lo > hi. Every lookup of an
invalid entry gives an empty output set.

For example, x 28..3 with wrap is the eight columns 28 to 31 and 0 to 3, and
x 4..6 with wrap is invalid because it would name columns 4 to 6 twice.

Multicast routes
~~~~~~~~~~~~~~~~

Each input looks up the class in its own copy of the table. The outputs are
set as follows, always on VC 2.

.. list-table:: Multicast route at node (nx, ny)
   :header-rows: 1
   :widths: 18 30 30 22

   * - input
     - X outputs
     - Y outputs
     - deposit
   * - local
     - east when nx != ``x_hi`` or not in_x(nx). West when in_x(nx) and
       nx != ``x_lo``.
     - only when in_x(nx). North when ny != ``y_hi`` or not in_y(ny). South
       when in_y(ny) and ny != ``y_lo``.
     - never
   * - ``xm`` (eastbound)
     - east when nx != ``x_hi``
     - as from local
     - ``deposit`` and in_x(nx) and in_y(ny)
   * - ``xp`` (westbound)
     - west when nx != ``x_lo``
     - as from local
     - as from ``xm``
   * - ``ym`` (northbound)
     - none
     - north when ny != ``y_hi``
     - as from ``xm``
   * - ``yp`` (southbound)
     - none
     - south when ny != ``y_lo``
     - as from ``xm``

A flit injected inside the X range spreads east and west to the two ends of
the range. One injected outside it goes east only and crosses the whole range.
In every column of the range, the source column included, the flit also turns
north and south to cover the Y range the same way. Every node of the rectangle
other than the source therefore gets exactly one copy. The source never gets
its own flit, because a path from the local port back to the deposit port
would be a U-turn, and the node keeps its own data.

As an example, take class x 2..4, y 6..7, deposit set, injected at (3,6). The
flit leaves on ``xp`` and ``xm`` and also on ``yp``, but not on ``ym``
because row 6 is ``y_lo``. Nodes (2,6) and (4,6) deposit it and send it north,
(3,7) deposits it, and (2,7) and (4,7) deposit it and stop. Node (3,6) gets
nothing.

Empty output sets
~~~~~~~~~~~~~~~~~

A flit with an empty output set is retired at its input. It makes no request,
its entry frees and its credit is returned, and ``RETIRED`` of that input
counts it. The causes are an invalid class, a class whose range ends at this
node with ``deposit`` clear (such as a westbound copy at (8,4) of class
x 8..11, y 4..4), and the unicast cases above. A unicast packet is retired
whole, every flit following its head, and counts once.

Allocation
----------

Each cycle the allocator grants at most one flit per input and at most one
flit per output. A grant covers the whole output set of a flit or nothing, so
a multicast flit is granted to all its outputs in the same cycle and leaves on
all its link outputs in the same cycle.

.. list-table:: Crosspoints
   :header-rows: 1
   :widths: 30 70

   * - output
     - inputs that can reach it
   * - ``xp``
     - ``xm``, local
   * - ``xm``
     - ``xp``, local
   * - ``yp``
     - ``ym``, ``xp``, ``xm``, local
   * - ``ym``
     - ``yp``, ``xp``, ``xm``, local
   * - deposit
     - ``xp``, ``xm``, ``yp``, ``ym``

A request is eligible when every output of its set is up and holds the credits
that the flit needs on its output VC. A unicast head also needs its output VC
free, and it takes ownership of it unless it is also a tail. Later flits of
the packet always own their output VC, and the tail releases it. The deposit
output has credits per VC from the free entries of the deposit buffer and is
owned per VC in the same way.

A multicast flit needs two credits on an output that enters a ring (any link
output from the local port, and a Y output from an X input) and one credit on
an output that continues its ring and on the deposit output. This bubble rule
keeps every ring from filling, so the multicast VC never deadlocks as long as
the nodes drain their deposit ports.

The bubble rule alone could starve a flit that waits to enter a ring, since
flits that continue in the ring need only one credit and can keep the count
at one for as long as the ring is busy. A starvation guard on each link
output prevents this. When a multicast flit has waited to enter the ring on
that output for 32 cycles in a row, with the output up and short of two
credits, the output reserves itself for one waiting input, the owner. While
it is reserved, continuing multicast flits and the entering flits of other
inputs are not granted on it, so the count can rise to two. The reservation
ends when the owner's entering flit is granted, when the link goes down, or
when no VC 2 credit has come back on the output for the hold time, and the
count of waiting cycles then starts again. The hold time is 16 cycles at
first and doubles, up to 2,048 cycles, at each reservation that ends without
the owner's grant, and it returns to 16 once the owner is granted. The next
reservation then passes to the next waiting input in port order. The hold
must stay bounded, because holding continuing flits for good could deadlock
a ring that is full, and an output cannot tell a stalled ring from a slow
neighbour. An entering flit is therefore granted within a bounded time
whenever its output gets a VC 2 credit back at least every 2,048 cycles.
At a credit spacing s, one input's service takes at most 33 + 2s cycles,
plus 33 + 2h for each hold h shorter than s, and with k inputs waiting to
enter on one output a flit waits for at most k services.
Unicast traffic and the deposit output are not affected.

Each input picks one of its eligible VCs, round robin after the VC it was
last granted. The five inputs are kept in least-recently-granted order. An
input's pick is granted unless an eligible flit of an input earlier in that
order wants one of the same outputs, and every input granted in a cycle moves
to the back of the order. An input whose flit stays eligible therefore moves
forward until it is granted. Which input wins in a given cycle is otherwise
free. A grant is seen by the next cycle's allocation, with its credits and
ownership, so back-to-back flits on one VC need no spare cycle.

An input VC that is discarding the rest of a cut packet gets drop grants,
which pop one flit each without forwarding it and take the input's grant for
that cycle. A flit with an empty output set is retired in a cycle in which its
input has no grant. Until then the input holds all its requests, so each
retired flit can cost its input up to 3 cycles.

Latency and throughput
----------------------

Latency is counted from the cycle in which a head flit is valid at a link
input to the cycle in which it is valid at a link output, with no contention
and credits available. ``STAGE_DEPTH`` is the depth of the output staging
FIFO of each link output. It was set to 1 after the first synthesis, and 2 or
3 would add a cycle each.

.. list-table:: Head flit latency
   :header-rows: 1
   :widths: 50 25

   * - path
     - cycles
   * - link input to link output, ``STAGE_DEPTH`` 1
     - 6
   * - link input to link output, ``STAGE_DEPTH`` 2
     - 7
   * - link input to link output, ``STAGE_DEPTH`` 3
     - 8
   * - link input to ``loc_dep_valid``, at any depth
     - 8
   * - ``loc_inj_valid`` to a link output
     - as from a link input

.. list-table:: Pipeline of a head flit from link to link at ``STAGE_DEPTH`` 1
   :header-rows: 1
   :widths: 10 30 60

   * - cycle
     - place
     - work
   * - 0
     - link input pins
     - flit valid and accepted
   * - 1
     - partition, outer edge
     - input register, buffer write or bypass, header decode, table lookup
   * - 2
     - partition
     - route computed, request registered
   * - 3
     - top
     - allocation, credit update, grant registered
   * - 4
     - partition, inner edge
     - crossbar output register loaded
   * - 5
     - top into partition
     - crossbar traversal into the staging entry, which is the output
       register at the outer edge
   * - 6
     - link output pins
     - flit valid

On the way to the node the crossbar writes the flit into the deposit buffer,
which reads it out and loads the ``loc_dep`` output register, so that path is
two cycles longer.

Every input accepts one flit per cycle (576 Gb/s) and every output sends one
flit per cycle, whenever credits allow. A single VC sustains that rate through
a neighbour with the assumed link-layer latency. When five inputs send to five
different outputs, all five run at full rate at once. For example, eastbound
multicast to deposit, westbound on to ``xm``, northbound on to ``yp``,
southbound on to ``ym`` and injection to ``xp`` keep every port busy.

Registers
---------

The register block answers on the AHB-Lite port. Only word transfers
(``ahb_hsize`` 2) to the offsets below are carried out, reads to any of them
and writes to the RW ones. Any other size, an offset that is not word aligned
or not in the table, and a write to an RO register get an ERROR response.

.. list-table:: Register map
   :header-rows: 1
   :widths: 16 14 10 24 36

   * - offset
     - name
     - access
     - reset value
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4D44_5501
     - constant
   * - 0x004
     - ``CTRL``
     - RW
     - 0 (see resets)
     - [0] ``enable``
   * - 0x008
     - ``NODE``
     - RW
     - 0 (see resets)
     - [4:0] x, [12:8] y
   * - 0x00C
     - ``LINK``
     - RO
     - live status
     - [4:0] ``link_up`` of ``xp``, ``xm``, ``yp``, ``ym`` and local
   * - 0x010 + 4i
     - ``RETIRED[i]``
     - RO
     - 0
     - [15:0] retired packets of input i, saturating
   * - 0x030 + 4i
     - ``DROPPED[i]``
     - RO
     - 0
     - [15:0] dropped flits of input i, saturating
   * - 0x100 + 4c
     - ``CLASS[c]``
     - RW
     - none
     - [27:0] class entry c (0 to 63)

The input index i runs from 0 to 4 over ``xp``, ``xm``, ``yp``, ``ym`` and
local. Bits above the listed fields read as zero and ignore writes. The
counters clear only on a router reset. A retired unicast packet is counted
when its head is retired.

A write to ``CLASS[c]`` reaches all five class tables on the same ``clk``
edge, 2 ``clk`` cycles after it is carried out. A table then holds it until the
flits that arrived at its input before the write have been looked up, which
takes at most one cycle for each entry of the input's multicast region (32 at
the local input). The write is answered OKAY 35 ``clk`` cycles after it is
carried out, once every table holds the new entry, and the next access is
carried out only after that. A read of ``CLASS[c]``
returns the top's table and takes one lookup slot from it, like a write. The
tables are not reset, so software writes every class before any multicast
flit names it.

``ID`` is answered in the fabric domain without wait states. Every other
register lives in the ``clk`` domain and is reached through a handshake across
the clock domains. At the rated clocks those accesses take 5 to 8 wait states,
and a write to ``CLASS[c]`` 20 to 24. An access also waits until the
handshake of the previous one has ended, and the ranges include that wait, so
they hold when the address phase is sampled on the edge that ends the
previous data phase. The number depends on the phase of the two clocks, so a
testbench must not rely on an exact count. An ERROR response takes two cycles,
as AHB-Lite requires, and a write answered with ERROR has no effect.

Resets
------

The two resets are asserted asynchronously at the pins and synchronized in the
top. Either can be applied alone.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 22 39 39

   * - reset
     - cleared
     - kept
   * - ``rst_n``
     - every buffer, every credit count and VC owner, the counters, every
       ready (links and local port restart)
     - ``CTRL``, ``NODE``, the five class tables, the AHB slave
   * - ``fab_rst_n``
     - the AHB slave and the fabric side of the crossing
     - everything in the router, which keeps running with its configuration

``CTRL`` and ``NODE`` return to zero when both resets are asserted at once.
Both held together for at least 3 ``fab_clk`` cycles, as at power-up, make
sure of it, and a shorter overlap may clear them too. A router reset that
begins after ``fab_rst_n`` has risen keeps them, however soon it follows. In
the other order, a fabric reset that begins less than 3 ``clk`` cycles after
``rst_n`` has risen may still clear them. A fabric reset
must last at least 2 ``fab_clk`` cycles with ``clk`` running, so that the
``clk`` side of the crossing is reset too.

During a router reset every ready of the router is low, so no flit is
accepted, and the neighbours restart their links as described above. An AHB
access to any register other than ``ID`` gets ERROR and has no effect.

The fabric reset reaches the AHB slave two ``fab_clk`` edges after the first
edge at which ``fab_rst_n`` is sampled low. A transfer sampled on those two
edges is under way when it arrives and is ended with OKAY, a read with
undefined data. A write that was under way is carried out whole with its own
address and data or not at all. A write whose data the slave samples after
``fab_rst_n`` falls is not carried out, so the data that a master on the same
reset drives once the pin has fallen never reaches a register. For the rest
of the fabric reset the slave ignores every transfer and holds ``ahb_hreadyout`` high with an OKAY
response, so nothing presented on the bus is carried out.

First transfer after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cycles below are counted in ``clk`` edges from edge E, the first rising edge
at which ``rst_n`` is sampled high, and "after edge E+n" means the cycle that
edge starts. The numbers hold for every link and for the local port.

.. list-table:: Router reset release, with ``CTRL.enable`` set
   :header-rows: 1
   :widths: 60 40

   * - event
     - cycle
   * - internal reset of every level released
     - after edge E+3
   * - own readies (``<p>_rx_ready``, ``loc_inj_ready``) high
     - after edge E+29
   * - first flit accepted, captured on edge E+30
     - after edge E+29
   * - ``link_up``, when the peer's ready is already high
     - after edge E+29
   * - first credit at ``<p>_rx_credit_valid`` or ``loc_inj_credit_valid``
     - after edge E+32

When ``rst_n`` is asserted, with A the first rising edge at which ``rst_n``
is sampled low, every own ready falls after edge A+3 and every other
register of the router is reset on edge A+4. The readies are therefore low
in the first cycle of the internal reset. A flit captured on edge A+3 was
accepted before the reset reached the logic behind the port and is lost with
that logic, which is harmless because the neighbour restarts the link.

An AHB access to a router register whose data phase begins after ``clk`` edge
A+1 and ends before edge E gets ERROR. One whose data phase begins after edge
E is carried out. One in between may get either, and has effect only if
answered OKAY.

When ``CTRL.enable`` is set again after being cleared, the readies rise 25
cycles after the partitions first see it, the quiet time plus the register
that carries ``enable`` to them. At the rated clocks they are first high
after the 17th to 20th ``clk`` edge following the ``fab_clk`` edge that ends
the write's data phase with OKAY, depending on the phase of the two clocks.

After a fabric reset, with edge F the first rising edge of ``fab_clk`` at
which ``fab_rst_n`` is sampled high, the first address phase that the AHB
slave accepts is the one sampled on edge F+2. The router side of the crossing
is out of reset by then, so that access is answered normally. A class table
access that the router side carried out before or during the fabric reset is
not cut by it. It still goes to every table and keeps its wait, and the next
access is carried out only after that, so the first access after a fabric
reset can take up to 35 ``clk`` cycles more than usual. The interrupted
access itself is never answered.

Ordering
--------

* Flits of one packet leave every port in the order they arrived.
* Two unicast packets from one source to one destination arrive in the order
  they were injected, because they take the same path and the same VCs.
* Multicast flits of one class from one source reach each node of the
  rectangle in the order they were injected.
* The order between unicast and multicast traffic, between different VCs, and
  between multicast flits of different classes is free. Two classes can reach
  one node along different paths.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - two inputs want one output
     - one is granted, the other waits. Which one is free.
   * - two VCs of one input are eligible
     - one is granted, round robin per input.
   * - multicast flit against a unicast packet that owns a VC of the same
       output
     - they use different VCs and share the output flit by flit. Which goes
       first in a cycle is free.
   * - multicast flit whose output set includes a link that is down, or the
       deposit output while the local port is down
     - waits until that output is up and has the credits.
   * - credit returned and grant on the same output VC in one cycle
     - both take effect, so the count does not change. A credit that arrives
       at a count of zero can be used from the next cycle.
   * - table write and lookup of the same entry at one input
     - a lookup issued before the write cycle sees the old entry, one issued
       after it sees the new one. Flits already routed keep their route.
   * - table write during traffic
     - takes one lookup cycle from each table. A write that reaches a
       table while flits of its input still wait for their lookups waits
       there until they have been looked up, so every flit that arrived
       before the write takes the old entry and every later one the new
       entry. Each input keeps the routes of the last two classes that it
       looked up, and routes a flit that meets the write from them, so an
       input that streams up to three classes in turn loses no flit slot,
       and one that streams four loses one slot at the first write and none
       later. An input that streams five or more classes in turn at full rate
       loses one slot at each write, and its flits wait up to one cycle
       longer for their lookups after each, until a cycle without a multicast
       flit or until its multicast region is full. Whether a flit arriving
       within the 4 cycles of the write sees the old or new entry is free,
       and can differ between nodes.
   * - deposit buffer full
     - flits that need the deposit output wait at their inputs, multicast ones
       with all their other outputs.
   * - AHB access during a router reset
     - ERROR without effect, except ``ID``.
   * - AHB access during a fabric reset
     - ignored, not carried out.
   * - AHB read of ``CLASS[c]`` against a lookup in the top's table
     - the read takes the table for one cycle and the lookup follows a cycle
       later, so the local input loses flit slots as it does at a table write.
   * - router reset during an AHB write to a router register
     - OKAY if the write was carried out before the reset, ERROR without
       effect otherwise. A table write that was started always completes in
       all five tables.

Partition ports
---------------

The link logic of each port is hardened as a partition, ``mdu_port_ew`` for
X+ and X- and ``mdu_port_ns`` for Y+ and Y-. Both have the ports below. The
outer-edge ports (``rx_*``, ``tx_*``) are the link ports of the top without
the prefix.

.. list-table:: Partition ports other than the outer edge
   :header-rows: 1
   :widths: 26 8 8 58

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``scan_clk``
     - in
     - 1 each
     - router clock and this partition's scan clock
   * - ``rst_n``
     - in
     - 1
     - router reset, already synchronized in the top
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - scan chains
   * - ``cfg_port``
     - in
     - 2
     - which port this is (0 ``xp``, 1 ``xm``, 2 ``yp``, 3 ``ym``), tied
   * - ``cfg_node_x``, ``cfg_node_y``
     - in
     - 5 each
     - node coordinates
   * - ``cfg_enable``
     - in
     - 1
     - ``CTRL.enable``
   * - ``cfg_table_we``
     - in
     - 1
     - one-cycle class table write
   * - ``cfg_table_addr``
     - in
     - 6
     - class number
   * - ``cfg_table_wdata``
     - in
     - 28
     - class entry
   * - ``xb_req_valid``
     - out
     - 6
     - request r = 2 vc + slot, slot 0 the head of the VC and slot 1 the
       flit behind it
   * - ``xb_req_outs``
     - out
     - 30
     - output set of each request, bit 0 ``xp``, 1 ``xm``, 2 ``yp``, 3 ``ym``,
       4 deposit
   * - ``xb_req_ovc``
     - out
     - 12
     - output VC of each request
   * - ``xb_req_head``, ``xb_req_tail``
     - out
     - 6 each
     - the request is a head or a tail
   * - ``xb_grant_valid``
     - in
     - 1
     - grant for this input
   * - ``xb_grant_vc``
     - in
     - 2
     - granted VC
   * - ``xb_grant_drop``
     - in
     - 1
     - pop the flit without forwarding it
   * - ``xb_out_valid``, ``xb_out_flit``
     - out
     - 1, 520
     - crossbar output register, with the output VC written in
   * - ``xb_in_valid``, ``xb_in_flit``
     - in
     - 1, 520
     - from the crossbar into the first staging entry
   * - ``xb_credit_valid``, ``xb_credit_vc``
     - out
     - 1, 2
     - credits received on ``tx_credit_*``, registered
   * - ``xb_link_up``
     - out
     - 1
     - ``link_up`` of this port, registered
   * - ``xb_retired``
     - out
     - 1
     - pulse for each retired packet
   * - ``xb_dropped``
     - out
     - 1
     - pulse for each dropped flit

Requests lag the grants by one cycle, because in cycle c the request
registers show every grant up to cycle c-2. The allocator therefore uses the
slot 1 request of the VC it granted in cycle c-1 on that input and the slot 0
request of every other VC, which gives back-to-back grants on one VC without a
combinational path through a partition.

``xb_credit_valid`` and ``xb_link_up`` are each registered once from the
pins, so they stay aligned. The top counts a credit on ``xb_credit_valid`` in
every cycle in which ``xb_link_up`` is high, its first cycle included, and
discards it otherwise. Seen through one register more, the first credit after
a link-up would be lost for good.

Every inner-edge port starts or ends at a flop, except ``xb_in_*``, which
passes the top's crossbar multiplexer on its way from the source partition's
crossbar output register.
