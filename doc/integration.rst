.. ============================================================================
.. integration.rst : placing the block in the chip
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

The block is one hard macro of 432.432 x 267.840 um (115,823 um2), placed in
R0 with its north edge towards the mesh. It routes M1 to M7 inside its
outline and carries its own supply mesh on M8 and M9, the kit's top layers,
so the parent routes around it. It holds ``pos_slice``
four times (``u_slice0`` to ``u_slice3``), each hardened once and placed in
R0.

2 Pins
======

The pins are placed by edge and layer as listed below, counted from the
block's LEF abstract of the delivered layout (run r35). North and south pins
lie on the vertical layers M5 and M7, and west and east pins on the
horizontal layer M4.

=====  =====  ==================================================  =====
Edge   Layer  Ports, from west to east or from south to north      Pins
=====  =====  ==================================================  =====
North  M5     ``s0_axi_``, clocks, resets and scan,                892
              ``s_axil_`` in the centre, ``s1_axi_``
North  M7     ``s0_axi_``, ``s_axil_``, ``lite_clk``, scan,        662
              ``s1_axi_``
South  M5     ``m_axi_``                                           424
South  M7     ``m_axi_``                                           306
West   M4     ``pt_clk``, ``pt_rst_n``, ``pt_din``                 578
East   M4     ``pt_dout``                                          576
=====  =====  ==================================================  =====

Each ingress port spans 38% of the north edge, port 0 at the west end and
port 1 at the east end, with the Lite port, the clocks, the resets and the
scan ports in the middle 16%. On the south edge the AR and AW channels lie
west of ``u_slice1``, the R channel under it and the W and B channels east
of it. The pass-through pins lie along the 183.6 um of the slice row in bit
order, one bit every 0.319 um, each at the height of its own wire across
the block.

3 Port budgets
==============

The budgets are the delays outside the block, counted from the mean clock
arrival at the port registers (section 4.1). The minimum delay is 0 on every
port. Each input is driven by a ``BUFx2`` of the RVT set and each output
drives 5 fF. The budgets are listed below.

====================================  =============  =====================
Ports                                 Clock          In and out (ps)
====================================  =============  =====================
``s0_axi_``, ``s1_axi_``              core_clk       500
``m_axi_``                            core_clk       440
``s_axil_``                           lite_clk       1,375
``pt_din``, ``pt_dout``               pt_clk         450
``scan_in``, ``scan_out``             each chain's   450, in ``shift``
``scan_en``, ``test_mode``            none           static in each mode
====================================  =============  =====================

Every functional port is registered inside the block, with little logic
between the pin and the register. The parent must meet the same budgets from
its own registers.

The SDC views (``views/LEVEL/LEVEL.MODE.sdc``) read no file outside
themselves. Each port delay counts from the block's clock at one named
register clock pin, the register nearest the mean clock arrival at the
block's registers in the routed block, found for each corner on its own. It
is the pin that the block's sign-off picks: each corner is resolved with
sign-off's extraction and with the clock gates timed in both modes, as
sign-off times them (run r33). A
budget is therefore the time outside the block measured from the mean
arrival at the block's registers, for example 500 ps on the ingress ports.
The view picks the corner's pin and SRAM derates from ``CORNER_ROLE``
(``slow``, ``typical`` or ``fast``), and times the slow corner when it is
unset, so one corner is timed per session. The reference pin sits on the
block's propagated clock, so delay that the parent's tree adds ahead of the
block's clock pin moves the reference and the registers together and the
budgets need no change. The parent counts its own side from the same point:
its clock at the block's pin plus the block's insertion delay (section 4.1).
The named pins hold only for the layout of the run named in each view's
header, so a new layout needs new views (``make views``).

A mesh master must present each write's W beats without waiting for any
other transfer of the block. The Hawkshead-PoS interface (sections 3.5 and
5.2) lets four writes of one port that wait for their W beats hold a slice
for both ports, so a master that held back W data until a read on the other
port completed could stop both ports.

4 Clocks, resets and scan
=========================

4.1 Clocks
----------

The three clocks are listed below with their insertion delay inside the
block, the late arrival from the clock pin at the registers and SRAMs with
the 5% OCV derate, at SS, TT and FF (run r38, the top timed with the slices'
views on sign-off's extraction). The parent's tree must
deliver each clock to its pin with the edges that the table gives, and must
allow for these delays when it balances the block against its own registers.

==========  ========  =============================  ===============  ===============  ===============
Clock       Period    Relation at the pins           SS (ps)          TT (ps)          FF (ps)
==========  ========  =============================  ===============  ===============  ===============
core_clk    1.25 ns   Main clock                     385 (362-421)    288 (273-322)    233 (220-267)
lite_clk    2.5 ns    ``core_clk`` divided by two,   385 (384-385)    285 (284-286)    229 (228-230)
                      each rising edge on a rising
                      edge of ``core_clk``
pt_clk      1.0 ns    Asynchronous to both           344 (303-384)    269 (228-309)    226 (187-265)
==========  ========  =============================  ===============  ===============  ===============

The insertion delays are given as the mean, with the earliest and latest
register in parentheses. The spare flops (section 8) are left out, since
their leaves are fed apart from the logic's. Inside the block ``core_clk``
reaches the slices' clock pins first (129 to 133 ps at SS), and each
slice's own tree then brings its registers to about the same arrival as the
top's. ``lite_clk`` gets a trunk of the core tree's own buffers at its
root, sized so that its registers follow the mean of ``core_clk`` at every
corner: 0.3, 2.4 and 3.5 ps earlier at SS, TT and FF. The ``pt_clk`` registers of the west strip, which capture
``pt_din``, are clocked earlier than those of the east strip, which drive
``pt_dout``, and each strip lies within the port skew about the mean.

The two clocks must arrive at the block's pins with their rising edges
aligned. Every path between ``core_clk`` and ``lite_clk`` is timed as
synchronous, with one ``core_clk`` cycle, and at FF the crossings keep
+31.1 ps of hold from ``core_clk`` to ``lite_clk`` and +17.2 ps from
``lite_clk`` to ``core_clk`` (run r38). The block keeps +5 ps of hold on
them while ``lite_clk`` reaches its pin no more than 26 ps after
``core_clk`` and no more than 12 ps before it. A larger offset, or any
offset that the parent leaves, must be entered in the parent's constraints
as a clock latency and closed in flat timing of the parent.

The Lite master must be clocked by ``lite_clk`` itself or by a clock in phase
with it, since the Lite port is timed on that clock at the boundary.
``lite_clk`` must be made by dividing the source of ``core_clk``, so that its
high phase starts on a rising edge of ``core_clk``. ``pt_clk`` shares
nothing with the other clocks. In the ``shift`` mode every clock runs at
100 MHz.

4.2 Resets
----------

Each clock has its own active-low reset, asserted asynchronously and
released through a synchronizer inside the block, so the release need not be
aligned to any clock. The resets are listed below with their minimum lengths
(Hawkshead-PoS interface, section 7.1).

==========  ==========  ===========  ===============================================
Reset       Clock       Minimum      Reset with it
==========  ==========  ===========  ===============================================
core_rst_n  core_clk    16 cycles,   both mesh masters and the memory controller
                        20 ns
lite_rst_n  lite_clk    8 cycles,    the Lite master
                        20 ns
pt_rst_n    pt_clk      8 cycles,    the pass-through's source and sink, if any
                        8 ns
==========  ==========  ===========  ===============================================

The resets may be asserted and released in any order and at any time, alone
or together. ``core_rst_n`` is the reset of the core logic and of the three
AXI4 interfaces. The two mesh masters and the memory controller must
therefore be reset whenever ``core_rst_n`` is asserted, because every
transfer in flight on those ports is dropped by the block at the assertion.
Writes that had already been answered on the mesh but had not reached the
memory controller are lost with a core reset, so software must treat a core
reset as the loss of recent writes to the controller's range. A core reset
alone closes the Lite port and answers a cut command with SLVERR, so the
Lite master need not be reset with it.

After a core reset the ingress ports and the Lite port stay closed while the
slices clear their tables, for 32 ``core_clk`` cycles after the release
reaches them (Hawkshead-PoS interface, section 7.2). Software can use the
block again once the Lite port has reopened.

4.3 Scan
--------

The block has seven scan chains, each of one clock domain, listed below.
Their lengths are given in the Hawkshead-PoS specification, section 7.
``scan_en`` and ``test_mode`` are 1 in the ``shift`` mode and 0 in
functional operation, and ``test_mode`` bypasses the reset synchronizers so
that the tester drives each reset straight.

=====  ==================================  ==========  ================================
Chain  Ports                               Clock       Registers
=====  ==================================  ==========  ================================
0      ``scan_in[0]``, ``scan_out[0]``     core_clk    The top's core domain
1      ``scan_in[1]``, ``scan_out[1]``     lite_clk    The Lite registers
2      ``scan_in[2]``, ``scan_out[2]``     pt_clk      The pass-through
3-6    ``scan_in[3]`` to ``[6]``,          core_clk    ``u_slice0`` to ``u_slice3``,
       ``scan_out[3]`` to ``[6]``                      one each
=====  ==================================  ==========  ================================

The kit's scan flop has only an inverted output, so a chain may invert
between flops. The parity of each chain is taken from the stitched netlist,
and ``make scan-shift`` shifts a pattern through every chain of the routed
netlists. The chains are shifted at 100 MHz with the budgets of section 3.

5 Power
=======

The block has one supply pair, VDD and VSS, at 0.7 V. It needs no power
domain or power switch. The parent feeds it through bumps on the block's M9
straps (Hawkshead-PoS specification, section 10.2), which the block's
analysis takes as its sources. The bump plan that the block assumes is
listed below.

===============================  ===================================================
Item                             Value
===============================  ===================================================
Bump                             16 x 16 um on the M9 straps of its rail
Array                            26.136 um square, a quarter of the slice pitch,
                                 rails alternating as on a checkerboard
Rows                             on the slices' centre line (y = 115.56 um) and
                                 every pitch above and below it
Bumps                            80 VDD and 80 VSS
Power at the workload activity   206.77 mW (run r36)
Current                          295 mA per rail, about 3.7 mA a bump
===============================  ===================================================

``scripts/bump_plan.py`` writes these points from the routed layout. A chip
whose supply reaches the block otherwise must give the top's analysis its
own feed points.

The static IR drop limit of 3% per rail is shared between the block's
levels, since their drops add. The drops measured from the bumps are listed
below (the slice in run r34, the top in run r36).

=============================  ========  ==============  ==============
Level                          Share     VDD             VSS
=============================  ========  ==============  ==============
``hawkshead_pos``, bumps to    2.0%      1.51%           1.66%
the slices' pins
``pos_slice``, its pins to     1.0%      0.30%           0.27%
its cells
Block, bumps to cells          3.0%      1.81%           1.93%
=============================  ========  ==============  ==============

The block's 3% covers the drop from the bumps down. Where the chip holds the
requirements' 3% per rail from its own supply points to the cells instead,
its grid and bumps may take the rest, about 1.1% on the worse rail. The
figures rest on the project's SRAM powers (4 mW per 64x256, 2 mW per 128x64,
1 mW per 32x46), which are estimates.

6 Pass-through
==============

The pass-through is a corridor of its own across the slice row, listed
below. It shares only the supply and the upper layers with the rest of the
block.

==============================  ===================================================
Item                            Value
==============================  ===================================================
Pins                            ``pt_din`` on the west edge, ``pt_dout`` on the
                                east edge, M4, in bit order along the slice row
Route                           M6 straight west to east over the slices, about
                                390 um, one track a bit
Stages                          first register in the west strip (11.88 um),
                                second in the east strip, one ``BUFx2`` repeater
                                in each 11.66 um channel
Latency                         exactly two ``pt_clk`` cycles
Budget                          450 ps in and out, from the mean ``pt_clk``
                                arrival at the port registers
==============================  ===================================================

7 Views
=======

7.1 Hand-off
------------

``make handoff`` builds the views below for each level under
``build/handoff/LEVEL/``, with a list of their checksums. The small text
views are committed under ``views/``, each with a header that names its
generator and its run, and sign-off compares them with the ones just built.

=================  ==============================  ==========  ==================================
View               File                            Committed   Content
=================  ==============================  ==========  ==================================
GDS                ``LEVEL.gds``                   no          Layout, the top with the slices'
                                                               layout merged in
Netlist            ``LEVEL.v``                     no          Gate netlist after routing
SPEF               ``spef/LEVEL_CORNER.spef``      no          Sign-off extraction at SS, TT, FF
LEF                ``views/LEVEL.lef``             yes         Outline, pins, obstructions M1
                                                               to M5 (slice) or M7 (top)
Liberty            ``views/LEVEL_CORNER.lib``      slice only  Timing model at SS, TT and FF
SDC                ``views/LEVEL.MODE.sdc``        yes         Constraints, ``func`` and
                                                               ``shift``
Cell report        ``views/LEVEL.cells.txt``       yes         Off-list instances and SLVT share
Spare report       ``views/LEVEL.spares.txt``      yes         Spare groups, their places and
                                                               the reach of each kind of change
=================  ==============================  ==========  ==================================

The kit's SRAMs have no layout, so their cells stay empty in both GDS files
and must be filled from the memory vendor's views. The top's own Liberty
views (9 MB each) are built but not committed. The committed cell
reports of the delivered layouts give 0 off-list instances at both levels
and the SLVT share of each.

7.2 Timing model of the slice
-----------------------------

Each of the slice's Liberty views is written from the routed slice with
only its own corner loaded and from an SDC without ``set_driving_cell``,
because a view written with several corners takes the slow corner's clock
to output for all of them, and one written with a driving cell counts that
cell's delay into every arc. The views are timed on OpenROAD's extraction of
the routed slice, the extraction that sign-off and flat timing read. Views
written on the place-and-route tool's own extraction saw the slice's clock
tree 2 to 4 ps faster and read hold on the slice inputs up to 6.6 ps better
than flat timing (release 1.0). The check arcs carry the slice's 5% derates,
and the clock-to-output arcs are written underated, so that the parent
derates them once. The views carry the slice's clock insertion as clock-tree
paths. The corners are listed below.

========  =============================  ========================
View      Corner                         Used for
========  =============================  ========================
slow      SS, 0.63 V, 100 C              setup
typical   TT                             reference
fast      FF                             hold
========  =============================  ========================

Against flat timing of the top with the slices' netlists and parasitics at
SS, TT and FF (``make model-compare``, run r38), the views read no input
class more than 0.4 ps optimistic, and the output classes up to 1.53 ps
optimistic for setup (FF ``stat_output``) and 0.44 ps for hold (SS
``req_output``). The slice's output buffers drive 13 to 27 ps of wire
inside the slice, and a parent that times the slice by its view times that
net in two pieces at the pin, which the view cannot carry. No class reads
setup more than 2.4 ps pessimistic. A parent that
closes timing on the views must keep 2 ps of margin on paths that leave
the slice's outputs and 0.5 ps on paths into its inputs, or time the slice
flat. All timing through the SRAMs rests on their typical-only views with
the project's derates and is an estimate.

8 Spare cells and metal-only changes
====================================

Both levels carry groups of spare cells in their base layers (Hawkshead-PoS
specification, section 15). Each group holds two scan flops, XOR and XNOR,
NAND2, NOR2, AOI and OAI gates, inverters and buffers. Every gate input and
each flop's ``D`` is on the group's tie net and every gate output is open,
while each flop hangs on a leaf of the clock tree and is a link of a scan
chain (specification, section 15.4). Nine groups stand abutted as a
tile at each unit where changes are likeliest, and a counter is built in
one tile. The cells are named ``spare_gNNN_`` by group, and
``views/LEVEL/LEVEL.spares.txt`` lists each group with its place and the
distance from the logic to the groups that can build each planned kind of
change.

A change of one group within the grid's 24 um adds up to about 260 ps at
SS in the slice, so it suits a path with about 330 ps of setup slack or
more, which about 78% of the slice's registers have (specification,
section 12.11). A change on a path with less takes a group of the nearest
tile, or needs the base layers again.

A change in metal only starts from the level's routed database of release
1.2 (``make base``, ``build/base/LEVEL/``), whose files must match the sums
in ``views/LEVEL/LEVEL.base.sha256``. It takes the nearest groups that hold
the cells it needs, disconnects their inputs from the tie net, joins them
into the new nets, and routes the touched nets again. It moves, adds and
resizes no cell, so the base layers and the fill stay as they are. A spare
flop is already clocked from a leaf of its clock (``core_clk`` in the
slice; ``core_clk``, ``lite_clk`` or ``pt_clk`` at the top) and stitched
into that clock's chain, so the change joins only its ``D`` and ``QN`` and
the flop stays under scan test. A used flop keeps its leaf, so a change that needs more flops of one
clock than hang within its reach is not a metal-only change (release 1.3
took both of the two that hang on ``lite_clk``).

Release 1.3 is such a change at the top. It adds ERROR bit 2 and the
register READ_ERROR_COUNT at offset 0x030 (Hawkshead-PoS interface, sections
5.4, 6.2 and 6.3), built from the top's spare cells and new wiring on release
1.2's base layers (specification, section 15.6). The top's pins, outline,
cells and clock tree are those of release 1.2, and ``s_axil_wdata[2]``,
which release 1.2 left unread, now has a load, a spare buffer beside its
pin. The slice is release 1.2's layout, and its LEF, Liberty views, SDC
views and GDS are unchanged. A system that integrated release 1.2 takes the
top's new GDS, netlist and extraction and needs no other change.

A change inside ``pos_slice`` changes the partition, so all four instances
``u_slice0`` to ``u_slice3`` change alike, and the slice's LEF, timing
views and GDS are delivered again. A change that needs a new port of the
slice or of the top is not a metal-only change for this release.

9 Known limits
==============

The following items are open or rest on estimates.

* SRAM timing and power come from typical-only views and the project's
  figures, with derates of 1.4 late at SS and 0.8 early at FF.
* The placed cells of the whole block are well above the requirements'
  estimate of 121,000 (Hawkshead-PoS specification, section 11), most of
  them repair and port-buffer cells and the top's larger netlist.
* The slice's timing views read the output classes slightly optimistic
  against flat timing (section 7.2).
* The ``pt_clk`` west strip is clocked ahead of the east strip by design,
  and its earliest register lies close to the 50 ps of port skew allowed
  (Hawkshead-PoS specification, section 5).
* Several outcomes that the Hawkshead-PoS interface states are not checked
  by the testbench. The README lists them.
