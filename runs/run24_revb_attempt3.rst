.. ===========================================================================
.. run24_revb_attempt3.rst : refusal spares and revision B attempt 3
.. ===========================================================================

=====================================================
Run 24: refusal spares, revision B attempt 3
=====================================================

Run 24 is the third attempt at the metal-only revision B. It changes the
spare plan, which rebuilds revision A from the spare stage, and changes
how the revision B stage joins its gates to revision A's nets.

Spare plan
----------

Run 23 left the refusal 10 gate levels deep on 2-input spares, and a
first try with 9 of each wider master fell back to them. The refusal
group now holds 12 SLVT masters of 3 and 4 inputs on a 5 x 5 grid at 6 um
around the 20 pick hit registers, 25 of each, and the general lattice is
36 um (doc/plan.rst, section 6.5). The spare stage reported:

.. code-block:: text

   design_cells                    53222
   spare_cells                      1154
   spare_pct                        2.17
   spare_flops                        18
   general 198, pick 530, handoff 48, register 31, refusal 300, tie 47

Revision B on revision A's global route
---------------------------------------

Each trial below ran flow/scripts/revb_eco.tcl on revision A's
global-route database of this run (8_grt.odb) and read the slack of the
endpoint groups that the change reaches on the placement estimate, with
revision A read the same way. The figures compare trials, not sign-off:
revision A's worst path on this estimate is a scan-out port at -76.2 ps,
which signs off.

====================  ========  ========  ========  ========
Group (ps)            Rev. A    Trial 1   Trial 2   Trial 3
====================  ========  ========  ========  ========
access_rdata[0]       +116.9    -154.8    +77.9     +77.9
np_credit             +66.0     -67.1     +2.5      +41.7
np_pending            +82.3     -57.3     +22.5     +48.9
Pick gate enables     +51.4     -93.3     +16.5     +38.1
Stage 4 gate enable   +95.8     -26.1     +101.2    +104.6
spare_count           +92.0     -43.5     +68.9     +81.4
Event registers       +141.5    -39.0     +141.0    +141.0
Spares used           .         209       100       100
====================  ========  ========  ========  ========

Trial 1 kept run 23's stage with the wider masters, and set the ID
register's revision bit, which revision B changes to 1, with one OR2 at
its register instead of a copy of the read multiplexer (run 23's try with
a copy read -184.8 ps there). The patch keeps the ID read select as a
net for it. Built from the address registers and mapped onto SLVT spares
146 um away, the select loaded revision A's own read path
(held_addr[11] at 303.8 ps into 36.5 fF). The copy of stage 4's valid
register took about 190 spares and loaded the completion path's
registers, which cost the pick gate enables 145 ps. The event gates read
the core reset at the root of its buffer tree, whose OAI21 then took
214 ps.

Trial 2 changes these four points:

- The ID read select reuses revision A's address decode, and its OR2 is
  an RVT spare of the general group beside the register file.
- Stage 4's valid register gets D and not (handoff and refused), a NAND2
  and an AND2, checked on the simulation patterns and proved by the
  formal check, in place of the copy.
- Each event gate reads the core reset from the nearest net of its
  buffer tree.
- ABC maps each connected group of gates to the masters that have at
  least three free spares within 60 um of the group.

Trial 3 then replaces an inverter that ABC left behind a new gate by the
gate's complement on the same inputs, and moves the inputs of revision
A's cells left without load to the nearest spare tie:

.. code-block:: text

   before   618.0 ^ spare_pick_495_OAI21x1/Y    46.8
            663.9 v spare_handoff_804_INVx2/Y   45.9   8 loads, 14.4 fF
   after    one OA21x2 on the OAI21's inputs drives the 8 loads

   revb_eco.tcl: 1 inverters replaced by complement gates
   revb_eco.tcl: 9 inputs of unloaded cells on spare ties
   revb_eco.tcl: 100 spares used, 31 of them register buffers, mean distance 6.48 um, largest 17.35 um

Trial 3 was proved equivalent to revision B's netlist (revb_equiv.py:
PASS, 9,541 outputs compared), and the patched RTL passed revision B's
12 bench runs. It is the stage that the routed attempt uses.

The routing stage now holds every untouched net as special wiring of its
own shapes while the changed nets are routed, which run 23's revision B
lacked (11 neighbours rerouted, clock root 5 ps later). On run 23's
revision B database the held route left 2 shorts on M2 against held
wires and then stopped with signal 11 in the router's write of its pin
access (dbITerm::setAccessPoint). The stage therefore drops revision A's
pin access catalog before routing, and clears markers left against held
wires by a second pass with every net free.

Revision A 1.1 with the refusal group
-------------------------------------

Revision A was rebuilt from the spare stage on run 23's placement (``make
gds``; synthesis, floorplan, grid and placement were up to date by
content). The detailed route ended with 0 markers. The two repair rounds
read:

.. code-block:: text

   eco.tcl: before repair, setup -2.1 ps, hold -6.7 ps, 4 pins over the slew limit
   eco.tcl: after repair, setup 9.4 ps, hold 5.1 ps, 0 pins over the slew limit
   eco.tcl: 28 new, resized or moved cells, 82 nets to route again
   eco.tcl: before repair, setup 6.0 ps, hold 0.9 ps, 0 pins over the slew limit
   eco.tcl: after repair, setup 10.1 ps, hold 5.1 ps, 0 pins over the slew limit
   eco.tcl: 6 new, resized or moved cells, 17 nets to route again

``make signoff-a SIGNOFF_FLAGS=--record`` ended SIGNOFF FAIL ravenna_vhe
with 27 checks passed and electrical failed, and wrote revision A's rows
of runs/signoff.csv:

.. code-block:: text

   fail slew/func/FF: 84 pins over; worst spare_refusal_1021_OA22x2/B1 0.3466 ns (at most 0.32)
   fail slew/shift/FF: 84 pins over; worst spare_refusal_1021_OA22x2/B1 0.3466 ns (at most 0.32)

Every pin over the limit is a tied spare input. The refusal sites got no
tie of their own and took the nearest tie of the pick group, so that one
TIELOx1 ties 521 spare inputs (spare_tie_543, counted on the final
database), and four others 185 to 275. The fix is a tie for each refusal
site and a bound on the inputs of one tie in flow/scripts/spare.tcl,
which reruns revision A from the spare stage. It was not made in this run.
The scan flush of all 16 chains, the reset check and the final-report
and SLVT checks passed.

The cells of revision A's final database are drawn below, as ``make
gds`` writes them (flow/scripts/layout_image.py).

.. image:: img/run24_cells.png
   :width: 200

The table compares with run 23.

======================================  ==================  ==================
Figure                                  Run 23              Run 24
======================================  ==================  ==================
Setup at SS, sign-off                   +1.2 ps             +5.0 ps
Hold at FF, sign-off                    +7.8 ps             +5.1 ps
Clock-pin slew at TT, sign-off          59.1 ps             58.2 ps
Port skew clk at SS, sign-off           26.2 ps             22.9 ps
Slew at FF, sign-off                    met                 0.3466 ns, 84 pins
clk insertion at WC, flow               367.2 to 423.9 ps   364.9 to 435.5 ps
clk spread at WC, flow                  56.8 ps             70.6 ps
Design cells + spares, flow             57,307 + 948        57,080 + 1,154
SLVT share, flow                        17.8%               18.5%
Power at TT, sign-off                   87.39 mW            87.30 mW
Static IR VDD / VSS, sign-off           1.86% / 2.20%       1.86% / 2.20%
Mutants caught                          29/30, 19/20        29/30, 19/20
======================================  ==================  ==================

Revision B attempt 3, routed
----------------------------

``make revb-gds`` ran the stage of trial 3 on revision A's final
database: 100 spares used (31 register buffers), 162 nets touched, no
cell added, removed, moved or resized, equivalence proved. The held
routing pass left 2 shorts on M2 at new spare pins against held wires;
run in the held pass's own session, the free pass stopped on the held
nets' guides (DRT-0218), so each pass now runs in a session of its own
(Makefile, revb-run-route). The free pass cleared the markers:

.. code-block:: text

   nets_held                           58986
   held_pass_markers                       2
   second_pass                             1
   router_drc_markers                      0

``make signoff-b SIGNOFF_FLAGS=--record`` ended SIGNOFF FAIL
ravenna_vhe_revb, 26 checks passed, and wrote revision B's rows of
runs/signoff.csv. Frozen (base layers and clock tree), equivalence,
bench, coverage, LVS, DRC, IR and grid pass, and slew now passes at
every corner (worst 0.3006 ns at FF). The misses:

.. code-block:: text

   fail setup/func/SS: -0.067156 ns (at least 0), u_req_path.u_cfg_trap.queue_valid[1]$_SDFF_PN0_/QN
        to u_busmap_seq.u_busmap_ram.u_macro/addr_in[4]; 293 of 16853 endpoints miss, by 5.837 ns in all
   fail eco_nets_rerouted: 208 (at most 162)

The worst path is revision A's own, from the trap queue's valid flag to
the bus map's address, which has +27.3 ps in revision A. The refusal's UR
push reads the queue's full flag from its registers, and queue_valid[1]
now drives two spares 29 and 69 um away (172.2 ps into 16.7 fF). The pick
registers hand such loads to the spare buffer beside them, but the trap
queue's registers have none. The refusal's own endpoints nearly close:
np_credit -6.7 ps and the pick gate enables -9.8 ps, np_pending +9.8 ps
(read on the final database with its extraction). The free routing pass
rerouted 46 untouched nets beside the two markers, so the goal fails.
The scan flush of 16 chains, the reset check and the final-report check
passed.

scripts/clock_compare.sh, run by hand after the sign-off (the make
recipe stops at the failed sign-off), fails with far smaller differences
than in run 23:

.. code-block:: text

   DIFF u_req_path.u_pick.pick_pref_hit[6]$_DFF_P_/CLK late +2.55 early +1.27 ps, net u_req_path.u_pick.u_main_gate.u_icg_split30_gclk
   CLOCK 7428 pins compared, largest difference 2.55 ps, 7327 over 0.05 ps
   CLOCK FAIL

======================================  ==================  ==================
Figure, revision B                      Run 23 (attempt 2)  Run 24 (attempt 3)
======================================  ==================  ==================
Setup at SS, sign-off                   -282.4 ps           -67.2 ps
TNS at SS, sign-off                     -35.55 ns           -5.837 ns
Hold at FF, sign-off                    +7.4 ps             +5.1 ps
Slew, sign-off                          35 pins over        met (0.3006 ns)
Spares used                             239                 100
Nets rerouted / touched                 444 / 433           208 / 162
Clock arrival difference, largest       12.83 ps            2.55 ps
Power at TT, sign-off                   87.42 mW            87.30 mW
Mutants caught                          .                   28/30, 19/20
======================================  ==================  ==================

``make handoff`` then built the views of both revisions from run 24's
final databases (rc 0), and revision B's pin order equals
doc/pin_order.csv. These views come from databases that do not sign off.

Not run in run 24: the tie fix of revision A, and a routed trial that
reads the trap queue's registers through revision A's nets.
