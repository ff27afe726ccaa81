.. ===========================================================================
.. run20_revb_refusal.rst : revision B refusal joined at the hand-off
.. ===========================================================================

=====================================================
Run 20: revision B refusal joined at the hand-off
=====================================================

Run 20 remakes the revision B ECO on run 18's final database. Run 19 had
missed setup by 101.9 ps at SS on the pick stage's gate enables, with ten
levels of copied revision B gates between the forward decision and the
enables.

Cause
-----

Revision A leaves 17.2 to 31.0 ps of setup slack at the 96 gate enables
of the three pick entries (main, spare0, spare1) on its extracted
parasitics, and their paths end in the forward decision, the latest
signal of stage 3. ABC restructured the whole cone behind the refusal in
revision B's synthesis, so the structural copy rebuilt it from revision
A's slower cloned branches, and nothing short of one gate level fits.
The flip-flop proposed after run 19 does not fit either: the stage 2 hit
bits that it would read reach their pick registers with 5 to 49 ps of
slack (window compare of the previous stage), too little for the window
count in front of them.

.. code-block:: text

   revision A, extracted, WC          revision A, extracted, WC
   u_spare0_gate enables   +17.2 ps   pick_pref_hit D   +10.2 ps
   u_main_gate enables     +30.8 ps   spare0_pref_hit D  +5.2 ps
   u_spare1_gate enables   +31.0 ps   pick_mem_hit D    +35.1 ps

Fix
---

The patch now states the refusal as an override at the hand-off
(doc/plan.rst, section 8.4) and keeps it, the UR push and the leave
permit of a refused request, and the refused drop as named nets.
revb_eco.tcl builds those four from the pick registers and puts one gate
on each revision A net that carries a changed signal, found by its
simulated value. The OR2 of the free signal and the OR3 of the spare0
enable absorb their gate (OA31, and OA21 with two early ORs), so the
enables keep revision A's gate count. Four endpoints (ID register, UR and
drop events, stage 4 valid) still get copied gates.

Trials on run 18's global-route database, worst gate enable at guide
parasitics:

=================================================  ==========  ==========
Trial                                              Enable      Cells
=================================================  ==========  ==========
Run 19's copies                                    -          351 + 26
Gates on both polarities of the handoff            -19.1 ps    375 + 35
One gate per net, leave cone held                  +2.7 ps     257 + 13
Gates in the old driver's place                    +7.5 ps     254 + 20
Free OR2 merged into an OA31                       +22.1 ps    256 + 20
=================================================  ==========  ==========

Revision A read +36.8 ps at that enable on the same parasitics.

The OA31 version was routed (0 markers, 256 cells added, 20 moved, 18
removed). On its extracted parasitics the spare0 enables missed by
17.7 ps, because their OR3 read the leave gate's output, and the UR push
missed by 13.2 ps at np_credit, because every register driving a new
gate had a BUFx4f beside it, and the mse registers' slow outputs gave
that buffer 65 ps. Hence the spare0 OR3 merge and a buffer rule that
buffers a register only when its new loads are farther than 30 um or its
revision A paths have less than 60 ps of slack at placement parasitics.

The second routed trial (commit 7abd7ea) read -35.9 ps at the spare0
enables. Its structure map had stopped preferring a register's own
output net over the repair buffers behind it, so the refusal gates read
the mem bit of the main entry through a BUFx2 on revision A's latest
path, and the revision A slack that the buffer rule reads was missing
for every register with a bit index in its name. Both were corrected
for the third routed run below.

Result
------

The third routed run (commit d64add1, ``make revb-gds``) added 223
cells, moved or resized 26 and removed 20 (the project's count), with 42
register buffers, and detailed routing ended with 0 markers. The
equivalence proof passed. On its extracted parasitics (flow STA, WC) the
main and spare1 enables and the UR push now pass, and only the spare0
enables miss:

.. code-block:: text

   SLACK    -17.1  32 u_req_path.u_pick.u_spare0_gate.u_icg/ENA
   SLACK      1.6  32 u_req_path.u_pick.u_spare1_gate.u_icg/ENA
   SLACK      1.9   1 u_req_path.np_credit[1]$_SDFF_PP0_/D
   SLACK      2.6  32 u_req_path.u_pick.u_main_gate.u_icg/ENA

   _49259_/Y (AO221x2)           943.6
   rebuffer18440/Y (BUFx3)       960.8   added by the sizing step
   rebuffer18437/Y (BUFx3)       976.4   added by the sizing step
   revb_cell_109/Y (OA21x2)     1010.4   spare0 enable, merged OR3
   fanout14582/Y (BUFx16f)      1039.9

.. code-block:: text

   OPEN  slack  fail setup/func/SS: -0.017075 ns, u_req_path.u_pick.pick_hdr[26]$_DFF_P_/QN to
                u_req_path.u_pick.u_spare0_gate.u_icg_split51/ENA; 6 of 16835 endpoints miss
   PASS  equiv, frozen, bench, goals (eco_cells_changed 252), hold +5.4 ps
   SIGNOFF FAIL ravenna_vhe_revb (not signed off): 27 passed; failed: design, record; open: slack

The sign-off (``make signoff-b SIGNOFF_FLAGS=--record``) agrees with the
flow STA. The record check failed on the run 19 pending row, which the
recorded figures made obsolete and which is removed. The design check
stopped because ``make handoff``, run beside it, rewrote build/revb/rtl
while it was read; ``signoff run --only design`` passed on its own
afterwards (14 of 14 items). Revision A passed with ``--release`` on
commit df3048b (29 checks).

==========================  ==========  ==========
Figure                      Run 19      Run 20
==========================  ==========  ==========
Setup at SS (flow STA)      -101.9 ps   -17.1 ps
Spare1 enables              -101.9 ps   +1.6 ps
Main entry enables          -94.8 ps    +2.6 ps
np_credit                   -27.1 ps    +1.9 ps
Cells added                 355         223
Cells moved or resized      26          26
Cells removed               196         20
==========================  ==========  ==========

Not done
--------

The spare0 enables miss by the two BUFx3 that repair_timing put in front
of their merged OA21 on placement parasitics (about 33 ps). The next run
sizes without rebuffering in front of the refusal gates, which no other
change needs, and then signs off revision B with ``--record``.
