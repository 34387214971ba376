.. ============================================================================
.. r18_eco_views.rst : endpoint hold ECO, hand-off views and timing models
.. ============================================================================

===================================================================
r18 Endpoint hold ECO, hand-off views and the slice's timing models
===================================================================

Both levels were rebuilt from the RTL to GDS in the working checkout on a new
build machine, with eight layout threads, after the hold ECO of run r17 was
applied to the slice as well. The figures below come from ``signoff run
--only slack`` on each level, from the project's flat timing and from the
new comparison of the slice's timing models with flat timing.

1 Hold ECO
==========

Run r17 left the slice's hold at FF at +4.6 ps, under the +5 ps that the
closure keeps in each level. The first try ran the top's ECO stage on the
routed slice with a margin of 7 ps. The flow's extraction found 3 endpoints
under that margin, but the general hold repair padded hundreds that
already met it:

.. code-block:: text

   [INFO RSZ-0046] Found 3 endpoints with hold violations.
           2 |       0 |     501 |            0 |    +0.3% |   7.222 | ...
       final |       0 |     912 |            0 |    +0.6% |  10.510 | ...
   [INFO DPL-0009] Utilization: 54.2%

The 912 delay cells took the slice over its 54%. The stage
(``flow/scripts/eco_hold.tcl``) was therefore rewritten to find the
endpoints under the margin itself and to put one delay cell in front of each,
then to route those nets again, for up to three rounds. Sign-off then read
the slice's worst hold at FF on an input of a write-buffer bank at +4.7 ps,
where the flow's extraction read at least 7 ps, so SRAM inputs get a margin
of 10 ps and registers keep 7 ps. At the top the same margins replace the
general repair of run r17.

==============================  =================  =================
Figure                          r17                r18
==============================  =================  =================
ECO cells, slice                none               4
ECO cells, top                  2,226              2
Slice hold, FF, sign-off        +4.6 ps            +6.3 ps
Top hold, FF, sign-off          +13.6 ps           +8.4 ps
Slice setup, SS, sign-off       +69.0 ps           +90.2 ps
Top setup, SS, sign-off         +134.0 ps          +22.9 ps
Flat hold, FF                   -4.5 ps (r16)      +6.3 ps
Flat setup, SS                  +85.8 ps (r16)     +22.8 ps
Slice placed cells, no fill     35,750             34,722
Top placed cells, no fill       64,636             60,469
Top hold cells                  7,706              6,655
==============================  =================  =================

The top's worst setup path runs from ``u_lite_slave.cmd_barrier`` on
``lite_clk`` through the Lite error counter's carry chain to
``u_lite_regs.error_count[1]`` on ``core_clk``, with nine hold cells on it
(about 300 ps) from the repair after the tree. It meets setup by 22.9 ps.
Why the same RTL gave +134.0 ps in run r17 was not found. The layouts of
this machine differ from those of run r17 in every cell count, although the
tool versions, the inputs and the thread counts are the same.

2 Repeatability
===============

The slice was built a second time in a fresh clone of the same commit. Its
GDS and all seven of its hand-off views were byte for byte equal to the
working build's. In run r17 ``make handoff``, started beside ``make
picture`` in one checkout, laid the slice out again. The two makes shared
the scratch file of each content stamp, so one could move the other's
half-written hash into a stamp. That file is now private to each shell. The
restart was not reproduced, so this cause is likely but not shown.

3 Hand-off views
================

``make views`` writes each level's LEF, SDC by mode and cell-list report,
and the slice's Liberty at SS, TT and FF, under ``build/handoff/``. Each
view's first line names its generator and this run. The copies in
``views/`` are from this run and sign-off compares them (``rebuilt``, seven
items at the slice). The cell reports read:

.. code-block:: text

   cell list report: pos_slice (.../6_final.def)
     standard cells            32460
     clock-tree cells            530
     off list                      0   target 0
     SLVT                        115   0.4%, target at most 25%
   cell list report: hawkshead_pos (.../6_final.def)
     standard cells            49716
     clock-tree cells            842
     off list                      0   target 0
     SLVT                        428   0.9%, target at most 25%

4 Timing models against flat timing
===================================

``make model-compare`` times the routed top twice at each corner, once with
the slices' Liberty views and once flat with the slices' netlists and
parasitics, and gives the worst slack of each slice pin class. Both runs
used the same sign-off extraction of the top. The model's error (model less
flat) is listed below at SS and FF, in ps. A positive error is optimistic.

==================  =========  =========  =========  =========
Pin class           SS setup   SS hold    FF setup   FF hold
==================  =========  =========  =========  =========
``req_`` in         -10.5      +2.4       -6.5       +3.2
``wdata_`` in       -7.2       +5.4       -5.9       +4.7
``disp_`` in        -4.5       +3.8       -4.0       +3.8
``mwdata_`` in      -4.5       +3.5       -3.2       +3.3
``cmpl_`` in        -8.6       +6.6       -4.8       +2.9
``core_rst_n``      -2.8       +3.3       -3.1       +3.3
``scan_in``         -17.3      +10.2      -3.2       +3.3
``req_`` out        -1.3       +0.9       +1.8       -2.4
``wresp_`` out      -4.6       +4.0       +2.3       -0.5
``disp_`` out       -0.3       +0.9       +3.0       -1.6
``mwdata_`` out     -1.8       +0.2       +1.0       -1.8
``stat_`` out       -4.7       +0.7       +1.2       -1.9
``scan_out``        +4.3       -12.4      +1.0       -1.9
==================  =========  =========  =========  =========

The models are pessimistic for setup into the slice and give away 2.4 to
6.6 ps of hold on its inputs at either corner, and 10.2 ps on the scan
inputs at SS, where the model reads a shorter path than the netlist. The
worst hold through a model at FF is +30.3 ps (``scan_in``), so no miss is
hidden at this top. A parent that closes hold on these views must keep
about 7 ps of margin on the slice inputs, or time the slice flat. The
``cfg_`` inputs are tied at the top and carry no timed path. The
comparison was seen to stop on a top without the slice's model (``make
test-model-timing``).

5 Sign-off runs and what was not run
====================================

The whole sign-off of the slice on this build gave SIGNOFF PASS (29 checks
passed, among them ``rebuilt`` with seven views) and recorded its figures.
At the top only ``size``, ``placement``, ``routing``, ``slack``, ``power``,
``constrained`` and ``exceptions`` were run, with ``--record``, to renew
the figures that the ECO moved:

.. code-block:: text

   SIGNOFF PASS pos_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: synth_cells=30142 ... cell_area_um2=7290.6 wire_length_um=1.0803e+06
            setup_slack_ns=0.022892 hold_slack_ns=0.00839 ... excepted_endpoints=4434
   figures: power_mw=204.39

The first try of the top's power check failed, because it reads the slice's
whole-run report, which did not exist yet. It passed once the slice's run
had been made. The top's whole sign-off, the scan-shift and four-state
simulations and the floorplan checks were not run on this build; they
belong to the ``make signoff`` of run r19.
