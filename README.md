# Boehmite-AMO

Boehmite-AMO is the multi-word remote atomic unit of a fabric-attached memory controller. It executes
multi-word compare-and-swap and masked 64-bit atomics (swap, add, signed and unsigned min/max, AND, OR,
XOR) on one or two adjacent 64-byte lines, and serializes requests to a line through a hashed lock table
of eight single-port banks. Requests arrive on a credit-based 512-bit fabric port, old data is read over a
valid/ready 512-bit memory-controller port, and an APB slave holds configuration and event counters. The
block is one flat level, `amo`, with 24 SRAM macros, built on ASAP7 at 900 MHz (SS, 0.63 V, 100 C) with
OpenROAD-flow-scripts and the project's own floorplan, power-grid, scan and repair scripts.

![Placed amo, cells coloured by unit, SRAM macros in dark grey](runs/amo_placed.png)

The picture shows the final block of run P27 (release 1.2, the base of the ECO), drawn from its database by `flow/report/dump_instances.tcl`
and `flow/report/layout_picture.py`. The fabric ports and their registers sit on the west edge (ingress
blue, egress cyan), the control zone holds the context table (orange) and the 2 x 4 lock array (red), the
eight word lanes (green) run between the line-buffer macros on the north edge and the old-data macros on
the south edge, and the memory port (violet) fills the east zone. APB and registers (olive, pink) sit
under the north-west pins. Grey cells carry no unit in their names: most synthesized gates, the clock
tree and the repair buffers. The routed layout of the same run is `runs/amo_routed.png`. The block of
release 1.3, with the ECO's cells in amber below the lock macros, is `runs/amo_eco_placed.png`.

## Status

**Release 1.3 is the signed-off block.** Run P33 was `make signoff NUM_CORES=8 ROUTE_CORES=12
SIGNOFF_JOBS=8` from a clean checkout of commit e3aa86a with an empty `build/`. It rebuilt the base
block of release 1.2, wrote the lock change into the base's routed database as an ECO (`eco/`), and
gave SIGNOFF PASS on the ECO block with 30 checks passing and every own check passing. `signoff run
signoff/amo_eco.toml --record` and `signoff run signoff/amo_eco.toml --release` on that build then gave
SIGNOFF PASS, the second with 31 checks, the lock check included (record `runs/p33_release.rst`,
section "Release 1.3" below). The change lets a lookup take a slot whose release the lock has already
accepted (Boehmite-AMO Specification, section 5.5; design review row R4-1). `signoff/pending` is empty:
nothing of the released block is unmet.

Release 1.2 (run P27) is superseded by release 1.3. Its block is the base of the ECO, and `make
base-signoff` builds and signs it off alone (section "Release 1.2").

**RTL freeze** is declared at commit 96028b9. The one RTL change after it is the lock change of
release 1.3, whose commit gives its reason (specification section 5.5, review row R3-2).

## Targets and measured results

Each figure names the run that produced it (see `runs/index.rst`). Figures that rest on the
typical-only SRAM views are estimates. The table gives release 1.3, the ECO block of run P33, from
the sign-off run inside its `make signoff` unless the row says otherwise. Release 1.2's figures are
in `runs/p27_make_signoff.rst`.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Single-line masked atomic rate | 1 per 2 cycles | 2.000 cycles (sequential and 4 KiB stride) | bench `+test=workload` in P33, e3aa86a |
| Two-line CAS rate | 1 per 5 cycles | 5.000 cycles | bench `+test=workload` in P33, e3aa86a |
| Round trip covered at full rate | 47 cycles | 47, at the two rates above with no retry | bench `+test=workload` in P33, e3aa86a |
| Uncontended abort latency | within 6 cycles of the header | in the egress register at edge 5, taken at 6 | bench `+test=contention` in P33, e3aa86a |
| Core clock, setup at SS with OCV | 1.111 ns | WNS +18.0 ps, no endpoint misses (extracted); +140.0 ps at TT | P33, e3aa86a |
| Hold at FF | met | +5.8 ps (+21.1 ps at SS) | P33, e3aa86a |
| Port registers against the mean clock arrival | within 55.5 ps | within 37.3 ps at every corner; mean arrival 395 ps SS, 297 ps TT, 242 ps FF | P33, e3aa86a |
| Macro clock advance at FF (architecture plan) | at least 60 ps | 46.0 to 114.6 ps; two of 24 macros under 60 ps, hold met at every macro input | `make macro-advance` on P33's build, 08d7233 |
| Instances | about 50,000 (estimate) | 70,870 cells after synthesis, 89,016 standard cells in the final block (specification, section 7.1) | P33, e3aa86a |
| NUM_CONTEXTS | 24 to 32, nearest 50,000 | 32 (see below) | |
| Utilization at the first floorplan | 50% | 49.8%; die area 33,198 um2 against the 33,200 goal | base floorplan of P33, e3aa86a |
| Outline | 1.6:1, long side east-west | 229.4 x 144.7 um (1.585:1) | P33, e3aa86a |
| Scan | full scan, at most 400 flops a chain | 44 chains (1 pclk, 43 clk), longest 397; shift simulation of the final netlist passes | `make eco-own-checks` in P33, e3aa86a |
| Reset | no control output unknown after reset | four-state simulation of the final netlist passes | `make eco-own-checks` in P33, e3aa86a |
| SLVT share | at most 25% of instances | 0.22% | `make eco-own-checks` in P33, e3aa86a |
| Static IR drop (estimate, typical SRAM views) | within 3% per rail | 2.26% VDD, 2.11% VSS (feed at assumed bumps, 50 um apart per rail) | P33, e3aa86a |
| Signal layers | M2 to M7; M8, M9 for power | signals on M2 to M7 only, 799 mm of wire; no router marker | P33, e3aa86a |
| Slew, capacitance, port buffers | Liberty limits, a buffer at every port | no pin over 320 ps at any corner (worst 300.5 ps at SS, on a new cell of the ECO); capacitance passes; every port buffered | P33, e3aa86a |
| Clock-pin slew at TT | at most 60 ps | 44.2 ps at worst on the 16,367 register clock pins | P33, e3aa86a |
| RC correlation | 500 worst endpoints within 5%, bias under 2% | worst -3.47%, mean bias 0.26%, on the base block's route before its ECO stage; not run on the ECO block | `make own-checks` in P33, e3aa86a |
| Stage margins | each at least the next stage's loss | placement 25 ps against 12.9, tree 10 ps against 0, global route 40 ps against 25.9, route 10 ps against 0 (base flow) | `make own-checks` in P33, e3aa86a |
| DRC and LVS | clean | no marker outside the rules that stock blocks break; LVS passes | P33, e3aa86a |
| Sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF PASS, 31 checks passing with `--release`, the lock check included | P33's build, e3aa86a |

Zone widths and densities after placement in run P4 (commit 96028b9), from the floorplan check:

| Zone (west to east) | Width | Density |
|---|---|---|
| West ports | 29.3 um | 49.2% |
| Control | 44.5 um | 49.8% |
| Word lanes | 120.0 um | 49.2% |
| East ports | 31.2 um | 37.7% (limit 60%) |

`NUM_CONTEXTS` stays at 32. Every legal value gives well over 50,000 instances, but only 32 contexts cover
the 47-cycle round trip at full rate that the throughput goals are measured with (24 cover 32 cycles).

## Release 1.3

Release 1.3 is the ECO block of run P33 (record `runs/p33_release.rst`), built by one `make signoff`
from a clean checkout: the base block of release 1.2 from its own sources, then the lock change of
specification section 5.5 written into the base's routed database by the stages of `eco/`.

| Item | Value |
|---|---|
| Version | 1.3 |
| Commit | e3aa86a (flow, RTL, constraints, sign-off configuration and `runs/signoff.csv`; later commits add the macro-advance report and documentation only) |
| Run | P33: `make signoff NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_JOBS=8` from a clean checkout of e3aa86a, 3 h 7 min, exit 0; then `signoff run signoff/amo_eco.toml --record` and `signoff run signoff/amo_eco.toml --release` on its build |
| Verdict | SIGNOFF PASS, 31 checks passing with `--release`, `lock`, `frozen` (7 of 7), `equiv` (6 of 6), `rtl` (7 of 7), `faults` (3 of 3) and `record` included; 30 inside `make signoff`, where `lock` is not applicable |
| Base | SIGNOFF PASS with `signoff/amo.toml` on the same build, 28 checks; its final DEF, netlist and SPEF equal those of run P29 |
| Own checks | every one passes: the base's (floorplan, pin sides, scan shift, four-state reset, SLVT share, RC correlation, stage margins) and the ECO block's (scan shift, four-state reset, SLVT share) |
| Views | GDS, LEF, netlist, SPEF and Liberty at SS and FF, SDC per mode, insertion delays, from the ECO block, all read back by `make eco-views`; each Liberty view written with one corner loaded |

What the ECO changed, from the sign-off run inside `make signoff` and `make lock-paths` on the same
build (setup at SS, hold at FF):

| Figure | Base (release 1.2 rebuilt in P33) | Release 1.3 |
|---|---|---|
| cells_added, cells_removed, cells_resized, cells_moved | | 1,294, 0, 0, 0 (1,275 of new logic, 13 tap buffers, 6 slew-repair buffers) |
| nets_rerouted | | 40,477: the block is routed again from its guides |
| Ports, pins, pin order, outline, placement, clock tree | | unchanged (`[frozen]`, 7 of 7; the 42 new registers, which join the tree as sinks, are listed under `except`) |
| Setup, hold (whole block) | +23.8 ps, +7.8 ps | +18.0 ps, +5.8 ps |
| Check-and-set, setup and hold | +56.1 ps, +32.7 ps | +45.5 ps, +32.3 ps |
| Read-cycle compare (new), setup and hold | | +276.0 ps, +72.8 ps |
| Cancel flags (new), setup and hold | | +550.9 ps, +32.0 ps |
| Lock macro enables, setup and hold | +49.9 ps, +68.2 ps | +27.8 ps, +77.9 ps |
| Cell area, wire, power (estimate) | 13,438 um2, 788.4 mm, 162.9 mW | 13,600 um2, 798.7 mm, 163.1 mW |

The base figures are those of the base block in the same build, which equals the block of run P29.
The check-and-set loses 10.6 ps, within the 56.1 ps that it has in the base. The worst paths of the
block are base paths in both corners: the route from the guides lays the base nets again, which
costs them 5.8 ps of setup and 2.0 ps of hold. The bench, the gate simulations and the mutants are
those of the release 1.3 RTL; the targets table above gives this run. A second run of `eco-edit` and `eco-route` on P33's
base database gave byte-identical databases (record, section 6), and the ECO block's DEF, netlist
and SPEF equal those of development run P32's last step, which ran on a copy of an earlier build.

## Release 1.2

Release 1.2 is the routed block of run P27 (record `runs/p27_make_signoff.rst`), built by one `make
signoff` from a clean checkout. It is superseded by release 1.3 and is the base of its ECO.

| Item | Value |
|---|---|
| Version | 1.2 |
| Commit | d355a9a (the flow, RTL and constraints of 8cea345, with `runs/signoff.csv` recorded from P27) |
| Run | P27: `make signoff NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_JOBS=8` from a clean checkout of 8cea345, then `signoff run signoff/amo.toml --record` and `signoff run signoff/amo.toml --release` on its build |
| Verdict | SIGNOFF PASS, 28 checks passing (`--release` at d355a9a), the record check included |
| Own checks | every one passes on the same build (scan shift, four-state reset, floorplan and pin sides, SLVT share, RC correlation, stage margins) |
| Views | GDS, LEF, netlist, SPEF and Liberty at SS and FF, SDC per mode, insertion delays, all read back by `make views` |

The checkout holds the RTL and bench of release 1.3 in `rtl/` and `tb/`. The base flow builds
release 1.2 from copies that `make release-sources` writes into `build/release_1_2`: it applies
`eco/release_1_2.patch`, which `eco/release_patch.sh` generates from the repository's history, and
checks every file against `eco/release_1_2.sha256`. `make base-signoff` builds release 1.2 alone
with the current flow, as run P29 did, and signs it off with `signoff/amo.toml`, with its views in
`build/views_base`.

The release carries no listed miss. Its weaknesses are given under "Open items". Release 1.1
(commit 5a98b2e, run P26, record `runs/p26_release.rst`) was built from a copy of run P25's build
rather than from a clean checkout, and release 1.0 (commit f1dd25f, run P22) was SIGNOFF FAIL. Both
are superseded.

## Test command

    make ci

`make ci` runs `.ci/run`: `signoff run signoff/amo_eco.toml` of the lock, design, bench, mutant and
coverage checks on the current RTL, the base flow through placement with its CI gate (unconstrained endpoints, constraints that match nothing, illegal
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
| `make release-sources` | the release 1.2 RTL, bench and design file in `build/release_1_2`, from the current ones and `eco/release_1_2.patch` |
| `make eco-synth`, `make eco-edit`, `make eco-route`, `make eco-timing`, `make eco-finish` | the lock ECO: synthesis of the current RTL as the reference of equivalence, the new logic of `eco/lock_release.v` written into the base block's final database, seated by the global placer and routed globally, the block routed in detail from its guides, threshold-voltage swaps on the paths of the change, fill and GDS, in the flow's variant `eco` |
| `make eco-views`, `make eco-own-checks`, `make lock-paths`, `make macro-advance` | the ECO block's hand-off views, its scan shift, four-state reset and SLVT checks, the slack of the lock's paths in the base and the ECO block, and each SRAM macro's clock advance at FF in both |
| `make signoff` | from a clean checkout to the ECO block's GDS and views, `signoff run signoff/amo_eco.toml`, and the own checks of the base and the ECO block |
| `make base-signoff` | release 1.2 alone: the base flow, its views, `signoff run signoff/amo.toml` and its own checks |

`build/` starts empty on a clean checkout, and may be a link to a folder on another disk.

## Tools

The project needs the `signoff` command (its sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`)
with the ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, and rumur
with a C compiler for `make model`.

## Repository

The repository holds the folders listed below.

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | testbench, reference model and macro simulation models |
| `model/` | Murphi models of the message protocol and of the lock pipeline |
| `constraints/` | SDC for the `func` and `shift` modes |
| `eco/` | the lock ECO: its new logic, synthesis, edit list, edit and route, timing and make fragment, and the release 1.2 patch with its generator and checksums |
| `flow/` | ORFS configuration, technology set-up generator, floorplan, power grid, scan, clock tree (`flow/clock`), repair and routing hooks, timing ECO (`flow/eco`), hand-off views (`flow/views`) |
| `scripts/` | the project's own checks and their make fragments |
| `signoff/` | sign-off configurations of the base (`amo.toml`) and the ECO block (`amo_eco.toml`) with their shared part, locked limits and pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs, run records, layout pictures |
| `tests/cases/` | inputs written by the project: the failing cases of the own checks |
| `tests/faults/` | patches that break the lock change's new logic, each caught by the bench (`[[fault]]` in `signoff/amo_eco.toml`) |

## Open items

`signoff/pending` is empty: nothing of run P33 is left unmet. Below are the weaknesses and the work
that remains.

- The timing edits, the ECO and `vt_eco` now order their edits by path and name (commit c8cb40c).
  Two runs of each on one database give the same DEF, netlist and SPEF (`runs/p29_base_rebuild.rst`,
  section 3). The `.odb` files of two global-route runs still differ by 48 bytes that no dump of
  their content shows, and a second synthesis of the same RTL names a few alias buffers otherwise,
  which the floorplan stage takes out. The detailed route of the route stage was not run twice.
- The upper nets of the egress line trees drive 14 leaf buffers each from one end of a 55 x 40 um
  spread, and those buffers' inputs read up to 202 ps of slew at TT in run P25. Sign-off holds only
  register clock pins to 60 ps, and none behind them reads over 46 ps, but the slow edges cost
  insertion delay and variation. Run P28 split those nets among buffers at the tree stage, which
  took the clock pins over 100 ps at SS from 76 to 16, but moved the fabric input registers' leaves and
  cost 1,615 hold buffers and 30 ps of setup at global routing, so it was taken out again. A trial
  with the split after the other tree steps kept the fabric leaves but still left global routing at
  -12.6 ps, with the ingress write registers short of hold, for a reason not yet found
  (`runs/p28_upper_split.rst`).
- In a session, the timer keeps its clock network from before a reconnection made by odb calls, and
  reads the moved pins with their old slews until `sta::network_changed_non_sdc` is called (seen in
  the trials of run P28). The later passes of `flow/clock/balance.tcl` and `flow/clock/macro_clock.tcl`
  most likely read partly stale figures for the units that they have just moved. That was not
  measured on those scripts.
- The clock advance of two macros at FF (the old-data bank of lane 5 and the line buffer of lane 2) is
  46.0 to 49.2 ps in release 1.3 (46.8 to 48.7 ps in its base, `make macro-advance` on run P33's
  build) against the 60 ps that the architecture plan sets, because their routed feeds came
  out slower than `macro_clock.tcl` aimed with placement parasitics. Hold at their inputs is met at
  sign-off, with the 10% macro derate.
- One register of the lock unit sits in the 2.2 um channel between the lock macro columns, across a
  macro from its leaf. The ECO gives such a register a clock buffer of its own; a placement keep-out
  over that channel would remove the case at its source.
- The ECO judges the wires of its own new buffers by a capacitance at the driver, which reads the far
  end of a long wire low. The die-margin keep-out and the `vt_eco` slew swaps cover it today.
- The trunk rule of double spacing on M5 to M7 has not been tried again. The tree routes without any
  non-default rule, which the RC correlation needs (specification, section 10.6).
- The block's hold slack at FF is +5.8 ps (release 1.3). Flat timing at the parent can read hold a
  few picoseconds worse than the block alone (integration notes, section 9).
- The IR figure rests on assumed bumps (50 um apart per rail, 16 um pads) and on the typical-only SRAM
  views, so it is an estimate until the parent's bump map exists.
- The bench case `handoff` estimates each bank's release-queue depth from the edges seen at the ports
  and the bank rules of specification section 5, and fails when a case did not build the depth that
  it claims. A later change of the lock's internal timing would fail the case on its construction
  rather than on the lock's behaviour.
- The ECO of release 1.3 routes the whole block again from its guides (40,477 nets rerouted in run
  P33), not only the nets that the change touched, which costs the base block's paths 5.8 ps of setup
  at SS and 2.0 ps of hold at FF (record `runs/p32_lock_eco.rst`, for why the touched-net route was
  given up). Its 42 new registers join seven chains near them, which then hold 379 to 397 registers
  against the limit of 400 (378 before; `make eco-own-checks` in run P33). Counters 3 and 4 for a
  refused request with one line freed by a queued release are specified (interface section 8.3) but
  not compared by the bench (review row R4-5).
- The RC correlation of the own checks runs on the base block's route only; the ECO block's route
  from its guides was not correlated against global routing.
- Size: 16,367 flops (16,325 in release 1.2) against the 12,600 of the Boehmite-AMO Architecture Plan (section 10), mostly the
  32-entry read-request queue, the write staging and the egress old-data lines (specification, section
  7.3), so the block has 70,870 cells after synthesis (69,872 in release 1.2) against the estimate of
  about 50,000.
- Mutants: 29 of 30 and 19 of 20 caught in run P27, and the same with the release 1.3 RTL in run P33. Neither
  survivor can be reached from the ports in a run. The lock's release-way push (`u_lock.release_way[0]` stuck at 1) matters only for a release
  whose first way holds no lock, and every grant sets the first way. The RTL assertion
  `release_holds_locks` checks that in every run. The counter HI shadow load (`u_regs.shadow`) changes a
  read only after 2^32 events.
- An RTL simulation from an all-ones start stops on the assertion `cancel_not_granted` in the context unit
  before reset has acted. Gate simulation carries no RTL assertions and is not affected.
