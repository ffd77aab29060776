=============================
Bracciano-SCE Release Notes
=============================

1 Release 1.0
=============

Release 1.0 is the commit tagged ``v1.0``. It holds the RTL, the testbench, the
constraints, the flow of both levels and the project's own scripts, from which
``make signoff`` builds the partition ``quadrant`` and the top ``sparse_conv`` to GDS and
signs them off, and ``make handoff`` builds the views for chip integration.

The partition is signed off. The top is not: its sign-off run is OPEN on the mutant
check alone, which catches 25 of 30 mutants against a bar of 26.

2 Run
=====

The figures come from the ``make signoff SIGNOFF_ARGS="-j 4 --record"`` that ran in a
clean checkout from 01:31 to 02:38 on 2026-12-23 (``runs/top_signoff_3.rst``). It
started at ``18dee39``. Its build folder held the results of the ``make signoff`` at
``77e718a``, made there by make from committed files, so the partition and the top up
to routing were up to date and the top ran again from its ECO. Before the top's
sign-off run began, the checkout moved to ``b57b510``, which sets ``patience`` in the
top's sign-off configuration. The commits from there to ``v1.0`` change hand-off
scripts, records and documents, and no input of a flow stage.

``make handoff`` then built the 31 hand-off files of both levels with their manifest
from that run's final databases and sign-off parasitics, with the scripts of
``f9d39ef``.

After the tag, ``make signoff`` ran again in a fresh clone of ``v1.0`` on the same
build folder, with every flow stage up to date, followed by ``make handoff`` and ``make
handoff-check`` (``runs/release_1_0.rst``). Both levels gave the same verdicts, with
the ``record`` check passing as a thirtieth check at each level, since every figure
equalled the record of the first run. The own scripts, the scan shift and the MBIST
and TAP simulations passed again on the same final netlists, and the manifest of the
31 views names ``d3b2706``, the commit of ``v1.0``. This section was added after the
tag.

3 Verdicts
==========

The sign-off command's verdicts are given in the following table.

.. table:: Sign-off verdicts

   ===============  ==============  ========================================================
   Level            Verdict         Checks
   ===============  ==============  ========================================================
   ``quadrant``     SIGNOFF PASS    29 passed; frozen, rebuilt, levels, faults and record
                                    not applicable
   ``sparse_conv``  SIGNOFF OPEN    29 passed; mutants open; frozen, rebuilt, faults and
                                    record not applicable
   ===============  ==============  ========================================================

``signoff run --release`` was not run, since the top does not pass.

4 Figures
=========

The main figures of the run are given in the following table.

.. table:: Release figures

   =================================  =================  ==================
   Figure                             ``quadrant``       ``sparse_conv``
   =================================  =================  ==================
   Setup slack, worst mode, slow      +0.205 ns          +0.198 ns
   Hold slack, worst mode and corner  +0.027 ns          +0.067 ns
   Clock slew, typical                80.6 ps            96.8 ps
   Port skew                          0.371 ns           0.567 ns
   Static IR, worst rail              0.042%             0.514%
   Workload power, typical            35.25 mW           162.25 mW
   Cell area                          503,483 um2        216,500 um2
   Placed cells                       25,000             9,310
   Die                                1,699.68 x         3,919.68 x
                                      1,697.22 um        3,628.80 um
   DRC, LVS                           clean              clean
   =================================  =================  ==================

5 Own scripts
=============

Every own script that ``make signoff`` runs passed, and the four layout scripts
failed on their spoiled copies, as they must. The results are given in the following
table.

.. table:: Own scripts

   ==============================  ==========================================================
   Script                          Result
   ==============================  ==========================================================
   Floorplan, both levels          pass
   Scan chains                     partition 4 x 914 to 915, top 455 to 456 and 915 to 916
   Hold buffers                    partition 2.86%, top 6.11% of cell area
   Clock tree                      top latency 3.222 ns; ``rclk`` against ``clk``
                                   -0.006 ns slow, -0.039 ns fast; levels within 0.152 ns
   IR, own                         partition 0.036%, top 0.609%
   Flat timing                     every mode passes; setup +0.027 ns, hold +0.047 ns
   Scan shift and capture          all 24 chains flush at their listed lengths, capture
                                   matches, final netlists
   MBIST and TAP                   done 10,279 cycles after start; clean result 0x000003
                                   and injected 0x20007F read right, final netlists
   Reset, four-state               19 signals, none unknown
   Latency                         worst 19 cycles over 426 uncontended events
   Unknowns after ``rrst_n``       none
   ==============================  ==========================================================

6 Open items
============

The open items are the following.

- Top mutants, 25 of 30 against 26. No valid stimulus of the functional modes reaches
  the five survivors. The command's proofs of three of them stop at fixed CPU limits,
  and the project's own proofs cover those three in their modules
  (``runs/mutant_proof_1.rst``, ``runs/mutant_proof_2.rst``, ``signoff/pending``).
- ``make handoff-check`` fails in func and mbist on 80 setup checks of ``scan_in``
  (view 2.025 ns optimistic) and ``rst_n`` (2.297 ns pessimistic), both static in
  those modes (``doc/handoff.rst``).
- The strict antenna deck finds a cumulative ratio of 238.0 at two pins of one bank
  macro inside the partition, against the 220 that may stand.
- Timing-driven placement is off (RSZ-2008), and the route stage's setup repair reads
  unscaled global-route parasitics.

7 Deliverables
==============

The hand-off folder holds, for each level, the GDS, the LEF abstract, the netlist with
and without supply pins, Liberty and SPEF for the slow, typical and fast corners, and
the SDC of each mode. The partition's Liberty views come with ``_min`` companions that
carry the earliest clocked delays. ``doc/integration.rst`` and ``doc/test.rst`` give
the pins, clocks, resets, power plan, chains and MBIST procedure, and
``doc/handoff.rst`` the views and their check.
