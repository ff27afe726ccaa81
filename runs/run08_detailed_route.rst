.. ===========================================================================
.. run08_detailed_route.rst : first detailed routing, not finished
.. ===========================================================================

==============================================
Run 08: detailed routing, stopped in pass 2
==============================================

Detailed routing started from run 07's database (58,380 cells, no
overflow) on 4 threads. The first pass took 24.5 minutes and left 15,368
markers, most of them on M2.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 15368.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    128      0     92      0     13      0      3      0
   EOL                  0    996      0    172      0     56      0     12      0      1      0      0
   Metal Spacing       22    345      0    977      0    122      0     50      0      6      0      1
   Recheck             13   2149      0   1273      0    433      0     97      0     22      0      2
   Short                0   1448     51    382      9    116     12     85      4     25      0      2
   eolKeepOut           0   5316      0    607      0    269      0     54      0      3      0      0
   [INFO DRT-0267] cpu time = 01:35:26, elapsed time = 00:24:33, memory = 25726.09 (MB), peak = 26232.93 (MB)
   Total wire length = 624169 um.

The run was stopped at the start of the second pass, because the passes
still to come, the final stage, the GDS and the sign-off run did not fit
the time left. A second run was started with the last pass set to 1 in
order to reach a GDS with the first pass's markers. The router counts that
limit inclusively, so it began a second pass as well, which reached 10% in
2 minutes and was stopped. Neither run wrote 9_route.odb, so no final
database, GDS or sign-off run exists yet, and the limit is back at the
router's default of 64.

Of the markers, 10,254 lie on M2, and end-of-line keep-out (5,316) and
shorts (1,448) lead there. M2 carries the cell pins' access with 19% of
its global-route capacity in use, so the global-route adjustment on M2 is
the first setting to raise for the next run. The sign-off tool's notes
give about 50 minutes of detailed routing for a flat 59,000-cell ASAP7
block on 8 cores, so this design should be given over an hour on 4
threads, with 27 GB of memory.
