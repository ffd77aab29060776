==========================================
Release 1.5 build, sign-off and hand-off
==========================================

This record gives the runs that built release 1.5, the mended RTL of
``runs/rtl_mends_1.rst`` laid out at 100 MHz (release 1.1's flow with its ECO stage)
and at the 111 MHz grade, in one build folder started empty. The partitions and the
grade's top close. The 100 MHz top fails sign-off on hold, and the grade's flat timing
fails in capture.

Build
-----

The partitions of both flows started at 17:26 UTC at ``a0a3357`` on an empty build
folder, side by side, each stage stamped with the hash of its inputs' content. The
tops followed on the partitions' views once the top's RTL and the pins of ``tdo_en``
had landed. At ``d6d124f`` every one of the 42 stages of both flows reports up to date
(``make ... STAGE_DRY=1``), so the databases are those that the commit builds. Stage
times on a machine shared with sign-off runs are given in the following table.

.. table:: Stage times (s)

   ===============  =====  =====  =====  =====  ======  ======  =====
   Level            place  cts    route  eco    final   eco1    views
   ===============  =====  =====  =====  =====  ======  ======  =====
   quadrant         118    222    1983   2008   61      68      59
   sparse_conv      94     177    624    1336   66      167     none
   quadrant_111     113    578    1619   2914   63      none    71
   sparse_conv_111  76     163    1108   590    39      none    none
   ===============  =====  =====  =====  =====  ======  ======  =====

Partition antennas
------------------

The strict antenna deck found one place over 220 on the new 100 MHz partition:

.. code-block:: text

   FAIL place quadrant   402.71   295.82   258.2  Metal1-Metal4   2 gates, 8 markers

The gate lies inside lane 2's bank. A first jumper went on ``net2190``, whose Metal4 run
lay 2.9 um from the marker as release 1.0's did, and a second trial on ``net2192``, the
highest Metal4 ratio of ``check_antennas`` at that bank; the place stayed at 258.2
both times. Tracing the gate through the GDS in KLayout (poly to Metal4) gave two
Metal4 runs, 134.6 um at x 404.16 um and 56 um at x 447.84 um, which are ``net2189``,
the bank's ``A_ADDR[9]``. ``eco/jumper.py`` now cuts ``net2189`` and ``net2190`` 1.0
and 1.25 um above their pins, and the deck reads 0 places over 220 and 15 from 200 to
220 (``runs/quadrant_1_5_jumper.png``). The grade's antenna rounds leave its partition
at one place of 200.5.

Sign-off
--------

The verdicts are given in the following table (``make signoff-run-NAME SIGNOFF_ARGS="-j 4
--record"`` for each level, and ``signoff run ... --release`` into folders of their
own for both partitions).

.. table:: Sign-off verdicts

   ====================  =============  ===============================================
   Run                   Verdict        Checks
   ====================  =============  ===============================================
   ``quadrant``          SIGNOFF PASS   29 passed, the partition before its ECO
   ``quadrant_eco1``     SIGNOFF PASS   30 passed, ``frozen`` among them; 31 with
                                        ``--release``
   ``sparse_conv_eco1``  SIGNOFF FAIL   27 passed; slack, clocks and electrical fail;
                                        ``sdc`` open
   ``quadrant_111``      SIGNOFF PASS   29 passed; 30 with ``--release``
   ``sparse_conv_111``   SIGNOFF OPEN   29 passed; ``sdc`` open
   ====================  =============  ===============================================

The 100 MHz top's failures:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.04122 ns (at least 0), u_window.first_data[27]_reg/Q
        to u_window.feature_data[27]_reg/D; 49 of 4464 endpoints miss, by 0.7551 ns in all
   fail slew/func/fast_1p32V_m40C: 1 pins over; worst u_window.u_buffer.macro/A_BIST_BM[0]
        0.3831 ns (at most 0.38)
   fail port_skew/capture/slow_1p08V_125C/clk: 0.6707 ns (at most 0.6),
        u_router.port[2].event_word[27]_reg/CLK at 4.346, mean 3.675

The flow's own ECO summary read hold +0.060 ns on the same database, with the kit's
Liberty revision 0.1.4 and its own extraction, which the grade's flow replaced. The
skid's registers are clocked through clock gates of their own. Why the repair saw
these paths met was not read further, and no ECO against sign-off's views has been
run.

The ``sdc`` items that stay open on both tops read:

.. code-block:: text

   fail output_delay/func: tdo_en: no [[timing.port]] gives output_ns (the SDC has
        [0, 20] ns against the mean clock arrival at slow_1p08V_125C)

Own checks and hand-off
-----------------------

``make own-checks-111`` and ``make own-checks`` ran on the databases above. Both fail on
flat timing: the grade in capture at the slow corner by 0.221 ns (``feature_ready``
through ``_3429_``, an ``sg13g2_nand2_1`` with a 1.486 ns output edge, to
``u_window.reserved[1]_reg``), and the 100 MHz levels on hold in every mode (-0.066 ns,
59 endpoints at the fast corner, the same skid paths as sign-off's). The floorplan
check failed on the grade's top in its first run, since it counted the antenna diode
``ANTENNA_74`` on the path from ``u_scan_retime_ne.q[0]`` to ``scan_out[8]`` as fanout.
A diode is no fanout, and the mended check passes on the same database (23 of 23)
while its spoiled copy still fails 3. Every other own check passed.

``make handoff HANDOFF_RELEASE=_111`` wrote 58 files, and ``make handoff-check`` passed
at every mode and corner: 648 partition pins within 0.020 ns and 405 top ports within
0.032 ns of flat timing. The 100 MHz levels were not handed off, since their top fails.
