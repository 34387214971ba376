.. ============================================================================
.. r11_top_signoff.rst : whole sign-off of the top and the own scripts
.. ============================================================================

===================================================
r11 Whole sign-off of the top and the own scripts
===================================================

The top was rebuilt with the fixes of r10: the pass-through repeater nets
renamed, ``scan_en`` and ``test_mode`` left free in the layout, M9 at 10.8 um
pitch and 2.0 um width, and the M5 to M8 stacks held to six rows. It routed
with no marker. The second whole run (recorded with ``--record`` into
runs/signoff.csv) passed everything but the crossings entries of r10, which
still took the synchronous reset logic into the reset scheme, and the IR
drop:

.. code-block:: text

   PASS  electrical   14 of 14 items passed, 292 s
   PASS  structure    7 of 7 items passed, 28 s
   PASS  drc          4 of 4 items passed, 2316 s
   FAIL  crossings    3 of 7 items passed, 62 s
   OPEN  ir           0 of 2 items passed, 939 s
         fail drop/VDD: 5.2436 % (at most 2), 36.7 mV at u_slice3 (364.176, 113.4)
         fail drop/VSS: 8.6526 % (at most 2), 60.6 mV at u_slice2 (262.416, 113.4)

The crossing entries were split by their ends (the four synchronizer chains
under the reset scheme, the core reset state into ``lite_clk`` as a
synchronizer, the rest of the raw resets' ends listed with their reason),
and ``--only crossings`` then passed with 6 of 6 items. The third whole run
on the same layout (35 minutes at eight threads) left only the IR drop open:

.. code-block:: text

   SIGNOFF OPEN hawkshead_pos (not signed off): 29 passed; open: ir;
   not applicable: frozen, antenna, rebuilt, faults

runs/excerpts/hawkshead_pos_signoff.txt has one line per check.

IR drop
=======

The denser M9 moved the drop little: VDD from 4.71% to 5.24% (the worst node
moved to another slice) and VSS from 8.95% to 8.65%. The worst nodes are the
slice centres. The analysis applies each slice's 37.8 mW at one node there,
not over the slice's M5 straps, and that node alone reads 36.7 mV and
60.6 mV. The top's own cells read at most 21.6 mV (3.1%) and 23.6 mV (3.4%),
down from 28 mV and 36 mV before the change. Both are over the top's 2.0%
share, and the item stays open in signoff/pending. The next steps are a
denser bump array over the slices and feed points that spread each slice's
current over its straps.

Own scripts
===========

The project's own scripts ran on the routed layouts of this run.

============================  =================================================  =========
Check                         Result                                             Verdict
============================  =================================================  =========
``make scan-shift``           slice 1 chain of 8,050 flops; top 7 chains         pass
                              (9,380, 73, 1,153 and 4 x 8,050), 43,254 bits
                              shifted, 0 wrong
``make four-state``           0 unknown valids or readies after each reset       pass
                              alone and together, RTL and both netlists;
                              ingress ports open 36 cycles and the Lite port
                              40 cycles after a core reset
``make flat-timing``          setup +93.9 ps (SS), hold +5.2 ps (FF), both       pass
                              modes; into the slices hold +44.5 ps, inside
                              them +12.9 ps at FF
``make cells``                0 off-list at both levels; SLVT 0.1% (slice),      pass
                              1.1% (top)
``make check-routed-LEVEL``   top 0 failures (channels 11.66 um, aspect 1.60,    top pass,
                              chains per domain, supply on M1, M2, M5, M8,       slice fail
                              M9); slice utilization 57.2% against 54%
============================  =================================================  =========

The scan check first failed on the top, because the rebuilt ``pt_clk`` tree
has two inverters on the way to the east strip and the check took any
inversion for an inverted clock. It now counts them by parity. The flat run
applies the SRAM derates to the two slice SRAMs that the top's constraints do
not name; without them the worst slice SRAM path reads 76 ps too good.

Figures
=======

The main figures of the top are listed below (second whole run).

=================================  ===================  =================
Figure                             Value                Limit or target
=================================  ===================  =================
Setup slack, SS                    +123.2 ps            0
Hold slack, FF (both modes)        +5.0 ps              0
Clock skew, insertion              58 ps, 393 ps        --
Port registers from the mean       37 ps                --
Clock slew at the registers, TT    28 ps                60 ps
Power (workload)                   203.9 mW (176.5      --
                                   macros)
Static IR drop                     5.24%, 8.65%         2.0%
Synthesized cells                  30,229               34,000 ceiling
Placed cells                       48,801               --
Router markers, DRC markers        0, 0                 0
Wire length                        1.09 m (M6 0.45 m,   --
                                   M7 0.12 m)
Mutants, all and control           86.7%, 100%          85%, 70%
Lines, branches                    99.7%, 98.5%         90%
=================================  ===================  =================

The SRAM paths rest on typical SRAM views with the derates of the
specification, so their slack is an estimate, and so are the SRAM powers.
