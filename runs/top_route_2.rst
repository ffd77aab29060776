==========================================
Top from make signoff, to GDS and sign-off
==========================================

``make signoff SIGNOFF_ARGS=--record`` in a clean checkout at commit ``57db91a`` built
the top on the final partition's views (``runs/eco_2.rst``). Its stages through
routing ran under commit ``f76e918``, whose top inputs are the same; the first ECO
attempt there stopped in its capture round with RSZ-0074, and the ECO stage ran again
at ``57db91a`` through ``flow/eco_guarded.tcl``.

.. table:: Top by stage, slow corner, hold at slow and fast (ns)

   ==============  =======  ========  =======  ========  ======
   Stage           func     TNS       capture  hold      time
   ==============  =======  ========  =======  ========  ======
   placed          -0.385   -11.830   -0.569   -0.580    153 s
   tree            -0.092   -0.178    -1.275   +0.081    164 s
   routed          -11.865  -389.464  -15.590  -2.232    1,475 s
   after the ECO   -9.041   -35.041   -4.190   +0.042    2,269 s
   ==============  =======  ========  =======  ========  ======

Global and detailed routing ended with no overflow and no violation. The ECO's rounds
(``build/sparse_conv/eco.log``):

.. code-block:: text

   func     before: setup -11.865 ns, hold -2.232 ns; 262 buffers in 157 nets from
            repair_design, 2 buffers and 5 resized cells from setup repair; hold left
            (RSZ-0064); 395 cells changed, 1,162 nets rerouted, 67 antenna nets after
   capture  before: setup -8.992 ns, hold -2.037 ns; setup repair stopped with RSZ-0074
            on net208 (FLW-0067), 248 hold buffers; 892 nets rerouted, 79 antenna nets
   shift    before: setup 2.314 ns, hold -0.423 ns; 8 hold buffers
   antenna  79 nets before, 1 after

The final database (``final_area.txt``) holds 10,019 cells of 235,685 um2 at the top.

The cause of the misses
-----------------------

The routed top carries the loops of ``runs/top_route_1.rst``, more of them:
``scripts/route_detours.py`` on a DEF of this ``routed.odb`` lists 35 of 8,921 routed
nets over 1 mm and three times their pin box, 30 of them between 5.9 and 7.7 mm, among
them ``event_valid``, ``event_ready``, eight ``event_data`` bits, FIFO pointers and
the two clock-tree nets. Sign-off's worst setup path, ``u_fifo.word_valid_reg/Q`` to
``u_fifo.write_ptr[4]_reg/D`` (-11.347 ns), and its worst clock slew (2,539 ps at
``u_frame_north.q[0]_reg/CLK``) are on such nets.

A global route of the tree database with two congestion iterations and congestion
allowed (``global_route -congestion_iterations 2 -allow_congestion``, outside the
flow) shows the demand before the router moves it: 43,723 overflowing tracks, 42,228
of them vertical on Metal2, in 9,920 places over the partitions, which block every layer
below TopMetal2. Nearly all (9,905) are the 128 nets between the two frame stages
(``u_frame_north.q``). The flow puts the frame bus pins anywhere along the north and
south edges, the strip guides span the die's width, and so the stage flops spread over
3.7 mm, each with a 3.5 mm net that can only pass through the spine or the edge strips.
The stock 50 congestion iterations clear the overflow by pushing those nets and their
neighbours out of the spine, round the partitions.

A trial in a scratch build kept the north and south pins over the spine: the overflow
before the iterations fell to 35,005, still from the frame nets, since the strip guides
still spread the stage flops. Guides limited to the spine (72% full), or reaching 300
or 700 um beyond it, stopped global placement (GPL-0305). Neither change is in the flow.
