.. ============================================================================
.. r37_make_signoff.rst : make signoff of release 1.3 from a clean checkout
.. ============================================================================

=====================================================
r37: make signoff of release 1.3 from a clean checkout
=====================================================

``make signoff LAYOUT_CORES=8 SIGNOFF_CORES=8`` ran in a fresh clone with an
empty ``build/``. It rebuilt release 1.2's RTL from rtl/ and
``eco/read_error.patch``, laid out both levels, checked them against
release 1.2's committed sums, wrote the ECO file again and compared it with
``eco/hawkshead_pos.eco``, applied and routed the change, signed off both
levels and ran the project's own scripts.

The first run, on commit 1a32105, stopped at the slice's sign-off after 25
minutes: its ``frozen`` check starts from release 1.2's netlist under
``build/base``, which ``make signoff`` made only at its end. Commit 71fea8e
makes the slice's base ahead of its sign-off, and the run was started again
on that commit in the same folder, so the slice's layout of the first run
stood and was checked against the sums.

The run rebuilt the base of both levels against release 1.2's sums (8 of 8
files equal), wrote an ECO file equal to the committed one byte for byte
(346 spares, 25 pins moved), applied it with 447 nets routed again and no
router violation, and signed off both levels. The top's figures equal
those of run r36: setup +62.6 ps at SS, hold +7.0 ps at FF and 206.77 mW.
``lock`` is not applicable outside the project's own checkout.

.. code-block:: text

   SIGNOFF PASS pos_slice: 30 passed; not applicable: lock, antenna, levels, faults
   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS hawkshead_pos: 31 passed; not applicable: lock, antenna, faults

The project's own scripts then passed on the clean checkout's layouts:

============================  ==========================================
Script                        Result
============================  ==========================================
Scan shift                    PASS at both levels, every chain
Four-state after reset        PASS on the RTL and netlists of both levels
Flat timing                   +62.61 ps setup at SS, +6.97 ps hold at FF
Timing models against flat    +1.53 ps setup, +0.44 ps hold, at most
Cell list and SLVT            0 off-list at both levels, SLVT 0.1% and
                              1.4%
Floorplan and placement       PASS at both levels, routed
ECO file written again        equal to ``eco/hawkshead_pos.eco``
ECO generator, bad input      failed as expected
Base sums                     8 of 8 files equal
============================  ==========================================

The second run took 72 minutes and the first 25 more, both at 8 layout
threads and 8 sign-off jobs. It ended with exit status 0.
