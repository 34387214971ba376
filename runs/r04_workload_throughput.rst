.. ============================================================================
.. r04_workload_throughput.rst : workload throughput
.. ============================================================================

=======================
r04 Workload throughput
=======================

The workload run (``+test=workload``) counts line transfers completed at the
memory port over 10,000 cycles after a warm-up of 2,000, rounded down
(interface, section 8). The goal is at least 1000.

The first runs offered one request per cycle from an idle block and read 999
on most seeds (9,995 to 10,000 transfers). The W and R channels are exactly
full at this load, so a lost cycle is never made up. Each time the number of
requests inside the block reached a new maximum, a transfer was lost for
good, and the rounding turned any loss into 999.

The run was changed to offer its first 64 requests back to back, so that the
block's queues start at their working depth, and to fail if occupancy grows
by more than 16. With that backlog the figure fell to 987 to 999, with the W
channel still at 10,000 busy cycles but R at 9,743 to 9,981: reads were
being held back. The memory port's W order queue held 8 writes. Once it was
full, AW stopped, each slice's AW register filled, and the slice's
``disp_ready``, which needs both of its registers free, held its reads too.
The order queues at the memory port and in each slice's write buffer were
deepened from 8 to 32.

=====================  ==============  ================  ===================
Seeds 1 to 6           Figure          Transfers         Occupancy in window
=====================  ==============  ================  ===================
Idle start, order 8    999 (mostly)    9,995 to 10,000   27 to 29
Head start, order 8    987 to 999      9,871 to 9,990    grows up to 44
Head start, order 32   1000            10,000            flat (83 to 85)
=====================  ==============  ================  ===================

The deeper queues cost about 760 cells in each slice (r05).
