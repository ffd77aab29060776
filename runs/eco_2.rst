================================================
Partition ECO with estimated new nets, to GDS
================================================

``make signoff`` was started in a clean checkout at commit ``f76e918``. The partition's
stages through routing were those of the clean-checkout run started at ``9e9e79a``
(``runs/quadrant_route_2.rst``): their inputs' content is unchanged at ``f76e918``, so
the stage hashes matched and only the ECO and the later stages ran again.

Change
------

The ECO's repair had read only the SPEF, so every net that it made or split had no
parasitics and every buffering move failed (RSZ-0075): the first functional round could
only resize and reached -0.498 ns in its own view, -1.219 ns once routed. The placement
estimate on the scaled wire values now goes in ahead of the SPEF, after the incremental
global route starts (the other order stops with EST-0104). A trial of the repair alone
on the routed database went from -3.156 ns to +0.029 ns (31 buffers, 18 resized cells,
after 147 buffers and 160 resized cells from ``repair_design``). Setup is now repaired
in every mode that misses it, rounds are numbered, the functional mode runs again
after the test modes, and a last round repairs antenna ratios.

Rounds
------

Each line is from ``build/quadrant/eco.log``: the slack that the round found on its
input, extracted in a session of its own, and what it changed. Every round's detailed
route ended with no violation.

.. table:: ECO rounds (ns, slow and fast corners)

   =====  =======  ========  =======  =================================================  =============  ==================
   Round  Mode     Setup in  Hold in  Changes                                            Nets rerouted  Antenna nets after
   =====  =======  ========  =======  =================================================  =============  ==================
   1      func     -3.156    -0.250   413 cells: 178 buffers, 60 hold buffers, resizing  1,528          47
   2      capture  +0.337    +0.025   6 hold buffers                                     727            49
   3      shift    +1.179    +0.049   2 hold buffers                                     727            50
   4      mbist    -0.786    +0.051   29 cells resized (32 resizings)                    726            48
   5      func     -0.002    +0.051   27 cells: 7 buffers, 20 resized                    821            53
   6      antenna                     diodes on 53 nets                                  whole block    4
   =====  =======  ========  =======  =================================================  =============  ==================

The stage took 3,843 s. After it, extracted (``eco_timing.txt``):

.. code-block:: text

   func          0.053      0.000      0.004
   shift         1.204      0.000      0.004
   capture       0.343      0.000      0.004
   mbist         0.053      0.000      0.004

Every round reroutes all 720-odd nets on bank and block pins, which the router reaches
with angled jogs that it cannot read back (DRT-1010), and that is where the antenna
violations come back each round. The antenna round was tried first on the earlier
run's capture database with three threads (59 nets before, 2 after, 25 minutes).

Final database
--------------

``flow/final.tcl`` on ``eco.odb`` (``final_area.txt``):

.. code-block:: text

   cells                         25863
   cell_area_um2                515696
   macro_area_um2              1055785
   core_area_um2               2863771
   utilization_pct                54.9

At 52% utilization the partition's cells and banks, 1,571,481 um2, need 3,022,079 um2:
a near-square outline of about 1,738 x 1,738 um, against today's 1,699.68 x 1,697.22 um.
