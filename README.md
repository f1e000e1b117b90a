# Tonalite-MDU

Tonalite-MDU is the rectangle multicast and deposit unit of the router on every die of a 32x32 torus. It moves 520-bit
flits between four torus links and the node's local port with credit-based flow control, copies a multicast flit to
every node of a rectangle loaded into its class tables over AHB-Lite, and is built in ASAP7 at 1.125 GHz as four
hardened port partitions (`mdu_port_ew` twice, `mdu_port_ns` twice) in a pinwheel around the top (`tonalite_mdu`).

![Top level after placement: four partitions in a pinwheel around the centre, which holds the top's logic and its 17 SRAMs](runs/pictures/tonalite_mdu_place.png)

**The design is not signed off.** Both partitions were rebuilt from synthesis (fourth pass), route with no
violation and ran through the whole `signoff run` with `--record`. Every netlist check now passes on both, the
netlist-to-RTL comparison and port buffers included, and `mdu_port_ew` meets port skew. Both levels stand open on
slack, slew and IR only. The recorded runs end SIGNOFF FAIL only on the pending rows that they made stale (since
removed). The top, clocked on views of the partitions' clock stage, now has a routed database and a GDS for the first
time, but its detailed route was bounded to two rounds and leaves 62,638 violations. Its recorded sign-off run
passes 20 checks and stands open on slack, clocks, slew, LVS, IR, macros, routing and DRC, all but the last two
figures of a route that the router left unfinished. The table gives each target's latest measured
figure and the run that made it. Every figure that involves the SRAMs rests on their abstract models and is an
estimate.

## Targets and measured results

| target | specification | measured | run | status |
|---|---|---|---|---|
| router clock, setup at SS | 888.8 ps, 3% uncertainty, 5% OCV | `mdu_port_ew`: -5.1 ps on 7 of 9,806 endpoints (class-table SRAM to `entry_route`); `mdu_port_ns`: -48.9 ps on 9 (`in_flit_q` to `entry_class`) and -84.3 ps on 9 outputs (`xb_out_flit[184]`); top after its clock stage: +0.1 ps on the flow SDC, on views of the partitions' clock stage | sign-off of both partitions, fourth pass (9a27439, runs/partition-fourth-pass.rst); top clock stage (6c2cd53, runs/top-fourth-pass.rst) | open in both partitions; the top not yet routed |
| hold at FF, every mode | 8 ps uncertainty | `mdu_port_ew`: met at every corner, +6.8 ps at worst; `mdu_port_ns`: -2.8 ps on 2 endpoints at FF (input SRAM write data); top clock stage: -83.2 ps left at its cap of 4,511 hold buffers | sign-off of both partitions, fourth pass; top clock stage (6c2cd53) | met in `mdu_port_ew`; open in `mdu_port_ns` and at the top |
| fabric clock, scan clocks | 500 MHz; 200 MHz in five phases | capture and shift setup at SS: `mdu_port_ew` met (+8.5 ps), `mdu_port_ns` registers met (+19.5 ps) and -96.4 ps on 12 outputs; top: each scan clock padded to `clk`'s arrival at its partition within 12 ps, and every pin in test timed from `scan_clk_top` | sign-off of both partitions, fourth pass; top clock stage (6c2cd53) | open on `mdu_port_ns`'s outputs |
| throughput | at least 1.0 flit per cycle per input | 1.000 (bench workload) | sign-off bench check, commit da8823e | met in RTL simulation |
| head latency | at most 10 cycles | 6 cycles, STAGE_DEPTH 1 | sign-off bench check, commit da8823e | met in RTL simulation |
| cells per level | at most 38,000 | `mdu_port_ew` 30,387 and `mdu_port_ns` 30,007 routed (fourth pass); top 44,500 after its clock stage (with 4,511 hold buffers and the tie cells) | runs/partition-fourth-pass.rst; runs/top-fourth-pass.rst | met in the partitions; over the ceiling at the top |
| whole design | about 95,000 instances | about 165,300 standard cells (`mdu_port_ew` 30,387 and `mdu_port_ns` 30,007 after routing, twice each, and the top's 44,500 after its clock stage; taps and fill aside); 119,100 at synthesis | runs/partition-fourth-pass.rst, runs/top-fourth-pass.rst, runs/first-synthesis.rst | open: about 74% above the plan |
| scan | 8 chains a level, at most 900 flops | 8 chains of at most 558 flops in each partition, 8 of at most 681 at the top; `make scan-shift` flushes all 40 chains of the whole block (23,283 flops) | runs/first-pass.rst | met on the placed top and `mdu_port_ew` with the routed `mdu_port_ns` |
| Vt mix | SLVT at most 25% of cells | `mdu_port_ew` 7.2% and `mdu_port_ns` 3.7% routed (fourth pass); top 0.7% after its clock stage | runs/partition-fourth-pass.rst | met |
| partition utilization | 56% at floorplan | 56.4% (176.31 x 52.38 um, both levels) | `scripts/check_targets.tcl` | met |
| top outline | square, channels at most 10 um | 243.27 um square, centre 133.93 um, channels 10.00 um | `scripts/check_targets.tcl` on the placed top | met; the routed top of the fourth pass (6c2cd53) leaves 62,638 router violations after two bounded rounds |
| static IR, all-port multicast | 3% per rail at 1.25x power (partition 0.8%, top 1.6% at measured power) | `mdu_port_ns` 0.85% VDD, 1.09% VSS, beside the class-table SRAM's clock driver; `mdu_port_ew` VDD within 0.8%, VSS 1.03% at an input SRAM's clock driver (fourth pass) | sign-off of both partitions, fourth pass | open |
| static IR, scan shift | partition 1.0%, top 2.0% | `mdu_port_ew` 0.508% VDD, 0.579% VSS and `mdu_port_ns` 0.984%, 1.171% (routed, fourth pass), top 5.32%, 4.97% (placed, with the M7 straps over `u_port_ym` restored; 52.9% before), all on the top's shift activity | `make shift-ir` on the placed top of bd82b6e (runs/top-fourth-pass.rst) | open on `mdu_port_ns`'s VSS and at the top: each partition's window power enters the top's grid at a single node |
| sign-off | SIGNOFF PASS at every level in all three modes | `mdu_port_ew` (fourth pass, recorded): 22 checks pass; open: IR (VSS 1.03%), slack and slew. `mdu_port_ns` (fourth pass, recorded): 24 pass; open: IR (1.09%), slack (with 2 hold endpoints) and slew. Each run's failures are its own stale pending rows (rtl on both, clocks on `mdu_port_ew`), since removed. The routed top (6c2cd53, 62,638 router violations left) ran the whole `signoff run` with `--record` (7,495 s at `-j 4`, runs/signoff/tonalite_mdu-fourth-recorded.txt): 20 checks pass, structure too once its AHB allowances were listed, and crossings once `related_clocks` was moved out of the `[vars]` table where it had been ignored (6f405d1); open: slack (-1.204 ns setup, -75.7 ps hold), clocks (port skew 84.0 ps, clock slew 65.5 ps at TT), slew, LVS (847 shorts), IR (79.6% on the old grid), macros (LEFs of the clock stage), routing and DRC (the router's faults), and levels | runs/signoff/mdu_port_ew-fourth.txt, runs/signoff/mdu_port_ns-fourth.txt, runs/signoff/tonalite_mdu-fourth-recorded.txt, runs/signoff/tonalite_mdu-crossings-fix.txt, runs/signoff.csv | open |

Function is checked by the ten runs of the top-level testbench, which pass at every level with 100% of lines and
branches covered (sign-off's bench and coverage checks; for the partitions in their fourth pass at 9a27439, for the
top at da8823e). `signoff run --only mutants` catches 28/30 and 20/20 (top, da8823e), 28/30 and 16/20
(`mdu_port_ns`) and 29/30 and 16/20 (`mdu_port_ew`, both in the fourth pass). The four control survivors of each
partition change per-entry writes of the input unit that no flit reaches after a reset (a lookup write into a
unicast entry, and a store and a poisoned tail on one entry in one cycle); an earlier pass found that no bench run
can reach them, and they stay listed. The main open items are:

- `mdu_port_ns` misses setup on 9 output bits (-84.3 ps, an INVx1 port driver on a routed wire far longer than
  its estimate) and on 9 `entry_class` registers (-48.9 ps), and hold by 2.8 ps at FF on 2 SRAM write-data pins.
  `mdu_port_ew` misses by 5.1 ps on the class-table SRAM's read path. Both have slew misses (55 and 10 pins at SS)
  and IR drop over 0.8% beside an SRAM clock driver (runs/partition-fourth-pass.rst). The ECO stage that would
  mend the timing on routed parasitics does not yet route, so it is off by default (runs/partition-eco.rst).
- The top's hold repair stops at its cap of 4,511 buffers with -83.2 ps left, mostly at the input SRAMs' write
  data and on scan paths, and the top holds 44,500 cells against its ceiling of 38,000 (runs/top-fourth-pass.rst).
- The top's detailed route, bounded to two rounds, left 175,314 violations after the first (116 minutes at 6
  threads) and 62,638 after the second, most of them shorts and end-of-line faults on M2 to M6 in the dense
  logic at the top of the centre (y = 140 to 180 um). That logic area needs room or fewer cells before the route
  can close (runs/top-fourth-pass.rst).
- The top's grid over `u_port_ym` had lost its M7 straps to the local port's pins. With the fix (18cd776,
  runs/top-local-port-straps.rst) the top's shift IR fell from 52.9% to 5.3% on a placed top, still over its 2%,
  and `mdu_port_ns` now fails shift IR on VSS (1.171%). The routed top of the fourth pass predates the fix.
- Flat timing across the levels on the routed top of the fourth pass (`make flat-timing`, runs/flat-timing-fourth.txt)
  fails in every mode: func setup -1,455.7 ps on the crossbar from `u_port_xp` to `u_port_ym`, hold -75.7 ps at FF
  on the input SRAMs' write data, and -102.2 ps in capture and shift into the reset synchronizer's scan input.
- An input whose multicast flits alternate classes at full rate can still fall behind its table lookups
  (design review R6).

## RTL freeze

We propose to freeze the RTL at commit c498268. Its last change takes out `credit_last`, a register that synthesis
merged with bit 0 of `rx_credit_vc`, and with it the 26 registers that sign-off's netlist-to-RTL comparison reported
on every partition netlist. That comparison now passes on both partitions, and the bench's ten runs pass (`make -f tb/bench.mk bench`, and
sign-off's bench check on both partitions). One item stands against the freeze and is listed: the R6 case of
alternating classes. The floorplans that the freeze would fix are these.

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
