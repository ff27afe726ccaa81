.. ===========================================================================
.. run10_clock_design.rst : designed clock tree, route and sign-off run
.. ===========================================================================

==========================================================
Run 10: designed clock tree, route and sign-off run
==========================================================

Run 10 is the first ``make signoff SIGNOFF_FLAGS=--record`` from synthesis
to the sign-off command in one invocation. The constraints had changed
(shift-mode reset timing), so every stage was built again. Synthesis and
placement gave the same database as run 05.

Clock tree
----------

Run 06 had left the register leaves spread over about 200 ps, the 27
clock gates 90 to 230 ps ahead of their registers, and the shadow SRAMs
240 ps behind the leaves. The tree is now built in four steps (plan,
section 5.1), each of which was tried on its own before this run.

1. The 27 gates are split by location into 171 ICGx4 copies of at most
   32 registers each.
2. The tree builder's 678 buffers and dummy loads below the gates are
   taken out again.
3. The SRAM clock pins are set 50 ps ahead of the leaf target, by 12 new
   taps for late SRAMs and 23 BUFx2 delay stages for early ones.
4. Early leaf groups get 1,151 BUFx2 delay stages up to the 97th
   percentile of the leaf arrivals (566.4 ps).

.. code-block:: text

   cts.tcl: 27 clock gates, 144 clones added
   cts.tcl: 678 buffers taken out below the clock gates
   cts.tcl: leaves 378.9 to 576.8 ps, target 566.4
   cts.tcl: round 1 leaves 378.9 to 576.8 ps, target 566.4, 974 delay buffers
   cts.tcl: round 2 leaves 531.5 to 583.9 ps, target 566.4, 177 delay buffers
   cts.tcl: register leaves at 564.2 ps, 12 SRAM taps, 23 SRAM delay buffers

Two attempts on the way did not serve and were dropped. Padding the leaf
drivers alone, below the gates, left each gate about 170 ps ahead of its
registers, because the tree builder had put two buffer levels under every
copy. Trimming the SRAMs after the leaves also moved the gates, because
moving an SRAM clock pin changes the load on the nets that clock the
gates, so the SRAMs are now set first. The tree builder's own
``-distance_between_buffers 50`` and ``-balance_levels`` gave the same
leaf spread as its defaults (401 to 583 ps) and were not kept.

Setup repair, which had made no progress on run 06's tree, now ran in the
functional mode from -592.7 ps (a split gate's enable, before any repair)
to -4.1 ps, and hold repair followed in the flow mode.

.. code-block:: text

   [INFO RSZ-0094] Found 2697 endpoints with setup violations.
          0* |  0 |    0 |   0 | 0 |  0 | +0.0% | -592.715 | ... | 2697 | u_req_path.u_pick.u_spare1_gate.u_icg_split36/ENA
       final | 29 | 1706 | 171 | 3 | 58 | +0.1% |   -4.082 | ... |  149 | u_cpl_path.u_output_skid.out_data[76]
   [INFO RSZ-0046] Found 1697 endpoints with hold violations.
       final |  0 | 2844 |   0 |     +0.7% |    5.008 |   0.000

The table below compares the tree stage of run 06 with this run, both on
placement parasitics with clock wires estimated on M5, and then global
routing.

==============================  ==========  ==========  ============
Figure (ps)                     Run 06      Run 10      Run 10 GRT
==============================  ==========  ==========  ============
clk leaves, WC                  391 to 508  537 to 597  559 to 623
clk spread, WC                  117         60          64
SRAM clock pins, WC             290 to 660  491 to 522  503 to 532
Setup WNS, WC                   -184.1      -24.4       -18.9
Hold WNS, BC                    +0.1        -12.0       +4.8
Hold buffers                    1,080       2,844       283 more
==============================  ==========  ==========  ============

Global routing
--------------

Global routing started with repair_tie_fanout, which placed 115 tie
cells beside their loads, and had no overflow. Setup read -68.5 ps on
global-route parasitics, and repair brought it to +9.9 ps before hold
repair and -18.9 ps after it.

Detailed routing and final database
-----------------------------------

Detailed routing on 8 threads began with 17,565 markers after the first
pass and 2,160 after the second, and ended with none. It took about 90
minutes while other work ran on the machine. The final stage read the
extracted parasitics and gave the figures below.

==================================  ========================
Figure                              Run 10 final
==================================  ========================
Setup WNS, WC, functional mode      -8.8 ps
Setup TNS, WC                       -113.2 ps
Hold WNS, BC                        -4.1 ps
Cells                               59,013
Standard-cell area                  7,909.2 um2
SLVT share                          14.0% of cells
clk insertion, WC                   481.7 to 542.4 ps
clk insertion, BC                   252.7 to 311.5 ps
SRAM clock pins, WC                 432.0 to 480.9 ps
reg_clk insertion, WC               139.0 ps mean, 4.0 ps spread
==================================  ========================

The project's own checks passed on the final netlist: all 16 scan chains
flush (``scripts/scan_shift.sh``), no control output is unknown after
2,100 cycles of the four-state reset simulation, and the final report's
SLVT share and clock figures pass ``scripts/check_final_report.py``.

Sign-off
--------

The sign-off command ran every check on the routed GDS in both modes, at
the slow and fast corners, on extracted parasitics, and wrote
``runs/signoff.csv``. The verdict was SIGNOFF FAIL. These checks passed:
lock, size, structure, equiv, rtl, crossings, bench, design, coverage,
gatesim (24 of 24 runs), grid, placement, macros, power, ir, lvs, drc,
parasitics, corners, constrained, exceptions and sdc. Three failed.

==============  ============================  ===========  ========================================================
Check           Item                          Figure       Cause
==============  ============================  ===========  ========================================================
electrical      slew                          0.417 ns     scan_en at the SE pins of the split clock gates (34 pins over 0.32 ns)
slack           setup, func, SS               -5.5 ps      fcpl_valid into the completion input skid (13 endpoints)
slack           hold, func, SS                -0.2 ps      one endpoint
slack           hold, func and shift, FF      -4.1 ps      scan-in paths between neighbouring flip-flops (15 endpoints)
slack           setup, shift, SS              -4.42 ns     rst_n into the register port's copy of the core reset
clocks          clock-pin slew, TT            77.4 ps      split gates that drive up to 32 registers directly (138 of 7,397 pins over 60 ps)
==============  ============================  ===========  ========================================================

The shift-mode setup miss is a constraint fault. The crossing bound of
889 ps between clk and reg_clk also applies in shift mode, where rst_n
carries an input delay of 4 ns against clk and ends on a reg_clk
synchroniser. The build folder of this run was lost before the remaining
items of its report (routing, antenna, goals, mutants, record) were read,
and no layout picture of it was kept, so run 11 repeats the whole build
with the fixes.
