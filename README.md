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

<img src="runs/img/run05_place.png" alt="Placed layout, run 05" width="160">

The placed layout of run 05: shadow SRAMs in the trap band (north), window
SRAMs along both long edges, tag SRAMs and the bus map in the completion
band (south).

## Status

The design is **not signed off**. The RTL, testbench, protocol models,
constraints and the flow through placement are in place and meet their
targets. The clock tree and global routing have been run once (runs 06
and 07) and miss setup by 208 ps, mostly at the late-clocked shadow SRAMs
and the pick stage's clock gate. The first detailed routing was stopped
with 15,368 router markers after its first pass (run 08), so no GDS and no
full sign-off run exist yet. Timing in the table rests on placement with
ideal clocks, and every figure that depends on the SRAMs' typical-only
timing views is an estimate. `signoff/pending`
lists what is not met. It also records that the locked planned size
(100,000 cells) is twice the specification's 50,000.

## Targets and results

The table gives each target of the specification against the latest
measured result and the run that produced it (records in `runs/`). The
implementation figures come from commit 08a0068, whose RTL and flow are
unchanged since, and the testbench figures from the `make test` run of
the landed commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 25 ps | 889 ps, slack >= 0 | +7.4 ps after placement, ideal clocks | run 05 |
| Hold at FF, 10 ps | slack >= 0 | +12.5 ps after placement, ideal clocks | run 05 |
| Register clock | 4.0 ns, asynchronous | +1,565 ps setup after global routing | run 07 |
| Setup after clock tree and global routing | slack >= 0 | -207.7 ps, TNS -212.9 ns (not met) | run 07 |
| Clock insertion and spread (clk, WC) | . | 404 to 530 ps, spread 127 ps | run 07 |
| Standard cells | about 50,000 | 51,480 synthesised, 53,796 placed with taps and buffers | run 05 |
| SRAMs | window, shadow, tag, bus map | 5 + 3 + 4 + 1 = 13 at NUM_VDSP = 10 | run 02 |
| Utilisation | 48% | 47.95% | run 05 |
| Outline | 1:3 | core 141.05 x 421.2 um | run 05 |
| SLVT share | at most 32% of cells | 11.7% (taps left out) | run 05 |
| Scan chains | at most 1,000 flip-flops | 15 x 488 or fewer on clk, 85 on reg_clk; all 16 flush (make scan-shift) | run 05 |
| Requests per cycle | at least 0.99 | 1.00 | testbench workload |
| Completions per cycle | at least 0.99 | 1.00 | testbench workload |
| Trapped configuration accesses per cycle | at least 0.2475 | 0.25 | testbench workload |
| Request latency | at most 6 cycles | 6 | testbench workload |
| Completion latency | at most 5 cycles | 5 | testbench workload |
| Static IR drop | at most 3% per rail | not run | . |
| Routing, DRC, LVS, antennas | clean | not run | . |

## Repository

| Folder | Contents |
|---|---|
| `doc/` | Specification (`plan.rst`, `interface.rst`), integration notes, design review, protocol models |
| `rtl/` | SystemVerilog, one module per file, with SRAM, clock-gate and synchroniser wrappers; SRAM simulation models in `rtl/models/` |
| `tb/`, `model/` | Self-checking testbench, reference model and the Murphi protocol models |
| `flow/` | SDC, synthesis settings for OpenROAD-flow-scripts and the project's own Tcl stages |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `runs/` | Run table, run records and layout pictures |
| `scripts/` | Testbench runner and the floorplan check |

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
| `make xcheck` | Four-state Icarus simulation of the netlist: no control output unknown after reset |
| `make scan-shift` | Flushes a pseudo-random pattern through every scan chain of the placed netlist (Icarus) |
| `make gds` | Clock tree, global and detailed routing, final database and GDS |
| `make signoff` | Scan flush and reset check of the final netlist, then the full `signoff run` |
| `make check-cases` | Shows each own check failing on its bad input (tests/cases/) |
| `make model` | The two Murphi models (outside CI) |
| `.ci/run` | Everything that CI runs |

`build/` is the only output folder. A stage is rebuilt when the content of
its inputs changes.
