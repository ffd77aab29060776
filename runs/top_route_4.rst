=====================================================
Top global route: the channels beside the FIFO
=====================================================

The top on the closure partitions did not converge in global route
(``runs/top_route_3.rst``). These runs found the cause and fixed it in the top's
floorplan. All start from the partition of closure run 4, which the clean checkout
of ``78f8da6`` rebuilt with the same ECO figures (func +0.325 ns, hold +0.049 ns),
and from the top RTL with the FIFO read-side flush and the router's stale-flag
registers. Each ran the top's stages to the tree by make and then global route,
alone or in the route stage.

Cause
-----

With the placer free in the spine, 307 cells (8,214 um2) stood in the 70 um channel
west of the FIFO and 499 (10,714 um2) in the one east of it. A soft placement
blockage over both channels and a 40 um band below the FIFO's halo (``78f8da6``)
brought that to 145 and 293, mostly repeaters and the FIFO's pin buffers, which
legalisation may still place there. With the top's Metal2 reserve at 0.5, global
route still left 33 gcells over after 50 passes, all at the channels' north ends,
and the route stage's repair then began to take the non-default rule off clock nets
one at a time (GRT-0273 on ``delaynet_1_rclk``). With the reserve at 0.25 it reached
no overflow at its 50th pass:

.. code-block:: text

   Metal2          445737         99089           22.23%             0 /  0 /  0
   Metal4          526439        133056           25.27%             0 /  0 /  0
   Total          2202567        377612           17.14%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2989605 um

That route was not usable. Detailed route cleared every violation, but
``scripts/route_detours.py`` found 137 nets over 800 um and 2.5 times their pin
box. ``part_readout_data[127:64][127]`` ran 7,377 um for a 760 um box: from the
north-east partition's pin west over the FIFO on Metal5, up the west channel, east
along the north strip, down the die's east margin and back through the channel
between the partition rows. The extracted routed database read func -4.373 ns,
shift and capture -9.024 ns and hold -2.048 ns, with slews of up to 11.47 ns on
such nets.

A scratch global route of three passes on the same tree showed where the demand
lay. Its 200 overflowing gcells were all between y = 2,844 and 2,900 um, the
FIFO's south end: 97 over the FIFO's own width (TopMetal1 only), 24 in the west
channel and 23 in the east one. Its guides crossed y = 2,870 um with 219 nets in
the west channel and 221 in the east one, against 130 and 156 at y = 3,000 um and
about 240 tracks in each channel. The north partitions' ports reach y = 3,031 um,
186 um above the FIFO's south edge, so their upper ports join the frame bus and the
FIFO's read-side nets in the channels there. The detours were the router's way out
of that section, and it kept them once the overflow had gone: its wire grew from
2.13 m after three passes to 2.99 m after fifty.

Fix
---

The spine is 400 um wide (``66276d5``), so each channel is 90 um. Two floorplans
were tried side by side from the same commit, each through the tree and a global
route of up to 50 passes:

.. table:: Top after the tree and global route, by spine width

   ===========  ================  ================  ========  ==========  =============
   Spine (um)   Func, tree (ns)   Capture (ns)      Passes    Overflow    Wire (m)
   ===========  ================  ================  ========  ==========  =============
   360          +0.022            -0.164            50        33          3.30
   360, M2 .25  +0.022            -0.164            50        0           2.99, detours
   400          -0.009            -0.399            5         0           2.13
   420          -0.031            -0.614            5         0           2.14
   ===========  ================  ================  ========  ==========  =============

At 400 um global route took 8 s and no net detours. The die is 3,919.68 x 3,628.80
um, 2.6% wider than with the planned 300 um spine. The floorplan check's spine limit
and the specification follow it, and the design review record lists the change.

Not done here
-------------

The capture miss after the tree (``event_valid`` into ``u_fifo.event_ready_reg``,
five gates after the port's fanout buffers, -0.399 ns at 400 um) is left to the
ECO's capture round. The 420 um floorplan was not taken further. Routing, the ECO
and sign-off of the 400 um top run in the clean checkout's ``make signoff``.
