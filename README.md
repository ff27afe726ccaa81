# Ravenna-VHE

Ravenna-VHE is the virtual hierarchy emulator of a shared-I/O PCIe switch.
It presents up to 64 virtual hierarchies to the switch's host ports, each
with a virtual upstream bridge and ten virtual downstream ports. Host
request headers are classified, matched against the windows of their
hierarchy, given the switch's requester ID and a physical tag from a pool
of 1,024, and passed to the crossbar. Completions are matched to their
tag and returned with the host's IDs. Configuration accesses to the
virtual bridges are answered inside the block from SEC-DED-protected
shadow registers. The block is implemented flat in ASAP7 at 1.125 GHz,
with 13 SRAMs and about 51,000 cells.

<img src="runs/img/run16_cells.png" alt="Placed and routed cells, run 16" width="160">

The routed block of run 16, drawn from its final database before fill:
shadow SRAMs in the trap band (north), window SRAMs along both long
edges, tag SRAMs and the bus map in the completion band (south), logic
cells in blue, flip-flops in orange and clock-tree cells in green.

## Status

**Release 1.0 is the released design.** Both of its revisions signed off
with the release bars in one `make signoff SIGNOFF_FLAGS=--release` on
commit a284e74 (run 21, `runs/run21_revb_closure.rst`):

| Configuration | Verdict | Checks passed |
|---|---|---|
| ravenna_vhe (revision A) | SIGNOFF PASS with the release bars | 29 |
| ravenna_vhe_revb (revision B) | SIGNOFF PASS with the release bars | 30 |

To rebuild release 1.0, check out commit a284e74 and run `make signoff`
from an empty `build/` (about four hours: revision A to GDS, revision B's
ECO, both sign-offs). Its revision B was made by adding 220 cells and
moving or resizing 26, so each revision of release 1.0 has base layers of
its own.

**Release 1.1 is in work and not released.** It puts spare cells into
revision A (doc/plan.rst, section 6.5) and remakes revision B as a change
of metal and via layers only on them (section 8), so that both revisions
share one set of base layers. Runs 22 to 25 (`runs/run22_spares_metal_only.rst`
to `runs/run25_tie_bound.rst`) hold its attempts:

- Revision A 1.1, with 1,204 spares and every spare tie bounded at 48
  inputs, signs off: `make signoff-a SIGNOFF_FLAGS=--record` in run 25
  gave SIGNOFF PASS ravenna_vhe (28 checks passed), setup +6.0 ps at SS,
  hold +5.9 ps at FF, clock-pin slew 57.6 ps, port skew 23.3 ps, slew
  0.2867 ns at worst, power 87.29 mW, static IR 1.86% (VDD) and 2.20%
  (VSS), mutants 29 of 30 and 19 of 20. The scan flush of 16 chains, the
  reset check and the SLVT check (18.5%) passed. This was not a release
  sign-off from a clean checkout.
- Revision B 1.1 as a metal-only change has missed in five attempts
  (runs 22 to 25), which is past the three of review finding M3. Its best
  result, attempt 5 of run 25, uses 116 spares with no cell added,
  removed, moved or resized, is proved equivalent and meets setup
  (+3.0 ps at SS) and hold (+5.9 ps at FF). Its sign-off (`signoff run
  signoff/ravenna_vhe_revb.toml --record` on run 25's database) gave
  SIGNOFF FAIL ravenna_vhe_revb on the goal alone: 523 nets rerouted
  against 201 touched. Frozen (base layers and clock tree), equivalence,
  LVS, DRC, routing, IR and slew pass. The router checks held wiring with
  the rules of special wiring only, so clearing the errors of the held
  route against its neighbours moves untouched nets, and the clock
  comparison finds register clocks up to 3.44 ps later than revision A's.

Each miss stands in `signoff/pending` with its figure, cause and fix.

`runs/signoff.csv` holds revision A's figures from run 25's `make
signoff-a SIGNOFF_FLAGS=--record` (SIGNOFF PASS) and revision B's from
run 25's sign-off of attempt 5, which did not pass; release 1.0's figures are those of commit
a284e74.

Checks that the sign-off reports as not applicable:

| Check | Reason reported |
|---|---|
| antenna | the kit's technology LEF has no antenna rules (since run 07) |
| frozen | revision A's configuration freezes nothing (revision B's does) |
| rebuilt | no committed view is listed for comparison |
| levels | no macro is a hardened block of this project |
| faults | no planted fault is listed |
| record | with `--record` the figures are written to `runs/signoff.csv`, not compared |

Known weaknesses, none of which the sign-off measures:

- Revision B adds no flip-flop, where the specification estimates four,
  because the refusal is decided from registers that revision A already
  has.
- The metal-only revision B maps its gates with ABC, which sees no wire
  load; an inverter with 8 loads is replaced afterwards by a complement
  gate and a weak gate with five or more loads is split onto a twin, but
  drive is not otherwise matched to load.
- The router checks held wiring with the rules of special wiring only,
  so revision B's held route leaves corner-spacing and end-of-line
  errors against held neighbours that only the sign-off's routing and
  deck checks find (run 25), and clearing them moves neighbours that the
  change did not touch.
- The trial timing of the revision B stage (global-route estimate
  written as SPEF) left some long nets of the change without their wire
  and read optimistic (run 25); it was a scratch tool and is not part of
  the flow.
- `make handoff` last built both revisions' views from run 24's
  databases, which do not sign off; the released views are release 1.0's.

The outline was fixed at RTL freeze (doc/plan.rst, section 6.2). One
later RTL change, the window write-back select, has its reason from run
11's timing in section 4 of the plan. Figures that depend on the SRAMs'
typical-only timing views are estimates.

## Targets and results

The table gives each target of the specification against the result of
release 1.0, the released design, and the run that produced it (records
in `runs/`). Release 1.1's figures are in the status above and in the
records of runs 23 to 25. The testbench figures come from the `make test` run of the landed commit.
Run 21's rebuild of revision A read the same cell count, setup, hold,
clock insertion, SLVT share and power (87.82 mW) as run 18, in its final
report and its release sign-off; the other rows are run 18's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 25 ps | 889 ps, slack >= 0 | +2.3 ps, functional mode, extracted | run 18 (as run 16) |
| Hold at FF, 10 ps | slack >= 0 | +5.2 ps at FF, +16.0 ps at TT, extracted | run 18 (as run 16) |
| Register clock | 4.0 ns, asynchronous | no reg_clk endpoint among the worst paths | run 18 (as run 16) |
| Scan shift | 100 MHz | setup +534 ps at SS; hold as in the functional mode | run 18 (as run 16) |
| Clock insertion and spread (clk, WC) | . | 376 to 432 ps, mean 402 ps (run 14: 381 to 502 ps) | run 18 (as run 16) |
| Port skew (clk) | at most 5% of the period, 44.45 ps | 30.6 ps at FF, 24.0 ps at SS | run 18 (as run 16) |
| Clock-pin slew | at most 60 ps at TT | 59.7 ps | run 18 (as run 16) |
| Slew | at most 0.32 ns | 0.265 ns at SS | run 18 (as run 16) |
| Standard cells | about 50,000 | 50,948 synthesised, 58,516 routed with taps, tree and repair | run 18 (as run 16) |
| SRAMs | window, shadow, tag, bus map | 5 + 3 + 4 + 1 = 13 at NUM_VDSP = 10 | run 02 |
| Utilisation | 48% at RTL freeze | 47.92% at RTL freeze, 48.8% of the core routed | run 18 (as run 16) |
| Outline | 1:3 | core 141.05 x 421.2 um, die 145.37 x 425.52 um (61,857 um2, at most 61,860) | run 18 (as run 16) |
| SLVT share | at most 32% of cells | 18.1% | run 18 (as run 16) |
| Scan chains | at most 1,000 flip-flops | 15 on clk, 1 on reg_clk, at most 488; all 16 flush on the final netlist | run 18 (as run 16) |
| Requests per cycle | at least 0.99 | 1.00 | testbench workload |
| Completions per cycle | at least 0.99 | 1.00 | testbench workload |
| Trapped configuration accesses per cycle | at least 0.2475 | 0.25 | testbench workload |
| Request latency | at most 6 cycles | 6 | testbench workload |
| Completion latency | at most 5 cycles | 5 | testbench workload |
| Static IR drop | at most 3% per rail | VDD 1.87%, VSS 2.21% | run 18 (as run 16) |
| Routing, DRC, LVS | clean | router 0 markers, drc, lvs and routing pass | run 18 (as run 16) |
| Line and branch coverage | 90% | 100% of lines and branches | run 18 (as run 16) |
| Mutants caught | 85%, 70% in control logic | 93.3%, 95% (29 of 30, 96.7%, once the mutant 27 case landed, by `signoff run --only mutants`) | run 18 |
| Power, sustained workload at TT | . | 87.8 mW, of which clock tree 7.3 mW | run 18 (as run 16) |

Revision B's release sign-off (run 21) measured the figures below. Every other
target of the table above is met by revision B as by revision A, within
the same checks.

| Target | Specification | Measured, revision B | Run |
|---|---|---|---|
| Setup at SS | slack >= 0 | +1.2 ps (run 20: -17.1 ps) | run 21 |
| Hold at FF | slack >= 0 | +5.4 ps | run 21 |
| ECO cells added or moved | at most 400 | 220 added, 26 moved or resized, 20 removed (project count); 254 in the sign-off goal | run 21 |
| Frozen macros, pins, grid, clock tree, placement | unchanged | frozen check passes (removed and displaced cells excepted) | run 21 |
| Equivalence with the patched RTL | proved | equiv passes | run 21 |
| ECO size | about 50 to 100 gates and 4 flip-flops | 57 refusal cells (9 on revision A's nets), 42 register buffers, copies for 4 endpoints; no flip-flop, since the refusal needs none | run 21 |

## Repository

| Folder | Contents |
|---|---|
| `doc/` | Specification (`plan.rst`, `interface.rst`), integration notes, design review, protocol models |
| `rtl/` | SystemVerilog, one module per file, with SRAM, clock-gate and synchroniser wrappers; SRAM simulation models in `rtl/models/` |
| `tb/`, `model/` | Self-checking testbench, reference model and the Murphi protocol models |
| `flow/` | SDC, synthesis settings for OpenROAD-flow-scripts and the project's own Tcl stages |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `eco/` | Revision B as a patch of `rtl/` and its testbench runs (`make revb-src`, `make revb-bench`) |
| `runs/` | Run table, run records and layout pictures |
| `scripts/` | Testbench runner and the project's own checks (floorplan, scan flush, reset, final report, revision B registers, ECO cell count, clock arrivals of both revisions) |

## Tools

The project needs OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD,
Yosys (with read_slang), Verilator, KLayout and the machine's sign-off
command `signoff`, which is the project's sign-off: only its verdict
SIGNOFF PASS counts as signed off. The protocol models need the Debian
package `rumur`.

## Commands

| Command | Does |
|---|---|
| `make test` | The test command: `signoff run` of lock, design, testbench, coverage and mutants (CI runs it) |
| `make bench` | The 12 testbench runs through Verilator, with their FIGURE lines |
| `make place` | Synthesis, floorplan, power grid, scan and placement, into `build/flow/` |
| `make early` | `signoff run --early` on the placed database |
| `make flow-check` | Holds the placed design to the floorplan, SLVT and scan targets |
| `make revb-check` | Checks that every pick-stage hit and mse register survives synthesis |
| `make revb-synth` | Synthesises revision B's RTL with revision A's settings, into `build/revb/flow/` |
| `make spare` | Spare cells on the placed database (part of `make gds`), with `build/flow/spare_cells.txt` and the chain list with spare flip-flops |
| `make revb-eco` | Revision B as a metal-only change on the spare cells of revision A's final database, up to global routing, with its formal proof |
| `make revb-gds` | Revision B's detailed routing of the changed nets, final database with revision A's fill, GDS and cell count, into `build/revb/flow/` |
| `make xcheck` | Four-state Icarus simulation of the netlist: no control output unknown after reset |
| `make scan-shift` | Flushes a pseudo-random pattern through every scan chain of the placed netlist (Icarus) |
| `make gds` | Spare cells, clock tree, global and detailed routing, routed repair, final database and GDS |
| `make eco` | Slew, setup and hold repair on the extracted routed database, a buffer halfway along each long net still over the slew limit, and only the changed nets routed again (part of `make gds`) |
| `make handoff` | Hand-off views of both revisions in `build/handoff/ravenna_vhe/` and `build/handoff/ravenna_vhe_revb/` (GDS, LEF abstract, netlist, SPEF, SDC of each mode, Liberty at WC and BC), and `doc/pin_order.csv`, which revision B's pins must match |
| `make signoff` | `make signoff-a` and `make signoff-b`: for each revision the scan flush, reset check and final-report check of the final netlist, then the full `signoff run` of `signoff/ravenna_vhe.toml` or `signoff/ravenna_vhe_revb.toml` (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`), and for revision B the comparison of every register and SRAM clock arrival with revision A's |
| `make check-cases` | Shows each own check failing on its bad input (tests/cases/) |
| `make model` | The two Murphi models (outside CI) |
| `.ci/run` | Everything that CI runs |

`build/` is the only output folder. A stage is rebuilt when the content of
its inputs changes.
