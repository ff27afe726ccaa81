.. ===========================================================================
.. run22_spares_metal_only.rst : spare cells and a metal-only revision B
.. ===========================================================================

=====================================================
Run 22: spare cells and a metal-only revision B
=====================================================

Run 22 rebuilds revision A from an empty build folder with the new spare
stage between placement and the clock tree (doc/plan.rst, section 6.5),
and makes revision B on its final database as a change of metal and via
layers only (section 8). It is the first of the attempts at a metal-only
revision B.

Spare stage
-----------

The first plan (7 masters in the pick group at a 15 um pitch, all RVT,
630 spares) was dropped before the clock tree. Mapped onto it on the
placed database, revision B's copied gates needed 32 OA21x2 and 11 AO21x1
where only the 8 hand-off sites had them, and ABC stopped (status B, a
crash in its mapper) when those masters were withheld. The plan of the
run has a pick group of 10 masters at 12 um and puts the pick, hand-off
and register spares in SLVT, since a threshold cannot change in a
metal-only change. The stage reported:

.. code-block:: text

   design_cells                    53222
   spare_cells                       948
   spare_pct                        1.78
   spare_flops                        26
   handoff_sites                       8
   register_sites                     31
   sites                             118

The 26 spare flip-flops joined the core chains next to their nearest
flop, all chains stay under 1,000 flip-flops, and the tree step clocked
them as plain sinks.

Open spare input (review finding M5)
------------------------------------

One input of a pick spare (spare_pick_347_NAND2x1/A) was taken off its
tie in a copy of the placed database, and ``signoff run --only
structure`` was run on it and on the unchanged copy. The check failed on
the cut input and passed on the copy:

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 16 s
         fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": spare_pick_347_NAND2x1.A
   PASS  structure    7 of 7 items passed, 16 s

The sign-off therefore catches a used spare's input left on no net, and
the project's cell count adds no check of its own for it.

Revision B mapping trials on the placed database
------------------------------------------------

Before the routed database existed, the change was run on the placed
database with spares (global routing left out) and timed on placement
parasitics with ideal clocks. Revision A itself reads +14.0 ps there on
its worst register path (np_credit). The endpoint check of every trial
matched revision B on all 9,595 endpoints, with no cell added, removed
or moved.

=====  ==============================================  ===========  ==========  ========
Trial  Change                                          Spares used  Mean dist.  WNS (ps)
=====  ==============================================  ===========  ==========  ========
a      First plan (RVT); copies mapped only where no   250          19.8 um     -710.1
       spare of their master exists
b      a on the run's plan, still RVT, event gates     240          19.9 um     -688.0
       qualified by the core reset
c      b on SLVT spares                                257          29.4 um     -750.1
d      c, every copied gate mapped by ABC onto the     223          20.3 um     -214.1
       SLVT spare masters
e      d, copies reuse only register nets              277          30.3 um     -466.6
=====  ==============================================  ===========  ==========  ========

In trial a the event registers' copies were chains of 12 RVT gates,
because their data nets carry the synchronous reset that the plain OR
gate did not, so the endpoints were copied instead of gated. In trial c
the RVT general spares served copies that ABC had left alone, up to
133 um away. Trial e loaded every pick register with its own copies and
slowed revision A's paths (TNS -139 ns). Trial d is the mapping of the
run. Its worst path runs from a hit register through six AND2 gates of
the refusal, the leave gate and the stage's OR to np_credit, 1,035 ps
against 821 ps required.

Revision A with spare cells
---------------------------

The flow ran from an empty build folder on 4 threads (detailed routing on
8). The first final database missed setup by 0.6 ps at SS on one window
clock-gate enable, and its sign-off (``make signoff-a
SIGNOFF_FLAGS=--record``, 25 checks passed) failed three checks:

.. code-block:: text

   FAIL  slack   setup/func/SS: -0.000633 ns, forward_sel[0]/QN to g_entry[1].u_gate.u_icg_split289/ENA; 1 of 16861 endpoints
   FAIL  grid    pins: 1844 supply pins are on no net of their kind: spare_pick_465_AND2x2/VDD, ...
   ERROR ir      the current of spare_pick_465_AND2x2 ... and 919 more cannot be counted

The routed repair had left that enable at +5.2 ps on the parasitics
before its nets were routed again, and the final extraction took 5.8 ps
off it. The repair now aims 10 ps past zero (flow/scripts/eco.tcl). The
922 spare gates and ties had no supply connection in the database,
because they are dont_touch and global_connect passes over such cells;
the cells sit on the rails, so LVS and DRC passed. The final stage now
lifts the flag around global_connect. Both fixes rerun only the repair
and final stages.

The second final database (repair margin 10 ps: 39 cells changed, 108
nets rerouted, 0 router markers) fixed the supply pins (grid passes) but
not the enable. Its sign-off read

.. code-block:: text

   FAIL  slack   setup/func/SS: -0.00081 ns, forward_sel[0]/QN to g_entry[1].u_gate.u_icg_split289/ENA; 1 of 16861 endpoints

The repair saw that enable above its 10 ps margin on the parasitics of
the routed database before repair, and the final extraction reads it
0.8 ps short. The path's cells (a BUFx2 at 98 ps driving seven pins, an
OA211x2 of the RVT library at 81 ps) were not changed by the repair, so
the loss lies in the extraction after rerouting, most likely in the
capture clock of the split gate (301 ps), since clock nets that the
repair reroutes lose their CTS rule. This was not diagnosed further in
this run. Revision A 1.1 is therefore not signed off.

The table below compares the second final database with release 1.0
(run 21, equal to run 18). Flow figures are the final report's,
sign-off figures the sign-off's.

======================================  ==================  ==================
Figure                                  Release 1.0         Run 22
======================================  ==================  ==================
Setup at SS, sign-off                   +2.3 ps             -0.8 ps (1 endpoint)
Setup at SS after the tree (flow)       .                   +18.8 ps
Hold at FF, flow                        +5.2 ps             +7.8 ps
Clock-pin slew at TT, sign-off          59.7 ps             59.1 ps (a spare flop)
Port skew clk at SS, sign-off           24.0 ps             26.2 ps
clk insertion at WC, flow               375.8 to 432.1 ps   367.2 to 423.9 ps
clk spread at WC, flow                  56.3 ps             56.8 ps
Design cells, flow                      58,516              57,307 and 948 spares
SLVT share, flow                        18.1%               17.8%
Power at TT, sign-off                   87.82 mW            87.39 mW
Static IR VDD / VSS, sign-off           1.87% / 2.21%       1.86% / 2.20%
======================================  ==================  ==================

The spare flip-flops are judged in this release as the review asked
(M4): the worst clock-pin slew of the design is at one of them
(spare_general_300_SDFHx1/CLK, 59.1 ps against 60 ps), hold in the shift
mode passes, and the scan flush passed on all 16 chains with the spares
(501 flops in the longest chain).

Revision B, attempt 1 of the metal-only change
----------------------------------------------

``make revb-eco`` on the first final database of revision A mapped
revision B onto the spares with no cell added, removed or moved:

.. code-block:: text

   endpoints_changed                      38
   endpoints_unlike_b_after                0
   spares_used                           222
   spare_register_buffers                 31
   gates_remapped_from                   145
   cells_left_unloaded                     3
   nets_rerouted                         418
   spare_distance_mean_um              21.16
   revb_equiv.py: PASS, the netlists are equivalent

Timed with placement parasitics on both databases and the built clock
tree (the only estimate that serves a database whose touched nets have no
wires), revision B reads -424.5 ps at SS on np_credit[2] (TNS -50.5 ns)
and -363.9 ps on the spare0 gate enables, where revision A reads -77.2 ps
on an SRAM read path and no np_credit or pick-gate endpoint below
-14.4 ps. Revision B therefore loses about 410 ps on the refusal's paths,
and detailed routing was not started. The cause is in the refusal cone:
ABC maps it into eight or more gate levels of 2-input spares, because it
takes every database net that the copies reuse as arriving at time zero,
and the gates sit 21 um apart on average because each takes the nearest
free spare of its master. Revision A's np_credit path leaves about
20 ps for the whole refusal. The next attempts need a timing-driven
mapping (arrival-aware, with wider spare masters such as AND3, OR3 and
AOI22 in the pick group) and spares grouped along the pick registers, a
change of the spare plan that reruns revision A.

The second sign-off passed 27 checks, among them equivalence, LVS, DRC,
grid, IR, clocks, electrical and mutants (29 of 30 and 19 of 20), and
failed only slack. It wrote revision A's rows of runs/signoff.csv
(``--record``). The project's checks passed on its final netlist: scan
flush of 16 chains, reset check, final report and SLVT share (17.8%).

.. image:: img/run22_cells.png
   :width: 160

Not run in run 22: detailed routing, final database and sign-off of
revision B, the clock-arrival comparison of the two revisions, and ``make
handoff`` on the 1.1 databases.
