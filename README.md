# Tonalite-MDU

Tonalite-MDU is the rectangle multicast and deposit unit of the router on every die of a 32x32 torus. It moves 520-bit
flits between four torus links and the node's local port with credit-based flow control, copies a multicast flit to
every node of a rectangle loaded into its class tables over AHB-Lite, and is built in ASAP7 at 1.125 GHz as four
hardened port partitions (`mdu_port_ew` twice, `mdu_port_ns` twice) in a pinwheel around the top (`tonalite_mdu`).

![Top level after placement: four partitions in a pinwheel around the centre, which holds the top's logic and its 17 SRAMs](runs/pictures/tonalite_mdu_place.png)

**The design is not signed off.** Both partitions were rebuilt from the clock tree (third pass), route with no
violation and ran through the whole `signoff run` twice, the second time with `--record`. Their netlist checks now
run and pass, apart from the netlist-to-RTL comparison. The recorded runs end SIGNOFF FAIL only on the record
rows that they made stale (since removed), so both levels stand open on slack, slew, IR and the rtl comparison, and
`mdu_port_ew` also on port skew. The top is clocked and globally routed (2 overflowing gcells), but its detailed
route did not finish, so it has no GDS and no sign-off run. The table gives each target's latest measured figure and
the run that made it. Every figure that involves the SRAMs rests on their abstract models and is an estimate.

## Targets and measured results

| target | specification | measured | run | status |
|---|---|---|---|---|
| router clock, setup at SS | 888.8 ps, 3% uncertainty, 5% OCV | `mdu_port_ew`: -14.8 ps on 25 of 9,808 endpoints (class-table SRAM to `xb_req_outs`); `mdu_port_ns`: -65.2 ps on 98 (class-table SRAM) and -83.7 ps on 8 outputs (`xb_out_flit[245]`); top after its clock stage: -187.8 ps on 166 link inputs of the `mdu_port_ew` copies, on that level's first-pass view | sign-off of both partitions, third pass (flow of 3e38507, runs/partition-third-pass.rst); top clock stage (a7b5a47, runs/top-third-pass.rst) | open at every level |
| hold at FF, every mode | 8 ps uncertainty | `mdu_port_ew`: met at every corner, +5.4 ps at worst; `mdu_port_ns`: met, +0.3 ps at worst; top clock stage: -108.9 ps left at its cap of 4,509 hold buffers | sign-off of both partitions, third pass; top clock stage (a7b5a47) | met in both partitions; open at the top |
| fabric clock, scan clocks | 500 MHz; 200 MHz in five phases | capture and shift setup at SS: `mdu_port_ew` -20.4 ps (`xb_in_valid` to a gate clone's enable), `mdu_port_ns` -19.9 ps (`xb_grant_valid`) and -95.8 ps on outputs; top: each scan clock padded to `clk`'s arrival at its partition within 12 ps, and every pin in test timed from `scan_clk_top` | sign-off of both partitions, third pass; top clock stage (a7b5a47) | open |
| throughput | at least 1.0 flit per cycle per input | 1.000 (bench workload) | sign-off bench check, commit da8823e | met in RTL simulation |
| head latency | at most 10 cycles | 6 cycles, STAGE_DEPTH 1 | sign-off bench check, commit da8823e | met in RTL simulation |
| cells per level | at most 38,000 | `mdu_port_ew` 30,582 and `mdu_port_ns` 30,106 routed (third pass); top 44,479 after its clock stage (the legalizer's count, with 4,509 hold buffers and 1,035 tie cells) | runs/partition-third-pass.rst; runs/top-third-pass.rst | met in the partitions; over the ceiling at the top |
| whole design | about 95,000 instances | about 165,900 standard cells (`mdu_port_ew` 30,582 and `mdu_port_ns` 30,106 after routing, twice each, and the top's 44,479 after its clock stage; taps and fill aside); 119,100 at synthesis | runs/partition-third-pass.rst, runs/top-third-pass.rst, runs/first-synthesis.rst | open: about 75% above the plan |
| scan | 8 chains a level, at most 900 flops | 8 chains of at most 558 flops in each partition, 8 of at most 681 at the top; `make scan-shift` flushes all 40 chains of the whole block (23,283 flops) | runs/first-pass.rst | met on the placed top and `mdu_port_ew` with the routed `mdu_port_ns` |
| Vt mix | SLVT at most 25% of cells | `mdu_port_ew` 6.0% and `mdu_port_ns` 5.6% routed (third pass); top 0.6% placed | runs/partition-third-pass.rst | met |
| partition utilization | 56% at floorplan | 56.4% (176.31 x 52.38 um, both levels) | `scripts/check_targets.tcl` | met |
| top outline | square, channels at most 10 um | 243.27 um square, centre 133.93 um, channels 10.00 um | `scripts/check_targets.tcl` on the placed top | met; global route of the clocked top leaves 2 overflowing gcells (M6, a7b5a47) |
| static IR, all-port multicast | 3% per rail at 1.25x power (partition 0.8%, top 1.6% at measured power) | `mdu_port_ns` 0.97% VDD, 0.98% VSS, at the class-table SRAM's clock driver; `mdu_port_ew` VDD within 0.8%, VSS 1.26% at an input SRAM's clock driver (third pass) | sign-off of both partitions, third pass | open |
| static IR, scan shift | partition 1.0%, top 2.0% | `mdu_port_ew` 0.443% VDD, 0.595% VSS (placed), `mdu_port_ns` 0.767%, 0.768% (routed), top 52.9%, 48.3% (placed), all on the top's shift activity | `make shift-ir` (runs/top-shift-ir.rst) | open at the top: `u_port_ym`'s current enters the grid 41 um from the nearest M7 via |
| sign-off | SIGNOFF PASS at every level in all three modes | `mdu_port_ew` (third pass, recorded): 21 checks pass; open: rtl (26 registers), IR (VSS 1.26%), slack, port skew (70.7 ps), slew and port buffers. `mdu_port_ns` (third pass, recorded): 23 pass; open: rtl, IR (0.98%), slack, slew and port buffers. Each run's one failure is its own stale record row, since removed. The top not yet through `signoff run` | runs/signoff/mdu_port_ew-third.txt, runs/signoff/mdu_port_ns-third.txt, runs/signoff.csv | open |

Function is checked by the ten runs of the top-level testbench, which pass at every level with 100% of lines and
branches covered (sign-off's bench and coverage checks, commit da8823e). `signoff run --only mutants` catches 28/30
and 20/20 (top), 28/30 and 16/20 (`mdu_port_ns`) and 29/30 and 16/20 (`mdu_port_ew`). The four control survivors of
each partition change per-entry writes of the input unit that no flit reaches after a reset (a lookup write into a
unicast entry, and a store and a poisoned tail on one entry in one cycle), so no bench run can catch them. The main
open items are:

- The partitions' clock trees and ports (runs/partition-eco.rst): gate drivers fed from far copies of their tree
  buffer leave `mdu_port_ew`'s port skew at 70.7 ps against 44.4 ps, the class-table SRAM is clocked one level too
  late in both levels (setup -14.8 and -65.2 ps), flop outputs and gate enables have long unbuffered nets (slew),
  and 13 to 16 ports meet logic directly. The ECO stage that mends them does not yet route (over 500,000
  violations in its router's first pass), so it is off by default.
- The top's clock tree spreads its registers from 304 to 739 ps at SS, and its hold repair stops at the cap of
  4,509 buffers with -108.9 ps left. Clones of the clock gates kept on their stand-ins' leaves brought that to
  -25.2 ps in a clock stage from the same placement; the flow now takes them, but the top has not been routed
  with them (runs/top-third-pass.rst).
- The top's detailed route runs about as slowly as before the tie cells were split (81,278 violations at 60% of
  its first round after 58 minutes) and was stopped in that round, so the top has no routed database, GDS or
  sign-off run, and the top holds 44,479 cells against its ceiling of 38,000.
- The rebuilt partitions' pins moved between passes (6 in `mdu_port_ew`, 158 in `mdu_port_ns`), so the top, built
  on the first-pass LEFs, must be floorplanned again on the third-pass views before it can be signed off with them.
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
| `make eco-ns ECO_PARASITICS=DIR` | a repair round on the routed partition with sign-off's SPEF from DIR; `ECO=1` makes the final stage take its database (its route does not finish yet) |
| `make place-top`, `make final-top` | the top through placement or to GDS, on the partitions' views |
| `make scan-shift`, `make shift-ir` | the scan chain flush and the scan-shift IR analysis of every level |
| `make ir-maps` | maps of both IR cases in `runs/pictures/`, from sign-off's `ir` check and from `make shift-ir` |
| `make flat-timing` | timing across the hierarchy in every mode at SS and FF, on each level's newest database |
| `make signoff` | every level to GDS from the committed files, `signoff run` at every level and the scripts above on the routed databases |

`make ci` passed all nine items at commit e288c79 from a fresh clone with an empty HOME (about 50 minutes with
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
