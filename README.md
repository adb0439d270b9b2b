# Boehmite-AMO

Boehmite-AMO is the multi-word remote atomic unit of a fabric-attached memory controller. It executes
multi-word compare-and-swap and masked 64-bit atomics (swap, add, signed and unsigned min/max, AND, OR,
XOR) on one or two adjacent 64-byte lines, and serializes requests to a line through a hashed lock table
of eight single-port banks. Requests arrive on a credit-based 512-bit fabric port, old data is read over a
valid/ready 512-bit memory-controller port, and an APB slave holds configuration and event counters. The
block is one flat level, `amo`, with 24 SRAM macros, built on ASAP7 at 900 MHz (SS, 0.63 V, 100 C) with
OpenROAD-flow-scripts and the project's own floorplan, power-grid, scan and repair scripts.

![Routed amo, metal layers M1 to M7](runs/amo_routed.png)

The picture shows the routed block of run P10, drawn from its GDS by `flow/report/routed_picture.py`
(M2 blue, M3 green, M4 orange, M5 teal, M6 violet, M7 yellow). The SRAM macros show as the open areas
along the north and south edges and as the 2 x 4 lock array in the control zone. The placement picture
of run P4, coloured by unit, is `runs/amo_placed.png`.

## Status

**The block is not signed off.** The RTL (frozen, see below), the testbench, the protocol models and the
flow to GDS are complete. `make signoff` has been run from a clean checkout (run P10): routing, DRC, LVS
and IR drop pass, and the routed block misses setup by 16.8 ps at SS on 59 endpoints and hold by 1.6 ps
at FF on one, with slew misses on the scan-enable nets and one clock pin: see "Open items" and
`signoff/pending`.

**RTL freeze** is declared at commit 96028b9, the last change to `rtl/`. The sign-off run of P9 called
for no RTL change. After it, an RTL change needs a reason from a report, a review or a failing test,
written in its commit message.

## Targets and measured results

Each figure names the run that produced it (see `runs/index.rst`). Figures that rest on the
typical-only SRAM views are estimates.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Single-line masked atomic rate | 1 per 2 cycles | 2.000 cycles (sequential and 4 KiB stride) | bench `+test=workload` |
| Two-line CAS rate | 1 per 5 cycles | 5.000 cycles | bench `+test=workload` |
| Round trip covered at full rate | 47 cycles | 47 (credit at edge 61 of 62) | bench `+test=workload` |
| Uncontended abort latency | within 6 cycles of the header | in the egress register at edge 5, taken at 6 | bench `+test=contention` |
| Core clock, setup at SS with OCV | 1.111 ns | WNS -16.8 ps, 59 of 34,305 endpoints (extracted, fabric inputs worst); +122 ps at TT | P10 |
| Hold at FF | met | WNS -1.6 ps, 1 endpoint; +26 ps at SS | P10 |
| Port registers against the mean clock arrival | within 55 ps | within 42 ps at every corner; mean arrival 377 ps SS, 233 ps FF | P10 |
| Macro clock advance at FF | at least 60 ps | 75 to 106 ps (placement parasitics) | P8 |
| Instances | about 50,000 (estimate) | 69,872 cells after synthesis, 91,053 standard cells placed in the final block | P10 |
| NUM_CONTEXTS | 24 to 32, nearest 50,000 | 32 (see below) | |
| Utilization at the first floorplan | 50% | 49.8% | P10 |
| Outline | 1.6:1, long side east-west | 229.4 x 144.7 um (1.585:1) | P10 |
| Scan | full scan, at most 400 flops a chain | 44 chains (1 pclk, 43 clk), longest 378; shift simulation of the final netlist passes | P10 |
| Reset | no control output unknown after reset | four-state simulation of the final netlist passes | P10 |
| SLVT share | at most 25% of instances | 0.17% | P10 |
| Static IR drop (estimate, typical SRAM views) | within 3% per rail | 2.29% VDD, 2.11% VSS (feed at assumed bumps, 50 um apart per rail) | P10 |
| Signal layers | M2 to M7; M8, M9 for power | signals on M2 to M7 only, 784 mm of wire; no router marker | P10 |
| Slew, capacitance, port buffers | Liberty limits, a buffer at every port | 870 pins over 320 ps at SS, mostly scan-enable pins; capacitance and port buffers pass | P10 |
| Clock-pin slew at TT | at most 60 ps | 153 ps on one pin, the other 16,324 within | P10 |
| RC correlation | 500 worst endpoints within 5%, bias under 2% | all within 5%, worst 3.97%, bias 2.36% | P10 |
| Stage margins | each at least the next stage's loss | margins 0; loss 16.1 ps after placement, 52.5 ps after the clock tree | P10 |
| DRC and LVS | clean | no marker outside the rules that stock blocks break; LVS passes | P10 |
| Sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF FAIL: 21 checks pass; slack, clocks and electrical open; routing, ir and drc fail only on pending rows of run P9 that no longer applied, record on figures that moved | P10 |

Zone widths and densities after placement in run P4 (commit 96028b9), from the floorplan check:

| Zone (west to east) | Width | Density |
|---|---|---|
| West ports | 29.3 um | 49.2% |
| Control | 44.5 um | 49.8% |
| Word lanes | 120.0 um | 49.2% |
| East ports | 31.2 um | 37.7% (limit 60%) |

`NUM_CONTEXTS` stays at 32. Every legal value gives well over 50,000 instances, but only 32 contexts cover
the 47-cycle round trip at full rate that the throughput goals are measured with (24 cover about 34 cycles).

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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | the flow, stage by stage, each redone only when the content of its inputs changes; global routing ends with the delay-cell swaps and hold buffers of `flow/eco/timing_edits.tcl` |
| `make eco` | the timing ECO on the routed block (slew repair, delay-cell swaps, hold buffers, routing of the changed nets) into `5_4_eco.odb`; not yet part of the flow (runs P11 and P12) |
| `make flow-ci` | the flow through placement and its CI gate |
| `make views` | the hand-off views from the final database: GDS, LEF, netlist, SDCs, SPEF and Liberty per corner |
| `make own-checks` | scan shift through every chain, four-state reset, floorplan and pin sides, SLVT share, RC correlation, stage margins |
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

Every miss of the sign-off run stands in `signoff/pending` with its figure. In short:

- Setup at SS misses by 16.8 ps on 59 fabric-input endpoints and hold at FF by 1.6 ps on one (run P10).
  The hold repair after the clock tree puts HB delay cells on the fabric inputs, which are much slower at
  SS than at FF (3.7 times on the worst path of run P9). The delay-cell swaps after global routing recover
  most of it. The per-stage setup margins are still zero.
- 870 pins exceed the 320 ps slew limit at SS, most of them scan-enable pins on nets of about 100 loads,
  which the global-route estimate puts under the limit. One clock pin sees 153 ps of slew at TT against 60.
- The timing ECO on the routed block (`make eco`) stops in its router on a pin of an unchanged net that
  has lost its access points (runs P11 and P12), so the finish stage still follows the route stage.
- RC correlation: the global-route estimate is pessimistic by 2.36% on average against 2% (worst path
  3.97%). The per-layer RC was fitted to run P9 and has not been fitted again.
- The double-width trunk rule was dropped after it broke the M4 and M5 rectangle rule (run P8), so the
  clock trunk has no non-default rule.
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
