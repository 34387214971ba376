.. ============================================================================
.. r13_function_tests.rst : directed cases for the late link, DR-17 and mutants
.. ============================================================================

=======================================================
r13 Directed cases for the late link, DR-17 and mutants
=======================================================

The testbench gained four directed cases and a stricter read-order check,
with the RTL unchanged since its freeze. The sign-off check ``--only
lock,design,bench,coverage,mutants`` ran on both levels before the change, on
commit 22af0d7, and after it. ``make bench``, ``make bench-4state`` and the
new ``make test-bench`` ran after it. Each fault that the new cases answer is
kept as a patch in tests/cases/, and ``make test-bench`` applies it to a copy
of the RTL and requires the run to fail inside the case written for it.

The mutant figures of both levels are listed below.

=================  ===============  ===============  ===============  ===============
Level              All, before      All, after       Control, before  Control, after
=================  ===============  ===============  ===============  ===============
``pos_slice``      27 of 30         28 of 30         20 of 20         20 of 20
``hawkshead_pos``  26 of 30         26 of 30         20 of 20         20 of 20
=================  ===============  ===============  ===============  ===============

Late link in the retire
-----------------------

The retire's row stage takes a successor from a link pushed after its
tracker read. Without that path (``bench_retire_late_link.patch``) every run
passed at the sign-off's start state. From an all-ones start the random
collisions of the ordering run and two random runs caught it by chance. The
old sweep returned one completion alone, so the count stage was free and
took the row in the cycle after the read, where the count stage's own watch
saw the link. The row waits only while the count stage is busy, which needs
a second retire whose table read the follower's lookup delays.

The new case completes a train of four reads, or four writes, in one slice.
The old tail is the last of the train, and its follower is offered one cycle
later in each of 17 rounds. On the fault exactly one round fails behind each
train, offset 8 behind reads and 7 behind writes, in every slice and for
both kinds of follower. The retire then takes the stale next pointer from
the row and dispatches entry 0 again, while the follower never reaches the
memory:

.. code-block:: text

   case late link behind a completion train from cycle 19927, slice 0
   ERROR 25956.875 ns: memory read ID 0033 line 311cf8bf6 names return line 51 of port 0, which no waiting read takes

DR-17 barrier behind a full slice
---------------------------------

A request held by a full slice when a barrier is written must keep the older
epoch. With the epoch taken and counted at the crossbar entry
(``bench_epoch_at_crossbar.patch``), the full-tracker variant passed, and the
write-buffer variant failed by one cycle (a younger read in cycle 1735, the
older write in 1736). The barrier run as a whole failed too, in its first
case and in its random barriers. The single older request of the tracker
variant sat in the crossbar register, already past the crossbar, so the
fault counted it in the old epoch too. In the write-buffer variant the
second write waited at its ingress port, but the buffer drained within a
cycle of the younger requests.

Each variant now holds two older requests behind the full slice, the first
in the crossbar register and the second at its ingress port. The second is a
read of a line whose request at the memory is held by the other kind of
response than the one that fills the slice. Once the slice has room, that
read still waits for its line, and the bench checks for 100 cycles that no
younger request has been dispatched. The margins on the fault are listed
below.

====================  ====================  ====================================================
Variant               Before                After
====================  ====================  ====================================================
Tracker full          not caught            182 cycles, younger at 976.9 ns, older at 1204.4 ns
Write buffer full     1 cycle               117 cycles, younger at 2263.1 ns, older at 2409.4 ns
====================  ====================  ====================================================

Mutant survivors
----------------

The slice's survivor on ``ready_queue.sv:83`` sets the data flag of tracker
entry 79 whenever the write buffer's completion index names it, valid or
not. That index rests on the write at the head of the beat queue of the port
that wrote last. A new write that misses waits for its data in the dispatch
stage's own register, so the flag is used only by a write that reaches the
head of its line behind another request. The new case sends such a pair on
one port in each round, the second write without data, while one more held
read takes a tracker entry. The late writes reach 124 of the 128 entries of
each slice, and the mutant (``bench_ready_queue_data_ok.patch``) now fails
with a write whose beats carry the data of the write before it.

The survivors left are listed below with the reason that no bench run can
catch them.

=================  ============================================  ====================================================
Level              Mutant                                        Reason
=================  ============================================  ====================================================
``pos_slice``      ``response_queue.sv:127``, bit 4 of           The queue holds at most 8 entries (asserted), so the
                   ``count + out_valid_q`` stuck at 0            sum is at most 9 and bit 4 is always 0. The proof
                                                                 did not finish within its time.
both               ``slice_round_robin.sv:50``, a bit of the     Changes only the order in which a slice dispatches
                   ready queue's rotation (constant or           requests of different lines, which is free
                   ``last_q[3]``)                                (interface, section 5.2).
``hawkshead_pos``  ``slice_request_queue.sv:232``, ready after   The slice accepts at most every second cycle, its
                   an accept stuck at 0                          lookup rate. Applied by hand to all four slices,
                                                                 the workload still reads 1000. The slice's
                                                                 acceptance rate is free (interface, section 9.2).
``hawkshead_pos``  ``memory_port.sv:221``, AW round-robin        Changes only the order of AW between slices, which
                   pointer load inverted                         is free (interface, section 5.2).
``hawkshead_pos``  ``pass_through.sv:36``, release flop          Shows the delayed input one edge earlier, inside the
                   stuck                                         edges where 0 and the delayed input are both legal
                                                                 (interface, section 7.4).
=================  ============================================  ====================================================

The interface now says in its own words that the order of requests of
different lines is free within and between slices, on AR and AW, that a
slice's acceptance rate is free, and which value the pass-through shows
before the fourth edge after its reset is free.

Read order and requests that meet
---------------------------------

The read-order check compared the return lines of two reads of one port,
which assumed a numbering that the interface did not give. Section 4.3 now
gives it: each port takes its read-return lines as a ring in AR order from
line 0 after a core reset, illegal reads included. The reference model names
every memory read by its port and return line, and fails when that read is
not the oldest waiting read of its port and line, so the AR order of reads
to one line from one port is checked in every run. The first form of this
check took the line at the AR handshake and failed in the ordering run from
a random start. A read can be accepted while the line that it will take is
still held, and it then waits in its ingress register, so the model now
takes the oldest waiting read with that line.

A case with one ID on every request of both ports was added, with the first
read of each port behind a held write of its line, since the interface says
that IDs have no effect on order. The workload and first-dispatch runs now
fail when their figure misses its goal, which before only the sign-off goals
check did.

The bench runs are listed below, with the simulator's CPU time in the
sign-off's bench check. The mutant check took 240 s at the slice and 522 s at
the top, against 229 s and 499 s before.

============================  ===============  ===============  ==========  ==========
Run                           Cycles before    Cycles after     CPU before  CPU after
============================  ===============  ===============  ==========  ==========
``+test=ordering +seed=3``    77,365           132,345          5.0 s       8.5 s
``+test=barrier +seed=4``     3,516            3,842            0.3 s       0.3 s
other ten runs                42,376           42,376           4.0 s       3.2 s
all twelve runs               123,257          178,563          9.3 s       12.1 s
============================  ===============  ===============  ==========  ==========

The coverage check gave the same figures before and after the change, as
listed below.

=================  ================  ================  ================  ================
Level              Lines, before     Lines, after      Branches, before  Branches, after
=================  ================  ================  ================  ================
``pos_slice``      639 of 639        639 of 639        324 of 328        324 of 328
``hawkshead_pos``  1,274 of 1,278    1,274 of 1,278    600 of 609        600 of 609
=================  ================  ================  ================  ================

All twelve runs pass under ``make bench`` and ``make bench-4state``, and the
ordering, barrier and two random runs also passed on six further seeds each.
The three faults fail as required under ``make test-bench``. The netlist
runs of sign-off (gatesim) and ``make signoff`` were not run. The new
late-data case leaves 4 of the 128 tracker entries of each slice unreached,
and the bench does not report which.
