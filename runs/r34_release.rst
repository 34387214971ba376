.. ============================================================================
.. r34_release.rst : release runs of 1.2 and make signoff from a clean checkout
.. ============================================================================

==================================================================
r34 Release runs of 1.2 and ``make signoff`` from a clean checkout
==================================================================

Release 1.2 is commit a1887a1: the layouts of run r31, with the hand-off
views of run r33. ``signoff run --release`` ran on the slice and then on
the top at that commit, one after the other, on the working build. A
fresh clone of the same commit, with an empty ``build/``, then ran
``make signoff LAYOUT_CORES=8 SIGNOFF_CORES=8`` alone on the machine.

1 Release runs
==============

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
Throughput, first dispatch      1000, 8 cycles      1000, 8 cycles
==============================  ==================  ==================

Every figure equals run r32's, as the layouts do. The slice's run took
15 minutes and the top's 26, with 6 and 12 sign-off cores.

2 ``make signoff`` from a clean checkout
========================================

The clone rebuilt both levels from the RTL to GDS, ran the whole sign-off
of each, built the hand-off views and the base-layer copies, and ran the
project's own scripts. It took 71 minutes and ended with exit 0. The
clone lies outside the project's folder, so sign-off's ``lock`` check had
no lock to compare there; it passed in the release runs above.

.. code-block:: text

   SIGNOFF PASS pos_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS hawkshead_pos: 30 passed; not applicable: lock, frozen, antenna, faults

``make base`` found the database, DEF, netlist and GDS of both levels
equal to the sums in ``views/LEVEL/LEVEL.base.sha256`` (8 of 8 ``OK``),
so the base layers of release 1.2 rebuild byte for byte from committed
files.

==============================  ==================  ==================
Step                            ``pos_slice``       ``hawkshead_pos``
==============================  ==================  ==================
``rebuilt`` (committed views)   8 of 8              5 of 5
Scan shift                      1 chain, 8,222      7 chains, 44,146
                                bits, pass          bits, pass
Four-state, RTL and netlist     pass, both          pass, both
Flat timing, both modes         --                  pass, 4 runs,
                                                    +104.2 ps SS,
                                                    +7.05 ps FF
Timing views against flat       --                  +1.52 ps setup,
timing, most optimistic                             +0.42 ps hold
Cell list                       pass, 0.1% SLVT     pass, 1.4% SLVT
Floorplan and placement checks  pass                pass, chains of
                                                    9,767, 75, 1,224
Base-layer sums                 4 of 4 equal        4 of 4 equal
==============================  ==================  ==================

The continuous-integration script ran in another fresh clone of commit
b2febf8, which adds only the record of run r33 to a1887a1, with an empty
``HOME``, and passed in 12 minutes.

3 Not done
==========

The timing views' optimism and the spares' reach near the tightest
paths stay open, as listed in ``signoff/pending``.
