.. ===========================================================================
.. run27_clock_tree.rst : tree buffers moved to their loads
.. ===========================================================================

==================================================
Run 27: tree buffers moved to their loads
==================================================

Run 27 rebuilds revision A from the clock tree on run 26's placement,
with changes at the tree step, the routed repair and the final stage,
and makes revision B on it as run 26 did.

Cause
-----

Run 26 missed the port skew limit (54.96 ps against 44.45 ps) and the
slew limit (0.3299 ns against 0.32 ns) at FF, both on the leaves of
clknet_4_0_0_clk. A probe of run 26's tree database listed every tree
buffer with the Manhattan distance to its farthest load. The upper
levels reached 30 to 47 um, but six of the sixteen level-4 buffers stood
far from their loads:

.. code-block:: text

   clkbuf_4_0_0_clk  at  72.6  92.1 loads 18 box-center  32.9  35.6 far 118.2
   clkbuf_4_1_0_clk  at  72.6  91.8 loads 26 box-center  70.6  49.3 far  92.4
   clkbuf_4_3_0_clk  at  10.1  84.0 loads 14 box-center  54.3  89.6 far  86.3
   clkbuf_4_6_0_clk  at  58.8 181.2 loads  9 box-center  56.9 233.7 far 142.5
   clkbuf_4_7_0_clk  at  61.7 179.0 loads 10 box-center  65.2 187.4 far  61.9
   clkbuf_4_10_0_clk at  85.2 180.9 loads 13 box-center  88.5 208.3 far  62.1

Two of them sat on top of each other on the spine, beside their parent's
other child. Where a branch point of the tree falls on a macro, the
tree builder leaves the buffer away from its loads, and the leaf buffers
then hang on one long wire from it.

Fix
---

cts.tcl now moves every tree buffer whose farthest load lies beyond
55 um (clock_buffer_reach) to the middle of its loads' bounding box,
stepped off any macro and its halo, before the leaves are balanced. The
positions are all read from the tree as built, so the level above does
not move. The six buffers above were moved, and the long wire now runs
to one buffer input. At the tree step:

=================================  ===========  ===========
Figure (tree step, placement RC)   Run 26       Run 27
=================================  ===========  ===========
Leaves before balance, WC (ps)     347 to 517   347 to 481
Leaves after balance, WC (ps)      433 to 516   413 to 476
Leaf delay buffers                 794          530
clk insertion, BC (ps)             230 to 308   224 to 259
Setup, WC (ps)                     -35.3        +21.0
=================================  ===========  ===========

Routed repair
-------------

Global routing had no overflow and read +10.6 ps of setup and +14.6 ps
of hold after its repair. Detailed routing on 8 threads ended with 0
markers (18,813, 2,223, 1,593, 75, 15, 13, 13, then 0). The repair on
extracted parasitics then ran its two rounds, each aiming 10 ps past
zero:

.. code-block:: text

   eco.tcl: before repair, setup -2.5 ps, hold 1.6 ps, 4 pins over the slew limit
   eco.tcl: after repair, setup 10.0 ps, hold 5.2 ps, 0 pins over the slew limit
   eco.tcl: before repair, setup -2.7 ps, hold 5.2 ps, 0 pins over the slew limit
   eco.tcl: after repair, setup 10.3 ps, hold 5.2 ps, 0 pins over the slew limit

and the final stage read -5.0 ps (21.1 ps in all). Each round lost what
it had gained once its changed nets were routed: 12.7 ps in the first,
15.3 ps in the second, as revision B's one round lost 15.7 ps in run 26.
The worst path after routing, use_ram[2] to bmap_job_new[0], is launched
from a leaf at 428.8 ps and captured at 338.3 ps.

The margin of the routed repair moved to its own settings file and was
raised to 25 ps (revision B's round to 20 ps, because its cell changes
count against the limit). The first round then read +22.0 ps after
repair and +6.1 ps once routed. The second round stopped in
repair_timing:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'fanout14759/Y' and net 'net14758' at grid (92625, 165015): found
   route to 1 pins, expected 2

This is the error that stopped revision B's second round in run 26. The
stage now runs one round, as revision B's always has. The tree, global
route and detailed route stages were not run again for the margin
change, because they read none of the moved settings.

First sign-off
--------------

``make signoff-a SIGNOFF_FLAGS=--record`` on that database passed setup
(+6.1 ps at SS), hold (+5.1 ps at FF), the slew limit at every corner
and port skew at SS and FF, and failed only the clock checks at TT:

.. code-block:: text

   FAIL  clocks       13 of 17 items passed, 824 s
         fail slew/func/TT: 61.038 ps (at most 60),
         u_req_path.u_rewrite.stage_hdr[21]$_DFF_P_/CLK; 5 of 7398 pins over
         fail port_skew/func/TT/clk: 0.044584 ns (at most 0.04445),
         u_cpl_path.tag_hold[25]$_DFFE_PP_/CLK at 0.3271, mean 0.2825;
         1 of 1074 port registers over

The port skew read 43.0 ps at SS, 44.6 ps at TT and 42.9 ps at FF (run
26: 28.5, 43.3 and 55.0 ps). The five slow clock pins are registers of
the clock-gate copy u_stage_gate.u_icg_split232 (ICGx4), whose 9
registers spread over 52 by 29 um, because the gate split counts
registers and not distance. tag_hold[25] sits on clkbuf_leaf_211_clk,
which the leaf balance delayed by one BUFx2 stage (leaf_clkdly_270). A
timing session on the final database at WC found eight leaves of the
south-west corner delayed that way, 43 to 48 ps after the mean.

The flow times WC and BC only. In a timing session on the final
database with the TT and FF views, the SLVT twin of the gate (same
footprint and pins) took its registers' clock slew from 61.0 to 52.5 ps
at TT, and the SLVT twin of leaf_clkdly_270 moved tag_hold[25] 26 ps
earlier, with the worst hold at FF unchanged (+5.1 ps). The final stage
now swaps every clock gate whose registers see more than 78 ps of
clock slew at WC (two gates, at 79.4 and 81.9 ps). A rule for the delay
stages was tried on the port registers that the paths from and to the
ports end on (1,131 registers), but tag_hold is not among them, so the
sign-off counts its port registers in another way, and the rule was
taken out again. The port skew at TT stays in the pending list, with a
fix at the tree step.

Revision A sign-off
-------------------

With the two gates swapped, the final stage read +6.1 ps of setup at WC
and +5.1 ps of hold at BC, and ``make signoff-a SIGNOFF_FLAGS=--record``
ran the scan flush of 16 chains (pass), the four-state reset check
(pass), the final-report and SLVT checks (pass) and the sign-off:

.. code-block:: text

   OPEN  clocks       15 of 16 items passed, 848 s
         fail port_skew/func/TT/clk: 0.044606 ns (at most 0.04445),
         u_cpl_path.tag_hold[25]$_DFFE_PP_/CLK at 0.3271, mean 0.2825;
         1 of 1074 port registers over [open: ...]
   SIGNOFF OPEN ravenna_vhe (not signed off): 27 passed; open: clocks

=====================================  ==============  ==============
Figure (sign-off)                      Run 26          Run 27
=====================================  ==============  ==============
Setup at SS (ps)                       +11.8           +6.1
Hold at FF (ps)                        +5.2            +5.1
Port skew, clk, SS / TT / FF (ps)      28.5/43.3/55.0  43.0/44.6/43.0
Clock-pin slew at TT (ps)              57.0            53.8
Worst slew at FF (ns)                  0.3299          0.243
Power at TT (mW)                       88.05           87.49
Clock tree power (mW)                  7.48            6.95
IR drop, VDD / VSS (%)                 1.86/2.20       1.86/2.19
Cells, routed                          59,319          58,230
SLVT cells (%)                         16.2            17.0
=====================================  ==============  ==============

Every other check passed: DRC, LVS, routing, IR, coverage (100%),
mutants (29 of 30, 19 of 20), equivalence and the rest. The port skew
at TT stays open in signoff/pending. A rebuild from the tree with a
shorter last delay stage for the late leaves was not run.


Revision B
----------

``make revb-gds`` ran release 1.0's revision B stage on the final
database above. It found 38 of 9,596 endpoints changed, built the
refusal with 59 cells (9 on revision A's nets), buffered the pick
registers that feed it (68 buffers) and was proved equivalent to
revision B's netlist (9,542 outputs). On placement parasitics the
changed endpoints read -11.4 ps after sizing and the design -87.0 ps.
The repair on extracted parasitics, aimed 20 ps past zero, read +6.1 ps
before and +10.5 ps after (22 cells changed, 61 nets routed again).
Once routed, the final stage read -26.5 ps (821 ps in all), on revision
A's paths from use_ram[2]:

.. code-block:: text

   Startpoint: u_req_path.u_window_lookup.use_ram[2]$_DFF_P_
   Endpoint: u_req_path.bmap_job_new[0]$_DFFE_PP_
                  -26.5   slack (VIOLATED)

``make signoff-b SIGNOFF_FLAGS=--record``:

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 471 s
         fail setup/func/SS: -0.02647 ns (at least 0),
         u_req_path.u_window_lookup.use_ram[2]$_DFF_P_/QN to
         u_req_path.bmap_job_new[0]$_DFFE_PP_/D; 86 of 16837 endpoints miss
   OPEN  clocks       15 of 16 items passed, 980 s
         fail port_skew/func/TT/clk: 0.044506 ns (at most 0.04445)
   PASS  frozen       11 of 11 items passed, 231 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF OPEN ravenna_vhe_revb (not signed off): 27 passed; open:
   slack, clocks

Frozen, equivalence, rtl, LVS, DRC, routing, IR (VDD 1.86%, VSS 2.19%)
and the goals (eco_cells_changed 354 of 400) passed, with hold +5.1 ps
at FF and power 87.49 mW. The scan flush, the reset check and the
final-report check passed on revision B's netlist. The mutant draw on
revision B's RTL caught 29 of 30 and 19 of 20; mutant 1 of run 26's draw
is now caught by the tag_fragments case. The row for revision B's setup
was written from the final stage's figure before the sign-off started,
so it reads OPEN.

The paths that miss are revision A's, which revision A closes at
+6.1 ps, and the cause of the loss was not found in this run. ``make
handoff`` built the views of both revisions from these databases, and
revision B's pin order matched doc/pin_order.csv.

Not run: a rebuild from the tree with a shorter last delay stage for the
late leaves, a diagnosis of revision B's use_ram[2] paths, and a release
sign-off from a clean checkout.
