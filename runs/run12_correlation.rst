.. ===========================================================================
.. run12_correlation.rst : global-route estimate against extraction
.. ===========================================================================

==================================================
Run 12: global-route parasitics against extraction
==================================================

Run 12 builds no layout. It compares the global-route estimate of run 11
with the extraction of run 11's routed database, to find why setup fell
from -20.6 to -44.1 ps and hold from +4.3 to -10.6 ps between the two.
The estimate was made on ``build/flow/8_grt.odb``, whose routes are held
in the database, so ``8_route.guide`` was not read. The extraction was
``build/flow/9_route.spef`` read at WC and BC on ``build/flow/9_route.odb``.
Each side ran in its own session of ``scripts/rc_correlation.tcl`` on 4
threads, and ``scripts/rc_correlation.py`` compared the dumps:

.. code-block:: text

   CORR_STAGE=route CORR_OUT=out/route openroad -exit -no_init -no_splash -threads 4 scripts/rc_correlation.tcl
   CORR_STAGE=grt   CORR_OUT=out/grt   openroad -exit -no_init -no_splash -threads 4 scripts/rc_correlation.tcl
   scripts/rc_correlation.py out/grt out/route build/flow/9_route.spef

Trial layer values are given as a Tcl file in ``CORR_RC``, and values for
the clock nets alone in ``CORR_CLOCK_RC``. Both sessions gave the stage
figures of run 11 again:

.. code-block:: text

   estimate     setup_wns_WC_ps -20.6   setup_tns_WC_ps -928.5    hold_wns_BC_ps 4.3
   extraction   setup_wns_WC_ps -44.1   setup_tns_WC_ps -1899.1   hold_wns_BC_ps -10.6

The nets compared are those of the 2,293 worst setup paths at WC in the
functional mode (2,000 of clk, 206 of reg_clk and 87 of the path-delay
group), which are 6,082 data nets and 1,340 clock nets, and all 2,758
clock nets.

Where the slack goes
--------------------

The 20 worst extracted setup paths all end at write-data pins of window
macro 0. The table splits each slack change into launch clock, data path
and capture clock, as means over those 20 paths.

==========================  ==============
Extracted minus estimated   Mean (ps)
==========================  ==============
Slack                       -38.5
Launch clock arrival        -63.8
Data path delay             +1.8
Capture clock arrival       -97.6
==========================  ==============

The first lines of the comparison show the pattern (slack with the
estimate and extracted, then the changes of slack, launch, data and
capture):

.. code-block:: text

   path.u_window_lookup.g_macro[0].u_ram.u_macro/wd_in[185]    13.6   -44.1  -57.7  -63.8   20.7  -97.6
   _path.u_window_lookup.g_macro[0].u_ram.u_macro/wd_in[96]     1.5   -41.4  -42.9  -63.8    5.7  -97.6
   path.u_window_lookup.g_macro[0].u_ram.u_macro/wd_in[189]     8.6   -36.5  -45.1  -63.8    7.7  -97.6
   setup, 20 worst extracted endpoints: estimate minus extraction mean +38.5 ps, range +30.3 to +57.7 ps
   hold, 20 worst extracted endpoints: estimate minus extraction mean +8.9 ps, range +3.3 to +23.6 ps

The data paths agree to within 2 ps on average. Extraction makes the
whole clock tree faster, and the branch to the SRAM clock pins about 34
ps faster than the register leaves, which is the setup that routing
appears to lose. The stage reports show the same (clk mean insertion
715.0 ps at global routing and 647.2 ps extracted, SRAM clock pins 634.8
to 680.1 ps and 545.2 to 625.7 ps). On the 200 worst extracted endpoints
the estimate is 21.2 ps too optimistic on average (-16.9 to +57.7 ps),
and on the 20 worst hold endpoints (scan inputs at BC) 8.9 ps (+3.3 to
+23.6 ps).

Nets and layers
---------------

The table gives the totals of wire capacitance and resistance and the
mean Elmore delay from driver to load, each computed from the two SPEF
networks. It covers the nets that the wire-length report also found
(5,840 data nets, 1,303 clock nets on the paths, 2,549 clock nets in
all).

=========================  ===========  ===========  ===========
Extracted / estimated      Data nets    Clock nets   All clock
                           on paths     on paths     nets
=========================  ===========  ===========  ===========
Wire capacitance           0.985        0.770        0.749
Wire resistance            0.886        0.766        0.749
Elmore delay               0.744        0.454        0.458
=========================  ===========  ===========  ===========

The per-layer figures come from the router's wire length per net
(global route and detailed route) and from non-negative least-squares
fits of each net's extracted capacitance and resistance on those lengths.
The ratio column divides the value fitted on global-route lengths by the
platform value, so it is the factor that would make the estimate match
extraction on average. The resistance fit subtracts the estimate's own
via and pin-stub resistance first.

=====  =========  =========  =========  =========  =========  =========
Layer  Routed /   C ratio,   R ratio,   Routed /   C ratio,   R ratio,
       guide,     data       data       guide,     clock      clock
       data                             clock
=====  =========  =========  =========  =========  =========  =========
M2     0.66       0.69       0.87       0.69       0.44       0.69
M3     0.86       0.86       0.86       0.82       0.80       0.79
M4     0.97       1.01       1.03       0.67       0.83       0.67
M5     0.97       1.01       0.97       0.71       0.70       0.90
M6     0.93       0.91       0.97       1.07       0.58       1.14
M7     0.98       1.28       0.99       0.95       2.25       0.98
=====  =========  =========  =========  =========  =========  =========

Over all nets the detailed router laid 17% less wire than the global
route (506.8 against 608.5 mm), most of it on M2 (78.9 against 127.9 mm)
and M3, and it used 56% more vias on the signal nets. Clock nets are
27% shorter when routed, most of it on M2, M4 and M5. The clock columns
for M6 and M7 rest on 170 um of wire and carry no weight.

The long clock nets of the SRAM branch differ most. Their routed length
is within 3% of the global route, but their extracted capacitance is
about half the estimate. The 124 um of ``delaynet_31_clk``, mostly on
M5, have 21.7 fF estimated and 10.9 fF extracted, and the 107 um of the
clk input net 18.8 and 8.6 fF. Long register-tree nets on the same layer
agree (25.5 and 26.8 fF on ``clknet_4_7_0_clk_regs``), and data nets
over the macros agree as well as the others, so the difference is not
the layer or the macro below it. Its cause was not found.

Layer values tried
------------------

The global-route estimate takes each segment's values from
``set_layer_rc`` alone. ``set_wire_rc -clock`` at half the platform's
clock values left every figure unchanged (-20.6, -928.5, +4.3 ps), so
the clock nets cannot be given values of their own that way. The trial
sets were sourced after ``load_stage`` on ``8_grt.odb``, and the
estimate was made again. The last column is the mean difference in slack
(estimate minus extraction) at the 20 worst extracted setup endpoints.

=======================================  ========  ==========  ========  ===========
Layer values                             Setup     Setup TNS   Hold      20 worst
                                         WNS (ps)  (ps)        WNS (ps)  (ps)
=======================================  ========  ==========  ========  ===========
Platform (run 11)                        -20.6     -928.5      +4.3      +38.5
A: fit on all nets of the worst paths    -0.7      -0.7        -5.1      +55.8
B: data fit, clock fit on M4 and M5      +6.9      0.0         -4.9      +47.0
C: platform, clock fit on M4 and M5      -14.8     -464.2      -3.1      +29.8
D: as C, M2 and M3 capacitance x 1.2     -36.3     -3,334.6    -1.0      +15.3
E: as D, M4 and M5 capacitance lower     -35.3     -3,159.9    -4.0      +14.9
Extraction                               -44.1     -1,899.1    -10.6     .
=======================================  ========  ==========  ========  ===========

Set A is the one that matches the critical nets on average, and it moves
setup 20 ps the wrong way. It takes 38% off the M2 capacitance, because
the global route lays 62% more M2 than the router does, and the data
paths then come out 18.7 ps faster than extracted while the clock error
stays (launch -52.3 ps, capture -85.5 ps). Sets that slow the data
layers to cover the clock error (D, E) bring the worst slack within 9
ps, but TNS is then 1.7 to 1.8 times the extracted figure and the 20
worst paths still differ by +2.8 to +35.5 ps, so the match is by chance.
No single set of layer values gave setup within a few ps of extraction,
and none was adopted.

Two estimates with the clock nets' values swapped in as SPEF were also
tried. A SPEF read replaces the parasitics of every net, so the clock
nets were swapped into the signal estimate and the whole file read back.
That read alone moved setup from -20.6 to -12.3 ps with no value changed
(data paths 10 ps faster than in the estimate held in memory), so this
route is not sound as it stands. With the clock nets taken from an
estimate with the fitted clock values (the all-clock columns above),
setup read -15.7 ps, TNS -163.5 ps and hold -2.4 ps, against -12.3 ps,
-326.8 ps and +3.9 ps for the same read without the swap. In
extraction the capture clock of the 20 worst paths still arrived 20 ps
earlier against launch than in this estimate (launch -5.4 ps, capture
-25.4 ps), because the SRAM branch nets sit at about half of the fitted
clock average.

Not checked
-----------

The cause of the low capacitance of the long SRAM clock nets, and the
10 ps between the estimate held in memory and the same estimate read as
SPEF, were not found. The hold paths were compared by endpoint slack
only. The wire-length report did not find nets with bracketed names (209
gated-clock nets, 242 data nets on the paths), so they are missing from
the net and layer figures, although they are in the path figures. Via
resistance was not fitted, no value was set per corner, and the figures
come from run 11's layout alone.
