=============================================
111 MHz grade, first sign-off runs
=============================================

The partition of the grade went through ``make`` from synthesis to its final database
with every flow fix of ``runs/grade_111_flow_1.rst`` at ``98b1a49``, and
``signoff run signoff/quadrant_111.toml --out build/signoff/quadrant_111 -j 4`` judged
it (24 min on the machine of 15 cores, beside the top's layout). The partition's
tree stage was run once more at ``0a014ba`` by the top's make after an edit to the
grade's tree script, stopped, and its database left as the ECO had read it, so the
partition's final database comes from the stage scripts of ``98b1a49`` with the tree
of ``0a014ba``. The top was then laid out on the partition's final views.

Partition
---------

.. code-block:: text

   SIGNOFF FAIL quadrant_111 (not signed off): 24 passed; failed: gatesim, electrical,
   record; open: bench, coverage, mutants; not applicable: frozen, rebuilt, levels, faults

Its figures at 9.0 ns are given in the following table, against release 1.1's
partition (``runs/release_1_1.rst``).

.. table:: Partition sign-off figures

   ====================================  ==================  ==================
   Figure                                Grade, 9.0 ns       Release 1.1, 10 ns
   ====================================  ==================  ==================
   Setup, slow, func and mbist           +0.247 ns           +0.300 ns
   Setup, slow, capture                  +0.220 ns           +0.205 ns
   Hold, fast, every mode                +0.028 ns           +0.027 ns
   Power, workload, typical              40.67 mW            35.25 mW
   Static IR                             0.047%              0.042%
   Clock pin slew, typical               82.0 ps             80.6 ps
   Clock latency, slow                   2.244 ns            1.823 ns (view)
   Port skew                             0.400 ns            0.371 ns
   Cells, placed                         25,113              25,000
   Cell area                             514,326 um2         503,483 um2
   Utilisation                           54.8%               54.4%
   Registers                             3,855               3,657
   DRC, LVS, antenna, grid, routing      pass                pass
   ====================================  ==================  ==================

Three checks failed and three stand open:

- ``bench``, ``coverage``, ``mutants`` (open) and ``gatesim`` (failed) all stop on the
  same run of the locked testbench, ``test=reset``, whose own edge check refuses the
  release of ``rst_n`` 0.02 ns before an ``rclk`` edge at 9.0 ns. Every other run
  passes on the RTL, the synthesized and the final netlist. The gatesim items are
  added to ``signoff/pending`` under the same cause.
- ``electrical``: one pin over its limit in every mode at the slow corner,
  ``lane[1].u_lane.u_bank.macro/A_DOUT[4]`` at 66.21 fF against 64. The net ran 265 um
  to its ``wire7183`` buffer, and its extracted capacitance is the same in the ECO's
  extraction (0.0559 pF scaled by 1.12). The func round before the antenna round found
  no load violation, so the antenna round's reroute lengthened it. The grade's ECO now
  ends with an electrical round and another antenna round.
- ``record``: ``runs/signoff.csv`` has no row for the grade yet; the release run
  writes it with ``--record``.

Top
---

``signoff run signoff/sparse_conv_111.toml --out build/signoff/sparse_conv_111 -j 4``
judged the top laid out on those views, 16 min:

.. code-block:: text

   SIGNOFF FAIL sparse_conv_111 (not signed off): 24 passed; failed: gatesim, electrical,
   levels, record; open: bench, coverage, mutants; not applicable: frozen, rebuilt, faults

.. table:: Top sign-off figures

   ====================================  ==================  ==================
   Figure                                Grade, 9.0 ns       Release 1.1, 10 ns
   ====================================  ==================  ==================
   Setup, slow, func                     +0.118 ns           +0.300 ns
   Setup, slow, capture                  +0.435 ns           +0.198 ns
   Hold, every mode and corner           +0.050 ns           +0.068 ns
   Power, workload, typical              186.66 mW           162.25 mW
   Static IR                             0.575%              0.514%
   Clock pin slew, typical               114.3 ps            96.8 ps
   Clock latency, slow                   3.802 ns            3.212 ns
   Port skew                             0.600 ns            0.513 ns
   Cells of the top's own                4,687               4,708
   Cells over both levels                79,075              78,090
   ====================================  ==================  ==================

``gatesim``, ``bench``, ``coverage`` and ``mutants`` stop on the locked bench's
``test=reset`` at 9.0 ns, as at the partition. ``levels`` fails because the partition's
run says FAIL. ``electrical`` fails on six mask pins of the FIFO at the fast corner,
``u_fifo.u_memory.macro/B_BM[9]`` at 0.406 ns against 0.38: release 1.1's tie grouping,
in order of guide and name, put the window buffer's mask pins at the south end of the
spine and the FIFO's at the north end on one ``sg13g2_tiehi`` 2.7 mm away from either.
The grade's floorplan wrapper (``flow/floorplan/sparse_conv_111.tcl``) now starts a
new tie wherever a group would join a macro to another instance.

Own checks
----------

``make own-checks-111`` ran on copies of the same two final databases and sign-off runs
(``BUILD_ROOT`` in a scratch folder, two threads for the strict deck). Every spoiled
copy failed as it must. The results:

.. code-block:: text

   floorplan, scan_chains, hold_buffers, clock_tree, ir_drop   pass at both levels
   hold buffers        2.34% partition, 7.17% top
   IR (own script)     0.043% / 0.047% partition, 0.663% / 0.549% top (limits 0.625%, 1.375%)
   skew between levels -0.209 to +0.042 ns slow, -0.095 to -0.006 ns fast (0.30 ns)
   clock pin slew      81.7 to 83.2 ps slow, 50.3 to 51.8 ps typical, buf_8 at 15 to 17 um
   flat timing         FAIL: capture slow -0.224 ns, scan_in[16] to the south-east
                       partition through 1.36 ns of hold delay cells; func +0.008 ns,
                       hold +0.028 ns fast
   scan shift          pass, 4 + 20 chains flushed, capture compared
   reset_x, mbist_tap  pass; MBIST done 10,279 cycles after start, 0x000003 and 0x20007F
   latency             FAIL: test=reset (bench), worst 19 cycles over 426 events
   unknowns            pass, 0 unknowns
   strict antenna      FAIL: 251.5 at a bank input of the partition (1204.64, 300.06),
                       4 places over 220, 13 from 200; the top's own worst 208.2

The simulations of the netlist run the bench clocks of ``reset_x`` and ``mbist_tap`` at
their own fixed 10 ns, which the zero-delay cell models make no different from 9.0 ns.
The flat capture miss and the strict deck's places are taken up in the next run: the
partition's ``scan_in`` minimum of 0.5 ns removes about 0.5 ns of the delay cells, and a
diode beside every bank input guards the bank pin nets.
