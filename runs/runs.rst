.. ============================================================================
.. runs.rst : table of decisive runs
.. ============================================================================

==================
Hawkshead-PoS runs
==================

1 Table
=======

Each run that decided something is listed below, with the stage it reached
and its main figures. Timing is at the slow corner (SS, 0.63 V, 100 C) with
5% OCV, setup uncertainty and the SRAM derates. Placement timing uses ideal
clocks and estimated wires, so it is an estimate. SRAM paths rest on typical
SRAM views with a derate and are estimates too. A dash marks a figure that the
stage does not give.

===  ==========================  =========  ==========  ===  =========  ========  ===  ================
Run  Subject                     Stage      WNS (ps)    TNS  Hold (ps)  Overflow  DRC  Area (um2)
===  ==========================  =========  ==========  ===  =========  ========  ===  ================
r01  first synthesis             synthesis  +1 / 0      0    --         --        --   7,488 / 10,668
r02  first placement             placement  +94 / +24   0    --         61 / 263  --   15,343 / 108,843
r03  top cell list at placement  placement  +110        0    --         --        --   108,843
r04  workload throughput         RTL bench  --          --   --         --        --   --
r05  placement after fixes       placement  +92 / +128  0    --         --        --   15,609 / 110,200
r06  mutant check                RTL bench  --          --   --         --        --   --
r07  bench coverage              RTL bench  --          --   --         --        --   --
r08  slice routed                sign-off   +71.4       0    +12.5      0         0    15,609
r09  slice whole sign-off        sign-off   +93.5       0    +6.5       0         0    15,609
===  ==========================  =========  ==========  ===  =========  ========  ===  ================

Where two figures stand in one cell, the first is ``pos_slice`` and the
second ``hawkshead_pos``. Area is the synthesized cell area for r01 and the
core area for placement runs. Overflow is the number of tracks over the
global router's adjusted capacity in a trial global route of the placed
database (every such edge still had free tracks). Hold is at FF. Run r08 is
the first to reach routing, at the slice only.

2 Records
=========

* r01: first synthesis and the tracker size (r01_first_synthesis.rst)
* r02: first placement of both levels (r02_first_placement.rst)
* r03: off-list cells at the placed top (r03_top_cell_list.rst)
* r04: workload throughput (r04_workload_throughput.rst)
* r05: placement after the RTL and flow fixes (r05_placement_after_fixes.rst)
* r06: mutant check and the directed cases it asked for (r06_mutants.rst)
* r07: line and branch coverage of the bench (r07_coverage.rst)
* r08: slice clock tree, routing and GDS (r08_slice_routed.rst)
* r09: first whole sign-off of the slice, SIGNOFF PASS (r09_slice_signoff.rst)
