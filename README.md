# Tonalite-MDU

Tonalite-MDU is the rectangle multicast and deposit unit of the router on every die of a 32x32 torus. It moves 520-bit
flits between four torus links and the node's local port with credit-based flow control, copies a multicast flit to
every node of a rectangle loaded into its class tables over AHB-Lite, and is built in ASAP7 at 1.125 GHz as four
hardened port partitions (`mdu_port_ew` twice, `mdu_port_ns` twice) in a pinwheel around the top (`tonalite_mdu`).

![Top level after placement: four partitions in a pinwheel around the centre, which holds the top's logic and its 17 SRAMs](runs/pictures/tonalite_mdu_place.png)

**The design is not signed off.** Both partitions are: their sixth pass (982c391 to 20f1084: synthesis to GDS
through the ECO, then the patch stage on sign-off's own parasitics) ends `signoff run` with SIGNOFF PASS, 27 checks on
`mdu_port_ew` and 28 on `mdu_port_ns` (runs/partition-sixth-pass.rst). The top's seventh pass, built on their views
with the clock stage of f303d1e, was routed (106 router violations left after sixteen rounds) and ran the whole
`signoff run` with `--record`: SIGNOFF OPEN, 22 checks passed, `levels` now among them; slack, clocks, slew, LVS,
routing, DRC and IR are open (runs/top-seventh-pass.rst). The table gives each target's latest measured figure and the
run that made it. Every figure that involves the SRAMs rests on their abstract models and is an estimate.

## Targets and measured results

| target | specification | measured | run | status |
|---|---|---|---|---|
| router clock, setup at SS | 888.8 ps, 3% uncertainty, 5% OCV | `mdu_port_ew` +3.4 ps and `mdu_port_ns` +6.4 ps; routed top: -309.4 ps on 179 endpoints (`router_dist_n` to `u_port_xm/rst_n`, and the configuration pins of `u_port_xm`), crossbar -272.1 ps in capture (`u_port_yp` to `u_port_ym`), -20.0 ps on 4 `loc_dep_flit` outputs | sign-off of both partitions, sixth pass (20f1084, runs/partition-sixth-pass.rst); sign-off of the routed top, seventh pass (f303d1e, runs/top-seventh-pass.rst) | met in both partitions; open at the top |
| hold at FF, every mode | 8 ps uncertainty | both partitions met at every corner (+9.9 and +9.8 ps, sixth pass); routed top: -67.4 ps at SS on 385 endpoints (scan hops into the local input's head registers), -47.2 ps at FF on 521 (`loc_inj_flit` into the input SRAMs' write data), and -55.9 ps on 1,011 link outputs (`u_port_xm/tx_flit[10]` to `xm_tx_flit[10]`) | sign-off of both partitions, sixth pass; sign-off of the routed top, seventh pass | met in both partitions; open at the top |
| fabric clock, scan clocks | 500 MHz; 200 MHz in five phases | capture and shift setup at SS: `mdu_port_ew` met (+8.5 ps), `mdu_port_ns` registers met (+19.5 ps) and -96.4 ps on 12 outputs; top: each scan clock padded to `clk`'s arrival at its partition within 12 ps, and every pin in test timed from `scan_clk_top` | sign-off of both partitions, fourth pass; top clock stage (6c2cd53) | open on `mdu_port_ns`'s outputs |
| throughput | at least 1.0 flit per cycle per input | 1.000 (bench workload) | sign-off bench check, commit da8823e | met in RTL simulation |
| head latency | at most 10 cycles | 6 cycles, STAGE_DEPTH 1 | sign-off bench check, commit da8823e | met in RTL simulation |
| cells per level | at most 38,000 | `mdu_port_ew` 30,226 and `mdu_port_ns` 30,106 routed (sixth pass); top 44,970 routed (seventh pass, with 4,504 hold buffers from the clock stage) | runs/partition-sixth-pass.rst; runs/top-seventh-pass.rst | met in the partitions; over the ceiling at the top |
| whole design | about 95,000 instances | about 165,600 standard cells (`mdu_port_ew` 30,226 and `mdu_port_ns` 30,106 after routing, twice each, and the top's 44,970; taps, decaps and fill aside); 119,100 at synthesis | runs/partition-sixth-pass.rst, runs/top-seventh-pass.rst, runs/first-synthesis.rst | open: about 74% above the plan |
| scan | 8 chains a level, at most 900 flops | 8 chains of at most 558 flops in each partition, 8 of at most 681 at the top; `make scan-shift` flushes all 40 chains of the whole block (23,283 flops) | runs/first-pass.rst | met on the placed top and `mdu_port_ew` with the routed `mdu_port_ns` |
| Vt mix | SLVT at most 25% of cells | `mdu_port_ew` 4.7% and `mdu_port_ns` 3.8% routed (sixth pass); top 4.4% routed (seventh pass) | runs/partition-sixth-pass.rst; runs/top-seventh-pass.rst | met |
| partition utilization | 56% at floorplan | 56.4% (176.31 x 52.38 um, both levels) | `scripts/check_targets.tcl` | met |
| top outline | square, channels at most 10 um | 243.27 um square, centre 133.93 um, channels 10.00 um | `scripts/check_targets.tcl` on the placed top | met; the routed top of the seventh pass leaves 106 router violations at the partition edges after sixteen rounds |
| static IR, all-port multicast | 3% per rail at 1.25x power (partition 0.8%, top 1.6% at measured power) | both partitions within 0.8% on both rails (sixth pass); routed top 2.30% on VDD at the clock buffer `clkbuf_1_0_0_clk` (123.93, 87.75 um) and 2.16% on VSS beside an input SRAM's clock driver, on the grid of 3afe9cf (7.94% on the fifth pass's grid) | sign-off of both partitions, sixth pass; sign-off of the routed top, seventh pass | met in both partitions; open at the top |
| static IR, scan shift | partition 1.0%, top 2.0% | `mdu_port_ew` 0.508% VDD, 0.579% VSS and `mdu_port_ns` 0.984%, 1.171% (routed, fourth pass), top 5.32%, 4.97% (placed, with the M7 straps over `u_port_ym` restored; 52.9% before), all on the top's shift activity | `make shift-ir` on the placed top of bd82b6e (runs/top-fourth-pass.rst) | open on `mdu_port_ns`'s VSS and at the top: each partition's window power enters the top's grid at a single node |
| sign-off | SIGNOFF PASS at every level in all three modes | `mdu_port_ew` and `mdu_port_ns`: SIGNOFF PASS (sixth pass, 27 and 28 checks). Routed top (seventh pass, recorded): SIGNOFF OPEN with 22 checks passed, `levels` among them; open: slack (-309.4 ps setup, -67.4 ps hold), clocks (port skew 60.5 ps, clock slew 101.7 ps at TT), electrical (1,039 slew pins), LVS (5 shorts), routing (106 router violations), DRC (the grid's V8 arrays and router faults) and IR (2.30%) | runs/signoff/mdu_port_ew-sixth.txt, runs/signoff/mdu_port_ns-sixth.txt, runs/signoff/tonalite_mdu-seventh.txt, runs/signoff.csv | partitions signed off; top open |

Function is checked by the ten runs of the top-level testbench, which pass at every level with 100% of lines and
branches covered (sign-off's bench and coverage checks; for the partitions in their fourth pass at 9a27439, for the
top at da8823e). `signoff run --only mutants` catches 28/30 and 20/20 (top, da8823e), 28/30 and 16/20
(`mdu_port_ns`) and 29/30 and 16/20 (`mdu_port_ew`, both in the fourth pass). The four control survivors of each
partition change per-entry writes of the input unit that no flit reaches after a reset (a lookup write into a
unicast entry, and a store and a poisoned tail on one entry in one cycle); an earlier pass found that no bench run
can reach them, and they stay listed. The main open items are:

- Both partitions are signed off. The ECO reroutes every signal net and so left a few pins just past a limit; the
  patch stage (`PATCH=1`) mends them on sign-off's own SPEF and routes only the changed nets
  (runs/partition-sixth-pass.rst). Shift IR and flat timing were not run again on these layouts.
- The top of the seventh pass: the ECO's repair step was run on it (1,254 slew misses, 2,651 hold buffers) but not
  its route, so its slew, hold and setup are as routed; the grid's M8 to M9 via arrays break V8 width and spacing, and
  IR is 2.30% against 1.6% (runs/top-seventh-pass.rst). The clock stage's gate roots are no longer padded (0f5b111),
  which cut the hold left at its cap on clock-tree views, and that is not yet in a full pass.
- The top's hold repair stops at its cap of about 4,500 buffers, mostly at the input SRAMs' write data and on
  scan paths, and the top holds 45,348 cells against its ceiling of 38,000. A clock stage that moves each SRAM's
  driver up the register tree, so that the SRAM is clocked ahead of its write data, cut the hold TNS left at the
  cap from -28.4 to -9.2 ns on this pass's placement; it is committed (f1b97be) but not yet routed
  (runs/top-fifth-pass.rst).
- The top's detailed route, given sixteen rounds, leaves 85 violations in the sixth pass (18,574 after two rounds
  in the fifth), shorts and end-of-line faults on M4 to M6 along the inner edges of `u_port_xm` and `u_port_ym`.
  The centre's crossbar multiplexers above the SRAM rows, which held the fifth pass's faults, converged by round 8.
  Setup is now worst on the configuration wire to `u_port_xm` (-255.3 ps), and 739 pins miss slew at SS. A
  scripted ECO and route-finish stage on the routed top is next (runs/top-sixth-pass.rst).
- The top's grid over `u_port_ym` had lost its M7 straps to the local port's pins. With the fix (18cd776,
  runs/top-local-port-straps.rst) the top's shift IR fell from 52.9% to 5.3% on a placed top, still over its 2%,
  and `mdu_port_ns` now fails shift IR on VSS (1.171%). The routed top of the fifth pass has the fix; sign-off's
  multicast IR on it is 7.94%, worst at the partitions' single feed points.
- Flat timing across the levels (`make flat-timing`) fails in every mode. On the routed top of the fifth pass
  (runs/flat-timing-fifth.txt): func setup -1,321.5 ps on the configuration wire to `u_port_xm`, hold -151.9 ps at SS
  and -95.1 ps at FF on top-level inputs, capture and shift setup -372.3 ps; on the fourth pass
  (runs/flat-timing-fourth.txt) func setup was -1,455.7 ps on the crossbar.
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
| `make eco-ns`, `make eco-ew` | a repair round on the routed partition, on its own extraction or on sign-off's SPEF from `ECO_PARASITICS=DIR`; `ECO=1` makes the final stage take its database |
| `make final-ns ECO=1 PATCH=1 PATCH_PARASITICS=DIR` | the patch stage: slew and hold repair on sign-off's SPEF of the ECO's layout (`DIR` is the `parasitics` folder of a `signoff run` on it), a route of the changed nets alone, then the final stage and views again; the same for `final-ew` |
| `make place-top`, `make final-top` | the top through placement or to GDS, on the partitions' views; `TOP_ECO=1` puts the top's ECO stage (repair on the extracted routed top, then a route of the changed nets) ahead of the final stage (not yet run) |
| `make scan-shift`, `make shift-ir` | the scan chain flush and the scan-shift IR analysis of every level |
| `make ir-maps` | maps of both IR cases in `runs/pictures/`, from sign-off's `ir` check and from `make shift-ir` |
| `make flat-timing` | timing across the hierarchy in every mode at SS and FF, on each level's newest database |
| `make signoff` | every level to GDS from the committed files (partitions through the ECO, sign-off's extraction and the patch stage; the top through its ECO), `signoff run` at every level and the scripts above on the routed databases |

`make ci` passed all nine items at commit 393c014 from a fresh clone with an empty HOME (and at e288c79 in about 50 minutes with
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
