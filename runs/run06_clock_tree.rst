.. ===========================================================================
.. run06_clock_tree.rst : clock trees and SRAM clock taps
.. ===========================================================================

===================================================
Run 06: clock trees, SRAM taps and hold repair
===================================================

The trees were built from run 05's placed database (53,796 cells) with the
SRAM clock pins taken off clk, BUFx12f_ASAP7_75t_L buffers and clock wires
estimated on M5. The tree builder put the 27 clock gates on a tree of
their own ahead of the register tree and then balanced the two.

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 27 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 4132 sinks.
   [INFO CTS-0033] Balancing latency for clock clk
   cts.tcl: register leaves at 410.7 ps, SRAM target 360.7 ps

Three decisions were taken in this run.

1. The first arrivals read about 210 ps at the leaves. They were read
   before the clock nets had wire parasitics, which are estimated only
   once the clocks are propagated. With the second estimate the leaves
   sit at 410 ps (WC), and the stage now estimates and reads the
   constraints twice.

2. Joining an SRAM pin straight to a trunk net slowed every leaf below it
   by up to 160 ps, because the wire to the pin loaded the trunk. Every
   SRAM now gets its own buffer at the pin, fed from a tap net chosen
   from its arrival and distance. Timing each candidate put 12 of 13 pins
   within 40 ps of the target but cost about 30 s a candidate, so this
   run takes the estimate alone. The shadow macros are over 100 um from
   the nearest ungated net, where the estimate is poor, and came out
   late.

3. Setup repair in the flow mode, where scan_en is timed at the core
   period, found 8,941 failing endpoints (WNS -365.3 ps, on scan enable
   pins) and made no progress in 4 minutes. In the functional mode it
   found 3,262 (WNS -204.3 ps, on clock gate enables) and made none in
   5 minutes. Both attempts were stopped, and this run repairs hold only.

The figures below are from build/flow/reports/7_cts.rpt (func mode,
placement parasitics, clocks propagated).

.. code-block:: text

   clk_insertion_WC_min_ps             391.1
   clk_insertion_WC_mean_ps            427.6
   clk_insertion_WC_max_ps             507.8
   clk_insertion_BC_min_ps             213.0
   clk_insertion_BC_max_ps             310.3
   reg_clk_insertion_WC_mean_ps        167.0
   reg_clk_spread_WC_ps                  3.9
   sram_insertion_WC_min_ps            290.2
   sram_insertion_WC_max_ps            660.4
   setup_wns_WC_ps                    -184.1
   setup_tns_WC_ps                 -154703.9
   hold_wns_BC_ps                        0.1

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS
           0 |       0 |       0 |            0 |    +0.0% | -158.661 | -32977.516
       final |       0 |    1080 |            0 |    +0.8% |   5.000 |   0.000

Ten SRAMs lead the register leaves by 42 to 120 ps. The three shadow
macros trail them by about 240 ps, which gave the worst hold before
repair (-158.7 ps at a shadow data input). Hold repair added 1,080
buffers. The worst setup paths end at the pick
stage's clock gate enable (-184.1 ps), whose gate is clocked about 200 ps
ahead of the leaves, and at tag bank 2, which leads by 120 ps where 50 were
asked for.

Setup is not met. The next steps are the timed tap trials for the shadow
macros alone, a lead capped at the target for the other SRAMs, and clock
gates hung lower in the tree so that their enables see the leaf arrival.
