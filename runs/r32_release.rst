.. ============================================================================
.. r32_release.rst : record and release runs of 1.2 with hung spare flops
.. ============================================================================

===================================================================
r32 Record and release runs of 1.2 with its spare flops on the tree
===================================================================

The layouts of run r31 were kept. Their views, base-layer sums and
pictures were committed. The slice's record stands from a whole sign-off
of its layout, and the top's record was written by its design, bench,
size, placement, routing, slack, power, constraint, exception, clock,
electrical and structure checks, all of which passed. ``signoff run
--release`` was then run on the slice at commit 02b9128 and on the top at
commit 3a2d415. The commits between them change the flow's handling of
far spare leaves and chain heads, which the slice does not meet: its
layout rebuilt after them came out equal byte for byte, and its committed
views are unchanged. The slice's release run was repeated at commit
9b9fb9c, which holds every flow change of this release, and passed again;
its excerpt is that of the repeated run. Only documents changed after
commit 3a2d415.

1 Sign-off
==========

runs/excerpts/ holds one line per check of both release runs.

.. code-block:: text

   SIGNOFF PASS pos_slice: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS hawkshead_pos: 31 passed; not applicable: frozen, antenna, faults

==============================  ==================  ==================
Figure                          ``pos_slice``       ``hawkshead_pos``
==============================  ==================  ==================
Setup at SS                     +93.9 ps            +119.2 ps
Hold at FF                      +7.1 ps             +7.06 ps
Static IR drop, VDD / VSS       0.30% / 0.27%       1.51% / 1.66%
Utilization                     53.61%              --
``rebuilt`` (committed views)   8 of 8              5 of 5
Workload power                  38.19 mW            206.75 mW
==============================  ==================  ==================

2 Power and cells
=================

The workload power at TT is listed below for release 1.1 (run r25), the
first layouts of release 1.2 with tied spare flops (run r29) and this run,
with the spares' share from the sign-off ``power`` check's instance list.
The top's figure counts each slice with its own run's power.

==============================  ==========  ==========  ==========  ==========  ==========  ==========
Figure                          Slice, r25  Slice, r29  Slice, r32  Top, r25    Top, r29    Top, r32
==============================  ==========  ==========  ==========  ==========  ==========  ==========
Workload power                  38.14 mW    38.13 mW    38.19 mW    204.90 mW   205.12 mW   206.75 mW
Spare cells                     0           1,188       1,188       0           5,016       4,994
Power of the spares             --          0.11 uW     0.105 mW    --          0.47 uW     1.152 mW
Share of the level's power      --          0.0003%     0.27%       --          0.0002%     0.56%
Clock tree and gates            2.11 mW     --          2.08 mW     4.62 mW     --          5.77 mW
==============================  ==========  ==========  ==========  ==========  ==========  ==========

The spare gates draw only leakage, since every input is tied. Each hung
spare flop draws about 1 uW at TT in its clock pin: 0.105 mW for the
slice's 108 and 0.465 mW for the top's 460. The top's power of the spares
also counts its 50 spare leaves and 127 repeaters, 0.687 mW, which are
part of its clock tree and gates. The clock tree and gates are the
instances that the ``power`` check puts in its clock group; the release
1.1 figures are those of run r25. The placed cells by class are given in
specification section 11.

3 Own scripts
=============

On the same build, the top's scan shift, four-state check and floorplan
and placement checks passed (the slice's scan shift in run r31), and ``make flat-timing`` and ``make
model-compare`` ran on the sign-off extraction of the top's record run:

==============================  ==================  ==================
Figure                          SS                  FF
==============================  ==================  ==================
Flat setup, func                +104.2 ps           +311.8 ps
Flat hold, func                 +18.8 ps            +4.75 ps
Flat hold inside the slices     --                  +7.07 ps
==============================  ==================  ==================

All four flat runs passed their own bar of 0 ps, but the hold at FF is
short of the specification's +5 ps by 0.25 ps, on the top's input path
``s0_axi_wdata[53]`` to ``u_ingress0.u_w_skid.main_q[86]``, where sign-off
of the top alone reads +7.06 ps. It stands in ``signoff/pending``. The
slice's views read up to +1.52 ps optimistic for setup (FF
``stat_output``) and +0.42 ps for hold (SS ``req_output``) against flat
timing, and within 0.4 ps on every input class.

4 What was not run
==================

No ``make signoff`` from a clean checkout of commit 3a2d415 was run. A
fresh clone of commit 02b9128 rebuilt the slice byte for byte (run r31);
its top was stopped once the top's flow changed. The four-state check
(RTL and routed netlists of both levels) and the cell lists of the
synthesized and routed netlists passed on the kept layouts in this build.
