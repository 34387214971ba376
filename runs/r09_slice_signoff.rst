.. ============================================================================
.. r09_slice_signoff.rst : first whole sign-off of the slice
.. ============================================================================

=====================================
r09 First whole sign-off of the slice
=====================================

The first whole sign-off run of ``pos_slice`` (``make signoff-pos_slice``, on
the layout of r08) passed every check that it judged but one. The structure
check found an unread input:

.. code-block:: text

   fail unread_input: 1 unread inputs not listed under [[allow]]
        what = "unread_input": req_two_beats

The slice ends a write on ``wdata_last``, so ``req_two_beats`` reached
nothing inside it. The port was dropped from the slice and the crossbar, the
bench passed all twelve runs again, and the slice was rebuilt from synthesis
to GDS. The next run, recorded with ``--record`` into runs/signoff.csv, and
the one after it with the pending rows of the slice removed, gave:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 80 s
   PASS  drc          3 of 3 items passed, 435 s
   PASS  mutants      2 of 2 items passed, 505 s
   SIGNOFF PASS pos_slice: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults

runs/excerpts/pos_slice_signoff.txt has one line per check. The main figures
are listed below.

=================================  ===================  =================
Figure                             Value                Limit or target
=================================  ===================  =================
Setup slack, SS                    +93.5 ps             0
Hold slack, FF (both modes)        +6.5 ps              0
Clock skew, insertion              30 ps, 231 ps        --
Clock slew at the registers, TT    34 ps                60 ps
Port registers from the mean       18 ps                30 ps
Power (workload)                   37.8 mW (30.1 SRAM)  --
Static IR drop                     0.55% (3.8 mV)       1.0%
Synthesized cells                  27,441               52,000 ceiling
Placed cells                       35,038               --
Utilization                        57.2%                54%
Router markers, DRC markers        0, 0                 0
Mutants, all and control           86.7%, 100%          85%, 70%
Lines, branches                    100%, 98.8%          90%
=================================  ===================  =================

Two figures stand out. Hold at FF is only 6.5 ps positive, and flat timing
at the top is expected to read a few picoseconds worse inside a block, so
the top's flat run must check it. Utilization rose from 55.0% at placement to
57.2%, because hold repair at a 15 ps margin added about 4,700 buffers and
delay cells; the target of 54% is missed. Both are open items for the next
layout round.

The SRAM paths rest on typical SRAM views with the derates of the
specification, so their slack is an estimate. The SRAM cells of the GDS are
empty, and the decks treat them as black boxes.
