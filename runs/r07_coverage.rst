.. ============================================================================
.. r07_coverage.rst : line and branch coverage of the bench
.. ============================================================================

====================
r07 Bench coverage
====================

The sign-off coverage check (``signoff run ... --only coverage``) ran the
twelve bench runs on the RTL of commit 58c93c6 at both levels.

=================  ===============  ===============  ===========
Level              Lines            Branches         Bar
=================  ===============  ===============  ===========
``pos_slice``      639 of 639       324 of 328       90% each
``hawkshead_pos``  1,277 of 1,281   600 of 609       90% each
=================  ===============  ===============  ===========

Not reached at the top: the four lines that load the memory port's W spare register, which no run loads, the
reset synchronizer's test-mode branch (scan is held off in the bench), the
slice's test-mode reset branch, and a few queue branches in the write buffer
and response queue. The check is in CI from this run on.
