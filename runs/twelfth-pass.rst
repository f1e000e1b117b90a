Twelfth pass
============

The twelfth pass lays out both partitions on the RTL of 7806972, in which a
class table write waits at each table until the flits that arrived before it
have been looked up, and a CLASS write is answered once every table holds
it. The same commit lets the class table's route drive only the multicast
region's entries and fetches, since lookups serve no other region. Both
partitions were built from synthesis with ``make final-X ECO=1 THREADS=4``,
sign-off's extraction (``signoff run --only parasitics``), the patch stage at
4 threads (``PATCH_SETUP_MARGIN=15`` on ``mdu_port_ew``) and
``signoff run --record -j 4``. Every figure rests on the abstract SRAM
models and is an estimate.

Partitions
----------

.. list-table::
   :header-rows: 1

   * - figure
     - ``mdu_port_ew``
     - ``mdu_port_ns``
   * - before the ECO (own extraction): setup, hold
     - -6.1 ps, +3.7 ps (eleventh pass: -19.1 ps)
     - -124.7 ps, -17.5 ps
   * - after the ECO (own extraction): setup, hold
     - +8.3 ps, +7.1 ps
     - +6.0 ps, +2.5 ps
   * - patch on sign-off's SPEF
     - 4 Vt swaps for setup, 30 hold buffers
     - hold buffers only
   * - sign-off
     - SIGNOFF PASS, 27 checks; setup +16.5 ps, hold +10.0 ps
       (runs/signoff/mdu_port_ew-twelfth.txt)
     - SIGNOFF PASS, 28 checks; setup +6.4 ps, hold +5.2 ps
       (runs/signoff/mdu_port_ns-twelfth.txt)
   * - routed cells, SLVT share
     - 30,100, 5.8%
     - 30,705, 3.8%

On ``mdu_port_ns`` the ECO started from -124.7 ps on 34 endpoints (class
table read into ``xb_req_outs``, with the table's SRAM clocked 41.4 ps early
for its read) and mended it with 36 resizes and 5 pin swaps.

The first sign-off run of ``mdu_port_ew`` met setup (+16.5 ps) and failed
the check 'slack' only because the pending row of its old setup miss no
longer matched a failure. The row was removed and the run repeated, which
passed.

Sign-off's mutation check passed on both levels. Its survivors are listed
as misses: bit 3 of ``owed`` in the credit return (both levels);
``go_west`` in ``from_xp && go_west`` (``mdu_port_ns``, unreachable in a Y
partition); the per-entry write of ``entry_side`` (both); and, new on this
RTL, the stale-class guard of the route copies (``in_class == stale_class``
stuck at 0 and ``in_stale`` stuck at 0, both levels), bit 21 of the pending
write data stuck at 1, and the pending write's load enable stuck at 0
(``mdu_port_ns``). After those runs ``lookup_order`` gained three cases on the local input,
whose 32-entry multicast region lets a write wait long enough to be seen at
the pins: a class 1 flit sent while the last flit ahead of a move of class 1
is looked up meets the route copies in the last slot, in the write slot, or
through a shared lookup. Each must leave with the new entry. All three fail
on planted copies with either guard survivor and pass on the RTL at
STAGE_DEPTH 1 and 3. On ``xm`` the backlog stops at 12, so a waiting write
ends before any flit that the pins can hold to the new entry arrives. The
send cycle was found by experiment and lands 3 to 4 cycles inside the bound,
so a later change of the pipeline's timing can leave the cases passing
without reaching the copies. Sign-off's mutation check has not run on them.

Bench
-----

``table_write`` now allows no lost slot at the first write of a one-class
stream and none while every input streams one class. ``lookup_order``
streams two, three, four and five classes in turn on ``xm`` through series
of writes, holds each to the interface specification's lost slots (none up
to three classes, one at the first write for four and none after it, one a
write for five or more), and checks that a class 1 flit accepted 5 or more
cycles before a move of class 1 takes the old entry and one accepted after
the write is answered takes the new one. On the RTL before 7806972 it failed
at STAGE_DEPTH 1 (a flit accepted in cycle 8949 left on ``yp_tx`` with the
entry whose data phase began in cycle 8954) and at STAGE_DEPTH 3. On the
mended RTL all twelve runs pass at STAGE_DEPTH 1 and 3. The zero-slot bounds
fail on a planted copy whose route copies never hit, and the four-class
bound after the first write fails on one whose copies are never filled.
``make xcheck`` passes.

Top
---

The top was synthesized on the new RTL, placed and clocked on the views of
the ECO'd partitions of this pass (before their patch). At placement setup
is met (-0.1 ps on one endpoint). After the clock tree it reads -60.4 ps in
every mode (-9.6 ps at ``u_port_xp``'s crossbar outputs, -1.4 ps at
``u_port_ym``'s crossbar inputs), with 45,024 cells. It has not been routed.

Not run on this pass
--------------------

- The top's global and detailed route, final stage, hand-off views on a
  routed top, sign-off, ECO, ``make flat-timing``, ``make scan-shift`` and
  ``make shift-ir``.
