Thirteenth pass
===============

Table accesses across a fabric reset
------------------------------------

A ``CLASS`` write can wait at a table for up to 33 cycles until the flits
that arrived before it have been looked up, and the configuration block
spaces table accesses 35 cycles apart so that the next access never finds
it there. That spacing was reset by the fabric reset, while the waiting
write is cleared only by the router reset. After a fabric reset of 2 to 4
cycles that cut a ``CLASS[1]`` write, a read of ``CLASS[1]`` on edge F+2
reached the local input's table at once and returned the old entry, and a
second read 60 cycles later the new one. A write on edge F+2 ended the
waiting write's hold early instead.

The table strobes, the wait and its counter are now cleared only when both
resets are asserted, like ``CTRL`` and ``NODE``. The wait raises the
acknowledge only if its request stayed raised throughout, so an access that
the fabric reset withdrew is not answered, and the next access is carried
out when the wait ends (ceb5e61). The first access after a fabric reset can
therefore wait up to 35 ``clk`` cycles longer, which the interface
specification now states.

``fabric_reset`` gained a last part: the local input streams classes 1 to 5
in turn while 30 unused classes are written, so its lookups run some 32
cycles behind, then a ``CLASS[1]`` write is cut by fabric resets of 3, 2
and 4 cycles and followed on edge F+2 by a read of ``CLASS[1]`` or a write
of ``CLASS[60]``. On the RTL before the mend the run stops on the class
table's assertion ``!(read_enable && pending_valid)``; with assertions off
the bench's read-back check fails in all three read cases::

   fabric_table, 3-cycle fabric reset, CLASS[1] read: CLASS[1] read
   0x00818e94 on edge F + 2 and 0x00818f54 60 cycles later

On the mended RTL all twelve runs pass at STAGE_DEPTH 1 and 3, and the new
part alone passed with seeds 1 to 40 at depth 1 and 1 to 20 at depth 3.
``make xcheck`` passes, and ``make ci`` passed all nine items from a fresh
clone of ceb5e61 with an empty HOME.

The mend touches ``mdu_cfg`` alone, which only the top holds. The
partitions' RTL is that of 7806972, so their layouts and sign-off of the
twelfth pass stand.

Top clock tree
--------------

The top was synthesized on ceb5e61 (34,750 cells), placed (setup -0.1 ps on
the flow's estimate, 39,236 cells) and clocked on the partitions' final
views. The clock stage came out as on the twelfth pass: -60.4 ps of setup
in every mode and 45,024 cells, with hold repair stopped at its cap of
4,473 buffers.

The tree leaves the gated registers well ahead of the others. At SS the
ungated registers are clocked at 601.9 ps on average and the gated ones,
whose clock gate clones have a shallow tree of their own from the root, at
468.8 ps. We took the hold buffers out of the twelfth pass's clocked
database, which the same flow made on the partitions' earlier views, and
timed it one corner at a time. Apart from the 4,160 link inputs, which
repair leaves alone, the misses are mostly launched by gated registers into
later sinks (endpoints, worst slack):

.. list-table::
   :header-rows: 1

   * - endpoints
     - FF
     - SS
   * - partition crossbar inputs, from ``source_flit``
     - 1,188, -77.3 ps
     - 16, -20.5 ps
   * - input SRAM write data
     - 320, -82.9 ps
     - 160, -70.9 ps
   * - local input write-data registers, from ``loc_inj_flit``
     - 252, -7.2 ps
     - 512, -15.8 ps
   * - scan hops from gated into ungated registers
     - -134.7 ps
     - -192.6 ps

A trial clock stage padded the gate tree's root until the gated registers
came within 21 ps of the ungated ones (577.0 against 598.5 ps). It started
hold repair with 4,675 violating endpoints instead of 5,722 and ended setup
repair at -27.0 ps instead of -71.8 ps, but hold repair still stopped at the
cap (4,484 buffers), so cells did not fall and the trial was not taken into
the flow. Padding also costs the crossbar inputs the setup that the early
launch now gives them. Most of the capped buffers go to the crossbar
sources and the local input's write path, so the next step is to find out
why repair spends them there while hundreds of misses remain.

Route-copy cases on the link inputs
-----------------------------------

Sign-off's mutation check on both partitions still left the stale-class
guard alive (``in_class == stale_class`` and ``in_stale`` stuck at 0),
since ``lookup_order`` meets the route copies only on the local input. A
partition holds one link input, so ``table_write`` now ends with the same
three cases on ``xm`` and on ``ym``. A link input loses its lookup slots to
writes of unused classes instead of reads, its backlog stops at 16 lookups,
and its neighbour sends each credit in the cycle it arrives. The run takes
17,582 cycles, passes at STAGE_DEPTH 1 and 3, and fails on planted copies
of both mutants (the first in all six cases, the second in the last-slot
and write-slot cases)::

   ERROR run=table_write cycle=14732 table_write: ym copies in the last
   slot, class 1 flit accepted in cycle 14645 left on 00100, expected 10100
   as the class 1 write was carried out before its OKAY in cycle 14673

``signoff run --only mutants`` then left on ``mdu_port_ns`` only ``go_west``,
bit 3 of ``owed`` and the per-entry write of ``entry_side``, and on
``mdu_port_ew``, run with the ``xm`` cases alone, bit 3 of ``owed`` and
the ``entry_side`` write (runs/signoff/mdu_port_*-mutants-thirteenth.txt).
The probe flits are accepted 0 to 2 cycles after the earliest cycle that
the bench allows, so the cases have almost no slack in time.

Top global and detailed route
-----------------------------

The clock-pin step's first global route left 78 congested edges (the
eleventh pass had 584 before its mouths were blocked). The global-route
stage routed afresh with 19 congested edges and none after repair. Its
setup repair started from -192.9 ps on 3,476 endpoints (the eleventh pass:
-345.9 ps on 4,860) and ended at -86.4 ps on 90 endpoints, the worst at
``scan_out[6]``, against -244.2 ps on 3,157 on the eleventh pass. The
crossbar inputs of ``u_port_ym`` (-97.1 ps at the start of the margin-free
round) are no longer the worst endpoints. These are repair's own figures on
estimated parasitics.

The detailed route ran at 7 threads, with its rounds bounded by
``TOP_ROUTE_ROUNDS=16``. It left these violations after each round, 13 to
24 minutes a round for the first four, 5 to 13 for the next eight and some
25 for the last ones, and it was still in a seventeenth round, four hours
after it started, when this record was written. With over 800 violations
left, far more than the ninth pass's 100, the route stage will not give a
clean layout, and the first thing to read is where those violations lie:

.. list-table::
   :header-rows: 1

   * - round
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - violations
     - 51,272
     - 22,433
     - 21,531
     - 6,423
     - 4,141
     - 3,238
     - 2,634
     - 2,355
     - 1,947
     - 1,814
     - 1,325
     - 1,173
     - 967
     - 912
     - 825
     - 809

Not run on this pass
--------------------

- The top's detailed route had not ended when this record was written, so
  its final stage, hand-off views on a routed top, ECO, sign-off,
  ``make flat-timing``, ``make scan-shift`` and ``make shift-ir`` have not
  run on the RTL of this pass.
- Sign-off's mutation check on ``mdu_port_ew`` ran before the ``ym``
  cases were added; the cases that it sees (``xm``) were the same.
