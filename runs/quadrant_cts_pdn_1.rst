==============================================
Partition clock trees, grid, reset and weights
==============================================

The partition's sign-off at ``f76e918`` (``runs/quadrant_signoff_2.rst``) left four flow
items open: clock fanout and leaf slew, the Metal5 straps over the band, placement
without timing-driven mode, and the reset and weight register nets. The runs below took
the partition through placement and the tree stage only, with four threads. The
reference is the flow at ``734b924`` (the grid change merged with the lead's per-lane
issue-phase flops), its tree stage run by hand with the stage's own commands, and the
result ``make cts-quadrant`` at ``584201e``. Both start from the same netlist and grid.
Figures are at placement and after the tree, with the flow's scaled wire estimates, from
the project's ``scripts/clock_tree.tcl`` and ``scripts/ir_drop.tcl`` and from OpenROAD
reports on each database. Nothing was routed.

Clock trees
-----------

The tree builder clusters no net of fewer than 200 sinks. Every gated tree is smaller,
so its H-tree stops at regions of up to eight sinks and buffers only where a branch
reaches the buffer distance. In the compact ``u_readout.clk_response`` tree no
intermediate level got a buffer, and ``clkbuf_0_u_readout.clk_response`` drove all 16
leaf buffers. Registers that lie apart from their cluster hang on the nearest branch,
however far: ``u_issue.due[10]_reg``, the worst clock pin at sign-off (412 ps at typ),
sat 480 um from its buffer, and ``u_decoder.index[0]_reg`` 800 um, on a leaf net of 819
um.

Cluster size and diameter already stood at 8 and 60 um, and the buffer distance at 100
um. They act on the register tree only. ``-branching_point_buffers_distance 50`` buffers
every branch point, which mended the fanout (100 did not), but it deepened every gated
tree and raised the register skew at the slow corner from 0.64 to 0.81 ns on the tree
alone. The flow instead gives each group of clock pins more than 100 um from their tree
buffer a ``buf_4`` of its own (at most 8 pins and 100 um a group, clock gates left in
place), and splits a tree net that still drives more than 8 loads:

.. code-block:: text

   [INFO FLW-0074] 242 buffers take 411 clock pins beyond 100 um of their tree buffer
   [INFO FLW-0075] 4 buffers split tree nets of more than 8 loads

.. table:: Clock trees on ``cts.odb``, placement parasitics

   ===================================  ================  ================  ================
   Figure                               Clean, b3fb9f1    Reference         Result
   ===================================  ================  ================  ================
   Clock nets over fanout 8             1 (16 at most)    2 (16 at most)    none (8)
   Worst register clock-pin slew, typ   0.287 ns          0.286 ns          0.137 ns
   Clock pins over 150 ps, typ          2                 13                none
   Worst register clock-pin slew, slow  0.315 ns          0.314 ns          0.178 ns
   Register skew, slow / fast           not measured      0.614 / 0.298 ns  0.793 / 0.370 ns
   Hold buffers                         not counted       843               838
   ===================================  ================  ================  ================

The clean column is the baseline build of ``b3fb9f1`` in a clean checkout, before the
RTL change. The skew grew by 0.18 ns, since the new buffers sit below the balanced tree.
Hold repair took no more buffers.

Power grid
----------

Metal5 runs along the Metal1 rails. A strap laid over a rail of its own net cut that
rail's stack to TopMetal1, and pdngen stopped on the rails left without one:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (2.4000, 374.0000) - (1697.2800, 393.3400) on Metal1 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

Straps of 2.2 um centred on rows still left the rails beside them without a stack,
whether the pair stood one or three rows apart. Straps of 1.2 um, centred on rows and
ten rows (37.8 um) apart, let every rail keep its stack. The grid now has 72 Metal5
strap segments over the band with 1,548 Metal5 to TopMetal1 via arrays, and every shape
of both nets is connected. The straps meet TopMetal1 only, so the rails are still fed by
their stacks under the TopMetal1 straps. ``scripts/ir_drop.tcl`` at 1.25 times 35.89 mW
reads 0.032% (VDD) and 0.027% (VSS) on the placed partition at ``f3f2701``, against
0.025% and 0.025% on the baseline placement without the straps, within the scatter of
two placements and far under the 0.625% allowed.

Timing-driven placement
-----------------------

Timing-driven global placement stops in the resizer's rebuffering at its first timing
pass (overflow 0.632), on a ``sg13g2_nor3_1`` that drives 65 pins in all four lane
guides:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [CRITICAL RSZ-2008] buffering pin _17330_/Y: wire step options empty

The guides are not the cause. The same stop came with inclusive guides, with unscaled
wire estimates, with the delay cells and ``buf_16`` set aside, with a fanout limit of
1,000 and with ``-keep_resize_below_overflow 0``. With that net held
(``set_dont_touch``), the next stop was ``_26182_/Y``, another ``nor3_1`` whose 41 loads
all lie inside ``lane_3`` in a box of 206 x 74 um. With the 100 nets of more than 30
loads held, it stopped at ``_25564_/Y``, an ``xnor2_1`` with 15 loads inside ``lane_0``
(220 x 64 um). Starting the timing passes at overflows of 0.30 and 0.20 avoided the
stop, but the placer then diverged (GPL-0307). The resizer's own message calls the case
an internal error of its algorithm. Timing-driven mode therefore stays off, and no
placement with it could be compared. The comment in the settings now names the resizer
rather than the guides.

Reset distribution
------------------

Left to the electrical repair, the synchronised reset (1,090 ``RESET_B`` pins and 114
gates behind the test-mode mux) became 221 ``buf_1`` in chains six to eight deep. At the
estimate none broke a limit, but their routed wires and the weight registers' gave most
of the 503 slew and 307 load misses at sign-off. ``place.tcl`` now builds the tree
before the repair. Loads are grouped by location within each lane guide, at most 8 a
group, each group gets a buffer at its centre, and the buffers are grouped again until
the mux drives at most 8: 153 ``buf_4`` and 24 ``buf_8`` in four levels. The repair
added one ``buf_8`` after the mux. The synchroniser stays beside its ``rst_n`` pin,
which keeps the unsynchronised wire short and one reset domain for every flop.

.. table:: Reset nets, slow corner, scaled estimates

   =======================================  ===================  ===================
   Figure                                   Reference            Result
   =======================================  ===================  ===================
   Drivers                                  221 buf_1, 1 buf_8   153 buf_4, 25 buf_8
   Slew, load or fanout misses, placed      none                 none
   Worst slew on the reset nets, placed     1.404 ns             0.944 ns
   stage2 to RESET_B, placed (ideal)        5.10 ns              2.96 ns
   Worst slew on the reset nets, tree       1.416 ns             0.956 ns
   stage2 to RESET_B, tree                  4.97 ns              2.91 ns
   Slew, load or fanout misses, tree        none                 none
   =======================================  ===================  ===================

Slack after the tree, with both changes against the reference: func -0.305 to -0.255 ns
(TNS -13.8 to -10.9 ns), shift +1.364 to +3.323 ns, capture +0.561 to +0.541 ns, hold
+0.080 ns in both. At placement func read -0.699 and -0.705 ns.

Weight registers
----------------

Each of the 864 weight registers in ``u_config`` drives one input of every lane's
18-to-1 weight select and, on 860 of them, a scan input. The select for lane b feeds
only lane b, so the guides take each lane's whole select tree into that lane's guide,
and every weight register reaches all four guides at the band's corners: at global
placement its net spans 1,005 um on average (half-perimeter) and 1,549 um at most. In
the clean checkout's routed database, one repair buffer's net on
``u_config.weight_polarity[1].weight_offset[7].weight_channel[2].weight[4]_reg`` takes
4,478 um of wire, while every pin of that register's nets lies within a half-perimeter
of 927 um. The ten longest such nets take 3,400 to 4,500 um. The routing data was not
examined further here.

Two fixes would keep these nets short. In the flow, the select trees stay out of the
lane guides, so that they are placed beside the registers and only the 192 selected bits
cross the band. Main has since done this at ``bd936b0`` (synthesis keeps
``u_config.lane_weight`` as nets, and the guides stop there), which was merged into this
branch after the runs above. In the RTL, ``u_config`` would register each lane's
selected weight (192 flops beside the weight registers). The guides would then hold no
select logic without help from synthesis, but the selected weight would arrive one cycle
after ``weight_select``, which the lanes' schedule must allow. The RTL was not changed.

After merging main
------------------

Main's guide stops (``bd936b0``) were merged at ``433b235``. In that run the electrical
repair upsized the reset mux instead of buffering its net, and the tree's top level,
which spans the band from the mux at the east edge, read 1.385 ns of slew at typ. A
``buf_8`` beside the mux now takes that level (``90f2b28``). ``make cts-quadrant`` at
``90f2b28`` gives the figures in the following table.

.. table:: Partition at ``90f2b28``, scaled estimates

   ======================================  ========================================
   Figure                                  Value
   ======================================  ========================================
   Placement, func WNS / TNS               -0.795 / -56.827 ns
   Cell area after placement               450,256 um2
   After the tree, func WNS / TNS          -0.427 / -2.977 ns
   After the tree, shift / capture         +4.024 / +0.668 ns
   Hold slack / hold buffers               +0.081 ns / 814
   Clock nets over fanout 8                none (8)
   Worst clock-pin slew, typ / slow        0.102 / 0.142 ns, none over 150 ps
   Register skew, slow / fast              0.759 / 0.345 ns
   Far-pin and split buffers               117 for 180 pins, 4
   Reset tree                              153 buf_4, 25 buf_8, misses none
   Worst slew on the reset nets, slow      1.161 ns (top level, limit 2.507)
   stage2 to RESET_B, after the tree       2.57 ns
   ======================================  ========================================

The worst func path after the tree runs from ``lane[0].u_lane.tag_select[3][4]_reg`` to
``lane[1].u_lane.site_weight[11]_reg`` (-0.43 ns), the next from
``lane[2].u_lane.tag_stamp[2][1]_reg`` to a ``decay_base`` register in the same lane
(-0.26 ns). The reset tree's top level still carries the largest slew on the reset nets,
and a repeater halfway along it is the next step if routing raises it toward the limit.

Not checked
-----------

Nothing was routed, so the clock slews, reset nets and weight nets after routing, and
the Metal5 straps' cost in routing resources and DRC, are open. The top's flow was not
run, and its settings are unchanged.