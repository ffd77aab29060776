====================================================
Release 1.1 ECO of the top: partition clock pins
====================================================

``make eco1-sparse_conv`` ran on 23 December at ``a656154`` on the build
folder of the release 1.0 rebuild (``runs/rebuild_1_0.rst``). Make reported every
release 1.0 stage of both levels as up to date, and the top's ECO read the partition's
ECO views and GDS (``runs/eco1_antenna_1.rst``).

Cause
-----

The top's tree builder put the four partitions' ``clk`` pins on a macro tree with
two leaf buffers near the die's centre. Each drives one north pin over a long wire,
and the south pin through a balance buffer beside it. The partition was signed off
with its ``clk`` driven by the SDC's ``sg13g2_buf_4``, which gave 142.4 ps of slew
at the slow corner and 86.9 ps at the typical one (the ``clk (in)`` lines of its
sign-off reports). ``scripts/clock_tree.tcl`` on the 1.0 top:

.. code-block:: text

   FAIL clock pin slew u_quadrant_ne/clk typ 288.8 ps, ... driver clkbuf_leaf_1_clk sg13g2_buf_8 at 1182 um
   FAIL clock pin slew u_quadrant_nw/clk typ 218.3 ps, ... driver clkbuf_leaf_2_clk sg13g2_buf_8 at 877 um
   FAIL clock pin slew u_quadrant_se/clk slow 149.1 ps, ... driver balance_u_quadrant_se2082 sg13g2_buf_4 at 16 um
   FAIL clock pin slew u_quadrant_sw/clk slow 149.5 ps, ... driver balance_u_quadrant_sw2083 sg13g2_buf_4 at 14 um

The north pins fail both the partition's reference and 150 ps at the typical corner.
The south pins meet 150 ps, and miss the reference by about 7 ps. Release 1.0's
record gave 375 ps at ``u_quadrant_ne/clk`` from an earlier layout.

Fix
---

``eco/clock_pins.tcl`` puts an ``sg13g2_buf_8`` in the first run of fill beside each
pin (14 to 17 um away), takes out the 11 fill cells there, and reroutes only the
nets whose pins changed. A buffer at the pin adds its delay to the partition's
arrival, so where the pin's old driver was a leaf buffer of the centre (north), the
new buffer takes its clock from the leaf buffer's input net, and where it was a
balance buffer (south), from that buffer. A trial of both choices on copies of the
1.0 database chose them by the arrival at the pin, extracted with sign-off's
capacitance scale:

.. list-table::
   :header-rows: 1

   * - Pin
     - 1.0, slow / fast (ns)
     - From the old driver
     - From ahead of it
     - ECO
   * - ``u_quadrant_nw/clk``
     - 1.406 / 0.596
     - 1.505 / 0.695
     - 1.300 / 0.614
     - 1.365 / 0.581
   * - ``u_quadrant_ne/clk``
     - 1.455 / 0.642
     - 1.669 / 0.827
     - 1.300 / 0.613
     - 1.365 / 0.581
   * - ``u_quadrant_sw/clk``
     - 1.719 / 0.693
     - 1.640 / 0.747
     - 1.511 / 0.692
     - 1.722 / 0.709
   * - ``u_quadrant_se/clk``
     - 1.684 / 0.670
     - 1.674 / 0.748
     - 1.471 / 0.674
     - 1.684 / 0.692

The trials' after figures used unscaled extraction, and the ECO's column the scaled
one, so only the ECO column compares exactly with release 1.0. The detailed router
met 281 violations in its first pass and none after its fourth, with no antenna
violation. The ECO adds four cells and removes none but the fill. A first top
sign-off run listed those cells and the 11 fill cells under ``[frozen]`` ``except``,
and its frozen check failed with ``12 frozen.except names that match no change``: it
takes the buffers as logic and the fill as no change of placement. The list was taken
out, and the run was started again.

Result
------

``scripts/clock_tree.tcl`` on ``build/sparse_conv_eco1/final.odb``, with the
partition's 1.0 sign-off run as reference (the ECO changes no cell of the partition):

.. list-table::
   :header-rows: 1

   * - Pin
     - Slew slow (ps)
     - Slew typical (ps)
     - Skew between levels slow / fast (ns)
   * - ``u_quadrant_ne/clk``
     - 371.0 → 84.9
     - 288.8 → 53.2
     - +0.098 → +0.179 / +0.006 → +0.076
   * - ``u_quadrant_nw/clk``
     - 310.5 → 85.1
     - 218.3 → 53.3
     - +0.023 → +0.045 / -0.011 → +0.004
   * - ``u_quadrant_se/clk``
     - 149.1 → 79.5
     - 91.7 → 49.0
     - -0.099 → -0.120 / -0.019 → -0.046
   * - ``u_quadrant_sw/clk``
     - 149.5 → 79.6
     - 92.5 → 49.1
     - -0.152 → -0.170 / -0.063 → -0.083

Every pin is under the partition's own sign-off slew at both corners and under 150 ps
at the typical corner, and the skew between the levels stays within 0.30 ns at the slow
corner and 0.50 ns at the fast one. ``rclk`` against ``clk`` is +0.004 ns slow and
-0.037 ns fast. The script's slow corner reads about 7% less slew on long wires than
sign-off, which uses maximum RC. Flat timing of the ECO's levels and the top's sign-off
run are recorded in ``runs/release_1_1_eco.rst``.
