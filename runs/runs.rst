.. ===========================================================================
.. runs.rst : table of implementation runs
.. ===========================================================================

=================
Ravenna-VHE runs
=================

Each run that decided something is listed below, with a record of its
own. Setup is at the WC corner and hold at the BC corner, both with 5%
derates and the specification's uncertainty, ideal clocks and placement
parasitics. Overflow and DRC need routing, which no run has reached yet.

=====  ==========  ===========  ==========  ==========  ===========  ==========  =========  ========  =====================
Run    NUM_VDSP    Stage        WNS (ps)    TNS (ns)    Hold (ps)    Overflow    DRC        Cells     Std-cell area (um2)
=====  ==========  ===========  ==========  ==========  ===========  ==========  =========  ========  =====================
01     8           Placement    -200.3      -357.3      +12.4        not run     not run    53,889    7,380.0
02     6, 8, 10    Synthesis    .           .           .            .           .          50,100    .
03     8           Placement    +0.2        0           +12.6        not run     not run    50,327    7,026.4
04     10          Placement    +3.0        0           +12.5        not run     not run    53,787    7,382.4
05     10          Placement    +7.4        0           +12.5        not run     not run    53,796    7,383.1
=====  ==========  ===========  ==========  ==========  ===========  ==========  =========  ========  =====================
