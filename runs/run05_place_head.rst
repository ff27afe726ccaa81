.. ===========================================================================
.. run05_place_head.rst : placement of the landed netlist
.. ===========================================================================

===========================================
Run 05: placement of the landed RTL, +7 ps
===========================================

This is run 04's flow on the landed commit, with one change: the setup
repair of the place stage now aims at a margin of 20 ps (setup_margin in
flow/settings.tcl) instead of zero, because run 04 left many endpoints
within a few picoseconds of zero. It is the run behind the README's
figures.

.. code-block:: text

   utilisation_pct                 47.95
   std_cell_area_um2              7383.1
   cells                           53796
   vt_SLVT_pct                      11.7
   setup_wns_WC_ps                   7.4
   hold_wns_BC_ps                   12.5

   Startpoint: u_req_path.s1_class[1]$_SDFFCE_PN0P_
   Endpoint: u_req_path.s2_hdr[114]$_DFFE_PP_
      441.2 v _62408_/Y (OA211x2_ASAP7_75t_SL)
      491.5 v place10029/Y (BUFx5_ASAP7_75t_L)     fanout 22
      677.5 v place9538/Y (BUFx3_ASAP7_75t_L)      fanout 22
      815.4 ^ _74401_/Y (OA21x2_ASAP7_75t_SL)

The worst path runs from the stage-1 class register through the decision
whether stage 2 may launch, which then loads the 128-bit header register
of stage 2 through two buffer levels of fanout 22. The same decision
drives the window macros' enables, 7.7 ps from its limit. Many endpoints
lie within 20 ps of zero, so the clock tree and routing will need margin
from the repair there, or a duplicated launch decision per destination.

Timing uses ideal clocks and placement parasitics. No clock tree,
routing or extraction was run.
