==============================================
Top repair round on sign-off's cell views
==============================================

This record gives the round that closes release 1.5's 100 MHz top and the grade top's
flat capture path (``eco/top_repair.tcl``), the runs that judged it, and the 100 MHz
hand-off that followed. Release 1.5's build and first sign-off runs are in
``release_1_5.rst``.

Causes
------

Sign-off's timing of ``sparse_conv_eco1`` was read again in OpenSTA with sign-off's own
views (its Liberty files, its SPEF of each corner and the level's SDC, one mode and
corner a session), and each failure was traced to its cause.

- **Hold in the window skid.** ``u_window.first_data[*]`` launch from the clock gate
  ``u_window.u_first_gate`` at 1.371 ns (fast corner) and ``u_window.feature_data[*]``
  capture behind ``u_window.u_output_gate`` and the three ``eco_delay_*`` buffers of
  the ECO's clock round at 1.713 ns. The data path is a flop and one ``sg13g2_mux2_1``,
  0.200 ns, so the 0.342 ns of skew left -0.041 ns. Release 1.1's flow repaired hold on
  the kit's Liberty revision 0.1.4 and read +0.060 ns on the same paths; sign-off reads
  the flow scripts' platform revision 0.1.3.
- **Slew at the window buffer.** The tie ``sg13g2_tiehi_16`` at (2035, 1600) um drove
  four pins of the window buffer at y 108 to 507 um, three ``B_BM`` pins of the event
  FIFO at y 2986 to 3022 um and the D pin of ``u_fifo_write_reset.stage1_reg``: 0.49 pF
  of wire. The far end of the net at ``A_BIST_BM[0]`` saw 0.3831 ns at the fast corner.
- **Capture port skew.** Scan chain 3 starts at ``u_router.port[2].event_word[27]_reg``.
  In ``capture`` the path from ``scan_in[3]`` to its SCD pin is timed, so the register
  counts as a port register there and nowhere else. Its clock passes the event gate of
  router port 2 and two tree buffers below it, and arrived at 4.346 ns against a mean of
  3.675 ns at the slow corner.
- **The grade's flat capture miss.** ``feature_ready`` reaches ``u_window.reserved[1]``
  through ``_3429_``, an ``sg13g2_nand2_1`` at (1883, 550) um whose three loads lie near
  y 1125 um (0.16 pF, a 1.49 ns edge at the slow corner). The top's sign-off met it by
  0.005 ns, and flat timing, which counts the port's 16 ns from the mean clock arrival
  over both levels, by -0.221 ns.

The round
---------

``eco/top_repair.tcl`` runs in one session on the extracted top (``flow/extract.tcl``
first, in a session of its own), with sign-off's standard cell Liberty, the partition's
views of the level and the extracted wires at sign-off's capacitance scale. Before any
change the session read setup +0.3201 ns and hold -0.0132 ns (slow) and -0.0412 ns
(fast) in ``func`` on the 100 MHz top, and +0.0046 ns of capture setup on the grade's,
the figures of sign-off to 0.1 ps. Every cell of the start keeps its place: only new
and resized cells are legalised, and only nets with a changed pin are routed again.

The 100 MHz top takes three repairs, run in its ``eco1`` stage after
``eco/clock_pins.tcl``:

- On a tie net that reaches a macro pin, each cell or macro farther than 400 um from
  the tie gets a tie of its own beside its pins, and a tie left without loads is taken
  out. Eight ties replace ``sg13g2_tiehi_16`` and ``sg13g2_tiehi_32``.
- The chain head's clock pin moves up its tree, past the two buffers, to the event
  gate's output net, the first net with fewer than 8 loads. It stays behind the gate.
- Hold is repaired to 0.08 ns in ``func``, where the test modes' register paths are
  timed too: 71 buffers.

The grade top takes one repair, at the start of its ``final`` stage: capture setup to
0.35 ns, which sized ``_3429_`` up to ``sg13g2_nand2_2``.

Two trials came before the committed rule for ties, on copies of the databases. The
first moved only macros, which left ``u_fifo_write_reset.stage1_reg`` alone on a
1.15 mm net, and ``check_antennas`` read a ratio of 314 against 200 after the reroute.
The second gave a tie to every far load of every tie: 76 ties, and seven old ties
taken out. The committed rule acts only on tie nets with a macro pin, and the round now
stops on any antenna violation after its reroute.

The round's own figures, on its own extraction after the reroute, are given in the
following table.

.. table:: Round figures (ns)

   ===================  =======  =========  =========  =========
   Level                Mode     Setup      Hold slow  Hold fast
   ===================  =======  =========  =========  =========
   ``sparse_conv``      func     +0.3200    +0.1155    +0.0764
   ``sparse_conv_111``  capture  +0.4244    +0.1868    +0.0506
   ===================  =======  =========  =========  =========

The ``eco1`` stage took 446 s and the grade's ``final`` stage 191 s, both at
``c962909``. The frozen check of ``sparse_conv_eco1`` then failed on the two ties taken
out, and passed 7 of 7 once ``signoff/sparse_conv_eco1.toml`` allowed them
(``--only frozen``).

Sign-off
--------

Both tops were signed off with ``make -o signoff-run-quadrant_NAME
signoff-run-sparse_conv_NAME SIGNOFF_ARGS=--record``; the partitions did not change. The
verdicts are given in the following table.

.. table:: Sign-off verdicts

   ====================  =============  ================================================
   Run                   Verdict        Checks
   ====================  =============  ================================================
   ``sparse_conv_eco1``  SIGNOFF OPEN   30 passed; ``sdc`` open on ``tdo_en``
   ``sparse_conv_111``   SIGNOFF OPEN   29 passed; ``sdc`` open on ``tdo_en``
   ====================  =============  ================================================

The items that failed before read:

.. code-block:: text

   pass hold/func/fast_1p32V_m40C: 0.076429 ns (at least 0), u_router.held_word[2]_reg/Q
        to u_router.port[2].event_word[2]_reg/D
   pass slew/func/fast_1p32V_m40C: 0 pins over; worst u_window.u_buffer.macro/A_BIST_DIN[10]
        0.1598 ns (at most 0.38)
   pass port_skew/capture/slow_1p08V_125C/clk: 0.40657 ns (at most 0.6),
        u_router.port[2].event_word[27]_reg/CLK at 4.083, mean 3.677

and on the grade top:

.. code-block:: text

   pass setup/capture/slow_1p08V_125C: 0.42452 ns (at least 0), feature_ready to
        u_window.state[1]_reg/D

A ``make signoff`` started with ``STAGE_DRY=1`` at 00:09 UTC, meant as a dry run of
the stages, ran the sign-off runs again: both partitions passed as before
(``quadrant_eco1`` 31 and ``quadrant_111`` 30 items passed), and the tops' runs, stopped
partway, were run again without ``--record`` at ``2f0d91c``. They gave the same
verdicts and figures, and their ``record`` check found all 18 figures equal to
``runs/signoff.csv``. ``make power-breakdown`` then passed on all four runs, the top's
own part being 25.13 mW at 100 MHz and 28.24 mW at the grade.

The 100 MHz top's setup slack is +0.320 ns, its hold slack +0.067 ns over all modes
and corners, its workload power 170.07 mW and its cell area 229,369 um2. The grade
top's figures besides capture setup are those of ``release_1_5.rst``: setup +0.090 ns,
hold +0.051 ns, 196.01 mW.

Own checks and hand-off
-----------------------

``make own-checks`` and ``make own-checks-111`` ran on the repaired databases, and every
own check passed on both clocks, each spoiled copy failing as it must. Flat timing
across both levels meets in every mode and corner, as given in the following table.

.. table:: Flat timing after the round (ns)

   ===================  ===========================  ==========  =========
   Levels               Setup, worst mode            Capture     Hold
   ===================  ===========================  ==========  =========
   100 MHz              +0.016 (func, mbist)         +0.139      +0.042
   111 MHz grade        +0.045 (func, mbist)         +0.199      +0.032
   ===================  ===========================  ==========  =========

Before the round the 100 MHz levels read hold -0.066 ns and the grade capture setup
-0.221 ns here. The 100 MHz top's hold buffers take 6.64% of its cell area (6.16%
before), its own drop script reads 0.646% at 1.25 times the workload power, and the
skew between the levels is -0.144 to +0.288 ns at the slow corner. The strict antenna
deck finds no place over 220 in either top's GDS (15 places from 200 to 220 in the
100 MHz top, inside the partition, one in the grade's).

``make handoff`` wrote 58 files for each clock, ``build/handoff_eco1`` for the first
time in release 1.5, and ``make handoff-check`` passed in every mode at every corner:

.. code-block:: text

   100 MHz   648 partition pins, view less flat within 0.046 ns (setup, func slow,
             u_quadrant_nw/event_data[16] for hold)
   grade     648 partition pins within 0.020 ns, 405 top ports within 0.032 ns
