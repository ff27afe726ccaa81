.. ===========================================================================
.. run03_place_n8.rst : placement at NUM_VDSP = 8
.. ===========================================================================

===================================
Run 03: placement at 8, timing met
===================================

With the two fixes of run 01, placement at NUM_VDSP = 8 met setup at the
slow corner by 0.2 ps, with scan flip-flops, clock gates, 5% derates and
uncertainty in, and ideal clocks. 13.3% of the cells are SLVT.

.. code-block:: text

   utilisation_pct                 47.96
   std_cell_area_um2              7026.4
   cells                           50327
   setup_wns_WC_ps                   0.2
   hold_wns_BC_ps                   12.6

The worst remaining paths start at scan_en, which the flow leaves free so
that shift paths get hold repair, and end at the register port's read data
registers. The placed layout is in img/run03_place.png. This run fixed the
placement settings carried to NUM_VDSP = 10 (run 04).
