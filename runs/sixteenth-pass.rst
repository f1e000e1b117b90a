Sixteenth pass: the crossing's two regressions and the route mend
=================================================================

Two regressions of the fourteenth pass's mend in the top's configuration
crossing, mended at 8ec2fc7, and the mend of leftover router violations in
the partitions' ECO and patch stages, rewritten at 29191ef after the patch
stage of ``mdu_port_ns`` stopped with 104 violations on two other machines.
No level was laid out to the end in this pass.

Configuration crossing
----------------------

The fourteenth pass made the ``clk`` end carry out a request only after
seeing it for two cycles, and kept it in its fabric reset until the slave's
own reset had ended. The extra cycle let a ``CLASS`` read that waits for the
previous handshake miss one more ``fab_clk`` edge, and the longer reset met
a router reset that began about a nanosecond after ``fab_rst_n`` rose, which
cleared ``CTRL`` and ``NODE``. A ``CLASS`` read now goes on the first look,
and ``CTRL``, ``NODE``, the table strobes and the table wait clear with the
pin's own synchronized fabric reset. Two directed parts were added to the
bench, at the end of ``table_write`` and ``router_reset``, since sign-off's
design check allows twelve runs:

.. list-table::
   :header-rows: 1

   * - part
     - before (8ec2fc7's parent), STAGE_DEPTH 1 and 3
     - after, STAGE_DEPTH 1 and 3
   * - ``pipelined_access``: wait states of back-to-back ``CLASS`` reads
     - 7 to 9 (BENCH FAIL, 14 errors)
     - 7 to 8
   * - ``pipelined_access``: random mixes, reads / ``NODE`` and ``CTRL``
       writes / ``CLASS`` writes
     - 5 to 9 / 5 to 7 / 20 to 22
     - 5 to 8 / 5 to 7 / 20 to 22
   * - ``reset_order``: rounds that kept ``CTRL`` and ``NODE``, ``rst_n``
       falling 1 to 1.75 and 2 to 8 ``clk`` periods after the rise
     - 1 or 2 of 16, 30 of 32 (BENCH FAIL, 187 errors)
     - 16 of 16, 32 of 32

All twelve runs pass at STAGE_DEPTH 1 and 3 after the mend,
``fabric_reset`` also with Verilator seeds 1 to 4, and ``make xcheck``
passes. Putting every read on the first look was tried in a scratch build
and dropped: a lone read of ``DROPPED[4]`` then took 4 wait states, under
the 5 that the interface specification states.

Why the mend of 102b859 gave back 104
-------------------------------------

The report from the other machines shows the patch's route at 404, 137,
135 and then 104 violations from its fourth iteration to its twentieth, and
five mend rounds that each cleared the 82 nets that the markers named and
came back to exactly 104. Two things keep it there:

- The router is deterministic. The same nets routed again over the same
  wires and guides give the same result.
- The router starts its guide-tile and stubborn-tile passes, which widen
  the rip-up around a marker, only below 100 violations. At 104 every
  iteration ran its regular pass, which rips up only the nets in a marker,
  and a worker that finds nothing better keeps what it had.

17 of the 104 markers named VDD or VSS, whose wires no mend may clear.

The mend of 29191ef therefore changes the problem around each marker in
every round (``flow/route_mend.tcl``). It clears the named nets and every
signal net with a wire within a window of the marker on its layer or the
next (0, 1, 2 and 3 um in rounds 1 to 4), moves each movable standard cell
under a marker that no signal wire reaches outside its present box (a
temporary placement blockage over the box, every other cell locked, an
incremental global route for its nets), and in its last round clears every
signal wire but the clock nets' and routes the block in full, as the ECO
stage does. Scratch runs on the routed ``mdu_port_ns``: 17, 468, 996 and
2,233 nets chosen at windows of 0, 0.5, 1 and 2 um on 23 markers (12 s a
round), three cells moved by 3.3 to 3.5 um, and each new FAIL line seen
once (a marker on an unknown layer, a cell that cannot move, an illegal
placement after a move).

Runs
----

The patch stage was first run on the fifteenth pass's ECO layout of
``mdu_port_ns``, as committed and with more hold buffers than it adds, to
look for a leftover on this machine:

.. list-table::
   :header-rows: 1

   * - patch
     - route of the changed nets, 20 iterations
     - result
   * - as committed, 4, 6 and 2 threads
     - 182, 25, 23, 4, 4, 0
     - clean at every count
   * - hold margin 13 ps: 811 buffers, 1,633 nets changed
     - 1,914, 290, 232, 56, 5, 4, 4, 0
     - clean
   * - hold margin 16 ps: 2,207 buffers, 4,417 nets changed
     - 9,323, 2,347, ... 100, 31, 30, 30, 8, then 6 to its end
     - 6 left: two M2 shorts and four M3 spacings with VDD or VSS, in a
       packed logic cluster at (146 to 153, 49 to 51 um)

On the last, the mend's first three rounds (run before the full last round
was added) went 6 to 6 (6 nets, 1 cell moved), 6 to 8 (362 nets, 5 cells)
and were stopped in the third (711 nets, 1 cell) at 3,745 after its first
iteration. Widening the rip-up does not settle a cluster that is packed
past what the router can serve; this trial adds over twice the cells that
any patch here has added.

The partitions' builds from a clean checkout
--------------------------------------------

Both partitions were then built from a clean checkout into an empty build
folder, at 4 threads, with the commands of ``make signoff``'s build items:
the stages up to the route stage from 8ec2fc7, whose files for those stages
are those of 29191ef, and the ECO, sign-off's extraction and the patch
stage from 29191ef. This time ``mdu_port_ns`` followed the run reported
from the other machines figure for figure, down to the patch's 104
violations. The layouts of this machine's fifteenth pass had differed from
the first stages on: the place stage mirrored 8,358 cells of
``mdu_port_ns`` where this run mirrored 8,357, and the global route of
``mdu_port_ew`` placed one via fewer. The flow is therefore not exactly
repeatable from run to run on one machine, whatever the thread count.

.. list-table::
   :header-rows: 1

   * - stage
     - ``mdu_port_ew``
     - ``mdu_port_ns``
   * - route stage, router violations by iteration
     - 11,713, 3,560, 2,894, 211, 59, 6, 6, 0
     - 12,677, 3,519, 2,921, 194, 36, 19, 10, 4, 3, 3, 1, 1, 0
   * - ECO's full route
     - 12,858, 2,112, 1,375, 131, 3, 2, 2, 0
     - 13,947, 2,210, 1,631, 223, 67, 38, 34, 34, 4, 4, 4, 2, 2, 0
   * - before the patch (sign-off's SPEF): setup, hold, slew misses
     - +6.5 ps, +8.3 ps, 0
     - +4.2 ps, +4.7 ps, 1
   * - patch
     - 22 hold buffers, 71 nets changed; route 169, 20, 15, 5, 5, 0
     - 48 hold buffers, 1 net split, 108 nets changed, one DRT-1231 retry;
       route 404, 137, 135, then 104 to its twentieth iteration
   * - build item
     - PASS
     - not finished: the mend's first two rounds gave 104 again, and the
       pass was closed in its third

The 104 leftover markers are those of the report: 50 shorts, 27
end-of-line keep-outs, 19 metal spacings and 8 cut or end-of-line
spacings, on M1 (3), M2 (18), M3 (30), M4 (27), M5 (12) and M6 (10), 17 of
them with VDD or VSS (excerpt in ``sixteenth-pass-markers.txt``). 15 of
them are reached by no signal wire, and the
cells under them that may move are 9.

The database that the patch's route left was also saved from a copy of the
stage (the same script and inputs at 6 threads, which gave the same route)
and taken straight to the mend's last round: the 9 cells moved, every
signal wire but the clock nets' cleared (31,713 nets), and the block routed
in full. That route also ended at exactly 104 (14,240, 2,453, 1,606,
250, 150, 107, then 104 from its seventh iteration to its twentieth).

In the stage itself the mend's first round cleared 146 nets (the named
ones and those with a wire in a marker's box) and moved the 9 cells; its
route went 1,531, 277, 198, 114 and then 104 to its end. The second round
found 30 markers reached by no wire, moved 1 cell and cleared 3,002 nets
(window 1 um); its route went 6,755, 880, 638, 141, 119 and then 104 to
its end. The third round was running when the pass was closed, so the
build item of ``mdu_port_ns`` has no result.

So the 104 do not depend on which signal nets are routed again: the same
count came back after a new route of the 82 named nets (the other
machines), of 146 nets with 9 cells moved, and of every signal net. What
all those routes keep is the placement and the cells' pins, the supply
grid, the clock nets' wires, and the global-route guides that the patch's
incremental global route gave the changed nets, which a full detailed
route keeps too. The cause lies among those and has not been found. Many
markers repeat along one track, for example shorts on M3 at x = 40.968 um
between ``net9572`` and the read data of input slice 2 at y = 19.9, 23.9
and 31.9 um, and at x = 49.896 um between ``net9554`` and the write data of
slice 3 every 4 um; both ``net9572`` and ``net9554`` are nets that the
patch added. Their guides, from the patch's incremental global route, are
each a single M3 column 0.57 um wide and some 18 um long (x = 40.47 to
41.04 um, y = 17.67 to 35.91 um for ``net9572``, whose hold buffer stands
17 um from its load), through the channel where the input slices' SRAM
data nets run. So the guides, which every detailed route here keeps, are
the likeliest cause. A new incremental global route of the 82 named nets
on the saved leftover (each made dirty by reconnecting one of its pins)
gave back the same 2,063 guides, ``net9572``'s M3 column among them, so the
global router does not see that channel as full, and the detailed route on
them was not run. Guides that count the channel's real use, or a detailed
route of these nets free of their guides, are the next things to try. The new mend therefore does not
mend this leftover, and the stage still stops on it.

Sign-off of ``mdu_port_ew``
---------------------------

``signoff run --record -j 5`` on the clean checkout's ``mdu_port_ew``
(runs/signoff/mdu_port_ew-sixteenth.txt): SIGNOFF PASS with 27 checks
passed, setup +16.2 ps and hold +7.3 ps (+15.2 and +6.9 on the fifteenth
pass), 30,087 cells and 5.8% SLVT. The mutation check passes with the same
survivors as before: bit 3 of ``owed`` and the per-entry write of
``entry_side``.

Not run
-------

- The top: no stage of ``tonalite_mdu`` ran in this pass, so none of the
  RTL changes since the ninth pass is laid out at the top, and ``make
  signoff`` did not run to its end.
- The mend's rounds 3 to 5 in the stage itself (the last round's full
  route ran only in the copy of the stage, as above).
