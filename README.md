# Tonalite-MDU

Tonalite-MDU is the rectangle multicast and deposit unit of the router on every die of a 32x32 torus. It moves 520-bit
flits between four torus links and the node's local port with credit-based flow control, copies a multicast flit to
every node of a rectangle loaded into its class tables over AHB-Lite, and is built in ASAP7 at 1.125 GHz as four
hardened port partitions (`mdu_port_ew` twice, `mdu_port_ns` twice) in a pinwheel around the top (`tonalite_mdu`).

![Top level after placement: four partitions in a pinwheel around the centre, which holds the top's logic and its 17 SRAMs](runs/pictures/tonalite_mdu_place.png)

**The design is not signed off.** Both partitions have been taken to GDS and through the whole `signoff run`:
`mdu_port_ns` (first pass) is SIGNOFF OPEN, and `mdu_port_ew` (second pass) now routes with no violation but is
SIGNOFF FAIL, mainly because its netlist repeats names that the clock stage gave (fixed since, not rebuilt). The
top is clocked and its global route is clean (4 overflowing gcells, against 21,523 before); its detailed route was
still running when this was written, so it has no GDS and no sign-off run yet. The table gives each target's latest measured
figure and the run that made it. Every figure that involves the SRAMs rests on their abstract models and is an
estimate.

## Targets and measured results

| target | specification | measured | run | status |
|---|---|---|---|---|
| router clock, setup at SS | 888.8 ps, 3% uncertainty, 5% OCV | `mdu_port_ns` routed (first pass): -2.3 ps on 1 of 9,679 endpoints; `mdu_port_ew` routed clean (second pass): -14.8 ps on 24 of 9,808 (class-table SRAM to `xb_req_outs`); top after its clock stage: -137.5 ps on 66 link inputs of the `mdu_port_ew` copies, set by that level's first-pass view | sign-off of `mdu_port_ns` (da8823e, runs/first-pass.rst) and of `mdu_port_ew` (flow of 6da3bae, runs/partition-second-pass.rst); top clock stage (4e5d961, runs/top-second-pass.rst) | open at every level |
| hold at FF, every mode | 8 ps uncertainty | `mdu_port_ns` routed: +1.8 ps at FF in func, capture and shift; `mdu_port_ew` second pass: met at every corner, +3.7 ps at FF; top clock stage: -125 ps left at its cap of 4,436 hold buffers | sign-off of `mdu_port_ns` (da8823e) and `mdu_port_ew` (flow of 6da3bae); top clock stage (4e5d961) | met in both partitions; open at the top |
| fabric clock, scan clocks | 500 MHz; 200 MHz in five phases | `mdu_port_ns`: capture setup +13.6 ps at SS; `mdu_port_ew` second pass: capture and shift setup -17.7 ps at a cloned clock gate's enable; top: each scan clock padded to `clk`'s arrival at its partition within 11 ps, and every pin in test timed from `scan_clk_top` | sign-off of both partitions; top clock stage (4e5d961, runs/top-second-pass.rst) | open |
| throughput | at least 1.0 flit per cycle per input | 1.000 (bench workload) | sign-off bench check, commit da8823e | met in RTL simulation |
| head latency | at most 10 cycles | 6 cycles, STAGE_DEPTH 1 | sign-off bench check, commit da8823e | met in RTL simulation |
| cells per level | at most 38,000 | `mdu_port_ns` 28,891 (first pass) and `mdu_port_ew` 30,582 (second pass) routed; top 43,652 after its clock stage (the legalizer's count, 4,436 hold buffers among them) | runs/first-pass.rst; runs/partition-second-pass.rst; runs/top-second-pass.rst | met in the partitions; over the ceiling at the top |
| whole design | about 95,000 instances | about 162,600 standard cells (`mdu_port_ns` 28,891 and `mdu_port_ew` 30,582 after routing, twice each, and the top's 43,652 after its clock stage; taps and fill aside); 119,100 at synthesis | runs/first-pass.rst, runs/partition-second-pass.rst, runs/top-second-pass.rst, runs/first-synthesis.rst | open: over 70% above the plan |
| scan | 8 chains a level, at most 900 flops | 8 chains of at most 558 flops in each partition, 8 of at most 681 at the top; `make scan-shift` flushes all 40 chains of the whole block (23,283 flops) | runs/first-pass.rst | met on the placed top and `mdu_port_ew` with the routed `mdu_port_ns` |
| Vt mix | SLVT at most 25% of cells | `mdu_port_ns` 5.3% (first pass) and `mdu_port_ew` 6.0% (second pass) routed; top 0.6% placed | runs/first-pass.rst; runs/partition-second-pass.rst | met |
| partition utilization | 56% at floorplan | 56.4% (176.31 x 52.38 um, both levels) | `scripts/check_targets.tcl` | met |
| top outline | square, channels at most 10 um | 243.27 um square, centre 133.93 um, channels 10.00 um | `scripts/check_targets.tcl` on the placed top | met; global route of the clocked top leaves 4 overflowing gcells (M6) |
| static IR, all-port multicast | 3% per rail at 1.25x power (partition 0.8%, top 1.6% at measured power) | `mdu_port_ns` 1.33% on each rail, `mdu_port_ew` 1.30% VDD and 1.29% VSS (first pass), each at its class-table SRAM; the second-pass `mdu_port_ew` with the grid pairs could not be judged (its netlist stops the power analysis) | sign-off of `mdu_port_ns` (da8823e) and `mdu_port_ew` (416f492) | open |
| static IR, scan shift | partition 1.0%, top 2.0% | `mdu_port_ew` 0.443% VDD, 0.595% VSS (placed), `mdu_port_ns` 0.767%, 0.768% (routed), top 52.9%, 48.3% (placed), all on the top's shift activity | `make shift-ir` (runs/top-shift-ir.rst) | open at the top: `u_port_ym`'s current enters the grid 41 um from the nearest M7 via |
| sign-off | SIGNOFF PASS at every level in all three modes | `mdu_port_ns` (first pass) SIGNOFF OPEN: slack, clocks, electrical, IR and rtl open (gatesim fixed since); `mdu_port_ew` (second pass, routed clean) SIGNOFF FAIL: 12 checks pass, routing, DRC and LVS find nothing, the netlist checks stop on names that the clock stage shared (fixed in 3e38507, not rebuilt), slack, port skew (55.8 ps) and slew open; the top not yet through `signoff run` | runs/signoff/mdu_port_ns.txt, runs/signoff/mdu_port_ew-second.txt | open |

Function is checked by the ten runs of the top-level testbench, which pass at every level with 100% of lines and
branches covered (sign-off's bench and coverage checks, commit da8823e). `signoff run --only mutants` catches 28/30
and 20/20 (top), 28/30 and 16/20 (`mdu_port_ns`) and 29/30 and 16/20 (`mdu_port_ew`). The four control survivors of
each partition change per-entry writes of the input unit that no flit reaches after a reset (a lookup write into a
unicast entry, and a store and a poisoned tail on one entry in one cycle), so no bench run can catch them. The main
open items are:

- The partitions' clock trees: port skew 80.8 ps in `mdu_port_ns` (first pass) and 55.8 ps in `mdu_port_ew` (second
  pass, where clock slew now passes), against 44.4 ps.
- The second-pass layouts repeat 43 names of the clock stage's gate drivers, so sign-off's netlist checks (gatesim,
  equiv, structure, crossings, power, rtl, ir) stop on `mdu_port_ew`. The clock stage is fixed in commit 3e38507;
  both partitions need a rebuild from the tree. `mdu_port_ns` of the second pass passed global route with 17
  overflowing gcells and was still in detailed routing when its run stopped (runs/partition-second-pass.rst).
- Setup: `mdu_port_ew` misses by 14.8 ps at SS and gives the top's crossbar inputs -2.9 ps against the 60 ps that
  the top needs; the top misses by 137.5 ps on link inputs of the `mdu_port_ew` copies, on that level's first-pass
  view.
- The top: hold buffers on the link wires were legalized in the centre and overflowed its global route; those wires
  are now kept out of hold repair, and every pin is timed from `scan_clk_top` in test. Hold repair on global-route
  parasitics did not end in 40 minutes, so the routed top carries the clock stage's repair alone (-125 ps of hold
  left at its buffer cap), and the top holds 43,652 cells against its ceiling of 38,000
  (runs/top-second-pass.rst).
- The top's shift IR (52.9%) and flat timing across the levels (-19.3 ps from the top to `u_port_ym`) fail.
- An input whose multicast flits alternate classes at full rate can still fall behind its table lookups
  (design review R6).

## RTL freeze

We propose to freeze the RTL at commit 44cc8f7. Its last changes are the shared class-table read (design review R6,
from the failing `table_write` run) and the bench checks armed after the power-up reset (from sign-off's gatesim
check), and no result of this pass calls for another change to the logic. Two items stand against the freeze and
are listed: the 26 registers of `mdu_port_ns` that the netlist-to-RTL comparison still reports from random states,
and the R6 case of alternating classes. The floorplans that the freeze would fix are these.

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
| `make -f tb/bench.mk bench` | builds the top-level testbench and runs its ten runs |
| `make route-check` | the torus-wide check of the route function |
| `make model` | the Murphi models of the link restart protocol (outside CI) |
| `make xcheck` | four-state simulation: no control output unknown after reset |
| `make partitions` | both partitions through placement |
| `make final-ns`, `make final-ew` | one partition to GDS, with its timing views at SS, TT and FF |
| `make eco-ns ECO_PARASITICS=DIR` | a repair round on the routed partition with sign-off's SPEF from DIR (not yet taken by the final stage) |
| `make place-top`, `make final-top` | the top through placement or to GDS, on the partitions' views |
| `make scan-shift`, `make shift-ir` | the scan chain flush and the scan-shift IR analysis of every level |
| `make ir-maps` | maps of both IR cases in `runs/pictures/`, from sign-off's `ir` check and from `make shift-ir` |
| `make flat-timing` | timing across the hierarchy in every mode at SS and FF, on each level's newest database |
| `make signoff` | every level to GDS from the committed files, `signoff run` at every level and the scripts above on the routed databases |

`make ci` passed all nine items at commit 7e6c399 from a fresh clone with an empty HOME (about 41 minutes with
`CI_JOBS=2 CI_THREADS=2` on a shared machine). Build products go to `build/`, which is never committed. Keep it a link to a folder outside the checkout if the disk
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
