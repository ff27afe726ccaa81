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

<img src="runs/img/run28_cells.png" alt="Placed and routed cells, run 28" width="160">

The routed block of run 28, drawn from its final database before fill:
shadow SRAMs in the trap band (north), window SRAMs along both long
edges, tag SRAMs and the bus map in the completion band (south), logic
cells in blue, flip-flops in orange and clock-tree cells in green.

## Status

The design at this commit mends three faults of release 1.0's RTL,
which both of its revisions carry:

- IO Write, the AtomicOps and Deferrable Memory Write from the host are
  non-posted and get an Unsupported Request completion; release 1.0
  dropped them with no completion (run 26, `runs/run26_rtl_mends.rst`).
- The completion timer skips a cycle for every cycle in which freq, fcpl
  or hcpl is stalled, so no tag expires while its request or a
  completion of it waits in the block. In release 1.0 a completion could
  reach the wrong request after a stall of freq or fcpl (run 26), and
  completions taken from the fabric were dropped behind a held hcpl
  (run 28, `runs/run28_hcpl_stall.rst`).

Run 28 rebuilt both revisions from synthesis. Revision B is made on
revision A's final database by adding cells, as release 1.0 did. The
final stage of both now swaps gates of paths that miss 10 ps to their
SLVT twins on the extraction of the routed repair, which needs no
routing. The sign-off results are below.

| Configuration | Command | Verdict |
|---|---|---|
| ravenna_vhe (revision A) | `make signoff-a SIGNOFF_FLAGS=--record` | SIGNOFF PASS, 28 passed |
| ravenna_vhe_revb (revision B) | `make signoff-b SIGNOFF_FLAGS=--record` | SIGNOFF PASS, 29 passed |

Both revisions of run 28 sign off, each from the flow's stages in this
build folder, and `signoff/pending` is empty. The scan flush of 16
chains, the four-state reset check and the final-report and SLVT checks
passed on both final netlists.
`runs/signoff.csv` holds both revisions' figures from run 28. Neither
verdict comes from one `make signoff` of a clean checkout, which was
not run.

**Release 1.0** (commit a284e74) signed off both revisions with the
release bars, but it carries all three RTL faults. Release 1.1's metal-only
revision B missed in five attempts (runs 22 to 25); its spare stage and
change and route scripts are kept in `eco/metal_only/`, outside the
build and CI, and run at commit d9e8e87.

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
- The testbench counts the completion timer in cycles with no stall,
  where the block skips the cycle after each stall; its margins allow
  for the difference. The stall cases do not reach a reset during a
  stall, CPL_TIMEOUT other than 1, hcpl held by built completions alone,
  or a stall that ends close to a tick. The hcpl_hold case puts at most
  four of its completions at risk, since the two in the output buffer
  have their tags freed already.
- In the backpressure run the fcpl stall comes only from a held hcpl,
  which now stops the timer by itself, so that run no longer needs the
  fcpl term of the stall. A copy of the RTL without that term fails the
  races run only.
- The rewrite-rate case at the end of the races run times each rewrite
  against interface section 9 with fcpl offered in every cycle. A host
  write's bound leaves the RTL 6 cycles, so a slowdown below about 0.1
  cycle per entry passes. A register write's fixed part of 83 cycles is
  about 57 more than the RTL uses, and cleared entries are timed only
  through register writes, so they could take about 5.5 cycles each
  unseen. The completion count clears its limit by 3 in two of the
  rewrites. The case uses one range of 56 buses on one vDSP, and no
  rewrite wraps past bus 255, clears present or meets a BUSMAP_DATA read.
- Mutants 9 and 92 of the sign-off's draw are equivalent at the ports
  (doc/plan.rst, section 9). In `make test` on the commit that adds the
  rewrite-rate case they are listed as hung, and so counted as caught
  (30 of 30 and 20 of 20), because the registers run outlasts the 10 s
  of CPU time that the command allows each mutant run. Alone, that run
  takes 9.4 s on the mutant build with no mutant on, and 8.0 to 10.6 s
  with four copies running side by side, so the same limit can also
  stop it with no mutant on and fail the check. Run without the limit,
  both mutants give BENCH PASS. Revision B's draw in run 26
  also left mutant 1 (a bit of bank 3's group_last_q inverted), which
  the tag_fragments case at the end of the ordering run now catches. That
  case does not reach the stored highest offsets of tag groups 0 to 7.
- The final stage chooses clock gates for SLVT by their register clock
  slew at WC (78 ps), because the flow does not time TT, where the
  sign-off applies the 60 ps limit.
- The races run's cases other than the full bank bound the scrub's free
  in the timer's cycles, which is looser than the 512 clk cycles of
  interface section 5.1 while fcpl or hcpl stalls (doc/plan.rst,
  section 9).
- `make handoff` ran on run 28's databases, and revision B's pin order
  matched `doc/pin_order.csv`.
- The final stage swaps gates to SLVT only on paths that miss 10 ps at
  WC, and revision B's gds stage swaps registers only where their hold
  paths keep 20 ps at BC. The flow does not time TT, and the sign-off's
  TT and FF figures are the only check of the swaps there.
- `flow/scripts/revb_vt.tcl` writes revision B's routed repair database
  back in place, so `build/revb/flow/9_eco.odb` holds its swaps after
  `make revb-gds`. Run again, it finds them made and changes nothing.

The outline was fixed at RTL freeze (doc/plan.rst, section 6.2). One
later RTL change, the window write-back select, has its reason from run
11's timing in section 4 of the plan. Figures that depend on the SRAMs'
typical-only timing views are estimates.

## Targets and results

The table gives each target of the specification against revision A of
run 28, from `make signoff-a SIGNOFF_FLAGS=--record` and the flow's final
report. The testbench figures come from the `make test` run of the
landed commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 25 ps | 889 ps, slack >= 0 | +9.3 ps, functional mode, extracted | run 28 |
| Hold at FF, 10 ps | slack >= 0 | +6.1 ps at FF, +15.7 ps at TT, extracted | run 28 |
| Register clock | 4.0 ns, asynchronous | slack passes in every mode and corner | run 28 |
| Scan shift | 100 MHz | setup +536.1 ps at SS; hold as in the functional mode | run 28 |
| Clock insertion and spread (clk, WC) | . | 375.5 to 437.3 ps, mean 395.1 ps, spread 61.8 ps (flow's final report) | run 28 |
| Port skew (clk) | at most 5% of the period, 44.45 ps | 20.4 ps at SS, 18.6 ps at TT, 17.6 ps at FF | run 28 |
| Clock-pin slew | at most 60 ps at TT | 55.4 ps | run 28 |
| Slew | at most 0.32 ns | 0.283 ns at SS, 0.247 ns at TT, 0.237 ns at FF | run 28 |
| Standard cells | about 50,000 | 51,484 synthesised (at most 75,000), 58,923 routed with taps, tree and repair | run 28 |
| SRAMs | window, shadow, tag, bus map | 5 + 3 + 4 + 1 = 13 at NUM_VDSP = 10 | run 02 |
| Utilisation | 48% at RTL freeze | 48.11% placed, 48.9% of the core routed | run 28 |
| Outline | 1:3 | core 141.05 x 421.2 um, die 145.37 x 425.52 um (61,857 um2, at most 61,860) | run 28 |
| SLVT share | at most 32% of cells | 13.0% | run 28 |
| Scan chains | at most 1,000 flip-flops | 15 on clk, 1 on reg_clk, at most 488; all 16 flush on the final netlist | run 28 |
| Requests per cycle | at least 0.99 | 1.00 | testbench workload |
| Completions per cycle | at least 0.99 | 1.00 | testbench workload |
| Trapped configuration accesses per cycle | at least 0.2475 | 0.25 | testbench workload |
| Request latency | at most 6 cycles | 6 | testbench workload |
| Completion latency | at most 5 cycles | 5 | testbench workload |
| Static IR drop | at most 3% per rail | VDD 1.86%, VSS 2.20% | run 28 |
| Routing, DRC, LVS | clean | router 0 markers, drc, lvs and routing pass | run 28 |
| Line and branch coverage | 90% | 100% of lines and branches | run 28 |
| Mutants caught | 85%, 70% in control logic | 96.7% (29 of 30), 95% (19 of 20) | run 28 |
| Power, sustained workload at TT | . | 87.55 mW, of which clock tree 7.07 mW | run 28 |

Revision B of run 28 measured the figures below. Every other target of
the table above is met by revision B as by revision A, within the same
checks.

| Target | Specification | Measured, revision B | Run |
|---|---|---|---|
| Setup at SS | slack >= 0 | +13.2 ps | run 28 |
| Hold at FF | slack >= 0 | +7.1 ps | run 28 |
| Port skew (clk) | at most 44.45 ps | 20.5 ps at SS, 18.6 ps at TT, 17.6 ps at FF | run 28 |
| ECO cells added or moved | at most 400 | 250 added, 111 moved or resized, 19 removed (project count); eco_cells_changed 382 of 400 in the sign-off goal | run 28 |
| Frozen macros, pins, grid, clock tree, placement | unchanged | frozen check passes (removed and displaced cells excepted) | run 28 |
| Equivalence with the patched RTL | proved | equiv and rtl pass | run 28 |
| Mutants caught | 85%, 70% in control logic | 96.7% (29 of 30), 95% (19 of 20) | run 28 |
| ECO size | about 50 to 100 gates and 4 flip-flops | 50 refusal cells (6 on revision A's nets), 50 register buffers, copies for 4 endpoints; no flip-flop, since the refusal needs none | run 28 |

## Repository

| Folder | Contents |
|---|---|
| `doc/` | Specification (`plan.rst`, `interface.rst`), integration notes, design review, protocol models |
| `rtl/` | SystemVerilog, one module per file, with SRAM, clock-gate and synchroniser wrappers; SRAM simulation models in `rtl/models/` |
| `tb/`, `model/` | Self-checking testbench, reference model and the Murphi protocol models |
| `flow/` | SDC, synthesis settings for OpenROAD-flow-scripts and the project's own Tcl stages |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `eco/` | Revision B as a patch of `rtl/` and its testbench runs (`make revb-src`, `make revb-bench`); `eco/metal_only/` holds release 1.1's metal-only stages, outside the build |
| `runs/` | Run table, run records and layout pictures |
| `scripts/` | Testbench runner and the project's own checks (floorplan, scan flush, reset, final report, revision B registers, ECO cell count, and the clock arrivals of both revisions, which only the metal-only stages use) |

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
| `make revb-eco` | Revision B's logic on revision A's final database, up to global routing, with its formal proof |
| `make revb-gds` | Revision B's repair on extracted parasitics and routing of the changed nets, SLVT launching registers and gates where the routed timing needs them, fill, final database, GDS and cell count, into `build/revb/flow/` |
| `make xcheck` | Four-state Icarus simulation of the netlist: no control output unknown after reset |
| `make scan-shift` | Flushes a pseudo-random pattern through every scan chain of the placed netlist (Icarus) |
| `make gds` | Clock tree, global and detailed routing, routed repair in one round, final database with SLVT clock gates and gates where the routed timing needs them, and GDS |
| `make eco` | Slew, setup and hold repair on the extracted routed database, a buffer halfway along each long net still over the slew limit, and only the changed nets routed again (part of `make gds`) |
| `make handoff` | Hand-off views of both revisions in `build/handoff/ravenna_vhe/` and `build/handoff/ravenna_vhe_revb/` (GDS, LEF abstract, netlist, SPEF, SDC of each mode, Liberty at WC and BC), and `doc/pin_order.csv`, which revision B's pins must match |
| `make signoff` | `make signoff-a` and `make signoff-b`: for each revision the scan flush, reset check and final-report check of the final netlist, then the full `signoff run` of `signoff/ravenna_vhe.toml` or `signoff/ravenna_vhe_revb.toml` (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make check-cases` | Shows each own check failing on its bad input (tests/cases/) |
| `make model` | The two Murphi models (outside CI) |
| `.ci/run` | Everything that CI runs |

`build/` is the only output folder. A stage is rebuilt when the content of
its inputs changes.
