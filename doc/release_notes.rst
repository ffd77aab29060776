=============================
Bracciano-SCE Release Notes
=============================

1 Release 1.0
=============

Release 1.0 is the commit tagged ``v1.0``. It holds the RTL, the testbench, the
constraints, the flow of both levels and the project's own scripts, from which
``make signoff`` builds the partition ``quadrant`` and the top ``sparse_conv`` to GDS and
signs them off, and ``make handoff`` builds the views for chip integration.

The partition is signed off. The top is not, since its sign-off run is OPEN on the
mutant check alone, which catches 25 of 30 mutants against a bar of 26. RTL changes
since the freeze at ``466f4f3`` are listed in the specification's section RTL freeze.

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

Release 1.0 was also rebuilt by ``make signoff`` from an empty build folder in a fresh
clone, in 1 h 43 min on 15 cores, with the same verdicts and figures
(``runs/rebuild_1_0.rst``).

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

The top's final database of the run at ``18dee39`` is shown in the following figure.

.. figure:: ../runs/sparse_conv_final.png
   :width: 50%

   Final top of release 1.0, with four partitions around the 400 um spine, the FIFO at
   its north end and the window buffer at its south end, both turned R90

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

8 Release 1.1
=============

Release 1.1 is the commit tagged ``v1.1``. It is an ECO on the databases of release
1.0 for three places at which chip integration would stop: the strict antenna deck at
one bank pin of the partition, the clock at each partition's ``clk`` pin, and the
hand-off's Liberty views. The RTL, the constraints and the flow scripts of release 1.0
are unchanged, and ``make`` rebuilds release 1.0 with the same stage hashes.

8.1 What changed
----------------

- The partition's ECO (``make eco1-quadrant``, ``eco/jumper.py``, into
  ``build/quadrant_eco1``) cuts the 190 um
  Metal4 run of lane 3's ``A_ADDR[0]`` with a Metal5 jumper 1.25 um above the bank
  pin. Only that net's wire changes; no cell is added or moved and the router does not
  run. The strict deck's worst ratio falls from 238.0 to 208.2
  (``runs/eco1_antenna_1.rst``).
- The top's ECO (``make eco1-sparse_conv``, ``eco/clock_pins.tcl``, into
  ``build/sparse_conv_eco1``) puts an ``sg13g2_buf_8`` of the top's tree 14 to 17 um
  from each partition's ``clk`` pin, and reads the partition's ECO views and GDS. The
  slew at those pins falls from up to 371 ps to 85 ps at the slow corner and from up
  to 289 ps to 53 ps at the typical one, under the partition's own sign-off slew of
  142.4 and 86.9 ps (``runs/eco1_clock_pins_1.rst``).
- The hand-off writes a Liberty view of the partition for each mode and corner, and
  the GDS and SPEF copies without their write times, so that a rebuild gives the same
  checksums (``doc/handoff.rst``, ``runs/handoff_check_2.rst``).
- ``make signoff`` builds both ECOs after release 1.0, runs the sign-off
  configurations ``quadrant_eco1`` and ``sparse_conv_eco1``
  (``signoff/quadrant_eco1.toml``, ``signoff/sparse_conv_eco1.toml``, each with a
  ``[frozen]`` table on its level's release 1.0 database) beside those of release 1.0, and runs
  every own script on the ECO's databases and netlists. The strict antenna deck is now
  one of those scripts, at both levels, with a probe that must fail. The clock-tree
  script measures the slew at each partition pin.

8.2 Run
-------

The figures come from ``make signoff SIGNOFF_ARGS="-j 4 --record"`` in a fresh clone
at ``b2c759a`` with an empty build folder, from 18:14:58 to 20:38:56 UTC on
2026-12-23 (2 h 24 min, 15 cores), and ``make handoff`` and ``make handoff-check`` in
the same checkout after it (``runs/release_1_1.rst``). The commits from ``b2c759a`` to
``v1.1`` add this run's line to ``runs/signoff.csv`` and change records, documents
and the pending list only.

After the tag, ``make handoff`` in a fresh clone of ``v1.1`` on the same build folder
gave the same 58 files with a manifest that names ``v1.1``, and ``make signoff``
there, with every flow stage up to date, gave the same verdicts with the ``record``
check passing at all four configurations (``runs/release_1_1.rst``, section After the
tag). That paragraph was added after the tag.

8.3 Verdicts
------------

.. table:: Sign-off verdicts of release 1.1

   ======================  ==============  ===============================================
   Configuration           Verdict         Checks
   ======================  ==============  ===============================================
   ``quadrant``            SIGNOFF PASS    29 passed
   ``quadrant_eco1``       SIGNOFF PASS    30 passed, ``frozen`` among them
   ``sparse_conv``         SIGNOFF OPEN    29 passed; mutants open
   ``sparse_conv_eco1``    SIGNOFF OPEN    30 passed, ``frozen`` among them; mutants
                                           open
   ======================  ==============  ===============================================

``record`` was not applicable in any of them, since the run wrote the figures. They
equal the earlier rows, and the one figure that the file lacked, the top ECO's power,
was added. ``signoff run --release`` was not run, since the top does not
pass.

8.4 Figures
-----------

Release 1.1 is measured against the targets in the following table. Slack is the worst
over the four modes, and "sign-off" is ``signoff run`` on the final database. Every own
script that ``make signoff`` runs passed on the ECO's databases and netlists, and
``make handoff`` built the 58 hand-off files.

.. list-table:: Release 1.1 against the targets
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Source
   * - Core clock, slow corner (1.08 V, 125 C)
     - 100 MHz
     - partition +0.205 ns, top +0.198 ns at sign-off (capture), top func +0.300 ns
     - sign-off ``slack``
   * - Readout clock, TCK
     - 80 MHz, 20 MHz, asynchronous
     - met, with every crossing bounded, and ``constrained`` and ``exceptions`` pass on
       both levels
     - sign-off ``slack``, ``constrained``, ``exceptions``
   * - Shift, capture
     - 25 MHz, 50 MHz
     - partition +5.306 and +0.894 ns, top +3.038 and +0.198 ns
     - sign-off ``slack``
   * - Hold, slow and fast corners, every mode
     - 0 ns
     - partition +0.027 ns, top +0.068 ns (release 1.0 +0.067 ns)
     - sign-off ``slack``
   * - Flat timing across the levels
     - every mode, slow and fast
     - setup +0.027 ns, hold +0.039 ns (fast, from ``u_quadrant_ne``
       ``readout_data[18]`` into the window sequencer), the same path as the worst
       partition boundary hold (release 1.0 +0.047 ns)
     - ``scripts/flat_timing``
   * - Hold buffers
     - under 10% of cell area
     - partition 2.86%, top 6.11%
     - ``scripts/hold_buffers.tcl``
   * - Clock tree
     - kit fanout 8, 150 ps slew at typical, the specification's budgets
     - No clock net over fanout 8. Slew 80.6 ps and 96.8 ps at typical. Port skew 0.371
       and 0.513 ns (release 1.0 0.567 ns). Top latency 3.212 ns (budget 6.0), the
       partition's view 1.823 ns (3.0). Skew between the levels -0.170 to +0.179 ns
       (0.30). ``rclk`` against ``clk`` +0.004 ns slow, -0.037 ns fast (0.30).
     - sign-off ``clocks``, ``scripts/clock_tree.tcl``
   * - DRC and LVS
     - kit's deck with no marker, LVS clean
     - both levels clean, extra rules included
     - sign-off ``drc``, ``lvs``
   * - Antennas
     - kit's deck, and the strict deck of ``signoff help closing`` at most 220
     - Kit's deck clean at both levels. Strict deck on both ECO GDS files worst 208.2,
       0 over 220, 20 places from 200 to 220 (release 1.0 238.0 at ``A_ADDR[0]`` of
       lane 3's bank), met.
     - sign-off ``antenna``, ``scripts/strict_antenna``, ``runs/eco1_antenna_1.rst``
   * - Partition clock pin
     - slew no worse than the partition's sign-off (142.4 ps slow, 86.9 ps typical), at
       most 150 ps typical
     - 79.5 to 85.1 ps slow, 49.0 to 53.3 ps typical, from an ``sg13g2_buf_8`` 14 to 17
       um away (release 1.0 up to 371 and 289 ps)
     - ``scripts/clock_tree.tcl``, ``runs/eco1_clock_pins_1.rst``
   * - Partition sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks with ``frozen`` (``quadrant_eco1``)
     - ``runs/release_1_1.rst``
   * - Top sign-off
     - SIGNOFF PASS
     - SIGNOFF OPEN, 30 checks pass with ``frozen`` and mutants open
       (``sparse_conv_eco1``)
     - ``runs/release_1_1.rst``
   * - Hand-off views against flat timing
     - within 0.05 ns at every partition pin
     - 648 pins, every mode within 0.020 ns at slow and fast on a view for each mode,
       met (release 1.0 failed on 80 setup checks in func and mbist)
     - ``make handoff-check``, ``doc/handoff.rst``
   * - Partition outline
     - near square, 52% placed, die at most 2,890,000 um2
     - 1,699.68 x 1,697.22 um (2,884,731 um2), 51.8% placed at freeze, 503,483 um2 of
       cells, 54.4% final
     - sign-off ``goals``, specification
   * - Top floorplan
     - 2x2, mirrored about the spine
     - NW and SW at R0, NE and SE at MY, spine 400 um (planned about 300, see the
       specification's section Top die), FIFO and window buffer R90 at its ends, die
       3,919.68 x 3,628.80 um
     - ``scripts/check_floorplan.tcl``
   * - Plain channels
     - at most 40 um
     - 37.8 um between the partition rows and in both strips
     - ``scripts/check_floorplan.tcl``
   * - Pin edges
     - events and frame bus in on the north, features and frame bus out on the south,
       test on the west
     - all on their edges, bus pins within 150 um of the spine
     - ``scripts/check_floorplan.tcl``
   * - Layers
     - partition Metal1 to Metal5 with the grid on Metal5 and TopMetal1, top to
       TopMetal1 with TopMetal2 for power
     - as set
     - sign-off ``routing``, ``grid``
   * - Supply taps
     - five a rail, three west, two east
     - five a rail on the core ring
     - sign-off ``ir``
   * - Static IR
     - 2% at 1.25 times the workload power, split 1.1% top and 0.5% partition
     - partition 0.042%, top 0.514% (VDD) and 0.450% (VSS), own script 0.036% and
       0.609%
     - sign-off ``ir``, ``scripts/ir_drop.tcl``
   * - Power, workload
     - none set
     - partition 35.25 mW, top 162.25 mW with four partitions, typical corner
     - sign-off ``power``
   * - Scan chains
     - four a level, within 3%, at most 1,000
     - partition 4 x 914 to 915, top 455 to 456 and 915 to 916 through each partition
     - ``scripts/scan_chains.tcl``
   * - Lockup latches
     - at clock changes and partition chain ends
     - one at each partition chain end, two in the top's chains
     - ``scripts/scan_chains.tcl``
   * - Scan shift and capture, netlist
     - every chain
     - all 20 top and 4 partition chains flush at their listed length, capture matches,
       on the ECO's final netlists
     - ``scripts/scan_shift/run.sh``
   * - MBIST and TAP, netlist
     - IDCODE, BYPASS, March run
     - IDCODE, bypass, clean result 0x000003 and injected 0x20007F read right on the
       ECO's final netlists, 215 s
     - ``scripts/netlist_sim/mbist_tap.sh``
   * - No unknown control output after reset
     - four-state
     - 19 signals judged, none unknown, final netlists
     - ``scripts/netlist_sim/reset_x.sh``
   * - MBIST, all macros in parallel
     - at most 15,000 cycles
     - done 10,279 cycles after start on the final netlists
     - ``mbist_tap.sh``
   * - Throughput, every neighbor active
     - at most 8 cycles per event
     - 8
     - bench run ``workload``
   * - Last write after acceptance
     - at most 20 cycles, uncontended
     - worst 19 over 426 uncontended events
     - ``scripts/latency/run.sh``
   * - ``rrst_n`` alone near a ``clk`` edge
     - taken words processed oldest first, none twice or from before the reset, and no
       unknown
     - 40 trials from -0.5 to +4.3 ns pass, 0 unknowns in four states
     - bench run ``readout_reset``, ``scripts/unknowns/run.sh``
   * - Cells
     - about 18,000 a partition, 10,000 top
     - Partition 18,347 at synthesis and 25,000 final, 503,483 um2. Top 4,708 and 9,314
       with the four clock pin buffers, 216,594 um2. 78,090 over both levels.
     - sign-off ``size``, ``scripts/hold_buffers.tcl``
   * - Testbench, coverage, mutants
     - eight runs, 90% lines and branches, 26 of 30 and 14 of 20
     - Partition 99.47%, 99.09%, 27 of 30, 17 of 20. Top 99.48%, 96.80%, 25 of 30
       (miss), 19 of 20.
     - sign-off ``bench``, ``coverage``, ``mutants``
   * - Sign-off figures
     - within 2% of the record
     - ``runs/signoff.csv`` from this run (``--record``)
     - sign-off ``record``

8.5 Open items
--------------

- Top mutants, 25 of 30 against 26, under the ``tool:`` row of ``signoff/pending``,
  which now covers ``sparse_conv_eco1`` too. Tried again with signoff 1.6d, the check
  gave the same result.
- The top's own hand-off views and the typical-corner views are not compared with
  anything.
- Timing-driven placement is off (RSZ-2008), and the route stage's setup repair reads
  unscaled global-route parasitics.

8.6 Deliverables
----------------

``make handoff`` builds ``build/handoff_eco1`` from the ECO's databases: for each
level the GDS, the LEF abstract, the netlist with and without supply pins, SPEF for
the slow, typical and fast corners, and the SDC of each mode; Liberty for each mode and
corner, the partition's with ``_min`` companions. The release run's manifest lists 58
files. ``doc/handoff.rst`` says which view the chip reads in which mode.

9 Release 1.2
=============

Release 1.2 is the commit tagged ``v1.2``. It adds the 111 MHz speed grade: both levels
implemented again from the release 1.1 RTL and floorplan with ``clk`` at 9.0 ns in
``func`` and ``mbist`` (111.1 MHz, 13.9 million events per second a partition against
12.5), as the levels ``quadrant_111`` and ``sparse_conv_111``, with their own settings,
constraints, sign-off configurations, build folders and hand-off folder. Release 1.1 is
unchanged: its flow scripts, settings and constraints are as released, ``make``
rebuilds it with the same stage hashes, and its recorded figures came out equal in the
release run.

9.1 What changed
----------------

- The grade's constraints (``constraints/grade_111``) and budgets, derived again at
  9.0 ns in the specification's section 111 MHz speed grade, with the partition's
  ``scan_in`` early budget at 0.5 ns and the split of the scan input budget between
  the levels.
- The grade's flow (``flow/grade``, with the settings ``flow/settings/*_111.tcl`` and
  the sign-off configurations ``signoff/*_111.toml``). The stage scripts that it
  changes lie under ``flow/grade``, so ``make`` rebuilds release 1.1 with the same stage
  hashes. Besides the changes of the table below, the grade's flow puts a diode at each
  bank input and a buffer beside far bank outputs.
- ``make signoff`` builds and signs off release 1.1 and the grade side by side and runs
  every own script on both, the two sets side by side; ``make own-checks-111`` runs
  them on the grade alone. ``make handoff`` and ``make handoff-check`` serve release 1.1
  and then the grade, into ``build/handoff_eco1`` and ``build/handoff_111``.
- The hand-off manifest stops on a checkout with uncommitted changes, so that a
  release's manifest names a clean commit.
- ``doc/integration.rst`` gives the grade's ``tick`` value, 111, and the timestamp
  error that it leaves, and ``doc/handoff.rst`` the grade's folders.

The grade's flow differs from release 1.1's at the causes given in the following
table, each recorded in ``runs/grade_111_measure_1.rst``, ``runs/grade_111_flow_1.rst``
and ``runs/grade_111_signoff_3.rst``.

.. list-table:: Changes of the grade's flow
   :header-rows: 1

   * - Cause found at 9.0 ns
     - Change in the grade's flow
     - Effect
   * - Synthesis merged the lanes' equal stamp and select registers into one that drove
       all four lanes
     - each lane keeps its own ``tag_stamp[2]`` and ``tag_select[3]`` (3,855 flops)
     - partition after the tree -1.984 to -0.171 ns
   * - Timing-driven placement stopped with RSZ-2008 on stacks of over 8 loads at the
       guides' corners
     - a run-time Liberty copy with a fanout limit of 64 for global placement, with
       virtual timing passes
     - placement -0.683 to -0.616 ns, TNS -11.9 to -7.4 ns
   * - The tree builder's delay buffers put the banks' clocks 0.55 ns after their read
       data registers
     - bank clock pins moved up their branch to 0.4 ns ahead
     - no read data register fails after the tree (50 did)
   * - Route-stage repair read global routes on the LEF's layer values (+0.18 ns read,
       -1.057 ns extracted)
     - layer values scaled by ``scripts/rc_correlation`` in its global mode (1.53 and
       0.78, top 1.73 and 0.86)
     - read -0.09 ns, extracted -1.027 ns, TNS -7.2 to -6.5 ns
   * - ECO rounds destroyed the 727 nets on bank pins, because extraction in the
       router's session made its jogs diagonal (DRT-1010)
     - the ECO keeps them, and extraction stays in a session of its own
     - no DRT-1010, 0 to 246 nets rerouted a round
   * - Release 1.1's clock pin ECO
     - a ``sg13g2_buf_8`` beside each partition ``clk`` pin, placed by the top's tree
       stage
     - slew 81.8 to 88.6 ps slow, 50.4 to 56.6 ps typical
   * - The top's hold repair put a delay cell ahead of the 2.0 to 3.5 mm wire to a
       partition ``scan_in`` pin (320 fF, 2.6 ns slow, capture -0.642 ns)
     - a ``sg13g2_buf_2`` beside each partition ``scan_in`` pin, placed by the top's
       tree stage
     - capture met, no hold buffer over 300 fF
   * - Flow sessions read the constraints before the extracted parasitics, so the port
       delays' reference register sat up to 0.29 ns off sign-off's (capture -0.101 ns at
       ``feature_ready``)
     - the top's ECO repairs setup to a 0.30 ns margin (``flow/grade/eco_top.tcl``)
     - top setup +0.207 ns func, +0.496 ns capture

9.2 Run
-------

The figures come from ``make signoff SIGNOFF_ARGS="-j 4 --record"`` in a fresh clone at
``1a2db56`` with an empty build folder, from 06:54:47 to 09:43:18 UTC on 2026-12-24
(2 h 48 min, 15 cores), and ``make handoff`` and ``make handoff-check`` in the same
checkout at ``22bf202``, which adds the run's rows to ``runs/signoff.csv``
(``runs/release_1_2.rst``). The commits from ``1a2db56`` to ``v1.2`` change records,
documents and the pending list only.

After the tag, ``make handoff HANDOFF_RELEASE=_111`` in a fresh clone of ``v1.2`` on the
same build folder gave the same 58 files with a manifest that names the tagged commit,
``5ca2c9d34420`` (``runs/release_1_2.rst``, section After the tag). That paragraph was
added after the tag.

9.3 Verdicts
------------

.. table:: Sign-off verdicts of release 1.2

   ======================  ==============  ===============================================
   Configuration           Verdict         Checks
   ======================  ==============  ===============================================
   ``quadrant_111``        SIGNOFF OPEN    24 passed; bench, coverage, mutants, gatesim
                                           open
   ``sparse_conv_111``     SIGNOFF OPEN    24 passed; bench, coverage, mutants, gatesim,
                                           levels open
   ``quadrant``            SIGNOFF PASS    28 passed
   ``quadrant_eco1``       SIGNOFF PASS    29 passed
   ``sparse_conv``         SIGNOFF OPEN    28 passed; mutants open
   ``sparse_conv_eco1``    SIGNOFF OPEN    29 passed; mutants open
   ======================  ==============  ===============================================

``lock`` was not applicable in the release clone, which has no locked copy beside it,
and passed in the working checkout's runs of both grade levels. ``record`` was not
applicable, since the run wrote the figures. ``signoff run --release`` was not run on
either grade level, since neither passes.

Neither grade level is signed off. Every check that the grade can pass passed at both
levels, namely timing in every mode and corner, electrical, crossings, DRC, LVS, IR,
antenna and the period goal of 9.0 ns. The locked testbench's ``test=reset`` can't pass
at 9.0 ns. The bench releases ``rst_n`` 0.37 of a period after a ``clk`` edge and
refuses a release within 0.25 ns of an ``rclk`` edge, and at 9.0 ns the release at
81,647.0 ns lies 0.02 ns before one. Coverage, mutants, gate-level simulation and the
latency script stop on that run.

9.4 Figures
-----------

The grade is compared with release 1.1 in the following table. The grade's figures
come from the release 1.2 run, and release 1.1's from its own release run. Where a cell
holds two figures, the first is the partition's and the second the top's.

.. list-table:: Release 1.2 figures against release 1.1
   :header-rows: 1

   * - Target
     - Limit
     - Grade at 9.0 ns (release 1.2 run)
     - Release 1.1 at 10 ns
   * - Sign-off verdict
     - SIGNOFF PASS
     - OPEN at both levels on the locked bench's ``test=reset`` and the checks that stop
       on it
     - partition PASS, top OPEN on mutants
   * - Setup, slow, func and mbist
     - 0 ns
     - partition +0.108 ns, top +0.207 ns
     - +0.205 ns, +0.300 ns
   * - Setup, slow, capture
     - 0 ns
     - partition +1.332 ns, top +0.496 ns
     - +0.894 ns, +0.198 ns
   * - Hold, slow and fast, every mode
     - 0 ns
     - partition +0.025 ns, top +0.067 ns
     - +0.027 ns, +0.068 ns
   * - Flat timing across the levels
     - every mode, slow and fast
     - func and mbist slow -0.022 ns on the partitions' weight select path (4
       endpoints), every other mode and corner met
     - met
   * - Static IR, sign-off
     - 0.5% partition, 1.1% top
     - 0.050%, 0.585%
     - 0.042%, 0.514%
   * - Power, workload
     - none set
     - 40.67 mW, 186.75 mW
     - 35.25 mW, 162.25 mW
   * - Cell area
     - none set
     - 520,457 um2, 219,726 um2
     - 503,483 um2, 216,594 um2
   * - Skew between the levels
     - 0.30 ns, slow and fast
     - -0.151 to +0.117 ns slow, -0.083 to +0.015 ns fast
     - -0.170 to +0.179 ns slow
   * - Partition clock pin slew
     - no worse than the partition's sign-off, 150 ps typical
     - 81.8 to 88.6 ps slow, 50.4 to 56.6 ps typical, against 146.6 and 89.4 ps
     - 79.5 to 85.1 ps slow, 49.0 to 53.3 ps typical
   * - Hold buffers
     - under 10%
     - 2.26%, 6.93%
     - 2.86%, 6.11%
   * - Scan chains
     - four a level, within 3%, at most 1,000
     - partition 963 to 964, top 455 to 456 and 964 to 965 through each partition
     - partition 914 to 915, top 455 to 456
   * - Scan shift, MBIST and TAP on the final netlists
     - every chain, 15,000 cycles
     - all 24 chains compared, MBIST done at 10,279 cycles, 0x000003 and 0x20007F read
     - the same
   * - Strict antenna deck
     - at most 220
     - 227.4 at lane 1's ``A_ADDR[5]`` net in the partition, one place over 220, and the
       top's own worst 209.4
     - 208.2
   * - Electrical, crossings, DRC, LVS
     - met
     - met at both levels
     - met
   * - Bench at 9.0 ns
     - every run
     - 12 of 13 items in the release run, and 13 of 13 with the mended bench at
       ``b9f03d3`` (``runs/bench_reset_release_1.rst``)
     - every run
   * - Cycles per event, last write
     - 8, 20
     - 7.99, 19
     - 8, 19
   * - Hand-off views against flat timing
     - within 0.05 ns
     - 648 pins, every mode within 0.022 ns at slow and fast (``make handoff-check`` at
       ``22bf202``)
     - 0.020 ns

Flat timing met in every mode and corner but ``func`` and ``mbist`` at the slow corner,
-0.022 ns on four endpoints. The scan shift simulation compared all 24 chains, and the
MBIST and TAP simulation passed (done at 10,279 cycles) on the grade's final netlists.
``make handoff`` built the grade's 58 files into ``build/handoff_111``, with a manifest
that names ``22bf2029e17d``, and ``make handoff-check`` passed at all 648 partition pins
in every mode at both corners, within 0.022 ns of flat timing. Release 1.1's hand-off,
built again in the same run, has the same sizes and SHA-256 as in its own release run.

9.5 Open items
--------------

- The locked testbench's ``test=reset`` fails at 9.0 ns on the bench's own edge check,
  ``rst_n`` released 0.02 ns before an ``rclk`` edge. Coverage, mutants, gate-level
  simulation and the latency script stop on it, so neither grade level is signed off
  until the bench is mended.
- Flat timing: -0.022 ns in ``func`` and ``mbist`` at the slow corner on the partitions'
  weight select path, where one ``sg13g2_o21ai_1`` drives 132 fF; the partition's own
  sign-off gives the path +0.108 ns.
- Strict antenna deck: 227.4 against 220 at lane 1's ``A_ADDR[5]`` net, whose diode the
  router joins to the pin only through Metal5.
- Top mutants of releases 1.0 and 1.1 under their ``tool:`` rows, as before.

9.6 After release 1.2
---------------------

Since release 1.2 the testbench is mended (``b9f03d3``,
``runs/bench_reset_release_1.rst``). Every reset release keeps its offset from a ``clk``
edge and moves on by whole cycles until it lies 1.0 ns clear of every ``rclk`` edge.
``test=reset`` passes at 9.0 ns and at every period from 8.0 to 12.0 ns in 0.1 ns steps
(nearest release 1.000 ns from an ``rclk`` edge, ``scripts/reset_release/run.sh``),
``bench`` passes at all four levels, and the mutant scores of release 1.1 are
unchanged. The grade's coverage, mutant, gate-level, latency and ``levels`` rows stayed
in ``signoff/pending`` until a sign-off run of the grade passed them.


10 Release 1.3
==============

Release 1.3 is the commit tagged ``v1.3``. It closes the 111 MHz grade's misses of
release 1.2 at their causes, on the testbench mended after release 1.2 (``b9f03d3``,
SHA-256 of ``tb/sparse_conv_tb.sv`` ``ae9d8b9b1b1d2f5abd6e0922a34ee7ee9115ea032ba4fae35204a70f11f0e422``,
unchanged since). The RTL, the constraints and release 1.1's flow are unchanged, and
release 1.1 is built and signed off beside the grade with the same verdicts and
recorded figures.

10.1 What changed
-----------------

The grade's flow was changed at the causes of release 1.2's misses at ``c605c80``
(``runs/grade_111_flow_2.rst``). The changes are given in the following table.

.. list-table:: Changes after release 1.2
   :header-rows: 1

   * - Cause
     - Change
     - Effect
   * - The flow, its own scripts and the hand-off read the kit's standard cell Liberty
       (revision 0.1.4), and sign-off the flow scripts' platform copy (0.1.3), whose
       pin capacitances differ. The kit's revision made flat timing 0.13 ns slower than
       sign-off on the weight select path.
     - The grade times every standard cell with sign-off's revision in synthesis, every
       flow stage, the own scripts and the hand-off.
     - Flat timing of release 1.2's databases with it gives +0.108 ns in func and mbist,
       equal to the partition's own sign-off, against -0.022 ns.
   * - One ``sg13g2_o21ai_1`` at 1.97 ns of transition took 1.65 ns, under the
       Liberty's 2.51 ns limit.
     - A maximum transition of 1.26 ns in the partition's route and ECO stages, derived
       in the specification's section Data transition and Liberty at 9.0 ns.
     - Pins over 1.0 ns at sign-off fall from 1,296 to 52, the worst from 2.00 to 1.55
       ns (a constant ``test_mode`` net). The routed partition gives +0.086 ns against
       -0.752 ns.
   * - The router joined a bank input's diode and driver to the pin only through
       Metal5.
     - An ``sg13g2_buf_1`` beside each of the 620 bank signal inputs, in place of
       release 1.2's diode.
     - The strict antenna deck finds none at 200 or over in the partition, against
       227.4.
   * - ECO sessions picked the port delays' reference register before the extracted
       parasitics.
     - They read the constraints again on the extracted wires, so that the flow and
       sign-off take the port delays from the same register. The top's 0.30 ns ECO
       margin is removed, and ``scripts/port_offset/run.sh`` compares the two.
     - On release 1.2's top, ``scripts/port_offset`` agrees with sign-off within 0.005
       ns with sign-off's Liberty (``runs/port_offset_1.rst``).
   * - The top's hand-off views kept the arcs of ``write_timing_model``, without OCV
       and with the clock latency on the resets.
     - ``make handoff-check`` compares them with flat timing at the top's ports
       (``scripts/flat_timing/compare_top.sh``), and the views carry margins measured
       per clock (``handoff_port_margins``).
     - On release 1.2's databases, 3,560 port checks were over 0.05 ns before and 11
       after, 0.002 ns over and pessimistic (``runs/handoff_check_3.rst``,
       ``runs/handoff_check_4.rst``).

10.2 Working runs at ``c605c80``
--------------------------------

Both grade levels were rebuilt on that flow and signed off in the working build
folder, not from an empty one, by ``make signoff-run-LEVEL SIGNOFF_ARGS="-j 4
--record"``. Their verdicts are given in the following table.

.. list-table:: Sign-off verdicts at ``c605c80``
   :header-rows: 1

   * - Configuration
     - Verdict
     - Open
   * - ``quadrant_111``
     - SIGNOFF FAIL
     - Setup -0.0085 ns on one bank loop endpoint in func and mbist. Coverage,
       gate-level simulation and mutants passed, and failed only on their stale pending
       rows, which were then removed.
   * - ``sparse_conv_111``
     - SIGNOFF FAIL
     - Antenna on one net, ``u_window.write_data[32]`` at 220.77 against 200. Open are
       mutants (``tool:`` row, 25 of 30 with release 1.1's five survivors) and
       ``levels``. Setup +0.044 ns func and +0.381 ns capture, hold +0.054 ns.

Those two misses were then closed (``runs/grade_111_flow_3.rst``). The partition's ECO
repairs setup to a 0.02 ns guard band, reads setup again after its electrical repair
(whose fanout buffer on a net that a diode had given a ninth load cost the bank loop
0.84 ns in one working run), and ends with a functional round and an antenna round
after the last reroute. The top's ECO ends with a round that puts a buffer at the
middle of each net that the antenna round leaves over the ratio. The release run below
was built on that flow.

10.3 Run
--------

The figures come from ``make signoff SIGNOFF_ARGS="-j 4 --record"`` in a fresh clone at
``f530184`` with an empty build folder, from 19:55:18 to 23:14:07 UTC on 2026-12-24
(3 h 18 min 49 s, 15 cores), from ``signoff run --release`` on the partition in the same
clone, and from ``make handoff`` and ``make handoff-check`` for the grade in the same
checkout at ``8bf6c99``, which adds the run's rows to ``runs/signoff.csv``
(``runs/release_1_3.rst``). The commits from ``f530184`` to ``v1.3`` change records,
documents and the pending list only.

10.4 Verdicts
-------------

.. table:: Sign-off verdicts of release 1.3

   ======================  ==============  ===============================================
   Configuration           Verdict         Checks
   ======================  ==============  ===============================================
   ``quadrant_111``        SIGNOFF PASS    29 passed; with ``--release``, 30 passed
   ``sparse_conv_111``     SIGNOFF OPEN    29 passed; mutants open (``tool:`` row)
   ``quadrant``            SIGNOFF PASS    29 passed
   ``quadrant_eco1``       SIGNOFF PASS    30 passed
   ``sparse_conv``         SIGNOFF OPEN    29 passed; mutants open
   ``sparse_conv_eco1``    SIGNOFF OPEN    30 passed; mutants open
   ======================  ==============  ===============================================

The grade's partition is signed off at 9.0 ns. The grade's top is OPEN on the mutant
check alone, 25 of 30 against 26, with the five survivors of release 1.1's top, under
the command's proof limits. Its ``levels`` check passes on the partition's run. Release 1.0's and 1.1's verdicts and recorded figures are those of
release 1.1's own run.

10.5 Figures
------------

The grade is compared with release 1.1 in the following table. The grade's figures
come from the release 1.3 run, and release 1.1's from its own release run. Where a cell
holds two figures, the first is the partition's and the second the top's.

.. list-table:: Release 1.3 figures against release 1.1
   :header-rows: 1

   * - Target
     - Limit
     - Grade at 9.0 ns (release 1.3 run)
     - Release 1.1 at 10 ns
   * - Sign-off verdict
     - SIGNOFF PASS
     - partition PASS (and with ``--release``), top OPEN on mutants
     - partition PASS, top OPEN on mutants
   * - Setup, slow, func and mbist
     - 0 ns
     - partition +0.037 ns, top +0.045 ns
     - +0.205 ns, +0.300 ns
   * - Setup, slow, capture
     - 0 ns
     - partition +1.310 ns, top +0.381 ns
     - +0.894 ns, +0.198 ns
   * - Setup, slow, shift
     - 0 ns
     - partition +4.993 ns, top +2.223 ns
     - +5.306 ns, +3.038 ns
   * - Hold, every mode and corner
     - 0 ns
     - partition +0.052 ns, top +0.053 ns
     - +0.027 ns, +0.068 ns
   * - Flat timing across the levels
     - every mode, slow and fast
     - setup +0.038 ns (func and mbist slow), hold +0.052 ns (fast), met
     - met
   * - Skew between the levels
     - 0.30 ns, slow and fast
     - -0.157 to +0.076 ns slow, -0.070 to +0.009 ns fast
     - -0.170 to +0.179 ns slow
   * - Partition clock pin slew
     - no worse than the partition's sign-off, 150 ps typical
     - 93.6 to 101.7 ps slow, 57.2 to 64.6 ps typical, against 165.8 and 104.7 ps
     - 79.5 to 85.1 ps slow, 49.0 to 53.3 ps typical
   * - Hold buffers
     - under 10%
     - 1.83%, 6.03%
     - 2.86%, 6.11%
   * - Static IR, own script
     - the same shares
     - 0.032%, 0.640%
     - 0.036%, 0.609%
   * - Scan chains
     - four a level, within 3%, at most 1,000
     - partition 963 to 964, top 455 to 456 and 964 to 965 through each partition
     - partition 914 to 915, top 455 to 456
   * - Scan shift, MBIST and TAP on the final netlists
     - every chain, 15,000 cycles
     - All 24 chains compared (3,855 and 17,258 flops). MBIST done at 10,279 cycles,
       0x000003 and 0x20007F read. No unknown after reset.
     - the same
   * - Strict antenna deck
     - at most 220
     - none at 200 or over at either level (release 1.2 227.4 in the partition), with
       the probe failing as it must
     - 208.2
   * - Cycles per event, last write
     - 8, 20
     - 7.99, 19
     - 8, 19
   * - Static IR, sign-off
     - 0.5% partition, 1.1% top
     - 0.050%, 0.593%
     - 0.042%, 0.514%
   * - Power, workload
     - none set
     - 40.73 mW, 186.77 mW
     - 35.25 mW, 162.25 mW
   * - Cell area
     - none set
     - 520,442 um2, 217,008 um2
     - 503,483 um2, 216,594 um2
   * - Antennas, sign-off
     - kit's deck
     - clean at both levels, after the top's split round put one buffer on
       ``u_window.write_data[32]``
     - clean
   * - Electrical, crossings, DRC, LVS
     - met
     - met at both levels
     - met
   * - Bench, coverage, gate-level simulation
     - every run, 90%
     - pass at both levels, partition 99.47% lines and 99.09% branches, mutants 26 of
       30 and 17 of 20
     - the same
   * - Flow's port timing against sign-off, top
     - within 0.02 ns, every mode, slow and fast
     - within 0.008 ns, so the top's ECO has no port margin (``scripts/port_offset``,
       after the run)
     - not measured
   * - Hand-off views against flat timing
     - within 0.05 ns
     - 648 partition pins within 0.027 ns and 404 top ports within 0.039 ns, every mode
       at slow and fast (``make handoff-check`` at ``8bf6c99``), typical views compared
       with nothing
     - 0.020 ns

``make handoff`` built the grade's 58 files into ``build/handoff_111``, with a manifest
that names ``8bf6c991f078``.

10.6 Open items
---------------

- Top mutants of releases 1.0, 1.1 and the grade, 25 of 30 against 26 with the same
  five survivors, under their ``tool:`` rows of ``signoff/pending``. No valid stimulus
  of the functional modes reaches the five survivors. One changes only the FIFO's port
  A while idle, one the bank's read data in a cycle that nothing samples, one the MBIST
  address after a run has stopped, one shows only with ``scan_en`` high in a functional
  mode, and one only while an issue item is busy. The command's proofs run under fixed
  CPU limits of 20 s and 28 s, which ``patience`` does not raise although its manual
  says so, and stay undecided on three of them at this size. Two have counterexamples
  under free inputs, which no proof would remove. In place of the command's proofs,
  ``scripts/mutant_proof/run.sh`` proves the issue unit's survivor equivalent in its
  context (``runs/mutant_proof_1.rst``), and the MBIST and bank survivors harmless in
  func and mbist (``runs/mutant_proof_2.rst``). The bank survivor does show in scan
  capture, which the RTL bench does not run. Tried again with signoff 1.6d on the
  top's ECO, the check gave the same result. The draw and the design stay as they are.
- Release 1.1's top hand-off views and the typical-corner views of both releases are
  compared with nothing. The grade's top views are compared in ``make handoff-check``.
- Release 1.1's flow keeps timing-driven placement off and repairs on global routes
  with the LEF's layer values, and it and its flat timing script still read the kit's
  Liberty revision 0.1.4. The grade's flow has these fixed, and release 1.1 is
  unchanged so that it keeps its stage hashes.

11 Release 1.4, not released
============================

Release 1.4 builds the 100 MHz product on the grade's flow as the levels
``quadrant_lp`` and ``sparse_conv_lp`` and spends the 1 ns that 10.0 ns gives over the
grade on workload power, with goals of 31.7 mW in the partition and 146.0 mW at the top,
10% under release 1.1. It is not released. The partition's sign-off fails its port skew
after the repair of its clock slew, and the power goals are missed
(``runs/lp_build_1.rst``).

11.1 What changed
-----------------

The changes are given in the following table. Releases 1.1 and 1.3 keep every stage
hash: ``make ... STAGE_DRY=1`` on release 1.3's build folder reports every stage of
releases 1.0, 1.1 and 1.3 up to date at ``561b05d``.

.. list-table:: Changes for release 1.4
   :header-rows: 1

   * - Change
     - Effect
   * - Levels ``quadrant_lp`` and ``sparse_conv_lp`` on the grade's stage scripts, with
       constraints at 10.0 ns (``constraints/lp``), ``make lp`` and a ``RELEASE``
       selector on ``make signoff`` and ``make handoff``.
     - Each release builds alone. Release 1.4 alone took 1 h 42 min from an empty
       folder to both final databases.
   * - The partition's clock tree takes buffers against their full load limit, with
       ``sg13g2_buf_4`` as root and trunk buffer (``flow/lp/cts.tcl``).
     - Tree buffers 4.42 mW against 6.74 mW in release 1.1 and 8.25 mW in the grade.
   * - Power recovery after the functional repair round (``flow/lp/repair.tcl``).
     - 746 cells smaller, 0.08 mW estimated.
   * - A clock edge round at the start of the partition's final stage
       (``flow/lp/eco_clock.tcl``).
     - Typical clock slew 134.3 ps against 163.5 ps, but port skew 0.541 ns against
       0.5 ns.
   * - Stage summaries read as the ECO reads (``flow/lp/stage_timing.tcl``) and are held
       to sign-off within 0.02 ns by ``scripts/stage_agreement``.
     - The grade's ECO and final summaries equal sign-off's setup and hold in every
       mode and corner, where release 1.1's script read +0.232 against +0.037 ns.
   * - ``make handoff-check`` compares every corner that is handed off, typical included.
     - The grade's typical views agree within 0.017 ns at the partition pins and
       0.031 ns at the top ports.

11.2 Power before and after
---------------------------

The workload power of release 1.1 and of release 1.4's first run by part is given in
the following table (mW, typical corner, ``scripts/power_breakdown``). Release 1.4's
figures predate the clock edge round, after which the partition took 33.547 mW (tree
buffers 4.473, hold delay cells 0.275).

.. table:: Workload power by part, release 1.1 and release 1.4

   ============================  ===========  ===========  ===========  ===========
   Part                          Partition    Partition    Top, own     Top, own
                                 1.1          1.4          1.1          1.4
   ============================  ===========  ===========  ===========  ===========
   Banks or top macros           12.680       12.669       3.017        3.015
   Clock tree buffers            6.737        4.424        6.187        6.528
   Register clock pins           5.982        6.671        5.184        5.185
   Clock gates                   0.310        0.299        0.034        0.034
   Logic, register data pins     5.909        5.904        4.148        4.125
   Hold delay cells              0.369        0.265        0.392        0.571
   Total                         35.249       33.486       21.258       21.717
   ============================  ===========  ===========  ===========  ===========

The whole block takes 155.66 mW against 162.25 mW. The partition's tree saves 2.3 mW,
while its registers' clock pins take 0.7 mW more: the grade's flow keeps 198 more lane
registers (3,859 against 3,661), and the weaker tree's slower edges cost each register
6% more at its clock pin. The top keeps the grade's tree, which delays the top's
registers to the partitions' longer insertion.

11.3 Open items
---------------

- ``quadrant_lp:clocks``: port skew 0.541 ns against 0.5 ns in func and mbist and
  0.670 ns against 0.6 ns in capture, from the sized readout leaf. The next step keeps
  each sized leaf's arrival.
- ``quadrant_lp:goals`` and ``sparse_conv_lp:goals``: 33.49 mW against 31.7 mW and
  155.66 mW against 146.0 mW. Tree sizing and power recovery are not enough. The
  lane's tag and read data registers, loaded on every cycle, would save about 2.4 mW a
  partition behind clock gates of their own (specification, section Levers), an RTL
  change that needs its review and verification.
- ``sparse_conv_lp:mutants`` under the command's proof limits, as for the earlier tops,
  and ``sparse_conv_lp:levels`` while the partition fails.
- No run from an empty build folder at a release commit, no hand-off, no ``signoff run
  --release`` and no own checks of release 1.4 yet.

12 Release 1.5
==============

Release 1.5 mends three faults of the RTL that releases 1.1 and 1.3 laid out, and lays
out both levels again at 100 MHz and at the 111 MHz grade from an empty build folder.
The map decays again after ``rst_n``, an idle frame leaves the feature port with every
word two cycles apart, and the new output ``tdo_en`` enables the chip's TDO pad in
Shift-IR and Shift-DR alone. The causes, mends and testbench runs are in
``runs/rtl_mends_1.rst``, and the layout and sign-off runs in ``runs/release_1_5.rst``.

12.1 What changed
-----------------

The changes are given in the following table.

.. list-table:: Changes for release 1.5
   :header-rows: 1

   * - Change
     - Effect
   * - The first timestamp after ``rst_n`` starts a catch-up sweep that refreshes every
       block to its time, unless a CLEAR came first.
     - Sites kept through ``rst_n`` decay again. The interface gives the stream time rule
       across ``rst_n``.
   * - The window sequencer requests both halves of a row side by side and writes each
       response to its own site's buffer entry, and drains once the buffer is full.
     - An idle frame takes 32,766 cycles from the first word to the last, against
       42,486, and its first word leaves 331 cycles after the frame starts.
   * - New top output ``tdo_en``, on the west edge beside ``tdo``, with ``tdo``'s
       constraints.
     - The chip's TDO pad is inactive outside Shift-IR and Shift-DR.
   * - Testbench runs ``reset_decay``, ``frame_rate``, ``tdo_enable`` and ``half_turn``,
       and the reference model's catch-up sweep.
     - The top's mutant check catches 26 of 30 and passes, so the mutant rows leave
       the pending list.
   * - The ECO of the 100 MHz partition puts Metal5 jumpers on ``net2189`` and
       ``net2190`` of the new layout. The release 1.1 ECO scripts run at ``v1.1`` for
       release 1.1's layout.
     - The strict antenna deck's place over 220 at lane 2's ``A_ADDR[9]`` is cut.
   * - Each top ends with a round on sign-off's cell views (``eco/top_repair.tcl``):
       the 100 MHz top's far tie loads get ties of their own, scan chain 3's head
       takes its clock from its gate, and hold is repaired to 0.08 ns; the grade top's
       capture setup is repaired to 0.35 ns.
     - The 100 MHz top meets hold, slew and capture port skew, and both clocks'
       flat timing meets in every mode and corner.
   * - The documents state the rules on ``rrst_n`` against a slow ``clk``, ``scan_en``
       in capture and the release of ``trst_n``, and close eleven gaps of the interface.
     - The interface, integration notes and test description agree with the design.
   * - The interface's Refresh section runs the catch-up sweep after ``rst_n`` ahead of
       the partition's next word whose timestamp is not older than the first, with
       older words, commands and FRAME markers ahead of it.
     - The interface agrees with the issue unit.
   * - The top's locked TAP port limit names ``tdo_en`` beside ``tms``, ``tdi`` and
       ``tdo``, with the requirements' 20 ns against ``tck`` in every mode.
     - The ``sdc`` check finds ``tdo_en``'s output budget, and five rows leave
       ``signoff/pending``.

12.2 Run
--------

Both flows built release 1.5 in one build folder started empty, and every stage is up
to date at ``c962909`` (``STAGE_DRY=1``). Each level was signed off with ``make
signoff-run-NAME SIGNOFF_ARGS="--record"`` (``-j 4`` for the first runs), both
partitions again with ``signoff run ... --release``, the own scripts ran with ``make
own-checks`` and ``make own-checks-111``, and both clocks were handed off with ``make
handoff`` and checked with ``make handoff-check`` (``runs/release_1_5.rst``,
``runs/top_repair_1.rst``). Once the locked TAP port limit named ``tdo_en``, both
tops ran again with ``--release`` at ``05e1daf``, and both clocks were handed off
again at ``d4a0df2`` (``runs/signoff_tdo_en_1.rst``). The verdicts are given in the
following table.

.. table:: Release 1.5 sign-off verdicts

   ====================  =============  ================================================
   Run                   Verdict        Checks
   ====================  =============  ================================================
   ``quadrant_eco1``     SIGNOFF PASS   30 passed, ``frozen`` among them; PASS with
                                        ``--release``
   ``sparse_conv_eco1``  SIGNOFF PASS   32 passed with ``--release``
   ``quadrant_111``      SIGNOFF PASS   29 passed; PASS with ``--release``
   ``sparse_conv_111``   SIGNOFF PASS   31 passed with ``--release``
   ====================  =============  ================================================

The tops' verdicts are those after their repair round on sign-off's cell views
(``eco/top_repair.tcl``, ``runs/top_repair_1.rst``). Before it the 100 MHz top failed
on hold in the window sequencer's skid (-0.041 ns, 49 endpoints at the fast corner),
on one window buffer pin's slew (0.3831 ns against 0.38 ns, from a tie net of 2.9 mm)
and on the capture port skew of scan chain 3's head (0.671 ns against 0.6 ns), which
release 1.1's flow had read met on the kit's Liberty revision 0.1.4. The round gives
the far loads of two tie nets ties of their own, clocks the chain head from its gate
and repairs hold to 0.08 ns: hold +0.067 ns, capture port skew 0.407 ns. On the grade
top it sizes up the one gate of ``feature_ready``'s path to ``u_window.reserved``, and
capture setup goes from +0.005 ns to +0.425 ns.

The top's mutant check caught 26 of 30 mutants over all modules at both clocks and
passed, so the top's ``mutants`` rows left the pending list. Both clocks are handed
off. The 100 MHz hand-off views agree with flat timing within 0.046 ns at the
partition pins in every mode and corner, and the grade's within 0.020 ns at the
partition pins and 0.032 ns at the top ports. Every own check passed on both
clocks.

12.3 Ring space on TopMetal2
----------------------------

The kit's TopMetal2 rule TM2.bR asks 5.0 um beside a line over 5.0 um wide along a run
of over 50 um, and the core ring's 20 um bands were 4.0 um apart on its north and
south sides, which are TopMetal2: two markers at each top, which sign-off's ``drc``
did not report, since the kit's deck as KLayout runs it shields every pair of that
rule. The bands are now 5.0 um apart, the outer ``VDD`` band 1 um further out, and
both tops were laid out again in one build folder started empty, with both
partitions as before (``runs/tm2_ring_space_1.rst``). On the new layouts the 100 MHz
top's repair round gives diodes to the nets that its reroute takes over the antenna
ratio, and its north-east partition's pin buffer is driven by its old leaf buffer,
which brings the skew between the levels from +0.314 ns back within 0.30 ns. Every
stage is up to date at ``b6da0ce``. The own check ``make tm2-wide-space`` runs the rule
with shielding off and reads 0 markers on all four levels, and 2 at each top with its
TopMetal2 grown by 0.5 um a side. The verdicts are given in the following table.

.. table:: Release 1.5 sign-off verdicts on the 5 um ring gap

   ====================  =============  ================================================
   Run                   Verdict        Checks
   ====================  =============  ================================================
   ``quadrant_eco1``     SIGNOFF PASS   31 passed with ``--release``
   ``sparse_conv_eco1``  SIGNOFF PASS   31 passed; 32 with ``--release``
   ``quadrant_111``      SIGNOFF PASS   30 passed with ``--release``
   ``sparse_conv_111``   SIGNOFF PASS   30 passed; 31 with ``--release``
   ====================  =============  ================================================

The 100 MHz top reads setup +0.266 ns, hold +0.067 ns, 170.13 mW and 228,195 um2 of
cells, and the grade's top +0.100 ns, +0.051 ns, 196.00 mW and 226,991 um2. Timed flat
across both levels every mode and corner meets (setup +0.016 ns and +0.045 ns, hold
+0.021 ns and +0.045 ns), and the skew between the levels is -0.146 to +0.170 ns and
-0.159 to +0.093 ns at the slow corner. Both clocks were handed off again at
``b6da0ce``, and ``make handoff-check`` passed: 0.045 ns at the 100 MHz partition
pins, 0.021 ns at the grade's and 0.033 ns at its top ports. Every own check passed on both clocks; the 100 MHz top's strict antenna deck
ran by hand beside its own-check run, and found no place over 220.

12.4 Open items
---------------

- Release 1.4's low-power build was not built on the mended RTL.
