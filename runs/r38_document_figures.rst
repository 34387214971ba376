.. ============================================================================
.. r38_document_figures.rst : release 1.3 rebuilt, figures for the documents
.. ============================================================================

===========================================================
r38: release 1.3 rebuilt, and the figures of the documents
===========================================================

The documents gave some figures of earlier releases as current: the
clock arrivals and the ``core_clk`` to ``lite_clk`` hold margins of run
r24, the ``pt_clk`` port skew of run r24, and the timing-view comparison
of release 1.2. This run rebuilt release 1.3 on a new machine and measured
them again on its layouts.

1 Rebuild
=========

``build/`` was empty. ``make final-pos_slice base-pos_slice`` laid out the
slice in 11 minutes at the default of 4 layout threads, and its base still
matched release 1.2's sums, which were made at 8 threads (4 of 4 files).
The top was laid out at 8 threads. ``make signoff LAYOUT_CORES=8 SIGNOFF_CORES=8`` then built
the rest on the files of commit 4e941b4 (the later commits change
documents only) and ran for 149 minutes. Both levels gave SIGNOFF PASS,
the top with ``frozen``, ``equiv`` and ``rtl``, and every own script
passed: scan shift, four-state reset, flat timing in both modes, the cell
lists, the floorplan checks, the ECO file written again and equal to the
committed one, the generator's bad input, and the base sums (8 of 8). The
sign-off lines are in ``runs/excerpts/r38_*``.

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 92 s
   SIGNOFF PASS pos_slice: 31 passed; not applicable: antenna, levels, faults
   PASS  frozen       7 of 7 items passed, 341 s
   SIGNOFF PASS hawkshead_pos: 32 passed; not applicable: antenna, faults

The figures equal those of runs r36 and r37: setup +93.9 and +62.6 ps at
SS, hold +7.1 and +7.0 ps at FF, 38.19 and 206.77 mW, and flat timing
+62.61 ps at SS and +6.97 ps at FF. The mutant survivors, two at the
slice and four at the top, are the known ones of run r13.

The slice's ``frozen`` check was also tried with release 1.2's DEF as the
start, keeping placement, pins and outline as well, in a run of its own
(``--only frozen``). The command, version 1.6d, refused it as before
("frozen.start is the final layout itself"), so the pending row stands.

2 Figures
=========

``make model-compare`` read the slice's views up to +1.53 ps optimistic for
setup (FF ``stat_output``) and +0.44 ps for hold (SS ``req_output``), no
input class more than +0.34 ps optimistic, and at most 2.38 ps pessimistic
(FF ``wdata_input``).

The clock figures below come from one session per corner on the same
inputs as ``make model-compare`` (the top's sign-off netlist and
extraction, the slices' views, the top's SDC view), with queries added in
a scratch copy of ``scripts/model_timing.tcl`` that is not kept: the late
clock arrival at every register and SRAM of each clock, with and without
the spare cells (``spare_g*``), and the worst hold path between
``core_clk`` and ``lite_clk`` and from the west to the east pass-through
strip. The slice's figures come from a session of the slice alone on its
sign-off netlist, extraction and SDC view. Arrivals are late, with the 5%
OCV derate.

==============================  ================  ================  ================
Figure                          SS (ps)           TT (ps)           FF (ps)
==============================  ================  ================  ================
``core_clk``, top, mean         384.8             287.6             232.8
(earliest to latest)            (362.2-420.7)     (273.4-322.1)     (220.1-266.6)
``core_clk``, spare flops       252.6-645.6       190.0-478.4       154.1-383.1
``lite_clk``, mean              384.5             285.2             229.3
``pt_clk``, mean                343.6             268.9             226.3
(earliest to latest)            (302.9-384.2)     (228.3-309.1)     (186.6-265.4)
``pt_clk``, west and east       308.5 and 378.6   234.3 and 303.4   192.8 and 259.6
strip means
Slice clock pins                128.9-133.3       99.4-104.6        81.5-88.9
``core_clk``, slice alone       242.2             188.0             158.0
Hold ``core_clk`` to            +79.84            +51.38            +31.08
``lite_clk``
Hold ``lite_clk`` to            +55.50            +32.13            +17.20
``core_clk``
Hold, west to east strip        +215.72           +122.68           +71.56
==============================  ================  ================  ================

Sign-off's ``clocks`` check put the earliest ``pt_clk`` port register
38.1, 37.9 and 36.9 ps before the mean at SS, TT and FF (``u_pass.west_q``
bits 334 and 329), against 45.6, 44.6 and 43.0 ps in run r24. Its mean is
the midpoint of early and late arrival, so it lies below the late figures
above (358.0 ps for ``core_clk`` at SS).

Against run r24, ``lite_clk`` now follows ``core_clk`` 0.3 to 3.5 ps early
instead of 3 to 7 ps late, and the hold margins at FF moved from +21.8 to
+31.1 ps (``core_clk`` to ``lite_clk``) and from +34.0 to +17.2 ps
(``lite_clk`` to ``core_clk``). With +5 ps kept, the offset that a parent
may leave between the two clock pins is therefore 26 ps with ``lite_clk``
late and 12 ps with it early, against 16 and 29 ps before. The integration
notes, section 4.1, now give these figures.

3 Not run
=========

No clean clone was made: the run used the working checkout with an empty
``build/``, so ``lock`` was judged against the locked limits. The spread of
the clock arrivals rests on the scratch queries above, which are not a
project script.
