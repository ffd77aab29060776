=====================================================
Release 1.2: make signoff from an empty build folder
=====================================================

``make signoff SIGNOFF_ARGS="-j 4 --record"`` ran on 24 December in a fresh clone at
``1a2db56`` with an empty build folder, on a machine of 15 cores and 48 GB. It ran from
06:54:47 to 09:43:18 UTC, 2 h 48 min 31 s of wall time. It built release 1.0 of both
levels, the ECO of each level (release 1.1) and both levels of the 111 MHz grade, ran
the six sign-off configurations, and then every own script on release 1.1's ECO
databases and, side by side, on the grade's final databases. It ended with an error,
from the grade's own checks (section Own scripts). An earlier start of the same run at
``7827792`` was stopped after 47 minutes, before any sign-off run, when the cause of the
flow's port timing offset was found to differ from the one that a comment of
``flow/grade/eco_top.tcl`` gave (``runs/grade_111_signoff_3.rst``); the comment was
corrected at ``1a2db56`` and the run started again from an empty folder.

``runs/signoff.csv`` then took the run's 16 new rows of ``sparse_conv_111`` at
``22bf202``, and ``make handoff`` and ``make handoff-check`` ran in the same checkout,
brought to that commit with no local change (section Hand-off).

.. list-table::
   :header-rows: 1

   * - Stage or step
     - Time
   * - Partition route, release 1.0 and grade, side by side
     - 843 s and 1,058 s
   * - Partition ECO, release 1.0
     - 1,737 s
   * - Grade top route, ECO, final
     - 507 s, 627 s, 42 s
   * - Sign-off runs, six configurations
     - to 09:18
   * - Own scripts, release 1.1 and grade side by side
     - 09:18 to 09:43; strict deck on the grade's top 926 s

Sign-off verdicts
=================

.. code-block:: text

   SIGNOFF PASS quadrant: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS quadrant_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF OPEN sparse_conv (not signed off): 28 passed; open: mutants; not applicable: lock,
                frozen, rebuilt, faults, record
   SIGNOFF OPEN sparse_conv_eco1 (not signed off): 29 passed; open: mutants; not applicable:
                lock, rebuilt, faults, record
   SIGNOFF OPEN quadrant_111 (not signed off): 24 passed; open: bench, coverage, mutants,
                gatesim; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN sparse_conv_111 (not signed off): 24 passed; open: bench, coverage, mutants,
                gatesim, levels; not applicable: lock, frozen, rebuilt, faults, record

``lock`` was not applicable in this run, since the clone lies where the command finds no
locked copy beside it; the same check passed in the working checkout's runs of both
grade levels on the same bench and cases (``runs/grade_111_signoff_3.rst``), and
``signoff lock`` in the working checkout at ``bbf0619`` gave ``LOCK PASS``: none of the
24 locked files missing or changed, and no pending row off the locked list. ``record``
was not applicable, since the run wrote the figures: release 1.0's and 1.1's rows and
``quadrant_111``'s came out equal to those in the file, and ``sparse_conv_111`` took
its first 16 rows. Release 1.1's verdicts are those of its own release run
(``runs/release_1_1.rst``), with one check fewer passed at each level, ``lock``.

The grade's open items are the locked testbench's ``test=reset`` at 9.0 ns and the
checks that stop on it (bench, coverage, mutants, gate-level simulation), and at the
top ``levels``, which follows the partition's OPEN verdict. Each is a row of
``signoff/pending``. ``signoff run --release`` was not run on either grade level, since
neither passes.

Figures
=======

.. table:: Grade sign-off figures of the release run

   =================================  =================  ==================
   Figure                             ``quadrant_111``   ``sparse_conv_111``
   =================================  =================  ==================
   Setup, slow, func and mbist        +0.108 ns          +0.207 ns
   Setup, slow, capture               +1.332 ns          +0.496 ns
   Setup, slow, shift                 +4.891 ns          +2.268 ns
   Hold, fast, every mode             +0.025 ns          +0.067 ns
   Clock slew, typical                86.7 ps            104.8 ps
   Static IR, sign-off                0.050%             0.585%
   Workload power, typical            40.67 mW           186.75 mW
   Cells, placed                      26,236             9,395
   Cell area                          520,457 um2        219,726 um2
   DRC, LVS                           clean              clean
   =================================  =================  ==================

The partition's figures equal those of its second sign-off run, and the top's those
of its fifth run (``runs/grade_111_signoff_2.rst``, ``runs/grade_111_signoff_3.rst``):
the build from an empty folder repeated both.

Own scripts
===========

On release 1.1's ECO databases every own script passed, as in the release 1.1 run:
flat timing in every mode at both corners, scan shift, reset, MBIST and TAP, latency
(worst 19 cycles over 426 uncontended events), unknowns, and the strict antenna deck
(0 places over 220 at either level) with its probe failing as it must.

On the grade's databases (``build/own_111``):

.. code-block:: text

   floorplan, scan chains, hold buffers, clock tree, IR drop   passed at both levels
   chains           partition 963 to 964 flops, top 455 to 456, 964 to 965 through each partition
   hold buffers     2.26% (partition), 6.93% (top), limit 10%
   skew             -0.151 to +0.117 ns slow, -0.083 to +0.015 ns fast, budget 0.30
   clock pin slew   81.8 to 88.6 ps slow, 50.4 to 56.6 ps typical (partition's sign-off 146.6, 89.4)
   IR drop          partition 0.047%, top 0.642% (own solver at 1.25 times the workload)
   flat timing      FAIL: func and mbist slow -0.022 ns on 4 endpoints; every other mode and corner met
   scan shift       PASS: 4 partition chains of 3,855 flops, 20 top chains of 17,258, all compared
   reset_x          PASS
   mbist_tap        PASS: done 10,279 cycles after start (limit 15,000), 0x000003 clean, 0x20007F injected
   latency          FAIL: test=reset stops on the locked bench's edge check; 426 events, worst 19 of 20
   unknowns         PASS
   strict antenna   FAIL: 227.4 at (1204.64, 1401.02) in the partition, 1 place over 220
                    (the top's GDS holds the same place; its own worst is 209.4)

The flat miss lies inside the partitions, on lane 0's weight select path from
``tag_select[3][0]`` to ``site_weight[47]`` in the north-east, north-west and south-east
partitions. The partition's own sign-off gives that path +0.108 ns. Flat, its data path
is 0.09 ns slower (8.19 against 8.10 ns) and its launch and capture clocks 0.04 ns
further apart after common-path removal. 1.65 ns of the path is one ``sg13g2_o21ai_1``
driving 132 fF at 1.97 ns of slew, which the partition's ECO left as it was. The three
misses stay in ``signoff/pending`` with these figures.

Hand-off
========

At ``22bf202``, in the release clone with no local change, ``make handoff`` and then
``make handoff-check`` ran from 09:46 to 10:17 UTC, each for release 1.1 and then the
grade. Both manifests list 58 files, name ``22bf2029e17d``, and say that the 8 GDS and
SPEF files were written twice with the same SHA-256.

Release 1.1's folder, ``build/handoff_eco1``, came out with the same size and SHA-256 as
in the release 1.1 run at each file that its record lists, and its view check gave the
same table, so release 1.1's hand-off is unchanged:

.. code-block:: text

   file                         bytes     sha256
   quadrant.gds                 41013080  997e4e85feef82c2
   quadrant.lef                 39390     cfc79a7493b546ef
   quadrant.v                   4065881   92b9715dfa09e519
   quadrant_slow.spef           31073938  6aa46fdbf1137252
   quadrant_func_slow.lib       412460    a9a5802296223e2a
   quadrant_func_fast.lib       412118    a7049abe58c4a548
   sparse_conv.gds              61308188  b51b52e750240ef4
   sparse_conv.lef              88821     56a4e000ac9b1e91
   sparse_conv.v                1277745   8796ad33c4602070
   sparse_conv_slow.spef        13094899  a99c7aba90de4240

The grade's folder, ``build/handoff_111``:

.. code-block:: text

   file                         bytes     sha256
   quadrant.gds                 41747396  377f1a72a565747b
   quadrant.lef                 39368     01f7ce6e92e8ff93
   quadrant.v                   4202504   f6418ed08df0ece2
   quadrant_slow.spef           31679572  eb8992da5f2842da
   quadrant_func_slow.lib       410960    aac4df1dde2b6881
   quadrant_func_fast.lib       411284    df51dff16ebc90ac
   sparse_conv.gds              62105420  8d6c3f0d743149e3
   sparse_conv.lef              88697     55e38bd1340caa9e
   sparse_conv.v                1286184   0a7cf766c1d03ad9
   sparse_conv_slow.spef        13125738  4d3f97b41ab51fef

The grade's view check (``build/own/handoff_views_111``) passed at all 648 partition
pins in every mode at the slow and fast corners, within 0.022 ns of flat timing:

.. code-block:: text

   mode     corner   pins setup_view setup_flat setup_diff hold_view hold_flat hold_diff untimed verdict
   func     slow      648      1.671      1.673     -0.022     0.172     0.164    +0.021       0 PASS
   func     fast      648      3.235      3.227     -0.014     0.033     0.028    -0.011       0 PASS
   shift    slow      648      5.705      5.700     -0.022     0.172     0.164    +0.021       0 PASS
   shift    fast      648      8.146      8.147     +0.013     0.033     0.028    -0.011       0 PASS
   capture  slow      648      0.451      0.458     -0.022     0.172     0.164    +0.021       0 PASS
   capture  fast      648      2.083      2.091     +0.013     0.033     0.028    -0.011       0 PASS
   mbist    slow      648      1.671      1.673     -0.022     0.172     0.164    +0.021       0 PASS
   mbist    fast      648      3.235      3.227     -0.014     0.033     0.028    -0.011       0 PASS
   compare: PASS (margin 0.050 ns; 0 pin checks over it or untimed in one form)

Not run
=======

``signoff run --release`` was not run, since no grade level passes. The typical-corner
views and the top's own views are not compared with anything. The strict antenna miss
and the flat timing miss were not repaired, since either needs the partition built
again and a new release run.

After the tag
=============

This section was added after the tag. ``make handoff HANDOFF_RELEASE=_111`` ran again
in a fresh clone of ``v1.2`` (``5ca2c9d``) on the release run's build folder, from
10:31:21 to 10:41:55 UTC, after the release run's grade folder had been moved aside.
The 58 files came out with the same names, sizes and SHA-256 as those written at
``22bf202``, and the manifest's commit column names ``5ca2c9d34420``, the tagged commit.
