.. ============================================================================
.. r24_scan_by_leaf.rst : scan chains by leaf, and the trees checked
.. ============================================================================

====================================================
r24 Scan chains by clock leaf, and the trees checked
====================================================

Run r23 left 942 hold cells on the slice's scan hops and 708 on the top's.
The chains had been stitched by location before the tree stood, so they
hopped between leaves at random, and a hop between two leaves with some
skew between them needs a cell, since a scan flop's output drives the next
flop's scan input with almost no delay. The clock-tree stage now stitches
each chain again with the flops of one leaf next to each other
(``flow/scripts/scan_restitch.tcl``):

.. code-block:: text

   Scan restitch: chain scan_in to scan_out, 8050 flops on core_clk, 378 hops between leaves
   Scan restitch: chain scan_in[0] to scan_out[0], 9380 flops on core_clk, 509 hops between leaves
   Scan restitch: chain scan_in[2] to scan_out[2], 1153 flops on pt_clk, 127 hops between leaves

Both levels were laid out again with it, and with the top keeping its root
chain (run r23). The hold cells by class are listed below.

===========================  ==========  ==========  ==========  ==========
Class                        Slice, r19  Slice, r24  Top, r19    Top, r24
===========================  ==========  ==========  ==========  ==========
Input ports                  7           0           3,020       1,221
Slice pins                   --          --          0           0
SRAM pins                    308         188         25          13
Crossings core and Lite      --          --          112         2
Scan hops                    1,383       8           2,130       32
Other register paths         164         26          1,368       380
All                          1,862       222         6,655       1,648
===========================  ==========  ==========  ==========  ==========

Sign-off's ``slack``, ``electrical`` and ``clocks`` checks, flat timing, the
model comparison and the scan-shift simulation were run on this layout:

==============================  ==================  ==================
Figure                          ``pos_slice``       ``hawkshead_pos``
==============================  ==================  ==================
Setup at SS, sign-off           +86.4 ps            +132.9 ps
Hold at FF, sign-off            +6.0 ps             +6.3 ps
Flat timing, setup SS / hold    --                  +114.4 / +6.7 ps
FF, four runs                                       FLAT PASS
Scan shift                      0 wrong bits        0 wrong bits
Placed cells, without fill      33,057              55,372
==============================  ==================  ==================

With the slices' views, the mean late arrival at the top's registers was as
follows (``make model-compare``).

===============  =============  =============  =============
Clock            SS (ps)        TT (ps)        FF (ps)
===============  =============  =============  =============
``core_clk``     360.5          268.6          216.3
``lite_clk``     367.7          272.9          219.6
Difference       +7.2           +4.3           +3.3
===============  =============  =============  =============

The timing views against flat timing read every input class within 0.4 ps
and the output classes up to 1.2 ps optimistic (setup, FF ``wresp_output``)
and 0.6 ps (hold, SS ``req_output``), with at most 2.5 ps of pessimism.

The first model comparison of this run read 15 to 28 ps of optimism on
every class. Both runs read the top's SDC views, which had replaced the
sign-off helper without the ``set_propagated_clock`` that the helper makes
once the tree stands, so the clocks were ideal in both runs. The views now
propagate the clocks, and the figures above are from the second comparison.
