.. ============================================================================
.. r33_sdc_view_reference.rst : SDC views resolved as sign-off resolves them
.. ============================================================================

===========================================================
r33 SDC views resolved as sign-off resolves them; flat hold
===========================================================

Run r32 left one aim of release 1.2 unmet: flat timing across both levels
read +4.75 ps of hold at FF, against the specification's +5 ps, on the
input path ``s0_axi_wdata[53]`` to ``u_ingress0.u_w_skid.main_q[86]``,
while sign-off of the top alone read +7.06 ps on the same path. The
layouts of run r31 were kept in this run; only the hand-off views and the
own timing runs changed.

1 Diagnosis
===========

The two reports of that path were read side by side. Data and capture
clock take the same cells and the same delays in both, to 0.1 ps. They
differ in the input delay's reference pin, which the constraints pick at
run time as the register nearest the mean clock arrival:

==============================  =====================================  ==========
Run                             Reference pin at FF (``core_clk``)     Early arr.
==============================  =====================================  ==========
Sign-off of the top             ``u_ingress1.u_w_skid.spare_q[177]``   201.8 ps
Flat timing (view of run r31)   ``u_response1.g_slot[35].id_q[9]``     199.6 ps
==============================  =====================================  ==========

Both lie within 0.01 ps of their session's mean, midway between early and
late, but the second reaches it through more tree stages, whose early
arrival is 2.2 ps sooner; the input's hold budget counts from that early
arrival, so the path read 2.3 ps worse.

The flat run reads the top's SDC view, whose pins the view generator picks
on the routed layout. Of the 12 picks (two levels, two modes, three
corners), none was the pin that sign-off picks. Three causes were found,
each by one session with a single input changed:

a. Extraction. The generator read the router's own SPEF, whose clock
   wires are slower: in the same session, the top's mean ``core_clk``
   arrival at SS was 361.69 ps on it and 357.74 ps on sign-off's
   extraction (357.70 ps in sign-off).
b. Timer. On sign-off's netlist, extraction and Liberty, the router's
   stand-in for the budget helper put the top's mean at FF at 217.30 ps,
   and OpenROAD at 217.22 ps, as sign-off does; the two picked
   ``u_read_return0.g_line[43].id_q[8]`` and ``spare_q[177]``.
c. Clock gates. The kit's clock gates time their falling output only
   while ``ENA`` or ``SE`` is high. In shift mode, where ``scan_en``
   holds ``SE`` at 1, OpenSTA then gave no register behind a gate a clock
   arrival, and the slice's mean at FF fell from 145.48 ps to 137.27 ps.
   Sign-off reads the gates without that condition.

2 Fix
=====

* ``flow/scripts/sdc_view.tcl`` resolves each corner in OpenROAD, on the
  routed DEF and the extraction that the abstract step makes as sign-off
  makes it (``build/LEVEL/abstract/LEVEL.spef``, equal to sign-off's SPEF
  after its header).
* The Makefile makes run-time copies of the kit's sequential Liberty
  without the clock gates' condition (``build/kit/gate_free_lib/``). The
  view generator, flat timing and the timing-model runs read them. The
  copy refuses a file without exactly ten such gates; ``make
  test-gate-free-lib`` shows it failing on a one-gate file.
* ``make views`` wrote the views again; only the SDC views' pins and the
  headers changed.

3 Result
========

All 12 picks now equal sign-off's, as read from the ``effective.sdc`` of
each mode and corner of the whole sign-off runs of both levels. ``make
flat-timing model-compare`` gave the figures below, against those of run
r32 on the old views.

==================================  ==================  ==================
Figure                              Run r32             Run r33
==================================  ==================  ==================
Picks equal to sign-off's           0 of 12             12 of 12
Flat hold at FF, func and shift     +4.75 ps            +7.05 ps
Flat hold at SS, func and shift     +18.81 ps           +18.49 ps
Flat setup at SS, func              +104.20 ps          +104.20 ps
Hold inside the slices, flat, FF    +7.07 ps            +7.07 ps
Timing views less flat timing,      +1.52 ps setup,     +1.52 ps setup,
most optimistic                     +0.42 ps hold       +0.42 ps hold
==================================  ==================  ==================

.. code-block:: text

   func_SS: FLAT PASS
   func_FF: FLAT PASS
   shift_SS: FLAT PASS
   shift_FF: FLAT PASS

The flat hold now meets the specification's +5 ps at FF, and the row of
``signoff/pending`` on it was removed. The sign-off runs themselves read
``constraints/`` and were not changed by this run; the views' headers name
run r33, while the layouts and the sums of ``views/LEVEL/LEVEL.base.sha256``
are those of run r31.

4 Not done
==========

The flat timing of the shift mode was not compared endpoint by endpoint
with and without the Liberty copies; the copies' effect was read on the
views' means only.
