.. ===========================================================================
.. run18_clean_build.rst : revision A rebuilt from a clean checkout
.. ===========================================================================

=====================================================
Run 18: revision A rebuilt from a clean checkout
=====================================================

Run 18 builds revision A from an empty build folder on a new machine,
from synthesis to GDS, with the files of commit 02be12b (``make gds``),
and signs it off with ``make signoff-a SIGNOFF_FLAGS=--record`` on the
files of commit d17aa73, whose changes since 02be12b lie only in the
testbench and in the revision B ECO script. No stage was reused.

The flow took 2 hours 42 minutes to the final database on 4 threads
(detailed routing on 8). Every stage repeated run 16: the global-route
slack was +2.6 ps (setup) and +5.9 ps (hold) at the report stage, and the
routed repair again changed 23 cells and rerouted 55 nets with 0 markers:

.. code-block:: text

   setup_before_ps                      -9.6
   setup_repaired_ps                     5.3
   hold_repaired_ps                      5.2
   slew_violations_after                   0
   changed_cells                          23
   router_drc_markers                      0

The project's own checks passed on the final netlist and database:

.. code-block:: text

   SCAN PASS 16 chains flushed
   XCHECK PASS 2100 cycles, every control output known
   PASS SLVT share 18.1% of 58516 cells (at most 32%)

The sign-off ended with this line:

.. code-block:: text

   SIGNOFF PASS ravenna_vhe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures, recorded in runs/signoff.csv, equal run 16's but for power
(87.8221 mW against 87.8211 mW): setup +2.3 ps at SS, hold +5.2 ps at
FF, 50,948 synthesised cells, 7,666.3 um2 of cell area and a die of
61,857 um2.

The mutant check of this sign-off ran on the testbench of commit d17aa73
(28 of 30 caught). The directed case of commit d20cc98 that catches
mutant 27 came afterwards and was run with ``signoff run --only``
(29 of 30).
