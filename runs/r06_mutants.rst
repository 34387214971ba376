.. ============================================================================
.. r06_mutants.rst : mutant check and the directed cases it asked for
.. ============================================================================

=====================================
r06 Mutant check and directed cases
=====================================

The sign-off mutant check (``signoff run ... --only
lock,design,bench,mutants``) first ran once the bench passed every run.

=================  ===============  ===============  ========
Level              All modules      Control logic    Bar
=================  ===============  ===============  ========
``pos_slice``      25 of 30         pass             26 of 30
``hawkshead_pos``  23 of 30         19 of 20         26 of 30
=================  ===============  ===============  ========

Each survivor was applied by hand to a copy of the RTL and traced to the
ports. Four of them changed an outcome that the interface defines, but no
bench case reached it:

* a buffer line handed out twice by the slice's free-line picker, which needs
  the write buffer filled in back-to-back bursts from empty;
* a write on one tracker entry dispatched before its data, which needs many
  tracker entries of one slice live with writes whose data comes late;
* the last write slot of a port never completed, which needs every slot used
  with late data;
* the retire's write-error flag on one tracker entry, which needs failing
  writes on most entries.

The ordering run gained three cases for them: bursts that fill a slice's
write buffer (also after a core reset), writes without data behind held hits
in 29 rounds per slice, and 64 late writes on each port. Each mutant then
failed the bench, and the unmutated design passed every run.

=================  ===============  ===============
After the cases    All modules      Control logic
=================  ===============  ===============
``pos_slice``      26 of 30         pass
``hawkshead_pos``  26 of 30         20 of 20
=================  ===============  ===============

The survivors left are listed as misses. Each changes only what the
interface leaves free:

* a round-robin pointer bit in the slice's ready queue, and the AW pointer
  of the memory port, change only the order between different lines;
* the request queue's ready after an accept makes the slice accept at most
  every second cycle, its own lookup rate, and no acceptance rate is
  specified;
* the pass-through release flop shows the delayed input one edge earlier,
  inside the three edges in which zero or the delayed input are both legal;
* at the slice level, a response-queue occupancy bit, a table SRAM clock pin
  and the ready queue's completion flag were not traced.

The late-data sweep reaches about 114 of the 128 tracker entries of each
slice, and the buffer bursts lines 3 to 60, by the picker's order; the bench
does not measure which entries it reached.
