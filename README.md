# Boehmite-AMO

Boehmite-AMO is the multi-word remote atomic unit of a fabric-attached memory controller. It executes
compare-and-swap and masked 64-bit atomics (swap, add, signed and unsigned min/max, AND, OR,
XOR) on one or two adjacent 64-byte lines, and serializes requests to a line through a hashed lock table
of eight single-port banks. Requests arrive on a credit-based 512-bit fabric port, old data is read over a
valid/ready 512-bit memory-controller port, and an APB slave holds configuration and event counters. The
block is one flat level, `amo`, with 24 SRAM macros, built on ASAP7 at 900 MHz (SS, 0.63 V, 100 C) with
OpenROAD-flow-scripts and the project's own floorplan, power-grid, scan and repair scripts.

![Final amo block of run P44, cells coloured by unit, SRAM macros in dark grey](runs/amo_p44_placed.png)

Run P44, the current design: fabric ports west, lanes between the line-buffer and old-data macros,
memory port east, lock banks in the west half.

## Status

The current design (commit 21956b0 and later) mends three faults of release 1.3 that tests at the ports
found: two-line CAS streams fell below one request per 5 cycles and let requests wait thousands of
cycles, read data tagged with a context above NUM_CONTEXTS reached the context table, and header-only
requests could hold back a grant's set-write until a freed slot was refused (Boehmite-AMO Design
Review, cases R6-1 to R6-6). The bench tests each, at 32 and 24 contexts, and every bench run passes.

Run P44 (record `runs/p44_slew_steps.rst`), a `make signoff` of this design at commit 7c34a6a, is its
last finished layout. It reused the stages of run P43 up to the threshold-voltage ECO, whose keys equal
those of a clean checkout, and built the hold ECO and every later stage again. `signoff run` gave
SIGNOFF OPEN with 28 checks passing and only the record open, because the record still held release
1.4's figures. `signoff run signoff/amo.toml --record` on the same build then renewed the record and
gave SIGNOFF PASS, and every own check of the `make signoff` passed. A second `make signoff` at
commit d260e78, which holds the renewed record, found every stage up to date and gave SIGNOFF PASS
with 29 checks (the record compared), and its own checks passed. Setup is +23.1 ps at SS and hold
+7.2 ps at FF in both modes, every port register lies within 37.3 ps of the mean clock arrival
(55.55 ps allowed), no data pin is over 320 ps (worst 310.9 ps at SS) and no clock-tree pin over
100 ps (worst 95.9 ps at FF). IR drop is 1.98% on the worst rail and workload power 129.8 mW (an
estimate, against the 155.0 mW goal), with 83,423 cells placed and 13,255 um2 of cell area. The own
checks cover the floorplan (51.3% first utilization), scan shift (44 chains, longest 392), four-state
reset, SLVT share (0.19%), RC correlation (2.29%, bias 0.21%), stage margins and clock slew.
The current design is therefore signed off on P44's build. A clean checkout of d260e78 has the same
stage keys, but its `make signoff` was not run from an empty `build/` in one piece, and `signoff run
--release` was not run on this build.

Release 1.3 (run P33) was signed off and is rebuilt by `git checkout e3aa86a` in a clean clone and
`make signoff NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_JOBS=8`, but it has the three faults above and misses
the sustained two-line CAS rate. Release 1.4 (power recovery and the mends above) is not yet released.

## Targets and measured results

The three rate rows come from the bench of the current design. The other rows give release 1.3, the ECO
block of run P33, from the sign-off run inside its `make signoff` unless the row says otherwise. The last
column gives run P44, the last finished layout of the current design, from the sign-off run and the own
checks inside its `make signoff`. Each figure names its run (records in `runs/`), and figures that rest on
the typical-only SRAM views are estimates.

| Target | Requirement | Release 1.3 or as the row says | Run, commit | Run P44, current design (7c34a6a) |
|---|---|---|---|---|
| Single-line masked atomic rate | 1 per 2 cycles | 2.000 cycles over 700-request streams (sequential and 4 KiB stride), every response at its uncontended 61 or 62 cycles; release 1.3 the same | bench `+test=workload`, 21956b0 | 2.0 cycles (sign-off bench figure) |
| Two-line CAS rate | 1 per 5 cycles | 5.000 cycles over 700-request streams, every response at its uncontended latency; release 1.3 misses it (5.13 to 5.46 cycles, responses up to 3,453 cycles, RETRYs) | bench `+test=workload`, 21956b0 | 5.0 cycles (sign-off bench figure) |
| Round trip covered at full rate | 47 cycles | 48 for the masked rate and 138 for the CAS rate at 32 contexts, with no RETRY; the same bench passes at 24 contexts | bench `+test=workload`, `make bench-contexts`, 21956b0 | bench passes in the sign-off run |
| Uncontended abort latency | within 6 cycles of the header | in the egress register at edge 5, taken at 6 | bench `+test=contention` in P33, e3aa86a | bench passes in the sign-off run |
| Core clock, setup at SS with OCV | 1.111 ns | WNS +18.0 ps, no endpoint misses (extracted); +140.0 ps at TT | P33, e3aa86a | +23.1 ps; +144.0 ps at TT |
| Hold at FF | met | +5.8 ps (+21.1 ps at SS) | P33, e3aa86a | +7.2 ps (+13.9 ps at SS) |
| Port registers against the mean clock arrival | within 55.5 ps | within 37.3 ps at every corner; mean arrival 395 ps SS, 297 ps TT, 242 ps FF | P33, e3aa86a | within 37.3 ps at SS, 31.1 ps at TT, 31.6 ps at FF; mean 384, 298, 249 ps |
| Macro clock advance at FF (architecture plan) | at least 60 ps | 46.0 to 114.6 ps; two of 24 macros under 60 ps, hold met at every macro input | `make macro-advance` on P33's build, 08d7233 | not read; hold met at every macro input |
| Instances | about 50,000 (estimate) | 70,870 cells after synthesis, 89,016 standard cells in the final block (specification, section 7.1) | P33, e3aa86a | 72,679 cells after synthesis, 83,423 placed |
| NUM_CONTEXTS | 24 to 32, nearest 50,000 | 32 (Boehmite-AMO Specification, section 7.1) | | 32 |
| Utilization at the first floorplan | 50% | 49.8%; die area 33,198 um2 against the 33,200 goal | base floorplan of P33, e3aa86a | 51.3% |
| Outline | 1.6:1, long side east-west | 229.4 x 144.7 um (1.585:1) | P33, e3aa86a | 229.4 x 144.7 um |
| Scan | full scan, at most 400 flops a chain | 44 chains (1 pclk, 43 clk), longest 397; shift simulation of the final netlist passes | `make eco-own-checks` in P33, e3aa86a | 44 chains, longest 392; shift simulation passes |
| Reset | no control output unknown after reset | four-state simulation of the final netlist passes | `make eco-own-checks` in P33, e3aa86a | four-state simulation passes |
| SLVT share | at most 25% of instances | 0.22% | `make eco-own-checks` in P33, e3aa86a | 0.19% |
| Static IR drop (estimate, typical SRAM views) | within 3% per rail | 2.26% VDD, 2.11% VSS (feed at assumed bumps, 50 um apart per rail) | P33, e3aa86a | 1.98% on the worst rail |
| Signal layers | M2 to M7; M8, M9 for power | signals on M2 to M7 only, 799 mm of wire; no router marker | P33, e3aa86a | M2 to M7, 824 mm of wire; no router marker |
| Slew, capacitance, port buffers | Liberty limits, a buffer at every port | no pin over 320 ps at any corner (worst 300.5 ps at SS, on a new cell of the ECO); capacitance passes; every port buffered | P33, e3aa86a | no pin over 320 ps at any corner (worst 310.9 ps at SS); capacitance passes; every port buffered |
| Clock-pin slew at TT | at most 60 ps | 44.2 ps at worst on the 16,367 register clock pins | P33, e3aa86a | 49.2 ps (sign-off figure); the own clock-path check passes, every tree pin within 100 ps (worst 92.4 ps at SS, 95.9 ps at FF) |
| RC correlation | 500 worst endpoints within 5%, bias under 2% | worst -3.47%, mean bias 0.26%, on the base block's route before its ECO stage; not run on the ECO block | `make own-checks` in P33, e3aa86a | worst 2.29%, mean bias 0.21%, on the route stage's wires |
| Stage margins | each at least the next stage's loss | placement 25 ps against 12.9, tree 10 ps against 0, global route 40 ps against 25.9, route 10 ps against 0 (base flow) | `make own-checks` in P33, e3aa86a | placement 25 ps against 15.9, tree 10 ps against 7.2, global route 40 ps against 4.8, route 10 ps against 0 |
| DRC and LVS | clean | no marker outside the rules that stock blocks break; LVS passes | P33, e3aa86a | no marker outside the rules that stock blocks break; LVS passes |
| Sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF PASS, 31 checks passing with `--release`, the lock check included | P33's build, e3aa86a | SIGNOFF PASS, 29 checks passing, in `make signoff` at d260e78 on P44's build (the first `make signoff`, at 7c34a6a, was OPEN on the old record alone) |

## How to build

`make ci` runs `.ci/run`: `signoff run signoff/amo.toml` of the lock, design, bench, mutant and
coverage checks, `make bench-contexts`, the flow through placement with its CI gate, `signoff run --early` on the placed
database, and `make test-checks`, which shows each own check failing on its bad case.

`make signoff NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_JOBS=8` builds the RTL of `design.json` in one pass
through GDS (`make finish`), then runs `make views`, `signoff run signoff/amo.toml` and `make
own-checks`. The other entry points are listed below.

| Command | What it does |
|---|---|
| `make bench`, `make mutants` | `signoff run` of the lock, design and bench checks, then also mutants and coverage |
| `make bench-contexts` | every bench run at NUM_CONTEXTS 24, on a copy of the sources |
| `make model` | the two Murphi models (rumur), outside CI |
| `make synth` to `make finish` | the flow stage by stage (`eco`, `vt_eco` and `hold_eco` are the timing ECO), each redone only when its inputs change |
| `make flow-ci`, `make views`, `make own-checks` | the flow through placement with its CI gate, the hand-off views, the own checks |
| `make lock-paths`, `make macro-advance` | lock path slack and each macro's clock advance at FF, on the final block or the results folder `REPORT_RESULTS=PATH` |

The `make signoff` of commit e3aa86a, which rebuilds release 1.3, builds the release 1.2 base from its
patch and writes the lock change in as an ECO (Boehmite-AMO Release Notes, section 2.3). Its final block
is then in the clone's `build/flow/results/asap7/amo/eco`, which `REPORT_RESULTS` can name. The scripts,
patch and sign-off configuration of that ECO stay in `eco/`, outside the build and CI. The current flow
no longer uses them, and they run only in a checkout of commit e3aa86a, where `eco/eco.mk` and
`signoff/amo_eco.toml` drive them. `build/`
starts empty and may be a link to another disk.

## Tools

The project needs the `signoff` command (its sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`)
with the ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, and rumur
with a C compiler for `make model`.

## Repository

| Path | Contents |
|---|---|
| `design.json`, `rtl/`, `tb/` | file list, RTL, and the testbench with its models |
| `model/`, `constraints/` | Murphi models, SDC of the `func` and `shift` modes |
| `flow/`, `scripts/` | ORFS configuration, stages, timing ECO, views and reports, and the own checks |
| `signoff/` | `amo.toml`, the locked limits and the pending list |
| `doc/`, `runs/` | documents, run records and layout pictures |
| `tests/` | failing cases of the own checks, and the lock faults (`[[fault]]` in `signoff/amo.toml`) |
| `eco/` | the lock ECO of release 1.3, which runs at commit e3aa86a only |

## Open items

`signoff/pending` lists what run P44 left unmet among the project's own figures. The weaknesses and
remaining work are listed below.

- The clock-tree pins of `clknet_4_4_0_clk_regs`, which feeds seven fabric-input leaf feeds, read up
  to 95.9 ps at FF against the 100 ps clock-path limit.
- The worst data pin reads 310.9 ps at SS against 320 ps (`_083300_/A`, driven by a logic gate, which
  the hold ECO's drive steps leave alone).
- Both ECO routes of P44 stopped once or twice on `DRT-1231` and ended clean at a later attempt. Why
  a pin far from every edit loses its access point was not established.
- The RC correlation and the stage losses are read on the route stage's wires. The delivered block of
  P44 keeps them except on the 24.0% of signal nets that the timing ECO routed again and the 4,868
  nets that the hold ECO routed again.
- The refusal of a lookup by a waiting set-write of its slot can no longer act and stays on the
  decision path as a guard (Boehmite-AMO Design Review, case R6-5).
- Mutants: 28 of 30 and 19 of 20 caught. The survivors are the reset term of an old-data read gate's
  enable, which changes only that macro's clock while its read enable is low, and
  `u_lock.release_way[0]` and `u_regs.shadow`, which no run reaches from the ports. No better test
  was found for them.
- Two-line masked atomics at the rate of their three beats run at one per 3.3 cycles with six
  old-data lines; the requirements give them no rate (Boehmite-AMO Specification, section 7.3).
- The first utilization of the frozen outline is 51.6% with flops counted as scan flops, against 50%
  (Boehmite-AMO Specification, section 10.1).
- Counters 3 and 4 of Boehmite-AMO Design Review row R4-5 are not compared by the bench.
- The IR figure rests on assumed bumps 50 um apart per rail and typical-only SRAM views.
- Global-route `.odb` files differ by 48 bytes between runs (P29), and detailed route was not run twice.
- The bench case `handoff` builds its queue depths from port edges, so a lock timing change breaks it.
- An RTL simulation from all ones stops on `cancel_not_granted` before reset acts. Gate simulation is
  not affected.
