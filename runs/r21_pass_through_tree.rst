.. ============================================================================
.. r21_pass_through_tree.rst : pt_clk built from its pin
.. ============================================================================

=============================================
r21 The pass-through clock built from its pin
=============================================

After run r20 the pass-through still held 807 of the top's 3,413 hold
cells, all on ``pt_din`` inputs. Its tree, as the tree builder made it,
went from the pin on the west edge to a buffer in the middle of the die and
only then split for the two strips:

.. code-block:: text

   clkbuf_0_pt_clk      BUFx16f at (1,201)    sinks 1155 x 6..425
   clkbuf_1_0_0_pt_clk  BUFx12f at (115,174)  sinks 1155 x 6..425
   clkbuf_2_0_0_pt_clk  BUFx12f at (213,133)  sinks 1155 x 6..425
   clkbuf_3_0_0_pt_clk  BUFx12  at (116,133)  sinks 578 x 6..182
   clkbuf_3_1_0_pt_clk  BUFx6f  at (316,116)  sinks 577 x 399..425

Both strips were clocked at about 350 ps at SS over 9 levels, so an input
saw the full OCV spread of that tree between the reference register and the
capturing one. The clock-tree stage now builds ``pt_clk`` anew: a root
beside the pin, a tree over each strip, a trunk of repeaters out to the east
strip, and near stages on the west branch until the west strip is 70 ps
ahead of the east at SS.

Trials on release 1.0's top at the clock-tree stage gave the following.

===================================  =================  ==========
Tree                                 West / east, SS    Hold cells
===================================  =================  ==========
tree builder                         about 350          3,054
4 branches, leaves of 24, 100 um     321 / 374          2,074
8 branches, leaves of 32, 150 um     295 / 339          2,374
gap of 95 ps aimed at                258 / 339          1,913
===================================  =================  ==========

The east strip cannot come much earlier: the trunk crosses 420 um at 40 to
45 ps per stage. A gap of 70 ps keeps each strip about 35 ps from the mean,
inside the 50 ps of port skew. In the layout of this run the pass-through's
hold cells fell only from 807 to 737. The reference of the ``pt_clk``
budgets was the reset synchronizer's second stage, which the split by the
middle of the die had put on the west branch, so the inputs were timed
against a west register and gained little from the gap:

.. code-block:: text

   set_input_delay 0.000000 -clock [get_clocks {pt_clk}] -min -add_delay
     -reference_pin [get_pins {u_reset.u_pt_reset.stage2_q$_DFF_PN0_/CLK}] [get_ports {pt_din[0]}]

Run r22 gives the synchronizer a branch of its own at the mean.

The same run showed that the ECO on the routed top, timed on the flow's own
extraction, had left the inputs short in sign-off. It padded each endpoint
to 7 ps by that extraction, and sign-off read +3.1 ps at FF:

.. code-block:: text

   Startpoint: scan_in[0] (input port clocked by core_clk)
   Endpoint: u_read_return0.spare_q[217]$_DFF_P_        0.0031   slack (MET)
   Startpoint: s1_axi_wdata[234] (input port clocked by core_clk)
   Endpoint: u_ingress1.u_w_skid.main_q[267]$_DFF_P_    0.0038   slack (MET)

==============================  ==============  ==============
Figure                          r20             r21
==============================  ==============  ==============
Top hold cells                  3,413           3,063
Pass-through hold cells         807             737
Top setup SS / hold FF          +101.8 / +6.0   +141.0 / +3.1
==============================  ==============  ==============

This run was laid out in a copy of the working checkout, with the slice of
run r20, and only ``slack`` and ``clocks`` were run on it.
