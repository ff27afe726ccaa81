.. ===========================================================================
.. run11_gate_split.rst : finer clock gate split and routed-database repair
.. ===========================================================================

==========================================================
Run 11: finer clock gate split and routed-database repair
==========================================================

Run 11 is the second ``make signoff SIGNOFF_FLAGS=--record`` from a clean
build folder. It carries the fixes for each failure of run 10.

======================================  ===================================================
Run 10 failure                          Change
======================================  ===================================================
scan_en slew at split clock gates       enable and scan-enable nets buffered after the split
clock-pin slew behind split gates       gates split to 16 registers instead of 32
setup -5.5 ps, hold -4.1 ps             setup repair margin 20 ps; repair on the routed
                                        database (new ``eco`` stage)
shift-mode setup on rst_n (-4.42 ns)    resets held inactive in shift mode
======================================  ===================================================

The first try of the crossing fix raised the clk/reg_clk bound to the
shift period in shift mode. The early sign-off run rejected it
(``limits/shift: set_max_delay: 10 (at most 0.889)``), so shift mode now
holds both resets high instead, as a tester does while the chains shift.

Clock tree
----------

The split now gives 320 gates (293 copies) instead of 171. Buffering the
copies' shared nets found 17 slew and 12 fanout violations, the worst an
enable at 890 ps, and inserted 65 buffers. The tree builder's leaves came
out later than in run 10 (438 to 709 ps against 379 to 577 ps), and the
leaf target rose from 566 to 699 ps.

A first build of the tree stage kept a hold margin of 15 ps. Hold repair
then took 6,788 buffers and left setup at -57.5 ps. Its worst setup path
was also new: rst_n into the first reset synchroniser stage, whose zero
input delay counted from the mean register arrival (692 ps) and left
160 ps of the 889 ps bound. The reset inputs now count from the ideal
clock edge, and the hold margin is back at 5 ps, with a second hold
repair on the routed database. The stage was run again from synthesis.

.. code-block:: text

   cts.tcl: 27 clock gates, 293 clones added
   [INFO RSZ-0034] Found 17 slew violations.
   [INFO RSZ-0035] Found 12 fanout violations.
   [INFO RSZ-0038] Inserted 65 buffers in 21 nets.
   cts.tcl: 1176 buffers taken out below the clock gates
   cts.tcl: round 1 leaves 438.0 to 709.3 ps, target 699.0, 1598 delay buffers
   cts.tcl: round 2 leaves 664.3 to 716.4 ps, target 699.0, 312 delay buffers
   cts.tcl: register leaves at 697.9 ps, 8 SRAM taps, 25 SRAM delay buffers

The table compares the tree and global-route stages of run 10 with the
second build of run 11.

==============================  ==========  ==========  ==========  ==========
Figure                          Run 10 CTS  Run 11 CTS  Run 10 GRT  Run 11 GRT
==============================  ==========  ==========  ==========  ==========
clk leaves, WC (ps)             537 to 597  667 to 727  559 to 623  688 to 751
SRAM clock pins, WC (ps)        491 to 522  619 to 657  503 to 532  635 to 680
Setup WNS, WC (ps)              -24.4       -31.2       -18.9       -20.6
Hold WNS, BC (ps)               -12.0       -0.6        +4.8        +4.3
Hold buffers                    2,844       3,671       283 more    210 more
Cells                           .           60,481      .           60,989
==============================  ==========  ==========  ==========  ==========

Global routing had no overflow. Its setup repair ended at -19.0 ps on
the enable of a spare clock gate in the pick stage, and hold repair
added 210 buffers.

Detailed routing
----------------

Detailed routing on 8 threads took 96 minutes and ended with no marker.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 18280.
   [INFO DRT-0199]   Number of violations = 2203.
   [INFO DRT-0199]   Number of violations = 1466.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 12:00:43, elapsed time = 01:35:38, memory = 28108.71 (MB), peak = 32055.30 (MB)

Repair on the routed database
-----------------------------

The new ``eco`` stage extracts the routed database in a session of its
own, reads the result at both corners, and repairs setup in the
functional mode and hold in the flow mode. On extracted parasitics the
routed database read -44.1 ps of setup and -10.6 ps of hold, against
-20.6 ps and +4.3 ps at global routing, so routing and extraction cost
about 24 ps of setup and 15 ps of hold on this layout.

.. code-block:: text

   eco.tcl: before repair, setup -44.1 ps, hold -10.6 ps
   [INFO RSZ-0094] Found 234 endpoints with setup violations.
       final |  78 | 283 |  73 | 0 | 58 | +0.0% |   -9.951 | ... |  19 | u_req_path.np_credit\[1\]$_SDFF_PP0_/D
   [INFO RSZ-0046] Found 142 endpoints with hold violations.
       final |   0 | 108 |   0 | +0.0% |    5.007 |   0.000 | u_req_path.u_pick.pick_hdr[7]$_DFF_P_/SI
   eco.tcl: after repair, setup -10.0 ps, hold 5.0 ps
   eco.tcl: 435 new, resized or moved cells, 964 nets to route again

Setup repair removed 78 buffers, resized 283 cells (228 of them to a
faster Vt) and inserted 73 buffers. 19 endpoints stayed below zero, the
worst at -10.0 ps. The first try of the stage then stopped in incremental
global routing (``GRT-0116 Global routing finished with congestion``),
because the routes restored from the guides fill whole guide boxes. The
stage now lets that step finish with congestion and leaves the check to
the detailed router.

The second try repaired the same cells and reached detailed routing, which
worked on the whole layout rather than on the changed nets. Its first two
passes left 10,478 and 8,208 markers in about 40 minutes, and the third
stopped on a pin that the repair had not touched:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 10478.
   [INFO DRT-0199]   Number of violations = 8208.
   [ERROR DRT-1231] Pin u_req_path.u_pick.pick_spare1\[209\]$_DFF_P_/SI does not have access point

A routed repair therefore costs about as much as the first detailed
route on this block. The ``eco`` stage was taken out of the chain to the
final database, so that the final stage and the sign-off run of run 11
read the routed database without repair. It stays as ``make eco`` until
its routing is shown to finish; the next try destroys the wires of a pin
that has no access point and routes again.

Final database and own checks
-----------------------------

The final stage read the routed database without repair and extracted it.

.. image:: img/run11_route.png
   :width: 200
   :alt: Routed layout of run 11, M2 to M7

==================================  ================  ================
Figure                              Run 10 final      Run 11 final
==================================  ================  ================
Setup WNS, WC, functional mode      -8.8 ps           -44.1 ps
Setup TNS, WC                       -113.2 ps         -1,899.1 ps
Hold WNS, BC                        -4.1 ps           -10.6 ps
Cells                               59,013            60,989
Standard-cell area                  7,909.2 um2       8,137.2 um2
SLVT share                          14.0% of cells    14.4% of cells
clk insertion, WC                   481.7 to 542.4    613.1 to 676.9
clk spread, WC                      60.7 ps           63.7 ps
SRAM clock pins, WC                 432.0 to 480.9    545.2 to 625.7
reg_clk insertion, WC (mean)        139.0 ps          141.6 ps
==================================  ================  ================

The four-state reset check passed (2,100 cycles, every control output
known) and the SLVT share of 14.4% is within the limit. The scan flush
first failed on chain 0 (``SCAN FAIL chain 0: bit of cycle 2 lost after
488 flops``). The flop models of the flush have no delay, and the deeper
leaf delay chains of this tree let a register sample its neighbour's new
value within one time step. With 50 ps on the flip-flop outputs all 16
chains flushed, and ``scripts/scan_shift.sh`` now adds that delay. Its
bad-input case (a chain cut at flop 100 of chain 3) still fails as it
must.

Sign-off
--------

The sign-off command ran every check on the routed GDS in both modes and
wrote ``runs/signoff.csv`` (``--record``). It took 22 minutes. The verdict
was SIGNOFF FAIL, with 25 checks passed, among them drc, lvs, routing,
gatesim (24 of 24), mutants (28 of 30, and 18 of 20 in control logic),
coverage (100% of lines and branches) and ir.

.. code-block:: text

   FAIL  electrical   slew/func/SS: 8 pins over; worst _60305_/A 0.3368 ns (at most 0.32)
   OPEN  slack        setup/func/SS: -0.044069 ns, u_req_path.s2_needs_buffer$_DFFE_PP_/QN to
                      u_req_path.u_window_lookup.g_macro[0].u_ram.u_macro/wd_in[185]; 152 of 16835 endpoints miss
                      hold/func/FF: -0.011718 ns, scan_in[0] to u_reg_file.held_addr[12]$_DFFE_PP_/SI; 7 endpoints
   PASS  ir           drop/VDD 1.8606 % (at most 3), drop/VSS 2.1981 % (at most 3)
   SIGNOFF FAIL ravenna_vhe (not signed off): 25 passed; failed: clocks, electrical; open: slack

Three of run 10's failures are gone. The scan enable at the split gates
no longer breaks the slew limit, no register clock pin breaks the clock
slew limit (worst 48.7 ps against 60 ps), and shift mode meets setup
(+560 ps at SS). The clocks check failed only because the pending rows of
run 10 named items that no longer fail, and the electrical row named no
item at all. Both are rewritten with the command's item names.

What remains is timing on the routed database. Setup at SS is -44.1 ps
and hold at FF -11.7 ps, since the routed-database repair that reached
-10.0 ps and +5.0 ps could not finish its routing. Eight pins are 17 ps
over the slew limit on nets that only the routed repair would see.

=====================  ===============  ===============
Check                  Run 10           Run 11
=====================  ===============  ===============
Setup, func, SS        -5.5 ps          -44.1 ps
Hold, FF               -4.1 ps          -11.7 ps
Setup, shift, SS       -4.42 ns         +560 ps
Slew                   0.417 ns, 34     0.337 ns, 8
Clock-pin slew, TT     77.4 ps, 138     48.7 ps, 0
Static IR, VSS         not read         2.20%
Power, workload        89.1 mW          91.8 mW
=====================  ===============  ===============
