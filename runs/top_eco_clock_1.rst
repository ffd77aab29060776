=================================================
Top ECO, clock round: rclk chain and output gate
=================================================

The make signoff at ``77e718a`` left two of the project's own scripts failing on the
top (``runs/top_signoff_2.rst``). The clock-tree script put the ``rclk`` registers
0.364 ns after the ``clk`` registers at the slow corner, against the specification's
0.30 ns, and flat timing missed hold by 0.013 ns at the fast corner on 10
``feature_data`` outputs.

Cause
-----

Both come from balancing on estimated wires. The tree stage delays ``rclk`` at its
root with 18 ``sg13g2_buf_4`` until its registers' mean meets that of ``clk`` at the
slow corner, and it did so at +0.05 ns on placement estimates. Extracted, each of
those buffers is 0.123 to 0.129 ns at the slow corner, and the two clocks came
0.32 ns apart on the routed database. The feature port registers sit behind
``u_window.u_output_gate``, which the tree builder balances coarsely against the free
branches, and they were clocked 0.29 ns before the mean of the ``clk`` registers at
the slow corner and 0.14 ns at the fast corner. Sign-off refers the output delays
to the top's own registers (1.375 ns at the fast corner), and passed. Flat timing
refers them to the mean over both levels (1.447 ns), which the partitions' 14,660
registers pull later, and the feature outputs lost hold there.

Fix
---

A clock round now runs ahead of the timing rounds of the top's ECO
(``flow/eco_guarded.tcl``, ``ECO_ROUNDS_sparse_conv``). It reads the routed database
with the extracted parasitics of both corners, measures each group's mean clock
arrival, and takes balance buffers out of the ``rclk`` chain at the pin while each
step brings the ``rclk`` registers closer to the ``clk`` registers' mean at the slow
corner. By the same rule, it adds buffers after the output gate, counting one chain
step for each. The new and rerouted clock nets are then routed incrementally,
and the timing rounds follow on a fresh extraction.

.. code-block:: text

   [INFO FLW-0081] before: clk                      1743 pins, slow 3.311 ns, fast 1.373 ns
   [INFO FLW-0081] before: rclk                       97 pins, slow 3.631 ns, fast 1.512 ns
   [INFO FLW-0081] before: u_window.output_clk        66 pins, slow 3.025 ns, fast 1.232 ns
   [INFO FLW-0085] 18 balance buffers on rclk, 0.123 to 0.129 ns each at the slow corner
   [INFO FLW-0086] rclk: 3 balance buffers out, -0.055 ns from clk expected
   [INFO FLW-0087] u_window.output_clk: 2 buffers at the gate, -0.040 ns from clk expected
   [INFO FLW-0088] 4 clock nets rerouted
   [INFO FLW-0081] after: clk                      1743 pins, slow 3.320 ns, fast 1.378 ns
   [INFO FLW-0081] after: rclk                       97 pins, slow 3.259 ns, fast 1.356 ns
   [INFO FLW-0081] after: u_window.output_clk        66 pins, slow 3.247 ns, fast 1.325 ns

Result
------

The round ran at ``18dee39`` in a scratch checkout, on copies of the routed databases
of the make signoff at ``77e718a``, followed by the ECO's other rounds, the final
stage, ``signoff run`` with ``--only parasitics,slack,clocks,electrical,antenna,routing``,
the clock-tree script and flat timing.

.. table:: Top before and after the clock round

   =====================================  ================  ================
   Figure                                 ``77e718a``       ``18dee39``
   =====================================  ================  ================
   ``rclk`` against ``clk``, slow         +0.364 ns         -0.006 ns
   ``rclk`` against ``clk``, fast         +0.118 ns         -0.039 ns
   Flat hold, fast, worst                 -0.013 ns         +0.047 ns
   Flat setup, slow, worst                +0.027 ns         +0.027 ns
   Flat boundary hold                     +0.116 ns         +0.120 ns
   ECO, setup / hold (extracted)          +0.238 / +0.059   +0.268 / +0.057
   Sign-off slack, setup / hold           +0.178 / +0.049   +0.198 / +0.067
   =====================================  ================  ================

The worst flat hold is still at ``feature_data`` (``feature_data[15]``, +0.047 ns).
The functional round again split ``delaynet_5_tck`` and changed 60 cells. The
antenna round needed three passes (17, 1 and 0 violating nets). The sign-off run
above left out the checks that a whole run makes, which the make signoff of
``runs/top_signoff_3.rst`` gives.
