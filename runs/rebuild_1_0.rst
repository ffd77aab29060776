=================================================
Release 1.0 rebuilt from an empty build folder
=================================================

``make signoff SIGNOFF_ARGS="-j 4"`` ran on 23 December in a fresh clone at
``0398286`` (release 1.0 with its records) with an empty build folder, on a machine
of 15 cores and 48 GB. It ran from 09:35:13 to 11:17:52 UTC, 1 h 42 min 38 s of
wall time (``/usr/bin/time``, peak resident 4.7 GB in one process), and exited 0.
The same target took 4 h 08 min on the machine of issue 16's rebuild.

.. list-table::
   :header-rows: 1

   * - Stage or step
     - Time
   * - Partition synthesis to placement
     - 2.5 min
   * - Partition clock tree, route, ECO rounds, final, views
     - 2.5, 13.5, 25.8, 0.7, 0.8 min
   * - Top floorplan to placement, clock tree, route, ECO rounds, final
     - 1.6, 1.6, 7.0, 10.1, 0.6 min
   * - Partition sign-off run (beside the top's layout)
     - about 26 min
   * - Top sign-off run
     - about 20 min
   * - Own scripts, flat timing, scan shift, MBIST and TAP, latency, unknowns
     - about 11 min

Both levels gave the release's verdicts, with the ``record`` check passing on every
figure of ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS quadrant: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN sparse_conv (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults

The top's setup slack is 0.198 ns, hold 0.067 ns and power 162.25 mW, as released.
Every own script passed: flat timing setup +0.027 ns and hold +0.047 ns, 24 scan
chains flushed, and each spoiled copy failed.

The strict antenna deck (``runs/strict_antenna_1.rst``) and the views by mode
(``runs/handoff_check_2.rst``) were run on this build folder. Its databases are the
start of the release 1.1 ECOs, whose stages found every release 1.0 stage up to date
from the later commits.
