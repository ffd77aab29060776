=========================================
111 MHz grade, flow fixes at the cause
=========================================

The first measurement at 9.0 ns (``runs/grade_111_measure_1.rst``) left the partition
-1.98 ns short after the tree. The fixes below went into the grade's own stage scripts
under ``flow/grade`` and its settings (``flow/settings/quadrant_111.tcl`` and
``sparse_conv_111.tcl``), so that release 1.1's stages keep their hashes. Each was
judged at placement, after the tree or at global route before the next run took it.
Figures are ``func`` at the slow corner, four threads for placement and the tree and
eight for routing.

Timing-driven placement
-----------------------

Timing-driven global placement stopped in its first timing pass (overflow 0.63):

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [CRITICAL RSZ-2008] buffering pin _17238_/Y: wire step options empty

The placer keeps each lane guide's cells inside it, and early in placement the cells
that outside loads pull toward the band collect on single points at the guides' inner
corners, up to 24 cells on one point (stopped at overflow 0.63: 140 cells in such piles
in the guides). The resizer's rebuffering cannot put a buffer between loads on one
point, and it drops every branch of more than the Liberty's ``default_max_fanout`` of
8. With nine loads of ``_17238_`` on (782.33, 1168.59) it is left with no option. With
the guides deleted there are no piles and both passes ran. The earlier test with a
fanout limit of 1,000 (``runs/quadrant_cts_pdn_1.rst``) set it by ``set_max_fanout``,
which the Liberty's tighter default overrides, so that record's "with or without the
guides" no longer holds on this netlist.

The grade's ``global_place.tcl`` reads a run-time copy of the slow Liberty, in the
build folder, with only ``default_max_fanout`` raised to 64, and runs both timing
passes virtual (``-keep_resize_below_overflow 0``), so that no buffer made under that
limit is kept. ``place.tcl`` repairs against the kit's Liberty as before. Keeping the
passes' buffers was worse than no timing-driven placement.

.. table:: Placement, after the same repair

   ===================================  ========  ========  =======  ===========  ======
   Global placement                     WNS (ns)  TNS (ns)  Failing  Cells (um2)  Time
   ===================================  ========  ========  =======  ===========  ======
   Routability only (release 1.1)       -0.683    -11.914   71       465,189      53 s
   Timing passes kept, limit 64         -1.205    -24.428   76       464,773      94 s
   Timing passes virtual, limit 64      -0.616    -7.359    62       464,882      101 s
   ===================================  ========  ========  =======  ===========  ======

The gain is on the weight select path, whose adder stage fell from 0.86 to 0.26 ns.

Bank clocks
-----------

After the tree the banks' clock pins arrived 0.55 ns after the registers that take
their read data, behind ten ``delaybuf`` cells that the tree builder put on the macro
branch to meet the register tree's latency. ``-delay_buffer_derate`` 0 and 0.01 left
the same 74 delay buffers. The grade's ``cts.tcl`` moves each bank's clock pins up
their branch, one buffer at a time, until they arrive ``bank_clock_lead`` (0.4 ns)
ahead of the mean of their read data registers, and stops at a net of 8 loads:

.. code-block:: text

   [INFO FLW-0104] lane[0].u_lane.u_bank.macro: read data registers 2.702 ns, clock pins 2.276/2.276 after 10 moves
   [INFO FLW-0104] lane[1].u_lane.u_bank.macro: read data registers 2.611 ns, clock pins 2.195/2.195 after 12 moves

On the same tree database before repair the worst read data path went from -0.45 to
-0.07 ns with a lead of 0.2 ns. After the tree stage of the full run no read data
register fails (50 did before, worst -0.16 ns), and the bank inputs' hold, up to
0.9 ns at the slow corner, gains the same time.

Route stage wire values
-----------------------

The route stage repairs setup on the global routes, whose parasitics the estimator
takes from the technology LEF's layer values. On the grade's first routed partition
the stage read +0.18 ns after its repair, and extraction gave -1.057 ns (TNS -7.2)
on the same wires. ``scripts/rc_correlation/run.sh`` now takes ``global``, which
routes the routed database globally again and compares that estimate with
extraction, net by net:

.. code-block:: text

   partition (18,984 nets)            top (6,608 nets)
   capacitance ratio   1.53           capacitance ratio   1.73
   resistance ratio    0.78           resistance ratio    0.86
   length (um)  nets  cap   res       length (um)  nets  cap   res
     50-200     2905  1.02  0.68        50-200      451  1.28  0.77
    200-500    10966  1.27  0.72       200-500     3702  1.64  0.81
    500-1000    2961  1.53  0.82       500-1000    1427  1.68  0.89
   1000-       2152  1.68  0.82       1000-       1028  1.78  0.88

The grade's ``route.tcl`` sets those ratios on every routing layer and via with
``set_layer_rc`` before the estimate, and restores the LEF's own values in the
database before antenna repair, since ``set_layer_rc`` writes them into the
technology that later stages and sign-off read.

On the grade's second routed partition the stage read -0.22 ns on the scaled global
routes before its repair and -0.09 ns after it, and extraction gave -1.027 ns (TNS
-6.53 ns), against +0.18 ns read and -1.057 ns (TNS -7.22 ns) on the LEF's values.
The scaled estimate is no longer optimistic on average, but the worst path still is:
the weight select path that extraction gives at -1.03 ns reads +0.28 ns on the
scaled global routes, where its ``o21ai_1`` drives 0.13 pF in 1.60 ns against 2.25 ns
extracted. The ratios are means over all nets, and this net's route differs. The ECO
rounds, on extracted wires, take that path up.

Bank pin nets in the ECO
------------------------

Release 1.1's ECO destroyed the wires of every net on a macro pin in every round (711
to 727 nets), and their antenna violations came back each time. The cause is not the
router's own wiring. The bank's 348 signal pins are 0.26 um Metal2 squares on no
common pitch above the manufacturing grid, so no bank origin puts them on the 0.48 um
tracks (``MPL-0002``: 11 of 348 pins aligned), and the router reaches each pin centre
with a short orthogonal jog:

.. code-block:: text

   NEW Metal2 ( 142080 1353240 ) ( * 1356180 )
   NEW Metal2 ( 141975 1356180 ) ( 142080 * )
   NEW Metal2 ( 141975 1356180 ) ( * 1356730 0 )

The router reads these back without error. ``extract_parasitics`` rewrites each wire as
one chain, and a router that reads the chain in the same session joins the jog's two
ends into one diagonal segment:

.. code-block:: text

   [ERROR DRT-1010] ... begin=(141.975, 1356.73) end=(142.08, 1356.18), layer Metal2 on net net1875

Trials on a routed grade partition, four threads:

.. table:: DRT-1010 by what ran in the router's session

   ================================================================  =========
   Session                                                           DRT-1010
   ================================================================  =========
   Bank nets only (728), read in a new session and routed again      0
   The same, after ``check_antennas``                                0
   The same, after ``extract_parasitics``                            34
   Whole routed partition, incremental reroute, bank nets kept       0
   The same, after ``extract_parasitics``                            34
   ================================================================  =========

``flow/extract.tcl`` has extracted in a session of its own since ``runs/eco_1.rst``, so
the grade's ``eco.tcl`` leaves out the loop that destroyed every net on a macro pin.
Nets on added, resized, moved or removed cells still lose their wires. Tracks through
each off-grid pin centre were tried and gave 20 DRT-1010 with extraction in the
session, so the floorplan stays.

The grade's ECO on the second routed partition, six rounds:

.. code-block:: text

   mode func before the ECO: setup -1.695 ns, hold -0.077 ns    218 cells  246 nets rerouted
   mode capture before the ECO: setup 0.262 ns, hold 0.029 ns     5 cells    0 nets
   mode shift before the ECO: setup 4.941 ns, hold 0.050 ns      needs no ECO
   mode mbist before the ECO: setup -0.176 ns, hold 0.050 ns      4 cells    0 nets
   mode func before the ECO: setup -0.020 ns, hold 0.050 ns       8 cells    9 nets
   antenna round, passes 1 to 3: 10, 1, 0 violating nets

Every detailed route ended with no violation and no DRT-1010, and the stage took
1,548 s, as release 1.1's rounds did. After the ECO, extracted: ``func`` +0.190 ns,
``capture`` +0.269 ns, ``shift`` +5.147 ns, hold +0.047 ns, 25,113 cells and
514,326 um2 (54.8%).

Partition clock pins
--------------------

Release 1.1 put a ``sg13g2_buf_8`` beside each partition's ``clk`` pin by ECO
(``runs/eco1_clock_pins_1.rst``). The grade's tree stage inserts it at the pin
(``partition_pin_buffer``) before the balance step, and the balance buffers go in
ahead of it, so that the pin is always driven from 15 to 17 um away. On the grade's
first top, ``scripts/clock_tree.tcl`` gave:

.. code-block:: text

   PASS clock pin slew u_quadrant_ne/clk slow 83.0 ps, sign-off 146.7 ps, driver clkpin_ne2094 sg13g2_buf_8 at 15 um
   PASS clock pin slew u_quadrant_ne/clk typ 51.8 ps, sign-off 89.5 ps, budget 150 ps, driver clkpin_ne2094 sg13g2_buf_8 at 15 um
   PASS skew between levels u_quadrant_ne slow -0.209 ns (151 top registers 3.748, pin 1.939, view 2.019), budget 0.30
   PASS skew between levels u_quadrant_ne fast -0.095 ns (151 top registers 1.646, pin 0.886, view 0.855), budget 0.30

The other three pins lie within 81.7 and 83.2 ps slow and 50.3 and 51.8 ps typical, and
the skew between the levels within -0.209 and +0.042 ns slow and -0.095 and -0.006 ns
fast.

Fixes from the first sign-off run
---------------------------------

The first sign-off runs and own checks of the grade (``runs/grade_111_signoff_1.rst``)
gave three more causes, and the partition ran again from its floorplan with all three
fixes (make from ``605e9e2``, whose ECO stage ran the script of ``7fb6a8b``):

- The strict antenna deck found 251.5 at a bank input. The grade's ``route.tcl`` puts
  an ``sg13g2_antennanp`` beside every signal input of the four banks before global
  route (``[INFO FLW-0107] 1136 diodes guard the bank inputs``).
- Hold repair put 1.36 ns of delay cells on ``scan_in``, with no minimum input delay,
  and flat capture setup missed by 0.224 ns at the top. The partition's ``scan_in``
  minimum is 0.5 ns, since the top's wire crosses a partition's width (0.79 ns at the
  fast corner measured flat), and the partition's port budget says so.
- ``repair_design`` leaves nets that a macro pin drives alone: a first electrical
  round left lane 1's ``A_DOUT[4]`` at 66.21 fF. The electrical round now puts a
  ``sg13g2_buf_4`` beside every bank output whose farthest load lies over 150 um
  from the pin (``[INFO FLW-0108] 26 macro outputs get a buffer beside the pin``).

The run, extracted:

.. code-block:: text

   after the tree     func -0.306 ns  TNS -0.875   capture +0.908
   routed             func -0.752 ns  TNS -5.280   capture +1.423   hold -0.098
   ECO, func round 1  setup -1.384 -> -0.022 before the electrical round
   after the ECO      func +0.233 ns  TNS 0        capture +1.423   hold +0.053
   final              26,236 cells, 520,457 um2, 55.0%

The bank output buffers took the read paths from -0.022 to +0.233 ns.

Not done
--------

The top's ECO (``flow/eco_guarded.tcl``) still destroys the nets on the partitions' and
macros' pins in every round, since it sources release 1.1's ``eco.tcl``. The same jog
occurs at the partition's own pins (``readout_data[16]``).
