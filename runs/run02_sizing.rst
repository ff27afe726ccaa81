.. ===========================================================================
.. run02_sizing.rst : synthesis at each accepted NUM_VDSP
.. ===========================================================================

=================================
Run 02: synthesis at 6, 8 and 10
=================================

The plan sets NUM_VDSP to the accepted value (6, 8 or 10) whose cell count
lies nearest 50,000. The full RTL was synthesised through
OpenROAD-flow-scripts at each value, with the project's settings (WC
corner, RVT then LVT then SLVT, no adder map), from the same commit with
only NUM_VDSP changed. The counts come from the flow's synthesis netlist.

========  ======  ===========  ==================
NUM_VDSP  Cells   Flip-flops   Distance to 50,000
========  ======  ===========  ==================
6         46,206  7,155        3,794
8         48,360  7,273        1,640
10        50,100  7,389        100
========  ======  ===========  ==================

Each vDSP adds about 970 cells. NUM_VDSP is therefore 10, with five window
macros. The first testbench runs at 10 failed in every run, because the
window macro index, the register port's vDSP number and the trap's
present lookup had been sized for 8. Those were corrected, and all 12 runs
then passed at both 8 and 10. The floorplan takes the five window macros
as three in the west column and two in the east, as the plan's height
budget gives.
