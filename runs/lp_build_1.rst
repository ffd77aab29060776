================================================
Release 1.4 build runs, clock slew and port skew
================================================

This record gives the runs that built release 1.4, the 100 MHz product on the grade's
flow as the levels ``quadrant_lp`` and ``sparse_conv_lp``, with the partition's clock
tree of weak buffers and power recovery (``runs/power_levers_1.rst``). Release 1.4 is
not released: the partition's sign-off still fails its port skew (section Third run).

First run and the partition's clock slew
----------------------------------------

``make signoff RELEASE=1.4 SIGNOFF_ARGS="-j 4 --record"`` started in a fresh clone at
``d5c37a6`` with an empty build folder at 01:18:37 UTC. The partition reached its final
database at 03:00 (ECO stage 2,366 s, setup +0.076 ns and hold +0.052 ns in its own
summary) and the top at 03:01. The partition's sign-off failed one check:

.. code-block:: text

   FAIL  clocks       16 of 20 items passed, 1640 s
         fail slew/func/typ_1p20V_25C: 163.53 ps (at most 150), lane[0].u_lane.port_address[3]_reg/CLK; 16 of 3859 pins over
   OPEN  goals        2 of 3 items passed, 0 s
         fail power_mw: 33.486 (at most 31.7)
   SIGNOFF FAIL quadrant_lp (not signed off): 27 passed; failed: clocks; open: goals

Every other check passed, with setup +0.076 ns and hold +0.052 ns. The top's run on that
partition passed every check but ``levels`` (the partition's FAIL), ``mutants`` (25 of
30, the five survivors of the earlier tops) and ``goals`` (155.66 mW against 146.0), with
setup +0.147 ns and hold +0.051 ns. The run was stopped before the own checks.

The 16 pins hang on leaf buffers of ``sg13g2_buf_2``. The tree judged on the grade's
placement was never routed, and its slew was not read at the typical corner, where the
limit applies. A session on the final database with sign-off's parasitics read the same
163.5 ps and found 44 register clock pins over 140 ps typical. Their slow-corner slew
is 0.233 to 0.269 ns, and no pin under 140 ps typical exceeds 0.225 ns at the slow
corner, 1.59 to 1.67 times the typical figure.

The partition's final stage now starts with a clock edge round
(``flow/lp/eco_clock.tcl``, from ``4f9f305``), which sizes up the driver of every clock
pin over 0.22 ns at the slow corner before the functional round's electrical repair,
then runs the test modes' rounds and an antenna round. Its first form sized the drivers
of tree cell inputs as well:

.. code-block:: text

   [INFO FLW-0060] mode func before the ECO: setup 0.076 ns, hold 0.052 ns
   [INFO FLW-0411] clock edge pass 1: 161 clock pins over 0.22 ns at the slow corner, 24 drivers
   [INFO FLW-0411] clock edge pass 2: 7 clock pins over 0.22 ns at the slow corner, 2 drivers
   [INFO FLW-0411] clock edge pass 3: 0 clock pins over 0.22 ns at the slow corner, 0 drivers
   [INFO FLW-0120] mode func after the electrical repair: setup -0.089 ns
   [INFO FLW-0060] mode capture before the ECO: setup 1.206 ns, hold -0.062 ns
   [INFO FLW-0060] mode mbist before the ECO: setup 0.042 ns, hold 0.051 ns

The first try stopped in the repair with EST-0104, because the sized cells left the
parasitics half estimated; the round now reads the estimate and the extracted wires
again after sizing. The functional round repaired setup by resizing four cells, and the
capture round put 55 hold buffers on the paths that the earlier leaf clocks shortened.

Stage summaries against sign-off
--------------------------------

The ECO stage summaries of the first run (``flow/lp/stage_timing.tcl``) equal the first
run's sign-off at both levels, read by hand with ``scripts/stage_agreement/compare.py``
against copies of the two ``report.json`` files:

.. code-block:: text

   func     slow   setup    +0.076    +0.076   +0.000  ok
   func     fast   hold     +0.052    +0.052   +0.000  ok
   compare: 16 figures, 0 over 0.02 ns or missing
   compare: PASS

The top gave the same: 16 figures, none over, with ``func`` setup at the slow corner
+0.147 ns on both sides. The own checks, which run the same comparison, have not run on
release 1.4.

Second run and the port skew
----------------------------

``make signoff RELEASE=1.4`` ran again in the same build folder at ``a8edfc4``, from
03:42 UTC. Only the partition's final and views stages and everything after them ran
again. The partition's typical clock slew fell to 134.3 ps, but its sign-off failed
the port skew:

.. code-block:: text

   FAIL  clocks       17 of 20 items passed, 1499 s
         fail port_skew/func/slow_1p08V_125C/clk: 0.53389 ns (at most 0.5), u_readout.readout_data[16]_reg/CLK at 2.112, mean 2.646; 64 of 151 port registers over
         fail port_skew/capture/slow_1p08V_125C/clk: 0.66235 ns (at most 0.6), scan_lockup_3/GATE_N at 1.984, mean 2.646; 1 of 158 port registers over

The first run read 0.280 ns there, ``u_readout.readout_data[16]_reg`` at 2.425 ns
against a mean of 2.705 ns. Sizing the trunk buffers above the 64 readout registers
brought them 0.31 ns earlier. From ``561b05d`` the round sizes only the drivers of
register and clock gate clock pins, 20 and then 2 of them:

.. code-block:: text

   [INFO FLW-0411] clock edge pass 1: 117 clock pins over 0.22 ns at the slow corner, 20 drivers
   [INFO FLW-0411] clock edge pass 2: 5 clock pins over 0.22 ns at the slow corner, 2 drivers
   [INFO FLW-0411] clock edge pass 3: 0 clock pins over 0.22 ns at the slow corner, 0 drivers

The worst typical clock slew on the new final database, read with the flow's
extraction, is 134.3 ps.

Third run
---------

``make signoff RELEASE=1.4`` ran again in the same build folder at ``561b05d``, from
04:09 UTC. The partition's sign-off failed the same items by slightly more:

.. code-block:: text

   FAIL  clocks       17 of 20 items passed, 839 s
         fail port_skew/func/slow_1p08V_125C/clk: 0.54121 ns (at most 0.5), u_readout.readout_data[16]_reg/CLK at 2.112, mean 2.654; 64 of 151 port registers over
         fail port_skew/capture/slow_1p08V_125C/clk: 0.66967 ns (at most 0.6), scan_lockup_3/GATE_N at 1.984, mean 2.654; 1 of 158 port registers over

So the trunk was not the cause. The readout registers' own leaf of ``sg13g2_buf_2``
drove them late with slow edges in the first run (2.425 ns), and the same leaf sized up
to ``sg13g2_buf_4`` brings them 0.31 ns ahead, while the mean of the port registers
stays at about 2.65 ns on the weak tree. A repair of the slew must therefore keep each
sized leaf's arrival: the next step puts a buffer ahead of each sized driver where its
sinks come more than 0.1 ns earlier, as ``flow/grade/cts.tcl`` already does ahead of
partition clock pins. That needs another final stage, top build and both sign-off
runs, about 2 h 30 min, which this session did not have.

Every other check of the partition passed, with setup +0.051 ns, hold +0.051 ns,
typical clock slew 134.3 ps, IR drop 0.036%, cell area 506,004 um2 and 33.547 mW, and
the goals open on power:

.. code-block:: text

   SIGNOFF FAIL quadrant_lp (not signed off): 27 passed; failed: clocks; open: goals

The top was rebuilt on the new partition views; its sign-off and the own checks had not
finished when this record was written.

Not done
--------

No run of release 1.4 started from an empty build folder at the commit that it would be
released from, since every run after the first changed the partition's final stage.
``make handoff RELEASE=1.4``, ``make handoff-check`` on its views, ``signoff run
--release`` on the partition and the own checks on release 1.4 have not run. The
partition's workload power rose from 33.486 mW in the first run to 33.547 mW in the
third, after the clock edge round sized up 22 leaf drivers and added 54 hold buffers.
