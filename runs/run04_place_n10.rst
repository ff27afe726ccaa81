.. ===========================================================================
.. run04_place_n10.rst : placement at NUM_VDSP = 10
.. ===========================================================================

=====================================
Run 04: placement at 10, timing met
=====================================

NUM_VDSP = 10 (run 02) gives five window macros and 13 SRAMs. The core
grew to 141.05 x 421.2 um, the window band to 152.4 um with three macros in
the west column and two in the east, and the hreq pins moved into the
completion band beside hcpl, because the west column now reaches the trap
band. Synthesis gave 51,480 cells with the corrections of run 02.

.. code-block:: text

   utilisation_pct                 47.95
   core_area_um2                 59409.4
   std_cell_area_um2              7382.4
   cells                           53787
   vt_SLVT_pct                      11.6
   setup_wns_WC_ps                   3.0
   hold_wns_BC_ps                   12.5

   Startpoint: u_req_path.u_window_lookup.forward_sel[0]$_DFF_P_
   Endpoint: u_req_path.u_window_lookup.g_entry[1].entry_word[208]$_DFF_P_
                    3.1   slack (MET)

The worst functional paths run from the write buffer's forwarding select
through the 256-bit word multiplexer into the merged write-buffer word,
the path that keeps a request right behind a window-changing write at full
rate. The scan chains hold 488 flip-flops each on clk (474 on the last)
and 85 on reg_clk. The placed layout is in img/run04_place.png.

Timing here uses ideal clocks and placement parasitics at the WC and BC
corners. No clock tree, routing or extraction was run, so these figures
are estimates until the full pass.
