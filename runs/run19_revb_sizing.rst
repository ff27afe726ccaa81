.. ===========================================================================
.. run19_revb_sizing.rst : revision B cones buffered and sized
.. ===========================================================================

=====================================================
Run 19: revision B cones buffered and sized
=====================================================

Run 19 makes the revision B ECO on run 18's final database with
``make signoff-b`` and the ECO script of commit d17aa73. Run 17 had left
setup at -481.3 ps, because the copied gates kept their synthesis sizes,
read SDFHx1 outputs over long new wires, and the route stage split a
24-pin enable net with a BUFx2.

Fix
---

After the new cells are placed, each register output that drives new
gates more than 30 um away gets a BUFx4f beside the register. Then
repair_design and repair_timing work on the new cells and the old gates
on their nets only. Every other cell, every register and clock gate, and
every net with such a held cell is held, because the resizer stops on a
buffer in front of a held load (RSZ-3006) and on a pin swap on a held net
(ODB-0372). The first trial, with sizing and threshold swaps alone, left
an AOI21x1 (which has no larger size) driving 19.8 fF at 206 ps of slew.

Trials on run 18's global-route database, at placement parasitics for
the changed endpoints and at guide parasitics for the worst pick-stage
gate enable:

=============================================  ==========  ==========  ========
Trial                                          Changed     Enable      Cells
=============================================  ==========  ==========  ========
Copied as in run 17                            -343.0 ps   .           311
Sizing and threshold swaps only                -122.2 ps   -77.7 ps    330
Buffers and repair, 20 um reach, 10 ps margin  -22.9 ps    +5.9 ps     365 + 27
Buffers and repair, 30 um reach, 5 ps margin   -22.8 ps    not read    351 + 26
Same, registers and gates left free            -6.9 ps     not read    388 + 21
=============================================  ==========  ==========  ========

Revision A read +36.8 ps at that enable, and -38.0 ps at its worst
endpoint, on the same guide parasitics (+2.3 ps at sign-off). The last
trial broke the 400-cell bound and was not kept.

Result
------

The ECO added 351 cells and moved or resized 26 (9_revb_eco.rpt). The
route stage added 4 cells, among them three BUFx2 that split a 26-pin
new enable net over the fanout limit, and routed the changed nets in
970 s with 0 markers. The project's cell count then read 355 added, 196 removed
and 26 moved, and the sign-off goal counted 386 of 400.

.. code-block:: text

   FAIL  slack   setup/func/SS -0.10185 ns, u_req_path.u_pick.pick_hdr[25]$_DFF_P_/QN to
                 u_req_path.u_pick.u_spare1_gate.u_icg_split101/ENA; 128 of 16834 endpoints miss
   SIGNOFF FAIL ravenna_vhe_revb (not signed off): 28 passed; failed: slack, record

Setup at TT now passes. Frozen, equiv, bench, coverage, mutants, routing,
drc, lvs, IR and the goals passed. The worst path still has ten gate
levels of copied revision B logic between revision A's pick logic
(720 ps) and the enable, plus the BUFx2 (70 ps), against a gate clock
that arrives about 110 ps before the registers'. The record check failed
because the figures moved from run 17's recorded ones; no full sign-off
with ``--record`` was run after this one.

==========================  ==========  ==========
Figure                      Run 17      Run 19
==========================  ==========  ==========
Setup at SS                 -481.3 ps   -101.9 ps
Endpoints missing at SS     248         128
Setup at TT                 -61.5 ps    met
Hold at FF                  +5.4 ps     +5.6 ps
Cells added                 311         355
Cells moved or resized      0           26
==========================  ==========  ==========

Not done
--------

Sizing alone cannot close the enables within the cell bound. The next
attempt computes the refusal from the stage-2 hit and mse bits into a
flip-flop beside each pick entry, which leaves one gate level in front
of the enables.
