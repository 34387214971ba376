.. ============================================================================
.. r08_slice_routed.rst : slice clock tree, routing and GDS
.. ============================================================================

======================================
r08 Slice clock tree, routing and GDS
======================================

The slice was taken from placement through the clock tree, global route,
detailed route, filler cells and GDS (``make final-pos_slice``), and its
timing was judged by the sign-off slack and electrical checks on extracted
parasitics. Hold is at FF, setup at SS.

================  ================  ============  =====================  ===========  =====  ================
Stage             Setup WNS / TNS   Hold WNS      Clock                  Overflow     DRC    Standard cells
================  ================  ============  =====================  ===========  =====  ================
placement         +72.4 / 0         --            ideal                  --           --     --
clock tree        +38.6 / 0         +15.0         246 to 258 ps, 11 ps   --           --     about 36,800
global route      +48.4 / 0         +15.0         SRAMs within 20 ps     0            --     --
routed            +74.3 / 0         --            --                     --           0      35,418
sign-off checks   +71.4             +12.5         204 to 253 ps at SS    --           --     35,418
================  ================  ============  =====================  ===========  =====  ================

.. image:: ../doc/images/pos_slice_routed.png
   :width: 240

The picture shows the routed slice: table SRAMs at the north edge, the
tracker at mid height on the west side, the write-buffer banks on the east
edge, with the wiring of M2 to M5 over the cells.

The first detailed route left one M4 spacing marker that the router could
not clear. The two write-buffer banks were abutted, and a pin of the upper
bank sits 48 nm above its edge, next to the lower bank's obstruction. The
banks now stand 0.54 um apart, which cost 20 ps of placed slack (r05 had
+92 ps) and left no marker.

With each SRAM clock pin tied straight to a leaf of the register tree, its
25 fF load made that SRAM and its leaf's registers about 60 ps late. Each
SRAM now has a clock buffer of its own beside the nearest leaf, and the SRAM
arrivals lie within about 20 ps of the registers.

Hold repair at a margin of 15 ps at both corners added about 4,700 buffers
and delay cells, most of them on scan paths from one flop's output straight
into the next flop's scan input. That is far over the plan's 800 per slice
and takes the slice to 35,418 cells, under the ceiling of 52,000. The flow's
hold estimate came within 3 ps of sign-off, so the margin can come down.

Off-list instances on the routed DEF: 0. SLVT share: 0.4%. Wire on M2 to M5
only. Not run yet: the clocks, routing, antenna, DRC, LVS, IR and power
checks of sign-off, and the equivalence of the routed netlist. The SRAM cells
in the GDS are empty, since the kit ships no SRAM layouts.
