.. ============================================================================
.. r12_make_signoff.rst : first make signoff from a clean checkout
.. ============================================================================

================================================
r12 First ``make signoff`` from a clean checkout
================================================

``make signoff`` ran once from a fresh clone of commit 00aab0b, with an empty
``build/``, four layout threads and six sign-off threads, beside other runs
on the same machine. It took 59 minutes 50 seconds. It synthesized and laid
out both levels to GDS, wrote the slice's views and ran the sign-off command
on each level, collected the hand-off views, and ran the project's own
scripts.

=================================  ==========================================
Step                               Result
=================================  ==========================================
``pos_slice`` to GDS and views     GDS identical to run r09's (SHA-256
                                   5b977889...)
``signoff-pos_slice``              SIGNOFF PASS, 28 passed
``hawkshead_pos`` to GDS           GDS identical to run r11's (SHA-256
                                   f3dcd273...)
``signoff-hawkshead_pos``          SIGNOFF OPEN, 28 passed, open: ir
``handoff``                        both levels collected
``scan-shift``                     pass, 8 chains, 0 wrong bits
``four-state``                     pass, 0 unknown valids or readies
``flat-timing``                    pass, both modes at SS and FF
``cells``                          pass, 0 off-list at both levels
``check-routed-pos_slice``         fail, utilization 57.24% against 54%
``check-routed-hawkshead_pos``     fail, see below
=================================  ==========================================

The lock check is not applicable in a clone outside the project's folder,
which is why the top shows 28 checks passed here against 29 in run r11.

The routed top's own checks failed in two ways that the earlier runs on the
working layout had not shown, because that layout still held ``scan_en`` by
case analysis:

.. code-block:: text

   FAIL: 10894 unconstrained endpoints, first {u_barrier.accepted_q[0]$_DFF_P_/SE} ...
   FAIL: chain from scan_in[0] does not reach scan_out[0]

The placement check read the layout's constraints, which leave ``scan_en``
free so that repair builds its tree, and so found every scan-enable pin
unconstrained. It now reads the level's functional constraints, as sign-off
does. The chain walk stopped after 312 flops of chain 0 at a CKINVDCx20 that
repair had put on the shared output of ``u_memory.r_data_q[235]``, since it
passed only BUF, INV and HB cells. It now passes CKINV cells too. On the same
layout the top then reads 0 failures, with chains of 9,380, 73 and 1,153
flops, while the scan-shift simulation had passed all along. The slice's
utilization stays an open item in signoff/pending.
