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

Sign-off
--------

The whole run, ``signoff run signoff/sparse_conv.toml --record --out
build/signoff/sparse_conv`` from ``make signoff``, started at 03:35 beside the end of the
partition's run. To have the other checks' figures and a record while the kit's DRC
ran, the same configuration ran once more with every check but ``drc`` (``--only ...
--record --out build/signoff_nodrc/sparse_conv``, 1,164 s). Its verdict was SIGNOFF
FAIL, all of it on stale pending rows and open items:

.. table:: Top checks by result (run without DRC)

   ========  ===================================================================================
   Result    Checks
   ========  ===================================================================================
   passed    lock, size, design, bench, coverage, mutants
   clean     gatesim, equiv, rtl, structure, crossings, placement, macros, grid, routing,
             power, IR, LVS, corners, parasitics, sdc, goals, record: every item passed
             but a stale pending row, now removed
   missed    slack, electrical, clocks, antenna, constrained, exceptions, levels
   not run   drc (see below)
   ========  ===================================================================================

.. code-block:: text

   setup_slack_ns=-11.347 hold_slack_ns=0.018773 cell_area_um2=2.3569e+05
   die_area_um2=1.3856e+07 wire_length_um=2.5353e+06 power_mw=171.59 synth_cells=4412
   drop/VDD: 0.55425 % (at most 1.1), drop/VSS: 0.50642 % (at most 1.1)
   lvs top/sparse_conv: compared 63207 instances, 9744 nets and 409 ports
   coverage: lines 99.458 %, branches 96.863 %; mutants: 26 of 30, control 18 of 20

In the whole run, LVS was open on one item (``inside/quadrant``: nothing showed the
partition clean), since that run had started before the partition's run wrote its
report; in the later run the partition's own LVS pass served. ``levels`` stays open
until the partition's whole run is a pass.

The kit's DRC in the whole run gave no result. Sign-off splits the deck into six
parts, runs four at once on the flat 112 MB GDS, then the wells and front decks. The
kernel's log shows three parts killed for memory (``Out of memory: Killed process``,
17.1, 19.1 and 17.7 GB resident) about 20, 25 and 80 minutes in, while the own scripts, CI runs
and the run without DRC shared the machine; the partition's whole DRC took 45 minutes.
The six parts are the kit's extra rules, which sign-off leaves out of a release of over
10,000 cells.

The top's configuration now sets ``[decks] extra_rules = false`` (commit ``a989b13``),
and ``signoff run signoff/sparse_conv.toml --only drc --out build/signoff_drc/sparse_conv
-j 6`` ran in the same clean checkout on the same final GDS (SHA-256 ``8e0bdca6...``)
and the partition's GDS (``3fd2c0c8...``), in 788 s. Every item passed. The verdict
was FAIL only on the pending row for the DRC, which this run showed to be stale.

.. code-block:: text

   pass  gds/wires  0 shapes of the database are missing from the GDS
   pass  gds/cells  0 cells differ between the GDS and the database
   pass  deck       ran 590 KLayout rules; markers in build/signoff_drc/sparse_conv/drc
   note: black boxes, not checked inside: quadrant (passed in build/signoff/quadrant/report.json)
   note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   note: density was not checked

The pending rows for the top's DRC and for the DRC of the turned macros were removed.
The turned FIFO and window buffer are the kit's black boxes, so the deck checks their
pins and the metal beside them, not their inside.
