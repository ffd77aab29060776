===================
First routed top
===================

The top was routed in the working build with ``make route-sparse_conv`` at commit
``4273d4b``, on the partition's views from its tree (``VIEWS_STAGE=cts``), in 2,207 s.
With the partition's layer reserves, global route left 18 overflows in the spine below
the FIFO at 24% mean usage (GRT-0116); with the top's own reserves (0.5, 0.35, then 0.1)
it routed with none. Detailed routing converged to no violation, and the antenna round
left 2 nets.

.. table:: Top after routing, extracted (ns)

   =======  ========  =========  ==========
   Mode     WNS       TNS        Hold slack
   =======  ========  =========  ==========
   func     -1.815    -3.628     -2.206
   shift    +0.771    0          -2.206
   capture  -0.807    -12.389    -2.206
   mbist    -1.815    -3.628     -2.206
   =======  ========  =========  ==========

The tree is the cause. After extraction the top's registers are clocked 4.798 to
7.647 ns after the clock pin at the slow corner, against 3.481 to 3.960 ns on the
estimates, while the partitions' clock pins stay at 1.856 to 2.147 ns
(``scripts/clock_tree.tcl`` on ``routed.odb``):

.. code-block:: text

   corner clock  sinks        count   min_ns   max_ns  mean_ns  skew_ns
   slow   clk    registers     1739    4.798    7.647    5.179    2.849
   slow   clk    macros           2    5.732    5.952    5.842    0.220
   slow   clk    partitions       4    1.856    2.147    1.967    0.291
   fast   clk    registers     1739    2.206    4.501    2.385    2.295
   fast   clk    partitions       4    0.986    1.080    1.015    0.094

The worst hold path runs from ``u_quadrant_nw/readout_data[24]`` (launched 1.83 ns
after the pin, plus the partition's own 3.14 ns) into a top register clocked at 8.06 ns.
The worst setup path is the MBIST address into the FIFO macro through three hold cells.
The tree's wires were estimated on Metal4 and Metal5 with the top's long-net factors,
while the router was free to take them to any layer. The ECO stage has not been run on
this database.

Cause
-----

The late registers hang on two tree nets, ``clknet_6_46_1_clk_regs`` and
``clknet_6_58_1_clk_regs``, whose driver sits in the spine below the FIFO and one of
whose loads is in the north strip above it. Each was routed some 7 mm long for a pin box
of 0.85 mm and loads 1.1 pF, and the leaf buffer behind it takes 2.9 ns at the slow
corner (``report_checks -format full_clock_expanded`` on the extracted database). The
route leaves the spine at the channel between the partition rows, runs along the die's
west edge and back along the north strip: a loop round the north-west partition.

``scripts/route_detours.py`` on a DEF written from this ``routed.odb`` lists 24 of 9,030
routed nets over 1 mm and over three times their pin box; 18 of them, between 5.9 and
7.3 mm, take the same loop, among them the two tree nets, ``event_ready``, three
``event_data`` bits and ``fifo_rst_n``:

.. code-block:: text

   9030 routed nets; 24 over 1000 um and 3.0 times their pin box
    length_um     box_um  clock  net
         7278       1483     no  net1450
         7003        851    yes  clknet_6_46_1_clk_regs
         6733        823     no  event_data[5]
         6712        822    yes  clknet_6_58_1_clk_regs
         6585        886     no  event_ready
         6570        898     no  fifo_rst_n

The FIFO, turned to W, stands 219.77 um wide in the 299 um spine from y = 2,845 to
3,530 um, which leaves two channels of 39.4 and 39.9 um beside it for the spine's cells
and for every net between the spine and the north strip. The macro blocks Metal1 to
Metal4 and the partitions block the layers below TopMetal2, so global route, which
reported no overflow, met the demand by the loop. Its final report gives TopMetal1 a
resource of 40,576 against 645,647 on Metal5. A remedy needs a wider passage beside
the FIFO (or the FIFO against one side of the spine, leaving one channel of about
80 um) or the use of TopMetal1 over it; neither is in the flow yet.

A final database and GDS were written from ``routed.odb`` by ``flow/final.tcl`` and
``flow/gds.py`` outside the flow's stage order, for the picture
``sparse_conv_routed.png``: 9,333 cells, 224,614 um2. Its stream at first held a dummy
partition, since KLayout takes relative LEF paths from the DEF's folder; ``gds.py`` now
makes them absolute.
