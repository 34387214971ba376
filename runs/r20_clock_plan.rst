.. ============================================================================
.. r20_clock_plan.rst : tree trials, hold margins and the lite_clk trunk
.. ============================================================================

===================================================================
r20 Tree trials, hold margins before routing and the lite_clk trunk
===================================================================

Release 1.0 put 6,655 hold cells in the top and 1,862 in the slice. The top
met setup by +22.9 ps on a path from ``lite_clk`` to ``core_clk`` that
carried nine hold cells, because ``lite_clk`` reached its registers 36 ps
before ``core_clk`` at FF. This record covers the trials on the clock-tree
stage of the placed databases of release 1.0, and the first layout of both
levels with the changes that they justified. Figures at the clock-tree stage
are the flow's estimates on placed wires.

1 Slice tree
============

The slice's tree came out at 7 levels and 234 to 248 ps at SS. Trials of
the tree builder's settings on the placed slice gave the following.

===========================================  ======  ================  ==========
Setting                                      Levels  Latency, SS (ps)  Hold cells
===========================================  ======  ================  ==========
as in release 1.0                            7       234 to 248        1,075
sink clusters of 32, 40 um across            7       250 to 272        1,488
``BUFx24`` root, ``BUFx16f`` tree            7       236 to 269        1,122
slew aim 55 ps                               9       258 to 271        712
not timing driven                            8       271 to 291        527
skew limit 20 ps                             9       270 to 278        1,311
not timing driven, clusters of 64            7       237 to 257        985
not timing driven, slew aim 75 ps            8       289 to 309        680
===========================================  ======  ================  ==========

No setting gave fewer than 7 levels or a shorter tree, and the hold cells
moved by a factor of three between trials without a trend. The slice tree
was therefore kept. A trial with the slices taken off the top's tree gave
the top's registers 264 to 286 ps at SS over 10 levels, which is the
register tree's own length in the derivation of specification section 12.10.

2 Hold margin before routing
============================

The top's global-routing stage added 3,598 hold cells. Its repair table
shows that it had met its aim early and went on padding:

.. code-block:: text

   [INFO RSZ-0046] Found 303 endpoints with hold violations.
           8 |     128 |    1004 |  ... |   3.254 |   0.000 | u_ingress0.u_ar_skid.spare_q\[9\]$_DFF_P_/D
          29 |    1099 |    3596 |  ... |   3.254 |   0.000 | u_ingress0.u_ar_skid.spare_q\[9\]$_DFF_P_/D

The same stage was run from the top's clock-tree database with other
margins. A margin just under zero stopped the padding, as below.

==============  ===================  ==========
Margin (ps)     Endpoints short      Hold cells
==============  ===================  ==========
+5              303                  3,598
+2              197                  3,682
0               150                  3,454
-0.5            133                  1,046
-2              100                  807
==============  ===================  ==========

Both levels now repair hold to -0.5 ps before routing, and the ECO on the
routed database mends what is left. In the slice it put one delay cell in
front of 295 endpoints, then 3, then none.

3 Input registers one stage ahead
=================================

A trial clocked the registers that capture the inputs one stage ahead of
their leaf, from a buffer fed by the net above the leaf's parent (851, 851
and 393 core registers and 576 pass-through registers). The clock-tree stage
then added 3,694 hold cells, against 3,054 without it: the nets above a leaf
of the tree builder's tree are long, so the new buffer came no earlier, and
the paths out of the moved registers lost hold. The change was taken out.

4 lite_clk trunk
================

The ten ``BUFx4`` stages of release 1.0 were replaced by a trunk of the
core tree's own ``BUFx12f``, each stage tried beside the next one and 60 um
away from it, and kept by the gap that it leaves at SS and FF. Every stage
chosen was of the near kind. The trial on release 1.0's top and this run
gave the following mean arrivals.

===================  ==============================  ==============================
Database             ``lite_clk``, SS / FF (ps)      ``core_clk``, SS / FF (ps)
===================  ==============================  ==============================
release 1.0          413.0 / 215.8                   413.9 / 252.1
trial, 20 stages     391.3 / 235.3                   387.2 / 231.8
this run, 16 stages  339.0 / 203.2                   337.9 / 201.3
===================  ==============================  ==============================

5 Results
=========

Both levels were laid out again with the margins and the trunk, and with the
slice's views written on sign-off's extraction (run r24 gives the model
comparison). ``signoff run --only slack,electrical`` on the slice and
``--only slack,clocks`` on the top gave the following.

==============================  ==============  ==============
Figure                          r19             r20
==============================  ==============  ==============
Slice hold cells                1,862           761
Top hold cells                  6,655           3,413
Slice setup SS / hold FF        +90.2 / +6.3    +89.3 / +5.6
Top setup SS / hold FF          +22.9 / +8.4    +101.8 / +6.0
Top worst setup path            ``lite_clk``    ``s0_axi_awaddr``
                                to error count  to AW skid
==============================  ==============  ==============

The top's hold cells by class were 3,020 on input ports, 2,130 on scan
hops and 112 on crossings in release 1.0, and 1,838, 802 and 9 here. The
pass-through alone kept 807, since ``pt_clk`` still came at about 350 ps to
both strips (run r21).
