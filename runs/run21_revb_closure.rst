.. ===========================================================================
.. run21_revb_closure.rst : revision B setup closure after the refusal ECO
.. ===========================================================================

=====================================================
Run 21: revision B setup closure
=====================================================

Run 21 rebuilds revision A from an empty build folder on a new machine
and makes the revision B ECO on it three times. Revision A came out as
run 18 (58,516 cells, setup +2.3 ps at SS, hold +5.2 ps at FF, flow
STA on the extracted parasitics). Run 20 had missed setup by 17.1 ps on
the spare0 gate enables, behind two BUFx3 that the sizing step had put
in front of their merged OA21.

Trial 1: sizing without buffering
---------------------------------

With ``repair_timing -skip_buffering`` in the sizing step, the spare0
buffers went away, but setup fell to -33.6 ps (TNS -0.924 ns) on all
three entries' enables. The refusal cone reads the decoded type of the
pick header (net _12398_, an OR4x2 of revision A), which now drove 15
pins and 15.9 fF instead of 7 pins and 6.0 fF, so revision A's enable
path arrived 57 ps later at _49259_. Run 20's buffering had kept that
load off the path. The UR push copy also missed at np_credit by
12.2 ps, through an unbuffered SDFHx1 hit register (157 ps).

.. code-block:: text

   revision A                             trial 1
   _49090_/Y (INVx3)    4 pins   566.7    _49090_/Y (INVx6)    7 pins   584.2
   _49102_/Y (OR4x2)    7 pins   623.2    _49102_/Y (OR4x2)   15 pins   661.7
   _49259_/Y (AO221x1)           920.2    _49259_/Y (AO221x2)           977.7

Trial 2: repair buffers taken out in front of the hand-off gates
----------------------------------------------------------------

The sizing step keeps buffering, and afterwards every repair buffer
between revision A's logic and a hand-off gate is removed again
(rebuffer18437, rebuffer18440 and rebuffer18441 here). Buffers on the
refusal nets stay. The changed endpoints then read +9.7 ps on placement
parasitics, and on the extracted parasitics after routing:

.. code-block:: text

   SLACK   -0.8   1 u_req_path.u_pick.ev_ur$_SDFF_PN0_/D
   SLACK   -0.3   6 u_req_path.u_pick.u_spare1_gate.u_icg*/ENA
   SLACK   +1.0   7 u_req_path.u_pick.u_main_gate.u_icg*/ENA
   SLACK   +2.5   2 u_req_path.np_credit[*]$_SDFF_PP0_/D
   (spare0 enables over +10 ps)

The UR event copy reads through two OR3x1 of the RVT library (69 and
71 ps), which the sizing step left alone at placement parasitics.

Trial 3: setup repair on the extracted parasitics
-------------------------------------------------

The revision B route stage now runs the setup repair of the routed
stage as well (``ECO_SETUP_REPAIR=1``), at the flow's 5 ps margin. It
found 8 endpoints under the margin, resized 4 cells and added one
buffer.

Its final database (58,717 cells, ``make revb-gds``) reads +1.2 ps of
setup at SS and +5.4 ps of hold at FF in the flow STA, and the timing
groups of the sign-off agree (``signoff run --only timing --record``):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   figures: period_ns=0.889 setup_slack_ns=0.001244 hold_slack_ns=0.005407
            timed_endpoints=34326

The cell count passes: 220 cells added, 26 moved or resized and 20
removed against revision A, 3 of them displaced, within the limit of 400.
Equivalence with revision B's netlist was proved after the logic change.

======================  ==========  ==========  ==========  ==========
Figure                  Run 20      Trial 1     Trial 2     Trial 3
======================  ==========  ==========  ==========  ==========
Setup at SS             -17.1 ps    -33.6 ps    -0.8 ps     +1.2 ps
Setup TNS               -0.058 ns   -0.924 ns   -0.001 ns   0
Hold at FF              +5.4 ps     +5.3 ps     +5.0 ps     +5.4 ps
Cells added             223         204         220         220
Cells moved or resized  26          21          26          26
Cells removed           20          20          20          20
======================  ==========  ==========  ==========  ==========

The route stage's stamp does not cover the Makefile's recipe, so the
change of ``ECO_SETUP_REPAIR`` alone did not rerun the stage, and its
stamp and the final stamp were removed by hand for trial 3. A build from
an empty folder runs every stage.

Release sign-off
----------------

One ``make signoff SIGNOFF_FLAGS=--release`` on commit a284e74, with the
build of this run, ended:

.. code-block:: text

   SIGNOFF PASS ravenna_vhe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... power_mw=87.822 setup_slack_ns=0.002284 hold_slack_ns=0.005236
   SIGNOFF PASS ravenna_vhe_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   figures: ... cell_area_um2=7688.2 power_mw=87.829 setup_slack_ns=0.001244
            hold_slack_ns=0.005407 eco_cells_changed=254

The scan flush, reset check, final-report check and SLVT check passed
on both final netlists, and the ECO count passed with its bad input
(a moved SRAM) failing as intended.

``make handoff`` then built the views of both revisions from these final
databases (exit status 0), and revision B's pin order equalled
``doc/pin_order.csv``.
