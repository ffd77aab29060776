================================
MBIST netlist simulation runtime
================================

``scripts/netlist_sim/mbist_tap.sh`` took 549 s of its 570 s limit on the final
netlists of the ``make signoff`` run at ``57db91a``. A time-out fails the script, so the
margin was too small for a shared machine.

Cause
-----

Icarus makes every module path an event of its own. The kit's cell models carry a
specify block in every cell, and in the 68 combinational cells it holds nothing but
paths of ``(0.0,0.0)``. The clock tree, hold and repair buffers of a final netlist are
such cells, and each toggle of them went through a path event. Flops, latches and clock
gates need their specify blocks, because their timing checks drive the delayed nets and
``clock_to_q`` delays their paths.

Fix
---

``sim_common.sh`` now writes a copy of the cell models into the output folder with the
combinational cells' specify blocks left out, and stops when a removed path has a delay
or none is found. Nothing is committed from the kit. ``reset_x.sh`` shares the step.
The limit of ``mbist_tap.sh`` is raised to 900 s, so that it keeps headroom even over
the old 549 s.

Results
-------

The final netlists of the current flow were not available, so the runs below used the
synthesis netlists of this branch (``make synth-quadrant synth-sparse_conv``, 3,652 flops
a partition and 1,900 at the top). The script rejects them as written by Yosys
(``module quadrant(`` without a space), so scratch copies had the space added. Both
versions ran on the same copies, one after the other, at a load average of about 8 on
15 cores. The clean and injected runs run side by side in each.

.. table:: mbist_tap.sh on the synthesis netlists

   ==========================  =======  =============  =====
   Cell models                 Compile  Whole script   Limit
   ==========================  =======  =============  =====
   kit's, full                 19 s     126 s          570 s
   combinational paths out     6 s      45 s           900 s
   ==========================  =======  =============  =====

Run alone side by side at a higher load, one clean run took 151 s with the full models
and 49 s without the paths, and the two logs were the same line for line: IDCODE, the
one-bit registers, done read 10,305 cycles after start and every flag. With
``SPOIL=1`` both runs still fail on the IDCODE, and ``reset_x.sh`` passes in 16 s.

Not run: the script on the final netlists of the current flow, which were still being
built. The ratio on the synthesis netlists suggests about 200 s there.
