.. ===========================================================================
.. run07_global_route.rst : global routing of run 06's tree
.. ===========================================================================

==========================================
Run 07: global routing, no overflow
==========================================

Signals were routed on M2 to M7 and the clock nets on M4 to M7, with a
uniform capacity adjustment of 0.25 on every layer, the value that the
placer was already given. The platform keeps M1 for rails and cell pins.
The first pass left overflow, which two extra iterations removed.

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 2/100
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1092899        207467           18.98%             0 /  0 /  0
   M3             1409791        419508           29.76%             0 /  0 /  0
   M4             1076659        145793           13.54%             0 /  0 /  0
   M5             1261856        191611           15.18%             0 /  0 /  0
   M6             1006763         55930            5.56%             0 /  0 /  0
   M7             1074150         44629            4.15%             0 /  0 /  0
   Total          6922118       1064938           15.38%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 719151 um

The usage is low on every layer and highest on M3 (29.8%), so no layer
adjustment was changed and no other setting was tried. The technology
LEF has no antenna rules, and check_antennas found no net.

On global-route parasitics setup is 20 ps worse than after the tree and
hold opened up again at the shadow inputs. Hold repair added 412 buffers.
Setup was not repaired (run 06 gives the reason).

.. code-block:: text

   setup_wns_WC_before                -202.8
   hold_wns_BC_before                  -49.3
   setup_wns_WC_ps                    -207.7
   setup_tns_WC_ps                 -212915.9
   hold_wns_BC_ps                        4.8
   clk_insertion_WC_mean_ps            442.1
   clk_spread_WC_ps                    126.8
   sram_insertion_WC_max_ps            710.0

The worst setup paths now run from shadow macro 0, which is clocked
about 240 ps after the registers, into the trap registers (-207.7 ps),
followed by the pick stage's clock gate enable (-205.0 ps). The reg_clk
paths meet setup by 1,564.9 ps.

The project's own checks were run on this database's netlist, in place of
the final one that does not exist yet. Every chain shifts end to end in
Verilator with cells from the SS Liberty (scripts/scan_shift.sh), no
control output is unknown during 200 core cycles after reset in Icarus
(scripts/reset_x.sh), and 10.9% of the 58,380 cells are SLVT
(scripts/check_slvt.tcl). Each check rejected its bad case under
tests/cases/ (a chain list one flip-flop short, hreq_ready fed from an
undriven net, 40% SLVT).

.. code-block:: text

   SCAN chain 14: 474 flip-flops, shifts end to end
   SCAN chain 15: 85 flip-flops, shifts end to end
   SCAN PASS
   RESETX PASS
   check_slvt.tcl: 58380 cells, RVT 44093, LVT 7926, SLVT 6361 (10.9%, limit 32.0%)

Detailed routing was started from this database although setup misses by
208 ps, well outside the 20 ps that the flow asks for before detailed
routing. It was started to get a first layout, GDS and sign-off report of
the full design, and its timing figures are not a closure result.
