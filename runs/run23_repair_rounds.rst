.. ===========================================================================
.. run23_repair_rounds.rst : two repair rounds and revision B attempt 2
.. ===========================================================================

========================================================
Run 23: two routed repair rounds, revision B attempt 2
========================================================

Run 23 closes revision A 1.1 by a second round of the routed repair, and
makes the second attempt at the metal-only revision B on the result.

Revision A 1.1: second repair round
-----------------------------------

Run 22's sign-off failed by 0.8 ps at one window clock-gate enable. The
path read on the routed database before the repair (9_route) and on the
final database shows the same capture clock at the split gate, so the
clock was not the cause:

.. code-block:: text

   9_route     1182.5 ^ ...g_entry[1].u_gate.u_icg_split289/CLK    slack -7.6
   10_final    1182.8 ^ ...g_entry[1].u_gate.u_icg_split289/CLK    slack -0.8
               652.9 v place12714/Y (BUFx2_ASAP7_75t_L)     98.3 ps, 7 loads
               825.6 v _62738_/Y (OA211x2_ASAP7_75t_R)      81.4 ps

The repair changed 39 cells and routed 108 nets again. It timed the
changed nets on estimates, and their routed wires came out longer, so the
enable that it had left at +10.1 ps read -0.8 ps once extracted. The eco
stage now runs twice (Makefile.flow): the second round repairs on the
extraction of the first round's routing. It read the same -0.8 ps as the
sign-off, changed 2 cells and routed 7 nets again, with 0 router markers:

.. code-block:: text

   eco.tcl: before repair, setup -0.8 ps, hold 7.8 ps, 0 pins over the slew limit
   eco.tcl: after repair, setup 10.4 ps, hold 7.8 ps, 0 pins over the slew limit
   eco.tcl: 2 new, resized or moved cells, 7 nets to route again

``make signoff-a SIGNOFF_FLAGS=--record`` then gave SIGNOFF PASS
ravenna_vhe (28 checks passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record) and wrote revision A's rows of runs/signoff.csv.
Its first run failed slack only because the pending row of run 22's miss
had nothing left under it, and the row was removed. The scan flush of 16
chains, the reset check, the final-report check and the SLVT check passed
on the final netlist.

The table compares with release 1.0 (run 21, equal to run 18) and run 22.

======================================  ==================  ==================  ==================
Figure                                  Release 1.0         Run 22              Run 23
======================================  ==================  ==================  ==================
Setup at SS, sign-off                   +2.3 ps             -0.8 ps             +1.2 ps
Hold at FF, sign-off                    +5.2 ps             +7.8 ps             +7.8 ps
Clock-pin slew at TT, sign-off          59.7 ps             59.1 ps             59.1 ps
Port skew clk at SS, sign-off           24.0 ps             26.2 ps             26.2 ps
clk insertion at WC, flow               375.8 to 432.1 ps   367.2 to 423.9 ps   367.2 to 423.9 ps
clk spread at WC, flow                  56.3 ps             56.8 ps             56.8 ps
Design cells, flow                      58,516              57,307 + 948        57,307 + 948
SLVT share, flow                        18.1%               17.8%               17.8%
Power at TT, sign-off                   87.82 mW            87.39 mW            87.39 mW
Static IR VDD / VSS, sign-off           1.87% / 2.21%       1.86% / 2.20%       1.86% / 2.20%
Mutants caught, sign-off                29/30, 19/20        29/30, 19/20        29/30, 19/20
======================================  ==================  ==================  ==================

Revision B attempt 2: cause of attempt 1's miss
-----------------------------------------------

Two readings of attempt 1's database (run 22) decided the attempt. Both
use placement parasitics with the built tree, as attempt 1 did. Revision A
reads +52.7 ps at the pick clock-gate enables and +71.3 ps at np_credit on
that estimate.

1. With the timing arcs of every pick and general spare disabled, so that
   the refusal costs nothing, the hand-off gates alone left -56.7 ps at
   the spare0 gate enables and -40.0 ps at np_credit. A gate after a
   hand-off net adds its own delay to the latest path of the stage.
2. The refusal ran through 11 spare levels from a hit register to the
   hand-off gate (710 ps). Its first gate was revision A's AND2 _49132_
   (118 ps, 14.4 fF), reused by structure, and ABC kept the chain of
   revision B's window count as five AND2 in a row.

Trials
------

Each trial ran the change on run 22's final database and was timed as
above. Every trial that completed matched revision B at all 9,595
endpoints with no cell added, removed or moved.

=====  =======================================================  ===========  ==========  ============
Trial  Change                                                   Spares used  Mean dist.  WNS (ps)
=====  =======================================================  ===========  ==========  ============
1      Attempt 1 (run 22)                                       222          21.16 um    -424.5
a      Pin search: one gate in front of the pin where revision  .            .           not timed
       A leaves most time after the refusal, endpoint by
       endpoint
b      Hand-off gates take the place of the buffers and         223          13.63 um    -306.3
       inverters on the hand-off nets; spares chosen again
       three times from their neighbours' places
c      b, the refusal reads registers only, ABC maps for the    220          13.65 um    -214.7
       least delay
d      c, ABC balances the copied logic as sums of products     239          16.26 um    -169.4
       first (depth 12 to 10)
e      d, the other copies reuse revision A's gates only        .            .           not timed
       where 100 ps of slack is left
f      as e at 60 ps                                            248          13.68 um    -271.5
=====  =======================================================  ===========  ==========  ============

Trial a placed 32 gates in 26 rounds, each fixing a few patterns of
single endpoints, left 27 of the 38 changed endpoints for copies and then
found no free AND2 spare, so it was dropped. Trial e also ran out of AND2
spares (225 mapped gates). In trial f the refusal shared AND2 gates with
the copy of stage 4's valid register and drove up to 25.6 fF. Trial d is
attempt 2. Its worst paths are revision A's own, through the AND3 _49163_
(164 ps, 20.2 fF), which the copy of stage 4's valid register loads with
four spare inputs, and the refusal reaches the hand-off gates after 10
levels of 2-input spares.

Attempt 2 in the flow
---------------------

``make revb-eco`` ran attempt 2 on run 23's final database and gave the
same figures as trial d. The equivalence proof passed:

.. code-block:: text

   endpoints_changed                      38
   endpoints_unlike_b_after                0
   cells_added                             0
   cells_removed                           0
   cells_moved                             0
   spares_used                           239
   spare_register_buffers                 31
   nets_rerouted                         433
   spare_distance_mean_um              16.26
   revb_equiv.py: PASS, the netlists are equivalent

On the estimate above, attempt 2 reads these worst slacks, against
revision A's on the same database:

=================================  ============  ============
Endpoints                          Revision A    Attempt 2
=================================  ============  ============
Pick clock-gate enables            +52.7 ps      -169.4 ps
np_credit                          +71.3 ps      -119.8 ps
Stage 4 valid register             +333.8 ps     -117.9 ps
np_pending                         +76.2 ps      -97.2 ps
spare_count                        +104.0 ps     -96.3 ps
Event registers                    +119.4 ps     -65.2 ps
Trap queue registers               +71.3 ps      -52.0 ps
broadcast_sent                     +159.5 ps     -50.6 ps
=================================  ============  ============

TNS on this estimate is -16.8 ns, against -0.83 ns for revision A, whose
misses there lie on SRAM read paths that the extraction clears.

Attempt 2 routed and signed off
-------------------------------

Attempt 2 was routed and signed off (``make signoff-b``), so that the
metal-only checks of the release 1.1 job ran on a real database. The
detailed router routed the 432 nets without wires in 1,053 s with 0
markers, and the cell count passed (no cell added, removed, moved or
resized). The sign-off read:

.. code-block:: text

   PASS  frozen       10 of 10 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   FAIL  electrical   9 of 13 items passed
         fail slew/func/SS: 35 pins over; worst spare_pick_413_AND2x2/B 0.5771 ns (at most 0.32)
   OPEN  slack        35 of 36 items passed
         fail setup/func/SS: -0.28242 ns, pick_main[150]$_DFF_P_/QN to u_spare0_gate.u_icg/ENA; 500 of 16861 endpoints miss
   FAIL  goals        7 of 8 items passed
         fail eco_nets_rerouted: 444 (at most 433)
   FAIL  record       18 of 21 items passed
   SIGNOFF FAIL ravenna_vhe_revb (not signed off): 26 passed; failed: electrical, goals, record; open: slack

Hold is +7.4 ps, power 87.42 mW. Setup reads 113 ps worse than on the
placement estimate, because the spares of the refusal lie up to 108 um
apart with no buffer between them, which also puts 35 spare inputs over
the slew limit. The base layers and the clock tree passed the frozen
check (review finding M1). The router rerouted 11 nets beyond the 433
that the change touched, so the goal fails. The record check compares
with release 1.0's revision B, whose figures runs/signoff.csv keeps. The
scan flush of 16 chains, the reset check and the final-report check
passed on revision B's final netlist.

scripts/clock_compare.sh then compared the register and SRAM clock
arrivals of both revisions (M1) and failed:

.. code-block:: text

   DIFF u_req_path.u_pick.pick_main[150]$_DFF_P_/CLK late +12.83 early +7.82 ps, net u_req_path.u_pick.u_main_gate.u_icg_split40_gclk
   DIFF spare_general_12_SDFHx1/CLK late +6.20 early +4.38 ps, net clknet_leaf_218_clk
   CLOCK 7436 pins compared, largest difference 12.83 ps, 7345 over 0.05 ps
   CLOCK FAIL

Almost every register arrives about 6 ps later in revision B, and the
pick registers behind the main entry's clock gate up to 12.8 ps later.
The shift starts at the root buffer: its input arrives at 87.2 ps in
both revisions, its output at 135.3 ps in revision A and 140.7 ps in
revision B, so the wires of the root net or of its neighbours changed in
the ECO route, which the router may do to untouched nets. The net that
changed was not identified in this run.

Every miss of revision B stands in signoff/pending with its figure.

The miss is set by the spare plan. The pick group offers 2-input masters
and AO21, OA21 and AO22 only, about 60 AND2 spares in all, and no buffer
but the register buffers, so the refusal needs 10 levels and a copy from
the registers runs out of spares. Attempt 3 therefore changes the spare
plan and reruns revision A: 3- and 4-input masters (AND3, OR3, NAND3,
NOR3, AOI22, OAI22, OR4) beside the hit registers and the hand-off
drivers, SLVT buffers in the pick group, and more AND2 capacity there.

A first such plan was tried up to global routing after the sign-off:
the general lattice at 36 um and a refusal group of 20 SLVT masters on a
3 x 3 grid at 6 um around the hit registers (1,033 spares, 1.9%). The
tree read +4.4 ps and global routing +2.1 ps on revision A. Revision B on
that database read -184.8 ps on the placement estimate, with 304 spares:
ABC used more of the wider masters than the 9 of each that the grid
offered, and, with those withheld, fell back to 10 levels (np_credit
-122.3 ps). Run 24 gives each wider master 25 spares.

Not run in run 23: ``make handoff`` on the 1.1 databases.
