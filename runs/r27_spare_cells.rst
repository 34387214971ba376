.. ============================================================================
.. r27_spare_cells.rst : spare groups, and the ECO one corner at a time
.. ============================================================================

======================================================================
r27 Spare groups placed, and the routed ECO timed one corner at a time
======================================================================

Release 1.1 held no spare cell. The spare stage of specification section
15 was added after global placement at both levels, and the levels were
laid out again several times until the slice routed clean and met its
targets. Each attempt is described below with what it showed.

1 Group count and pitch
=======================

The first trials placed the groups on the placed slice of release 1.1
(``3_3_place_gp.odb``) in a scratch session. With a reach of 20 um for the
one-group changes, the slice took 56 to 64 groups (125 to 143 um2, 0.8%),
which left too little of the 54%. At 24 um, as section 12.11 derives, the
counter became the limit. Its reach of 64 um gave 48 groups at a pitch of
21.6 um, 45 at 23.76 um and 50 at 25.92 um. The pitch of 23.76 um was kept.

Where the counter's reach added groups at one corner cell, the first
version stacked four groups on that cell. A change of several groups now
takes its new group from the logic within half the reach, where it lies
farthest from the others.

2 First layouts
===============

The first slice layout had the spare flops' clock pins open, because the
stage tied only pins of the SIGNAL type, and the tie cells' outputs were
not joined to the tie nets. Sign-off's ``structure`` check then failed:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 20 s
           fail undriven: 45 undriven nets and pins not listed under [[allow]] what = "undriven": spare_g000_aoi0.A1, ...

With both fixed, ``structure`` and ``equiv`` passed with no entry for the
spares. The same run read the slice's hold at FF at +4.6 ps in sign-off,
while the routed ECO had seen every endpoint above 7 ps:

.. code-block:: text

   Startpoint: req_line[31] (input port clocked by core_clk)
   Endpoint: u_request_queue.input_request_q[52]$_DFFE_PP_
     0.1191 ^ u_write_buffer.slot_line_q[1][0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                           0.0046   slack (MET)

The input budgets are measured from the register nearest the mean clock
arrival. Sign-off finds it at FF alone. The ECO timed both corners in one
session, where the helper takes the register nearest the mean at both, and
that register arrives earlier at FF. The ECO now times each corner in a
process of its own on the level's constraints
(``flow/scripts/hold_endpoints.tcl``). On the next layout its worst hold
at FF was 8.1 ps and sign-off's 8.05 ps.

3 Groups beside the SRAM pins
=============================

The picture of that layout showed groups in the bands beside the
write-buffer pins, which are kept for the SRAM hold buffers, and the SRAM
hold cells rose from 188 to 280. The stage now places groups only outside
the blockages and 2 um clear of them. The next layout routed with one short
left between read-data nets of a write-buffer bank:

.. code-block:: text

   violation type: Short
           srcs: net:_08603_ net:_08637_
           bbox = (57.7430, 94.4640) - (57.8270, 94.4880) on Layer M4

Routing the two nets again only moved the short to the next pin three times
over. The ECO stage now takes the wiring of every net with a pin within 2 um
of a fault and routes that pin field again, which cleared it in one round
(85 nets). The SRAM inputs' own ECO margin went from 10 to 7 ps, since the
larger one had made up for the two-corner session: it had put 21 cells
beside the SRAM pins.

4 Top
=====

At the top the stage did not end. The repeaters in the channels between the
slices lie under soft blockages, so no free place came within their reach,
and the stage went on adding groups at the same place. A cell that no free
place reaches now takes a group on itself. The top's route settings had
also lost the line that runs the routed ECO, so one top layout was routed
without it (hold at global routing -20.7 ps, kept for the ECO), and was
laid out again.

5 Figures
=========

The slice's figures before and after are listed below, from its whole
sign-off with ``--record`` on the layout that was kept. The same layout
then gave SIGNOFF PASS with ``--release`` (30 checks):

.. code-block:: text

   SIGNOFF PASS pos_slice: 30 passed; not applicable: frozen, antenna, levels, faults

============================  ==============  ==============
Figure                        Release 1.1     Spares, r27
============================  ==============  ==============
Spare groups                  0               47
Setup at SS                   +86.4 ps        +94.3 ps
Hold at FF                    +6.0 ps         +7.5 ps
Hold cells                    222             230
Utilization                   53.01%          53.51%
Placed cells without fill     33,057          34,160
Workload power                38.14 mW        37.86 mW
============================  ==============  ==============

The last top layout (240 groups, 5,280 spare cells, 535 um2, 272 ECO hold
cells) fails its spare report: setup repair places buffers after the spare
stage, and one of them (``rebuffer13597``) lies 28.1 um from a group
against a reach of 24 um. A wider margin (8 um) only moved the failure
from a synthesized cell to a repair buffer. The top needs groups placed
once repair has placed its buffers.

Not run: the top's sign-off with spares, flat timing, the model comparison,
the scan-shift and four-state simulations on these layouts, the release
runs of the top and ``make signoff`` from a clean checkout. The review of
the plan (DR-26 to DR-31) found the counter on ``core_clk`` and the
derivation of the one-group reach optimistic; both stay open.
