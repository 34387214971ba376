.. ============================================================================
.. r25_release.rst : release runs of 1.1
.. ============================================================================

=============================
r25 Release runs of 1.1
=============================

Both levels were laid out again in the working checkout from the layouts of
run r24, with the hold ECO stopping on an endpoint left short (a guard only)
and the SDC views propagating the clocks. The layouts came out as in run
r24: 222 and 1,648 hold cells, 33,057 and 55,372 placed cells. The hand-off
views and pictures were committed from this build, the slice's whole
sign-off and the top's size, placement, routing, slack, power, constrained
and exceptions checks were run with ``--record``, and ``signoff run
--release`` was then run on each level of commit 5ff0c72.

1 Sign-off
==========

.. code-block:: text

   SIGNOFF PASS pos_slice: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS hawkshead_pos: 31 passed; not applicable: frozen, antenna, faults

==============================  ==================  ==================
Figure                          ``pos_slice``       ``hawkshead_pos``
==============================  ==================  ==================
Setup at SS                     +86.4 ps            +132.9 ps
Hold at FF                      +6.0 ps             +6.3 ps
Static IR drop, VDD / VSS       0.30% / 0.27%       1.47% / 1.65%
Utilization                     53.01%              --
``rebuilt`` (committed views)   7 of 7              4 of 4
==============================  ==================  ==================

2 Power and cells
=================

The workload power of both levels, from the sign-off ``power`` check at TT,
is listed below for release 1.0 (run r19) and this run. The top's figure
counts each slice with its own run's power.

==============================  ==========  ==========  ==========  ==========
Power (mW)                      Slice, r19  Slice, r25  Top, r19    Top, r25
==============================  ==========  ==========  ==========  ==========
Total                           38.15       38.14       204.39      204.90
Clock tree                      2.11        2.11        3.64        4.62
Registers                       4.23        4.23        6.77        6.90
Other logic                     1.71        1.68        16.16       15.62
Macros and slices               30.11       30.11       177.82      177.77
Clock tree share, own logic     26.2%       26.3%       13.7%       17.0%
==============================  ==========  ==========  ==========  ==========

The share counts the level's own cells, without its macros and slices. The
top's clock tree draws 0.98 mW more. The ``lite_clk`` trunk adds 17
``BUFx12f`` stages at 400 MHz, and the ``pt_clk`` tree has 68 cells, among
them 18 near stages that set the gap between the strips and the reference
at the mean, against 42 before. The 5,007 hold cells fewer at the top save
about half of that in other logic. The placed cells by class are given in
specification section 11 for both releases.

3 What was not run
==================

The project's own scripts were not run on this build apart from those of
run r24 (scan shift, flat timing and the model comparison, on the same
layouts). They belong to the ``make signoff`` of run r26. The lock check
passed at the top; the slice's release run counts it among its 30 checks.
