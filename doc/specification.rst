.. ============================================================================
.. specification.rst : design of the point-of-serialization block
.. ============================================================================

==============================
Hawkshead-PoS specification
==============================

1 Design
========

Hawkshead-PoS is the point of serialization in front of one memory
controller. Every read and write to the controller's range is ordered here
per 64-byte line, and a write is answered as soon as its data is held in the
block. Two AXI4 ingress ports from the coherent mesh feed a steering
crossbar, which hashes each line address to one of four slices. A slice looks
the line up in its address-match table, chains the request behind older
requests to the same line, and dispatches it to the memory controller when
the line is free. Read data returns through a buffer at the top.

The block is built on ASAP7 with the restricted cell list of section 13, at
800 MHz. It has 32 SRAMs, and section 11 gives its placed cells against
the requirements' estimate of about 121,000. Timing is signed
off at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF. The targets come
from the Hawkshead-PoS requirements. What is seen at the ports and registers
is given in the Hawkshead-PoS interface.

1.1 Levels
----------

The design has two levels, listed below with the estimate of the
requirements. Section 11 gives the cells of the synthesized netlists and of
the routed layouts, by unit and by class.

===============  ===================  =====================  ========
Level            Kind                 Placed                 Estimate
===============  ===================  =====================  ========
hawkshead_pos    top, 4 SRAMs         once                   17,000
pos_slice        partition, 7 SRAMs   4 times, ``u_slice0``  26,000
                                      to ``u_slice3``
===============  ===================  =====================  ========

The slice is instantiated without parameter overrides, so its tracker size
is the package constant ``TRACKER_ENTRIES`` (64 to 128, now 128).

1.2 Targets
-----------

The sign-off targets are listed below. The port budgets are given in the
Hawkshead-PoS integration notes, section 3.

=================================  ==============================================
Target                             Value
=================================  ==============================================
Corners                            SS 0.63 V 100 C (setup and hold), FF (hold)
On-chip variation                  5% early and late on cells and nets
Clock uncertainty                  Setup 3% of each period, hold 8 ps
Modes                              ``func`` and ``shift`` (100 MHz)
Utilization in the partition       54%
Channels between partitions        12 um at most
Routing layers                     Partition M1 to M5, top M1 to M7, power M8 and M9
Static IR drop                     3% per rail in total
Cells off the restricted list      0 at every level, clock tree included
SLVT share                         25% of standard-cell instances at most, per level
=================================  ==============================================

2 Clocks and modes
==================

The block has three clocks. The SDC name of each clock is its port name.

==========  ==========  ======  =================================================
Clock       Functional  Shift   Relation
==========  ==========  ======  =================================================
core_clk    1.25 ns     10 ns   Main clock
lite_clk    2.5 ns      10 ns   ``core_clk`` divided by two, rising edges aligned
pt_clk      1.0 ns      10 ns   Asynchronous to both
==========  ==========  ======  =================================================

``lite_clk`` is divided from ``core_clk`` in the clock controller outside the
block and is timed as synchronous to it. Every path between the two is a
single-cycle path of ``core_clk``, because a rising edge of ``lite_clk``
always coincides with one of ``core_clk``. No signal crosses between
``pt_clk`` and the other clocks.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``test_mode`` are 1 and every clock runs at 100 MHz. The clock uncertainty of
section 1.2 applies in both modes.

3 Slice
=======

3.1 Units
---------

Each slice starts a lookup at most every second cycle. The slice contains the
units below.

=============  ==============================================================
Unit           Function
=============  ==============================================================
request queue  Registers ``req_`` and ``wdata_`` at the boundary and holds
               requests until the lookup takes them
match table    Four ways of 32 sets, one ``sram_32x46`` per way
tracker        ``TRACKER_ENTRIES`` rows in one ``sram_128x64``, per-entry state
               in flops
write buffer   64 lines in two ``sram_64x256`` banks, strobes in flops, free list
dispatch       Ready queue of tracker entries, drives ``disp_`` and ``mwdata_``
retire         Pending bits from ``cmpl_``, advances the line's list, frees the
               entry and updates the table
park queue     Up to four misses whose set is full (``PARK_DEPTH``)
=============  ==============================================================

The line address is address bits [39:6]. The set is line bits [4:0] and the
tag is line bits [33:5], so the slice hash may use any line bits.

3.2 Table and tracker rows
--------------------------

A table way holds one line per set in the 46-bit word below.

=====  ============  ============================================
Bits   Field         Content
=====  ============  ============================================
28:0   tag           Line address bits [33:5]
29     valid         The way holds a line
36:30  tail          Tracker index of the line's youngest request
44:37  count         Requests of the line held in the slice
45     spare         Written 0
=====  ============  ============================================

A tracker row holds one request in the 64-bit word below. The per-entry
state, the two pending bits included, is kept in flops.

=====  ============  ============================================
Bits   Field         Content
=====  ============  ============================================
33:0   line          Line address
39:34  tag           Sequence slot or read-return line
40     port          Ingress port
41     write         1 for a write
48:42  next          Tracker index of the next request of the line
50:49  way           Table way of the line
56:51  buffer        Write-buffer line
63:57  spare         Written 0
=====  ============  ============================================

All SRAMs are single-port with no write mask, so every partial update is a
read followed by a write of the whole word.

3.3 Lookup and allocate
-----------------------

The lookup reads all four ways in one cycle. The allocate takes the next
cycle and is fixed to one cycle. It resolves the hit, picks a free way,
compares against the table updates in flight, and writes the chosen way with
the new tail pointer and count. A lookup two cycles later therefore sees the
update. At most one allocate update and one retire update are in flight, and
the lookup and both updates compare against each other.

A miss allocates a way and a tracker entry and is ready to dispatch at once.
It goes straight from the allocate stage into the dispatch register when the
ready queue is empty, so the first dispatch needs no tracker read.

A hit appends the request to the line's list and waits. The new tail goes
into the table in the allocate cycle. The old tail's next pointer is written
by a read and a write of its tracker row, queued as a link update. A retire
compares against the queued link updates and takes the successor from there
if the row is not yet written. An entry is not reused while a link update to
it is queued.

3.4 Park queue
--------------

A miss whose set has no free way goes to the park queue with its tracker
entry and holds no table cycles. A younger request to a parked set parks
behind it, which keeps the order of each line. A retire that clears a way in
that set wakes the oldest parked request. Other requests go on, since order
between different lines is free inside a slice. When the park queue is full,
the slice starts no lookup.

3.5 Retire
----------

At most one request per line is at the memory controller. Its completion
(last R beat or B) arrives on ``cmpl_rd_`` or ``cmpl_wr_`` and sets a pending
bit of its tracker entry in the same cycle. The two inputs have separate
pending bits, so both may arrive in every cycle and neither needs a queue or
a stall. The retire takes one pending entry per cycle, makes the next request
of the list ready, frees the entry, and decrements the way's count. It reads
and writes back one way only, in cycles in which no lookup reads, and never
the way that the allocate is writing. It clears valid when the count reaches
zero. A write completion with an error raises ``stat_wr_error`` with the
write's line.

3.6 Write buffer
----------------

The write buffer holds 64 lines. Bank 0 holds the half with address bit 5
clear and bank 1 the other half, so the bank follows the address and not the
beat number. The strobes are kept in flops, 64 bits per line, behind one
``clock_gate`` per line. A one-beat write marks the other half present with
its strobes clear. A write is dispatched only when both halves are present,
and its W beats follow on ``mwdata_`` with no gap. The early response is sent
on ``wresp_`` only after the write has been appended to its line and both
halves are present, so a later read of the line waits behind the write.

3.7 Table clear
---------------

SRAM contents are not reset. After ``core_rst_n`` is released, each slice
writes zero to all 32 sets of the four ways in parallel. It holds
``req_ready`` low and ``stat_clear_busy`` high for those 32 cycles.

4 Top
=====

4.1 Units
---------

The top contains the units below.

==================  ==========================================================
Unit                Function
==================  ==========================================================
ingress port (2)    AXI4 slave, skid registers, burst check, read-return line
                    and write sequence allocation
steering crossbar   Hash, per-slice round-robin of both ports, W beats steered
                    in AW order
barrier epoch       Holds younger AR and AW until older requests have
                    dispatched
memory port         AR and AW arbitration over the slices, W beat select in AW
                    order, R and B routing
read-return buffer  Four ``sram_64x256``, a beat-0 and a beat-1 bank per port
response merge      Early B from four slices to two ports, in AW order per port
Lite registers      AXI4-Lite slave on ``lite_clk``, control, barrier, status
                    and counters
pass-through        576-bit path on ``pt_clk``, two register stages
==================  ==========================================================

4.2 Ingress and crossbar
------------------------

Resources are reserved before a request is accepted, so that the ingress
stalls instead of a slice. A read reserves a read-return line of its port at
the ingress, in AR order. A write reserves a sequence slot of its port in the
response merge, in AW order. The crossbar forwards a request to a slice only
when ``req_ready`` shows a tracker entry and, for a write, a buffer line. It
arbitrates each slice between the two ports round robin. The AR and AW
queues of one port are independent. W beats of a port are steered in that
port's AW order, and each write's beats only after its slice has accepted
the write's request.

4.3 Barrier epoch
-----------------

The core keeps a queue of up to four epochs, the current one included, each
with a count of its requests that have not yet dispatched. A request takes
the current epoch at its ingress handshake. Requests of an epoch are held at
the crossbar until every older epoch's count is zero. A dispatch at
``m_axi_`` always decrements the oldest epoch, since only its requests can be
past the crossbar. Illegal bursts are not counted.

The Lite side passes a barrier to the core by a four-phase request and
acknowledge pair of level flops, timed as synchronous paths. The request is
raised, the core closes the epoch and raises the acknowledge, and both then
return low in turn. The Lite B follows the acknowledge. A barrier made while
four epochs are kept waits, with its B, until the oldest has drained. The
clear of the counters and of the ERROR bits uses the same pair.

4.4 Memory port
---------------

AR and AW are arbitrated over the four slices on separate channels, round
robin, through an arbitration register and an output register. W beats are
selected in AW order with no bubble between writes from different slices. R
beats are written into the read-return buffer, beat 0 and beat 1 into the
banks of the port named in the ID. The last R beat is sent to ``cmpl_rd_`` of
the slice named in the ID, and each B to ``cmpl_wr_`` with ``cmpl_wr_error``
set when ``bresp`` is not OKAY. ``m_axi_rready`` and ``m_axi_bready`` are
always 1 outside reset.

4.5 Read-return buffer and response merge
-----------------------------------------

Each port has 64 read-return lines in two banks, one for beat 0 and one for
beat 1 of the line. R data from ``m_axi_r`` is written at one beat per cycle
with priority over reads. A port's R channel reads the head line in AR order
once its data is complete, and can return one beat per cycle. Each port has
64 sequence slots in AW order. A ``wresp_`` from any slice marks its slot
done, and B is given in slot order. An illegal write's slot is marked done
once its W beats are drained.

4.6 Lite registers
------------------

The Lite registers are on ``lite_clk``. CONTROL is in the Lite domain. Status,
counters and error registers are in the core domain and are read directly,
since the clocks are synchronous. The map is given in the Hawkshead-PoS
interface, section 6.

4.7 Pass-through
----------------

The 576-bit pass-through has two register stages on ``pt_clk``, one in the
west strip and one in the east strip, for a fixed latency of two cycles. It
shares nothing with the rest of the block but the supply and the upper
layers.

5 Clocking
==========

``core_clk`` drives the top's registers, the four slice clock pins and the
four read-return SRAMs. ``lite_clk`` drives the 75 Lite registers, and
``pt_clk`` the two pass-through strips. The trees are built at the
clock-tree stage, partly by the tree builder and partly by the project's own
script (``flow/scripts/cts_repair.tcl``), to the plan derived in section
12.10. The trees and their mean late arrival at the registers of the routed
layouts, with the 5% OCV derate and the spare flops left out, are listed
below (run r38, the slice timed alone, the top with the slices' views).

====================  ==============================================  ===============
Tree                  Structure                                       SS / TT / FF
                                                                      (ps)
====================  ==============================================  ===============
``core_clk``, top     Tree builder, up to 11 levels. The slice        385 / 288 / 233
                      pins are fed ahead by the slice's insertion.
``lite_clk``          Tree builder, 2 levels, under a trunk of 17     385 / 285 / 229
                      ``BUFx12f`` stages
``pt_clk``            Own tree from the pin: 8 branches a buffer,     344 / 269 / 226,
                      leaves of at most 32 registers, a trunk of      west strip
                      repeaters 150 um apart to the east strip        about 70 ahead
``core_clk``, slice   Tree builder, 7 levels, 64 clock gates, the     242 / 188 / 158
                      single-buffer chain at the root taken out
====================  ==============================================  ===============

The SRAM clock pins are taken off the tree before it is built and hung on
the register tree afterwards, each through a buffer of its own beside the
nearest leaf of the same clock, so that an SRAM is clocked with the
registers around it and not on a tree of its own. In the slice that buffer
is fed two stages above the leaf's parent (section 11).

The slice's own tree is balanced at the top. The slice's Liberty views carry
its insertion delay as clock-tree paths, and the top's tree builder feeds
each slice clock pin that much ahead of the top's registers, so the slice's
registers and the top's registers at the boundary see about the same mean
arrival. The slice's 450 ps at its pins (integration notes, section 6.2)
then holds as budgeted, and flat timing across both levels confirms it
(section 14.3).

``lite_clk`` is timed as synchronous to ``core_clk``, so its mean arrival
must follow that of ``core_clk`` at every corner. Its small tree gets a
trunk at its root, built of the ``BUFx12f`` buffer that the core tree is
mostly made of. Each stage is tried both beside the next one and a 60 um
wire away from it, and the kind that keeps the gap at FF closest to the
core tree's share of the gap at SS stays, until the two clocks meet at SS
and FF within 3 ps. The trunk of release 1.0, ten ``BUFx4`` stages matched at
SS alone, left ``lite_clk`` 36 ps early at FF, where the core tree's larger
loads slow it less than the chain.

``pt_clk`` is built by the project's script above its registers. A root
buffer stands beside the pin on the west edge, a tree of leaves of at most
32 registers and eight branches per buffer covers each strip, and a trunk of
repeaters 150 um apart runs out to the east strip. The west strip, which
captures ``pt_din``, is clocked about 70 ps ahead of the east strip at SS,
as the clock-tree stage estimates it, by near stages on its branch. The reset synchronizer between the strips gets
a branch of its own, padded to arrive midway, so that it sits at the mean
arrival and becomes the reference of the port budgets. On the routed top the
earliest west register lies 38.1 ps before the mean at SS, 37.9 at TT and
36.9 at FF, inside the 50 ps of port skew that sign-off allows (run r38), so
the gap must not grow. The tree builder had fed both strips from the middle of the die,
200 um east of the west strip, at about 350 ps.

Clock-tree buffers, inverters and clock gates are RVT or LVT, from the
restricted list. The write buffer's strobe registers are clock gated per
line through ``clock_gate``, whose test enable is ``scan_en``.

6 Resets
========

6.1 Scheme
----------

Each domain has its own active-low reset (``core_rst_n``, ``lite_rst_n``,
``pt_rst_n``). A reset is asserted asynchronously and released through a
``reset_sync`` in its domain, which ``test_mode`` bypasses. Functional flops
use synchronous reset from the synchronized tree, because the kit's scan
flops have no reset pin. The slice samples the synchronized core reset into
its own reset flops and resets every functional flop from them.

No port accepts a transfer while the logic behind it is in reset, so the
valid and ready outputs of each port are gated with the synchronized reset,
which falls at the assertion without a clock edge. ``core_rst_n`` is also the
reset of the three AXI4 interfaces, so the mesh masters and the memory
controller are reset with the core domain. The Lite logic takes the core's
state through a ``sync_bit`` and closes its port at a ``lite_clk`` edge while
the core is in reset or clearing its tables. Commands cut by a core reset are
answered with SLVERR.

6.2 Minimum lengths
-------------------

Each reset must last long enough for every clock, pipeline and handshake
that it clears. Within a domain one edge under reset clears every pipeline,
so the longest chain is the handshake with another domain. The chains are
listed below with the minimum lengths of the Hawkshead-PoS interface,
section 7.1.

==========  ==========================================================  ===========  ===========
Reset       Longest chain                                               Chain        Minimum
==========  ==========================================================  ===========  ===========
core_rst_n  The Lite side sees the core in reset through ``sync_bit``   10 core_clk  16 core_clk
            (3 ``lite_clk``) and drops a pending command request
            (2 ``lite_clk``)
lite_rst_n  Lite flops reset (1), the core drops its acknowledge (1),   3 lite_clk   8 lite_clk
            the Lite port is idle (1)
pt_rst_n    Both register stages reset at the next edge (1), with one   2 pt_clk     8 pt_clk
            more edge for the reset to arrive before it (1)
==========  ==========================================================  ===========  ===========

The core reset must outlast the Lite side's view of it, because a core that
left reset while a command request was still high would carry out the
command after the reset. Each minimum covers its chain at least 1.6 times,
and the core and Lite resets share one length of 20 ns.

7 Scan
======

Scan flops are swapped in after the floorplan, and the chains are stitched by
location after a first global placement. Each clock domain has chains of its
own, so no chain crosses a clock. The chains are assigned as follows.

=====  ==========  =========================================  ================
Chain  Clock       Registers                                  Length
=====  ==========  =========================================  ================
0      core_clk    Top, core domain                           9,767
1      lite_clk    Lite registers                             75
2      pt_clk      Pass-through stages                        1,224
3-6    core_clk    ``u_slice0`` to ``u_slice3``, one each      8,158 each
=====  ==========  =========================================  ================

Once the clock tree stands, each chain is stitched again so that the flops
of one leaf of the tree follow each other. A chain stitched by location hops
between leaves at random, and a hop between two leaves with skew between
them needed a hold cell (about 900 in the slice and 700 at the top, run
r23). Ordered by leaf, a slice chain crosses 378 leaves and its hops needed
8 hold cells (run r24).

No chain ends on the first stage of a synchronizer. The slice chains run
through the slice's own ``scan_in`` and ``scan_out`` to the top ports.
``scan_en`` and ``test_mode`` get buffer trees: the top's layout takes them
as free inputs, since under case analysis repair leaves their ten thousand
loads on one net. The kit's scan flop has only an inverted output, so a chain
may invert between flops, and the shift simulation takes each chain's parity
from the stitched netlist. The reset synchronizers' flops have asynchronous
resets and no scan twin, so they stay off the chains. In the RTL, ``scan_out``
is tied to 0.

8 Memories
==========

The block uses 32 SRAMs of the kit's ASAP7 set, listed below.

====================  ===================  ============  ============  ==========
Use                   Macro                Count         Size (um)     Power (mW)
====================  ===================  ============  ============  ==========
match table way       ``fakeram_32x46``    4 per slice   6.08 x 11.2   1
tracker               ``fakeram7_128x64``  1 per slice   16.72 x 21.6  2
write buffer bank     ``fakeram7_64x256``  2 per slice   33.25 x 46.8  4
read-return bank      ``fakeram7_64x256``  4 at the top  33.25 x 46.8  4
====================  ===================  ============  ============  ==========

Each macro sits behind a wrapper (``sram_32x46``, ``sram_128x64``,
``sram_64x256``) with ports ``clk``, ``ce``, ``we``, ``addr``, ``wdata`` and
``rdata``. Read data appears after the clock edge of a read cycle and holds
until the next read. The project's simulation models power up unknown. The
macros are single-port, have no write mask, and have all pins on the left
edge in M4. Their Liberty views are typical only, so timing through them is
an estimate (section 12.9).

SRAM power is 14 mW per slice and 16 mW at the top, 72 mW in all.

9 Floorplan
===========

9.1 Die
-------

The first floorplan follows the data flow from the north edge to the south
edge. Its regions are listed below. Section 12 derives the sizes, which are
set again from the first synthesis.

=====================  ================  ==========================================
Region                 Size (um)         Content
=====================  ================  ==========================================
die                    412 x 258         Outline at 1.6 to 1
north band             412 x 60          Ingress ports (port 0 west, port 1 east),
                                         Lite registers and barrier in the centre,
                                         crossbar output registers above each
                                         slice, read-return banks beside their port
slice row              4 x (88 x 176)    ``u_slice0`` to ``u_slice3`` west to east,
                                         all in R0, 12-um channels
south band             412 x 22          Memory port, completion routing
west and east strips   12 x 176          Pass-through stages 1 and 2
=====================  ================  ==========================================

The layout derives the slice outline from its netlist and the die from the
slice, the bands and the strips. The first placement gave a slice of
89.9 x 177.1 um and a die of 420.3 x 262.4 um (ratio 1.60) with channels of
11.66 um (run record r02). The outline at closure is a slice of
92.880 x 183.600 um (17,053 um2) and a die of 432.432 x 267.840 um
(115,823 um2, ratio 1.61), with a north band of 59.40 um, a south band of
22.68 um, side strips of 11.88 um and channels of 11.664 um (run r14 and
section 12.1).

The read-return banks are turned so that their pin edge faces their port's
logic. The pin plan by edge is given in the Hawkshead-PoS integration notes,
section 2.

9.2 Slice
---------

In each slice, requests enter on the north edge and dispatches leave on the
south edge. The four table SRAMs sit near the north edge, the tracker at mid
height, and the two write-buffer banks are stacked along the east edge with
their pins towards the logic. Each macro has a halo on its pin edge for the
hold buffers of section 12.9.

9.3 Layers
----------

Partitions route M1 to M5, with pins on M4 and M5. The top routes M1 to M7.
M8 and M9 carry the top's power mesh. Each level has M1 and M2 rails and M5
straps, and the mesh reaches them through via stacks only, so M6 and M7 stay
free for the top's buses. The pass-through runs west to east on M6 over the
slices, with repeaters in the three channels. The read data from
``m_axi_r`` runs north on M7 over ``u_slice1``.

10 Power
========

10.1 Grid
---------

Every level has M1 and M2 rails under the cell rows and M5 straps at a 4.32 um
pitch. The slice's supply pins are its M5 straps, 0.408 um wide, and the
top's own M5 straps are 0.12 um wide. The top adds VDD and VSS straps on M8
(east to west, 1.6 um wide and 1.0 um apart at a 21.6 um pitch) and M9
(north to south, 2.0 um wide at a 10.8 um pitch), which reach the M5 straps
of the top and of the slices by via stacks through M6 and M7. The M8 offset
is taken from the placed slice row, so that one VDD and one VSS strap lie
either side of the slices' horizontal centre line, each 1.3 um from it. The stacks keep six rows
of cuts, so that their M6 pads stay within the kit's largest M6 width of
0.64 um, and no M6 or M7 strap is used. The top's M5 straps stop one row halo
(0.54 um) short of the slices, because some slice pins on M5 lie in the
columns of the straps and are reached from that gap. M9 is denser than M8
because each bump's current spreads along M9 first, while a denser M8 would
take M6 tracks under its stacks.

10.2 Bumps
----------

The supply enters through 16 x 16 um bumps on a square array whose pitch is
a quarter of the slice pitch, 26.136 um, with the rails alternating as on a
checkerboard. The rows stand on the slices' centre line (y = 115.56 um) and
every pitch above and below it, and the columns repeat with the slice row,
so that every slice has the same bumps of each rail over it. Each rail has a
bump every 37 um on the diagonals, with 80 VDD and 80 VSS bumps. The bumps
stand for the chip's supply above M9, which must feed each point at the
current given in the Hawkshead-PoS integration notes, section 5. Every bump
lies over the M9 straps of its rail, and the IR analysis takes nine points
on each such strap under the pad (three across, three along) as its sources.
The list is written from the routed layout by ``scripts/bump_plan.py``.

10.3 IR drop
------------

The 3% limit per rail is shared between the levels, since their drops add.
The shares are listed below.

=============  ========  ===================================================
Level          Share     Measured from
=============  ========  ===================================================
pos_slice      1.0%      Its supply pins, with its own cells and SRAMs
hawkshead_pos  2.0%      The bumps to the partition pins
=============  ========  ===================================================

The top's share covers the drop to the slices' supply pins, so it must be
measured with the slices' current flowing. The top's analysis therefore loads
each slice with its own total power, taken from that slice's power run,
together with the top's own cells and its four read-return banks.
The slice's SRAMs alone are 56 mW of the 72 mW of SRAM power, so leaving them
out would hide most of the drop. Both analyses take their activity from the
testbench's workload run.

The sign-off analysis draws each slice's power at the middle of each of its
M5 supply pins, all on the slice's centre line, so each strap's 2.6 mA
reaches the top's grid through the stacks next to that line. The grid above
is laid out for that case: the M8 pair either side of the line keeps the M5
piece to a stack at 1.3 um, the 0.408 um straps keep its resistance at
1.5 ohm and give each stack four columns of cuts, and the bump rows stand on
the line. With the current drawn along the straps instead, as the slice's
rails draw it, the slices read about 0.6%, so the sign-off figure bounds the
real case from above. Run records r15 and r16 give the figures.

11 Budgets
==========

The budgets below share the targets of section 1.2 out between the levels.
The limits files hold a ceiling of twice each cell estimate. The throughput
and first-dispatch goals are given in the Hawkshead-PoS interface, section 8.

====================================  ======================  ======================
Item                                  ``pos_slice``           ``hawkshead_pos``
====================================  ======================  ======================
Cells, estimate of the requirements   26,000                  17,000
Cells, synthesized                    27,441                  30,207
Registers, synthesized                8,050                   10,633
SRAMs                                 7                       4
Static IR drop                        1.0% from its pins      2.0% from the bumps
Utilization                           54%                     set by the die
Die area, limit                       17,200 um2              117,000 um2
====================================  ======================  ======================

The cell counts are sign-off's, of release 1.3 (run r36). The slice
synthesizes near its estimate. The top is 1.8 times its estimate,
because the read-return buffer and the response merge keep the ID and state
of 64 lines and 64 write slots per port in flops. Its registers by unit are
1,896 in each read-return buffer, 1,475 in the memory port, 1,153 in the
pass-through, 945 in each response merge and 858 in each ingress port. In
the slice the write buffer holds 5,441 of the 8,050 registers, 4,096 of them
byte strobes.

The layout adds cells to each netlist. The counts of the routed layouts are
given below by class, as the flow step names them (``scripts/layout_cells.tcl``),
for release 1.1 (run r24) and for release 1.2 with its spare cells (run r31).
Endcaps and taps are the row cells of the kit. The hold cells include those
of the ECO on the routed database, and the clock tree includes the SRAMs'
clock buffers and, in release 1.2, the spare leaves.

===========================  ==============  ==============  ==============  ==============
Class                        Slice, r24      Slice, r31      Top, r24        Top, r31
===========================  ==============  ==============  ==============  ==============
Synthesized cells            27,188          27,095          31,454          31,240
Setup and design repair      2,201           2,309           7,755           7,844
Hold                         222             131             1,648           1,495
Port buffers                 719             719             3,093           3,067
Clock tree                   465             491             669             814
Taps and endcaps             2,262           2,262           10,753          10,753
Spares                       0               1,188           0               5,060
Placed, without fill         33,057          34,195          55,372          60,273
===========================  ==============  ==============  ==============  ==============

In run r28 the slice's hold cells rose from 222 to 822, and 634 of them
stood on the write buffer's SRAM inputs: the SRAM buffer hung beside the
banks' nearest leaf arrived up to 72 ps after the write-data registers at
FF, so each input took two or three delay cells to reach the SRAM's 50 ps
of hold. Each SRAM's buffer is now fed two stages of the tree above the
nearest leaf's parent (``CTS_SRAM_UP`` in the slice's ``cts.mk``), which
the banks' inputs afford: their address and enable inputs kept 234 ps of
setup at SS and the data inputs 700 ps. The slice then holds 131 hold
cells, 31 of them on SRAM inputs (run r31).

The top holds 1,495 hold cells, 153 fewer than release 1.1. Laid out once
more with the same slice views and its spare flops tied, it held 1,648
(run r31). The spare flops' scan hops take 73 cells against 33 there, and
the other register paths 408 against 423, the ports 1,006 against 1,183
and the SRAM inputs 8 against 9 (section 15.4). The top's clock tree
holds 177 cells of the spare flops: 50 spare leaves and 127 repeaters.

The whole block (four slices and the top) now holds about 197,100 placed
cells without fill, or about 177,300 without taps and endcaps, against
about 121,000 in the requirements, 187,600 in release 1.1 and 199,000 in
release 1.0. The difference to the requirements is the top's netlist
(about 14,000 over its estimate), the repair cells (about 17,100), the
port buffers (about 6,000) and the 9,812 spare cells. Section 12.10 gives
the hold cells by class.

12 Derivations
==============

12.1 Slice outline
------------------

The slice area is taken from its macros, its flops and its other cells, at
54% utilization. The figures below are estimates from the plan, to be
replaced by the first synthesis.

=============================================  ===========  ============
Content                                        Count        Area (um2)
=============================================  ===========  ============
``fakeram_32x46``, 6.08 x 11.2                 4            272
``fakeram7_128x64``, 16.72 x 21.6              1            361
``fakeram7_64x256``, 33.25 x 46.8              2            3,113
Scan flops, ``SDFHx1`` at 0.365 um2            5,400        1,970
Other cells at 0.125 um2 on average            20,600       2,575
Taps                                           about 3,300  100
Total                                                       8,391
=============================================  ===========  ============

Of the 5,400 flops, 4,096 hold the write-buffer strobes (64 lines of 64
bytes). At 54%, 8,391 um2 needs a core of about 15,500 um2. An outline of
84 x 166 um would give only 7,530 um2 at 54%, which leaves about 0.09 um2
per other cell against the 0.125 um2 assumed.

The layout sets the outline again from the synthesized netlist, by script.
The first synthesis gave the slice 4,438 um2 of standard cells (flops counted
at the area of their scan twins), 3,746 um2 of macros and 114 um2 of taps,
which at 54% and a height of twice the width gives a core of 87.7 x 175.0 um.
The routed slice then held 9.4% more standard-cell area than its netlist,
from setup repair, hold cells, the clock tree and port buffers, and read
57.2% (run r09, with a hold margin of 15 ps) and 56.2% (5 ps). The outline
script therefore sizes the core for the netlist's area times 1.094 at 54%:
4,964 um2 of cells, 3,746 um2 of macros and 117 um2 of taps give a core of
90.720 x 181.440 um and, with the 1.08 um margin rounded up to the 0.432 and
2.16 um steps, a slice of 92.880 x 183.600 um. Section 15.3 gives its
routed utilization.
The figures of each run are in the run records (runs/).

12.2 Die and bands
------------------

The four slices stand in one row between the two strips, with the north
band above and the south band below. For a slice of width *w* and height *h*,
the die is 4 *w* + 60 um wide (two strips and three channels of 12 um) and
*h* + 82 um tall (bands of 60 and 22 um). A ratio of 1.6 with
*w* x *h* = 15,500 um2 gives *h* = 176 um and *w* = 88 um. The slice of
88 x 176 um (15,488 um2) is then at 54.2%. Its height holds the two
write-buffer banks stacked on the east edge (93.6 um) beside the table and
the tracker, and its width leaves 54.75 um beside the banks for logic. The
die is 24 + 352 + 36 = 412 um wide and 60 + 176 + 22 = 258 um tall, a ratio
of 1.60.

The north band is set by the read-return banks, 46.8 um high, with about
6.6 um above and below for the rows of their hold buffers and the ingress
logic. The south band holds the memory port, about 1,200 flops and
its select logic, or about 1,000 um2 of its 9,064 um2. Its height is set by
the horizontal tracks for the buses from the slices. Each slice brings about
360 wires (``disp_``, ``mwdata_`` and ``cmpl_``) to the memory port, and the
band's 22 um give 458 M4 and 343 M6 tracks. The W beat select is therefore
spread along the band, so that no cut carries more than about two slices'
buses. The top may also route M6 over the south end of the slices.

12.3 Channels
-------------

The channels are 12 um, the largest the requirements allow. No bus runs
north to south in a channel. Each channel holds the 576 pass-through
repeaters of its crossing, about 42 um2 of ``BUFx2`` in 2,112 um2, and the
via stacks of the power mesh. The pass-through runs about 390 um from the
west strip to the east strip on M6 (11.9 ohm/um and 0.176 fF/um). Unrepeated,
that is about 120 ps of wire delay and 69 fF, which is inside the 1.0-ns
period but gives a slow slew. One repeater per channel cuts the run into
segments of about 100 um.

12.4 Tracks over the slices
---------------------------

M6 and M7 have a pitch of 0.064 um. The tracks available to the top's buses
are listed below.

================================  ==========  ========  ======================
Place                             Width (um)  Tracks    Use
================================  ==========  ========  ======================
channel, M7                       12          187       none planned
over ``u_slice1``, M7             88          1,375     ``m_axi_r``, 277 wires
over the slice row, M6            176         2,750     ``pt_din``, 576 wires
================================  ==========  ========  ======================

``m_axi_r`` carries 277 wires (256 data, 16 ID, 2 response, last, valid and
ready). A channel has only 187 M7 tracks, fewer after the power via stacks,
so the bus runs over ``u_slice1``. There it takes about 21% of the 1,300
tracks left after the via stacks. Its 176-um span on M7 (12.5 ohm/um,
0.147 fF/um) is about 2.2 kohm and 26 fF, or about 22 ps of wire delay. It
needs no repeater, and none could be placed over the hardened slice. The
pass-through takes about 21% of the M6 tracks over the slice row.

12.5 Allocate path
------------------

The allocate path is the critical path of the slice. It runs from the table
SRAM's clock through the tag compare, hit resolve, way pick and in-flight
compare to the table's write data, with no SLVT flops and no large complex
gates. Its budget at SS is worked out below.

===============================================  ==========
Item                                             Time (ps)
===============================================  ==========
Period                                           1,250
Setup uncertainty, 3%                            -38
SRAM clock to output, 218 x 1.4                  -305
SRAM setup, 50 x 1.4                             -70
Left for logic and wire                          837
Left after 5% late OCV on logic and wire         797
===============================================  ==========

The path holds about 15 gate levels (a 29-bit compare, a four-way hit and
free-way pick, the compare against two updates in flight, and the write-data
select), so about 50 ps per level including wire is available.

12.6 First dispatch
-------------------

The first dispatch of an unmatched request on an idle block takes the cycles
below. Cycle 0 is the ingress handshake (for a write, the later of AW and its
last W beat).

=====  ====================================================================
Cycle  Stage
=====  ====================================================================
0      Ingress skid register
1      Hash and arbitration, crossbar register above the slice
2      Slice input register
3      Table read
4      Allocate, table and tracker write, bypass into the dispatch path
5      Slice dispatch register
6      Memory-port arbitration register
7      Memory-port output register, AR or AW valid
=====  ====================================================================

The memory-port handshake is at the end of cycle 7, 8 cycles after the
ingress handshake against the bound of 10. The 2 cycles left are kept for
wire stages. Without the bypass, a tracker read would add one cycle.

12.7 Throughput
---------------

One 64-byte request per cycle at a 1:1 mix is 0.5 reads and 0.5 writes per
cycle, and each moves two beats at the memory port. The load on each
resource at that rate is listed below.

===========================================  ==================  ==========
Resource                                     Use per cycle       Load
===========================================  ==================  ==========
``m_axi_r`` beats                            0.5 x 2             100%
``m_axi_w`` beats                            0.5 x 2             100%
``m_axi_ar``, ``m_axi_aw``                   0.5 each            50%
Lookups per slice (limit 0.5)                0.25                50%
Table way SRAM, per way                      0.25 x 1.75         44%
Write-buffer bank, per bank                  0.125 x 2           25%
===========================================  ==================  ==========

A table way sees per request one lookup read, a quarter of the allocate
writes and a quarter of the retire read and write, 1.75 accesses in all. A
write-buffer bank sees one write and one read of its half per write.

The memory port's W and R channels are full, so every link from the write
buffer to ``m_axi_w`` and from ``m_axi_r`` to the ingress R channels must
carry one beat per cycle with no bubble when the source changes. Over the
measuring window of 10,000 cycles the figure is 1000 only if 10,000 line
transfers complete, so a single lost cycle on either channel gives 999.

The buffers are sized with Little's law. At the bench's memory latency of 20
cycles a request lives about 30 cycles from ingress to completion, so about
30 requests are in flight in the block, or about 8 per slice. The sizes
below cover far longer memory latencies at the full rate.

==============================  ========  ===============  =====================
Resource                        Size      Rate per cycle   Latency covered
==============================  ========  ===============  =====================
Tracker entries per slice       128       0.25             512 cycles (256 at 64)
Read-return lines per port      64        0.25             256 cycles
Sequence slots per port         64        0.25             256 cycles
Write-buffer lines per slice    64        0.125            512 cycles
==============================  ========  ===============  =====================

12.8 Park queue
---------------

With about 8 lines live per slice at the target rate, spread over 32 sets of
four ways, a full set is rare. The park queue of four covers bursts to one
set without stopping the lookups of other sets, and a full park queue stops
only the lookups of its slice.

12.9 SRAM derates and hold buffers
----------------------------------

The SRAM Liberty views are typical only. The kit's own cells are 1.3 to 1.5
times slower at SS than at TT and about 0.8 times as slow at FF. The SDC
therefore derates the SRAM arcs by 1.4 late at SS and by 0.8 early at FF,
more than the 10% that sign-off asks for on typical-only instances. The
resulting values are listed below.

===========================  ===========  ===========  ===========
Arc                          TT (ps)      SS (ps)      FF (ps)
===========================  ===========  ===========  ===========
Clock to output              218          305          174
Setup                        50           70           50
Hold                         50           50           50
===========================  ===========  ===========  ===========

The 50-ps hold time needs delay on the SRAM inputs at FF. With the 8-ps hold
uncertainty, data must arrive 58 ps after the SRAM clock. The kit's FF tables
give a scan flop about 38 to 45 ps of clock to output at light load, and a
``BUFx2`` about 13 to 19 ps, so an input driven straight from a flop needs
one or two buffers. A slice has 813 SRAM input pins (4 x 53, 73 and
2 x 264). The cell and area budgets count one buffer on each, about 800
buffers or 60 um2. A second buffer on each would add about 800 cells and
60 um2 per slice. The halos leave room for up to five buffers on each pin.
The routed layouts need fewer, because most SRAM inputs are driven through
logic and wire: 31 hold cells at the slice's SRAM inputs and 8 at the
top's (run r31).

12.10 Clock insertion, hold and margins
---------------------------------------

A port's minimum delay of 0 counts from the mean clock arrival at the
registers, which the SDC names as one register's clock pin. The hold check
of an input sets the early arrival at that pin against the late arrival at
the capturing register, and the two share no part of the tree for which the
timer gives credit. The 5% OCV alone therefore opens about a tenth of the
insertion delay between them. Scan hops and short register paths see the
same spread on the part of the tree that their two registers do not share.
The hold cells follow from the insertion delay, so it is derived first.

The top's registers must sit at the mean arrival of the slice's registers,
which is the arrival at the slice pin plus the slice's own insertion
(section 5). The top's insertion is therefore the larger of what its own
register tree needs and the fastest arrival at the farthest slice pin plus
the slice's insertion. The figures are listed below, at SS, as the
clock-tree stage estimates them. The routed trees come out about 20 ps
later (section 5).

=============================================  ==============  =====================
Term                                           SS (ps)         Source
=============================================  ==============  =====================
Top register tree alone, tree builder          264 to 286      trial, run r20
Slice pins, 103 to 227 um from ``core_clk``     about 130       tree builder, run r22
Slice insertion, mean at its registers         221             run r24
Top insertion, larger of 275 and 130 + 221     about 350       derived
Top insertion, mean at the clock-tree stage    341             run r24
=============================================  ==============  =====================

A stage of ``BUFx16f`` driving 150 um of M5 takes 40 to 45 ps at SS, so
the two farthest slice pins, 208 and 227 um from the clock pin, need a root
and two such stages, and a branch of the project's own would gain no more
than 10 ps over the tree builder's. The slice's insertion is the term that
sets the top. A slice tree of leaves of 32 registers under buffers of eight
branches needs three levels above about 250 leaves, and the strobe registers
take their clock gate in place of one of them, so five stages of 30 to 35
ps, about 160 ps in all, would serve its 93 x 184 um outline. The tree
builder built 7 levels and 221 to 308 ps in every setting tried (cluster
size and diameter, buffer sizes, slew aim, skew limit and timing-driven or
not, run r20), and taking out a chain of single buffers at its root saved
12 ps. A 160-ps slice tree would bring the top to about 290 ps and the OCV
spread down by another 6 ps at SS. It was not built, because the hold cells
met their aim without it.

The OCV spread that the port hold checks see, and the hold cells that each
class needs, are listed below. An input needs from the pin to its register
the spread, the 8-ps hold uncertainty and 6 to 8 ps of hold time, and its
port buffer gives 12 to 20 ps, so each core input bit needs about one delay
cell. The west pass-through strip is clocked 35 ps ahead of the mean, which
covers most of the spread, so a ``pt_din`` bit needs a cell only where its
port buffer is fast.

=============================  =========================  ===========  ===========
Class                          Derived need               r19          r24
=============================  =========================  ===========  ===========
OCV spread at SS and FF        0.1 of the insertion       41 / 25 ps   34 / 20 ps
Input ports                    up to one a core input     3,020        1,221
                               bit (1,146), few on
                               ``pt_din`` (576)
Slice pins                     none (+27 ps at FF, flat)  0            0
SRAM pins                      few, hung on their leaf    25           13
Crossings core and Lite        none once balanced         112          2
Scan hops                      few once ordered by leaf   2,130        32
Other register paths           short paths across leaves  1,368        380
Top, all                                                  6,655        1,648
Slice, all                                                1,862        222
=============================  =========================  ===========  ===========

The repairs before routing stop at the misses (a hold margin of -0.5 ps).
With a margin of +5 ps the repair went on padding endpoints that already
met it: at the top's global routing 2,600 of 3,600 delay cells went in
after every endpoint was above +3.3 ps (run r20). At the top the repair at
global routing keeps a margin of -25 ps, because it still put about eight
buffers in front of each of 165 input endpoints that missed by up to 18 ps
(run r22). The slice does the same since run r28, where a hold buffer of
that repair on the write buffer's data-ready input took its setup to
+47.8 ps at SS. The tree stage's hold repair leaves +62.5 ps of setup on
every path that it pads. A last stage on the routed database of each level
(``flow/scripts/eco_hold.tcl``) times it on sign-off's extraction and puts
one delay cell in front of each endpoint under 7 ps at a register or an
SRAM input, for up to three rounds in the slice and four at the top. The
flow's own extraction read the ports' hold 3 to 4 ps better than sign-off
(run r21). The ECO added 2 cells in the slice and 38 at the top (run r24).
Flat timing read the slice's own paths up to 0.5 ps worse than the slice
alone (run r11), so the 7 ps keep the +5 ps that each level holds at FF.

12.11 Spare cells
-----------------

The reach of a kind of change is the distance at which its new nets still
meet setup at SS with the specification's +62.5 ps on the paths that they
join. It was timed with slews propagated by ``make spare-timing-LEVEL``
(``flow/scripts/spare_timing.tcl``), which builds each change from real
groups of the placed layout in a session that saves nothing. It uses the
kit's SS Liberty, the level's constraints with ideal clocks and the
platform's wire estimate of 32 ohm/um and 0.17 fF/um.

A qualifier puts a group's ``NAND2xp5`` and ``INVx1`` between a
register's D net and its D pin. The net then runs to the group and the
change runs back. The script timed it on up to 150 registers sampled
evenly over the level, each with a group within 3 um of the distance
given. Kept is the share of those registers whose path still had the
floor after the change. The slack needed is the floor plus the most that
the change added, and the share with it is that of all the level's
registers. The slice's figures (run r28, 8,050 registers) are listed
below.

========  =========  =============  ===========  ============  =======  ======
Distance  Registers  Added, median  Added, most  Slack needed  Share    Kept
========  =========  =============  ===========  ============  =======  ======
0 um      34         59.4 ps        82.9 ps      145.4 ps      99.1%    100%
8 um      75         90.7 ps        143.3 ps     205.8 ps      88.1%    100%
16 um     90         134.4 ps       181.9 ps     244.4 ps      84.0%    75.6%
24 um     95         180.3 ps       263.8 ps     326.3 ps      78.5%    77.9%
32 um     104        221.3 ps       288.5 ps     351.0 ps      77.4%    71.2%
========  =========  =============  ===========  ============  =======  ======

A one-group change 24 um away therefore keeps the floor on about 78% of
the slice's registers. At the top, where most paths have more slack, it
kept the floor on 99.3% of the 150 registers sampled at 24 um and on
97.3% at 32 um, where it added up to 345 ps (run r31, on the top's
placement of release 1.2; run r28 gave 100% and 96.7%). Of the slice's registers with less
than 326 ps, most are the write buffer's output registers, whose paths
start at the SRAMs and the memory-port handshake, and the others are
mostly in the ready queue and the dispatch. The tiles at the allocate and
tracker logic put nine groups within about 4 um of those units. Groups
near enough for every register by its own slack would take about 518 more
groups in the slice (a greedy cover on the same placement), or about
1,150 um2, and the slice would pass 54%. The grid therefore stays at
24 um, and a change on a path with less slack takes a group nearer than
the grid gives or is not a metal-only change. This limit is listed in
signoff/pending.

The grid's pitch was set to the smallest number of groups that met every
reach in the slice. Trial placements at the first placed slice of run r27
gave 48 groups at a pitch of 21.6 um, 45 at 23.76 um and 50 at 25.92 um.
The slice took 23.76 um, and the top the same.

A saturating 16-bit counter is built in one tile. The bits' toggle terms
come from a prefix AND of the bits in four levels of two-input gates,
so that no carry ripples. The registered enable is gated with the all-ones
term for saturation, and a ``BUFx4f`` spreads the gated enable to the 16
toggle gates. Each bit then has its XOR and its reset NOR. Its longest
path, built from a tile's own cells with each stage driving the inputs
that it drives in the counter, arrived at 539 ps and kept +628 ps at SS in
the slice (+632 ps at the top in run r31). A ripple carry from the same cells takes
70 to 85 ps a stage at SS and cannot close 16 stages in the cycle.

The counter's enable comes from a register of the level through the
``BUFx4f`` of the groups on its way, in hops of at most 36 um where logic
lies. From the slice's register farthest from the allocate tile
(191.6 um), seven hops arrived at 453 ps with +719 ps of slack. At the
top, 14 hops over 348 um arrived at 700 ps with +471 ps (run r31). That
is about 2.4 ps per um in the slice and 2.0 at the top, so the counter's reach is set
at 200 um, where an event net that arrives by about 700 ps keeps the
floor. The count leaves the tile from its flops and reaches the logic that
reads it in about the same time.

A group adds 2.23 um2 and a tile 20 um2. The spares count toward the
slice's 54% like every other cell.

13 Cell list
============

The set-up script derives the restricted list from the installed kit, and
the flow uses it in synthesis, placement, clock tree, repair and ECO. It
removes the following cells.

* Every SLVT sequential cell (flops, latches and clock gates).
* Every logic cell of drive 0.33 or weaker (``xp33``, ``xp25``, ``xp2``).
  The kit's weakest drive is read as its minimum-drive ladder, which
  includes the few cells below 0.33.
* Every AND-OR or OR-AND gate with three three-input groups (``AO333``,
  ``OA333``, ``AOI333``, ``OAI333``).

Clock-tree buffers, inverters and clock gates are RVT or LVT. Nothing is
added, so the kit's decks apply unchanged. A report script counts, per level,
the instances off the list (target 0, the clock tree included) and the SLVT
share.

14 Verification
===============

14.1 Protocol models
--------------------

The ordering protocol is a main job of the block, so it is model-checked in
Murphi before the slice RTL is written. The message model covers requests,
dispatch, completion, the early response and the barrier, at the smallest
size at which requests collide (one slice, one set of one way, two lines,
three tracker entries, a park queue of two, two ports). A message that a
state does not expect is an error. The pipeline model covers the slice cycle
by cycle, with the table, the tracker, the park queue, the link updates, both
table updates in flight, the dispatch bypass and the table clear, and only
the stalls and bypasses stated here. Both check ownership (one request per
line at the memory controller), data, order and deadlock. Each model states
at its head what it leaves out.

Both models pass (``make model``, about three minutes on four threads). The
message model explores 8.9 million states, the pipeline model 2.1 million
at one set of two ways and 0.19 million at one way with a park queue of two.
Each check was seen to fail on a deliberately broken rule. The models found
no fault in the plan, but they fixed the following rules, which the RTL keeps.

* A full park queue stops only new lookups. A parked request woken by a
  retire still starts its lookup, ahead of the request queue, or the slice
  deadlocks.
* A retire that clears a way gives the park queue one wake. The woken
  request stays at the head of the queue until its allocate succeeds.
* Every request to a set with parked requests parks behind them, hits
  included, to keep the order of each line.
* The allocate takes a retire update in flight as its read data for that
  way. When the allocate writes that way, the retire update is dropped,
  since the allocate's word already holds the decrement.
* The retire reads a way only in a cycle without a lookup read, on a way
  that neither the allocate nor a retire update writes, and only with no
  other retire update in flight.
* The table count decides whether a line has a successor. The successor
  comes from a queued link update to the retiring entry's row, else from the
  row itself, and a link write to that row after the retire read it updates
  the retire's copy.
* An entry is not reused while a link update to it is queued.

14.2 Testbench
--------------

A transaction-level reference model in SystemVerilog predicts every port.
The self-checking top-level testbench is written from the Hawkshead-PoS
interface by another author than the RTL, and the slices are tested where
they stand. Its runs are listed in the Hawkshead-PoS design review with the
findings that they cover. The workload run measures ``requests_per_kcycle``
as the interface defines it and gives the activity for power. A directed run
on an idle block measures ``first_dispatch_cycles``. Both runs fail when
their figure misses its goal. Faults that the bench once missed, or caught
in one case only, are kept as patches in tests/cases/ (``bench_*.patch``).
``make test-bench`` applies each to a copy of the RTL and requires its run
to fail in every case written for it.

14.3 Own checks
---------------

Besides the sign-off command, the project's own scripts cover the items
below. Their results on the routed layouts of release 1.3 are in run
record r37.

=============================  ==================================  ============================
Check                          Target                              Command
=============================  ==================================  ============================
Scan shift                     Every chain shifts a pattern with   ``make scan-shift``
                               its derived length and parity
Four-state reset               No valid or ready unknown after     ``make four-state``
                               each reset, RTL and netlists
Flat timing                    No negative setup or hold slack,    ``make flat-timing``
                               both modes, SS and FF, both levels
                               with their extracted parasitics
Cell list and SLVT share       No off-list instance, SLVT at most  ``make cells``
                               25%, on the routed layouts
Floorplan and scan targets     Utilization, keep-outs, pin sides,  ``make check-routed-LEVEL``
                               macro orientation, chains, layers
Timing models                  Model against flat timing by slice  ``make model-compare``
                               pin class, SS, TT and FF
=============================  ==================================  ============================

Each of them was seen to fail on a bad input (``make test-scan-shift``,
``make test-four-state``, ``make test-flat-timing``, ``make
test-model-timing`` and ``make test-cell-report``). The model comparison
gives figures and no verdict. The cell-list report and the floorplan and
placement checks on the placed slice also run in continuous integration.

14.4 RTL freeze
---------------

The RTL is frozen at commit 6541b23, the last change to rtl/, which adds
the read-error register of release 1.3 (section 15.6). Release 1.2's RTL
was frozen at commit 1bc76e2 and is rebuilt from rtl/ by ``make
release-rtl``. From freeze on, an RTL change needs a reason from a report,
a review or a failing test, and line and branch coverage run in continuous
integration with the bench.

15 Spare cells
==============

Both levels carry groups of spare cells, so that a change found after the
base layers are made can be built in metal only. The spares are placed
with the logic, tied off but for the flops' clock and scan pins, and kept
from every repair of the flow. The plan
is ``flow/spares.plan``, and its derivation is given in section 12.11.

15.1 Groups
-----------

Every group holds the cells below, all RVT from the restricted list and
all of types that the level's own netlist uses. The design's registers are
``SDFHx1`` scan flops with a synchronous reset built in front of ``D``, so
the spare flop is the same cell and a reset takes one of the group's gates.
The kit has no mux cell, and synthesis builds the design's muxes from
``OAI22`` and ``AOI22``, so those serve as the group's muxes. No spare flop
is SLVT.

=========================  =====  ======  ============================================
Cell                       Count  Class   Use in a change
=========================  =====  ======  ============================================
``SDFHx1_ASAP7_75t_R``     2      flop    register bit, counter bit
``XOR2xp5_ASAP7_75t_R``    1      xor     counter bit, compare
``XNOR2xp5_ASAP7_75t_R``   1      xor     counter bit, compare
``NAND2xp5_ASAP7_75t_R``   3      nand    enable, qualifier, carry
``NOR2xp67_ASAP7_75t_R``   3      nor     synchronous reset, qualifier, carry
``AOI21xp5_ASAP7_75t_R``   1      aoi     condition with an override
``OAI21xp5_ASAP7_75t_R``   1      aoi     condition with an override
``AOI22xp5_ASAP7_75t_R``   1      aoi     read-data bit-slice, mux
``OAI22xp5_ASAP7_75t_R``   1      aoi     write-enable mux
``INVx1_ASAP7_75t_R``      4      inv     inverted condition, polarity
``BUFx2_ASAP7_75t_R``      2      buf     hold fix
``BUFx4f_ASAP7_75t_R``     1      buf     setup fix on a long net
``TIELOx1_ASAP7_75t_R``    1      tie     holds every input of the group low
=========================  =====  ======  ============================================

A group has 22 cells and 2.23 um2. Its cells carry the prefix
``spare_gNNN_`` with the group's number, followed by the class and an
index (``spare_g012_nand2``). Every gate input and each flop's ``D`` is on
the group's tie net ``spare_gNNN_low``, and every gate output is left
open. The flops are sinks of the clock tree and links of the scan chains
(section 15.4). The spares are ``dont_touch``, so repair and resizing
neither remove nor use them, and the spare report fails on a spare whose
cell is not the plan's.

15.2 Kinds of change
--------------------

The plan is sized for the changes below, taken from this design. Each
kind needs the cells listed, and the groups that one change takes follow
from the group's scarcest class. The reach is the distance within which
the groups must hold those cells for every logic cell of the level.

==============  ==============================================  =======================================  ======  ==========
Kind            Example in this design                          Cells                                    Groups  Reach
==============  ==============================================  =======================================  ======  ==========
register bit    a bit added to the Lite CONTROL register or a   1 flop, 2 AOI/OAI (write mux and          1       24 um
                control flag of the slice, with its read-data   read-data term), 1 NAND2, 1 NOR2
                bit-slice                                       (reset), 2 INV
counter         a saturating 16-bit event counter               17 flops (16 bits and the registered      9       200 um
                (``stat_`` or a Lite counter)                   enable), 16 XOR/XNOR, 25 NAND2, 27
                                                                NOR2, 14 AOI/OAI standing as NAND2 or
                                                                NOR2, 13 INV, 1 ``BUFx4f``
qualifier       an enable on a register, a qualifier on a       1 NAND2, 1 NOR2, 1 AOI/OAI, 1 INV         1       24 um
                handshake or an arbiter request, or an
                inverted condition
buffer fix      a hold or setup fix of up to three buffer       2 ``BUFx2``, 1 ``BUFx4f``                1       24 um
                stages at an endpoint
==============  ==============================================  =======================================  ======  ==========

A counter is built in one tile of nine abutted groups, so that its logic
runs on wires of a few um. An AOI or OAI stands in for a NAND2 or NOR2
with its inputs paired. The counter's reach is the distance from the logic
cell that gives its event to the nearest tile.

A counter read through the Lite port also takes one register-bit
bit-slice per bit read.

15.3 Placement
--------------

A stage of the flow places the groups after global placement
(``flow/scripts/spares.tcl``, the ``POST_GLOBAL_PLACE_TCL`` hook), and
detailed placement then legalizes them with the logic. Groups go to the
places below, in this order.

1. A tile of nine groups at each unit where changes are likeliest, at the
   logic cell nearest the mean place of the unit's named cells
   (``SPARE_HOTSPOTS`` of each level's ``config.mk``). The tile's groups
   are stacked in 18 rows, about 4.1 x 4.9 um.
2. One group in each square of a 23.76 um grid that holds logic, at the
   logic cell nearest the square's mean.
3. While a logic cell lies beyond the counter's reach less a margin of
   2 um for legalization, one more tile near it.
4. While a logic cell lies beyond a one-group kind's reach less the
   margin, one more group near it.

The same script runs again after the resize repair of placement and after
the clock tree's repair, before each detailed placement. It finds the
groups and tiles by name and adds groups only for the cells that those
repairs placed beyond reach. Groups keep 2 um away from the blockages, so
that the bands beside the SRAM pins stay free for the SRAM hold buffers. A
logic cell that no free place reaches takes a group on itself. At the top
these are the pass-through repeaters in the channels between the slices,
which lie under soft blockages. Every logic cell counts for the reach.

=================  ===============================================================================
Level              Units where changes are likeliest
=================  ===============================================================================
``pos_slice``      allocate and lookup (``u_match_table``); tracker and retire (``u_tracker``,
                   ``u_retire``, ``u_link_queue``)
``hawkshead_pos``  Lite registers (``u_lite_regs``, ``u_lite_slave``); memory port (``u_memory``);
                   response merge (``u_response0``, ``u_response1``)
=================  ===============================================================================

The groups of each level are counted below from its spare report on the
routed layouts of run r31. The shares are of the level's standard cells
without taps, fill and decap.

=================  ======  =====  =========  ==========  ==============  =============
Level              Groups  Tiles  Cells      Area (um2)  Share of cells  Share of area
=================  ======  =====  =========  ==========  ==============  =============
``pos_slice``      54      2      1,188      120.5       3.7%            2.4%
``hawkshead_pos``  230     6      5,060      513.1       10.2%           6.9%
=================  ======  =====  =========  ==========  ==============  =============

The top needs more groups for its size because its logic lies in bands,
strips and channels 12 to 60 um wide around the slices, and a 23.76 um
grid square that holds any of it takes a group. The pictures below show
the routed slice and top of run r31 with their groups in red
(``make picture``). The tiles are the large marks at the allocate and
tracker logic of the slice and at the Lite registers, the memory port and
the response merge of the top, where two more tiles serve the logic that
lies beyond 200 um of those.

.. image:: images/pos_slice_spares.png
   :width: 240

.. image:: images/hawkshead_pos_spares.png
   :width: 600

The spares count toward utilization, the cell list and the SLVT share like
every other cell. The slice routes at 53.61% (run r31), within the 54% of
the specification and the outline of section 12.1.

15.4 Clock and scan of a spare flop
-----------------------------------

Each spare flop is clocked and scanned like a register of its level, so
that the scan shift through every chain counts and shifts it, and a change
that uses the flop keeps its scan test. The plan first tied the flops'
clocks, but the scan shift fails on a scan flop that no clock port reaches
(design review, DR-32). Once the tree stands, the flow hangs each spare flop
on the tree (``flow/scripts/spare_flops.tcl``, in the tree stage before the
chains are stitched again by leaf) by these rules:

* The spare clocks are the chained clocks: ``core_clk`` in the slice, and
  ``core_clk``, ``lite_clk`` and ``pt_clk`` at the top (``SPARE_CLOCKS``).
  The groups in the pass-through strips take ``pt_clk``: with the two
  others alone they hung up to 197 um from their leaf.
* A flop takes the nearest ungated, non-inverting leaf of a spare clock
  within 30 um (``SPARE_LEAF_REACH``) that has fewer sinks than the
  largest leaf that the tree builder made for that clock, and takes at most
  four spare flops (``SPARE_NET_FLOPS``). A flop adds its 0.6-fF clock pin
  and a few um of wire, so four make the leaf about 2 ps later at SS.
* No flop hangs behind a clock gate. Such a flop holds its state while the
  gate is shut, and sign-off's equivalence check could not decide its next
  state.
* A flop with no such leaf in reach takes a spare leaf, a ``BUFx4f``
  (``SPARE_LEAF_CELL``) for up to eight flops within 30 um, fed from the
  nearest net that drives clock gates, so that it is clocked about as late
  as the gated leaves about it. Most of the top's registers lie behind
  clock gates (7,534 of 9,380 on ``core_clk``), so more than half of its spare
  flops take spare leaves. A feed net takes at most two spare leaves
  (``SPARE_FEED_LEAVES``), and where the feed lies more than 40 um away the
  leaf is fed through ``BUFx4f`` repeaters about 40 um apart, the first
  beside the feed and each at the logic cell nearest to its point on the
  way (``SPARE_FEED_REACH``), so that no long wire loads a feed or slows a
  spare flop's clock edge, and the repeaters lie where the groups reach. Such a leaf comes later than the
  gated leaves about it, and since the chains are stitched by leaf, one
  link a leaf sees that skew.
* The flop takes the scan enable of its nearest register of the same clock
  and goes into that register's chain just ahead of it. No spare flop ends
  or begins a chain, since the scan ports' budgets count from the mean
  arrival: one that ended the ``pt_clk`` chain missed the scan output's
  budget by 185 ps at SS, and one on a repeated leaf that began the
  ``core_clk`` chain lay 64.8 ps after the mean, against 62.5 ps of port
  skew.
* Once stitched, the flops are ``dont_touch``, and groups placed by the
  tree stage's later repair are hung at once.

The tree is built without the spares, so they move none of its branches:
given to the tree builder, the flops took the top's hold buffers before
routing from 1,543 to 2,211 and, with those on ``pt_clk``, to 2,673 (run
r31). The spare flops as hung are listed below (run r31). Their power is
the sign-off ``power`` check's instance list at TT on the workload, and the
hold cells are those of the routed layout. The top with the same slice views
and its spare flops tied was laid out once for the comparison. Distances
run between cell origins, in x plus y.

=========================================  ================  ================
Figure                                     ``pos_slice``     ``hawkshead_pos``
=========================================  ================  ================
Spare flops                                108               460
On leaves of the tree builder              107 on 46 leaves  210 on 91 leaves
On spare leaves                            1 on 1            250 on 50
Spare leaves fed through repeaters         0                 36, with 127
                                                             repeaters
Farthest flop from its leaf's nearest      25.8 um           32.0 um
other cell, leaves of the tree builder
Farthest flop from its spare leaf's        1.0 um            36.5 um
buffer
Clock power of the spare flops             0.105 mW (0.27%)  0.465 mW (0.22%)
Power of the spare leaves and repeaters    0.002 mW          0.687 mW (0.33%)
Hold cells, spare flops tied               --                1,648
Hold cells, spare flops hung               131               1,495
=========================================  ================  ================

A change that uses a spare flop joins its ``D`` and ``QN`` to the change's
nets and keeps its clock, scan enable and chain link, so the flop and the
logic in front of it stay under scan test. ``QN`` then feeds both the
change and the next flop's ``SI``. A used flop keeps the leaf where it hangs, since the clock tree is part of
the base, so a change that needs more flops of one clock than hang within
reach is not a metal-only change. The scan shift simulation takes each
chain's length and parity from the netlist, so it checks the chains of a
change without a change of its own.

15.5 Metal-only changes
-----------------------

The routed database of each level is kept as the start of a later change
(``make base``): ``build/base/LEVEL/LEVEL.odb``, with its DEF, netlist and
GDS beside it. rtl/ holds the RTL of the latest change of function, and
``eco/read_error.patch`` holds that change against release 1.2.
``make release-rtl`` takes the patch back out of a copy of rtl/ in
``build/release_1_2``, and the top's base layers are synthesized from that
copy, so that the start is built again byte for byte. ``make base`` compares each file with the sums
in ``views/LEVEL/LEVEL.base.sha256``, and ``make signoff`` runs it. The
change itself is a script on that database. It moves no cell and adds
none, so that sign-off's frozen check on the base layers holds. It
disconnects the spares' inputs from their tie nets, joins the spares into
the nets of the change and routes the touched nets again. A change inside
the slice changes the partition, so all four instances change alike.

15.6 Read-error change
----------------------

Release 1.3 adds ERROR bit 2 and READ_ERROR_COUNT (interface, sections 5.4
and 6.3) in metal only, on release 1.2's routed top. The slice does not
change. In the RTL, a memory read error is an R beat whose registered
``rresp`` has bit 1 set. It is registered once more in ``u_lite_regs``
(``read_error_q``) and counted in a 16-bit saturating counter, which the
clear of ERROR bit 2 and the core reset set to 0. ERROR bit 2 is the OR of
the counter's bits, so the two always agree. The Lite slave keeps a third
write-data bit and a third clear bit for its command. The new read fields
are decoded after release 1.2's map in the read mux, so that the old mux
stays as it was and the change sits on its output.

The change is built by a scripted stage (``flow/eco.mk``) in the steps
below. Each step's output is a file, and the stage repeats exactly at a
fixed thread count.

1. Synthesis of the changed RTL, with the operators that it shares with
   release 1.2 built as they were (``build/hawkshead_pos/eco/synth``).
   This netlist is sign-off's ``synth`` for ``equiv``. The RTL decodes the
   added read and write fields after release 1.2's map, so that the old
   decode stays a net of this netlist.
2. ``flow/scripts/eco_cones.py`` compares the new netlist with the routed
   base by register name. Each register's D function, each macro input and
   each output is simulated in both netlists on 65,536 patterns, from the
   same random register states and inputs, in segments in which a bit is 1
   with a chance of 1/16 to 15/16. A register whose function differs, a
   register that only the new netlist has, and every register that new
   registers reach through logic are changed. A register of the base that
   the new netlist lacks stops the script.
3. A net of the base whose loads can all move to one net of the new
   netlist is rewired where the move is proved, endpoint by endpoint, over
   every combination of the registers and inputs behind it. The write
   decode's change is one such net, and six registers take it.
4. The fan-in cone of each other changed register is taken from the new
   netlist and cut at every net whose values equal, or are the inverse of,
   a net of the base. Registers, inputs and macro outputs are the base's by
   name. Where the register exists in the base and the patterns show its
   change, a net of the cone is also cut where the base's old D net can take
   its place. Every cut with at most 24 registers and inputs behind it is
   proved over every combination of them, the others on a second set of
   patterns, and a refuted cut is dropped and the cones are taken again.
   Nets that the new registers reach are never cut.
5. The cones are mapped onto the spare groups' logic masters by synthesis
   (``tools/eco_map.tcl``) at a period of 450 ps, with the base's nets a
   third of the period late and an old D net two thirds. The counter and
   its event register are mapped apart at 300 ps, again with the masters
   that the Lite tile lacks made dearer, until the tile holds them.
6. The counter takes the Lite tile's cells. The other cells are picked
   outward from the base's pins, each at the mean of the pins and picked
   cells that it joins, and take the free spare of their master nearest to
   it. The new registers take spare flops of their own clock, which stay on
   the leaves where they hang. A net whose estimated load passes its
   driver's limit (4 fF for a group's gate, 10 fF for ``BUFx2``) gets a spare
   buffer beside the driver, the most overloaded first, and one more every
   60 um on the way to far loads.
7. The script writes ``eco/hawkshead_pos.eco``: each spare used, with its
   master and its pins' nets, and each existing pin that moves. It then
   applies the file to the base netlist and simulates the result against
   the new netlist on a third set of patterns, and stops at any endpoint
   that differs. The committed file must equal the one written again
   (``make eco-file``).
8. ``flow/scripts/eco_apply.tcl`` makes the connections on the base
   database, removes the wiring of every net whose pins changed, and routes
   those nets by incremental global routing and detailed routing. It stops
   if any cell moved, changed or went missing, or if a net other than the
   change's own is missing. The result is ``6_1_fill.odb`` of the flow
   variant ``eco``, which the flow's final report and GDS merge finish as
   for the base.

After a change, the spare report lists the groups and cells that the
change used, and fails on a used gate with an input still on its tie net,
as well as on a spare that is not the plan's. The reach of each kind is
judged on the spares left. A kind that the change has left beyond its
reach somewhere is marked SPENT, with the share of logic cells that keep
it, and does not fail, since the change spent those spares by design.

Sign-off's ``frozen`` check holds the final top to the base's DEF with the
base layers, pins, outline and clock tree kept and the supply layers M8 and
M9 and their vias unchanged. ``equiv`` compares the final netlist with the
changed RTL's netlist and ``rtl`` with the changed RTL. The slice keeps
release 1.2's layout, and its sign-off holds its netlist, ports and clock
tree to release 1.2's netlist.

Measured against section 12.11 (run r35), the counter held to the plan: it
sits in the Lite tile and keeps +255.7 ps to +413.8 ps, and the event,
registered after 215 um of hops, keeps +689.4 ps. The read-data and write
decode paths added 217 to 627 ps, above the 264 ps that the reach table
gives a one-group change at 24 um, because the change took 346 spares in
38 groups around the Lite registers. They kept the floor, the worst at
+62.6 ps, since they had 650 to 800 ps before.
