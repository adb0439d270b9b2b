# Boehmite-AMO

Boehmite-AMO is the multi-word remote atomic unit of a fabric-attached memory controller. It executes
multi-word compare-and-swap and masked 64-bit atomics (swap, add, signed and unsigned min/max, AND, OR,
XOR) on one or two adjacent 64-byte lines, and serializes requests to a line through a hashed lock table
of eight single-port banks. Requests arrive on a credit-based 512-bit fabric port, old data is read over a
valid/ready 512-bit memory-controller port, and an APB slave holds configuration and event counters. The
block is one flat level, `amo`, with 24 SRAM macros, built on ASAP7 at 900 MHz (SS, 0.63 V, 100 C) with
OpenROAD-flow-scripts and the project's own floorplan, power-grid, scan and repair scripts.

![Placed amo, cells coloured by unit, SRAM macros in dark grey](runs/amo_placed.png)

The picture shows the final block of run P14, drawn from its database by `flow/report/dump_instances.tcl`
and `flow/report/layout_picture.py`. The fabric ports and their registers sit on the west edge (ingress
blue, egress cyan), the control zone holds the context table (orange) and the 2 x 4 lock array (red), the
eight word lanes (green) run between the line-buffer macros on the north edge and the old-data macros on
the south edge, and the memory port (violet) fills the east zone. APB and registers (olive, pink) sit
under the north-west pins. Grey cells carry no unit in their names: most synthesized gates, the clock
tree and the repair buffers. The routed
layout of the same run is `runs/amo_routed.png`.

## Status

**The block is not signed off.** The RTL (frozen, see below), the testbench, the protocol models and the
flow to GDS are complete. The latest `make signoff` from a clean checkout (run P14, commit 041cec0) passes
routing, DRC, LVS, IR drop, hold, clocks and port skew, and the RC correlation, scan, reset, SLVT and
floorplan checks. It misses setup by 28.9 ps at SS on 68 fabric-input endpoints, the slew limit on 41
pins at SS, and the clock tree's stage margin: see "Open items" and `signoff/pending`. The timing ECO on
the routed block of that run gives the best routed database so far (run P18): `signoff run` on it ends
with SIGNOFF OPEN, 26 checks passing, setup -10.4 ps at SS on 48 endpoints, most of them fabric and
memory inputs, hold +0.85 ps at FF, and 20 pins between 320 and 325 ps of slew at SS. The ECO has since joined `make signoff`,
and no full run has been made with it.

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
| Core clock, setup at SS with OCV | 1.111 ns | WNS -28.9 ps, 68 of 34,305 endpoints (extracted, fabric inputs); +116 ps at TT | P14 |
| Core clock, setup at SS, after the ECO | 1.111 ns | WNS -10.4 ps, 48 endpoints, 0.13 ns TNS; +124 ps at TT | P18 (ECO on P14) |
| Hold at FF | met | +4.7 ps (+19.5 ps at SS) | P14 |
| Port registers against the mean clock arrival | within 55.5 ps | within 47 ps at every corner; mean arrival 391 ps SS, 294 ps TT, 239 ps FF | P14 |
| Macro clock advance at FF | at least 60 ps | 75 to 106 ps (placement parasitics) | P8 |
| Instances | about 50,000 (estimate) | 69,872 cells after synthesis, 87,230 standard cells in the final block (specification, section 7.1) | P14 |
| NUM_CONTEXTS | 24 to 32, nearest 50,000 | 32 (see below) | |
| Utilization at the first floorplan | 50% | 49.8%; die area 33,198 um2 against the 33,200 goal | P14 |
| Outline | 1.6:1, long side east-west | 229.4 x 144.7 um (1.585:1) | P14 |
| Scan | full scan, at most 400 flops a chain | 44 chains (1 pclk, 43 clk), longest 378; shift simulation of the final netlist passes | P14 |
| Reset | no control output unknown after reset | four-state simulation of the final netlist passes | P14 |
| SLVT share | at most 25% of instances | 0.09% | P14 |
| Static IR drop (estimate, typical SRAM views) | within 3% per rail | 2.25% VDD, 2.13% VSS (feed at assumed bumps, 50 um apart per rail) | P14 |
| Signal layers | M2 to M7; M8, M9 for power | signals on M2 to M7 only, 806 mm of wire; no router marker | P14 |
| Slew, capacitance, port buffers | Liberty limits, a buffer at every port | 41 pins over 320 ps at SS (worst 357 ps), none at TT or FF; capacitance and port buffers pass | P14 |
| Slew after the ECO | Liberty limits | 20 pins over 320 ps at SS (worst 325 ps) | P18 (ECO on P14) |
| Clock-pin slew at TT | at most 60 ps | 51.4 ps, no pin over | P14 |
| RC correlation | 500 worst endpoints within 5%, bias under 2% | all within 5%, worst -2.55%, bias 0.21% | P14 |
| Stage margins | each at least the next stage's loss | placement 25 ps against 16.3, tree 10 ps against 21.6 (miss), global route 20 ps against 12.2, route 10 ps against 0 | P14 |
| DRC and LVS | clean | no marker outside the rules that stock blocks break; LVS passes | P14 |
| Sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass; slack and electrical open; clocks fails only on its stale pending row, record on figures that moved | P14 |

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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make finish` | the flow, stage by stage, each redone only when the content of its inputs changes; global routing ends with the delay-cell swaps and hold buffers of `flow/eco/timing_edits.tcl`, and the ECO stage repairs slew and timing on the extracted block and routes it again before the finish stage |
| `make flow-ci` | the flow through placement and its CI gate |
| `make views` | the hand-off views from the final database: GDS, LEF, netlist, SPEF and Liberty per corner, and SDCs written by the timer after the tree, each read back with the netlist and SPEF |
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

- Setup at SS misses by 28.9 ps on 68 fabric-input endpoints in run P14. Those paths carry two `HB4xp67`
  delay cells from the hold repair after the tree (about 240 ps of a 320 ps path at SS), which the port
  registers need because they are clocked 66 to 83 ps after the derated launch reference at FF. The
  ECO's delay-cell swaps on the extracted block take the fabric inputs to -5.7 ps at worst (run P18).
- 41 pins exceed the 320 ps slew limit at SS in run P14 (none at TT or FF), on ordinary nets that the
  global-route estimate put under the limit. After the ECO, 20 pins remain between 320 and 325 ps, which
  the ECO's own view, with the flow's Liberty and SDC, puts under the limit (run P18).
- Stage margins: the tree stage loses 21.6 ps to global routing against its 10 ps margin, because the
  global-route repair stops short of its own margin on the fabric inputs. The port budgets' reference pin
  is chosen once, after the tree, with placement parasitics.
- The timing ECO now routes the whole block again from its guides and converges (runs P15, P17 and P18,
  no router marker, DRC and LVS clean), and `make signoff` runs it between route and finish. No full
  `make signoff` has run with it yet.
- Hold buffers: the routed block of run P14 holds 14,999 against 19,063 in run P10, after the scan chains
  were reordered by clock leaf. Most of the rest sit on scan-shift hops between flops of one leaf, where
  the flat 20 ps hold margin, not skew, calls for them.
- The clock balance chains the leaf buffers of the counters' shadow tree, so those registers are clocked
  about 144 ps late at SS and their SI pins need hold repair after global routing.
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
