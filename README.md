# Boehmite-AMO

Boehmite-AMO is the multi-word remote atomic unit of a fabric-attached memory controller. It executes
multi-word compare-and-swap and masked 64-bit atomics (swap, add, signed and unsigned min/max, AND, OR,
XOR) on one or two adjacent 64-byte lines, and serializes requests to a line through a hashed lock table
of eight single-port banks. Requests arrive on a credit-based 512-bit fabric port, old data is read over a
valid/ready 512-bit memory-controller port, and an APB slave holds configuration and event counters. The
block is one flat level, `amo`, with 24 SRAM macros, built on ASAP7 at 900 MHz (SS, 0.63 V, 100 C) with
OpenROAD-flow-scripts and the project's own floorplan, power-grid, scan and repair scripts.

![Placed amo, cells coloured by unit, SRAM macros in dark grey](runs/amo_placed.png)

The picture shows the final block of run P24, drawn from its database by `flow/report/dump_instances.tcl`
and `flow/report/layout_picture.py`. The fabric ports and their registers sit on the west edge (ingress
blue, egress cyan), the control zone holds the context table (orange) and the 2 x 4 lock array (red), the
eight word lanes (green) run between the line-buffer macros on the north edge and the old-data macros on
the south edge, and the memory port (violet) fills the east zone. APB and registers (olive, pink) sit
under the north-west pins. Grey cells carry no unit in their names: most synthesized gates, the clock
tree and the repair buffers. The routed
layout of the same run is `runs/amo_routed.png`.

## Status

**The block is not signed off.** The latest run, P24 (commit c591051), is a `make signoff` that was
stopped after its ECO stage and resumed in the same build on that commit (record
`runs/p23_make_signoff.rst`). Its setup and hold pass at every corner in both modes (setup +17.3 ps at
SS, hold +2.1 ps at FF), and its verdict is SIGNOFF FAIL with 24 checks passing. Two memory read-data
pins exceed the 320 ps slew limit at SS (329 and 326 ps), five register clock pins of lane 1 read 61.4 ps
of slew at TT against 60 ps, a pending row had no miss left under it, and the recorded figures were those
of run P22. `signoff run signoff/amo.toml --record` on the same build, with that row removed, renewed
`runs/signoff.csv` and gave SIGNOFF OPEN with 25 checks passing and clocks and electrical open. Routing,
DRC, LVS, IR drop, port skew, the die-area goal and every other sign-off check pass. Release 1.0 (below)
is still the one of run P22. The misses stand in `signoff/pending` and under "Open items" below.

**RTL freeze** is declared at commit 96028b9, the last change to `rtl/`. After it, an RTL change needs a
reason from a report, a review or a failing test, written in its commit message.

## Targets and measured results

Each figure names the run that produced it (see `runs/index.rst`). Figures that rest on the
typical-only SRAM views are estimates.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Single-line masked atomic rate | 1 per 2 cycles | 2.000 cycles (sequential and 4 KiB stride) | bench `+test=workload` |
| Two-line CAS rate | 1 per 5 cycles | 5.000 cycles | bench `+test=workload` |
| Round trip covered at full rate | 47 cycles | 47 (credit at edge 61 of 62) | bench `+test=workload` |
| Uncontended abort latency | within 6 cycles of the header | in the egress register at edge 5, taken at 6 | bench `+test=contention` |
| Core clock, setup at SS with OCV | 1.111 ns | WNS +17.3 ps, no endpoint misses (extracted); +136 ps at TT | P24 |
| Hold at FF | met | +2.1 ps (+25.7 ps at SS) | P24 |
| Port registers against the mean clock arrival | within 55.5 ps | within 34.7 ps at every corner; mean arrival 392 ps SS, 295 ps TT, 241 ps FF | P24 |
| Macro clock advance at FF | at least 60 ps | 75 to 106 ps (placement parasitics) | P8 |
| Instances | about 50,000 (estimate) | 69,872 cells after synthesis, 87,647 standard cells in the final block (specification, section 7.1) | P24 |
| NUM_CONTEXTS | 24 to 32, nearest 50,000 | 32 (see below) | |
| Utilization at the first floorplan | 50% | 49.8%; die area 33,198 um2 against the 33,200 goal | P24 |
| Outline | 1.6:1, long side east-west | 229.4 x 144.7 um (1.585:1) | P24 |
| Scan | full scan, at most 400 flops a chain | 44 chains (1 pclk, 43 clk), longest 378; shift simulation of the final netlist passes | P24 |
| Reset | no control output unknown after reset | four-state simulation of the final netlist passes | P24 |
| SLVT share | at most 25% of instances | 0.17% | P24 |
| Static IR drop (estimate, typical SRAM views) | within 3% per rail | 2.25% VDD, 2.11% VSS (feed at assumed bumps, 50 um apart per rail) | P24 |
| Signal layers | M2 to M7; M8, M9 for power | signals on M2 to M7 only, 811 mm of wire; no router marker | P24 |
| Slew, capacitance, port buffers | Liberty limits, a buffer at every port | 2 pins over 320 ps at SS (329 and 326 ps), none at TT or FF; capacitance passes; every port buffered | P24 |
| Clock-pin slew at TT | at most 60 ps | 61.4 ps, 5 of 16,325 pins over | P24 |
| RC correlation | 500 worst endpoints within 5%, bias under 2% | 1 of 500 over 5% (`fab_tx_data[23]`, 6.99%), bias 0.93%, on the routed block before the ECO; run P23 met it (worst -3.67%, bias 0.71%) | P24 |
| Stage margins | each at least the next stage's loss | placement 25 ps against 13.2, tree 10 ps against 0, global route 40 ps against 16.7, route 10 ps against 0 | P24 |
| DRC and LVS | clean | no marker outside the rules that stock blocks break; LVS passes | P24 |
| Sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass; slack (a stale pending row), clocks and record fail, electrical open | P24 |

Zone widths and densities after placement in run P4 (commit 96028b9), from the floorplan check:

| Zone (west to east) | Width | Density |
|---|---|---|
| West ports | 29.3 um | 49.2% |
| Control | 44.5 um | 49.8% |
| Word lanes | 120.0 um | 49.2% |
| East ports | 31.2 um | 37.7% (limit 60%) |

`NUM_CONTEXTS` stays at 32. Every legal value gives well over 50,000 instances, but only 32 contexts cover
the 47-cycle round trip at full rate that the throughput goals are measured with (24 cover about 34 cycles).

## Release 1.0

| Item | Value |
|---|---|
| Version | 1.0 |
| Commit | f1dd25f |
| Run | P22: `make signoff NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_JOBS=8` from a clean checkout, then `signoff run signoff/amo.toml --release` (record `runs/p22_release.rst`) |
| Verdict | SIGNOFF FAIL, 26 checks passing; the block is not signed off |
| Views | GDS, LEF, netlist, SPEF and Liberty at SS and FF, SDC per mode, insertion delays, all read back by `make views` |

The release carries the misses below, each with its figure and cause.

| Miss | Figure | Cause |
|---|---|---|
| Setup at SS | -6.9 ps on 3 endpoints, 11.5 ps TNS | hold buffers of the global-route repair on two fabric inputs; one macro read address |
| Slew at SS | 5 pins, up to 339 ps against 320 | west port input buffers and one hold buffer after the ECO's route |
| Port buffer | `scan_in[22]` meets its chain directly | the stitch did not buffer unread scan inputs (fixed in ca010dd) |
| Stage margin of the tree | loss 16.1 ps against 10 | fabric inputs at -5.3 ps after global routing |
| RC correlation as run | 31 of 500 arrivals over 5% on the final block | the check compared the block after the ECO's cell edits; on the routed block before them it passes |

## Test command

    make ci

`make ci` runs `.ci/run`: `signoff run` of the lock, design, bench, mutant and coverage checks, the flow
through global placement with its CI gate (unconstrained endpoints, constraints that match nothing, illegal
macros, unconnected supplies, the floorplan and scan check and its failing case), `signoff run --early` on
the placed database, and `make test-checks`, which shows each of the project's own checks failing on its
bad case. Other entry points:

| Command | What it does |
|---|---|
| `make bench` | `signoff run` of the lock, design and bench checks |
| `make mutants` | the same with the mutant and coverage checks |
| `make model` | the two Murphi models (rumur), outside CI |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make vt_eco`, `make finish` | the flow, stage by stage, each redone only when the content of its inputs changes; global routing ends with the timing edits of `flow/eco/timing_edits.tcl`, the ECO stage repairs slew and timing on the extracted block and routes it again, and the `vt_eco` stage swaps threshold voltages on the extracted ECO block, with no routing, before the finish stage |
| `make flow-ci` | the flow through placement and its CI gate |
| `make views` | the hand-off views from the final database: GDS, LEF, netlist, SPEF and Liberty per corner, and SDCs written by the timer after the tree, each read back with the netlist and SPEF |
| `make own-checks` | scan shift through every chain, four-state reset, floorplan, pin sides and port buffers, SLVT share, RC correlation, stage margins |
| `make signoff` | from a clean checkout to GDS, the views, the full `signoff run` and the own checks |

`build/` may be a link to a folder elsewhere; it starts empty on a clean checkout.

## Tools

The project needs the `signoff` command (its sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`)
with the ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, and rumur
with a C compiler for `make model`.

## Repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | testbench, reference model and macro simulation models |
| `model/` | Murphi models of the message protocol and of the lock pipeline |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration, technology set-up generator, floorplan, power grid, scan, clock tree (`flow/clock`), repair and routing hooks, timing ECO (`flow/eco`), hand-off views (`flow/views`) |
| `scripts/` | the project's own checks and their make fragments |
| `signoff/` | sign-off configuration, locked limits and pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs, run records, layout pictures |
| `tests/cases/` | inputs written by the project: the failing cases of the own checks |

## Open items

Every miss of the latest run stands in `signoff/pending` with its figure. In short:

- Slew: two memory read-data pins read 329 and 326 ps at SS against 320 ps in run P24 (none at TT or
  FF). Their wires run about 136 um from the east pins to the old-data write registers behind a
  `BUFx2` that the repair put after the port buffer, and the ECO's route raises the capacitance of
  such wires after the ECO's slew repair has judged them (19.6 to 32.7 fF on one wire in run P23).
  Three attempts are recorded: the ECO's slew repair at 10% under the limit (runs P18 to P22), port
  buffers set at their pins (run P23) and `BUFx4` port buffers for far registers (run P24).
- Clock-pin slew at TT: five register clock pins of lane 1 read 61.4 ps against 60 ps in run P24, where
  run P23 read 57.0 ps with the same tree scripts.
- Setup and hold pass at every corner in run P24. Run P23 missed setup by 1.1 ps on lane 7's old-data
  read address, behind a buffer of the ECO's slew repair whose nets the ECO timed without wires; the
  `vt_eco` stage now times the ECO's extracted block and swaps threshold voltages there.
- RC correlation: in run P24 one of the 500 arrivals (`fab_tx_data[23]`) differs by 6.99% between the
  global-route estimate and the extracted routed block, with a mean bias of 0.93%; run P23 met the limit
  (worst -3.67%, bias 0.71%).
- The trunk rule of double spacing on M5 to M7 has not been tried again. The tree routes without any
  non-default rule, which the RC correlation needs (specification, section 10.6).
- The IR figure rests on assumed bumps (50 um apart per rail, 16 um pads) and on the typical-only SRAM
  views, so it is an estimate until the parent's bump map exists.
- The lock unit does not yet treat a release that it has accepted but not written as free. A request sent
  right after the previous holder's response can therefore still receive RETRY while that release waits
  for its bank (specification, section 5.5).
- Size: 16,325 flops against the plan's 12,600, mostly the 32-entry read-request queue, the write staging
  and the egress old-data lines (specification, section 7.3), so the block has 69,872 cells after
  synthesis against the estimate of about 50,000.
- Mutants: 29 of 30 and 19 of 20 caught. Neither survivor can be reached from the ports in a run. The
  lock's release-way push (`u_lock.release_way[0]` stuck at 1) matters only for a release whose first way
  holds no lock, and every grant sets the first way; the RTL assertion `release_holds_locks` checks that
  in every run. The counter HI shadow load (`u_regs.shadow`) changes a read only after 2^32 events.
- An RTL simulation from an all-ones start stops on the assertion `cancel_not_granted` in the context unit
  before reset has acted; gate simulation carries no RTL assertions and is not affected.
