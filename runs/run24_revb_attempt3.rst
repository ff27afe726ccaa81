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
