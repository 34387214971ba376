.. ============================================================================
.. integration.rst : clocks, resets, pins, power and partition views
.. ============================================================================

================================
Hawkshead-PoS integration notes
================================

1 Block in the system
=====================

The application processor carries four Hawkshead-PoS blocks, one in front of
each memory controller. Each block takes two AXI4 ports from the coherent
mesh on its north edge and drives one AXI4 port to its memory controller on
its south edge. The GPU's 576-bit path to the system cache crosses the block
from west to east on its own clock, through two pipeline registers. The
block's behaviour at its ports is given in the Hawkshead-PoS interface, and
its internal plan in the Hawkshead-PoS specification.

The outline is 432.432 x 267.840 um (115,824 um2). The block is hardened with
``pos_slice`` placed four times inside it (``u_slice0`` to ``u_slice3``).

2 Pin plan
==========

The ports are placed by edge as listed below. North and south pins are on
the vertical layers M5 and M7, and west and east pins on the horizontal
layers M4 and M6.

=====  ==================================================================  ======
Edge   Ports, in order from west to east or from south to north            Pins
=====  ==================================================================  ======
North  ``s0_axi_``, clocks, resets and scan, ``s_axil_`` in the centre,    1,554
       ``s1_axi_``
South  ``m_axi_``                                                          730
West   ``pt_clk``, ``pt_rst_n``, ``pt_din``                                578
East   ``pt_dout``                                                         576
=====  ==================================================================  ======

Each ingress port has 714 pins and the Lite port 106. The clocks and resets
on the north edge are ``core_clk``, ``core_rst_n``, ``lite_clk`` and
``lite_rst_n``, and the scan ports are ``scan_en``, ``test_mode``,
``scan_in`` [6:0] and ``scan_out`` [6:0]. ``pt_clk`` and ``pt_rst_n`` enter on
the west edge beside ``pt_din``. The pass-through pins lie along the 176 um
of the slice row. At the densest edge there are about 3.8 pins per um against
about 36 tracks per um on M5 and M7 together.

3 Port budgets
==============

The budgets are the delays outside the block, counted from the mean clock
arrival at the port registers. The minimum delay is 0 on every port. Each
input is driven by a ``BUFx2`` of the RVT set and each output drives 5 fF.
The budgets are listed below.

====================================  ===========  ==================
Ports                                 Clock        In and out (ps)
====================================  ===========  ==================
``s0_axi_``, ``s1_axi_``              core_clk     500
``m_axi_``                            core_clk     440
``s_axil_``                           lite_clk     1,375
``pt_din``, ``pt_dout``               pt_clk       450
``scan_en``, ``test_mode``,           each         set in ``shift``
``scan_in``, ``scan_out``             chain's      only
====================================  ===========  ==================

Every functional port is registered inside the block, with little logic
between the pin and the register. The integrator's side must meet the same
budgets from its own registers.

4 Clocks and resets
===================

4.1 Clocks
----------

The three clocks are listed below. Their SDC names are their port names, and
their periods are given in the Hawkshead-PoS specification, section 2.

==========  ===================================================================
Clock       Relation
==========  ===================================================================
core_clk    Main clock of the core, the slices and the AXI4 ports
lite_clk    ``core_clk`` divided by two in the clock controller
pt_clk      Asynchronous to both
==========  ===================================================================

``lite_clk`` must come from the same source as ``core_clk``, with each of its
rising edges aligned with a rising edge of ``core_clk`` at the block's pins.
The block times every path between the two as synchronous, with one
``core_clk`` cycle for each. A skew between the two clocks at the pins must
be entered in the integrator's constraints as a clock latency and closed in
the flat timing of the parent. The Lite master must be clocked by
``lite_clk`` or by a clock in phase with it, since the Lite port is timed on
that clock at the boundary. ``pt_clk`` shares nothing with the other clocks.
In the ``shift`` mode every clock runs at 100 MHz.

4.2 Resets
----------

Each clock has its own active-low reset, asserted asynchronously and released
through a synchronizer inside the block, so the release need not be aligned
to any clock. The minimum lengths are given in the Hawkshead-PoS interface,
section 7.1. The resets may be asserted and released in any order.

``core_rst_n`` is the reset of the core logic and of the three AXI4
interfaces. The two mesh masters and the memory controller must therefore be
reset whenever ``core_rst_n`` is asserted, because every transfer in flight
on those ports is dropped by the block at the assertion. Writes that had
already been answered on the mesh but had not reached the memory controller
are lost with a core reset, so software must treat a core reset as the loss
of recent writes to the controller's range. The Lite master must be reset
with ``lite_rst_n``. A core reset alone closes the Lite port and answers a
cut command with SLVERR, so the Lite master need not be reset with it.

After a core reset the ingress ports and the Lite port stay closed while the
slices clear their tables (Hawkshead-PoS interface, section 7.2). Software
can use the block again once the Lite port has reopened.

``test_mode`` bypasses the reset synchronizers so that the resets can be
controlled from the pins in test.

5 Power
=======

The block has one supply pair, VDD and VSS. The parent feeds it through the
bumps on the block's M9 straps (Hawkshead-PoS specification, section 10.2).
The block's own M8 and M9 mesh carries the supply to the slices and to its
own M5 straps. The block does not need a power domain or a power switch.

The static IR drop limit of 3% per rail is shared between the levels, 2.0%
for the top from the bumps to the slices' supply pins and 1.0% for each slice
from its pins. The top's analysis loads each slice with that slice's own
total power at its supply pins (Hawkshead-PoS specification, section 10.3).
The SRAM powers are given in the specification, section 8, and the power of
the logic comes from the power run on the testbench's workload activity. At
that activity the block draws about 205 mW, of which each slice takes
37.9 mW (run r16). The bump plan of the specification, section 10.2, is an
assumption of this block: 16 um pads on a 26.136 um array with the rails in
a checkerboard and the rows on the slices' centre line, 80 per rail, each
carrying about 3.6 mA. These points stand for the chip's supply above M9. A
chip whose supply reaches the block otherwise must give the top's IR
analysis its own feed points (``scripts/bump_plan.py`` writes them from the
routed layout), and its own grid up to those points shares no part of the
block's 3%.

6 Partition
===========

6.1 Slice boundary
------------------

``pos_slice`` is hardened once and placed four times in R0. Its ports are
listed in the Hawkshead-PoS interface, section 9. It routes M1 to M5, and its
pins are on M5. The ports on each edge are listed below.

=====  ===========================================================  ======
Edge   Ports                                                        Pins
=====  ===========================================================  ======
North  ``req_``, ``wdata_``, ``wresp_``, ``cfg_``, ``stat_``,        394
       clock, reset and scan
South  ``disp_``, ``mwdata_``, ``cmpl_``                             361
=====  ===========================================================  ======

The 88-um edge gives 1,833 M5 tracks, so the north edge uses about 21% of
them for pins.

6.2 Budget at the slice pins
----------------------------

The slice keeps 450 ps of each ``core_clk`` cycle at its pins. Its own SDC
sets 800 ps of input and output delay on every port, so the slice must get
from each input pin to its first register, and from its last register to
each output pin, within the remaining 450 ps less the clock uncertainty.
Since every slice port is registered inside the slice, this part is only
wire and buffers. The top gets the other 800 ps for its register, its wires
and the slice's clock arrival. A script of the project times the levels
flat, with each level's own parasitics, to check the split.

The slice's clock insertion delay is carried in its Liberty views as
clock-tree paths, and the top's tree feeds each slice clock pin that much
early, so that the top's registers at the slice boundary and the slice's
registers see about the same mean arrival. Flat timing of both levels with
their own parasitics shows +43 ps of hold and +256 ps of setup on the paths
into the slices at the worst corners (Hawkshead-PoS specification, section
14.3).

6.3 Views
---------

The slice is handed to the top as the views below.

===========  ==================================================================
View         Content
===========  ==================================================================
LEF          Outline, pins and routing obstructions on M1 to M5
Liberty      One view each for SS, TT and FF, each written with only its own
             corner loaded, with the tree's insertion delay
Netlist      Gate netlist after routing
SPEF         Parasitics at each corner, for flat timing
GDS          Layout, merged into the top
Power        Total power at the workload activity, for the top's IR analysis
===========  ==================================================================

The Liberty views are written from an SDC without ``set_driving_cell``,
because a view written with it counts the driving cell's delay into every
arc. A view written with several corners loaded takes the slow corner's clock
to output for all of them, which hides hold faults at the top. The views
are written from the routed slice, so the top is rebuilt whenever their
content changes.

6.4 Hand-off
------------

The block is handed over as the GDS, LEF, Liberty, netlist, SPEF and SDC of
each level, and the per-level cell-list and SLVT report. The SDC is given for
each mode, ``func`` and ``shift``. ``make handoff`` collects them under
``build/handoff/LEVEL/`` with a list of their checksums. The top's own LEF
and Liberty views are written the same way as the slice's. The constraints
source the sign-off command's helper for the port budgets, which count from
the mean clock arrival at the registers, so a parent that times the block
needs that helper or the budgets restated against its own clock.
