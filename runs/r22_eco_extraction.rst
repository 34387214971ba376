.. ============================================================================
.. r22_eco_extraction.rst : ECO on sign-off's extraction, pt_clk reference
.. ============================================================================

===================================================================
r22 The hold ECO on sign-off's extraction, and the pt_clk reference
===================================================================

The flow's own extraction reads the clock trees 2 to 4 ps faster than the
extraction that sign-off reads (run r24, section on the timing views), so
the ECO's margin of 7 ps left the top's inputs at +3.1 ps in run r21. The
ECO now writes the routed database as DEF, extracts it in a process of its
own as sign-off does (``flow/scripts/extract.tcl``), and times each round
on that. The slice's views are written on the same extraction.

The registers of ``pt_clk`` between the two strips (the reset synchronizer)
now form a third branch, padded with near stages until it arrives midway
between the strips. It then sits at the mean and becomes the reference of
the ``pt_clk`` budgets at each corner.

==================================  ==============  ==============
Figure                              r20 / r21       r22
==================================  ==============  ==============
Slice hold FF, sign-off             +5.6            +7.0
Slice ECO cells                     298             399
Top hold FF, sign-off               +3.1 (r21)      +7.0
Top setup SS, sign-off              +141.0 (r21)    +94.1
Pass-through hold cells             737 (r21)       175
``pt_clk`` west / inner / east, SS  --              300 / 338 / 363
Top hold cells                      3,063 (r21)     3,436
==================================  ==============  ==============

The top's total rose although the pass-through fell, because the repair at
global routing added 1,388 cells this time, against 740 and 937 before. Its
table shows about eight cells going in front of each of 165 input
endpoints:

.. code-block:: text

   [INFO RSZ-0046] Found 165 endpoints with hold violations.
           0 |       0 |       0 | ... | -17.704 | -1311.520 | u_ingress0.u_w_skid.main_q\[8\]$_DFF_P_/D
           7 |      48 |    1377 | ... |  -0.699 |    -0.699 | u_ingress1.u_w_skid.spare_q\[178\]$_DFF_P_/D
       final |      53 |    1388 | ... |   5.782 |     0.000 | u_read_return0.g_line\[62\].id_q\[4\]$_DFF_P_/SI

At that stage delay cells are barred, so the repair builds the delay out of
small buffers. Run r23 leaves such misses to the ECO. Only ``slack`` was
run on both levels.
