.. ===========================================================================
.. run26_rtl_mends.rst : both revisions rebuilt on the mended RTL
.. ===========================================================================

=======================================================
Run 26: both revisions rebuilt on the mended RTL
=======================================================

Run 26 rebuilds revision A from an empty build folder on RTL with two
mends, and makes revision B on it as release 1.0 did, by adding cells on
revision A's final database. The metal-only revision B of runs 22 to 25
had missed five times, past the three attempts of review finding M3, so
revision A carries no spare cells and the metal-only stages are kept in
eco/metal_only/, outside the build (they run at commit d9e8e87).

RTL mends
---------

- vhe_req_class took every unsupported request with Fmt[1] set as
  posted, so IO Write, the AtomicOps and Deferrable Memory Write were
  dropped with no completion. They are now non-posted and get an
  Unsupported Request completion (interface specification, section 2.1).
- vhe_tag_pool counted its timeout ticks in every cycle, so a tag could
  expire and be reissued while its request waited on a stalled freq or
  its completion on fcpl, and a completion then reached the wrong
  request. The timer now skips one cycle for each cycle in which freq or
  fcpl is stalled (section 5.1).

The testbench gains a case for each, at the end of the errors and
backpressure runs, because the sign-off takes at most twelve runs. On
the RTL before the mends the backpressure run fails with "freq carries
tag 512 that is still in use" and the errors run with "0 Unsupported
Request completions, expected 9". With only the class mended, errors
passes and backpressure still fails. The races run's full-bank case now
bounds the free of the urgent bank in clk cycles, which the sign-off's
mutant draw needed (28 of 30 caught with the timer counted bound, 29 of
30 with the clk-cycle bound).

The first synthesis took the stall straight from the ports into the
prescaler. ABC folded freq_ready and fcpl_valid, which arrive 445 ps into
the cycle, into the tick counter's carry chain:

.. code-block:: text

   Startpoint: fcpl_valid (input port clocked by clk)
   Endpoint: u_tag_pool.tick_q[7]$_SDFFE_PN0P_
        445.0  445.0 v input external delay
   ...  12 gates of OR3, OR2 and XNOR2
              906.9   data arrival time
               -83.6   slack (VIOLATED)

The stall is now registered first, one flip-flop, and the placement of
the second synthesis read +3.0 ps. The one-cycle lag moves each count by
at most a cycle, which the interface states as the rule.

The locked limits now plan 50,000 cells, so the size check allows
75,000. The sign-off's lock and size checks passed on both
configurations: 51,482 synthesised cells for revision A and 50,925 for
revision B.

Revision A
----------

The stages read as below (setup at WC, hold at BC, the flow's own
reports).

===============  ============  ==========  ========  ==========================
Stage            Setup (ps)    Hold (ps)   Cells     Note
===============  ============  ==========  ========  ==========================
Placement        +3.0          +12.5       53,865    ideal clocks
Clock tree       -35.3         +3.1        56,906    hcpl_ready port paths
Global route     -23.5         +13.4       59,301    -1.6 before hold repair
Eco round 1      -5.8, +10.7   +5.2        .         before, after repair
Eco round 2      +1.2, +11.7   +5.2        .         before, after repair
Final            +11.8         +5.2        59,319    extracted
===============  ============  ==========  ========  ==========================

Global routing had no overflow. Its hold repair (15 ps margin) put
buffers on the hcpl_ready paths to the output skid buffer and took
setup from -1.6 to -23.5 ps there; the repair on extracted parasitics
recovered it. Detailed routing on 8 threads took 102 minutes (markers
19,000, 2,397, 1,525, 70, 22, 21, 21, then 0; peak 32.1 GB). The final
stage read clk insertion 377.7 to 458.6 ps at WC (mean 405.9, spread
80.9 ps) and 16.2% SLVT cells.

``make signoff-a SIGNOFF_FLAGS=--record`` ran the scan flush of 16
chains (pass), the four-state reset check (pass), the final-report and
SLVT checks (pass) and the sign-off:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 776 s
         fail port_skew/func/FF/clk: 0.054962 ns (at most 0.04445),
         u_cpl_path.u_output_skid.skid_data[1]$_DFFE_PP_/CLK at 0.2975,
         mean 0.2425; 116 of 1074 port registers over
   FAIL  electrical   11 of 13 items passed, 375 s
         fail slew/func/FF: 5 pins over; worst clkbuf_leaf_0_clk/A
         0.3299 ns (at most 0.32), clkbuf_leaf_1_clk/A 0.329 ns
   SIGNOFF FAIL ravenna_vhe (not signed off): 26 passed; failed: clocks,
   electrical

Both misses come from one clock net. The tree builder gave
clknet_4_0_0_clk a single BUFx12f at (72.6, 92.1) um for 18 leaf buffers
spread over x 4 to 62 um and y 23 to 47 um, and the wire to
clkbuf_leaf_217_clk takes 127.9 ps at FF (probe of the final database):

.. code-block:: text

   18  73.40   7.76   19.00  177.21 ^ clkbuf_4_0_0_clk/Y (BUFx12f_ASAP7_75t_L)
    2   6.79  14.97 127.91  305.11 ^ clkbuf_leaf_217_clk/Y (BUFx12f_ASAP7_75t_L)
   19  13.61  11.64  14.92  320.03 ^ leaf_clksplit_65/Y (BUFx12f_ASAP7_75t_L)

cts.tcl balances the leaves only by delaying the early ones, and after
balance they read 432.8 to 515.6 ps at WC against a target of 463.7 ps
(run 16: 433 to 475 ps), so the leaves of that net stayed late. The fix
is at the tree step: a repeater for the far leaves of a net that long,
then a rebuild from the tree. It was not made in this run. Both misses
stand in signoff/pending.

The other figures of the sign-off, against run 25 (release 1.1's
revision A with spares) and run 18 (release 1.0):

===============================  ==========  ============  ============
Figure                           Run 18      Run 25        Run 26
===============================  ==========  ============  ============
Setup at SS (ps)                 +2.3        +6.0          +11.8
Hold at FF (ps)                  +5.2        +5.9          +5.2
Clock-pin slew (ps)              59.7        57.6          57.0
Port skew at FF (ps)             30.6        23.3          54.96
Power (mW)                       87.8        87.29         88.05
Static IR, VSS (%)               2.21        2.20          2.20
Placed cells                     58,516      57,142        59,319
Mutants (all, control)           .           29/30, 19/20  29/30, 19/20
===============================  ==========  ============  ============

Revision B
----------

``make revb-gds`` ran release 1.0's revision B stage on revision A's
final database. It found 38 of 9,596 endpoints changed, built the
refusal with 59 cells (9 on revision A's nets), buffered the pick
registers that feed it (70 buffers), copied revision B's logic for 5
endpoints and was proved equivalent to revision B's netlist (9,542
outputs). On placement parasitics the changed endpoints read -24.2 ps
after sizing. The repair on extracted parasitics read +11.6 ps before
and +9.7 ps after, with the new nets not yet routed (14 cells changed,
37 nets routed again). Once routed, the final stage read:

.. code-block:: text

   setup_wns_WC_ps                      -6.0
   setup_tns_WC_ps                     -18.8
   hold_wns_BC_ps                        5.5
   Startpoint: u_req_path.u_pick.pick_main[163]$_DFF_P_
   Endpoint: u_req_path.u_pick.u_spare1_gate.u_icg_split82
                   -6.0   slack (VIOLATED)
   Startpoint: u_req_path.u_pick.pick_mem_hit[1]$_DFF_P_
   Endpoint: u_req_path.np_pending[4]$_SDFF_PN0_
                   -5.5   slack (VIOLATED)

The cell count passed: 291 cells added, 49 moved or resized, 25 removed
and 6 displaced, against the limit of 400 added or moved, with no macro,
pin, grid shape or clock-tree cell changed. A second repair round on the
extraction of the first round's routing, as revision A has, was tried:
repair_timing stopped with RSZ-0074 (no global route to a new load of
pick_main[163] on net _07217_), so the stage keeps one round.

The sign-off ran on this database with the commands of ``make
signoff-b SIGNOFF_FLAGS=--record`` (the route stage's stamp had been
cleared by the second-round trial, and the database is the one-round
recipe's):

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 404 s
         fail setup/func/SS: -0.005971 ns (at least 0),
         u_req_path.u_pick.pick_main[163]$_DFF_P_/QN to
         u_req_path.u_pick.u_spare1_gate.u_icg_split82/ENA; 6 of 16837
         endpoints miss, by 0.01878 ns in all
   FAIL  clocks       15 of 16 items passed, 750 s
         fail port_skew/func/FF/clk: 0.054834 ns (at most 0.04445)
   FAIL  electrical   11 of 13 items passed, 402 s
         fail slew/func/FF: 5 pins over; worst clkbuf_leaf_0_clk/A 0.3299 ns
   PASS  frozen       11 of 11 items passed, 208 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF FAIL ravenna_vhe_revb (not signed off): 26 passed; failed:
   slack, clocks, electrical

Frozen (ports, pins, pin order, outline, clock tree, placement with the
listed exceptions, M8 and M9 with their vias), equivalence, rtl, LVS,
DRC, routing, IR (VDD 1.86%, VSS 2.20%) and the goals (eco_cells_changed
346 of 400) passed; hold +5.5 ps at FF, power 88.05 mW. The scan flush,
the reset check and the final-report check passed on revision B's
netlist. The mutant draw on revision B's RTL caught 28 of 30 and 19 of
20: besides the equivalent survivors 9 and 92 it leaves mutant 1
(vhe_tag_pool.sv line 315, one bit of group_last_q inverted), which has
no test yet.

The pending rows of both revisions were written after the two sign-off
runs had started, so both read FAIL; every failed item is now on the
list.

Not run in this run: ``make handoff``, the release sign-off from a clean
checkout, and the clock-tree fix of revision A.
