.. ===========================================================================
.. run01_first_place.rst : first placement of the full RTL
.. ===========================================================================

==================================
Run 01: first placement, -200 ps
==================================

The first complete RTL (NUM_VDSP = 8, 53,889 placed cells) was taken
through synthesis, floorplan, grid, scan swap and placement with the flow
SDC, at the slow corner with 5% derates and 25 ps of setup uncertainty.
Setup missed by 200 ps. The worst paths were of two kinds.

.. code-block:: text

   Startpoint: test_mode (input port clocked by clk)
   Endpoint: u_tag_pool.free_q[22]$_SDFFE_PN1P_
                 -200.3   slack (VIOLATED)
   Startpoint: u_reg_port.access_addr[9]$_DFFE_PP_
   Endpoint: u_reg_file.access_rdata[3]$_DFF_P_
                  -77.4   slack (VIOLATED)

test_mode selects the raw reset in place of the synchronised one, so the
flow timed a 40% input budget through the reset multiplexer into every
flip-flop. In functional mode test_mode is held low, and the shift mode
times the bypass at 100 MHz, so the flow SDC now holds test_mode at 0 and
leaves only scan_en free. The second path is the register port's crossing:
the core decoded the address straight from the reg_clk registers, against
the 889 ps bound of the crossing. The register file now loads the access
fields into clk registers once the request level has passed its
synchroniser and decodes them from there.

===================  ==========  ==========
Figure               Run 01      Run 03
===================  ==========  ==========
Setup WNS (WC)       -200.3 ps   +0.2 ps
Setup TNS (WC)       -357.3 ns   0
Hold WNS (BC)        +12.4 ps    +12.6 ps
Placed cells         53,889      50,327
Utilisation          48.6%       48.0%
===================  ==========  ==========

Hold was judged with ideal clocks only, and no routing was run.
