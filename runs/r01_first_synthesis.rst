.. ============================================================================
.. r01_first_synthesis.rst : first synthesis and tracker size
.. ============================================================================

=================================
r01 First synthesis, tracker size
=================================

Both levels were synthesized at 1250 ps at the slow corner with the
restricted cell list, register policy keep and the slice as a black box at
the top (``make synth``, RTL of commit a3ee65c).

=================  ===========  =========  ==========  ==========================
Level              Cells        Registers  Area (um2)  Worst slack, estimate (ps)
=================  ===========  =========  ==========  ==========================
``pos_slice``      26,677       7,898      7,488       +1
``hawkshead_pos``  28,994       10,217     10,668      0
=================  ===========  =========  ==========  ==========================

The slice came to 26,677 cells at 128 tracker entries, against the estimate of
26,000. A synthesis of the slice at 64 entries gave 21,894 cells, so the
tracker stays at 128 entries (``TRACKER_ENTRIES`` in the package), the size
nearest the estimate.

The top is well above its estimate of 17,000 cells, within the ceiling of
34,000. By module the read-return buffer takes about 5,300 cells per port,
the memory port 3,400, the pass-through 2,900, the crossbar 2,800 and each
response merge 2,550. About 4,350 flops hold the ID and state tables of the
64 read-return lines and 64 write slots of each port.

The synthesis estimate counts ideal clocks and wires by fan-out. Its worst
paths were the write-buffer output strobes and the wide W select at the top,
both within a few picoseconds of the clock.
