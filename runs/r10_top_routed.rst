.. ============================================================================
.. r10_top_routed.rst : top clock tree, routing and first sign-off
.. ============================================================================

====================================================
r10 Top clock tree, routing and first whole sign-off
====================================================

The top was taken from placement to GDS for the first time, on the slice's
views written from its routed layout (one corner a session). Each attempt
below ran the top's flow from the stage that changed, and each took two to
three minutes at eight threads.

Clock trees
===========

The slice's Liberty views now carry its insertion delay as clock-tree paths,
and the tree builder fed the slice clock pins at about 155 ps against about
400 ps for the top's registers at SS. The first tree left ``lite_clk`` at
76 ps against 389 ps for ``core_clk``, and 1,876 endpoints needed hold
repair. A chain of clock buffers at the ``lite_clk`` root (ten BUFx4 stages)
brought its registers to 412 ps.

Global routing
==============

At global routing the router's own repair inserted 29,797 buffers on 25,136
nets, most of them on nets of 20 um or less:

.. code-block:: text

   [INFO RSZ-9972] Found 19489 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 29871 buffers in 24094 nets.

These are buffers against crosstalk on every net over a hardened block,
which no limit asks for. With that cure turned off at the top (the tool
notes give the setting), the same repair inserted 4 buffers. Holding the
nets across the slice row to M6 and M7 at first also took the short nets
inside the pass-through strips, which then could not turn, and global
routing overflowed near the channels (GRT-0232). Only the pass-through hops
from the west stage through the channel repeaters are now held to M6, and
660 nets across the row to M6 and M7. Global routing then ended with every
edge inside its free tracks.

Detailed routing
================

Detailed routing left 83 markers on M6, all at the north edges of the
slices (y = 203.0 um):

.. code-block:: text

   Violations left: 48 Lef58EolKeepOut on M6, 12 Min Area on M6,
   11 Lef58SpacingEndOfLine on M6, 11 Metal Spacing on M6, 1 Short on M6.

The slice pins on M5 there lie in the columns of the top's M5 straps, which
ran up to the slice edge, so the router reached those pins from M6 above the
slice, side by side. The top's M5 straps now stop one row halo (0.54 um)
short of the slices, and detailed routing ended with no marker.

First whole sign-off
====================

The first whole run of ``hawkshead_pos`` (40 minutes at six threads) passed
bench, coverage, mutants, equivalence, RTL comparison, gate-level
simulation, timing, clocks, power, routing and LVS. Besides pending rows that
no longer failed, it found the items below.

=====================  ==============================================  ==========================
Check                  Finding                                         Action
=====================  ==============================================  ==========================
structure              38 constant outputs (memory-port address        listed with reasons
                       bits, length, size, burst) and 64 unread
                       inputs (BID low bits, address bits below the
                       beat, Lite data above bit 1)
crossings              the reset entry also took the synchronous       entries split by their
                       reset logic, which the raw resets reach         ends (r11)
                       through the synchronizers' clear
parasitics             1,717 nets without parasitics, named as the     nets renamed
                       pass-through repeaters
electrical             27 pins over 320 ps of slew, all on             ``scan_en`` and
                       ``scan_en`` and ``test_mode``                   ``test_mode`` left free
                                                                       in the layout
ir                     VDD 4.71%, VSS 8.95% (limit 2.0%)               M9 densified (r11)
drc                    M6.W.2 460, V7.M7.EN.1 86, at the M5 to M8      six rows per stack (r11)
                       stacks
=====================  ==============================================  ==========================

The parasitics and electrical findings came from the run on the layout
before the repeater nets were renamed and the scan enables freed. The drop
was worst at the slice centres, where the analysis applies each slice's
37.8 mW, and the largest currents ran in the M9 straps beside each bump.

Figures: setup +113.2 ps at SS, hold +6.6 ps at FF, 30,229 synthesized cells,
59,375 standard cells placed (with taps and buffers), power 204.4 mW,
wire length 1.09 m, 0 off-list cells and 1.1% SLVT.
