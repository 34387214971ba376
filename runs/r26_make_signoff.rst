.. ============================================================================
.. r26_make_signoff.rst : make signoff from a clean checkout of release 1.1
.. ============================================================================

=========================================================
r26 ``make signoff`` from a clean checkout of release 1.1
=========================================================

``make signoff LAYOUT_CORES=8 SIGNOFF_CORES=8`` ran in a fresh clone of
commit 5ff0c72, with an empty ``build/``. It rebuilt both levels from the RTL
to GDS, ran the whole sign-off of each level, built the hand-off views and
ran the project's own scripts. It took 69 minutes and ended with exit 0. The
lock check is not applicable in a clone outside the project's folder.
The excerpts of both sign-off runs that were kept in runs/excerpts/ were
replaced by those of release 1.2 (run r29).

.. code-block:: text

   SIGNOFF PASS pos_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS hawkshead_pos: 30 passed; not applicable: lock, frozen, antenna, faults

The GDS of both levels is byte for byte the working build's of run r25, so
the figures of that run's sign-off hold for this one. The own scripts gave
the following.

==============================  ==================  ==================
Step                            ``pos_slice``       ``hawkshead_pos``
==============================  ==================  ==================
``rebuilt`` (committed views)   7 of 7              4 of 4
Scan shift                      1 chain, 0 errors   7 chains, 0 errors
Four-state, RTL and netlist     pass                pass
Flat timing, both modes         --                  pass, 4 runs,
                                                    +114.4 ps SS,
                                                    +6.7 ps FF
Timing views against flat       --                  inputs within
timing                                              +0.4 ps, outputs up
                                                    to +1.2 ps
Cell list                       0 off list, 0.2%    0 off list, 1.0%
                                SLVT                SLVT
Floorplan and placement checks  pass, 53.01%        pass, channels
                                                    11.66 um
==============================  ==================  ==================

A CI run of commit b3ae499, which adds only records to 5ff0c72, passed in 15
minutes beside it.
