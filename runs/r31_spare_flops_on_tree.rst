.. ============================================================================
.. r31_spare_flops_on_tree.rst : spare flops on the clock tree and the chains
.. ============================================================================

=====================================================
r31 Spare flops on the clock tree and the scan chains
=====================================================

Run r30 left the scan shift failing on the spare flops, whose clocks the
plan of release 1.2 tied low:

.. code-block:: text

   scan_expect: 108 scan flops clocked from None on no chain

The script that counts the chains belongs to the locked testbench, so the
tied flops cannot pass it (design review, DR-32). In this run every spare
flop is clocked from the tree and stitched into a chain of its clock, at
both levels, and the slice's SRAM clocks were moved up the tree. Each
attempt below was laid out from the clock-tree stage on, both levels at
eight layout threads, and judged on the tree stage's hold repair, the
layout cell count (``scripts/layout_cells.tcl``) and sign-off's ``slack``
check.

1 Flops given to the tree builder
=================================

The first layouts connected each spare flop's clock pin to its clock at
placement and let the tree builder clock it with the registers.

a. With every spare flop on the clock of its nearest register, the top's
   tree stage put in 2,673 hold buffers, against 1,543 with tied flops,
   709 of them on ``pt_dout``: 144 spare flops on ``pt_clk`` made the
   pass-through strips 35 to 40 ps later at SS, against the port budgets.
   Its routed ECO added 754 cells.
b. With ``pt_clk`` left out, the tree stage still put in 2,211 hold
   buffers, 1,647 of them on input ports, and setup at the tree stage
   fell to +30.2 ps.

The flops on the tree moved the branches that the ports' budgets are
measured from. From here on the tree is built with the flops tied, and
they are hung on it afterwards, so they move no branch.

2 Flops hung on the tree once it stands
=======================================

c. Each flop on the leaf of its nearest ungated register: 464 top flops on
   51 leaves, up to 25 on one leaf, the farthest 316 um from its leaf.
   Most top registers sit behind clock gates (7,534 of 9,380 on
   ``core_clk``), so there are only 89 ungated leaves. In the slice the
   repair then resized ``spare_g019_flop1`` to ``SDFHx2``, and the spare
   report caught it; the flops are now ``dont_touch`` once stitched.
d. Each flop on any ungated net of the tree, clock-gate feeds included:
   the flops were clocked early, and the top took 6,632 hold buffers, the
   slice 945 and -9.8 ps.
e. Ungated leaves first, else a gated leaf, ``pt_clk`` left out: 1,546
   hold buffers at the top's tree stage and +69.9 ps, but five flops
   more than 100 um from their leaf, in the strips. In the slice a flop
   behind a gate failed sign-off's equivalence check:

   .. code-block:: text

      1 of 8119 registers' next states are undecided: spare_g052_flop1

   A gated flop holds its state while its gate is shut, so no flop is
   hung behind a gate since.

The slice of attempt e read 54.02% in the floorplan check, with 852 hold
cells, 644 of them on the write buffer's SRAM inputs. The SRAM buffer hung
from the nearest leaf's parent clocked the banks up to 72 ps after their
write-data registers at FF, while the banks' address and enable inputs
kept 234 ps of setup at SS and the data inputs 700 ps. Each SRAM buffer is
now fed two ``BUF`` stages higher (``CTS_SRAM_UP = 2``), and the slice
came to 123 hold cells and 53.71% in that layout.

g. ``pt_clk`` allowed again, so that the strips' groups hang near: a spare
   flop ended the ``pt_clk`` chain and ``scan_out[2]`` missed its budget
   by 185 ps at SS. No spare flop ends a chain since.
h. A flop with no ungated leaf with room within 30 um takes a spare leaf,
   a ``BUFx4f`` beside it fed from the nearest net that drives clock
   gates, for up to eight flops: 448 top flops hung, 242 of them on 48
   spare leaves, 2,104 hold buffers at the tree stage. Sign-off's
   ``slack`` failed:

   .. code-block:: text

      setup/func/SS  -0.0486 ns, u_read_return1.out_q[6]/QN to spare_g224_flop0/SI

   A ``pt_clk`` spare flop placed by the stage after the tree had been
   put ahead of a ``core_clk`` register. A flop now takes the scan enable
   and chain place of its nearest register of its own clock.

3 Feeds of the spare leaves
===========================

The layout with flops on the same clock as their chain neighbour passed
sign-off's ``slack`` and ``structure`` checks at the top (+78.2 ps of
setup at SS, +7.06 ps of hold at FF), but held 2,356 hold cells, 334 of
them on the read-return SRAM inputs against 33 in run r30. Timed at FF on
the routed top, the clock of ``u_read_return1``'s banks arrived 64 ps
later than in run r30, 128 ps after the write-data register of the path:

.. code-block:: text

   19.3  213.3 ^ clkbuf_leaf_89_core_clk/Y (BUFx12f_ASAP7_75t_L)
   93.7  307.0 ^ sram_clkbuf_2/Y (BUFx10_ASAP7_75t_L)
   18.0  325.0 ^ u_read_return1.g_bank[0].u_sram.u_macro/clk (fakeram7_64x256)

The net that feeds the SRAM buffers also drives five of the response
merge's slot gates, and ten spare leaves hung on it, the farthest 170 um
away. A feed net now takes at most two spare leaves
(``SPARE_FEED_LEAVES``). That layout held 2,144 hold cells, with 136 on
SRAM inputs; the two spare leaves left on the same net stood 77 um from
it and still loaded it with 44 fF of wire:

.. code-block:: text

   Wire capacitance: 44.3-44.3
    clkbuf_spare_12/A input (BUFx4f_ASAP7_75t_L) 0.9-1.1 (428, 84)
    clkbuf_spare_16/A input (BUFx4f_ASAP7_75t_L) 0.9-1.1 (424, 157)

The spare leaves' buffers stood beside their flops, 2 to 172 um from their
feeds. Where the feed lay more than 40 um away, the next layout stood the
buffer at the feed, so that the long wire was the spare leaf's own. That
layout held 1,694 hold cells and passed ``slack`` (+118.7 ps at SS,
+7.10 ps at FF), ``electrical``, ``structure``, ``size`` and
``placement``, but sign-off's ``clocks`` check failed on the spare flops
at the end of those wires, up to 294 um from their buffer:

.. code-block:: text

   fail slew/func/TT: 219.24 ps (at most 60), spare_g180_flop1/CLK; 119 of 11068 pins over

Such a leaf is now fed through ``BUFx4f`` repeaters at most 40 um apart,
the first beside the feed, and its buffer stands at its flops
(``SPARE_FEED_REACH``). Placed on the straight way from the feed, the
repeaters landed in empty parts of the channels, and the tree stage added
21 groups for their reach. A repair buffer of the global-routing stage,
after the last spare stage, then lay beyond the planned reach, and the
spare report failed:

.. code-block:: text

   spare_report: register_bit reaches 26.12 um at rebuffer9490, beyond its 24.00 um

Sign-off's ``clocks`` check on that layout passed the clock slew, but
failed the scan input's port skew, because a spare flop on such a leaf
began the ``core_clk`` chain:

.. code-block:: text

   fail port_skew/func/SS/core_clk: 0.064782 ns (at most 0.0625), spare_g160_flop0/CLK at 0.4336, mean 0.3688

Each repeater now stands at the logic cell nearest to its point on the
way, which took the groups added at the tree stage to six, and no spare
flop begins a chain (``flow/scripts/scan_cells.tcl``); the next layout
still had spare flops at the head of all three top chains before that.
To tell the cost of the flops from
that of the slice's new views, the top was laid out once more with the
same slice views and its spare flops tied, from a scratch copy of the
flow that skipped the hanging; it held 1,648 hold cells.

==========================  ========  ========  ========  ========  ========  ========  ========
Top hold cells              Run r30   Flops     Same      Two       Buffer    Straight  At logic
                            commit,   tied,     clock     spare     at far    repeat-   cells,
                            flops     new       anchor    leaves a  feeds     ers       no spare
                            tied      slice               feed                          first
                                      views                                             (kept)
==========================  ========  ========  ========  ========  ========  ========  ========
Tree stage hold buffers     1,543     1,454     2,233     1,970     1,463     1,347     1,356
Input ports                 1,266     1,183     1,218     1,169     1,094     1,082     1,006
SRAM inputs                 33        9         334       136       7         5         8
Scan hops                   26        33        88        77        94        83        73
Other register paths        353       423       715       761       498       463       408
All, routed                 1,680     1,648     2,356     2,144     1,694     1,638     1,495
==========================  ========  ========  ========  ========  ========  ========  ========

The run r30 layout was rebuilt from commit e75819b on this machine for the
comparison. The crossing class (0 to 5 cells) is in the totals only. The
layout with straight repeaters (the sixth column) failed the spare report
and the port skew, as above; the layout with repeaters at logic cells and
spare flops still at the chains' heads is not listed.

4 Kept layouts
==============

The slice was rebuilt on this machine from committed files and came out
equal byte for byte, in its DEF, netlist and extraction, at every step of
the feed changes, since its one spare leaf lies within reach of its feed,
and again in a fresh clone. Its whole sign-off gave SIGNOFF PASS (30
passed) with +93.9 ps of setup at SS, +7.1 ps of hold at FF and 38.19 mW.
At the top the kept layout has 230 groups (6 added at the tree stage for
the repeaters' reach), and 460 spare flops: 210 on 91 leaves of the tree
builder and 250 on 50 spare leaves, 36 of them fed through 127 repeaters.
Both levels' scan shift passed, with the slice's chain of 8,158 flops and
the top's chains of 9,767, 75 and 1,224, and so did the floorplan and
placement checks (53.61% in the slice), the cell lists and both spare
reports. Sign-off of the kept top is run r32.

=================================  ==============  ==============  ==============  ==============
Figure                             Slice, run r30  Slice, kept     Top, run r30    Top, kept
=================================  ==============  ==============  ==============  ==============
Spare flops clocked and chained    0 of 108        108 of 108      0 of 456        460 of 460
Spare leaves and repeaters         --              1 and 0         --              50 and 127
Hold cells, routed                 822             131             1,680           1,495
Setup at SS, sign-off              +77.1 ps        +93.9 ps        +137.0 ps       see r32
Hold at FF, sign-off               +7.2 ps         +7.1 ps         +7.1 ps         see r32
Utilization, floorplan check       53.94%          53.61%          --              --
Scan shift                         fail            pass            --              pass
=================================  ==============  ==============  ==============  ==============

The slice's run r30 figures are those of its records (runs r28 to r30),
whose scan shift failed on the tied flops; the top's hold cells in that
column come from its commit rebuilt on this machine (section 3), and its
scan shift was not read there.

5 Spare timing
==============

``make spare-timing-LEVEL`` ran again on both placed layouts. The slice's
figures equal those of run r28. At the top a one-group change 24 um away
kept the +62.5 ps floor on 99.3% of the 150 sampled registers (all in run
r28) and 97.3% at 32 um, the counter's path kept +631.8 ps and its enable,
14 hops over 348 um, arrived at 700 ps with +470.5 ps. These are in
specification section 12.11 and ``signoff/pending``.
