=====================================================
Release 1.1: make signoff from an empty build folder
=====================================================

``make signoff SIGNOFF_ARGS="-j 4 --record"`` ran on 23 December in a fresh clone at
``b2c759a`` with an empty build folder, on a machine of 15 cores and 48 GB. It ran from
18:14:58 to 20:38:56 UTC, 2 h 23 min 58 s of wall time, and exited 0. It built release
1.0 of both levels, then the ECO of each level, ran the four sign-off configurations
and then every own script on the ECO's databases and netlists. ``make handoff`` and
``make handoff-check`` followed in the same checkout, from 20:40:23 to 20:48:50 UTC.

.. list-table::
   :header-rows: 1

   * - Stage or step
     - Time
   * - Partition synthesis to placement
     - 3.2 min
   * - Partition clock tree, route, ECO rounds, final, views
     - 2.9, 15.0, 29.5, 0.7, 1.0 min
   * - Partition ECO of release 1.1 and its views
     - 1.0, 1.0 min
   * - Top floorplan to placement, clock tree, route, ECO rounds, final
     - 1.9, 1.7, 9.2, 12.0, 0.7 min
   * - Top ECO of release 1.1
     - 2.7 min
   * - Sign-off runs of the partition and its ECO, beside the top's layout, to 19:37
     - 1,866 s and 1,830 s at their last check
   * - Sign-off runs of the top and its ECO, side by side, to 20:02
     - 1,504 s and 1,490 s at their last check
   * - Own scripts on the ECO's databases, flat timing, scan shift, MBIST and TAP,
       latency, unknowns, strict antenna deck on both GDS files and its probe
     - 36 min, of which the strict deck 412 s and 780 s

Sign-off verdicts
=================

.. code-block:: text

   SIGNOFF PASS quadrant: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS quadrant_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN sparse_conv (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
   SIGNOFF OPEN sparse_conv_eco1 (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record

``record`` is not applicable because ``--record`` wrote the figures. Each level's 16
figures equal the earlier rows of ``runs/signoff.csv``, and the only change to the
file is the top ECO's ``power_mw``, 162.254 mW, which the run of 23 December that
failed for want of the partition's report had not written. ``frozen`` passed at both
ECO levels against release 1.0's final database of the same run. The top ECO's mutant
check caught 25 of 30, with the five survivors of release 1.0, under the row
``sparse_conv*:mutants`` in ``signoff/pending``.

.. code-block:: text

   figure            quadrant   quadrant_eco1  sparse_conv  sparse_conv_eco1
   setup_slack_ns    0.20516    0.20516        0.1984       0.19835
   hold_slack_ns     0.027061   0.027061       0.067309     0.067899
   power_mw          35.249     35.249         162.25       162.25
   cell_area_um2     5.0348e+05 5.0348e+05     2.165e+05    2.1659e+05
   wire_length_um    2.1756e+06 2.1756e+06     1.8655e+06   1.8646e+06

The ECO levels' IR drop: partition 0.0385% (VDD) and 0.0417% (VSS), top 0.514% and
0.450%. Clock slew at the typical corner: partition 80.6 ps, top 96.8 ps, as in
release 1.0.

Own scripts on the ECO's databases
==================================

.. code-block:: text

   own checks on quadrant: 8 passed, 0 failed
   own checks on sparse_conv: 8 passed, 0 failed
   flat timing: PASS    (setup +0.027 ns func slow; hold +0.039 ns fast; boundary hold +0.039 ns fast)
   SCAN SHIFT PASS      (4 partition chains of 914 to 915, 20 top chains of 455 to 916, capture matches)
   reset_x: PASS in 23 s (19 signals, none unknown)
   mbist_tap: PASS in 215 s (done 10,279 cycles after start; 0x000003 clean, 0x20007f injected)
   latency: 426 uncontended events, worst 19 cycles, limit 20
   unknowns: PASS in 73 s
   === strict antenna on its probe: failed as it must

Each of the four layout scripts (scan chains, hold buffers, clock tree, IR) failed on
its spoiled copy at both levels. The IR script at 1.25 times the workload power:

.. code-block:: text

   quadrant     PASS drop_VDD  0.36 mV, 0.030% of 1.20 V, limit 0.625%
   quadrant     PASS drop_VSS  0.43 mV, 0.036% of 1.20 V, limit 0.625%
   sparse_conv  PASS drop_VDD  7.31 mV, 0.609% of 1.20 V, limit 1.375%
   sparse_conv  PASS drop_VSS  5.58 mV, 0.465% of 1.20 V, limit 1.375%

The clock-tree script on the top ECO:

.. code-block:: text

   PASS clock pin slew u_quadrant_ne/clk slow 84.9 ps, sign-off 142.4 ps, driver eco1_clk_ne2934 sg13g2_buf_8 at 14 um
   PASS clock pin slew u_quadrant_ne/clk typ 53.2 ps, sign-off 86.9 ps, budget 150 ps, driver eco1_clk_ne2934 sg13g2_buf_8 at 14 um
   PASS clock pin slew u_quadrant_nw/clk slow 85.1 ps, sign-off 142.4 ps, driver eco1_clk_nw2933 sg13g2_buf_8 at 16 um
   PASS clock pin slew u_quadrant_nw/clk typ 53.3 ps, sign-off 86.9 ps, budget 150 ps, driver eco1_clk_nw2933 sg13g2_buf_8 at 16 um
   PASS clock pin slew u_quadrant_se/clk slow 79.5 ps, sign-off 142.4 ps, driver eco1_clk_se2936 sg13g2_buf_8 at 15 um
   PASS clock pin slew u_quadrant_se/clk typ 49.0 ps, sign-off 86.9 ps, budget 150 ps, driver eco1_clk_se2936 sg13g2_buf_8 at 15 um
   PASS clock pin slew u_quadrant_sw/clk slow 79.6 ps, sign-off 142.4 ps, driver eco1_clk_sw2935 sg13g2_buf_8 at 17 um
   PASS clock pin slew u_quadrant_sw/clk typ 49.1 ps, sign-off 86.9 ps, budget 150 ps, driver eco1_clk_sw2935 sg13g2_buf_8 at 17 um
   PASS skew between levels u_quadrant_ne slow +0.179 ns, nw +0.045, se -0.120, sw -0.170 (budget 0.30)
   PASS skew rclk against clk slow +0.004 ns, fast -0.037 ns, budget 0.30

The line of the skews between levels joins four lines of the script's table into one.
The strict antenna deck on the two ECO GDS files:

.. code-block:: text

   PASS strict_antenna_run        412 s on 4 threads, final.gds top cell quadrant
   PASS strict_antenna_ratio      208.2 over Metal1-Metal4 (at most 220) in quadrant at 389.96 329.42: Metal1 0.9, Metal2 15.9, Metal3 1.2, Metal4 190.2
   PASS strict_antenna            212 markers in quadrant, 20 places at 200 or over, 0 over 220
   PASS strict_antenna_run        780 s on 4 threads, final.gds top cell sparse_conv
   PASS strict_antenna_ratio      208.2 over Metal1-Metal4 (at most 220) in quadrant at 389.96 329.42: Metal1 0.9, Metal2 15.9, Metal3 1.2, Metal4 190.2
   PASS strict_antenna            212 markers in sparse_conv, 20 places at 200 or over, 0 over 220

The 20 places from 200 to 220 are those of ``runs/eco1_antenna_1.rst``, at the same
coordinates in the partition's cell at both levels.

Hand-off
========

``make handoff`` built 58 files and the manifest from the ECO's databases, and wrote
each GDS and SPEF twice with the same SHA-256. The manifest's commit column reads
``b2c759a70b89-dirty``, since ``--record`` had added the one line to
``runs/signoff.csv``. All 58 files have the same size and SHA-256 as those that
``make handoff`` had written earlier that day in the project's working build folder,
from ECO databases built there. ``make handoff-check`` passed:

.. code-block:: text

   mode     corner   pins setup_view setup_flat setup_diff hold_view hold_flat hold_diff untimed verdict
   func     slow      648      2.057      2.062     -0.018     0.225     0.211    +0.020       0 PASS
   func     fast      648      3.661      3.651     +0.014     0.045     0.039    -0.012       0 PASS
   shift    slow      648      5.766      5.760     -0.018     0.225     0.211    +0.020       0 PASS
   shift    fast      648      8.247      8.247     +0.014     0.045     0.039    -0.012       0 PASS
   capture  slow      648      0.292      0.282     -0.018     0.225     0.211    +0.020       0 PASS
   capture  fast      648      1.980      1.974     +0.014     0.045     0.039    -0.012       0 PASS
   mbist    slow      648      2.057      2.062     -0.018     0.225     0.211    +0.020       0 PASS
   mbist    fast      648      3.661      3.651     +0.014     0.045     0.039    -0.012       0 PASS
   compare: PASS (margin 0.050 ns; 0 pin checks over it or untimed in one form)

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

The partition's LEF and netlists are those of release 1.0, since its ECO changed one
net's wire and no cell or pin. The top's netlist changed by the four clock buffers.

Not run
=======

``signoff run --release`` was not run, since the top is OPEN. The typical-corner views
and the top's own views are not compared with anything.

After the tag
=============

This section was added after the tag. ``make handoff`` and ``make handoff-check`` ran
again in a fresh clone of ``v1.1`` (``94857fe``) on the release run's build folder,
from 21:03:22 to 21:10:49 UTC, after the release run's hand-off folder had been moved
aside. The 58 files came out with the same sizes and SHA-256 as the release run's, the
manifest's commit column reads ``v1.1``, and the view check gave the same table and
passed.

``make signoff SIGNOFF_ARGS="-j 4"`` then ran in that clone on the same build folder,
from 21:16:09 to 22:56:18 UTC. All 22 flow stages were up to date, so the four
sign-off runs and the own scripts ran again on the same databases. Without
``--record``, the ``record`` check compared every figure with ``runs/signoff.csv`` and
passed at each configuration:

.. code-block:: text

   SIGNOFF PASS quadrant: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS quadrant_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF OPEN sparse_conv (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults
   SIGNOFF OPEN sparse_conv_eco1 (not signed off): 31 passed; open: mutants; not applicable: rebuilt, faults

The mutant check again caught 25 of 30. Every own script passed again with the same
figures (flat timing setup +0.027 ns, strict deck 208.2 at both levels, 0 over 220),
each spoiled copy and the antenna probe failed as they must, and ``make signoff``
exited 0.
