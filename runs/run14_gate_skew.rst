.. ===========================================================================
.. run14_gate_skew.rst : clock gate skew and repair in the routed chain
.. ===========================================================================

===============================================================
Run 14: clock gate skew and the routed repair in the chain
===============================================================

Run 14 builds commit 9bb820d from run 13's placement (synthesis,
floorplan and placement were up to date) through the tree, routing, the
routed-database repair, the final database and GDS.

Clock gate skew
---------------

Run 13 left the enables of the pick stage's spare-entry gates 52 ps short
at global routing. The tree stage now delays every gate whose enable
still misses after setup repair, within the slack of its own registers'
outputs, and repairs setup again. The first try ran the step before
repair, on enables whose logic sizing would have fixed, and delayed 240
gates by 1,249 stages. It was stopped, and the step was moved after the
first repair.

.. code-block:: text

   cts.tcl: register leaves at 478.7 ps, SRAM trunk of 6 buffers, 63 SRAM delay buffers
       final |  3 | 1427 | 204 | 12 |  95 | +0.1% | -25.473 | ... | u_req_path.u_pick.u_spare1_gate.u_icg_split101/ENA
   cts.tcl: 15 clock gates delayed by 23 stages
       final |  0 |  297 |  35 |  1 |  24 | +0.0% |   8.109 | ... | u_req_path.np_credit\[1\]$_SDFF_PP0_/D

The table compares the tree and global-route stages with runs 11 and 13.

==============================  ==========  ==========  ==========  ==========  ==========  ==========
Figure                          Run 11 CTS  Run 13 CTS  Run 14 CTS  Run 11 GRT  Run 13 GRT  Run 14 GRT
==============================  ==========  ==========  ==========  ==========  ==========  ==========
clk mean insertion, WC (ps)     692.3       475.6       476.4       715.0       479.3       493.6
clk leaves, WC (ps)             667 to 727  441 to 548  441 to 554  688 to 751  396 to 551  452 to 575
SRAM clock pins, WC (ps)        619 to 657  372 to 434  372 to 434  635 to 680  383 to 450  383 to 450
Setup WNS, WC (ps)              -31.2       -25.2       +9.9        -20.6       -53.0       -2.3
Setup TNS, WC (ns)              -1.666      -0.209      0           -0.928      -1.567      -0.007
Hold WNS, BC (ps)               -0.6        +1.9        +3.0        +4.3        +13.3       +5.0
Cells                           60,481      56,870      57,002      60,989      59,643      59,792
==============================  ==========  ==========  ==========  ==========  ==========  ==========

Global routing had no overflow. Its hold repair now aims 15 ps above zero
(run 12: extraction read hold 9 to 15 ps below the global-route
estimate) and reached +15.0 ps before the last incremental route.

Detailed routing and the routed repair
--------------------------------------

Detailed routing on 8 threads took 92 minutes and ended with no marker
(passes with 20,145, 2,959, 2,038 and then 103, 14, 10 and 0 markers).

The routed-database repair is now in the chain to the final database. A
no-change route of run 11's database had shown that the router reads
the clock wires back without the tapers it drew at their pins and checks
them against the double spacing of their CTS rule: 8,100 of 8,102
markers sat at clock pins (M1 and M2 spacing), and they sent every pass
over the whole layout. The stage takes the rule off the clock nets for
its route and puts it back afterwards, catches DRT-1231 by destroying
the reported net's wires and routing again, and runs repair_design on
the extracted parasitics ahead of setup and hold repair.

.. code-block:: text

   eco.tcl: before repair, setup -5.8 ps, hold 0.1 ps, 9 pins over the slew limit
   eco.tcl: after repair, setup 5.2 ps, hold 5.1 ps, 4 pins over the slew limit
   eco.tcl: 26 new, resized or moved cells, 57 nets to route again
   eco.tcl: 328 nets routed without their CTS rule
   [INFO DRT-0199]   Number of violations = 190.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   router_seconds                        935

Routing and extraction now cost 3.5 ps of setup from the global-route
estimate, against 23.5 ps in run 11. Four pins stayed over the slew
limit, with the worst slack unchanged at -46.8 ps, so repair_design does
not reach them (see the sign-off figures below).

Final database
--------------

The final stage reads the repaired database. Its extracted figures
compare with run 11 below.

==============================  ==========  ==========
Figure (final, extracted)       Run 11      Run 14
==============================  ==========  ==========
Setup WNS, WC (ps)              -44.1       +2.1
Hold WNS, BC (ps)               -10.6       +5.3
clk insertion, WC (ps)          613 to 677  381 to 502
clk mean insertion, WC (ps)     647.2       427.7
SRAM clock pins, WC (ps)        545 to 626  318 to 391
Clock buffers (delay stages)    2,436       1,066
                                (1,935)     (781)
Clock power, WC (mW)            9.2         6.6
Cells                           60,989      59,810
Std-cell area (um2)             8,137.2     8,049.0
SLVT share                      14.4%       18.4%
==============================  ==========  ==========

``scripts/clock_ocv.tcl`` on the final database gives the clock share of
the ten worst setup paths. Register-to-register paths now pay 6 to 11 ps
of derate on their unshared clock after 27 to 31 ps of reconvergence
credit. Paths into the SRAMs pay 34 to 40 ps and get no credit, since
the SRAM trunk leaves the clock port on a branch of its own.

.. code-block:: text

   endpoint (ps)                                  launch  capture     crpr      ocv    slack
   u_req_path.bmap_job_new[5]$_DFFE_PP_/D          412.7    354.3     27.4     10.9      2.1
   _lookup.g_entry[1].u_gate.u_icg_split285/ENA    412.9    339.6     31.4      6.1      3.6
   w_lookup.g_macro[3].u_ram.u_macro/wd_in[184]    491.6    316.9      0.0     40.1      4.8
   ow_lookup.g_macro[2].u_ram.u_macro/wd_in[85]    491.6    277.5      0.0     38.0      6.5
   clock_ocv.tcl: 1066 clock buffers, 781 of them delay buffers

The own checks ran on the final netlist: all 16 scan chains flush (SCAN
PASS), no control output is unknown after reset (XCHECK PASS, 2,100
cycles), and the SLVT share is 18.4% of 59,810 cells.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` (signoff 1.6d, 21 minutes on 8
threads) ended SIGNOFF FAIL with 25 checks passed, and runs/signoff.csv
holds its figures. Setup and hold are met in both modes at every corner.

.. code-block:: text

   setup/func/SS  pass 0.002074 ns, u_req_path.u_window_lookup.use_ram[0]$_DFF_P_/QN to u_req_path.bmap_job_new[5]$_DFFE_PP_/D
   hold/func/FF   pass 0.005342 ns, u_req_path.u_pick.pick_hdr[25]$_DFF_P_/QN to u_req_path.u_pick.pick_spare1[299]$_DFF_P_/SI
   setup/shift/SS pass 0.52326 ns
   fail pending/setup/*: nothing fails under the pending row ravenna_vhe:slack:setup/*: remove the row
   fail port_skew/func/SS/clk: 0.056648 ns (at most 0.04445), u_req_path.u_window_lookup.g_entry[0].entry_vh[3]$_DFF_P_/CLK at 0.4526, mean 0.396
   fail slew/func/TT: 66.081 ps (at most 60), u_req_path.s2_hdr[4]$_DFFE_PP_/CLK; 6 of 7397 pins over
   fail slew/func/SS: 4 pins over; worst _68242_/B 0.3668 ns (at most 0.32)
   SIGNOFF FAIL ravenna_vhe (not signed off): 25 passed; failed: slack, clocks; open: electrical

The slack check failed only on the two pending rows of run 11. With
those rows removed, a second ``signoff run`` on the same build (without
--record) ended as below, its record check matching runs/signoff.csv.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 473 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN ravenna_vhe (not signed off): 27 passed; open: clocks, electrical

The three
classes left open have these causes, read on the final database:

* Slew: one net (_29101_), driven by a BUFx2 in the trap band, reaches
  four loads 215 um south with 42 fF of wire. The routed repair's
  repair_design, run without a slew margin, left it at 0.367 ns.
* Port skew: the port register entry_vh[3] of window entry 0 sits behind
  a clock gate directly under a leaf buffer and arrives one gate delay
  after the leaf target (452.6 ps against a mean of 396.0 ps at SS). The
  leaf balance only delays early groups.
* Clock-pin slew at TT: a BUFx2 delay stage drives the BUFx12f leaf
  buffer clkbuf_leaf_191_clk, whose slow input slew carries through to
  its 21 registers (66.1 ps).

Other figures of the run: IR drop VDD 1.87% and VSS 2.22%, power 88.6 mW
at TT with 8.0 mW in the clock tree, mutants 96.7% and 95% in control
logic, coverage 100%, DRC, LVS and routing clean.

Not checked
-----------

The hand-off views were not built from this database. The gate skew
step's effect on the port registers was not checked before the run.
