.. ============================================================================
.. r23_global_route_hold.rst : hold misses left to the ECO at the top
.. ============================================================================

=================================================
r23 Hold misses at global routing left to the ECO
=================================================

The repair at global routing had added 740 to 1,388 cells to the top in
runs r20 to r22, mostly small buffers in front of input endpoints that
missed by up to 18 ps. Two changes were tried on the top's clock-tree
database of run r22.

A first trial skipped the repairs at global routing altogether. The ECO
then mended every hold miss with 293 cells in three rounds (worst -21.9,
-10.1, +1.7, then +7.1 ps), and the top held 2,295 hold cells, but sign-off
failed on slew and setup dropped under the aim:

.. code-block:: text

   slew/func/SS  fail  2 pins over; worst _33074_/Y 0.3901 ns (at most 0.32),
                       rebuffer11496/Y 0.3671 ns (at most 0.32)
   setup_slack_ns=0.057193 hold_slack_ns=0.007052

The repair at global routing was therefore kept for setup and slew, with a
hold margin of -25 ps, and the ECO may take four rounds at the top. In the
same run the chain of single buffers at the root of each core tree was taken
out. In the slice it saved 12 ps (232.5 to 220.5 ps at SS). At the top it
cost 13 ps, because the first buffer was a ``BUFx6f`` that then drove the
whole root net. The first buffer now takes the size of the last one taken
out, and the top keeps its chain, since a larger first buffer loads the
port.

==============================  ==============  ==============
Figure                          r22             r23
==============================  ==============  ==============
Top hold cells, global routing  1,388           1
Top ECO cells                   46              74
Top hold cells                  3,436           2,382
Slice hold cells                862             1,159
Slice scan-hop hold cells       --              942
==============================  ==============  ==============

The slice's count rose with no change to its margins: its scan hops took
942 hold cells, against 491 in run r20, between leaves whose skew the tree
builder set differently this time. The top's 2,382 split into 999 on input
ports, 708 on scan hops and 669 on other register paths. Run r24 orders
the scan chains by leaf. Sign-off was not run on this layout.
