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
