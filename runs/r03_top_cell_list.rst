.. ============================================================================
.. r03_top_cell_list.rst : off-list cells at the placed top
.. ============================================================================

================================
r03 Off-list cells at placed top
================================

The cell-list report on the placed top found cells that the restricted list
removes, while the synthesized netlist held none.

.. code-block:: text

   off list                   5311   target 0
   off list: _32588_ (INVxp33_ASAP7_75t_R is removed from the list)
   off list: _32597_ (OAI21xp33_ASAP7_75t_R is removed from the list)
   FIGURE hawkshead_pos_off_list 5311

Counting the masters in each stage's database showed none after reading the
netlist and 6,571 after the floorplan stage. That stage repairs setup
(sizing, swaps and threshold swaps) before any stage sets the list of cells
not to use, so the repair was free to pick weakest-drive and SLVT cells. The
slice had too little to repair at that point to show it.

The floorplan hook of both levels now sets the restricted list first.

=================  ============  ==========
Placed top         Off list      SLVT share
=================  ============  ==========
Before             5,311         0.9%
After              0             1.6%
=================  ============  ==========
