=============================================
111 MHz grade, second sign-off runs
=============================================

The partition ran again from its floorplan with the fixes of the first sign-off run
(``runs/grade_111_flow_1.rst``, section Fixes from the first sign-off run), and the
top after it on the new partition views, by ``make final-sparse_conv_111``.
A sign-off run of the earlier partition database, between the two, read the partition's
constraints and port budget while they were being edited and is not counted; it had
found lane 1's ``A_DOUT[4]`` still at 66.21 fF after the first electrical round, which
led to the buffered bank outputs. Both counted runs used ``-j 4 --record`` and wrote
the grade's first rows of ``runs/signoff.csv``.

Partition
---------

``signoff run signoff/quadrant_111.toml --out build/signoff/quadrant_111 -j 4 --record``,
23 min beside the strict deck:

.. code-block:: text

   SIGNOFF OPEN quadrant_111 (not signed off): 25 passed; open: bench, coverage, mutants,
   gatesim; not applicable: frozen, rebuilt, levels, faults, record

Every check that the grade can pass passed, electrical and record among them. The open
items are the locked testbench's ``test=reset`` at 9.0 ns and the checks that stop on
it, all rows of ``signoff/pending``. The figures are given in the following table.

.. table:: Partition sign-off figures, second run

   ====================================  ==================  ==================
   Figure                                Second run          First run
   ====================================  ==================  ==================
   Setup, slow, func and mbist           +0.108 ns           +0.247 ns
   Setup, slow, capture                  +1.332 ns           +0.220 ns
   Setup, slow, shift                    +4.891 ns           +4.909 ns
   Hold, fast, every mode                +0.025 ns           +0.028 ns
   Electrical                            met                 one pin at 66.21 fF
   Power, workload, typical              40.67 mW            40.67 mW
   Static IR                             0.050%              0.047%
   Clock pin slew, typical               86.7 ps             82.0 ps
   Clock latency, slow                   2.251 ns            2.244 ns
   Port skew                             0.426 ns            0.400 ns
   Cells, placed                         26,236              25,113
   Cell area                             520,457 um2         514,326 um2
   Utilisation                           55.0%               54.8%
   ====================================  ==================  ==================

The 1,136 bank diodes and 26 output buffers account for the added cells. Capture gained
1.1 ns from the ``scan_in`` minimum, which took the delay cells off the chains' first
flops. The functional slack fell from +0.247 to +0.108 ns, on the weight select path,
whose placement differs from run to run.

The strict antenna deck on the partition's GDS (``scripts/strict_antenna/run.sh``, three
threads, 393 s) gave 227.4 at (1204.64, 1401.02), beside a north bank's pin edge, with
one place over 220 and two from 200, against 251.5, four and thirteen on the first
database. It stays a miss in ``signoff/pending``.

Top
---

The top ran on the partition views of this run, with the ties that never join two
macros' pins and the chain stitching of ``605e9e2``, which moved the band's last
clock group ahead of a lone synchronizer first stage. Its sign-off run
(``-j 4 --record``, 17 min):

.. code-block:: text

   SIGNOFF FAIL sparse_conv_111 (not signed off): 22 passed; failed: crossings, slack,
   electrical; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen,
   rebuilt, faults, record

.. table:: Top sign-off figures, second run

   ====================================  ==================  ==================
   Figure                                Second run          First run
   ====================================  ==================  ==================
   Setup, slow, func                     +0.042 ns           +0.118 ns
   Setup, slow, capture                  -0.272 ns           +0.435 ns
   Hold, every mode and corner           +0.067 ns           +0.050 ns
   Power, workload, typical              186.78 mW           186.66 mW
   Static IR                             0.578%              0.575%
   Clock pin slew, typical               96.8 ps             114.3 ps
   Clock latency, slow                   3.881 ns            3.802 ns
   Port skew                             0.498 ns            0.600 ns
   ====================================  ==================  ==================

Three checks failed, each with its cause:

- ``crossings``: ``u_fifo.rptr_bit[3].u_rptr_sync.stage1_reg`` fed the lockup latch
  ``scan_lockup_2_1``. Moving a whole clock group to the chain's end left the lone
  first stage's group ahead of another clock's group. The stitching of ``22767eb``
  puts a group's first stages at its front and moves a group of first stages alone
  into another chain's group of its clock; on the same placement it leaves no first
  stage ahead of a latch.
- ``slack``: capture setup -0.272 ns from ``scan_in[6]`` to ``u_quadrant_nw/scan_in[2]``,
  two endpoints. With the partition's ``scan_in`` minimum of 0.5 ns its own delay
  cells went, and the top's hold repair, timed on the partition's view, put them on
  the top's side of the pin instead.
- ``electrical``: that hold buffer, ``hold3042``, drives 315.9 fF against 300.

``levels`` is open because the partition's run is open, and the bench items as at the
partition. The ``--record`` rows of this failing run were not kept.

The ``scan_in`` budget therefore needs another split between the levels: the
partition's minimum is met by the top's wire only where the top's hold repair
counts that wire at the fast corner, and it did not. This is open.

The top's third run was started at ``22767eb`` with ``make -o global-quadrant_111``,
since the new stitching script is also an input of the partition's global stage, whose
chains it leaves as they were (no band of the partition ends on a first stage, or
release 1.1's stitching would have stopped). The partition's other stages were up to
date; its global stage keeps no stamp until it runs again.

Third top run
-------------

The top's third run, on the same partition views with the stitching of ``22767eb``,
gave after its ECO ``func`` +0.084 ns, ``capture`` -0.176 ns, hold +0.057 ns, and no
synchronizer first stage ahead of a lockup latch in ``scan_chains.txt``. Its sign-off
run (``-j 4``, no ``--record``):

.. code-block:: text

   PASS  crossings    17 of 17 items passed
   FAIL  electrical   hold3043/X 320 fF and hold3045/X 309.2 fF (at most 300)
   FAIL  slack        setup/capture/slow_1p08V_125C: -0.64214 ns, scan_in[8] to
                      u_quadrant_ne/scan_in[0]; 2 of 4359 endpoints miss, by 0.9011 ns

Its DRC, gate-level simulation and mutant checks had not ended when these records were
written, so the run has no verdict here. The crossing is answered. The capture miss and the hold buffers behind it are the
``scan_in`` split of the second run, larger here: the top's hold repair keeps putting
the delay that the partition no longer carries on the top's side of the partition
pins, in front of a long wire. The split of that budget is derived again next.
