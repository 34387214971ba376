.. ============================================================================
.. r16_whole_signoff.rst : whole sign-off of both levels after r14 and r15
.. ============================================================================

===================================================
r16 Whole sign-off of both levels, and the hold ECO
===================================================

Both levels were rebuilt with the slice outline and hold margin of run r14
and the grid and bumps of run r15, and each got a whole sign-off run on the
working layouts (``--record``), the slice first, since the top reads the
slice's power from the slice's run.

The slice passed every check but ``record``, whose figures still held the
old outline (die 17,053 um2 against 16,187 recorded). They were recorded
again (``--only size,placement --record``).

.. code-block:: text

   PASS  ir           2 of 2 items passed, 626 s
   PASS  slack        36 of 36 items passed, 240 s
   FAIL  record       14 of 17 items passed, 0 s
   figures: setup_slack_ns=0.07477 hold_slack_ns=0.006246 power_mw=37.89
            die_area_um2=17052.768 ir_drop_pct=0.412

The top's static IR drop now passes at 1.46% (VDD) and 1.64% (VSS), against
5.24% and 8.65% in run r11. The design-time estimate of run r15 had read
1.45% and 1.64%. By region, from the run's voltage files:

==============================  ==========  ==========
Region                          VDD         VSS
==============================  ==========  ==========
North band, cells               1.41%       1.35%
North band, read-return SRAMs   1.46%       1.33%
South band                      1.23%       1.07%
Side strips                     1.42%       1.27%
Channels                        1.27%       1.41%
Slice nodes                     1.45%       1.64%
==============================  ==========  ==========

One hold path missed at FF:

.. code-block:: text

   FAIL  slack        40 of 42 items passed, 168 s
         fail hold/func/FF: -0.004528 ns (at least 0),
           u_memory.r_data_q[193]$_DFF_P_/QN to
           u_read_return1.g_bank[0].u_sram.u_macro/wd_in[193];
           1 of 23984 endpoints miss

The flow's last hold repair had read that path at +5 ps on global-route
wires, and its own extraction of the routed top read 0.0 ps, so sign-off's
extraction reads such SRAM input paths about 5 ps worse than the flow. The
flat timing script failed on the same path (-4.50 ps at FF), and passed
every other figure: into the slices +28.7 ps, inside them +6.3 ps at FF.

The fix is a scripted ECO stage on the routed database
(``flow/scripts/eco_hold.tcl``, after detailed routing): the routed top is
extracted, every existing cell is locked, ``repair_timing -hold`` adds delay
cells only, and their nets are routed again. At a margin of 5 ps it added
582 cells and read +7.7 ps, which would leave sign-off near +3 ps, so the
margin is 10 ps: 2,060 cells, +12.1 ps on the flow's extraction, and no
router marker. The rebuild with the ECO is judged by the ``make signoff``
of run r17.

The same whole run found a DRC rule broken that stock blocks keep:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2207 s
         fail rule/M4.W.3: 78 of 'M4 vertical width may not be an even
           integer multiple of its minimum width' at (281.05, 74.69) ...

All 78 markers lay at x = 58.646 and 59.004 um inside three slices, every
0.768 um over the write-buffer banks. Those are the west ends of the banks'
M4 supply bars, which the 0.408 um VSS strap at 58.596 to 59.004 um covered
only in part, so the M4 pad of the M4-to-M5 via there was cut to 0.358 um.
The slice's own run had drawn 38 of its 190 windows and missed them. The
slice's macro script now steps each SRAM away from the core edge it stands
at, by 0.216 um, until no supply bar end lies inside a strap; the banks
moved 0.648 um west and the second SRAM of each table pair 0.216 um east.
The rebuild is judged by run r17.

1 Cells that the top's layout adds
==================================

``scripts/layout_cells.tcl`` on the routed top of this run (before the ECO)
counted the following.

==================  ========  ===========================================
Class               Cells     Where
==================  ========  ===========================================
Synthesized         31,550
Setup repair        6,445
Design repair       1,371     slew and capacitance, mostly on long buses
Hold                5,939     below
Port buffers        3,038     one on each switching port
Clock tree          517
Taps and endcaps    10,800    rows cut by the slices and SRAMs
==================  ========  ===========================================

By endpoint, 1,152 hold cells feed the west pass-through stage, 1,795 the
ingress ports' skid registers and 702 the memory port's registers; 2,949 of
all hold cells sit on chains that start at an input port. Another 1,943 sit
on scan hops between registers of the read-return buffers, the
response merges, the memory port and the ingress ports, and 26 on the
read-return SRAM inputs. The port paths need them because the SDC counts the
minimum input delay of 0 from one register's clock pin at the mean arrival,
and the timer gives that pin and the capturing register no credit for the
tree that they share. Sign-off shows it on ``pt_din[248]`` at FF: the
reference pin arrives early at 185.7 ps, the capturing register late at
215.9 ps, and with 8 ps of uncertainty and 7.4 ps of hold time the path
needs 45 ps, of which the port buffer gives 12. The cause is the length of
the top's tree (about 200 ps at FF), which must feed each slice's clock pin
ahead of the top's registers by the slice's insertion delay. A shorter tree
would remove about half of these cells. It was not tried in this run and is
listed as a known weakness. The port budgets, minimum delay 0 included, stay
as the limits give them.
