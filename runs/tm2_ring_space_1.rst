==========================================
Top ring space on TopMetal2 (rule TM2.bR)
==========================================

This record gives the change of the top's core ring for the kit's TopMetal2 rule
TM2.bR, the own check that stands in for sign-off on that rule, and the build, sign-off
runs, own checks and hand-off of both tops that followed. Release 1.5's earlier runs
are in ``release_1_5.rst``, ``top_repair_1.rst`` and ``signoff_tdo_en_1.rst``.

The miss
--------

A run of the kit's rules on ``834112a`` reported, for both ``sparse_conv_eco1`` and
``sparse_conv_111``:

.. code-block:: text

   rule/TM2.bR: 2 of 'Min. space beside a line wider than 5.0 um, over a run of more
   than 50.0 um, is 5.0 um' at (1959.84, 34.48) in sparse_conv, (1959.84, 3594.32)
   in sparse_conv

Both places are the gap between the core ring's two bands, at the middle of the die's
width, on the ring's south and north sides. The bands are 20 um wide and were 4.0 um
apart (``ring_spacing`` in ``flow/settings/sparse_conv.tcl``), and on those two sides
they are TopMetal2 and run side by side over about 3,850 um. The kit's layout rules
(TopMetal2) ask 5.0 um beside a TopMetal2 line wider than 5.0 um over a parallel run
of more than 50 um.

Why sign-off passed it
----------------------

Sign-off's ``drc`` runs the kit's KLayout deck, and its TM2.bR takes the wide part of
TopMetal2 (the layer sized down and up by half of 5.0 um) and checks its separation
from TopMetal2 itself. The wide part shares its edges with the layer, and with
KLayout's default shielding those shared edges hide every pair. On a drawn case, two
bands 20 um wide and 4.0 um apart over 200 um (``bands_4um_apart`` of
``scripts/tm2_wide_space/draw_cases.py``), the kit's runner with
``--table=topmetal2 --no_feol --no_beol`` ran TM2.bR and reported no marker, and the
same separation written with ``transparent`` gave the pair. KLayout is 0.30.8. The
deck is the kit's and sign-off's, and neither is changed here; the own check below
stands in for the rule.

The change
----------

``ring_spacing`` is now 5.0 um (``6105002``). The inner ``VSS`` band keeps its 4 um
offset from the core, and the outer ``VDD`` band lies 1 um further out, so its taps
move from x 22.00 to 21.00 um on the west side and from 3,897.68 to 3,898.68 um on the
east side. The grid stage wrote those positions to ``ring_taps.txt``, and sign-off's
``VDD`` sources in ``signoff/sparse_conv*.toml`` and the integration notes' tap table
follow them. The picture ``sparse_conv_ring_corner.png`` shows the ring's south-west
corner of the final 100 MHz top on TopMetal1 and TopMetal2, 120 um across, with the
5 um gap between the bands (``$PYTHON_EXE scripts/layout_zoom.py
build/sparse_conv_eco1/final.gds 100 60 60 runs/sparse_conv_ring_corner.png
TopMetal1,TopMetal2,TopVia2``).

.. figure:: sparse_conv_ring_corner.png
   :width: 40%

   South-west corner of the core ring, TopMetal1 upright and TopMetal2 across

The own check
-------------

``scripts/tm2_wide_space/run.sh GDS CELL OUT`` runs ``wide_space.drc``, the rule's
separation with shielding off and the kit's values read from its rule file, and fails
on any marker, on a KLayout failure and on a missing or unread report. A pair reported
from both sides counts once. ``make tm2-wide-space`` runs it on the final GDS of the
four released levels. ``scripts/tm2_wide_space/test.sh``, which CI runs, draws eight
cases and expects 1 marker in four of them (bands 4 um apart, a thin line 4 um beside
a band, a run of 51 um, upright bands) and none in the other four (5 um apart, two
5 um lines, a run of 50 um, both bands inside an inductor region), then a failure on a
missing cell, on a cut report and in the spoiled mode, and the marker again from
relative paths: 12 of 12 as expected. The first run on the partitions' GDS failed with
no report, since KLayout took the relative report path from the layout's folder; the
paths are made absolute since ``f57f247``. ``SPOIL=1`` grows the cell's own TopMetal2
by 0.5 um a side (``spoil.py``), so that the 5 um gap becomes 4 um again.

On the build below the check gave:

.. code-block:: text

   quadrant_eco1      PASS TM2.bR 0
   sparse_conv_eco1   PASS TM2.bR 0
   quadrant_111       PASS TM2.bR 0
   sparse_conv_111    PASS TM2.bR 0

and with ``SPOIL=1`` on each top (76 TopMetal2 shapes of ``sparse_conv`` grown):

.. code-block:: text

   marker TM2.bR in sparse_conv at (1959.84, 33.98)
   marker TM2.bR in sparse_conv at (1959.84, 3594.82)
   FAIL TM2.bR 2

The partitions hold no TopMetal2 of their own, so their spoiled mode fails without a
copy.

Build
-----

The build ran on a new machine, in one build folder started empty, from 19:21 UTC,
with the ring of ``6105002``. Both partitions' stages and figures came out as in release 1.5's build:
their sign-off runs with ``--release`` (``make -o eco1-quadrant
signoff-run-quadrant_eco1`` and ``-o final-quadrant_111 signoff-run-quadrant_111``,
``SIGNOFF_ARGS=--release``) gave SIGNOFF PASS, 31 and 30 items passed, and their
``record`` checks found all 18 figures equal to ``runs/signoff.csv`` (setup +0.239 and
+0.045 ns, 36.234 and 41.943 mW). The ring moves only the tops' grid stage, yet every
later stage of both tops gave a layout of its own, and two of their rounds then
stopped or missed:

- The 100 MHz top's repair round (``eco/top_repair.tcl``) stopped after its reroute on
  3 nets over the antenna ratio, ``u_fifo.word_data[4]`` and ``u_window.first_data[1]``
  among them (cumulative area ratios of 285 and 226 against 200). The round now gives such
  nets diodes with every other cell locked in place and routes them again, three
  passes at most, and stops if any net is left or a cell of its start has moved
  (``41e66eb``). One pass of 5 diodes left none.
- On that layout the own clock check read the skew between the levels at +0.314 ns
  for ``u_quadrant_ne`` at the slow corner (at most 0.30 ns): its pin arrived at 1.503
  ns, since the ECO's pin buffer took its clock from the input net of the leaf buffer
  that had driven the pin. The pin buffer is now driven by that leaf, as those of the
  south partitions are by theirs (``eco/clock_pins.tcl``, ``b6da0ce``), and the pin
  arrives at 1.646 ns: +0.170 ns. The round's hold repair then took 16 cells, and its
  reroute left 2 nets over the ratio, which 3 diodes mended.

The stage times, on a machine shared with sign-off runs, are given in the following
table.

.. table:: Stage times (s)

   ===============  ======  =====  =====  =====  =====  =====  ======  =====
   Level            global  place  cts    route  eco    final  eco1    views
   ===============  ======  =====  =====  =====  =====  =====  ======  =====
   quadrant         67      114    234    2063   2829   85     104     85
   sparse_conv      277     115    350    1186   1388   66     820     none
   quadrant_111     139     118    591    1696   4683   96     none    108
   sparse_conv_111  233     162    254    878    993    265    none    none
   ===============  ======  =====  =====  =====  =====  =====  ======  =====

At ``b6da0ce`` all 42 stages of both flows read up to date (``STAGE_DRY=1 make
eco1-sparse_conv final-sparse_conv_111 views-eco1-quadrant views-quadrant_111``).

Sign-off
--------

Each top was signed off with ``make signoff-run-NAME SIGNOFF_ARGS=--record`` (the
grade's at ``41e66eb``, the 100 MHz top's at ``b6da0ce``), and again with
``signoff run signoff/NAME.toml --release`` into ``build/signoff_release/NAME``, whose
``record`` check compares the figures with the renewed ``runs/signoff.csv``. The
verdicts are given in the following table.

.. table:: Sign-off verdicts of the tops

   ====================  =============  ===============================================
   Run                   Verdict        Checks
   ====================  =============  ===============================================
   ``sparse_conv_eco1``  SIGNOFF PASS   31 passed; ``rebuilt``, ``faults`` and
                                        ``record`` not applicable
   same, ``--release``   SIGNOFF PASS   32 passed, at ``5186085``; ``rebuilt`` and
                                        ``faults`` not applicable
   ``sparse_conv_111``   SIGNOFF PASS   30 passed; ``frozen``, ``rebuilt``, ``faults``
                                        and ``record`` not applicable
   same, ``--release``   SIGNOFF PASS   31 passed, at ``52525e2``; ``frozen``,
                                        ``rebuilt`` and ``faults`` not applicable
   ====================  =============  ===============================================

An earlier ``--record`` run of the 100 MHz top, on the layout with the north-east pin
buffer on the leaf's input net, also gave SIGNOFF PASS (setup +0.266 ns, hold
+0.065 ns). Its ``--release`` run and own checks were stopped once the own clock
check read +0.314 ns.

Own checks and hand-off
-----------------------

``make own-checks`` and ``make own-checks-111`` ran on the final databases, and
``make tm2-wide-space`` on the final GDS, as given above. Every own check that had
ended at landing passed, and each spoiled copy failed as it must: the floorplan, scan
chain, hold buffer, clock tree and IR drop scripts on each level, flat timing, scan
shift, ``reset_x``, ``mbist_tap`` (MBIST done 10,279 cycles after its start,
``tdo_en`` right at every sample), latency, unknowns and, at the grade, the strict
antenna deck and its probe. The 100 MHz run's strict antenna deck and probe were
still running at landing; the same script on the same GDS, run by hand beside it
(``THREADS=4`` and ``6``, 1,134 s and 2,024 s), found no place over 220 in either
level: 15 places from 200 to 220 in the partition, worst 212.5, as before, and 16 in
the top, the partition's 15 and one of 200.3 in the top's own logic at (1853.57,
1241.78) um. The grade's deck found one place of 200.5, inside the partition. The
figures that changed with the new layouts are given in the following table, against
those of ``top_repair_1.rst`` and ``signoff_tdo_en_1.rst``; every partition figure is
as before.

.. table:: Top figures before and after the ring change

   ================================  ======================  ======================
   Figure                            100 MHz, before, after  Grade, before, after
   ================================  ======================  ======================
   Setup, func and mbist (ns)        +0.320, +0.266          +0.090, +0.100
   Setup, capture (ns)               +0.493, +0.521          +0.425, +0.357
   Setup, shift (ns)                 +3.458, +2.543          +3.556, +3.719
   Hold, every mode and corner (ns)  +0.067, +0.067          +0.051, +0.051
   Flat setup, func and mbist (ns)   +0.016, +0.016          +0.045, +0.045
   Flat setup, capture (ns)          +0.139, +0.087          +0.199, +0.154
   Flat hold (ns)                    +0.042, +0.021          +0.032, +0.045
   Skew between levels, slow (ns)    +0.288, +0.170          +0.091, +0.093
   Clock slew, typical (ps)          141.0, 139.4            96.1, 96.0
   Port skew, rclk or clk (ns)       0.284, 0.372            0.228, 0.237
   Port skew, clk in capture (ns)    0.407, 0.317            not given, 0.237
   Workload power (mW)               170.07, 170.13          196.01, 196.00
   Cell area (um2)                   229,369, 228,195        226,954, 226,991
   Static IR, sign-off (%)           0.531, 0.533            0.616, 0.616
   Static IR, own script (%)         0.646, 0.647            0.693, 0.694
   Hold buffers (% of cell area)     6.64, 6.19              6.06, 6.07
   ================================  ======================  ======================

The table gives the skew's upper end. Its lower end is -0.146 ns at 100 MHz and
-0.159 ns at the grade, against -0.144 and -0.175 ns before, and the fast corner reads
-0.035 to +0.097 ns and -0.044 to +0.010 ns.

``make power-breakdown`` passed on the four runs: 36.234 mW and 41.943 mW a partition,
and the tops' own 25.195 mW and 28.231 mW, each adding up to sign-off's figure.

Both clocks were handed off at ``b6da0ce`` from a clean checkout of that commit beside
the working tree, on the same build folder (``make -j4 handoff`` and ``make -j4
handoff-check``, each with ``HANDOFF_RELEASE=_eco1`` and ``_111``). Each manifest lists
58 files, each row naming ``b6da0ce`` and ``signoff quadrant PASS`` or ``signoff
sparse_conv PASS``, and 8 dated files were written twice with the same SHA-256 in
each. The 100 MHz partition's GDS has the SHA-256 of the earlier hand-offs
(``552e9e1e474e``). The check passed in every mode at every corner:

.. code-block:: text

   100 MHz   648 partition pins, view less flat within 0.045 ns (setup, func slow;
             u_quadrant_sw/event_data[16] for hold)
   grade     648 partition pins within 0.021 ns, 405 top ports within 0.033 ns

CI
--

``.ci/run`` passed 17 of 17 steps at ``5186085`` in a fresh clone with an empty
``HOME``, among them ``tm2-wide-space-cases`` (78 s), in 982 s on a machine shared with
the own checks.
