==================================================
Partition hand-off views against flat timing
==================================================

``make handoff-check`` on the views of the ``make signoff`` at ``77e718a`` failed with
3,804 partition pin checks beyond 0.05 ns, among them hold 0.112 ns optimistic at
``bist_data``. The paths behind each class were read with ``report_checks -through``
the partition pin in a flat and a view session of ``scripts/flat_timing/boundary.tcl``,
and in a session of the partition alone. The layouts and parasitics were not rebuilt.
Only ``make handoff`` and ``make handoff-check`` were run.

Causes
------

At ``u_quadrant_ne/bist_data`` (func, slow) both forms launch from
``u_mbist.part_bist_data[1]_reg`` and reach the pin at 3.750 ns. Flat timing captures
at ``u_bist.data_q_reg`` 1.916 ns behind the partition's ``clk`` pin, which with the
0.778 ns data path and the register's -0.260 ns makes 0.878 ns of hold margin, and the
view's hold value is 0.767 ns. The model times every
port from an ideal edge, and the top drives ``clk`` with 0.40 ns of slew there (0.15 ns
at the south partitions), which delays the first clock buffer. The same cause made
the clocked outputs early (setup +0.05 to +0.17 ns on ``readout_data``), and the ideal
data edge made the paths from the input pins short (setup up to +0.351 ns).

.. code-block:: text

   flat:
      0.430    1.825 ^ u_quadrant_ne/wire3137/X (sg13g2_buf_16)
      0.002    3.455 ^ u_quadrant_ne/u_bist.data_q_reg/CLK (sg13g2_sdfrbpq_1)
     -0.260    3.202   library hold time
                1.340   slack (MET)
   view:
      0.143    1.539 ^ u_quadrant_ne/clk (quadrant)
      0.767    2.313   library hold time
                1.452   slack (MET)

In the partition's session a clock slew of 0.3 ns moved the hold margin of
``bist_data`` by +0.14 ns and a data slew of 0.3 ns by -0.13 ns. Once the views were
tabled over slew, the clocked outputs showed hold up to 0.067 ns optimistic on
``readout_data``, because the model gives each output the delay of its latest path,
which is up to 0.05 ns longer than its earliest at the slow corner.

``rst_n`` is bounded at the top to 10 ns from the pin with the clock latency ignored.
The model's value covered only part of its paths: flat timing reaches the reset
synchronizer in func (view 0.577 ns pessimistic) and, through the test-mode bypass,
the clock gates of ``u_config`` in shift and capture (view 1.777 ns optimistic). The
same kind of bound on ``scan_in`` in func and mbist meets the view's clocked arc, which
subtracts the partition's clock tree (+2.356 ns). The last scan port differences in
shift and capture came from the comparison. Each session places the top's port delays
against the register nearest the mean clock arrival of the registers it sees, which is
``u_quadrant_se/lane[0].u_lane.tag_valid[2]_reg/CLK`` flat and
``u_router.port[3].last_stamp[6]_reg/CLK`` on the views, 0.135 ns (early) and 0.155 ns
(late) apart at the slow corner.

Fixes
-----

``flow/handoff/liberty.tcl`` measures every input's setup and hold margin with the
derates over a grid of clock slews (0 to 0.8 ns) and data slews (0 to 2.2 ns), and
every clocked output's earliest and latest delay over the clock slews, and writes them
into the view as tables. ``rst_n`` is measured with its clock latency ignored.
``quadrant_CORNER_min.lib`` carries the earliest output delays and is read with
``read_liberty -min``. ``boundary.tcl`` moves the view session's port delays by the
difference between the two references, and ``compare.sh`` runs each view session
after its flat one.

Results
-------

The check's figures at each step are given in the following table, over all modes at
the slow and the fast corner, as the number of pin checks beyond 0.05 ns and the
largest difference (view less flat).

.. table:: Pin checks beyond 0.05 ns

   ======  ================  ==================  ===============  ======================
   Check   Difference        First run           Views fixed      Views and check fixed
   ======  ================  ==================  ===============  ======================
   Setup   view optimistic   2,782, +2.356 ns    136, +2.025 ns   64, +2.025 ns
   Setup   view pessimistic  32, -0.577 ns       16, -2.297 ns    16, -2.297 ns
   Hold    view optimistic   159, +0.112 ns      none             none
   Hold    view pessimistic  831, -0.405 ns      72, -0.149 ns    none
   ======  ================  ==================  ===============  ======================

The last run (271 s, scripts at ``e493e2b``):

.. code-block:: text

   mode     corner   pins setup_view setup_flat setup_diff hold_view hold_flat hold_diff untimed verdict
   func     slow      648      1.917      1.911     -2.297     0.417     0.419    +0.027       0 FAIL
   func     fast      648      3.545      3.529     -0.909     0.110     0.116    +0.018       0 FAIL
   shift    slow      648      5.767      5.761     +0.023     0.417     0.419    +0.027       0 PASS
   shift    fast      648      8.248      8.247     +0.022     0.110     0.116    +0.018       0 PASS
   capture  slow      648      0.234      0.219     +0.022     0.417     0.419    +0.027       0 PASS
   capture  fast      648      1.936      1.927     +0.021     0.110     0.116    +0.018       0 PASS
   mbist    slow      648      1.917      1.911     -2.297     0.417     0.419    +0.027       0 FAIL
   mbist    fast      648      3.545      3.529     -0.909     0.110     0.116    +0.018       0 FAIL

Func and mbist still fail, on setup only. ``scan_in`` is 2.025 ns (slow) and
0.845 ns (fast) optimistic against its static bound, and ``rst_n`` 2.297 ns and
0.909 ns pessimistic, because the view holds the reset bypass that ``test_mode`` cuts
in these modes. A clock-related arc can't hold a bound that ignores the clock latency
as well as a clocked check. A trial that gave ``scan_in`` the bound's margin too was
exact in func and mbist, but gave the top -1.507 ns of capture setup slack at the slow
corner where flat timing has +0.219 ns, so it was not kept. Every other pin agrees
within 0.027 ns.

The check still fails on bad views. The new scripts on the first views, with their
flat sessions taken from the last run (``COMPARE_FLAT``), fail with 3,785 pin checks
beyond 0.05 ns. A view session without the flat session's ``references.tsv`` stops,
and ``scripts/flat_timing/test_compare.sh`` passes its nine cases. The typical
corner and the top's own views were not compared.
