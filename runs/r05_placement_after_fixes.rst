.. ============================================================================
.. r05_placement_after_fixes.rst : placement after the fixes
.. ============================================================================

=============================
r05 Placement after the fixes
=============================

Both levels were synthesized and placed again (``make place``) after the
top's ready registers (r02), the cell-list fix (r03) and the deeper order
queues (r04).

==============================  =================  ====================
Figure                          ``pos_slice``      ``hawkshead_pos``
==============================  =================  ====================
Synthesized cells               27,439             30,197
Registers                       8,050              10,622
Placed instances                32,396             56,906
Utilization                     54.98%             71.04% with slices
WNS / TNS ``core_clk`` (ps)     +92.0 / 0          +128.3 / 0
WNS ``lite_clk``, ``pt_clk``    --                 +307.0, +247.4
Off-list instances              0                  0
SLVT share                      0.6%               1.6%
==============================  =================  ====================

The worst slice path starts at ``mwdata_ready`` (800 ps of input delay) and
runs through ten cells to the write buffer's issue flags. Placement timing is
by ideal clocks and estimated wires, and the top times the slices by their
placed abstract, so these figures are estimates until the clock tree and
routing.
