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
r10  top routed, first sign-off  sign-off   +113.2      0    +6.6       0         506  110,200
r11  top whole sign-off          sign-off   +123.2      0    +5.0       0         0    110,200
r12  first make signoff          sign-off   +123.2      0    +5.0       0         0    110,200
r13  function tests              RTL bench  --          --   --         --        --   --
r14  slice hold and outline      sign-off   +116.6      0    +5.4       0         0    16,460
r15  top grid and bumps          routed     --          --   --         0         0    114,315
r16  whole sign-off, both        sign-off   +74.8 /     0    +6.2 /     0         0 /  16,460 /
                                            +122.9           -4.5                 78   114,315
r17  hold ECO, make signoff      sign-off   +69.0 /     0    +4.6 /     0         0    16,460 /
                                            +134.0           +13.6                     114,315
r18  endpoint hold ECO, views    sign-off   +90.2 /     0    +6.3 /     0         0 /  16,460 /
                                            +22.9            +8.4                 --   114,315
r19  make signoff, release 1.0   sign-off   +90.2 /     0    +6.3 /     0         0 /  16,460 /
                                            +22.9            +8.4                 0    114,315
r20  hold margins, lite trunk    sign-off   +89.3 /     0    +5.6 /     --        --   16,460 /
                                            +101.8           +6.0                      114,315
r21  pt_clk from its pin         sign-off   -- /        0    -- /       --        --   114,315
                                            +141.0           +3.1
r22  ECO on sign-off extraction  sign-off   +88.6 /     0    +7.0 /     --        --   16,460 /
                                            +94.1            +7.0                      114,315
r23  hold misses to the ECO      routed     --          --   --         --        --   16,460 /
                                                                                       114,315
r24  scan chains by leaf         sign-off   +86.4 /     0    +6.0 /     --        --   16,460 /
                                            +132.9           +6.3                      114,315
r25  release runs of 1.1         sign-off   +86.4 /     0    +6.0 /     0         0 /  16,460 /
                                            +132.9           +6.3                 0    114,315
r26  make signoff, release 1.1   sign-off   +86.4 /     0    +6.0 /     0         0 /  16,460 /
                                            +132.9           +6.3                 0    114,315
r27  spares, ECO by corner       sign-off   +94.3 /     0    +7.5 /     0         0 /  16,460 /
                                            --               --                   --   114,315
r28  spare tiles, reach by STA   sign-off   +77.1 /     0    +7.2 /     0         0 /  16,460 /
                                            +138.4           +7.1                 --   114,315
r29  release runs of 1.2         sign-off   +77.1 /     0    +7.2 /     0         0 /  16,460 /
                                            +137.0           +7.1                 0    114,315
r30  make signoff, release 1.2   sign-off   +77.1 /     0    +7.2 /     0         0 /  16,460 /
                                            +137.0           +7.1                 0    114,315
r31  spare flops on the tree     sign-off   +93.9 /     0    +7.1 /     0         0 /  16,460 /
                                            +119.2           +7.1                 --   114,315
r32  release runs of 1.2         sign-off   +93.9 /     0    +7.1 /     0         0 /  16,460 /
                                            +119.2           +7.1                 0    114,315
r33  SDC views as sign-off's     flat       +104.2      0    +7.05      --        --   16,460 /
                                 timing                                                114,315
r34  release 1.2, make signoff   sign-off   +93.9 /     0    +7.1 /     0         0 /  16,460 /
                                            +119.2           +7.1                 0    114,315
r35  read-error change in metal  sign-off   -- /        0    -- /       0         --   -- /
     only (top)                  checks     +62.6            +7.0                      114,315
r36  release runs of 1.3         sign-off   +93.9 /     0    +7.1 /     0         0 /  16,460 /
                                            +62.6            +7.0                 0    114,315
r37  release 1.3, make signoff   sign-off   +93.9 /     0    +7.1 /     0         0 /  16,460 /
                                            +62.6            +7.0                 0    114,315
r38  release 1.3 rebuilt, and    sign-off   +93.9 /     0    +7.1 /     0         0 /  16,460 /
     figures for the documents              +62.6            +7.0                 0    114,315
===  ==========================  =========  ==========  ===  =========  ========  ===  ================

Where two figures stand in one cell, the first is ``pos_slice`` and the
second ``hawkshead_pos``. Area is the synthesized cell area for r01 and the
core area for placement runs. Overflow is the number of tracks over the
global router's adjusted capacity in a trial global route of the placed
database (every such edge still had free tracks), and for routed runs the
edges short of free tracks at global routing. Hold is at FF. Run r08 is the
first to reach routing, at the slice only, and r10 the first at the top. The
DRC counts of r10 and r16 are the deck's markers in the windows that it ran
(M6 width and V7 enclosure at the supply via stacks in r10, M4 pads at the
SRAM supply bars in r16). Run r15's figures are the design-time IR
estimates of its record. Run r18 ran the whole sign-off of the slice and
only the timing, routing and power checks of the top, so its top DRC count
is not given. Runs r20 to r24 ran only the timing checks of sign-off
(``slack``, with ``electrical`` and ``clocks`` in r24), and run r21 was
laid out at the top alone, so their overflow and DRC counts are not given.
Run r33 gives flat timing across both levels on the layouts of run r31.

The file runs/signoff.csv is generated by the sign-off command (``signoff
run signoff/pos_slice.toml --record`` and the same for the top) and holds the
figures that later runs are compared with.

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
* r10: top clock tree, routing and first whole sign-off (r10_top_routed.rst)
* r11: whole sign-off of the top and the own scripts (r11_top_signoff.rst)
* r12: first make signoff from a clean checkout (r12_make_signoff.rst)
* r13: directed cases for the late link, DR-17 and mutants (r13_function_tests.rst)
* r14: slice hold cells, outline and utilization (r14_slice_hold_outline.rst)
* r15: top IR drop, diagnosis and grid redesign (r15_top_ir_drop.rst)
* r16: whole sign-off of both levels and the hold ECO (r16_whole_signoff.rst)
* r17: make signoff from a clean checkout after the ECO (r17_make_signoff.rst)
* r18: endpoint hold ECO, hand-off views and timing models (r18_eco_views.rst)
* r19: make signoff from a clean checkout and release 1.0 (r19_release.rst)
* r20: tree trials, hold margins and the lite_clk trunk (r20_clock_plan.rst)
* r21: the pass-through clock built from its pin (r21_pass_through_tree.rst)
* r22: the hold ECO on sign-off's extraction (r22_eco_extraction.rst)
* r23: hold misses at global routing left to the ECO (r23_global_route_hold.rst)
* r24: scan chains by clock leaf, and the trees checked (r24_scan_by_leaf.rst)
* r25: release runs of 1.1 (r25_release.rst)
* r26: make signoff from a clean checkout of release 1.1 (r26_make_signoff.rst)
* r27: spare groups placed, and the routed ECO timed one corner at a time (r27_spare_cells.rst)
* r28: counter tiles, groups after each repair, and reaches timed by STA (r28_spare_tiles.rst)
* r29: release runs of 1.2 (r29_release.rst)
* r30: make signoff from a clean checkout of release 1.2 (r30_make_signoff.rst)
* r31: spare flops on the clock tree and the scan chains (r31_spare_flops_on_tree.rst)
* r32: record and release runs of 1.2 with its spare flops on the tree (r32_release.rst)
* r33: SDC views resolved as sign-off resolves them, and flat hold (r33_sdc_view_reference.rst)
* r34: release runs of 1.2 and make signoff from a clean checkout (r34_release.rst)
* r35: read-error change of release 1.3 in metal only, from the first ECO file to sign-off's timing, frozen and equivalence passing (r35_read_error_eco.rst)
* r36: release runs of 1.3 (r36_release.rst)
* r37: make signoff of release 1.3 from a clean checkout (r37_make_signoff.rst)
* r38: release 1.3 rebuilt on a new machine, and the clock, hold and timing-view figures of the documents measured again (r38_document_figures.rst)
