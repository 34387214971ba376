.. ============================================================================
.. r29_release.rst : release runs of 1.2
.. ============================================================================

=======================
r29 Release runs of 1.2
=======================

The layouts of run r28 were kept: the slice with the repair at global
routing mending only hold misses beyond 25 ps, and the top with the slew
margin at global routing. Their views, base-layer sums and pictures were
committed, the record was written from the slice's whole sign-off and the
top's design, size, placement, routing, slack, power, constraint,
exception and bench checks, and ``signoff run --release`` was then run on
each level of commit e4c6f18. Only documents changed after that commit.

1 Sign-off
==========

runs/excerpts/ holds one line per check of both release runs.

.. code-block:: text

   SIGNOFF PASS pos_slice: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS hawkshead_pos: 31 passed; not applicable: frozen, antenna, faults

==============================  ==================  ==================
Figure                          ``pos_slice``       ``hawkshead_pos``
==============================  ==================  ==================
Setup at SS                     +77.1 ps            +137.0 ps
Hold at FF                      +7.2 ps             +7.1 ps
Static IR drop, VDD / VSS       0.30% / 0.27%       1.49% / 1.65%
Utilization                     53.94%              --
``rebuilt`` (committed views)   8 of 8              5 of 5
Workload power                  38.13 mW            205.12 mW
==============================  ==================  ==================

2 Power and cells
=================

The workload power at TT is listed below for release 1.1 (run r25) and
this run, with the spares' share from the sign-off ``power`` check's
instance list. The top's figure counts each slice with its own run's
power.

==============================  ==========  ==========  ==========  ==========
Figure                          Slice, r25  Slice, r29  Top, r25    Top, r29
==============================  ==========  ==========  ==========  ==========
Workload power                  38.14 mW    38.13 mW    204.90 mW   205.12 mW
Spare cells                     0           1,188       0           5,016
Power of the spares             --          0.11 uW     --          0.47 uW
==============================  ==========  ==========  ==========  ==========

The spares draw only leakage, since every input is tied. The placed
cells by class are given in specification section 11 for both releases.
The slice's hold cells rose from 222 to 822, because the write buffer's
SRAM clocks arrive about 72 ps after their data registers at FF in this
tree. That rise is listed in ``signoff/pending``.

3 What was not run
==================

The project's own scripts were not run on this build. They belong to the
``make signoff`` of run r30.
