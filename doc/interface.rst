.. ============================================================================
.. interface.rst : ports, registers and ordering rules
.. ============================================================================

==========================
Hawkshead-PoS interface
==========================

1 Block
=======

Hawkshead-PoS (``hawkshead_pos``) serializes every read and write to the range
of one memory controller per 64-byte line. Two AXI4 slave ports from the
coherent mesh (``s0_axi_``, ``s1_axi_``) feed the block, and one AXI4 master
port (``m_axi_``) leads to the memory controller. A write is answered on its
ingress port as soon as its data is held in the block. An AXI4-Lite slave port
(``s_axil_``) holds control, barrier, status and event counters. A 576-bit
pass-through on its own clock crosses the block with a fixed latency of two
cycles.

This document gives what is seen at the ports and registers. The internal
organization is given in the Hawkshead-PoS specification. All signals are
active high unless their name ends in ``_n``. A transfer on any valid and ready
pair takes place at a rising clock edge at which both are high, as in the
AMBA AXI protocol specification.

2 Ports of hawkshead_pos
========================

2.1 Clocks, resets and scan
---------------------------

The clock, reset and scan ports are listed below. Section 7 gives the reset
behaviour.

=============  ===  =====  ======================================================
Port           Dir  Width  Description
=============  ===  =====  ======================================================
core_clk       in   1      Core clock, 1.25 ns (800 MHz)
core_rst_n     in   1      Core reset, also the reset of the three AXI4 ports
lite_clk       in   1      Lite clock, 2.5 ns, ``core_clk`` divided by two
lite_rst_n     in   1      Lite reset
pt_clk         in   1      Pass-through clock, 1.0 ns, asynchronous to the others
pt_rst_n       in   1      Pass-through reset
scan_en        in   1      Scan shift enable, 0 in functional operation
test_mode      in   1      Test mode, 0 in functional operation
scan_in        in   7      Scan chain inputs
scan_out       out  7      Scan chain outputs
=============  ===  =====  ======================================================

Every rising edge of ``lite_clk`` coincides with a rising edge of
``core_clk`` at the pins. ``scan_en`` and ``test_mode`` must be held at 0 in
functional operation. ``scan_out`` is then of no meaning and is not checked.
Chain 0 holds the top's core domain, chain 1 the Lite registers, chain 2 the
pass-through, and chains 3 to 6 the slices ``u_slice0`` to ``u_slice3``.

2.2 Ingress ports
-----------------

Each ingress port is an AXI4 slave on ``core_clk`` with a 40-bit address,
256-bit data and a 12-bit ID. The signals of ``s0_axi_`` are listed below, and
``s1_axi_`` has the same signals. The lock, cache, protection, QoS, region and
user signals are not present, and a master's own are left unconnected.

================  ===  =====  ==================================================
Port              Dir  Width  Description
================  ===  =====  ==================================================
s0_axi_awid       in   12     Write ID
s0_axi_awaddr     in   40     Write byte address
s0_axi_awlen      in   8      Write burst length minus one
s0_axi_awsize     in   3      Write beat size
s0_axi_awburst    in   2      Write burst type
s0_axi_awvalid    in   1      Write address valid
s0_axi_awready    out  1      Write address ready
s0_axi_wdata      in   256    Write data
s0_axi_wstrb      in   32     Write byte strobes
s0_axi_wlast      in   1      Last write beat of the burst
s0_axi_wvalid     in   1      Write data valid
s0_axi_wready     out  1      Write data ready
s0_axi_bid        out  12     Response ID, equal to ``awid``
s0_axi_bresp      out  2      Write response
s0_axi_bvalid     out  1      Write response valid
s0_axi_bready     in   1      Write response ready
s0_axi_arid       in   12     Read ID
s0_axi_araddr     in   40     Read byte address
s0_axi_arlen      in   8      Read burst length minus one
s0_axi_arsize     in   3      Read beat size
s0_axi_arburst    in   2      Read burst type
s0_axi_arvalid    in   1      Read address valid
s0_axi_arready    out  1      Read address ready
s0_axi_rid        out  12     Read ID, equal to ``arid``
s0_axi_rdata      out  256    Read data
s0_axi_rresp      out  2      Read response
s0_axi_rlast      out  1      Last read beat of the burst
s0_axi_rvalid     out  1      Read data valid
s0_axi_rready     in   1      Read data ready
================  ===  =====  ==================================================

2.3 Memory-controller port
--------------------------

The memory-controller port is an AXI4 master on ``core_clk`` with a 40-bit
address, 256-bit data and a 16-bit ID. Its signals are listed below.

================  ===  =====  ==================================================
Port              Dir  Width  Description
================  ===  =====  ==================================================
m_axi_awid        out  16     Write memory ID (section 4.3)
m_axi_awaddr      out  40     Line address times 64
m_axi_awlen       out  8      Always 1
m_axi_awsize      out  3      Always 5
m_axi_awburst     out  2      Always INCR
m_axi_awvalid     out  1      Write address valid
m_axi_awready     in   1      Write address ready
m_axi_wdata       out  256    Write data
m_axi_wstrb       out  32     Write byte strobes
m_axi_wlast       out  1      Second beat of the line
m_axi_wvalid      out  1      Write data valid
m_axi_wready      in   1      Write data ready
m_axi_bid         in   16     Response ID
m_axi_bresp       in   2      Write response
m_axi_bvalid      in   1      Write response valid
m_axi_bready      out  1      High outside reset
m_axi_arid        out  16     Read memory ID (section 4.3)
m_axi_araddr      out  40     Line address times 64
m_axi_arlen       out  8      Always 1
m_axi_arsize      out  3      Always 5
m_axi_arburst     out  2      Always INCR
m_axi_arvalid     out  1      Read address valid
m_axi_arready     in   1      Read address ready
m_axi_rid         in   16     Read ID
m_axi_rdata       in   256    Read data
m_axi_rresp       in   2      Read response
m_axi_rlast       in   1      Second beat of the line
m_axi_rvalid      in   1      Read data valid
m_axi_rready      out  1      High outside reset
================  ===  =====  ==================================================

2.4 AXI4-Lite port
------------------

The AXI4-Lite port is a slave on ``lite_clk`` with a 12-bit address and 32-bit
data. Its signals are listed below. It has no protection signals.

================  ===  =====  ==================================================
Port              Dir  Width  Description
================  ===  =====  ==================================================
s_axil_awaddr     in   12     Write byte address
s_axil_awvalid    in   1      Write address valid
s_axil_awready    out  1      Write address ready
s_axil_wdata      in   32     Write data
s_axil_wstrb      in   4      Write byte strobes
s_axil_wvalid     in   1      Write data valid
s_axil_wready     out  1      Write data ready
s_axil_bresp      out  2      Write response
s_axil_bvalid     out  1      Write response valid
s_axil_bready     in   1      Write response ready
s_axil_araddr     in   12     Read byte address
s_axil_arvalid    in   1      Read address valid
s_axil_arready    out  1      Read address ready
s_axil_rdata      out  32     Read data
s_axil_rresp      out  2      Read response
s_axil_rvalid     out  1      Read data valid
s_axil_rready     in   1      Read data ready
================  ===  =====  ==================================================

2.5 Pass-through
----------------

The pass-through has one input and one output bus on ``pt_clk``. It has no
handshake.

================  ===  =====  ==================================================
Port              Dir  Width  Description
================  ===  =====  ==================================================
pt_din            in   576    Data sampled at every rising edge of ``pt_clk``
pt_dout           out  576    ``pt_din`` two cycles later
================  ===  =====  ==================================================

A value that is on ``pt_din`` at rising edge *n* of ``pt_clk`` is driven on
``pt_dout`` from edge *n* + 1 until edge *n* + 2, so the latency is exactly two
cycles. Section 7.4 gives the value during and after ``pt_rst_n``.

3 Ingress transfers
===================

3.1 Burst rules
---------------

A burst must stay inside one 64-byte line. The line address is byte address
bits [39:6], and address bit 5 selects the half of the line (0 for the lower
32 bytes). Address bits [4:0] select nothing. The bursts in the table below
are legal on both the read and the write channels. Every other burst is
answered with SLVERR (section 3.4).

=======  =======  =====  ===========  ===========================================
AxSIZE   AxBURST  AxLEN  Address [5]  Beats
=======  =======  =====  ===========  ===========================================
5        INCR     0      0 or 1       One beat, the half at address bit 5
5        INCR     1      0            Lower half, then upper half
5        WRAP     1      0            Lower half, then upper half
5        WRAP     1      1            Upper half, then lower half
0 to 4   INCR     0      0 or 1       One narrow beat, the half at address bit 5
=======  =======  =====  ===========  ===========================================

A narrow beat is handled as a 32-byte beat of its half. Its write strobes
select the bytes written, and a narrow read returns the full 32 bytes of the
half. Write strobes are taken as given on every beat, and a write with all
strobes clear is legal and writes nothing. A master must set ``wlast`` on the
last beat of every burst as AXI4 requires.

3.2 Reads
---------

A legal read returns the beats of its burst in the order of section 3.1, with
``rlast`` on the last. ``rid`` equals the read's ``arid``. Each beat carries
the data of its half as read from the memory controller, and its ``rresp`` is
the ``m_axi_rresp`` of the memory beat that carried that half. Read data is
never taken from a buffered write (section 5.2).

Reads are answered on each port in the order of their AR handshakes, whatever
their IDs and slices. This order is stricter than AXI4 requires. The beats of
one read are never interleaved with those of another, but ``rvalid`` may fall
between them.

3.3 Writes and the early response
---------------------------------

The W beats of a port belong to its writes in AW order. ``wready`` may stay
low until the write's AW has been accepted and forwarded inside the block, so
a master must not wait for ``wready`` before it drives ``awvalid``.

A legal write is answered with ``bresp`` OKAY as soon as the write holds its
place in the order of its line and both halves of its line are held in the
block. The response never comes before the handshake of the write's last W
beat. ``bid`` equals the write's ``awid``. Responses are given on each port in
the order of the AW handshakes, whatever their IDs and slices.

Every write goes to the memory controller as one whole line (section 4.2). A
one-beat write sends the other half with all strobes clear. A write that
fails at the memory controller after its OKAY is reported in the ERROR
register (section 6.3), because its ingress response has already been given.

3.4 Illegal bursts
------------------

A burst outside the table of section 3.1 is not forwarded to a slice and does
not reach the memory controller. Examples are a FIXED burst, burst type 3, an
AxSIZE of 6 or 7, an AxLEN above 1, an INCR burst of two beats that starts in
the upper half, a WRAP burst of one beat and a narrow burst of more than one
beat. Such a burst is answered as follows:

* A read gets AxLEN + 1 beats with ``rresp`` SLVERR, ``rdata`` zero and
  ``rlast`` on the last beat, in the read order of its port.
* A write has its W beats accepted and discarded up to the beat with
  ``wlast``, and then gets ``bresp`` SLVERR, in the write order of its port.
* ERROR bit 1 is set before the first beat of the burst's response is
  presented.

An illegal burst is not counted by the READS and WRITES counters, and a
barrier does not wait for it (section 5.3).

3.5 Capacity
------------

The resources below bound what a master can have outstanding. A request that
finds its resource full waits in its ingress port, and the port's ready falls
once its input registers are full. The AR, AW and W channels of each port
have input registers for two transfers each, so a port can accept two W
beats ahead of the AW handshake of their write. The ready outputs can also
fall for other reasons, so a master must not expect a ready to stay high
while a resource has room.

=========================================================  ===================
Resource                                                   Size
=========================================================  ===================
Read-return lines per port, one for each read              64
Write sequence slots per port, one for each write          64
Writes per port waiting for W beats past the AW registers  4
Tracker entries per slice, one for each request            ``TRACKER_ENTRIES``
Write-buffer lines per slice, one for each write           64
=========================================================  ===================

``TRACKER_ENTRIES`` is a constant of the design between 64 and 128. Illegal
bursts take a line or a slot too, because they keep their place in their
port's order.

A read takes its read-return line when it leaves the AR input registers. It
gives the line back when its last beat is read out of the buffer into the R
output registers of its port, before the R handshake of that beat. These
registers hold up to three beats. When a line is given back, the read's last
beat and at most two beats before it on the port can therefore still wait for
``rready``, and the read 64 places later on the port can take the line and
reach the memory controller meanwhile (section 4.3). The data of the earlier
read is not affected.

A write takes its sequence slot when it leaves the AW input registers. It gives
the slot back when its B enters the B output register of its port, so the
slot can be taken again while that B waits for ``bready``.

A tracker entry is held from the request's arrival in its slice until the
slice has retired it, within the bound of section 5.4 after its completion
at the memory controller. A write-buffer line is held until both halves of
the write have been read out for the memory port. A slice that has no free
tracker entry or no free write-buffer line takes no request of either kind,
so a full write buffer also holds the reads to that slice. A request that waits for its slice
holds the later requests of the same channel of its port.

4 Memory-controller port
========================

4.1 Requests
------------

Every request on ``m_axi_`` moves one whole line. ``araddr`` and ``awaddr``
carry the line address times 64, with bits [5:0] zero. ``arlen`` and
``awlen`` are 1, ``arsize`` and ``awsize`` are 5, and ``arburst`` and
``awburst`` are INCR. AR and AW are arbitrated separately, so a read and a
write of different lines can be presented in the same cycle.

At most one request of a line is at the memory controller at any time. A
request of a line is presented only after the previous request of that line
has completed, that is after the handshake of its B, or of its R beat with
``rlast``.

4.2 Write beats
---------------

The W beats follow the AW order, two beats per write, with the lower half
first and ``wlast`` on the upper half. The first beat of a write is never
presented before its AW is presented, and it can be presented before the AW
handshake while ``awready`` is low, as AXI4 allows. Once the first beat of a
write has been accepted, its second beat is valid in the next cycle. A half
that the ingress burst did not write is sent with all strobes clear, and its
data is of no meaning. Bytes with a clear strobe carry no meaning in any
beat.

4.3 Memory ID
-------------

The 16-bit memory ID identifies the slice and tracker entry of a request and,
for a read, the line of the read-return buffer that takes its data. Its fields
are listed below.

=======  ==============  =====================================================
Bits     Field           Content
=======  ==============  =====================================================
[15:14]  slice           Slice of the line (section 5.1)
[13:7]   tracker index   Tracker entry of the request in its slice
[6]      port            Ingress port of a read, 0 for a write
[5:0]    return line     Read-return line of a read, 0 for a write
=======  ==============  =====================================================

No two requests at the memory controller carry the same ID on the same
channel. A slice names a tracker index in a new memory ID only after the
request that carried it before has completed at the memory controller. A port
names a return line in a new memory read ID only after the memory controller
has returned the R beat with ``rlast`` of the read that carried it before.

Each port numbers its 64 read-return lines as a ring. The first read
accepted on a port after a core reset takes line 0, and each later read of
that port takes the next line in the order of the AR handshakes, with line 0
following line 63. Illegal reads take a line too. A read can be accepted
while the read 64 before it still holds its line, and it then waits in its
ingress port until the line is given back (section 3.5). The port and return
line of a memory read therefore name the ingress read that it serves, and a
verifier can tell apart two reads of one line from one port by them. The
tracker index follows no order that the ports can rely on.

4.4 Responses from the memory controller
----------------------------------------

The memory controller must return exactly two R beats for each AR, with
``rlast`` on the second, and exactly one B for each AW, each with the ID of
its request. Responses of different IDs may come in any order, and the R
beats of different reads may be interleaved. The block tells the two beats of
a read apart by ``rlast`` alone, so the beat without ``rlast`` is taken as the
lower half. ``m_axi_rready`` and ``m_axi_bready`` are high in every cycle
outside reset, so the memory controller is never stalled by the block.

A ``bresp`` other than OKAY is reported in the ERROR register. An ``rresp``
other than OKAY is passed to the ingress R beat of that half (section 3.2),
and is also counted in READ_ERROR_COUNT (section 5.4).

5 Ordering
==========

5.1 Line, slice and set
-----------------------

Every request is ordered with the other requests of its line in one slice.
The slice of a line is the XOR of the 17 two-bit fields of the line address
*L* = address [39:6]::

    slice = L[1:0] ^ L[3:2] ^ L[5:4] ^ ... ^ L[33:32]

Within the slice, the set is *L* [4:0] and the tag is *L* [33:5]. A slice
holds at most four lines of one set at a time, since the table has four ways.
Further requests to a full set wait in a park queue of four entries, and
later requests to that set wait behind them, also when their line is held.
The parked requests of a set take the ways that the set frees in the order in
which they parked. While the park queue is full, the slice looks up no new
request, so requests to every set of that slice wait until a parked request
has taken a way. This changes timing and the counters only, never the
outcome.

5.2 Outcome where requests meet
-------------------------------

Every request of a line takes a place in one serial order of that line, which
is the order in which the line's slice looks the requests up. The memory
controller sees the requests of a line in that order, one at a time. A read
returns, for every byte of the halves it asks for, the memory's value with
every write before it in that order applied under its strobes. The table
below gives the outcome wherever two requests can meet.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two writes to one line on one port
     - Ordered as their AW handshakes.
   * - Two reads to one line on one port
     - Ordered as their AR handshakes.
   * - A read and a write to one line on one port, neither waiting for the
       other's response
     - The order is free, because the AR and AW channels are independent.
   * - Requests to one line on different ports, neither waiting for the
       other's response
     - The order is free. The outcome is that of one serial order, and every
       port sees the same order.
   * - A read whose AR handshake follows the B handshake of a write to the
       same line, on either port
     - The read is after the write and returns its data, or that of a later
       write. This holds although the B was given before the write reached
       the memory controller.
   * - A request whose AR or AW handshake follows the last R handshake of a
       read to the same line, on either port
     - The request is after the read.
   * - A write whose AW handshake follows the B handshake of a write to the
       same line
     - The later write is after the earlier one, byte by byte under its
       strobes.
   * - Requests to different lines
     - The order at the memory controller is free, apart from a barrier
       (section 5.3). This holds within a slice and between slices, on AR
       and on AW alike, and no bound is given on how long one such request
       waits behind others. The responses on each port keep AR order and AW
       order.
   * - Responses of reads and writes on one port
     - The R order and the B order of a port are independent of each
       other.
   * - Two requests whose IDs are equal or different
     - The ID has no effect on order or outcome.
   * - A request that arrives while the last older request of its line
       completes, in any cycle around the completion
     - The request is after the older one, whether its slice still holds the
       line or takes a way for it again. Whether it is counted in HITS is
       free.
   * - Requests to a set whose four ways are held, and later requests to the
       same line or set
     - They wait in the park queue and keep the order of each line (section
       5.1). Only timing and the counters change.
   * - A write whose W data is late
     - The write and every later request of its line wait for the data, and
       so do the later writes of its port, since W beats follow AW order.
       Requests to other lines go on to the memory controller, except those
       held by a barrier. While four writes of one port wait for W beats in
       one slice, that slice takes no request from either port until one of
       those writes has its last beat. Later B responses of the same port wait
       in AW order.
   * - A request and a barrier
     - Section 5.3 gives the epoch of the request and the order of dispatch.
   * - A request and a core reset
     - Section 7.2 gives what is lost and when the ports open again.
   * - One-beat and WRAP writes to one line
     - Each writes only the bytes of its own beats under their strobes. The
       other half of the line is unchanged at the memory controller.
   * - Illegal bursts
     - They take no place in any line's order and reach no slice.

5.3 Barrier
-----------

A write to the BARRIER register closes the current epoch and opens a new one.
A request is older than a barrier when its AR or AW handshake comes before
the handshake of the barrier's Lite write (the later of its AW and W), and
younger when it comes after the barrier's Lite B handshake. A request between
the two may belong to either epoch.

Every older request is dispatched to the memory controller (its AR or AW
handshake on ``m_axi_``) before any younger request. A barrier orders the
dispatches only, and the memory controller's own order after dispatch is
outside the block. W beats of older writes keep being accepted while younger
requests are held, and the W beats of a held write wait. An older write that
still lacks its W data holds every younger request until its data has come
and it has been dispatched. Illegal bursts belong to no epoch, so a barrier
never waits for them, but an illegal burst behind a held request of its port
and channel waits behind it.

The block keeps at most four epochs, the current one included. Every closed
epoch, empty or not, is kept until every older epoch has drained. An epoch
has drained no later than three ``core_clk`` cycles after the latest of the B
of the barrier that closed it, the ``m_axi_`` handshake of its last request
and the draining of the epoch before it. A barrier write made while four
epochs are kept gets its B only once the oldest epoch has drained. While the
Lite write waits, Lite reads are still answered. STATUS (section 6.3) shows
the closed epochs that are kept.

5.4 Memory errors
-----------------

A ``bresp`` of SLVERR or DECERR from the memory controller arrives after the
write's OKAY on its ingress port. The block then sets ERROR bit 0, captures
the byte address of the first such write into ERROR_ADDR_LO and
ERROR_ADDR_HI, and counts the write in ERROR_COUNT. The write's line is
retired as after an OKAY, so later requests of the line go on.

A failing write is counted when its slice retires it, within 16 ``core_clk``
cycles of its B while the slice has no other request or completion in hand.
Each slice retires its completions in an order of its own, and the slices
retire independently, so the first failing write is the first one counted,
which need not be the one with the first failing B on ``m_axi_``. When a
second failing B arrives before the first failing write has been counted,
which of the two ERROR_ADDR names is free. Once ERROR_COUNT is not 0,
ERROR_ADDR stays fixed until ERROR bit 0 is cleared.

A memory read error is an R beat on ``m_axi_`` whose ``rresp`` is SLVERR or
DECERR. Each such beat is counted in READ_ERROR_COUNT, and sets ERROR bit 2,
within three ``core_clk`` cycles of its handshake. Both beats of a read count when both fail.
The beat still goes to its ingress R beat as in section 3.2, and the read's
line is retired as after an OKAY.

6 Register map
==============

6.1 Access rules
----------------

Every register is 32 bits wide and word aligned. Address bits [1:0] are
ignored. The slave handles one write and one read at a time, independently,
and may take AW and W in either order or together. A read returns the value
of its register in some cycle between its AR handshake and its R handshake.
A write takes effect in some cycle between its handshake (the later of AW
and W) and its B.

Writes to BARRIER, writes to CONTROL that set bit 1, and writes to ERROR with
``wstrb[0]`` set and a 1 in any of bits 2:0, whether or not that bit is set,
are commands to the core domain. Their B is given once the core has carried
out the command. A read whose AR handshake follows the B of a write
therefore sees its effect, and a read that overlaps a write to the same
register returns the value from before or after the write. A write to an
offset outside the map is ignored and answered with SLVERR. A read of such an
offset returns 0 with SLVERR. A write to a read-only register is ignored and
answered with OKAY.

6.2 Map
-------

The registers are listed below. Status, counters and error registers belong
to the core domain and read 0 after a core reset. CONTROL belongs to the Lite
domain.

=======  ================  ======  ==========  =========================================
Offset   Name              Access  Reset       Content
=======  ================  ======  ==========  =========================================
0x000    ID                RO      0x48504F53  Block identifier
0x004    CONTROL           RW      0x00000001  Counter enable and clear
0x008    BARRIER           WO      0x00000000  Any write closes the current epoch
0x00C    STATUS            RO      0x00000000  Barrier and reset state
0x010    ERROR             RW1C    0x00000000  Sticky error flags
0x014    ERROR_ADDR_LO     RO      0x00000000  First failing write, byte address [31:0]
0x018    ERROR_ADDR_HI     RO      0x00000000  First failing write, byte address [39:32]
0x01C    ERROR_COUNT       RO      0x00000000  Failed memory writes
0x020    READS             RO      0x00000000  Reads forwarded to the slices
0x024    WRITES            RO      0x00000000  Writes forwarded to the slices
0x028    HITS              RO      0x00000000  Requests that found their line in a slice
0x02C    PARKS             RO      0x00000000  Requests placed in a park queue
0x030    READ_ERROR_COUNT  RO      0x00000000  Failed memory read beats
=======  ================  ======  ==========  =========================================

Offsets from 0x034 up lie outside the map.

6.3 Register fields
-------------------

The fields of the registers are listed below. Bits not listed read 0 and
ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Register
     - Bits
     - Field
   * - CONTROL
     - 0
     - Counters enabled. READS, WRITES, HITS and PARKS count only while this
       bit is 1. Taken from a write only when ``wstrb[0]`` is set.
   * - CONTROL
     - 1
     - Clear counters. Writing 1 with ``wstrb[0]`` set clears READS, WRITES,
       HITS and PARKS. Reads 0.
   * - BARRIER
     - 31:0
     - Any write, whatever its data and strobes, closes the current epoch.
       Reads 0.
   * - STATUS
     - 0
     - 1 while one or more closed epochs are kept (section 5.3).
   * - STATUS
     - 3:1
     - Number of closed epochs kept, 0 to 3.
   * - STATUS
     - 8
     - 1 while the core is in reset or a slice is clearing its table.
   * - ERROR
     - 0
     - Memory write error seen. Writing 1 with ``wstrb[0]`` set clears it
       together with ERROR_COUNT. The bit is 1 exactly while ERROR_COUNT is
       not 0. Section 6.4 gives the outcome when a clear meets a new error.
   * - ERROR
     - 1
     - An ingress burst was answered with SLVERR. Writing 1 with ``wstrb[0]``
       set clears it. Section 6.4 gives the outcome when a clear meets a new
       illegal burst.
   * - ERROR
     - 2
     - Memory read error seen. Writing 1 with ``wstrb[0]`` set clears it
       together with READ_ERROR_COUNT. The bit is 1 exactly while
       READ_ERROR_COUNT is not 0. Section 6.4 gives the outcome when a clear
       meets a new read error.
   * - ERROR_ADDR_LO
     - 31:0
     - Byte address [31:0] of the first failing write since ERROR bit 0 was
       last clear, in the sense of section 5.4. Bits [5:0] are 0. The value
       is kept until the next error that finds bit 0 clear, and a clear alone
       does not change it.
   * - ERROR_ADDR_HI
     - 7:0
     - Byte address [39:32] of the same write.
   * - ERROR_COUNT
     - 15:0
     - Failed memory writes, saturating at 0xFFFF.
   * - READ_ERROR_COUNT
     - 15:0
     - Memory read errors (section 5.4), saturating at 0xFFFF. CONTROL does
       not gate the count.
   * - READS, WRITES
     - 31:0
     - Legal reads or writes forwarded to a slice. The count wraps.
   * - HITS
     - 31:0
     - Requests that found an older request of their line still held in the
       slice. A slice holds a line until at most 16 ``core_clk`` cycles
       after the last of its requests has completed, while the slice has no
       other request or completion in hand. A request that parks is counted
       only if it finds its line held when it leaves the park queue. The
       count wraps. It stays 0 while all lines in flight differ.
   * - PARKS
     - 31:0
     - Requests placed in a park queue, counted each time a request is placed
       there. The count wraps. It stays 0 while no set of a slice is asked
       for more than four lines at a time.

Events of several slices in one cycle are all counted. The ERROR bits and
counters are kept in the core domain and are read directly from ``lite_clk``,
since the two clocks are synchronous.

6.4 Registers that meet traffic
-------------------------------

Register accesses can meet requests, responses and errors that are still in
the block. The table below gives the outcome in each case.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A CONTROL write that changes bit 0 or sets bit 1, and requests in the
       block
     - READS and WRITES count a request when it is forwarded to its slice,
       and HITS and PARKS when its slice looks it up. Both happen after the
       request's ingress handshake and no later than its handshake on
       ``m_axi_``. The new setting or the clear applies to every request
       whose ingress handshake follows the B of the CONTROL write, and to no
       request that reached ``m_axi_`` before the write's handshake. For the
       other requests the outcome is free.
   * - An ERROR write that clears bit 0, and failing writes
     - A failing write whose B on ``m_axi_`` follows the B of the ERROR write
       is kept. One whose B comes earlier is either cleared with the others
       or kept, and which of the two is free. ERROR bit 0, ERROR_COUNT and
       ERROR_ADDR always agree with one of the two outcomes.
   * - An ERROR write that clears bit 2, and memory read errors
     - A failing R beat whose handshake on ``m_axi_`` follows the B of the
       ERROR write is kept. One whose handshake comes before the ERROR
       write's handshake is cleared. For the beats in between the outcome is
       free. ERROR bit 2 and READ_ERROR_COUNT always agree.
   * - An ERROR write that clears bit 1, and illegal bursts
     - An illegal burst sets bit 1 between its ingress handshake and the
       first presentation of its response. A burst whose response came
       before the handshake of the ERROR write is cleared, and a burst whose
       ingress handshake follows the B of the ERROR write sets the bit again.
       For the others the outcome is free.
   * - Two failing writes close together
     - Section 5.4 gives which of them ERROR_ADDR names.
   * - A read and a write of one register that overlap
     - The read returns the value from before or after the write (section
       6.1).
   * - A read of STATUS or of a counter while traffic runs
     - The value of one cycle between the AR and R handshakes. A counter
       never steps back, except at a clear, a core reset or a wrap.
   * - A BARRIER write and requests
     - Section 5.3 gives the epoch of each request.
   * - A Lite command and a reset of either domain
     - Sections 7.2 and 7.3 give the outcome.

7 Resets
========

7.1 Minimum lengths
-------------------

Each reset is active low, asserted asynchronously and released through a
synchronizer in its own domain. A reset must be held for at least the length
below, alone or together with the others, from any start state including
power-up.

==========  ================  ========
Reset       Minimum length    Time
==========  ================  ========
core_rst_n  16 core_clk       20 ns
lite_rst_n  8 lite_clk        20 ns
pt_rst_n    8 pt_clk          8 ns
==========  ================  ========

No port accepts a transfer while the logic behind it is in reset. Once a
reset has ended, every valid and ready output is 0 or 1, never unknown. Other
outputs may be unknown only while their valid is low.

7.2 Core reset alone
--------------------

``core_rst_n`` resets the core logic and the four slices. It is also the
reset of the three AXI4 ports, so the mesh masters and the memory controller
must be reset with it. From the assertion, without waiting for a clock edge,
every valid and ready output of ``s0_axi_``, ``s1_axi_`` and ``m_axi_`` is
low, including ``m_axi_rready`` and ``m_axi_bready``. Every transfer in
flight on these ports is lost. Writes that were answered with OKAY but had
not reached the memory controller are lost too. The block keeps no line data
across the reset, so a read after it returns what the memory controller
holds.

After ``core_rst_n`` rises, each slice clears its table for 32 cycles. The
ready outputs of the ingress ports stay low until every slice has finished.
They are low at each of the first 32 rising edges of ``core_clk`` after
``core_rst_n`` rises, and a request presented before that is accepted no
later than the 48th, and is handled like any other. ``m_axi_rready`` and
``m_axi_bready`` rise no later than five ``core_clk`` cycles after
``core_rst_n`` rises.

The Lite port sees the core reset through a synchronizer. Within three
``lite_clk`` cycles of the assertion, its ready outputs fall at a
``lite_clk`` edge, so a master never sees a ready that lasts less than a
cycle. An access accepted before that is completed as follows:

* A read is answered with OKAY. A core-domain register read while the core
  is in reset returns its reset value, with STATUS bit 8 set.
* A command to the core (section 6.1) whose B has not been presented when
  the Lite side sees the reset is answered with SLVERR. Any effect it had is
  lost with the core state, and it does not take effect after the reset. A
  CONTROL write cut this way still takes bit 0, which is Lite state.
* Any other write completes normally.

The Lite port reopens once the core has left reset and the table clear has
finished, no later than 28 ``lite_clk`` cycles after ``core_rst_n`` rises.
CONTROL keeps its value. The epoch queue is empty, and counters, ERROR,
ERROR_ADDR, ERROR_COUNT and READ_ERROR_COUNT read 0. The pass-through is not affected.

7.3 Lite reset alone
--------------------

From the assertion of ``lite_rst_n``, every valid and ready output of
``s_axil_`` is low, and an access in flight is lost, so the Lite master must
be reset with ``lite_rst_n``. CONTROL returns to its reset value. A command
whose Lite write was accepted but not answered may or may not take effect in
the core, and no other command is created. The core domain, its traffic, the
epoch queue, the counters and the error registers are not affected. The Lite
port opens no later than 8 ``lite_clk`` cycles after ``lite_rst_n`` rises,
provided the core is out of reset.

7.4 Pass-through reset alone
----------------------------

From the first rising edge of ``pt_clk`` after ``pt_rst_n`` falls,
``pt_dout`` is 0. After ``pt_rst_n`` rises, ``pt_dout`` is 0 or carries
``pt_din`` as in section 2.5, and from the fourth rising edge after the rise
it carries ``pt_din`` as in section 2.5. Which of the two it shows before
that edge is free. The other domains are not affected.

7.5 Resets together
-------------------

When two or three resets are asserted together, at any time relative to each
other, each domain behaves as in the sections above. The Lite port opens only
once both its own reset and the core reset have ended and the table clear has
finished. A core reset asserted in any cycle of a Lite command, from its
handshake to its B, ends that command as in section 7.2.

8 Performance
=============

The block sustains one 64-byte request per ``core_clk`` cycle at a 1:1 read
and write mix over uniformly hashed lines. The rate is measured as line
transfers completed at the memory-controller port, which are handshakes of
an R beat with ``m_axi_rlast`` and of a W beat with ``m_axi_wlast``. The
conditions of the measurement are listed below.

=============================  ================================================
Item                           Value
=============================  ================================================
Offered load                   One request per cycle over both ports, reads and
                               writes alternating on each port, two-beat bursts
                               to uniformly random lines. The first 65
                               requests wait at the start, each later one is
                               offered one cycle after the one before, and a
                               request not yet accepted keeps its place on its
                               channel.
Memory controller              Ready always high. The two R beats back to back
                               20 cycles after the AR handshake, and B 20
                               cycles after the AW handshake or one cycle after
                               the handshake of the last W beat, whichever is
                               later.
Warm-up                        2,000 ``core_clk`` cycles
Window                         10,000 ``core_clk`` cycles
Figure                         ``requests_per_kcycle``, line transfers per
                               1,000 cycles over the window, rounded down
Goal                           At least 1000
Occupancy                      Requests accepted and not yet completed at the
                               memory port grow by at most 16 over the window
=============================  ================================================

The memory port's W and R channels are exactly full at this load, so a cycle
lost there is never made up. The requests offered at the start fill the
block's queues to their working depth, and the window then measures the rate
that the block sustains with that backlog.

The first dispatch of a request to a line that no other request holds, on an
idle block, is bounded as follows. It is counted from the ingress handshake
(for a write, the later of the AW handshake and the last W handshake) to the
AR or AW handshake on ``m_axi_`` with the ready high. The figure
``first_dispatch_cycles`` is the worst case over reads and writes to every
slice. The design gives 8 cycles, and the goal is at most 10.

9 Ports of pos_slice
====================

9.1 Port list
-------------

``pos_slice`` is the hardened slice, placed four times as ``u_slice0`` to
``u_slice3``. Every port is registered inside the slice, so each input lands
in a flop and each output comes from a flop. All ports are on ``core_clk``.
The ports are listed below.

=====================  ===  =====  ==============================================
Port                   Dir  Width  Description
=====================  ===  =====  ==============================================
core_clk               in   1      Core clock
core_rst_n             in   1      Synchronized core reset from the top
scan_en                in   1      Scan shift enable
test_mode              in   1      Test mode
scan_in                in   1      Scan chain input
scan_out               out  1      Scan chain output
cfg_slice_id           in   2      Index of this slice, tied at the top
req_valid              in   1      Request valid
req_ready              out  1      Room for one more request of either kind
req_line               in   34     Line address
req_port               in   1      Ingress port
req_write              in   1      1 for a write
req_half               in   1      Half of the first beat (address bit 5)
req_tag                in   6      Sequence slot or read-return line
wdata_valid            in   1      Write beat valid
wdata_ready            out  1      Write beat ready
wdata_port             in   1      Ingress port of the beat
wdata_data             in   256    Beat data
wdata_strb             in   32     Beat strobes
wdata_last             in   1      Last beat of its write
wresp_valid            out  1      Early write response valid
wresp_ready            in   1      Early write response ready
wresp_port             out  1      Ingress port of the write
wresp_seq              out  6      Sequence slot of the write
disp_valid             out  1      Dispatch valid
disp_ready             in   1      Dispatch ready
disp_write             out  1      1 for AW, 0 for AR
disp_line              out  34     Line address
disp_id                out  16     Memory ID (section 4.3)
mwdata_valid           out  1      Memory write beat valid
mwdata_ready           in   1      Memory write beat ready
mwdata_data            out  256    Beat data
mwdata_strb            out  32     Beat strobes
mwdata_last            out  1      Upper half, second beat of the line
cmpl_rd_valid          in   1      Last R beat of a read of this slice
cmpl_rd_index          in   7      Tracker index of that read
cmpl_wr_valid          in   1      B of a write of this slice
cmpl_wr_index          in   7      Tracker index of that write
cmpl_wr_error          in   1      That B was not OKAY
stat_clear_busy        out  1      Table clear running
stat_lookup            out  1      One pulse per lookup
stat_hit               out  1      One pulse per lookup that hits
stat_park              out  1      One pulse per request parked
stat_wr_error          out  1      One pulse per failed write retired
stat_wr_error_line     out  34     Line of that write
=====================  ===  =====  ==============================================

9.2 Transfer rules
------------------

``req_``, ``wdata_``, ``wresp_``, ``disp_`` and ``mwdata_`` use valid and
ready. A valid once raised is held with its payload until the transfer.
``req_ready`` is high only when the slice can take one more request of either
kind, which is a free tracker entry and a free buffer line after allowing for
the requests already in its input path. The top therefore forwards a request
only when the slice has room for it. ``req_ready`` may also be low while the
slice has room, for example in the cycle after an accept, so the rate at
which a slice takes requests is free. The block as a whole must still meet
the rate of section 8. ``req_ready`` is also low while four writes of one
port wait for their beats on ``wdata_``, whatever the port of the next
request.

The beats on ``wdata_`` of each port come in the order of that port's writes
accepted by the slice, and never before the slice has accepted the write's
request. A two-beat write sends its first beat to the half in ``req_half``
and its second beat to the other half. ``wdata_last`` marks the last beat of
each write.

``wresp_`` reports a write once it holds its place in the order of its line
and both halves are present. ``wresp_seq`` is the write's ``req_tag``.
Responses of a slice may come in any order, and the top restores AW order.

``disp_`` carries one request to the memory port. ``disp_id`` is built as in
section 4.3 from ``cfg_slice_id``, the tracker index and, for a read,
``req_port`` and ``req_tag``. ``mwdata_`` carries the beats of the
dispatched writes in the order of their dispatch, two beats a write with the
lower half first, with no gap between the two beats of a write, and with no
gap between writes when their data is present.

Requests of one line leave on ``disp_`` in the order in which ``req_``
accepted them, each only after ``cmpl_`` has reported the completion of the
one before it. A request accepted in any cycle around that completion is
after the completed request. Requests of different lines leave in an order
that is free.

``cmpl_rd_valid`` and ``cmpl_wr_valid`` have no ready. Each sets a pending
bit of its tracker entry in the cycle it arrives, so both may be high in the
same cycle, in every cycle. The index always names an entry whose request is
at the memory controller.

The ``stat_`` outputs are registered one-cycle pulses that the top counts.
``stat_clear_busy`` is high for the 32 cycles of the table clear after the
slice leaves reset, and ``req_ready`` is low meanwhile.

9.3 Latency
-----------

A read to an idle slice that is accepted on ``req_`` at the edge that ends
cycle *n* appears on ``disp_`` in cycle *n* + 4. The slice input register
holds it in cycle *n* + 1, the table read is in *n* + 2, the allocate in
*n* + 3, and the dispatch register drives ``disp_valid`` in *n* + 4. A write
takes the same path once both of its halves are present.
