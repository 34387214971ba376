.. ============================================================================
.. r02_first_placement.rst : first placement of both levels
.. ============================================================================

===============================
r02 First placement, two levels
===============================

Both levels were placed from the netlists of r01 with the floorplans of the
specification, the slice outline derived from its netlist at 54%, scan flops
swapped after the floorplan and chains stitched after global placement.

==============================  =================  ====================
Figure                          ``pos_slice``      ``hawkshead_pos``
==============================  =================  ====================
Outline (um)                    89.856 x 177.120   420.336 x 262.440
Utilization                     55.23%             70.76% with slices
WNS / TNS ``core_clk`` (ps)     +93.6 / 0          +23.7 / 0
WNS ``lite_clk``, ``pt_clk``    --                 +198.7, +135.2
Scan                            1 chain, 7,898     3 chains, 8,983 / 73 / 1,153
==============================  =================  ====================

The first top placement missed ``pt_clk`` by 0.8 to 2 ns. The repair had
zig-zagged buffers across the die between the two pass-through stages. Each
bit's two flops are now fixed in the west and east strips at the height of
its pins, with one fixed repeater per channel at the same height, which
brought ``pt_clk`` to +135 ps.

The worst top path ran from ``m_axi_awready`` through nine cells and about
450 ps of wire to a slice's ``disp_ready`` pin. The architecture registers
every slice port, so the top RTL now drives every ready into a slice from a
flop (r05).

A trial global route of the placed databases left 61 tracks (slice) and 263
tracks (top, 163 of them on M6) over the router's adjusted capacity, with
free tracks on every such edge.

Not checked in this run: the cell list of the placed top, which r03 found
broken.
