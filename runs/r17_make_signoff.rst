.. ============================================================================
.. r17_make_signoff.rst : make signoff from a clean checkout after the ECO
.. ============================================================================

=====================================================
r17 ``make signoff`` from a clean checkout, after the ECO
=====================================================

``make signoff`` ran from a fresh clone of commit daa131a, with an empty
``build/``, eight layout and eight sign-off threads, beside a CI run. It
rebuilt both levels from the RTL to GDS, with the slice's new outline,
straps and SRAM steps, the top's new grid and bumps and the hold ECO on the
routed top, and ran the sign-off command on each level. The lock check is
not applicable in a clone outside the project's folder.

==============================  ============================================
Step                            Result
==============================  ============================================
``signoff-pos_slice``           SIGNOFF PASS, 28 passed
``signoff-hawkshead_pos``       SIGNOFF FAIL, 28 passed, failed: record
``handoff``                     not run, the make stopped at the top
``signoff-scripts``             not run in this checkout
==============================  ============================================

The figures of the two levels are listed below (runs/excerpts/ holds one
line per check).

==============================  ==================  ==================
Figure                          ``pos_slice``       ``hawkshead_pos``
==============================  ==================  ==================
Setup slack, SS                 +69.0 ps            +134.0 ps
Hold slack, FF                  +4.6 ps             +13.6 ps
Hold slack, SS                  +23.3 ps            --
Static IR drop                  0.30%               1.52% VDD, 1.64% VSS
Power                           37.8 mW             204.0 mW
Die area                        17,053 um2          115,824 um2
DRC, LVS, routing               pass                pass
Synthesized cells               27,441              30,170
Placed cells, without fill      35,750              64,636
==============================  ==================  ==================

The ECO on the routed top added 2,226 delay cells and took the one hold
miss of run r16 (-4.5 ps) to a worst hold of +13.6 ps at FF. The only
failure of the top is the comparison with runs/signoff.csv:

.. code-block:: text

   FAIL  record       16 of 18 items passed, 0 s
         fail excepted_endpoints: 4406, recorded as 4434 (within 0.02)
         fail wire_length_um: 1.1257e+06, recorded as 1.0906e+06 (within 2.18e+04)

Those figures had been recorded from the layout of run r16, before the ECO,
whose 4,443 rerouted nets added 3.2% of wire. They were recorded again
from this run's layout (``--only routing,exceptions --record`` in the same
checkout), and a new ``make signoff`` on the renewed figures was not run in
this session.

The slice's hold at FF, +4.6 ps, is 0.4 ps under the +5 ps that the closure
kept as its own target; sign-off's bar is 0. After the run, ``make
handoff`` and ``make picture`` were started side by side in the same
checkout, and the first began to lay out the slice again instead of
collecting its views. It was stopped, and its cause was not found, so the hand-off views and the
project's own scripts (scan shift, four-state, flat timing, cell list,
floorplan checks) were not run on this build. On the working layouts of run
r16 they all passed but flat timing at FF, which failed on the same path as
the hold miss that the ECO mends.
