.. ===========================================================================
.. run25_tie_bound.rst : bounded spare ties and revision B attempt 4
.. ===========================================================================

=====================================================
Run 25: bounded spare ties, revision B attempt 4
=====================================================

Run 25 rebuilds revision A from the spare stage with a bound on the
inputs of one spare tie, which run 24's slew miss at FF called for, and
runs the revision B stage on the new database with the fixes that
attempt 3's routed paths justify. Attempt 3 was the third attempt of
review finding M3, so release 1.0 stays the released design whatever
this run gives, until a release sign-off of 1.1 passes.

Spare ties
----------

A TIELOx1 now ties at most 48 spare inputs (flow/scripts/spare.tcl). A
refusal site has 45, so each of the 25 refusal sites gets a tie of its
own, and every general and pick site too, while the hand-off and
register spares share a tie within 12 um. The spare stage reported:

.. code-block:: text

   design_cells                    53222
   spare_cells                      1204
   spare_pct                        2.26
   spare_flops                        18
   spare_ties                         97
   tie_inputs_max                     48

Revision B stage
----------------

Attempt 3's routed paths (run 24) gave three causes:

- The trap queue's registers, which have no spare buffer beside them,
  drove two spares 29 and 69 um away (-67.2 ps on revision A's path to
  the bus map).
- On the way to the pick gate enables the leave signal passed a new OA21
  in series before revision A's OR3 (-9.8 ps), and the free signal an
  OA31 with the leave signal on its three-high stack.
- An AND4x1 drove 10 loads and an OR3x1 9 on the way to the credit
  counters (-6.7 ps at np_credit).

The stage now hands a register's new loads to any free spare within
10 um of it, the pick registers' buffers first and otherwise an AND2 or
OR2 with both inputs on the register's output. An OR that reads the
leave signal becomes OA21(leave, refused or rest, permit or rest) on two
ORs of the refusal group, whose x1 masters now count. The free signal's
OR2 becomes an OA21 whose own input takes the later of its two inputs by
revision A's slack, with the refusal joined to the other by an OR2. A
new x1 gate with six or more loads gets a twin, a free spare of its
master on the same inputs, which takes the farther half of the loads.

Each trial below ran the stage on run 24's final revision A database and
timed it in OpenSTA with run 24's extracted parasitics for every
untouched net and the global-route estimate for the touched ones, scaled
by 1.5 and by 2.0 in both resistance and capacitance. The timing script
and the SPEF merge were scratch tools of this run and are not part of
the flow. On attempt 3 itself the routed and extracted result read
-67.2 ps (bus map), -6.7 ps (np_credit) and -9.8 ps (pick gate enables),
close to the scale of 1.5 and better than that of 2.0, so the scale of
2.0 is the margin that the trials were judged by.

==================  ==========  ==========  ==========  ==========  ==========
Worst slack (ps),   Attempt 3   + register  + leave     + free      + twins
scale 1.5 / 2.0                 spares      OR          OA21        (trial 4)
==================  ==========  ==========  ==========  ==========  ==========
Design              -78.7       -2.8        +2.7        +5.0        +5.0
                    -112.0      -60.8       -2.5        -35.3       +5.0
np_credit           -16.6       -2.8        +79.1       +35.9       +91.6
                    -99.0       -60.8       +28.2       -35.3       +70.9
Pick gate enables   -3.4        -2.7        +2.7        +15.2       +17.6
                    -30.0       -12.5       -2.5        -3.6        +13.3
Bus map address     -78.7       +21.6       +21.6       +21.6       +21.6
                    -112.0      +21.5       +21.5       +21.5       +21.5
==================  ==========  ==========  ==========  ==========  ==========

Revision A's worst path on this timing is +5.0 ps (its sign-off
figure), so trial 4 leaves revision A's worst path the worst of the
design at both scales. Attempt 4 below showed that this estimate, as
written to SPEF, leaves some nets of the change without their wire, so
the trial figures are optimistic wherever such a net lies on the path. Trial 4 used 116 spares (36 register outputs, 5
of them on an AND2) and touched 177 nets, and was proved equivalent to
revision B's netlist (revb_equiv.py: PASS, 9,541 outputs compared).

The routing stage gains a near pass. Attempt 3's held pass left 2
shorts on M2, and its free pass then rerouted 46 untouched neighbours.
The near pass frees only the nets that each marker names and the signal
nets with a shape in its box, holds every other net, and writes the
route goal as the touched nets plus those it freed, listed in
reports/9_eco_near_nets.txt. On attempt 3's held database it freed 4
nets besides the touched ones. The free pass now runs only if the near
pass leaves markers.

Revision A 1.1 with bounded ties
--------------------------------

Revision A was rebuilt from the spare stage (``make signoff-a
SIGNOFF_FLAGS=--record``; synthesis, floorplan, grid and placement were up
to date by content). The detailed route ended with 0 markers, and the
two repair rounds read:

.. code-block:: text

   eco.tcl: before repair, setup -6.4 ps, hold -7.9 ps, 0 pins over the slew limit
   eco.tcl: after repair, setup 10.0 ps, hold 5.9 ps, 0 pins over the slew limit
   eco.tcl: before repair, setup 2.4 ps, hold 0.7 ps, 0 pins over the slew limit
   eco.tcl: after repair, setup 10.2 ps, hold 5.9 ps, 0 pins over the slew limit

The first sign-off failed electrical on the two pending rows of run 24's
slew miss alone, which no longer failed. With the rows removed the same
command ended:

.. code-block:: text

   SIGNOFF PASS ravenna_vhe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   electrical slew/func/FF | 0 pins over; worst place10299/A 0.2253 ns (at most 0.32)

The scan flush of all 16 chains (scan_chains_spare.txt), the reset check
(2,100 cycles) and the final-report and SLVT checks passed. The cells of
the final database are drawn below (flow/scripts/layout_image.py).

.. image:: img/run25_cells.png
   :width: 200

The table compares with release 1.0 (run 18, as rebuilt in run 21) and
run 24. Sign-off figures come from each run's ``signoff run``, flow
figures from build/flow/reports/10_final.rpt.

======================================  ==================  ==================  ==================
Figure                                  Release 1.0         Run 24              Run 25
======================================  ==================  ==================  ==================
Verdict                                 SIGNOFF PASS        SIGNOFF FAIL        SIGNOFF PASS
Setup at SS, sign-off                   +2.3 ps             +5.0 ps             +6.0 ps
Hold at FF, sign-off                    +5.2 ps             +5.1 ps             +5.9 ps
Clock-pin slew at TT, sign-off          59.7 ps             58.2 ps             57.6 ps
Port skew clk at SS, sign-off           24.0 ps             22.9 ps             23.3 ps
Slew, worst, sign-off                   0.265 ns at SS      0.3466 ns at FF     0.2867 ns at SS
clk insertion at WC, flow               376 to 432 ps       364.9 to 435.5 ps   361.4 to 436.3 ps
clk spread at WC, flow                  56 ps               70.6 ps             74.9 ps
Design cells + spares, flow             58,516 with taps    57,080 + 1,154      57,142 + 1,204
SLVT share, flow                        18.1%               18.5%               18.5%
Power at TT, sign-off                   87.82 mW            87.30 mW            87.29 mW
Static IR VDD / VSS, sign-off           1.87% / 2.21%       1.86% / 2.20%       1.86% / 2.20%
Mutants caught                          29/30, 19/20        29/30, 19/20        29/30, 19/20
======================================  ==================  ==================  ==================

Revision B attempt 4
--------------------

``make signoff-b SIGNOFF_FLAGS=--record`` ran the stage of trial 4 on
revision A's final database of this run: 116 spares used (36 register
outputs, 5 of them on an AND2), 201 nets touched, equivalence proved.
The held pass left one marker, and the near pass, which then freed the
two nets that it named, cleared it:

.. code-block:: text

   nets_without_wires                    201
   held_pass_markers                       1
   near_pass_nets                          2
   near_pass_markers                       0
   second_pass                             0

The sign-off ended SIGNOFF FAIL ravenna_vhe_revb, 26 passed, with routing,
drc and slack failed. Frozen (base layers and clock tree), equivalence,
LVS, IR, electrical and the goal (202 nets rerouted, at most 203) passed:

.. code-block:: text

   fail setup/func/SS: -0.005945 ns (at least 0), u_req_path.u_pick.pick_pref_hit[5]$_DFF_P_/QN
        to u_req_path.np_credit[2]$_SDFF_PP0_/D; 2 of 16853 endpoints miss, by 0.008252 ns in all
   fail rules/Corner_Spacing/M2: 10 ... _11684_ and _24496_ at 81.168 163.683 um and 7 more
   fail rules/Corner_Spacing/M3: 25 ... _05140_ and revb_net_270 at 87.759 164.760 um and 22 more
   fail rules/Corner_Spacing/M4: 1; rules/Lef58EolKeepOut/M4: 3
   fail rule/M2.S.6: 7; rule/M3.S.6: 13; rule/M4.S.2: 2 (deck)

Every routing and deck error pairs a net that the change touched with a
neighbour that the held pass held. Held as special wiring, the
neighbours are checked by the router with the rules of special wiring
only, so it reported 0 markers. Attempt 3's free pass, with every net an
ordinary wire, had cleared the same kind of error, at the cost of 46
neighbours. The near pass now also frees every signal net with a shape
within 45 nm of the changed nets' wires on the signal layers (2,178 nets
with the touched ones on this database), so that the router checks them
as ordinary wires, and holds the rest and the clock nets. Those freed
nets are not added to the goal: each one that moves counts against it.

The setup miss runs through two gates of the change:

.. code-block:: text

     5   84.4  820.4 ^ spare_refusal_885_AND4x1/Y (AND4x1_ASAP7_75t_SL)
     2   44.3  864.7 v spare_pick_550_NOR2x1/Y (NOR2x1_ASAP7_75t_SL)
     1   53.9  918.6 v spare_handoff_814_OR2x2/Y (OR2x2_ASAP7_75t_SL)
     4   60.3  979.0 v place9644/Y (BUFx6f_ASAP7_75t_L)

The OR2x2 took the place of revision A's BUFx6f place9645, which drives
a 72 um wire to place9644, and the AND4x1 drives 5 loads over 35 um. A
buffer of drive 4 or more on a net wider than 30 um now keeps its drive
with the gate in front, and a new x1 gate with 5 loads gets a twin.
The trial timing of this section had read np_credit at +20.0 ps at the
scale of 2.0: the global-route estimate, written as SPEF, broke the
72 um net into parts with no resistor between them, so the OR2x2 saw
1.2 fF. The placement estimate has no such gap but reads far too slow
(-208.4 ps at np_credit for this attempt at the scale of 2.0), so it
served only to compare the two stages: with the two changes np_credit
read -131.2 ps, the pick gate enables -60.3 against -65.7 ps, and no
group worse.

Revision B attempt 5
--------------------

Attempt 5 reran the stage with both changes (116 spares, 36 register
outputs, 200 nets touched, equivalence proved). Three buffers of
revision A on long wires that the gates had replaced (a BUFx5 on the
hand-off net and two BUFx6f on the queue push nets) now keep their
drive with the gate in front, and the flow's final report read setup
+3.0 ps at WC. The held pass again left one marker; the near
pass freed 1,979 nets and ended with 0 markers after 248 in its first
iterations.

``make signoff-b SIGNOFF_FLAGS=--record`` ended SIGNOFF FAIL
ravenna_vhe_revb, 26 passed, with routing, drc and goals failed. Setup
and hold now pass at every corner (setup +3.0 ps at SS, hold +5.9 ps at
FF), as do frozen, equivalence, LVS, IR and electrical:

.. code-block:: text

   fail rules/Corner_Spacing/M3: 49 ... _00084_ and _12439_ at 94.635 175.147 um and 46 more
   fail rules/Corner_Spacing/M2, M4, M5: 4, 2, 1; rules/Lef58EolKeepOut/M4: 9;
        rules/Lef58SpacingEndOfLine/M4: 3; rules/Metal_Spacing/M4: 1
   fail rule/M2.S.6: 1; rule/M3.S.6: 26; rule/M4.S.2: 2 (deck)
   fail eco_nets_rerouted: 471 (at most 201)

The near pass moved 270 of the nets it freed, and the errors now lie
between freed nets and held nets around the change: the boundary of the
held wiring moved outwards with the freed nets. Attempt 3's free pass,
with every net ordinary, had left none, so the free pass now always
follows the near pass (flow/scripts/revb_route.tcl).

The free pass was then run on attempt 5's near-pass database with the
committed script (``REVB_ROUTE_PASS=free``, the third pass of ``make
revb-run-route``), followed by ``make revb-run-gds``, the scan flush,
reset and final-report checks, ``signoff run
signoff/ravenna_vhe_revb.toml -j 8 --out build/signoff/revb --record``
and scripts/clock_compare.sh, the commands of ``make signoff-b``. The
held and near passes of that script are those that attempt 5 ran. The
router found 13 errors with every net ordinary and cleared them in three
iterations (0 markers). The sign-off ended:

.. code-block:: text

   SIGNOFF FAIL ravenna_vhe_revb (not signed off): 28 passed; failed: goals
   fail eco_nets_rerouted: 523 (at most 201)
   CLOCK 7428 pins compared, largest difference 3.44 ps, 7327 over 0.05 ps
   DIFF u_req_path.u_pick.pick_main[150]$_DFF_P_/CLK late +3.44 early +1.83 ps, net u_req_path.u_pick.u_main_gate.u_icg_split40_gclk

Routing, DRC, slack (setup +3.0 ps at SS, hold +5.9 ps at FF), frozen,
equivalence, LVS, IR, electrical and mutants pass; the scan flush of 16
chains and the reset check pass. Only the bound on rerouted nets and the
project's clock comparison fail: the free pass moved 322 nets that the
change did not touch, clock nets among them. This is the best metal-only
revision B so far, and runs/signoff.csv holds its figures.

The table compares the three routed attempts.

========================  ============  ====================  ============
Revision B                Attempt 3     Attempt 4             Attempt 5
========================  ============  ====================  ============
Setup at SS               -67.2 ps      -5.9 ps               +3.0 ps
Hold at FF                +5.1 ps       +5.9 ps               +5.9 ps
Spares used               100           116                   116
Nets touched              162           201                   200
Nets rerouted (bound)     208 (162)     202 (203)             523 (201)
Routing, deck errors      0, 0          39, 22                0, 0
Clock difference, most    2.55 ps       not run               3.44 ps
Checks failed             slack, goals  routing, drc, slack   goals
========================  ============  ====================  ============

Not done in this run: a release sign-off from a clean checkout, and
``make handoff`` on run 25's databases. Review finding M3 allowed three
attempts at the metal-only revision B; attempts 4 and 5 followed from
the reports of attempt 3 and 4, and neither signs off, so release 1.0
stays the released design.
