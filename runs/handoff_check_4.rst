==========================================
The grade top's views with measured margins
==========================================

.. sectnum::

The top's hand-off views of the 111 MHz grade failed the port check of
``runs/handoff_check_3.rst`` in every mode. ``flow/handoff/liberty.tcl`` now gives
the top the partition's treatment when the level's settings set
``handoff_port_margins`` (``flow/settings/sparse_conv_111.tcl``). No layout stage,
sign-off run or hand-off folder of the project was written for this record.

Change
======

The measurement runs one clock at a time over every clock port of the level
(``clk``, and at the top ``rclk`` and ``tck``). All clocks are made at once and each
pass cuts the paths of the others, so each arc gets the margin against its own
related pin. The static bound of the resets (``rst_n``, ``rrst_n``, ``trst_n``) and,
in func and mbist, of ``scan_in`` ignores the clock latency as the constraints do,
and reaches only the registers of the pass's clock. Without that ``-to`` it ended at
pins whose fanout case analysis blocks, which no arc holds, and the session stopped::

   [ERROR FLW-0101] sparse_conv_func_slow.lib has no setup arc against clk for the measured pin rrst_n

The mode pins are the ports and the level's ``test_mode_pins``, and at the top in
mbist also the MBIST enable register, which its view keeps held. The constraints'
holds are checked against them. A static input's falling setup arc gets the same
table as its rising one. Outputs keep the partition's method, the model's delay
moved by the measured change over the clock slew, without derates. Only the
partition's view gets a ``_min`` companion, as the Makefile expects.

With several clocks made and deleted in the session, ``write_timing_model`` lists
the two arcs of ``rst_n`` in either order from run to run. The arcs of each pin are
therefore put in the order of their related pin, which made the 12 views of two
builds identical.

Results
=======

The 24 top views were written from ``/var/cache/sce_rel12/build`` (the grade's
``sparse_conv_111`` database, and the partition's views and top SPEF copied from
its ``handoff_111``) into a scratch folder, four sessions of one thread, 60 s in all.
``compare_top.sh`` then ran on them with ``FLAT_JOBS=3``:

.. code-block:: text

   mode     corner  ports setup_view setup_flat setup_diff hold_view hold_flat hold_diff untimed verdict largest difference at
   func     slow      404      0.191      0.171     -0.027     0.261     0.237    -0.026       0 PASS    frame_out[20] (setup)
   func     fast      404      2.024      2.009     -0.018     0.081     0.066    -0.018       0 PASS    frame_in[8] (hold)
   shift    slow      404      2.243      2.268     -0.051     0.261     0.237    -0.052       0 FAIL    scan_in[6] (hold)
   shift    fast      404      2.971      2.986     -0.030     0.081     0.066    -0.034       0 PASS    scan_in[6] (hold)
   capture  slow      404      0.391      0.371     -0.027     0.261     0.237    -0.052       0 FAIL    scan_in[6] (hold)
   capture  fast      404      2.128      2.131     -0.018     0.081     0.066    -0.034       0 PASS    scan_in[6] (hold)
   mbist    slow      404      0.191      0.171     -0.027     0.261     0.237    -0.026       0 PASS    frame_out[20] (setup)
   mbist    fast      404      2.024      2.009     -0.018     0.081     0.066    -0.018       0 PASS    frame_in[8] (hold)
   Margin 0.050 ns; 11 port checks over it or untimed in one form.
   compare: FAIL

The largest difference (view less flat) before and after, by kind of port, is
given in the following table in ns. The figures before are those of
``runs/handoff_check_3.rst``.

.. table:: Largest difference at the top ports, before and after

   =======  ======  ==============  ==============  ==============  ==============
   Mode     Corner  Resets, static  Inputs, setup   Inputs, hold    Outputs, setup
   =======  ======  ==============  ==============  ==============  ==============
   func     slow    +3.899, -0.022  +0.345, +0.023  +0.345, -0.026  +0.054, -0.027
   func     fast    +1.616, -0.016  +0.139, +0.016  +0.132, -0.018  within, -0.018
   shift    slow    +3.914, -0.006  +0.345, -0.051  +0.345, -0.052  +0.054, -0.027
   shift    fast    +1.636, -0.004  +0.139, -0.030  +0.138, -0.034  within, -0.018
   capture  slow    +3.914, -0.006  +0.345, +0.024  +0.345, -0.052  +0.054, -0.027
   capture  fast    +1.636, -0.004  +0.139, +0.016  +0.132, -0.034  within, -0.018
   mbist    slow    +3.899, -0.022  +0.345, +0.023  +0.345, -0.026  +0.054, -0.027
   mbist    fast    +1.616, -0.016  +0.139, +0.016  +0.132, -0.018  within, -0.018
   =======  ======  ==============  ==============  ==============  ==============

Output holds are within 0.024 ns. Every difference that is left is pessimistic
except at the clocked input setups and the output holds, which are up to
0.024 ns optimistic.

What is left
============

Shift and capture fail at the slow corner, by 0.002 ns at most: the holds of the
partitions' ``scan_in`` pins through the top (``scan_in[4]`` to ``[19]``, five over
the margin, -0.050 to -0.052 ns) and the setup of ``scan_en`` (-0.051 ns). All are
pessimistic. Three parts add up at ``scan_in[6]``:

* -0.026 ns at every ``clk`` and ``tck`` port. The port net of ``clk`` runs 0.127 pF
  of wire to its first buffer. The view pin holds it as a lumped 0.143 pF, so the
  level above drives it with a delay of 0.181 ns where flat timing has 0.206 ns.
  The tables, measured with a ramp at the port, put the tree about 0.06 ns later
  than flat timing does behind the driver. ``rclk``, with a short port net, agrees
  within 0.006 ns.
* -0.007 ns from the partition's own view at its ``scan_in`` pins, which
  the top's measurement reads.
* about -0.02 ns at these pins that was not traced.

Measuring the top without the parasitics of its clock port nets was tried and
made the outputs 0.074 ns pessimistic, so it was dropped. A fix needs a view that
carries the port wire, or a table over the driver rather than the pin slew.

Release 1.1
===========

Release 1.1's settings do not set ``handoff_port_margins``. Its views were
written again with the changed script from the frozen ``handoff_eco1`` inputs and
compared with the files there, which match ``runs/release_1_1.rst``:

.. code-block:: text

   2cd16cf5f2abec18821bc0eae306af1efd23666db67193150476f0c4e752282d  sparse_conv_func_slow.lib (new and handoff_eco1)
   a9a5802296223e2ab6c01503dfa0622aefdca9afae413df0e87fb6df6e0c5c25  quadrant_func_slow.lib (new and handoff_eco1)
   a8831e0b612d848f0f363958d8445b74a6496769663e6ad44d90cbbcdfa7d33e  quadrant_func_slow_min.lib (new and handoff_eco1)

The grade partition's ``quadrant_shift_slow.lib`` and its ``_min`` came out the
same from the old and the new script in this checkout. Both differ from
``handoff_111``, because the checkout's ``flow/settings/quadrant_111.tcl`` has
changed since that build.

Not run
=======

Only one mode and corner of each level was checked for identity. The grade's
partition views were not rebuilt, and the top views were built on those of
``handoff_111``. ``make handoff``, the partition check and
``scripts/flat_timing/test_compare.sh`` were not run, and neither was the typical
corner, which no check compares.
