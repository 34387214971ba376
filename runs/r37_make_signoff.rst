.. ============================================================================
.. r37_make_signoff.rst : make signoff of release 1.3 from a clean checkout
.. ============================================================================

=====================================================
r37: make signoff of release 1.3 from a clean checkout
=====================================================

``make signoff LAYOUT_CORES=8 SIGNOFF_CORES=8`` ran in a fresh clone with an
empty ``build/``. It rebuilt release 1.2's RTL from rtl/ and
``eco/read_error.patch``, laid out both levels, checked them against
release 1.2's committed sums, wrote the ECO file again and compared it with
``eco/hawkshead_pos.eco``, applied and routed the change, signed off both
levels and ran the project's own scripts.

The first run, on commit 1a32105, stopped at the slice's sign-off after 25
minutes: its ``frozen`` check starts from release 1.2's netlist under
``build/base``, which ``make signoff`` made only at its end. Commit 71fea8e
makes the slice's base ahead of its sign-off, and the run was started again
on that commit in the same folder, so the slice's layout of the first run
stood and was checked against the sums.

@RESULT@
