.. ============================================================================
.. r30_make_signoff.rst : make signoff from a clean checkout of release 1.2
.. ============================================================================

=========================================================
r30 ``make signoff`` from a clean checkout of release 1.2
=========================================================

``make signoff LAYOUT_CORES=8 SIGNOFF_CORES=8`` ran in a fresh clone of
commit e4c6f18 with an empty ``build/``. Its layout targets of both
levels were started first, in the same clone, while the top's release run
of run r29 was still going, and ``make signoff`` then found them done and
went on with the sign-off runs, the hand-off views, the project's own
scripts and ``make base``. The clone lies outside the working checkout, so
sign-off's ``lock`` check had no lock to compare there; it passed in the
release runs of run r29.

1 Layouts
=========

The databases, DEF, netlists and GDS of both levels came out equal byte
for byte to the sums committed in ``views/`` from run r28, as read by
``sha256sum`` on the clone's results before the sign-off runs.

2 Sign-off
==========

.. code-block:: text

   SIGNOFF PASS pos_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS hawkshead_pos: 30 passed; not applicable: lock, frozen, antenna, faults

3 Own scripts
=============

``make signoff`` ended with exit 2, because two of the project's own
scripts failed on the spare cells. The scan shift's chain count failed
on the slice's 108 spare flops, whose clocks are tied by the plan:

.. code-block:: text

   scan_expect: 108 scan flops clocked from None on no chain

The flat timing counted the 9,324 open outputs of the spares as
unannotated drivers:

.. code-block:: text

   func_SS: FLAT FAIL: parasitics annotate only 89.75% of the nets of hawkshead_pos

The scan script now skips a spare flop with a tied clock, and the flat
timing counts no driver that has no net (commits after e4c6f18, which
change no design file). Both targets were then run again in the same
clone with ``make scan-shift`` and ``make flat-timing`` and passed. The
other scripts passed in the first run.

==============================  ==================  ==================
Step                            ``pos_slice``       ``hawkshead_pos``
==============================  ==================  ==================
Scan shift (run again)          pass                pass, 7 chains,
                                                    0 bit errors
Four-state, RTL and netlist     pass                pass
Flat timing (run again)         --                  pass, 4 runs,
                                                    +102.4 ps SS,
                                                    +7.1 ps FF
Timing views against flat       --                  setup up to
timing                                              +2.76 ps, hold up
                                                    to +2.40 ps
Cell list                       pass, 0.5% SLVT     pass, 1.6% SLVT
Floorplan and placement checks  pass, 53.94%        pass, channels
                                                    11.66 um
``make base``                   4 files equal       4 files equal
==============================  ==================  ==================

The timing views read up to 2.76 ps optimistic against flat timing
(setup, FF ``req_output``), against 1.2 ps in release 1.1, which is
listed in ``signoff/pending``.

4 Not done
==========

``make signoff`` was not run again from the start at the commit with
the two script fixes, so one whole run with every script passing is
still to come.

