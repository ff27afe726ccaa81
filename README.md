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

<img src="runs/img/run11_route.png" alt="Routed layout, run 11" width="160">

The routed layout of run 11: shadow SRAMs in the trap band (north), window
SRAMs along both long edges, tag SRAMs and the bus map in the completion
band (south).

## Status

The design is **not signed off**. The RTL is frozen (doc/plan.rst,
section 6.2), and every stage from synthesis to GDS runs from `make
signoff`. The latest full sign-off run (run 11) ended SIGNOFF FAIL with
timing open: setup -44.1 ps at SS and hold -11.7 ps at FF on the routed
database, and eight pins 17 ps over the slew limit. The repair on the
routed database (`make eco`) reaches -10.0 ps and +5.0 ps but its
detailed routing does not yet finish, so it stands outside the chain.
`signoff/pending` lists each item with its figure. It also records that
the locked planned size (100,000 cells) is twice the specification's
50,000. Figures that depend on the SRAMs' typical-only timing views are
estimates.

## Targets and results

The table gives each target of the specification against the latest
measured result and the run that produced it (records in `runs/`). The
testbench figures come from the `make test` run of the landed commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 25 ps | 889 ps, slack >= 0 | -44.1 ps, functional mode, extracted (not met) | run 11 |
| Hold at FF, 10 ps | slack >= 0 | -11.7 ps, extracted (not met) | run 11 |
| Register clock | 4.0 ns, asynchronous | no reg_clk endpoint among the misses | run 11 |
| Scan shift | 100 MHz | setup +560 ps at SS; hold as in the functional mode | run 11 |
| Clock insertion and spread (clk, WC) | . | 613.1 to 676.9 ps, spread 63.7 ps; clock-pin slew 48.7 ps (at most 60) | run 11 |
| Standard cells | about 50,000 | 51,480 synthesised, 60,989 routed with taps, tree and repair | run 11 |
| SRAMs | window, shadow, tag, bus map | 5 + 3 + 4 + 1 = 13 at NUM_VDSP = 10 | run 02 |
| Utilisation | 48% at RTL freeze | 47.95% | run 05 |
| Outline | 1:3 | core 141.05 x 421.2 um, die 145.37 x 425.52 um | run 05 |
| SLVT share | at most 32% of cells | 14.4% | run 11 |
| Scan chains | at most 1,000 flip-flops | 15 on clk, 1 on reg_clk, at most 488; all 16 flush on the final netlist | run 11 |
| Requests per cycle | at least 0.99 | 1.00 | testbench workload |
| Completions per cycle | at least 0.99 | 1.00 | testbench workload |
| Trapped configuration accesses per cycle | at least 0.2475 | 0.25 | testbench workload |
| Request latency | at most 6 cycles | 6 | testbench workload |
| Completion latency | at most 5 cycles | 5 | testbench workload |
| Static IR drop | at most 3% per rail | VDD 1.86%, VSS 2.20% | run 11 |
| Routing, DRC, LVS | clean | router 0 markers, drc, lvs and routing pass | run 11 |
| Line and branch coverage | 90% | 100% of lines and branches | run 11 |
| Mutants caught | 85%, 70% in control logic | 93.3%, 90% | run 11 |
| Power, sustained workload at TT | . | 91.8 mW | run 11 |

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
| `scripts/` | Testbench runner and the project's own checks (floorplan, scan flush, reset, final report, revision B registers) |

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
| `make revb-eco` | Revision B as an ECO on revision A's final database up to global routing, with its formal proof and cell count |
| `make xcheck` | Four-state Icarus simulation of the netlist: no control output unknown after reset |
| `make scan-shift` | Flushes a pseudo-random pattern through every scan chain of the placed netlist (Icarus) |
| `make gds` | Clock tree, global and detailed routing, final database and GDS |
| `make eco` | Setup and hold repair on the routed database, with the changed nets routed again (not yet in the chain to `make gds`) |
| `make handoff` | Hand-off views in `build/handoff/`: GDS, LEF abstract, netlist, SPEF, SDC of each mode, Liberty at WC and BC, and `doc/pin_order.csv` |
| `make signoff` | Scan flush, reset check and final-report check of the final netlist, then the full `signoff run` (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make check-cases` | Shows each own check failing on its bad input (tests/cases/) |
| `make model` | The two Murphi models (outside CI) |
| `.ci/run` | Everything that CI runs |

`build/` is the only output folder. A stage is rebuilt when the content of
its inputs changes.
