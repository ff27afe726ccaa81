.. ===========================================================================
.. run15_revb_eco.rst : revision B ECO trial on run 11's database
.. ===========================================================================

=================================================
Run 15: revision B ECO trial on run 11's database
=================================================

Run 15 made the revision B change as an ECO on run 11's routed database
after its repair (``run11_9_eco.odb``), up to incremental global routing,
and was stopped there. Detailed routing, extraction and timing were not
run. Run 11's pick stage has the RTL of revision A, but its window
write-back select is older (run 13), so the trial database is not
revision A everywhere.

Changed endpoints
-----------------

Revision B's RTL was synthesised with revision A's settings (``make
revb-synth``). The two netlists were simulated under 4,096 random
patterns with the registers, SRAMs and ports as shared inputs, and 38 of
9,595 endpoints differed: the pick stage's valid, event, broadcast and
spare-count registers, the non-posted credit and pending counters, the
trap queue, the rewrite stage valid, six clock-gate enables and bit 0 of
the register read data (the revision field). ABC confirms that the two
netlists differ. The same simulation found 818 endpoints of the trial
database unlike revision A, all of them window SRAM inputs and window
buffer valid bits, so the proofs below leave out all 1,322 outputs of
that kind.

Reuse by simulation
-------------------

A first version reused every database net whose simulated values matched
a net of revision B and added 202 cells. Yosys's ``equiv_simple`` left 33
endpoints unproven on it, so equal values over 4,096 patterns do not show
equal functions in this logic. ``equiv_simple`` also reported
``u_cfg_trap.queue_valid[0]`` equal in the two netlists, which a miter of
that output alone disproves with ``sat``. The check therefore builds one
miter of all outputs and proves it with ABC (``iprove``), and the ECO
reuses only database nets of identical gate structure, with buffers,
inverter pairs and swaps of like pins ignored.

Results
-------

The ECO, the proof and the count were run as below:

.. code-block:: text

   REVB_START_ODB=build/flow/run11_9_eco.odb \
     openroad -exit -no_init -no_splash -threads 4 flow/scripts/revb_eco.tcl
   scripts/revb_equiv.py build/revb/flow/1_synth.v build/revb/flow/9_revb_placed.v build/revb/equiv2 \
     --exclude '*u_window_lookup.g_macro*' --exclude '*u_window_lookup.buffer_valid*'
   ECO_START=build/flow/run11_9_eco.odb ECO_RESULT=build/revb/flow/9_revb_placed.odb \
     openroad -exit -no_init -no_splash -threads 4 scripts/eco_count.tcl

The table compares the trial database before and after the ECO. Cells are
counted without tap cells and fillers.

===================================  ============  ============
Figure                               Run 11        Run 15
===================================  ============  ============
Cells                                61,140        61,251
Cells added                          .             292
Cells removed                        .             181
Cells moved or resized               .             0
Nets to route again                  .             574
Largest legalisation move (um)       .             3.52
===================================  ============  ============

The proof passed for the patched netlist against revision B, and for the
trial database against revision A, with the same outputs left out:

.. code-block:: text

   run 15 against revision B    8219 outputs compared (293 clock-gate copies, 2 exclusions)
                                miter of 9462 inputs and 121117 AND nodes
                                PASS, the netlists are equivalent
   run 11 against revision A    8219 outputs compared (293 clock-gate copies, 2 exclusions)
                                miter of 9462 inputs and 117318 AND nodes
                                PASS, the netlists are equivalent
   revision A against B         9248 outputs compared
                                FAIL, ABC found a pattern on which the netlists differ

The ECO count passed, with no macro, pin, grid shape or clock-tree cell
changed:

.. code-block:: text

   cells_added                     292
   cells_removed                   181
   cells_moved                       0
   macros_changed                    0
   pins_changed                      0
   grid_shapes_before           117580
   grid_shapes_after            117580
   clock_tree_changes                0

A copy of run 11's database with the bus-map SRAM moved by one site and
one buffer resized failed the count (``tests/cases/eco_count_moved_macro.sh``).
Every one of the 574 nets without wires had global-route guides after the
incremental route.

Open
----

* Timing of the changed paths was not checked. Some new nets are
  unbuffered, the longest with 9 sinks over 165 um, so a repair of the
  changed nets is expected before detailed routing.
* Detailed routing of the 574 nets was not run.
* The final database of revision A was not available, so the proof on the
  trial database leaves out the 1,322 window outputs. On the final
  database nothing may be left out.
