.. ============================================================================
.. r15_top_ir_drop.rst : diagnosis and redesign of the top's supply grid
.. ============================================================================

===================================================
r15 Top IR drop: diagnosis and grid redesign
===================================================

Run r11 left the top's static IR drop open at 5.24% (VDD) and 8.65% (VSS)
against the top's share of 2.0%:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 939 s
         fail drop/VDD: 5.2436 % (at most 2), 36.7 mV at u_slice3 (364.176, 113.4)
         fail drop/VSS: 8.6526 % (at most 2), 60.6 mV at u_slice2 (262.416, 113.4)

1 Diagnosis
===========

The figures below were read from that run's ``ir/VDD`` and ``ir/VSS``
current and voltage files.

**How a slice's current enters the grid.** The analysis draws each slice's
37.8 mW (54.6 mA a rail) at the middle of each of its 21 M5 supply pins per
rail, all on the slice's centre line (y = 113.4 um), and reports one node
per slice there. The current then runs along the 0.12 um pin straps to the
top's M5-to-M8 stacks, which stood every 21.6 um along each strap. Of the
189 VDD stacks over a slice, those on the row next to the centre line
carried 1.8 to 3.95 mA each, and the rows 21.6 um away under 0.2 mA; the
VSS stacks (168 a slice) carried up to 2.67 mA. Every slice took 54.6 mA
through its stacks.

**Why VSS read 65% worse.** The M8 straps lay at a fixed offset, so the
nearest VDD stack stood 1.08 um from the centre line and the nearest VSS
stack 3.68 um. The strap has 3.86 ohm per um, so the 2.6 mA of each strap
lost about 4 mV on VDD and about 14 mV on VSS before it reached a stack. The
difference of the two, about 24 mV, is the difference of the two rails.

**Where the worst path loses its voltage.** For VDD, of 36.3 mV at the
slice node, about 7 mV fell on the M5 piece to the stack, about 10 mV in
the stack, and about 19 mV in the bump, M9 and M8 mesh, which is the level
that the top's cells beside the centre line read. For VSS the M5 piece took
about 37 mV of 59.7 mV.

**The top's own cells by region** (worst instance):

==============================  ==========  ==========
Region                          VDD         VSS
==============================  ==========  ==========
North band, cells               2.48%       3.28%
North band, read-return SRAMs   2.51%       3.38%
South band                      1.94%       2.44%
Side strips                     3.09%       3.14%
Channels                        2.75%       3.30%
Slice nodes                     5.24%       8.65%
==============================  ==========  ==========

The worst cells of the channels and side strips stood beside the slices'
centre line, where the slices' current runs in the mesh. With one bump a
rail every 61 um at about 1.8 W/mm2, the mesh alone missed the share.

2 Redesign
==========

Each change was judged first with the same analysis (OpenROAD's
``analyze_power_grid``, the kit's sheet and cut resistances, the bump feed
points as sources and r11's instance powers) on the routed top, in a
scratch folder. On r11's layout it read 5.20% and 8.51%, against sign-off's
5.24% and 8.65%.

* The M8 offset is taken from the placed slice row, so that one VDD and one
  VSS strap lie either side of the centre line, 1.3 um from it. This gives
  both rails the same strength.
* The bump array repeats with the slice row at a quarter of the slice pitch
  (26.136 um, each rail every 37 um, 80 bumps a rail), with its rows on the
  slices' centre line. Every slice then has the same bumps of each rail.
* The slice's M5 supply straps are 0.408 um wide instead of 0.12 um, so the
  piece to the stack has under a third of the resistance and each stack
  four columns of cuts.
* M6 and M7 stay without supply, since the pass-through and the read data
  use them over the slices, and STACK_ROWS stays at six for the kit's
  largest M6 width.

==========================================  ===============  ===============
Design-time estimate                        Slice nodes      Top's cells
                                            VDD / VSS        VDD / VSS
==========================================  ===============  ===============
r11 layout, as routed                       5.20 / 8.51%     2.71 / 3.12%
M8 either side of the centre line           5.33 / 5.84%     3.26 / 2.57%
  and bumps at 30.55 um                     4.33 / 4.45%     1.91 / 1.17%
New outline, 0.312 um straps, 30.55 um      2.07 / 2.48%     1.34 / 1.53%
  and bumps at 26.136 um                    1.65 / 2.09%     1.30 / 1.37%
0.408 um straps, bumps at 26.136 um         1.45 / 1.64%     1.06 / 0.98%
==========================================  ===============  ===============

The last row is the layout now committed. A scratch run that drew each
slice's current along its straps, as its rails draw it, read about 0.6% at
the slices, so the sign-off figure is the pessimistic one of the two. The
bump pitch of 26 um is finer than solder bumps. The feed points stand for
the chip's grid above M9, and the integration notes give the current that
each must carry.

The reviewer's findings on these changes are rows DR-18 to DR-20 of the
design review. The sign-off figures of the redesigned top are in run r16.
