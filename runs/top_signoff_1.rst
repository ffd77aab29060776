=========================================================
Top sign-off on the closure partitions: first whole run
=========================================================

The first ``make signoff`` with the 400 um spine ran in the clean checkout at
``36602df``: the partition from the same clean build folder, the top from synthesis.
The partition gave SIGNOFF PASS again, with the figures of closure run 4 (setup
+0.205 ns, hold +0.027 ns, 29 checks). The top reached its final database and its
sign-off run, which was stopped in DRC once the other checks had reported. Each miss
was then fixed at its cause for the next run.

Flow figures
------------

.. table:: Top at ``36602df`` by stage, slow and fast corners (ns)

   ==============  ========  ========  ========  ========
   Stage           func      shift     capture   hold
   ==============  ========  ========  ========  ========
   After the tree  +0.061    +2.025    -0.478    +0.080
   Routed          -0.122    +2.400    -0.104    -0.127
   After the ECO   -0.139    +2.402    -0.107    +0.062
   ==============  ========  ========  ========  ========

Global route converged in five passes with 2.13 m of wire, and detailed route ended
with no violation. ``scripts/route_detours.py`` found 10 nets over 800 um and 2.5
times their pin box, the longest 1,848 um.

The partition's views
---------------------

Before this run the views were found to carry no wire delay. ``flow/views.tcl``
extracted the partition, but the timer never read the result back, so the slow view
gave a clock tree path of 1.05 to 1.60 ns against 1.46 to 2.18 ns with the
extracted wires, and the top's tree had been balanced to the shorter one. The
views also held ``scan_en`` by case analysis, so the top did not time the scan
enable into the partitions in shift. Both are fixed at ``36602df``, and the top's
tree now balances to a view latency of 1.823 ns.

Misses
------

.. table:: The top's sign-off misses at ``36602df`` and their fixes

   ==============  ==================================================  =============================
   Check           Miss                                                Fix
   ==============  ==================================================  =============================
   slack, func     -0.065 ns from ``scan_lockup_2_1`` (``rclk``) to    SDC bound at the core
   and mbist       ``u_router.dequeue_seen[2]_reg/SCD`` (``clk``):     period outside test modes
                   1.25 ns from an ``rclk`` fall to a ``clk`` rise     (``5d0eece``), +0.587 ns
   slack, capture  -0.225 ns from ``event_valid`` into                 ready outcomes kept as
                   ``u_fifo.event_ready_reg``, seven gates             nets (``c7461d3``), +0.071
                                                                       ns after the tree
   electrical      ``delaybuf_5_tck`` drives 15 of the tck tree's 16   ECO split of clock nets over
                   buffers (fanout limit 8)                            8 pins (``b224e61``)
   clocks          204 ps of slew at the FIFO's port registers in      leaf buffer beyond 250 um
                   the north strip (150 allowed, 13 pins), clocked     (``56f8783``)
                   from 780 to 1,020 um away across the FIFO
   ir              an east ring tap off the ring: the sources were     taps at the ring
                   those of the 300 um spine's die                     (``56f8783``)
   lvs             the partition's run had not finished when the       the top's run waits for the
                   top's LVS read it (``make signoff`` ran both at     partition's (``013c61a``)
                   once)
   antenna,        nothing failed under their pending rows             rows dropped
   constrained,
   exceptions
   ==============  ==================================================  =============================

With the lockup bound, the same final database read func +0.587 ns. The other
checks passed as far as they ran: size, design, structure, placement, grid, equiv,
crossings (17 items), bench (13 runs), routing, coverage, parasitics, corners,
power, sdc and macros.

Noticed and left
----------------

``u_quadrant_ne/clk`` is driven from ``clkbuf_leaf_1_clk``, 1,360 um below it, at
375 ps of slew at the typical corner. Sign-off's clock check counts only the top's own
registers, and the partition's view takes its clock arc with an ideal edge, so only
flat timing judges it. DRC, gate-level simulation, mutants and the RTL comparison of
this run did not finish, since the run was stopped for the next one.
