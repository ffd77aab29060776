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
