.. ============================================================================
.. r36_release.rst : release runs of 1.3
.. ============================================================================

==========================
r36: release runs of 1.3
==========================

Release 1.3 is the read-error change of run r35 on release 1.2's base. The
runs below are ``signoff run --release`` on each level, one at a time, the
top after a whole run with ``--record`` that renewed ``runs/signoff.csv``
for the change's figures. Short excerpts of the sign-off logs are in
``runs/excerpts/`` (``r36_*``).

The slice is release 1.2's layout. Its first run passed 31 checks, with 3
not applicable, and its ``frozen`` check held its ports, netlist and clock
tree to release 1.2's netlist. The top's record run passed 31 checks, with
``frozen``, ``equiv`` and ``rtl`` among them:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   frozen base_layers: pass, 0 changes
   frozen clock_tree: pass, 0 changes
   frozen layer/M8: pass, 0 changes
   frozen figure nets_rerouted: 652
   SIGNOFF PASS hawkshead_pos: 31 passed; not applicable: antenna, faults, record

The top's release run then passed 32 checks, ``record`` among them against
the renewed figures, with ``antenna`` and ``faults`` not applicable, in 43
minutes at 8 jobs beside the clean checkout's layout (run r37):

.. code-block:: text

   PASS  record       18 of 18 items passed
   SIGNOFF PASS hawkshead_pos: 32 passed; not applicable: antenna, faults

The slice's release run was taken again after the top's, on the committed
views of this release, and passed 31 checks, with ``antenna``, ``levels``
and ``faults`` not applicable, in 20 minutes at 4 jobs:

.. code-block:: text

   PASS  frozen       3 of 3 items passed
   SIGNOFF PASS pos_slice: 31 passed; not applicable: antenna, levels, faults

The main figures of the top before and after the change are listed below.
The workload power is the ``power`` check's, at TT on the workload run.

===============================  ====================  ====================
Figure                           Release 1.2 (r34)     Release 1.3 (r36)
===============================  ====================  ====================
Setup at SS                      +119.2 ps             +62.6 ps
Hold at FF                       +7.06 ps              +7.0 ps
Workload power                   206.75 mW             206.77 mW
Static IR drop, VDD and VSS      1.51% and 1.66%       1.51% and 1.66%
Synthesized cells (sign-off)     30,097                30,207
Cells added, removed, resized,   --                    0, 0, 0, 0
moved
Nets whose wiring changed        --                    652
===============================  ====================  ====================

The setup figure is the read-data bit-slice of ``rdata_q[14]``, whose path
from the WRITES counter to the Lite read register gained 589 ps through the
change's spares (run r35). The workload reads the counter rarely and the
count stays at 0 without read errors, so the change adds 0.02 mW.

Flat timing of the top with the slices' netlists and sign-off's
extraction (``make flat-timing``) read setup +62.61 ps at SS and hold
+6.97 ps at FF in functional mode, and the slice's timing views read up to
+1.53 ps optimistic for setup (FF ``stat_output``) and +0.44 ps for hold
(SS ``req_output``) against it (``make model-compare``), against +1.52 ps
and +0.42 ps in release 1.2.

Not run here: mutant draws aimed at the new logic. The release draws fell on
none of its lines.
