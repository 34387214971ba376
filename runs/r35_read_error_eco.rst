.. ============================================================================
.. r35_read_error_eco.rst : read-error change in metal only on release 1.2
.. ============================================================================

================================================
r35: read-error change in metal only on the top
================================================

Release 1.3 adds ERROR bit 2 and READ_ERROR_COUNT (interface, sections 5.4
and 6.3) to release 1.2's routed top, from its spare cells and new wiring
only (specification, section 15.6). This record follows the ECO stage from
its first ECO file to the one that passes sign-off's timing, electrical,
``frozen``, ``equiv`` and ``rtl`` checks. Every attempt started from the
base rebuilt byte for byte (``make base``: 4 of 4 sums equal) and routed
the touched nets incrementally with no router violation. The figures are
those of ``signoff run --only`` on each attempt's top, at SS for setup and
FF for hold.

Change of function
==================

The changed RTL synthesizes to 30,215 cells and 10,633 registers, against
30,105 and 10,614 for release 1.2: 19 registers more (the 16-bit count, its
registered event, a third Lite write bit and a third clear bit) and 110
cells. Synthesized like release 1.2's run, 14 of its 17 operators are built
as they were.

Attempts
========

The first generator cut each changed register's cone at nets whose values
on 32,768 random patterns equalled a base net, mapped the whole of it onto
the spare masters and picked spares by the mean of their neighbours. It
used 448 spares, and ``equiv`` found one register (``bvalid_q``) whose
next state differed, through a cut that the patterns had not refuted. The
router's own timing read -1,192 ps: the count's cells lay up to 178 um
apart, and group gates drove 80 um wires.

The next attempts reduced the patch and its spread. The base's old D net
stands in for part of a cone where that leaves the register's values
unchanged, which took each read-data bit from 8 cells to about 3. Equal
base nets make one mapping input, so that the address decode is shared. The
counter is mapped apart and placed in the Lite tile. The mapping's SDC
makes base nets late, so an old D net stays near the output. Three faults
came out of sign-off on the way:

* ``electrical`` found ``s_axil_wdata[2]``, unread in release 1.2, driving
  spare logic with no port buffer. Such a port now takes a spare buffer
  first.
* ``equiv`` found 9, then 18, registers of the write decode that differed.
  Their change needs the third write bit, so the patterns never showed it,
  and cuts taken on them were wrong. Cuts with up to 24 registers and
  inputs behind them are now proved over every combination, an old D net
  stands in only where the patterns show the register's change, and
  registers, inputs and macro outputs are the base's by name.
* ``equiv`` could not pair the count's spare flops with the RTL's
  registers while the write decode was wrong. With the decode right they
  paired.

The write decode was then written to keep release 1.2's map and add the new
fields after it, as the read mux already did, and the generator learned to
move a base net's loads to one new net where the move is proved at every
endpoint that it reaches. That turned six registers' cones into one moved
net.

Timing then rested on the counter and on weak drivers. A mapping with the
scarce AOI and OAI masters made dearer everywhere gave a rippled count
(-963 ps). Mapping the counter again with only the masters that the tile
lacks made dearer, until the tile held it, met setup (+6.6 ps) with 16
pins over the slew limit. Buffers by estimated load, then the most
overloaded nets first, then a wider search only outside the tile, gave
the result below.

The attempts are listed below in the order in which they ran. A dash marks
a check that was not run on that attempt.

=======  ==============================  =========  ========  =====  ==========================
Attempt  Change                          Setup SS   Hold FF   Slew   ``equiv`` / ``rtl``
=======  ==============================  =========  ========  =====  ==========================
1        first generator                 --         --        --     1 register differs
2        old D cuts, counter in tile     -125.8 ps  +6.2 ps   24     --
3        SDC makes base nets late        -367.5 ps  --        70     --
4        buffers on fanout               -307.9 ps  --        64     --
5        shared inputs, two clusters     -212.6 ps  --        18     9 differ
6        cuts proved, tile picked        --         --        88     24 differ, 16 unpaired
7        old D only with evidence        -37.3 ps   --        35     18 differ
8        wider proofs, port buffers      -268.1 ps  --        78     pass / pass
9        rewire, weighted mapping        -963.0 ps  --        38     pass / pass
10       counter mapped at 300 ps        -434.8 ps  --        52     --
11       counter fits the tile           +6.6 ps    +7.0 ps   16     pass / pass
12       buffers by estimated load       -5.5 ps    +6.2 ps   9      --
13       most overloaded first           -212.0 ps  +5.9 ps   2      --
14       tile keeps its short wires      +62.6 ps   +7.0 ps   0      pass / pass
=======  ==============================  =========  ========  =====  ==========================

Result
======

The ECO file of attempt 14 joins 346 spares in 38 groups and moves 25
existing pins. The router took 447 nets again, with 0 violations and 0
antenna violations. ``frozen`` passed 7 of 7 items against the base's DEF:
the base layers, pins, outline and clock tree, and no wire or via on M8,
M9 and V8 changed.

==========  =====
Class       Used
==========  =====
flop        19
xor         3
nand        50
nor         31
aoi         72
inv         66
buf         105
==========  =====

The masks that changed are the metal layers M1 to M7 and the vias V1 to
V6. The table below counts the nets whose wiring differs from the base's
on each, from the two DEF files. The supply layers M8 and M9, the vias V7
and V8 and every base layer are unchanged, as ``frozen`` found.

=====  ====  ==========
Layer  Nets  Via layer
=====  ====  ==========
M1     486   V1: 486
M2     584   V2: 554
M3     575   V3: 443
M4     478   V4: 345
M5     354   V5: 231
M6     238   V6: 118
M7     119   --
=====  ====  ==========

The spare report lists them. Of the spares left, the one-group kinds
still reach 92.5% of the logic cells within 24 um, the counter 99.7%
within 200 um and the buffer fix 70.2%, against 100% before.

Against the plan
================

``make eco-compare`` times every register whose D pin the change moves,
and every spare flop that it takes, at SS on sign-off's extraction of the
base and of the change. The six registers behind the moved write-decode
net are not in the list. The plan's figures are those of specification
section 12.11. The lines below are from ``build/hawkshead_pos/eco/paths/
compare.txt`` (slack after, slack before, added delay, in ps).

.. code-block:: text

   u_lite_slave.rdata_q[14]$_DFFE_PP_/D 62.6 658.1 589.2
   u_lite_slave.rdata_q[2]$_DFFE_PP_/D 140.5 773.7 627.1
   u_lite_slave.bresp_q[1]$_DFFE_PP_/D 87.0 699.7 611.0
   spare_g003_flop0/D 255.7 -- --
   spare_g000_flop0/D 689.4 -- --

========================================  ==================  =======================
Paths                                     Plan                Measured
========================================  ==================  =======================
read-data bit-slices, 16 registers        one group at 24 um  added 249 to 627 ps,
                                          adds at most 264    median 352 ps, slack
                                          ps                  +62.6 ps at the least
write decode and response, 4 registers    same                added 217 to 611 ps,
                                                              slack +87.0 ps at least
counter in the Lite tile, 16 flops        +632 ps at the top  +255.7 to +413.8 ps
registered event, 215 um from the         +471 ps over 348    +689.4 ps
memory port's R registers                 um
========================================  ==================  =======================

The plan held for the counter and its event, whose paths keep far more than
the +62.5-ps floor, and the counter sits in the tile as planned. The counter
keeps less than the plan's +632 ps because its clear comes from the base's
reset tree at about 450 ps and the saturation adds a level. The read-data
bit-slices did not hold to the one-group figures: they added up to 627 ps
against the plan's 264 ps at 24 um, since the change took 346 spares in 38
groups, two thirds of the groups within 60 um of the Lite registers, and
its cells lie 20 to 40 um apart with spare buffers between them. Those
paths had 650 to 800 ps before the change, so the worst of them still
keeps the floor, by 0.1 ps. The plan's reach table holds for one change of
one group. A change of this size near one unit needs the paths' slack as
well as the groups, and the plan's tile at the Lite registers served the
counter alone.

Not done here: the change uses two thirds of the groups within 60 um of
the Lite registers, so a later change there needs the base layers or the
other tiles.
