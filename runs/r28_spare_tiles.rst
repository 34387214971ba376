.. ============================================================================
.. r28_spare_tiles.rst : counter tiles, groups after repair, reach by STA
.. ============================================================================

=====================================================================
r28 Counter tiles, groups after each repair, and reaches timed by STA
=====================================================================

Run r27 left three spare items open: the top's spare report failed at a
repair buffer, and the review of the plan found the counter on
``core_clk`` and the one-group reach optimistic (design review, DR-26,
DR-27 and DR-30). Both levels were laid out again with the changes below,
and the delays of the planned changes were timed with slews on the placed
layouts (``make spare-timing-LEVEL``).

1 Counter
=========

The first timing of a counter built in a tile chained 18 NAND2 and NOR2
stages of the tile as a ripple carry. It missed setup at SS by 659 ps:

.. code-block:: text

       2    2.6  144.7  122.1  376.5 ^ spare_g000_nand0/Y (NAND2xp5_ASAP7_75t_R)
       2    2.3  137.2   73.3  449.8 v spare_g000_nor0/Y (NOR2xp67_ASAP7_75t_R)
   ...
                              -659.3   slack (VIOLATED)

The side inputs of that trial all hung on one flop (38 loads, 355 ps of
slew), which made the first stage slow, but the later stages still took 70
to 87 ps each. A ripple carry of 16 such stages does not fit in the cycle
even with the groups abutted, so the plan now builds the toggle terms from
a prefix AND in four levels of two-input gates. Its longest path has nine
stages, each driving the inputs that it drives in the counter, and it kept
+627.6 ps in the slice and +619.6 ps at the top. The counter's cells now
include the registered enable and the reset of every bit: 17 flops, 27 NOR2,
25 NAND2 and 14 AOI or OAI gates standing as NAND2 or NOR2, which is nine
groups, built as one tile at each unit where changes are likeliest.

The enable comes to the tile through the groups' ``BUFx4f``. From the
slice's farthest register of the tile's clock, 191.6 um away, seven hops
arrived at 452.5 ps (+718.9 ps). At the top the first version took a
pass-through register on ``pt_clk`` and could find no group on the slices.
With the source on the tile's clock and a hop allowed over a macro, 11 hops
over 339.8 um arrived at 608.1 ps (+562.3 ps) on the kept top layout. The counter's reach was set
to 200 um. A first layout with 192 um added a tile in the slice after
global placement, because a group's centre lies about 0.2 um from its
place and the farthest cell sat at 190.3 um against 190 um less the margin.

2 Groups after repair
=====================

The spare script now runs again after the resize repair of placement and
after the tree's repair, finds the groups and tiles by name and adds groups
only where the new buffers lie beyond reach. The top's wider margin of
8 um was dropped. The stages added the groups below.

=================  ============  ======  ===========  =============
Level              Global place  Resize  Clock tree   Final groups
=================  ============  ======  ===========  =============
``pos_slice``      52            1       1            54
``hawkshead_pos``  222           4       2            228
=================  ============  ======  ===========  =============

The top's 222 groups after global placement are four tiles at its units,
two more tiles for the counter's reach, 148 grid groups and 20 groups for
the one-group reach. Both spare reports pass. The top's worst one-group
reach is 22.69 um and its counter's 177.99 um, and the slice's 22.48 um
and 189.88 um.

3 One-group reach
=================

The first timing of the qualifier took 40 registers for each distance and
gave the share of registers whose slack covered the most that the change
added. On the top that figure swung between distances (60.7% at 16 um,
91.5% at 24 um) because one sample behind an ``OAI21xp5`` added up to
463 ps:

.. code-block:: text

       2   10.6  322.6  171.0  645.1 ^ _43230_/Y (OAI21xp5_ASAP7_75t_R)
       1    8.0  229.5  221.5  866.7 v spare_g109_nand0/Y (NAND2xp5_ASAP7_75t_R)

The script now samples up to 150 registers a distance, three to a group,
and also gives the share of them whose own path kept the floor. With
slews propagated, a group's NAND2 and INV 24 um from a register add
180.3 ps at the median and up to 263.8 ps in the slice, and the change
kept the floor on 77.9% of the 95 registers sampled. At the top it kept it
on all 150. A greedy cover that gives every slice register a group within
the distance that its own slack allows took 518 more groups on the same
placement (about 1,150 um2), which the slice's 54% cannot hold, and 63
registers had too little slack for any spare. It was not adopted, and the
limit stands in ``signoff/pending``.

4 Hold repair and the setup floor
=================================

The first slice layout of this run read +47.8 ps of setup at SS in
sign-off, on the write buffer's data-ready input:

.. code-block:: text

   setup/func/SS  0.047818 ns (at least 0), mwdata_ready to u_write_buffer.out_data_q[251]$_DFFE_PP_/D

A hold buffer sat on the trunk of that input's enable, which feeds the 256
data registers, and took 62 ps from the path. The tree stage's hold repair
now leaves +62.5 ps of setup (``HOLD_SETUP_MARGIN``). A second layout also
held repair at global routing to +62.5 ps and read +88.9 ps of setup and
+10.8 ps of hold, and its whole sign-off passed, but its repair put 1,171
hold cells in the slice, and the project's floorplan check read 54.18%
utilization against the specification's 54%:

.. code-block:: text

   check_floorplan: utilization 54.18%, target 54.0%

The slice's repair at global routing now mends only hold misses beyond
25 ps, as the top's does, and leaves the rest to the routed ECO, which puts
a delay cell in front of the register. That layout gave 196 hold buffers at
global routing and 18 ECO cells, 53.94% utilization, and +77.1 ps of setup
at SS and +7.2 ps of hold at FF in sign-off.

=====================  ==============  ==============  ==============
Slice figure           Run r27         Setup floor at  Misses beyond
                                       global routing  25 ps at global
                                                       routing (kept)
=====================  ==============  ==============  ==============
Spare groups           47              54              54
Setup at SS            +94.3 ps        +88.9 ps        +77.1 ps
Hold at FF             +7.5 ps         +10.8 ps        +7.2 ps
Utilization            53.51%          54.18%          53.94%
=====================  ==============  ==============  ==============

5 Slew at the top
=================

The top's whole sign-off with ``--record`` on the kept layout failed one
check:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 181 s
           fail slew/func/SS: 2 pins over; worst rebuffer12564/Y 0.3316 ns (at most 0.32), rebuffer4172/Y 0.3255 ns (at most 0.32)

Each of the two nets is the read-return write data of one bit: an
``INVx4`` in the south band drives the same pin of all four read-return
banks in the north corners, about 340 x 222 um across a slice on M7. The
repair at the top's global routing now keeps a tenth of the slew limit in
hand (``SLEW_MARGIN`` of 10 at that stage). It buffered 52 nets, and the
next layout's ``electrical``, ``slack`` and ``structure`` checks passed,
with +137.0 ps of setup at SS and +7.1 ps of hold at FF. The top's record
was then written by its design, size, placement, routing, slack, power,
constraint, exception and bench checks on that layout.

==========================  ==============  ==============
Top figure                  Before          After
==========================  ==============  ==============
Pins over the slew limit    2               0
Setup at SS                 +138.4 ps       +137.0 ps
Hold at FF                  +7.1 ps         +7.1 ps
Spare groups                228             228
Workload power              205.15 mW       205.12 mW
==========================  ==============  ==============

6 Not run
=========

The spare timing of both levels ran on their placed layouts, which the
later changes at global routing left as they were. The project's own
scripts (scan shift, four-state, flat timing, the model
comparison) ran in ``make signoff`` of run r30, not on this build.
