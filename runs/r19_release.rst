.. ============================================================================
.. r19_release.rst : make signoff from a clean checkout and release 1.0
.. ============================================================================

=======================================================================
r19 ``make signoff`` from a clean checkout, and the release runs of 1.0
=======================================================================

``make signoff LAYOUT_CORES=8 SIGNOFF_CORES=8`` ran in a fresh clone of
commit 96731f8, with an empty ``build/``, beside a CI run of the same
commit. It rebuilt both levels from the RTL to GDS, ran the whole sign-off
of each level, built the hand-off views and ran the project's own scripts.
It took 65 minutes. The lock check is not applicable in a clone outside the
project's folder. This commit is release 1.0.

1 A first try that stopped
==========================

The first try, at commit 8add6f1, stopped at the slice's cell report:

.. code-block:: text

   cell list report: pos_slice (build/pos_slice/flow/results/asap7/pos_slice/base/6_final.def)
     off list                  10982   target 0
     off list: _27824_ (INVxp33_ASAP7_75t_L is removed from the list)

``make signoff`` starts each level in a make of its own. The outer make
exported the layout's dont-use list as it stood before the kit step had
written the restricted list, and the inner make's ``?=`` kept that list, so
repair sized about 11,000 cells down to barred drives. Run r17's clean build
had the same fault, which is the likely reason why its slice GDS differed
from the working build's, and its off-list count was never read because its
own scripts did not run. The list is now set with ``=``, and the first
layout stage stops when any cell of the restricted list is missing from it
(seen to fail with the list set from outside by ``make -e``).

2 Results
=========

Both levels gave SIGNOFF PASS, and every one of the project's own scripts
passed. The GDS of both levels is byte for byte the working build's of run
r18.

==============================  ==================  ==================
Step                            ``pos_slice``       ``hawkshead_pos``
==============================  ==================  ==================
Sign-off                        SIGNOFF PASS, 29    SIGNOFF PASS, 30
``rebuilt`` (committed views)   7 of 7              4 of 4
Scan shift                      1 chain, 0 errors   7 chains, 0 errors
Four-state, RTL and netlist     pass                pass
Flat timing, both modes         --                  pass, 4 runs
Cell list                       0 off list, 0.4%    0 off list, 0.9%
                                SLVT                SLVT
Floorplan and placement checks  pass, 53.66%        pass, channels
                                                    11.66 um
==============================  ==================  ==================

The figures are listed below (runs/excerpts/ holds one line per check).

==============================  ==================  ==================
Figure                          ``pos_slice``       ``hawkshead_pos``
==============================  ==================  ==================
Setup slack, SS                 +90.2 ps            +22.9 ps
Hold slack, FF                  +6.3 ps             +8.4 ps
Flat setup, SS                  --                  +22.8 ps
Flat hold, FF                   --                  +6.3 ps
Static IR drop, VDD and VSS     0.30%, 0.27%        1.46%, 1.65%
Power at the workload           38.2 mW             204.4 mW
Utilization                     53.66%              --
Die area                        17,053 um2          115,823 um2
Synthesized cells               27,441              30,142
DRC, LVS, routing               pass                pass
==============================  ==================  ==================

The top's worst setup path runs from ``u_lite_slave.cmd_barrier`` on
``lite_clk`` to ``u_lite_regs.error_count[1]`` on ``core_clk``. The chain of
buffers at the root of ``lite_clk`` brings its registers to the mean of
``core_clk`` at SS (413.0 against 413.9 ps), but at FF they are clocked
36 ps earlier (215.8 against 252.1 ps), so the repair after the tree put
hold cells on this path that cost it setup at SS.

3 Timing models against flat timing
===================================

``make model-compare`` ran at SS, TT and FF in this run. At SS and FF it gave
the same figures as run r18, whose layouts are the same. The errors of the
models (model less flat) for the classes with the largest are listed below in
ps. A positive error is optimistic.

==================  =========  =========  =========  =========  =========  =========
Pin class           SS setup   SS hold    TT setup   TT hold    FF setup   FF hold
==================  =========  =========  =========  =========  =========  =========
``req_`` in         -10.5      +2.4       -8.0       +2.8       -6.5       +3.2
``wdata_`` in       -7.2       +5.4       -7.0       +4.2       -5.9       +4.7
``cmpl_`` in        -8.6       +6.6       -6.4       +5.8       -4.8       +2.9
``scan_in``         -17.3      +10.2      -6.6       +7.8       -3.2       +3.3
``scan_out``        +4.3       -12.4      +4.1       -3.5       +1.0       -1.9
==================  =========  =========  =========  =========  =========  =========

The record of run r18 gives every class at SS and FF, and
``build/checks/models/compare.txt`` every class at all three corners. That
folder was the cell-model check's, whose variable of the same name won over
the comparison's, so the comparison's variable was renamed after the
release and now writes under ``build/timing_models/``.

4 Release runs
==============

``signoff run --release`` ran on each level in the project's checkout, on
the working build of run r18, whose GDS is byte for byte this run's. The
lock is compared there, and nothing is open in signoff/pending. Both gave
SIGNOFF PASS, with 30 and 31 checks passed.

.. code-block:: text

   SIGNOFF PASS pos_slice: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS hawkshead_pos: 31 passed; not applicable: frozen, antenna, faults

5 Not run or open
=================

The top's hold cells on input ports (section 12.10 of the specification)
were not reduced, and no shorter top tree was tried. The Murphi models were
not run again (``make model`` runs outside CI).
