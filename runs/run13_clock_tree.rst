.. ===========================================================================
.. run13_clock_tree.rst : clock tree from the floorplan, write-back select
.. ===========================================================================

===========================================================
Run 13: clock tree from the floorplan and write-back select
===========================================================

Run 13 built the new RTL and clock tree from synthesis to global routing
(commit 56642b1 for the tree stage, with the SRAM delay rounds of commit
cb694cb for its second build) and was stopped before detailed routing,
because global routing showed a new worst class. Its tree stages were
first tried on run 11's placement.

Causes in run 11
----------------

The expanded clock path of run 11's worst setup path shows where its
692 ps of mean insertion came from. The tree builder put the 13 SRAMs and
the 320 split clock gates on a macro tree of its own and delayed the
whole register tree by 14 buffers to match the gates' subtrees, which
were then taken out again below the gates. The leaves were then padded
to the slowest branch by 1,935 BUFx2 stages.

.. code-block:: text

   wire15521/Y (BUFx12f_ASAP7_75t_SL)          31.4   85.2
   delaybuf_123_clk/Y (BUFx12f_ASAP7_75t_L)    22.3  107.5
   ...                                                       (14 stages)
   delaybuf_136_clk/Y (BUFx12f_ASAP7_75t_L)    18.0  340.8
   clkbuf_regs_0_clk/Y (BUFx12f_ASAP7_75t_L)   18.4  359.1
   ...
   leaf_clkdly_402/Y .. leaf_clkdly_1686/Y                   (4 stages, 125 ps)
   u_req_path.s2_needs_buffer$_DFFE_PP_/CLK                  660.3

``scripts/clock_ocv.tcl`` on run 11's final database gives the clock
share of its ten worst paths. All ten end at write data of window macro
0, launched at 660 ps and captured at 477 ps, and the 5% derate on the
unshared part of the two clock paths costs 45.6 ps after 10.9 ps of
reconvergence credit. The tree held 2,436 clock buffers, 1,935 of them
delay stages, and used 9.2 mW of the 98.9 mW that ``report_power``
gives at WC.

126 of run 11's 152 setup misses ended at window macro pins (119 write
data, 4 address, one write and one chip enable). The write-back entry
was chosen through the stage 2 compare, so one register of stage 2
steered the select of the 1,280 write-data multiplexers.

Fixes
-----

* RTL: the write-back entry is chosen from the entry registers alone
  (plan, section 4). ``make test`` passed with it (bench 16 of 16,
  coverage 100%, mutants 28 of 30 and 18 of 20 as before).
* Scan: four BUFx2 at every chain head and two at every tail, against
  the zero minimum budget of the scan ports (run 11's hold miss at
  scan_in[0]).
* Tree: SRAM clock pins off the tree builder, gates as plain sinks
  (``-no_insertion_delay``), and an SRAM trunk down the spine with a tap
  beside each SRAM clock pin (plan, section 5.1).

Tree variants on run 11's placement
-----------------------------------

Each variant ran the tree stage alone on run 11's placed database, on 4
threads. The figures are the stage's own report (placement parasitics).

=================================  ========  ===========  ==========  =======  ======
Variant                            Setup     Leaves WC    SRAMs WC    Spread   Cells
                                   (ps)      (ps)         (ps)        (ps)
=================================  ========  ===========  ==========  =======  ======
Run 11 (builder macro tree)        -31.2     667 to 727   619 to 657  60       60,481
SRAMs tapped from leaf inputs      -9.7      430 to 663   400 to 491  233      57,504
SRAMs on builder tree, gates       -0.5      432 to 545   401 to 552  113      57,880
plain
SRAM trunk, gates plain            +13.3     439 to 548   402 to 570  109      57,533
=================================  ========  ===========  ==========  =======  ======

Tapping the SRAMs from the register tree put long wires on its upper nets
and made their registers up to 170 ps late. Keeping the gates' subtree
delay in the builder's balance (not in the table, stopped after the leaf
balance) needed 1,360 delay stages instead of 347. The trunk variant was
taken. Its SRAMs ended up to 145 ps late, because a delay stage behind
the trunk's long wires took up to 88 ps where 30 were assumed, and the
rounds went on adding stages at the first measured figure.

Run 13 on the new RTL
---------------------

Synthesis and placement of the new RTL gave 53,222 cells and +9.4 ps of
setup with ideal clocks (run 05: 53,796 and +7.4 ps). The tree stage ran
twice. The first build added SRAM stages at the mean delay of the first
round and left windows 2 and 4 at 374 and 334 ps against a target of
425 ps, and setup at -36.5 ps. The second counts each round's stages at
the delay measured in the round before, and takes a stage out of an SRAM
that overshot.

.. code-block:: text

   cts.tcl: 27 clock gates, 293 clones added
   cts.tcl: 1182 buffers taken out below the clock gates
   cts.tcl: leaves 355.8 to 508.7 ps, target 474.7
   cts.tcl: SRAM trunk of 6 buffers, 13 taps
   cts.tcl: round 1 leaves 366.7 to 519.6 ps, target 474.7, 464 delay buffers
   cts.tcl: round 2 leaves 415.0 to 543.0 ps, target 474.7, 220 delay buffers
   cts.tcl: round 3 leaves 435.3 to 551.3 ps, target 474.7, 13 delay buffers
   cts.tcl: register leaves at 478.7 ps, SRAM trunk of 6 buffers, 63 SRAM delay buffers

The table compares the tree and global-route stages with run 11.

==============================  ==========  ==========  ==========  ==========
Figure                          Run 11 CTS  Run 13 CTS  Run 11 GRT  Run 13 GRT
==============================  ==========  ==========  ==========  ==========
clk leaves, WC (ps)             667 to 727  441 to 548  688 to 751  396 to 551
clk mean insertion, WC (ps)     692.3       475.6       715.0       479.3
SRAM clock pins, WC (ps)        619 to 657  372 to 434  635 to 680  383 to 450
Leaf and SRAM delay stages      1,935       760         .           .
Setup WNS, WC (ps)              -31.2       -25.2       -20.6       -53.0
Setup TNS, WC (ns)              -1.666      -0.209      -0.928      -1.567
Hold WNS, BC (ps)               -0.6        +1.9        +4.3        +13.3
Cells                           60,481      56,870      60,989      59,643
==============================  ==========  ==========  ==========  ==========

Global routing had no overflow. The window macro pins left the list of
setup misses. The new worst class is the enable of the pick stage's
spare-entry clock gates, a clock-gating check:

.. code-block:: text

   Startpoint: u_req_path.u_pick.pick_hdr[26]$_DFF_P_
   Endpoint: u_req_path.u_pick.u_spare1_gate.u_icg_split101
             (rising clock gating-check end-point clocked by clk)
           535.8  535.8   clock network delay (propagated)
           343.0 1232.0   clock network delay (propagated)
           -65.9 1164.7   library setup time
                  -25.2   slack (VIOLATED)                          (tree stage)
   final | ... | -51.616 | ... | u_req_path.u_pick.u_spare1_gate.u_icg_split101/ENA   (global routing)

The gate is clocked one gate delay and 190 ps in all ahead of the
registers that launch its enable, and the ICGx4's enable setup is 66 ps.
Resizing cannot recover that. A query of the tree stage's database gave
23 gates with a negative enable slack (the spare-entry gates of the pick
stage and three counter gates of the register file), each with 220 to
640 ps of slack on the paths out of its own registers. The tree stage
now delays such a gate by whole stages within that slack (plan, section
5.1), and run 14 builds it.

Not checked
-----------

Run 13 was not routed in detail or signed off. Clock-tree power was not
measured on it. The tree variants on run 11's placement are stage
figures only.
