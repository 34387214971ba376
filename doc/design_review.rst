.. ============================================================================
.. design_review.rst : review findings, fixes and coverage
.. ============================================================================

==============================
Hawkshead-PoS design review
==============================

1 Findings
==========

The plan was reviewed before design work from the requirements and the plan
alone, by working concrete cases through it. Findings DR-1 to DR-11 came from
that review, DR-12 to DR-16 from a second review of the plan, and DR-17 was
found while the specification was written. DR-18 to DR-20 came from a review
of three later changes (the slice outline sized for its routed cells, its
hold margin, and the top's grid and bumps), from the requirements, the plan
and those changes alone. DR-21 to DR-25 came from a review of the clock plan
of release 1.1 (specification sections 5, 7 and 12.10), from the
requirements and the plan alone. DR-26 to DR-31 came from a review of the
spare-cell plan (specification sections 15 and 12.11), from the
requirements and the plan alone. DR-32 was found when the lock check of
continuous integration refused a change to the scan shift's locked
script. DR-33 to DR-40 came from a review of the metal-only read-error
change (specification, sections 12.11, 15 and 15.6, and the interface's new
register), from the requirements, the interface change and the plan alone.
Each fix is now part of the
Hawkshead-PoS specification and interface. Runs are named as the testbench
names them, and a check marked planned does not exist yet.

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 37 9 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A read hits behind a write whose entry is at the memory controller.
       The old tail's next pointer needs a read and a write of the
       single-port tracker row. If the write's B retires the old tail first,
       the retire finds no successor and the read and its line hang.
     - High
     - The link is a queued read-modify-write. The retire compares against
       the queued links and takes the successor from them, and an entry is
       not reused while a link to it is queued.
     - Pipeline model. ``+test=ordering`` with the old tail's completion
       swept over cycles 0 to 4 after the hit, and with the old tail last in
       a train of four completions, so that its row waits in the retire
       while the link lands (run r13).
   * - DR-2
     - A lookup took a read and a write of the table and a retire took two
       more, so at 0.25 requests per slice per cycle the table was busy in
       every cycle and the backlog grew.
     - High
     - A retire reads and writes one way only, in cycles without a lookup
       read and never the way being allocated. One allocate and one retire
       update may be in flight, and the lookup compares against both.
     - Pipeline model. ``+test=workload`` (``requests_per_kcycle`` at least
       1000). ``+test=ordering`` with lookups and retires on one set.
   * - DR-3
     - A fifth line of one set in one slice reached the allocate with no hit
       and no free way, and the plan had no action. Overwriting a way breaks
       the line order, and a retry every second cycle starves the retire
       that would free a way.
     - High
     - A park queue of four holds such misses with their tracker entries.
       Younger requests to a parked set park behind them, a retire that
       frees a way in the set wakes the oldest, and a full queue stops the
       lookups.
     - Both models. ``+test=ordering`` with six requests to one set of one
       slice, including a hit in that set.
   * - DR-4
     - A one-beat write to the upper half never had both beats buffered, so
       it was never dispatched or answered, and its port's B order stopped.
       A WRAP write from the upper half put its beats in the wrong banks.
     - High
     - The bank follows address bit 5. A half that the burst does not write
       is marked present with its strobes clear. The memory port always
       moves whole lines, and a read returns only the beats it asked for.
     - ``+test=ordering`` with single beats to each half, WRAP bursts from
       the upper half and narrow beats.
   * - DR-5
     - After a core reset in mid-traffic, a table way still holds a line
       with a tail pointer into the emptied tracker. The next request to
       that line hits and is never dispatched. At power-up the table is
       unknown.
     - High
     - After the release, each slice clears all 32 sets of its four ways in
       32 cycles and holds ``req_ready`` low meanwhile. The SRAM models
       power up unknown.
     - ``+test=reset_core`` with an access in the first cycle after the
       clear. ``+test=reset_all``. ``make four-state`` on the RTL and the
       final netlists (no unknown valid or ready, run r11). Sign-off's
       netlist runs from random starts (gatesim, runs r09 and r11).
   * - DR-6
     - A core reset that falls while an ingress ready is high from a flop
       lets the master finish a handshake that the block never records. A
       reset between the two W beats of a write lets the next write's first
       beat be taken as the second.
     - Medium
     - Every valid and ready output of a port is forced low from the
       assertion of its reset. ``core_rst_n`` also resets the mesh masters
       and the memory controller. The Lite port is closed while either
       reset is asserted.
     - ``+test=reset_core``, ``+test=reset_lite`` and ``+test=reset_all``,
       each at the minimum length.
   * - DR-7
     - The read data of ``m_axi_r`` is about 270 wires, and a 12-um channel
       has 187 M7 tracks, fewer after the power via stacks.
     - High
     - The bus runs north on M7 over ``u_slice1``, which offers about 1,300
       tracks over a span of 176 um that needs no repeater.
     - Top global route with every edge inside its free tracks, 660 nets
       across the slice row held to M6 and M7 (run r10). Floorplan check
       of the routing layers on the routed top (run r11).
   * - DR-8
     - A slice of 84 x 166 um gives 7,530 um2 at 54%. Macros and flops take
       about 5,700 um2, which leaves too little for the other 20,600 cells.
     - Medium
     - The first floorplan uses 88 x 176 um per slice and a die of 412 x
       258 um. The outline is set again from the first synthesis.
     - Utilization check of the routed slice: 57.2% against 54% in run
       r09, 53.5% since the outline allows for the layout's cells (run
       r14). Die-area goals of both levels at RTL freeze.
   * - DR-9
     - The SRAM Liberty is typical only. At SS the clock to output is about
       305 ps against the 240 ps planned, and the setup about 70 ps. The
       50-ps hold time needs a buffer on most of the 813 SRAM inputs of a
       slice, which no budget counted.
     - Medium
     - The SDC derates the SRAM arcs by 1.4 late at SS and 0.8 early at FF.
       The hold buffers are in the cell and area budgets.
     - Sign-off timing at SS and FF with those derates (runs r09 and r11),
       and flat timing with them on every slice SRAM (run r11). The timing
       record marks SRAM paths as estimates.
   * - DR-10
     - The completion port has no ready, and a slice can receive more than
       one completion in a cycle (a last R beat and a B) while the retire
       takes one per cycle.
     - Medium
     - Each completion sets a pending bit of its tracker entry, and the
       retire picks pending bits. The memory port is never stalled.
     - ``+test=ordering`` with back-to-back R and B completions into one
       slice. ``+test=workload``.
   * - DR-11
     - The dispatch register needed the request's fields from the tracker
       row written in cycle 4. A read would take one of the two cycles kept
       for wire stages.
     - Low
     - A miss with an empty ready queue goes from the allocate stage
       straight into the dispatch register.
     - ``+test=first_dispatch`` (``first_dispatch_cycles`` at most 10).
       Pipeline model.
   * - DR-12
     - One slice has 64 writes and 32 reads at the memory controller. Its B
       responses come in 64 consecutive cycles and a last R beat every
       second cycle, so 96 completions meet one input without a ready in 64
       cycles. Completions are lost and their lines hang.
     - High
     - Each slice has two completion inputs, ``cmpl_rd_`` and ``cmpl_wr_``.
       Each sets its own pending bit in the cycle it arrives, so neither
       needs a queue or a stall.
     - ``+test=ordering`` with back-to-back R and B completions.
       ``+test=workload``. ``+test=random``.
   * - DR-13
     - A core reset asserted just before a ``lite_clk`` edge drops the Lite
       ready within the cycle, so the master can see a handshake that the
       block never recorded. A barrier accepted a cycle earlier loses its
       command, ready can rise again while the core is still held, and a
       short core reset can be missed by the Lite side.
     - Medium
     - The Lite side sees the core reset through ``sync_bit`` and closes at
       a ``lite_clk`` edge. An access waiting for the core is answered with
       SLVERR. The port reopens after the core's release and table clear.
       Each reset has a minimum length.
     - ``+test=reset_lite`` with a core reset in each phase of a Lite
       transfer. ``+test=reset_all``.
   * - DR-14
     - The top's 2.0% share of IR drop was measured with only the 16 mW of
       its read-return banks. The slices' 56 mW of SRAM power and 104,000
       cells were missing, so both levels could pass their shares while the
       total drop exceeds 3%.
     - High
     - The top's IR analysis loads each slice with its own total power at
       its supply pins, and fails when a partition has no load.
     - Top IR analysis at sign-off with each slice at 37.8 mW: 5.2% (VDD)
       and 8.7% (VSS) against 2.0% in run r11, 1.46% and 1.64% after the
       grid of DR-18 (run r16).
   * - DR-15
     - A write is answered OKAY on its ingress port, and the memory
       controller later answers SLVERR. The memory B served only as a
       completion, so the failure was reported nowhere.
     - Medium
     - ERROR bit 0 is set from the memory B, ERROR_ADDR keeps the first
       failing write's address and ERROR_COUNT counts the failures.
     - ``+test=lite`` with SLVERR and DECERR from memory after the early
       response. ``+test=random``.
   * - DR-16
     - The throughput figure did not say which event is counted or when. A
       block that loses one memory cycle in 100 still accepts every request
       of a 10,000-cycle run into its buffers and scores 1000. Counting
       early responses also flatters it.
     - Medium
     - The figure counts line transfers completed at the memory port over
       10,000 cycles after a warm-up of 2,000, rounded down, at a memory
       latency of 20 cycles, with the first 64 requests offered back to
       back. The run fails if occupancy grows by more than 16. With this
       definition the first RTL read 987 to 999, because a full W order
       queue of 8 at the memory port held back the slices' reads; the
       order queues were deepened to 32.
     - ``+test=workload`` (1000 on seeds 1 to 6, occupancy flat).
   * - DR-17
     - A request accepted before a barrier waits in its ingress register
       because its slice is full. If the epoch were taken at the crossbar
       entry, the request would join the new epoch, and a younger request
       to another slice could be dispatched first.
     - Medium
     - A request takes its epoch at its ingress handshake.
     - ``+test=barrier`` with two older requests held by a full slice when
       the barrier is written, one in the crossbar register and one at its
       ingress port, once by a full tracker and once by a full write buffer.
       The second is a read of a line held at the memory, so younger
       requests that pass it are seen for 100 cycles or more (run r13).

   * - DR-18
     - The sign-off IR analysis draws each slice's 54.6 mA a rail at the
       middles of its 21 M5 pins, on the slice's centre line. Treating the
       drop there as an artefact and checking another node would move the
       measure. With 0.12 um straps the M5 piece to a stack 1.3 um away
       alone costs 1.8%, so even the stack landings stay over the 2.0%
       share.
     - High
     - The sign-off figure stays the measure. The slice's straps are
       0.408 um wide (four columns of cuts, under a third of the strap
       resistance), one VDD and one VSS M8 strap lie either side of the
       centre line, and the bump array repeats with the slice row at
       26.136 um with rows on that line.
     - Design-time estimate 1.45% and 1.64% (run r15). Sign-off ``ir`` of
       the top (run r16).
   * - DR-19
     - With the slice's current drawn along its straps, the strap between
       two stacks 21.6 um apart drops up to 0.45% at the midpoint on a
       0.12 um strap, which neither level's share covers.
     - Medium
     - At 0.408 um the midpoint drop is about 0.13%. The top's sign-off
       figure, which draws the whole slice current through the stacks next
       to the centre line, bounds the distributed case from above.
     - Run r15 (about 0.6% at the slices with the current along the pins).
   * - DR-20
     - The die height of 268.92 um (north band 60.48 um) is half a
       2.16 um step off the grid that the slices and rows are placed on.
     - Low
     - North band 59.40 um, die 432.432 x 267.840 um (115,823 um2,
       ratio 1.61).
     - Floorplan check on the routed top (run r16).
   * - DR-21
     - The pass-through strips sit about 35 ps either side of the mean
       ``pt_clk`` arrival. If the 50 ps of port skew were the whole window,
       or the spread inside a strip were large, the port-skew check would
       fail, and a late west register would need a hold cell on
       ``pt_din``.
     - Medium
     - Sign-off's window is 50 ps either side of the mean, register by
       register. Section 5 of the plan states where the earliest west
       register lies. The margin is thin, so the gap is not to be widened.
     - Sign-off ``clocks`` (port skew) on the routed top, runs r24 and
       r38.
   * - DR-22
     - The repair at global routing leaves hold misses of up to 25 ps to
       the ECO, which adds one delay cell per endpoint per round for at most
       four rounds. A miss larger than four cells can make up would leave
       the stage with a short endpoint and no error.
     - Medium
     - The ECO stage stops with an error when any endpoint is still under
       its margin after the last round. In run r23 the trial without any
       hold repair at global routing closed -21.9 ps in three rounds (about
       11 ps a cell).
     - ECO stage of both levels. Seen to stop with the rounds set to 0 on
       the routed slice.
   * - DR-23
     - Section 12.9 budgets about one delay cell on each of the 813 SRAM
       inputs of a slice, while section 12.10 expects few at the SRAM pins.
     - Low
     - The routed layouts need fewer, because the SRAM inputs are driven
       through logic and wire. Section 12.9 gives the hold cells at the
       SRAM inputs of the delivered layouts.
     - Runs r24 and r31.
   * - DR-24
     - The west strip is clocked about 70 ps before the east strip, so the
       stage path from west to east loses that much hold, which the class
       table did not count.
     - Low
     - The path crosses 420 um through three repeaters and keeps +71.6 ps
       of hold at FF and +215.7 ps at SS (run r38), so it needs no cell.
     - Timing of the routed top with the slices' views, runs r24 and r38.
   * - DR-25
     - The ``lite_clk`` trunk matches the insertion inside the block only.
       An offset between ``core_clk`` and ``lite_clk`` at the pins adds to
       the crossing paths' skew.
     - Low
     - The crossings keep +31.1 ps (``core_clk`` to ``lite_clk``) and
       +17.2 ps (``lite_clk`` to ``core_clk``) of hold at FF (run r38). The
       integration notes give the offset that the parent may leave at the
       pins while the block keeps its +5 ps.
     - Integration notes, section 4.1.
   * - DR-26
     - A saturating 16-bit counter on ``core_clk`` built gate by gate from
       the nearest eight groups of the grid: the path from a flop through
       the all-ones tree, the enable, 15 carry gates, the XOR and the reset
       gate takes 22 gates, and with slews propagated it misses setup at SS
       by about 500 ps (about 60 ps without saturation). The plan's
       1.7 ps per um left out the slews of 6-fF hops, and the bound of 4R
       on the carry's path does not hold. The 23 NOR2 listed are one short
       of reset and the first all-ones level.
     - High
     - A counter is built in a tile of nine abutted groups at each unit
       where changes are likeliest, and more tiles go where the logic lies
       beyond its reach. Its bits toggle from a prefix AND in four levels,
       not a ripple carry, and its cells include the registered enable and
       every reset (27 NOR2 and 14 AOI/OAI standing as NAND2 or NOR2).
       Timed with slews, its longest path keeps +628 ps at SS in the slice
       and +632 ps at the top (section 12.11).
     - ``make spare-timing-LEVEL`` and the spare reports of both levels
       (run r28).
   * - DR-27
     - A ``NAND2xp5`` spare 24 um from the net that it joins adds 118 ps
       with an ``INVx1`` driver and 157 to 172 ps behind a synthesized
       ``AOI22``, not the 96 ps derived, so a path of 160 ps keeps +42 ps
       or less. On the SRAM and allocate paths (+94 ps) even a group 8 um
       away leaves too little.
     - High
     - Section 12.11 is derived again by STA with slews. A one-group change
       24 um away adds 180 ps at the median and up to 264 ps in the slice.
       It kept the floor on 77.9% of the slice's sampled registers and on
       all 150 of the top's. Groups near enough for the rest would take
       the slice past 54%, so the limit is listed in signoff/pending.
     - ``make spare-timing-LEVEL`` (run r28).
   * - DR-28
     - A control flag added in the slice and read through the Lite port,
       or a slice ``stat_`` counter read there, needs new pins on a
       partition placed four times, which a metal-only change cannot add.
     - High
     - The kinds of change are limited to changes inside one level. The
       integration notes say that a change needing a new port is not a
       metal-only change of this release.
     - Integration notes, section 8.
   * - DR-29
     - ``make base`` compares the GDS byte for byte, and a GDS written
       twice carries two dates.
     - Medium
     - The flow's GDS is written with fixed dates
       (``flow/scripts/gds_fixed_dates.py``), and release 1.1's GDS was
       equal byte for byte from a clean checkout (run r26).
     - ``make base`` in ``make signoff`` (run r30), where both levels'
       databases, DEF, netlists and GDS from a clean checkout of release
       1.2 matched the committed sums.
   * - DR-30
     - The top's row of the spare counts was empty, so its utilization
       and cell count could not be checked.
     - Medium
     - The spare stage runs again after the resize repair and after the
       tree's repair, and adds groups for the buffers that those placed
       beyond reach. The top's spare report passes (run r28).
     - The top's spare report in ``make signoff``.
   * - DR-31
     - A used spare flop also switches about 2.4 fF at 800 MHz, 0.94 uW
       more than its clock pin, and a ``BUFx4`` leaf makes its sinks
       4.6 ps later at SS, not 2 ps.
     - Low
     - The spare flops now hang on leaves from the start (DR-32), so their
       clock power and the leaves' delay are in every sign-off run and in
       section 15.4's table.
     - Specification, section 15.4, and the sign-off runs of run r31.
   * - DR-32
     - With their clocks tied and off the chains, the spare flops fail the
       scan shift's chain count (108 flops clocked from no port), and the
       script that counts them is part of the locked testbench, so the
       plan's tied flops cannot pass the shift check.
     - High
     - Each spare flop hangs on an ungated leaf of its clock, or on a spare
       leaf fed from the nearest net that drives clock gates, once the tree
       stands, takes the
       scan enable of its nearest register of the same clock and goes into
       that register's chain, so every scan flop shifts (section 15.4). The
       tree is built without them.
     - Scan shift of both levels (runs r31 and r32), and the floorplan
       check's chain count.

   * - DR-33
     - A read of 0x030 with a count of 5 keeps SLVERR, and a write to 0x030
       gets SLVERR, if the change adds the field to the read mux only and
       leaves the map limit behind ``rresp`` and ``bresp`` at 0x02C.
     - High
     - The read and write decodes both take 0x030 as known (section 15.6),
       so a read answers OKAY and a write is ignored with OKAY.
     - ``+test=lite`` (reads of 0x030 and 0x033 OKAY, 0x034 SLVERR, writes
       to 0x030 OKAY and ignored), sign-off ``equiv`` and ``rtl``.
   * - DR-34
     - ``s_axil_wdata[2]`` was unread, so it has no port buffer. Its new
       path to a spare flop on a ``lite_clk`` leaf can miss hold at FF by
       10 to 25 ps, and the ECO stage had no hold step.
     - Medium
     - The unread input takes a spare buffer beside its pin first, which is
       its port buffer. Hold at FF is judged by sign-off on the changed top.
     - Sign-off ``slack`` and ``electrical`` (port buffers) of the top (run
       r36), and flat timing (run r37).
   * - DR-35
     - rtl/ holds the changed RTL, so release 1.2's RTL is not in the
       checkout as files.
     - Medium
     - The change's RTL is the product's, and the freeze stands at it.
       ``eco/read_error.patch`` holds the change, ``make release-rtl``
       takes it back out of a copy, and the base layers are synthesized
       from that copy and checked byte for byte against the committed sums.
     - ``make base``, ``make signoff`` from a clean checkout (run r37).
   * - DR-36
     - Section 15.4 let a register of another clock move a spare flop's
       clock pin, which the frozen clock tree forbids, and only two spare
       flops hang on ``lite_clk`` for the change's two Lite registers.
     - Low
     - A used spare flop keeps its leaf. The change takes the two
       ``lite_clk`` flops (``spare_g008_flop0``, ``spare_g167_flop0``), and a
       change that needs more flops of a clock than hang in reach is not a
       metal-only change.
     - Sign-off ``frozen`` (clock tree) and the spare report's used cells.
   * - DR-37
     - The generator stops on a register of the base that the new netlist
       lacks, and the 460 spare flops are such registers.
     - Low
     - The spare prefix is set aside, and any other missing register stops
       the script.
     - ``make test-eco-file`` (a register renamed in the new netlist).
   * - DR-38
     - 453 ps over 191.6 um is 2.36 ps per um, not 1.9, and the 60 um
       repeater rule of the change was not the 36 um hop that was timed.
     - Low
     - The figure is corrected in section 12.11. The change's nets are
       judged by sign-off's timing on the routed top.
     - Sign-off ``slack`` of the top (run r36) and ``make eco-compare``
       (run r35).
   * - DR-39
     - A gate between the south band's R registers and the north tile
       placed at the mean of its neighbours lands over the slice row, with
       two long base branches.
     - Low
     - The event is registered where the counter stands, and long nets get
       spare repeaters, a buffer beside a weak driver first.
     - Sign-off ``slack`` and ``electrical`` of the top.
   * - DR-40
     - Equivalence proves only that the netlist equals the changed RTL, so
       an RTL that clears on ``wdata[2]`` without ``wstrb[0]``, or counts
       one of two failing beats, passes every layout check.
     - Medium
     - The bench covers the change (section 14.2 and section 3 below).
     - ``+test=lite``, ``+test=reset_core``, ``+test=reset_lite`` and the
       random runs, with coverage and mutants at the top.

2 Model counterexamples
=======================

The Murphi models found no fault in the plan. Each check was shown to fail on
a deliberately broken rule, and each such counterexample is a sequence of port
events that the testbench must also cover. They are listed below with the
rule that they guard. Each is a directed case of the bench run named.

.. list-table::
   :header-rows: 1
   :widths: 8 50 22 20

   * - Case
     - Port events
     - Rule
     - Covered by
   * - MC-1
     - Read B to line Y is at the memory controller. Its last R beat arrives
       in the cycle in which read C to Y is offered, and read D to Y follows
       two cycles later. C and then D must dispatch after B.
     - Link write updates the retire's copy of the row
     - ``+test=ordering`` sweeps the last R beat of B from eight cycles
       before C is offered to ten cycles after C is accepted, with D offered
       two cycles after C.
   * - MC-2
     - The last request of line Y completes, and a new request to Y allocates
       while Y's clear is in flight. Another request to Y follows two cycles
       later and must wait behind it.
     - Retire update dropped when the allocate writes the way
     - ``+test=ordering`` sweeps the completion of Y's write, and of Y's
       read, from eight cycles before the new request is offered to ten
       cycles after it is accepted, in a set whose other three ways are
       held.
   * - MC-3
     - All ways of one set are held, four misses or hits to that set park,
       and the request holding one way completes. The oldest parked request
       must dispatch.
     - A woken lookup goes ahead of a full park queue
     - ``+test=ordering`` with four reads parked behind four held ways and a
       read to another set held while the queue is full. Each parked read
       must complete before the next one is dispatched.
   * - MC-4
     - The set is full and a miss to Y parks. The way's line retires, and a
       second request to Y arrives meanwhile. The parked request goes first.
     - Park behind, hits included
     - ``+test=ordering`` with the second request offered from four cycles
       before the way's completion to ten cycles after it, as a read and as
       a write.
   * - MC-5
     - A one-beat write W to line X, then a read from the other port to X
       accepted while W is at the memory controller. The read returns W's
       data.
     - Same-line order
     - ``+test=ordering``.
   * - MC-6
     - Three or more reads to one line from both ports, with completions as
       early as possible. Each is dispatched in order.
     - No reuse of an entry with a queued link
     - ``+test=ordering``.
   * - MC-7
     - A one-beat write. Its B is sent, and both beats appear on ``m_axi_w``
       with the strobes of the unwritten half at zero.
     - Half-present marking
     - ``+test=ordering`` (one-beat writes to each half).
   * - MC-8
     - A barrier while an older write lacks its data. No younger AR or AW
       reaches ``m_axi`` until that write has dispatched.
     - Epoch hold at the crossbar
     - ``+test=barrier``.

3 Testbench changes of release 1.3
==================================

The testbench grew for the read-error register. Every earlier run, check
and directed case stays. The files and the expectations that the change of
function altered are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - File
     - Change
     - Reason
   * - ``tb/mem_ctrl_model.sv``
     - SLVERR and DECERR are drawn for each beat, not for each read, and
       counted. Runs 10 and 11 therefore follow another random sequence.
     - A read with one failing beat is a case of its own.
   * - ``tb/pos_request.svh``
     - The memory response and handshake time are kept for each half.
     - The ingress ``rresp`` is judged by half (interface, section 3.2).
   * - ``tb/pos_ref_model.svh``
     - The failing beats' handshakes, the clears of bit 2, and the lowest
       and highest count that a read can see are kept. Each read of ERROR
       and READ_ERROR_COUNT is judged against them.
     - ERROR bit 2 and READ_ERROR_COUNT are new.
   * - ``tb/axil_master.sv``
     - Every answered read goes to the model, and clears of bit 2 are noted.
     - The model judges each read.
   * - ``tb/hawkshead_tb_pkg.sv``
     - The register offset, the three-cycle lag and the saturation value.
     - New register.
   * - ``tb/tb_hawkshead.sv``
     - 0x030 left the unmapped offsets of the lite run (now 0x034 and
       0x03C). ERROR bit 2 is judged by the model's window instead of being
       compared with 0. The ingress ``rresp`` is judged by half. The new
       directed cases are in the lite, reset_core and reset_lite runs.
     - A read of 0x030 now answers OKAY, bit 2 reads 1 after read errors,
       and single failing beats now occur.
