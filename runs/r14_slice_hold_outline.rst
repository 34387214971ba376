.. ============================================================================
.. r14_slice_hold_outline.rst : slice hold cells, outline and utilization
.. ============================================================================

===================================================
r14 Slice hold cells, outline and utilization
===================================================

Run r09 routed the slice at 57.2% against the 54% of the specification. The
outline had been sized at 54% from the synthesized netlist, and the layout
added about 7,600 cells. ``scripts/layout_cells.tcl`` (new) reads the routed
database and sorts every cell by the flow step that named it, and each hold
cell by the first endpoint behind its chain. On the layout of run r09:

.. code-block:: text

   class           cells       hold cells by endpoint pin and unit
   hold             4362           3587  register SI | u_write_buffer
   setup_repair     2415            147  register D  | u_write_buffer
   port_buffer       716             37  register D  | u_request_queue
   tree              520            453  sram input (all units)
   tap / endcap  706 / 1500

Most hold cells sat on scan hops between strobe registers of the write
buffer. Those hops join registers behind different line clock gates, whose
leaves arrive up to 24 ps apart, and the routed sign-off read them at
+13 ps without any cell. The repair after the clock tree had 3,519
endpoints under its 15 ps margin, but only 11 endpoints with a real miss.
The margin had been a round figure. Register paths lost under 2 ps from the
repair's estimate to the routed sign-off figure, and flat timing of the top
(run r11) read the slice's own paths 0.5 ps worse than the slice alone, so
the margin is now 5 ps.

The remaining growth from netlist to routed slice is setup repair, port
buffers and the clock tree. At the 5 ps margin the routed slice held
4,964 um2 of standard cells against 4,537 um2 in its netlist (flops counted
as their scan twins), 9.4% more. The outline script now sizes the core for
the netlist area times 1.094 at 54%, and rounds the die up to the 0.432 um
and 2.16 um steps that keep the slice on the top's sites and tracks. The
top's outline follows from the slice, so it grew from 422.064 x 264.600 um
to 432.432 x 267.840 um.

The M5 supply straps were widened from 0.12 to 0.408 um in the same series
of runs, for the top's IR drop (run r15).

==============================  ==================  ==================
Figure                          r09                 r14 (final straps)
==============================  ==================  ==================
Outline                         90.288 x 179.280    92.880 x 183.600
Die area                        16,187 um2          17,053 um2
Utilization (routed)            57.2%               53.5%
Hold cells                      4,362               1,635
Setup, sign-off SS              +93.5 ps            +116.6 ps
Hold, sign-off FF               +6.5 ps             +5.4 ps
Router markers                  0                   0
==============================  ==================  ==================

The 5 ps margin leaves hold at FF within 0.4 ps of the +5 ps that the slice
must keep. The SRAM input paths rest on typical SRAM views with a derate, so
their hold figures are estimates. The hold figures above are from
``signoff run --only slack,electrical``; the whole sign-off of the slice is
run r16.
