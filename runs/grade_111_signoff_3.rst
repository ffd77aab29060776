==============================================
111 MHz grade, scan input split and top ECO
==============================================

The third top run (``runs/grade_111_signoff_2.rst``) missed ``capture`` setup by
0.642 ns on the partition ``scan_in`` pins and had two hold buffers over 300 fF there.
This record gives the cause, the fix in the top's tree stage, the fourth top run that
tested it, the offset between the flow's and sign-off's port timing that the fourth run
showed, and the trace of the partition's strict antenna miss. All runs are on the
partition databases of the second sign-off run.

Scan inputs
-----------

In the third top run the delay cells on the partition ``scan_in`` pins came from the
``capture`` round of the top's ECO, which read hold at -0.049 ns before it on five
endpoints. The cells were not in the tree stage's database, nor in the route stage's
(an ``openroad`` query of ``hold3042``, ``hold3043`` and ``hold3045`` in each
checkpoint). The round put ``hold3043``, an ``sg13g2_dlygate4sd3_1``, ahead of the
wire from the west scan pins to ``u_quadrant_ne/scan_in[0]``. That wire runs from the
port buffers at x = 60 to 102 um, y = 1,807 to 1,818 um, to the pins on the spine edge
at x = 1,759.3 um (west partitions) and 2,160.4 um (east), y = 450 to 454 um (south)
and 2,185 to 2,189 um (north): 2.0 to 3.5 mm of wire. At the slow corner the delay cell
saw 320 fF and took 2.637 ns, with its input buffer at 581 fF:

.. code-block:: text

   16.0000   20.0504 ^ input external delay
    0.0229   20.0733 ^ scan_in[8] (in)
    0.5208   20.5940 ^ input184/X (sg13g2_buf_4)            581 fF
    2.6373   23.2314 ^ hold3043/X (sg13g2_dlygate4sd3_1)    320 fF
    0.1709   23.4022 ^ u_quadrant_ne/scan_in[0] (quadrant)
                     slack -0.6421 (capture, slow)

The same path had +1.022 ns of hold slack at the fast corner in sign-off, so the
round's estimate of the new cell, before its net was routed, was far from the routed
figure. The fix (``flow/grade/cts.tcl``, setting ``scan_pin_buffer``) puts an
``sg13g2_buf_2`` beside each of the 16 partition ``scan_in`` pins in the top's tree
stage (``FLW-0109``), which drives the pin alone, so that a hold delay cell that the
top needs drives that short net. The partition keeps its early budget of 0.5 ns; the
specification's section on scan inputs at 9.0 ns gives the split.

Fourth top run
--------------

``make -o views-quadrant_111 final-sparse_conv_111`` from the top's synthesis, with
the pin buffers, then ``signoff run signoff/sparse_conv_111.toml -j 4`` (no
``--record``). The flow's figures after the ECO, extracted, at the slow corner:

.. code-block:: text

   func          0.123      0.000      0.053
   shift         2.333      0.000      0.053
   capture       0.247      0.000      0.053
   mbist         0.123      0.000      0.053

Sign-off gave the worst slack per mode in the following table
(``timing/MODE/CORNER/sta.tsv``).

.. table:: Fourth top run, sign-off slack

   ========  ===============  ===============  ===============
   Mode      Setup, slow      Hold, slow       Hold, fast
   ========  ===============  ===============  ===============
   func      +0.134 ns        +0.144 ns        +0.060 ns
   capture   -0.101 ns        +0.144 ns        +0.060 ns
   shift     +2.268 ns        +0.144 ns        +0.060 ns
   mbist     +0.134 ns        +0.144 ns        +0.060 ns
   ========  ===============  ===============  ===============

The ``scan_in`` paths met, and ``electrical`` had nothing left under its pending row
(the two hold buffers over 300 fF were gone), so that row and the ``scan_in`` slack
row left ``signoff/pending``. One endpoint missed ``capture`` setup by 0.101 ns:

.. code-block:: text

   Startpoint: feature_ready (input port clocked by clk)
   Endpoint: u_window.reserved[1]_reg
    4.0735 ^ u_router.port[1].u_credit.count[0]_reg/CLK   (reference register)
   16.0000   20.0735 ^ input external delay
    0.2700   20.3870 ^ input34/X (sg13g2_buf_4)
    1.3881   21.7752 v _2766_/Y (sg13g2_nand2_1)            175 fF
    0.5223   22.2975 ^ _4454_/Y (sg13g2_nor3_1)
    0.1991   22.4966 v _4455_/Y (sg13g2_a21oi_1)
    0.2491   22.7457 v _4456_/Y (sg13g2_xnor2_1)
                     required 22.6455, slack -0.1010 (capture, slow)

The flow's report of the same path in the ECO's ``capture`` timing
(``timing_eco_capture.rpt``) counts the input delay from
``u_window.request_count[11]_reg/CLK`` at 3.78 ns, where sign-off counts it from a
register at 4.07 ns, and reads +0.25 ns, so the flow read this input port 0.29 ns more
optimistic than sign-off at the slow corner. The SDC helper's ``at_mean_arrival``
takes the register nearest the mean clock arrival, and it chooses when the constraints
are read. The flow's sessions read them before the extracted parasitics
(``read_routed_checkpoint`` and ``read_constraints`` ahead of ``read_spef`` in the ECO,
ahead of the extraction in ``flow/timing.tcl``), and sign-off reads its SPEF first.
Two ``openroad`` sessions on the fifth run's ``eco_3_capture`` database, scripted to
show the helper's choice, confirm it:

.. code-block:: text

   order                                     register                          slow, derated
   SPEF, then constraints (slow or both)     u_window.buffer_addr[0]_reg,      4.09 ns, at the
                                             u_router.stream_time[3]_reg       mean 3.872 ns
   constraints, then SPEF (the flow's)       u_window.request_count[11]_reg    3.88 ns

Whether the session held one corner or two changed only which register at the mean
was taken. On this database the flow's register sits 0.21 ns before the mean, on the
fourth run's 0.29 ns. The order is
set by ``flow/util.tcl`` and ``flow/timing.tcl``, which release 1.1 reads, so the grade
leaves it and the top's ECO takes a margin instead. In ``func`` the same port has
4.5 ns after its port delay against 4.0 ns in ``capture``, which is why only
``capture`` missed.

The fix is in the top's ECO (``flow/grade/eco_top.tcl``): the round of
``flow/eco_guarded.tcl`` on the body of ``flow/grade/eco.tcl``, which gained a
setting ``eco_setup_margin`` (0.0 unless a level names it, so the partition's rounds
are as before). The top names 0.30 ns, so that every round repairs setup up to
0.30 ns and its hold repair keeps that margin. The body of ``flow/grade/eco.tcl``
also keeps the wires of macro pin nets, as it does in the partition. Release 1.1's
``flow/eco.tcl`` and ``flow/eco_guarded.tcl`` are unchanged.

Fifth top run
-------------

``make -o views-quadrant_111 -o cts-sparse_conv_111 final-sparse_conv_111`` at
``7827792`` ran the top's ECO and final stages again with ``flow/grade/eco_top.tcl``
(the tree stage's only change since the fourth run was a comment, so its database
was kept with ``-o``), then ``signoff run signoff/sparse_conv_111.toml -j 4``, beside
the release run. The ``func`` round repaired setup from +0.060 ns towards the margin
(42 cells sized up), and the ``capture`` round from +0.073 to +0.412 ns by sizing up
one cell, where the fourth run's rounds had left setup alone. The flow's figures after
the ECO, extracted, at the slow corner:

.. code-block:: text

   func          0.186      0.000      0.052
   shift         2.333      0.000      0.052
   capture       0.478      0.000      0.052
   mbist         0.186      0.000      0.052

.. table:: Fifth top run, sign-off slack

   ========  ===============  ===============  ===============
   Mode      Setup, slow      Hold, slow       Hold, fast
   ========  ===============  ===============  ===============
   func      +0.207 ns        +0.154 ns        +0.067 ns
   capture   +0.496 ns        +0.154 ns        +0.067 ns
   shift     +2.268 ns        +0.154 ns        +0.067 ns
   mbist     +0.207 ns        +0.154 ns        +0.067 ns
   ========  ===============  ===============  ===============

.. code-block:: text

   SIGNOFF FAIL sparse_conv_111 (not signed off): 25 passed; failed: record; open: bench,
   coverage, mutants, gatesim, levels; not applicable: frozen, rebuilt, faults

Slack, electrical, crossings, DRC, LVS, IR (0.585%) and power (186.75 mW) passed.
``record`` failed because this run had no ``--record`` and ``runs/signoff.csv`` holds
no row of the top's grade; the release run records them. The open items are the locked
bench's ``test=reset`` at 9.0 ns, the checks that stop on it, and ``levels``, which
follows the partition's OPEN verdict.

Strict antenna deck
-------------------

The partition's worst strict antenna place, 227.4 at (1204.64, 1401.02), was traced on
the final GDS of the partition's second sign-off run. The deck's markers there are two
gate shapes 0.13 um wide at y = 1,399.7 to 1,402.3 um, inside lane 1's bank, whose pin
row lies at y = 1,356.6 um. KLayout's netlist extraction on a clip of the GDS
(x 900 to 1,600 um, y 900 to 1,700 um, contact to Metal5) joins those gates to one net
with 3.43 um2 of diffusion, 14.4 um2 of Metal2, 39.0 um2 of Metal4 and 26.2 um2 of
Metal5, whose Metal5 box, (1084.7, 1200.3) to (1215.5, 1344.1), matches the two Metal5
runs of the routed net on the bank's ``A_ADDR[5]`` pin in the partition's DEF. The
router joins that pin's diode, ``bank_diode_550``, and the net's driver to the pin
only through Metal5, so up to Metal4 the pin's side of the net carries its Metal4 run
with no diffusion, which the strict deck counts (155.5 times the gate area). A first
guess, the Metal4 run of the neighbouring ``A_BIST_ADDR[5]`` net, was tested by
deleting it from a copy of the GDS: the deck gave the same 227.4 there. The flow does
not keep a bank input's diode joined below the layers of the pin's own run, so this
stays a miss in ``signoff/pending`` with this cause.
