==================================================
111 MHz grade, first measurement at 9.0 ns
==================================================

The grade's constraints (``constraints/grade_111``, ``clk`` at 9.0 ns with 0.30 ns of
setup uncertainty) were run on the release 1.1 flow, floorplan and RTL, with synthesis
at 9.0 ns, as the levels ``quadrant_111`` and ``sparse_conv_111`` (commit ``9070a50``).
The partition went through placement, the tree stage and, in a session of its own on
the tree database, global route. The top was placed on views of the partition's tree
database (``make place-sparse_conv_111 VIEWS_STAGE=cts``). Figures are ``func`` at the
slow corner with the flow's scaled placement estimates, and at global route with the
estimate that ``estimate_parasitics -global_routing`` gives on the technology LEF's
layer values, as the route stage of release 1.1 reads them. Four threads, one run at a
time on each level.

Partition
---------

Each row of the following table is one database of the partition.

.. table:: Partition at 9.0 ns, ``func``, slow corner

   ==========================================  ========  =========  ===========  =========
   Run, stage                                  WNS (ns)  TNS (ns)   Failing      Cells
   ==========================================  ========  =========  ===========  =========
   1.1 flow, placement                         -1.296    -106.9     203          22,150
   1.1 flow, after the tree                    -1.984    -129.6     223
   1.1 flow, global route (LEF layer values)   -0.700    -19.9      33
   Lane registers kept, placement              -0.683    -11.9
   Lane registers kept, after the tree         -0.171    -3.8       66           22,290
   ==========================================  ========  =========  ===========  =========

After the tree of the first run the failing endpoints fell into the following classes.

.. code-block:: text

   endpoints  worst   TNS     class
     141     -1.980  -117.55  lane.u_lane.channel_unit[*].u_unit   (decay registers)
      15     -0.630    -4.26  u_decoder.box[*]
       7     -0.590    -1.61  u_decoder.rows[*]
       9     -0.500    -2.04  lane.u_lane.site_weight[*]
      43     -0.200    -2.61  lane.u_lane.u_bank.rdata[*]

The worst path started in lane 2's event stamp and ended in a decay register of lane 1,
across the partition's logic band. Synthesis had merged the four lanes' equal stamp
registers into one, so that ``lane[2].u_lane.tag_stamp[2]`` drove the elapsed-time
logic of every lane, and the placement repair then strung 40 single-drive buffers along
one branch of it (5.3 ns of the path):

.. code-block:: text

   2.44 ^ lane[2].u_lane.tag_stamp[2][1]_reg/CLK (sg13g2_sdfrbpq_2)
   3.13 ^ lane[2].u_lane.tag_stamp[2][1]_reg/Q
   4.50 ^ _15210_/Y (sg13g2_o21ai_1)
   4.74 ^ rebuffer3364/X (sg13g2_buf_1)
    ...     39 more rebuffer cells of sg13g2_buf_1, one load each
  10.00 ^ rebuffer3171/X (sg13g2_buf_1)
  12.89 ^ lane[1].u_lane.channel_unit[2].u_unit.decay_base[8]_reg/D
  -1.98   slack (VIOLATED)

The synthesized netlist held the stamp stage only in lane 2 (96 flops, none in the other
lanes), the read stamp only in lane 0, and the weight select in all four lanes
unevenly. The logic behind a merged register could no longer be placed beside its own
bank, and the global route estimate hid most of the cost (-0.70 ns against -1.98 ns on
the scaled placement estimate).

Fix: the grade's synthesis (``flow/grade/synth.tcl``) maps the memories to flops ahead
of the fine stage and keeps the registers named in ``kept_registers``, the stamp ahead
of the elapsed time (``tag_stamp[2]``) and the offset and polarity ahead of the weight
multiplexer (``tag_select[3]``), so that each lane has its own copy. The stages before
them stay shared and load the copies over a whole cycle. Keeping every lane register
apart gave 4,119 flops, over the 4,000 that four chains of 1,000 allow; the two stages
alone give 3,855 (chains of 964). The decay class is gone after the tree, and the chain
of buffers with it.

After the tree of the second run the failing endpoints were these.

.. code-block:: text

   endpoints  worst   TNS     class
       8     -0.170   -0.71  lane.u_lane.site_weight[*]
       2     -0.170   -0.19  lane.u_lane.port_men
      50     -0.160   -2.54  lane.u_lane.u_bank.rdata[*]
       3     -0.120   -0.29  u_readout.count[*]

The weight path decodes the select into the multiplexer of 32 weights. Its nets are
driven through ``sg13g2_buf_1`` fanout buffers, and one ``o21ai_1`` drives 0.14 pF at
2.04 ns of slew (1.71 ns). The bank's read data path is the macro's 7.74 ns clock to
output with the late derate. The bank's clock pin arrives 0.55 ns after the read data
register's, behind ten delay buffers that the tree builder put on the macro branch to
meet the register tree's latency:

.. code-block:: text

   1.74 ^ clkbuf_leaf_8_clk/X (sg13g2_buf_8)
   1.86 ^ delaybuf_28_clk/X ... 2.98 ^ delaybuf_25_clk/X (10 buffers)
   3.00 ^ lane[0].u_lane.u_bank.macro/A_CLK
  10.74 ^ lane[0].u_lane.u_bank.macro/A_DOUT[5]
  10.99 ^ lane[0].u_lane.u_bank.rdata[5]_reg/D
  11.45 ^ lane[0].u_lane.u_bank.rdata[5]_reg/CLK (capture, after 17 buffers)
  -0.16   slack (VIOLATED)

Top
---

The top was placed on the partition views of the second run's tree database. Its worst
``func`` paths at placement, ideal clocks, are the router's stale flags (-0.252 ns, 26
cells from ``u_router.skid_valid_reg`` through the age compare) and the window
sequencer's slot count (-0.23 ns). TNS is -0.600 ns. In ``capture`` the event inputs
miss by up to 3.30 ns with ideal clocks, since the tester's 16 ns leaves 4.0 ns of the
20 ns and placement repairs ``func`` only.
