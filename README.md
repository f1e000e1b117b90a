# Tonalite-MDU

Tonalite-MDU is the rectangle multicast and deposit unit of the router on every die of a 32x32 torus. It moves 520-bit
flits between four torus links and the node's local port with credit-based flow control, copies a multicast flit to
every node of a rectangle loaded into its class tables over AHB-Lite, and is built in ASAP7 at 1.125 GHz as four
hardened port partitions (`mdu_port_ew` twice, `mdu_port_ns` twice) in a pinwheel around the top (`tonalite_mdu`).

![Top level after placement, eleventh pass: four partitions in a pinwheel around the centre, which holds the top's logic and its 17 SRAMs; the four channel mouths between partitions hold no cells](runs/pictures/tonalite_mdu_eleventh_place.png)

**The design is not signed off.** The RTL last changed in the top alone, at 8ec2fc7: a `CLASS` read pipelined after
another access again takes at most 8 wait states, and a router reset that begins after `fab_rst_n` has risen keeps
`CTRL` and `NODE` (sixteenth pass, runs/sixteenth-pass.rst). The partitions' modules are those of 7806972, and both
partitions were signed off on them in the fifteenth pass (RTL 9011a9b, flow 102b859, runs/fifteenth-pass.rst). The
top has not been laid out on the final RTL: its last routed database (fourteenth pass, RTL 9011a9b) has only
sign-off's routing and slack checks, and its last finished layout is the ninth pass, of the RTL before 1639773. `make
signoff` has not been run to its end; in this pass its partition builds ran from a clean checkout, and the patch stage
of `mdu_port_ns` met the 104 leftover violations that were reported from two other machines (see the first open item).
The top's figures in the table therefore come from the fourteenth pass before any ECO, or from the ninth pass, and are
marked so. The table gives each target's latest measured figure and the run that made it. Every figure that involves
the SRAMs rests on their abstract models and is an estimate.

## Targets and measured results

| target | specification | measured | run | status |
|---|---|---|---|---|
| router clock, setup at SS | 888.8 ps, 3% uncertainty, 5% OCV | `mdu_port_ew` +16.2 ps (sign-off, sixteenth pass: clean checkout of 29191ef) and `mdu_port_ns` +12.6 ps (sign-off, fifteenth pass: RTL 9011a9b, flow 102b859); top of the fourteenth pass (9011a9b) after the clock tree: -71.9 ps (flow's estimate), at global route after repair: -54.5 ps (repair's own measure); routed, before any ECO: -213.1 ps on 1,874 endpoints (sign-off's slack check alone); routed top of the ninth pass (previous RTL) before its ECO: -187.3 ps on 192 endpoints | sign-off of both partitions, fifteenth pass (runs/signoff/mdu_port_*-fifteenth.txt); runs/fourteenth-pass.rst; runs/top-ninth-pass.rst | met in both partitions; open at the top |
| hold at FF, every mode | 8 ps uncertainty | both partitions met at every corner (+7.3 ps on `mdu_port_ew`, sixteenth pass, and +10.0 ps on `mdu_port_ns`, fifteenth pass); routed top of the ninth pass (previous RTL): -75.0 ps at FF on 650 endpoints, -79.2 ps at SS (scan hops into the local input's head registers) and -51.7 ps at SS on 1,434 link outputs | sign-off of both partitions, fifteenth pass; runs/top-ninth-pass.rst | met in both partitions; open at the top |
| fabric clock, scan clocks | 500 MHz; 200 MHz in five phases | both partitions met in capture and shift at every corner (fifteenth pass). Link and chain pins are timed in test from the scan clock of the partition or level behind them at every level (1639773); the top has not been signed off on that definition | sign-off of both partitions, fourteenth pass | met in both partitions; open at the top |
| throughput | at least 1.0 flit per cycle per input | 1.000 (bench workload) | sign-off bench check of both partitions, fifteenth pass | met in RTL simulation |
| head latency | at most 10 cycles | 6 cycles at STAGE_DEPTH 1 (8 at 3) | sign-off bench check, fifteenth pass; `make -f tb/bench.mk bench` at STAGE_DEPTH 3 | met in RTL simulation |
| cells per level | at most 38,000 | `mdu_port_ew` 30,100 and `mdu_port_ns` 30,684 routed (fifteenth pass); top 44,818 routed (ninth pass, previous RTL, with 4,502 hold buffers from the clock stage) | runs/fourteenth-pass.rst, runs/top-ninth-pass.rst | met in the partitions; over the ceiling at the top |
| whole design | about 95,000 instances | about 168,900 standard cells (both partitions of the eleventh pass twice each and the ninth pass's top of 44,818; taps, decaps and fill aside); 119,100 at synthesis | runs/eleventh-pass.rst, runs/top-ninth-pass.rst, runs/first-synthesis.rst | open: well above the plan |
| scan | 8 chains a level, at most 900 flops | 8 chains of at most 564 flops in each partition and of at most 693 at the top (eleventh pass, from the stitch); `make scan-shift` flushed all 40 chains on the ninth pass's final netlists and has not run on the eleventh | scan stitch, eleventh pass; `make scan-shift`, ninth pass (runs/top-ninth-pass.rst) | met at the stitch; flush not rerun |
| Vt mix | SLVT at most 25% of cells | `mdu_port_ew` 5.7% and `mdu_port_ns` 3.8% routed (fifteenth pass); top 4.4% routed (ninth pass) | runs/fourteenth-pass.rst, runs/top-ninth-pass.rst | met |
| partition utilization | 56% at floorplan | 56.4% (176.31 x 52.38 um, both levels) | `scripts/check_targets.tcl` | met |
| top outline | square, channels at most 10 um | 243.27 um square, centre 133.93 um, channels 10.00 um | `scripts/check_targets.tcl` on the placed top | met; the routed top of the ninth pass leaves 100 router violations, 70 of them at the partitions' inner edges |
| static IR, all-port multicast | 3% per rail at 1.25x power (partition 0.8%, top 1.6% at measured power) | `mdu_port_ew` 0.62% and `mdu_port_ns` 0.56% on the worst rail (sign-off, fifteenth pass); routed top of the ninth pass 2.35% on VDD and 2.12% on VSS at the wclk driver of input SRAM slice 5 | sign-off of both partitions, fifteenth pass; runs/top-ninth-pass.rst | met in both partitions; open at the top |
| static IR, scan shift | partition 1.0%, top 2.0% | `mdu_port_ew` 0.398% VDD, 0.344% VSS, `mdu_port_ns` 0.505%, 0.483%, top 1.570%, 1.432%, all routed, on the top's shift activity (ninth pass, previous RTL; not run on the eleventh) | `make shift-ir`, ninth pass (97740ad, runs/top-ninth-pass.rst) | met on the ninth pass; not rerun |
| sign-off | SIGNOFF PASS at every level in all three modes | `mdu_port_ew`: SIGNOFF PASS (27 checks; setup +16.2 ps, hold +7.3 ps, 30,087 cells, 5.8% SLVT) on the build of a clean checkout of 29191ef (RTL 8ec2fc7, sixteenth pass, recorded); `mdu_port_ns`: SIGNOFF PASS (28 checks) on the fifteenth pass (RTL 9011a9b, flow 102b859), while the clean checkout's build stops in its patch stage with 104 router violations. Top: not signed off on the RTL of the fourteenth pass; its last sign-off (ninth pass, previous RTL) was SIGNOFF OPEN with 22 checks passed | runs/signoff/mdu_port_ew-sixteenth.txt, runs/signoff/mdu_port_ns-fifteenth.txt, runs/signoff/tonalite_mdu-ninth.txt, runs/signoff.csv | both partitions signed off, `mdu_port_ns` on the fifteenth pass's layout; `make signoff`'s build of `mdu_port_ns` open; the top open |

Function is checked by the twelve runs of the top-level testbench, which pass at STAGE_DEPTH 1 and 3
(`make -f tb/bench.mk bench`, and sign-off's bench check on both partitions of the twelfth pass). `starvation` fails
on the RTL before 1639773, `lookup_order` on the RTL before 7806972, and `fabric_reset` on the RTL before the mend of
table accesses across a fabric reset (its last part, a `CLASS` write that waits at the local input's table while a
fabric reset of 2, 3 or 4 cycles cuts its transfer, fails there on the class table's assertions). In that part a write
on edge F+2 that would end the waiting write early is caught by the assertion alone, since the bench cannot tell which
flits a write some 10 cycles early would move; a simulation without assertions, such as sign-off's mutation runs, does
not see it. The last part of `fabric_reset` cuts 140 writes of `CLASS[57]`, `NODE`
and `CTRL` by fabric resets of 2 and 3 cycles, with a master on the same reset that drives other data or zero once the
pin has fallen, and each register must read back its old value or the written one. It fails on the RTL before the
mend (some 6 to 8 of 32 early falls in each case, and every late fall with no `clk` edge before the slave samples the
data) and passes at STAGE_DEPTH 1 and 3. The `clk` side's two-cycle look at a write's request alone also passes every case,
so no case shows that its longer fabric reset is needed at the rated clocks. `table_write` ends with
`pipelined_access`: back-to-back `CLASS` reads, each address phase sampled on the edge that ends the previous data
phase, and writes and random mixes after `CLASS` accesses, each answered within 5 to 8 wait states (20 to 24 for a
`CLASS` write). It fails on the RTL before the first-look `CLASS` read (reads of 9 wait states). `router_reset` ends with
`reset_order`: 48 fabric resets of 2 and 3 cycles, each followed 1 to 8 `clk` cycles after its rise by a router reset
that must keep `CTRL` and `NODE`; it fails on the RTL that cleared them with the `clk` side's longer fabric reset. `signoff run`'s coverage
and mutation checks pass on both partitions (fifteenth pass, RTL 9011a9b, runs/signoff/mdu_port_*-fifteenth.txt), with
the stale-class guard mutants killed by `table_write`'s route-copy cases on `xm` and `ym`. The survivors are listed as
misses: bit 3 of `owed` in the credit return, and the per-entry write of `entry_side`, which no flit reaches after a
reset, on both partitions; `go_west` in the X+ continuation of the route function on `mdu_port_ns`, where it cannot be
reached. The route-copy cases have little slack in time: their probe flit is accepted 0 to 2 cycles after the
earliest cycle that the bench allows, and a change of the credit loop or of the crossing's latency makes them fail
with a message from the bench rather than pass silently.

The main open items are:

- `make signoff` stops in the patch stage of `mdu_port_ns`, with 104 router violations: a miss. From a clean
  checkout of 29191ef (stages up to the route stage from 8ec2fc7, the same files) at 4 threads, `mdu_port_ns` ran as
  reported from two other machines, figure for figure: route 13 iterations to 0, the ECO's full route to 0, then the
  patch (48 hold buffers, 108 nets changed, one DRT-1231 retry) routed to 404, 137, 135 and 104, and stayed at 104 to
  its twentieth iteration. The mend of 29191ef gave exactly 104 again in its first two rounds (146 nets cleared and 9 cells moved; 3,002 nets
  and 1 cell), and
  a full route of every signal net but the clock nets on the same leftover also ended at exactly 104, so the leftover
  is not a routing leftover that any rip-up mends. Its likeliest cause is the guides that the patch's incremental
  global route gives its new nets (single M3 columns some 18 um long through the SRAM data channel), which every
  detailed route keeps; a new incremental global route of the named nets gave the same guides, and no route free of
  them has been tried (runs/sixteenth-pass.rst). The
  same build item of `mdu_port_ew` passed, and `signoff run` on it gave SIGNOFF PASS
  (runs/signoff/mdu_port_ew-sixteenth.txt). The last sign-off of `mdu_port_ns` remains that of the fifteenth pass,
  whose patch stage left no violation. The layouts
  are not exactly repeatable from run to run on one machine: the fifteenth pass's `mdu_port_ns` mirrored one cell
  more at placement and its `mdu_port_ew` routed one via more globally, and took other paths from there.
- The top has not been laid out on the final RTL. On the RTL of 9011a9b and the partitions' views of the fourteenth
  pass it was synthesized, placed, clocked (-71.9 ps, 45,137 cells, hold repair stopped at its cap of 4,487 buffers)
  and globally routed (no congested edge; -54.5 ps after repair, repair's own estimate), and its detailed route ended
  its sixteen rounds with 148 violations (809 on the thirteenth pass, 100 on the ninth): 61 at the inner edge of
  `u_port_xm` and 86 in the band of the centre that holds the local input's control logic, where the early rounds'
  violations crowded on M2 and M3. Spreading those cells at placement has not been tried. The final stage was made
  from the route stage's database without an ECO, and sign-off's routing and slack checks alone ran on it: setup
  -213.1 ps in func at SS on 1,874 endpoints, hold -212.6 ps in func and -707.0 ps in capture at SS, and 14 of 18
  routing items failing (runs/fourteenth-pass.rst, runs/signoff/tonalite_mdu-fourteenth-route-stage.txt). The ECO
  and the rest of sign-off have not run on it. The RTL changes since the ninth pass
  are therefore not laid out at the top: the starvation guard (1639773), the class lookups after table writes
  (7806972), table accesses across a fabric reset (ceb5e61), the mend of writes cut by a fabric reset (9011a9b), and
  the first-look `CLASS` read and the clear of `CTRL` and `NODE` with the pin's own fabric reset (8ec2fc7).
  Of these only the class lookups reach the partitions, where they are laid out and signed off. The last finished
  layout of the top is the ninth pass, of the RTL before 1639773, whose sign-off ended SIGNOFF OPEN
  (runs/signoff/tonalite_mdu-ninth.txt).
- The clock stage's hold repair reaches its cap because it strings plain `BUFx2` cells, some 8 ps each at FF; a
  trial with the kit's hold cells alone mended every hold miss that repair may touch with 1,233 fewer cells, but
  left 12 ns more setup TNS after the clock stage, and has not been taken through global route
  (runs/fourteenth-pass.rst). The gated registers are clocked 130 ps ahead of the ungated ones at SS.
- The top's sign-off figures in the table are those of the ninth pass, a layout of the RTL before 1639773: setup
  -187.3 ps, hold -79.2 ps, 100 router violations (70 at the partitions' inner edges, with 4 LVS shorts and 13 DRC
  markers), static IR 2.35% against 1.6%, 44,818 cells against 38,000, and 4,285 ports with no buffer.
- In capture and shift the top times each link's pins and each partition chain's pins from that partition's scan
  clock. Sign-off's port budgets count from the mean arrival at the level's own registers and leave the partitions'
  registers out, so at the top those pins count from the clock's ideal edge, about 575 ps before the partition's
  registers see it, and their inputs will read some 400 ps short of hold there. If the top's sign-off shows it, the
  item goes on a pending row whose reason starts with 'tool:', with `make flat-timing` standing in.
- The hand-off views of the top (LEF, Liberty at SS and FF, SDC per mode) are built by `make final-top`, but have run
  only on a placed top, not on a routed one.
- An input that streams five or more classes in turn at full rate loses one flit slot at each table write, as the
  interface specification allows, and its lookups stay a cycle further behind after each until the stream pauses or
  its multicast region fills. Every flit still takes the entry that stood when it arrived (design review R6).
- A credit spacing above 2,048 cycles can still starve a flit that enters a ring (design review B).

## RTL freeze

The RTL proposed for freezing at c498268 has been superseded. Commit 1639773 mended the starvation guard and the class
lookups, and the twelfth pass (runs/twelfth-pass.rst) makes a table write wait at each table until the flits that
arrived before it have been looked up, so that they take the old entry whatever the number of classes in turn. The
thirteenth pass keeps table accesses and their wait across a fabric reset (ceb5e61), and the fourteenth drops a write
whose data the AHB-Lite slave samples after `fab_rst_n` falls; both change the top's `mdu_cfg` and `mdu_reset` alone.
The sixteenth pass puts a `CLASS` read on the first look and clears `CTRL` and `NODE` with the pin's own fabric
reset (8ec2fc7), again in `mdu_cfg` and `mdu_reset` alone. We propose to freeze the RTL of 8ec2fc7 once the top has
been laid out and signed off on it. One limit stands
and is listed: credit spacings above 2,048 cycles (B). The floorplans that the freeze would fix are these.

| outline | size | utilization |
|---|---|---|
| die (`tonalite_mdu`) | 243.27 x 243.27 um, square | |
| partition (`mdu_port_ew`, `mdu_port_ns`) | 176.31 x 52.38 um, placed R0 and R180 in a pinwheel | 56.4% at floorplan (56% set) |
| centre | 133.93 x 133.93 um, with 10.00 um channels between the partitions | 51.5% at placement (5,032 um2 of cells and 4,208 um2 of SRAMs) |

## Building and testing

The flow needs the installed tools only: `yosys` (with `read_slang`), `openroad`, `verilator`, `iverilog`, `klayout`,
the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and `signoff`, the project's sign-off command. `rumur` is needed
for `make model` only.

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: sign-off's lock, design and bench checks at every level, the route-function check, the flow of `mdu_port_ns` through placement, `signoff run --early` at every level and the floorplan and scan target check |
| `make -f tb/bench.mk bench` | builds the top-level testbench and runs its twelve runs |
| `make route-check` | the torus-wide check of the route function |
| `make model` | the Murphi models of the link restart protocol (outside CI) |
| `make xcheck` | four-state simulation: no control output unknown after reset |
| `make partitions` | both partitions through placement |
| `make final-ns`, `make final-ew` | one partition to GDS, with its hand-off views in `build/LEVEL/views`: LEF, Liberty at SS, TT and FF, netlist, SPEF and an SDC per mode |
| `make eco-ns`, `make eco-ew` | a repair round on the routed partition, on its own extraction or on sign-off's SPEF from `ECO_PARASITICS=DIR`; `ECO=1` makes the final stage take its database |
| `make final-ns ECO=1 PATCH=1 PATCH_PARASITICS=DIR` | the patch stage: slew and hold repair on sign-off's SPEF of the ECO's layout (`DIR` is the `parasitics` folder of a `signoff run` on it), a route of the changed nets alone (violations that the route leaves are mended for up to five rounds, and any left after those stop the stage: each round clears the nets at and near the router's markers, in a window that grows by a micron a round, moves the cells under markers that no wire reaches, and routes again; the last round routes every signal net but the clock nets, as the ECO does), then the final stage and views again; the same for `final-ew` |
| `make place-top`, `make final-top` | the top through placement or to GDS, on the partitions' views, with the top's hand-off views (LEF, Liberty at SS and FF, netlist, SPEF, an SDC per mode; so far run only on a placed top); `TOP_ECO=1` puts the top's ECO stage (repair on the extracted routed top, then a route of the changed nets) ahead of the final stage (run on the ninth pass, whose ECO route was stopped in its fifth round) |
| `make scan-shift`, `make shift-ir` | the scan chain flush and the scan-shift IR analysis of every level |
| `make ir-maps` | maps of both IR cases in `runs/pictures/`, from sign-off's `ir` check and from `make shift-ir` |
| `make flat-timing` | timing across the hierarchy in every mode at SS and FF, on each level's newest database |
| `make signoff` | every level to GDS from the committed files (partitions through the ECO, sign-off's extraction and the patch stage; the top through its ECO), `signoff run` at every level and the scripts above on the routed databases. Each build, run and script is an item with its own result in `build/signoff/results`: a level whose build stops fails its item, its sign-off and every item that needs it, and the other levels go on; the summary lists every item and the command exits non-zero unless all pass |

`make ci` passed all nine items at commit 9011a9b from a fresh clone with an empty HOME, in about 16 minutes with
`CI_JOBS=2 CI_THREADS=2` beside other runs. Build products go to `build/`, which is never committed. Keep it a link to a folder outside the checkout if the disk
is small; every result is rebuilt from the committed files.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `rtl/cells/` holds the SRAM, clock-gate, clock-mux and synchronizer wrappers |
| `models/` | behavioural models of the SRAM macros for simulation |
| `tb/` | the self-checking top-level testbench and the reference route model |
| `tests/` | the route-function check, the four-state check and the fault patches |
| `murphi/` | the link restart protocol models |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/` | Yosys and OpenROAD scripts, one a stage, and the project's own checks |
| `signoff/`, `designs/` | sign-off configurations, locked limits and open items |
| `doc/` | the plan, the interface specification, the design review and the integration notes |
| `runs/` | the table of runs, a record of each run that decided something, and pictures |
