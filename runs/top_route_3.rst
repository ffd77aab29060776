===================================================
Top on the closure partitions: density and routing
===================================================

The top was built twice on the closure partitions' final views: in run 3's checkout on
run 3's partition (``30ff8c5`` and later, with ``make -o views-quadrant``, so that the
top took newer flow commits without rebuilding the partition) and in run 4's checkout
on the port-buffer partition (``89784c0``). Both have the top's clock-tree balancing of
``runs/top_cts_1.rst`` and a buffer at every top port. Neither has the FIFO read-side
flush or the router's stale-flag registers (``bcf71fa``, ``8f2ff03``), which landed
while they ran. No sign-off has run on either.

Placement density
-----------------

At the flow's target density of 0.60 the logic at the FIFO's pin edge packed tightly
while most of the spine stood empty. After the tree the top read func -1.115 ns (TNS
-67.135) and capture -0.398 ns, the worst path inside the router
(from ``u_router.held_word[2]_reg`` through the dispatch logic), and global route left 27 gcells over
after its 50 passes, all along the FIFO's south edge (y = 2,844 to 2,973 um, the FIFO
at x = 1,829.76 to 2,049.53 um between two 70 um channels), at 21% mean usage:

.. code-block:: text

   Metal2   286447   91602  31.98%   0 / 1 / 2
   Metal4   526439  148481  28.20%   0 / 2 / 15
   Metal5   705612   75585  10.71%   2 / 0 / 8
   Total   2043277  433297  21.21%   2 / 4 / 27
   [ERROR GRT-0116] Global routing finished with congestion.

The top's density is now 0.40 (``ef5f2f0``). After the tree, on run 4's partition:

.. table:: Top after the tree, slow and fast corners (ns)

   =======  ========  ========  =========
   Mode     WNS       TNS       Hold
   =======  ========  ========  =========
   func     -0.027    -0.063    +0.081
   shift    +2.089    0         +0.081
   capture  +0.129    0         +0.081
   mbist    -0.027    -0.063    +0.081
   =======  ========  ========  =========

Global route
------------

Global route still did not converge at 0.40. After 50 passes it began to take the
non-default rule off congested nets one at a time (GRT-0273) and started its passes
again: ``delaynet_2_rclk`` (the delay chain that balances ``rclk`` to ``clk``),
``net1817`` and the router's two port event clocks. Allowing the overflow
(``route_overflow_allowed``, ``89784c0``) did not stop these restarts. Run 3's route was
stopped after 175 passes, and run 4's after 453 passes, with the rule taken off 9 nets. A scratch global route on run 4's tree database with the
non-default rule taken off all 104 clock nets first, and the overflow allowed, still
left 176 overflowing gcells after 50 passes (135 vertical), so the rule is not the
cause:

.. code-block:: text

   Metal4     526439  144344  27.42%   1 / 3 / 88
   Total     2043277  407042  19.92%   5 / 7 / 176
   [INFO GRT-0018] Total wirelength: 3328264 um

They lie at both ends of the FIFO (y = 2,800 to 2,900 um, its south edge, and y = 3,500
to 3,550 um, between its north edge and the north strip), across the spine's width.
Everything that passes the spine's north end, the 128-bit frame bus from the north
strip, the event port and the north partitions' spine-edge ports, shares the two 70 um
channels beside the FIFO. The 360 um trial of ``runs/top_floorplan_1.rst`` routed in 5
passes without the top's port buffers, the balancing buffers and the ``rclk`` delay
chain, which now also stand in that region. The next step is the floorplan at the
FIFO: its place and orientation in the spine, or a wider channel beside it.

Not done
--------

Routing, the ECO and sign-off of the top at these commits; the top's hold buffer
share after an ECO; the strict antenna deck on the top's GDS, which waits for a
closed top.
