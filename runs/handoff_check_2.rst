==================================================
Hand-off views by mode, and repeatable copies
==================================================

``make handoff-check`` failed on 80 setup checks in func and mbist, as recorded in
``runs/release_1_0.rst``. The runs below used the databases of a ``make signoff`` of
``v1.0`` on a new machine (SIGNOFF PASS quadrant, SIGNOFF OPEN sparse_conv on mutants
alone, as in release 1.0), linked read-only into a build folder of their own. No layout
stage and no sign-off run was started for this record.

Cause
-----

The partition had one Liberty view a corner, written with ``test_mode`` and
``scan_en`` free, so that it held the arcs of every mode. ``rst_n`` then reached both
the reset synchronizer and, through the test-mode bypass, the clock gates of
``u_config``, which ``test_mode`` cuts in func and mbist (view 2.297 ns pessimistic at
``u_quadrant_ne/rst_n``). ``scan_in`` kept the clocked setup arc of shift and capture,
which takes the partition's clock tree off the top's 10 ns static bound of func and
mbist (view 2.025 ns optimistic at ``u_quadrant_ne/scan_in[3]``). One arc can't hold
both a bound with the clock latency ignored and a clocked check.

The GDS and SPEF files carried the time at which they were written: the GDS in the
library header and in each of its cell headers, the SPEF in its ``*DATE`` line. The
other hand-off files carry no time.

Fix
---

``flow/handoff/liberty.tcl`` writes one view for each mode and corner,
``LEVEL_MODE_CORNER.lib``, with the partition's ``_min`` companion. Each session reads
the mode's constraints and measures the partition's margins with the mode pins held as
they hold them (``test_mode`` high in shift and capture, ``scan_en`` low outside shift).
The session stops when the constraints hold a port otherwise. In func and mbist the
setup margin of ``scan_in`` is measured with the clock latency ignored, as that of
``rst_n`` is in every mode. The top's views and constraints read the partition's view
of their own mode (``flow/handoff/views.tcl``), and ``scripts/flat_timing/compare.sh``
reads the view of the mode it judges. ``compare.py`` fails when a view session names
another file.

``scripts/handoff/dates.py`` writes the hand-off copies of the GDS and the SPEF with
fixed dates: zero in every GDS date, as KLayout writes it with timestamps off, and
``*DATE "00:00:00 Thursday January 01, 1970"``. The manifest states them, writes each
of these copies a second time and fails unless both have the same SHA-256. The
hand-off's folders are variables of the Makefile, by default the ECO folders of
release 1.1, and ``HANDOFF_RELEASE=`` selects those of release 1.0.

Results
-------

The check before and after, over all four modes at the slow and the fast corner (the
figures before are from the scripts of ``0398286`` on the same databases, with the
flat sessions of the run after):

.. table:: Pin checks beyond 0.05 ns and largest difference (view less flat)

   ======  ================  ===========================  ==========================
   Check   Difference        Before                       After
   ======  ================  ===========================  ==========================
   Setup   view optimistic   64, +2.025 ns (``scan_in``)  none, +0.023 ns
   Setup   view pessimistic  16, -2.297 ns (``rst_n``)    none, -0.020 ns
   Hold    view optimistic   none, +0.027 ns              none, +0.027 ns
   Hold    view pessimistic  none, -0.017 ns              none, -0.017 ns
   ======  ================  ===========================  ==========================

.. code-block:: text

   mode     corner   pins setup_view setup_flat setup_diff hold_view hold_flat hold_diff untimed verdict
   func     slow      648      1.922      1.915     -0.020     0.420     0.413    +0.027       0 PASS
   func     fast      648      3.547      3.531     +0.021     0.115     0.120    +0.018       0 PASS
   shift    slow      648      5.766      5.760     +0.023     0.420     0.413    +0.027       0 PASS
   shift    fast      648      8.247      8.247     +0.021     0.115     0.120    +0.018       0 PASS
   capture  slow      648      0.231      0.216     +0.023     0.420     0.413    +0.027       0 PASS
   capture  fast      648      1.935      1.926     +0.021     0.115     0.120    +0.018       0 PASS
   mbist    slow      648      1.922      1.915     -0.020     0.420     0.413    +0.027       0 PASS
   mbist    fast      648      3.547      3.531     +0.021     0.115     0.120    +0.018       0 PASS
   compare: PASS
   compare: 216 s

At the two pins of the old failures, at the slow corner in func:

.. code-block:: text

               pin                       view     flat     before
   scan_in     u_quadrant_sw/scan_in[1]  8.026    8.018    (ne/scan_in[3] 9.466 against 7.441)
   rst_n       u_quadrant_sw/rst_n       8.063    8.058    (ne/rst_n 5.996 against 8.293)

Each func and mbist view of the partition reports ``rst_n has a setup arc for one edge
only``: with ``test_mode`` low a falling ``rst_n`` meets no check, and flat timing
finds none either. The views of func and mbist carry the same values, as do those of
shift and capture.

``make handoff`` built 58 files and its manifest, and wrote each of the two GDS and six
SPEF copies a second time with the same SHA-256. The LEF, netlists and SDC files of
both levels have the SHA-256 that ``runs/release_1_0.rst`` recorded for release 1.0,
so the layout rebuilt the same, while the flow's GDS files now differ from it
(``sparse_conv/final.gds`` ``666da97325465492`` against ``7479806b07077da1``). The
hand-off copy of the top's GDS is ``204265cc2104cfc7`` and that of the partition
``9129189574679b0b``. ``flow/gds.py``, run again on the partition's final DEF into a
scratch folder, wrote a file that differs from the flow's in 1,236 bytes, all in date
fields, and both give the copy ``9129189574679b0b``.

A second ``make handoff`` from the same databases into another folder (``HANDOFF_OUT``,
7 min 52 s at ``-j1`` with two threads a session) gave the same size and SHA-256 for
every one of the 58 files.

Failing inputs
--------------

- The views of shift read in func and mbist (``COMPARE_FLAT`` from the run above):
  ``compare: FAIL``, 80 pin checks, -2.297 ns.
- The raw GDS or SPEF in place of its copy: the manifest stops with ``carries other
  dates than ...``. A sign-off report naming another database stops it as well.
- ``scripts/flat_timing/test_compare.sh`` passes its 11 cases, two of them a view
  session that names no view or the view of another mode.
- ``scripts/handoff/test_dates.sh`` passes its 16 cases: two KLayout streams of one
  layout a second apart give the same copy, and a raw copy, one dated cell header, a
  copy of another layout, a cut GDS, and a SPEF with no or two ``*DATE`` lines fail.
  Both scripts now run in ``.ci/run``.

Not run
-------

The typical corner's views and the top's views were not compared with anything. The
SPEF's repeatability was shown on its date line only, because a second extraction
would need a second sign-off run. The default folders of release 1.1 were checked with
``make -n`` only, since the ECO databases don't exist yet.

Commands
--------

.. code-block:: text

   make handoff       BUILD_ROOT=/var/cache/bracciano-sce/hbuild HANDOFF_RELEASE=
   make handoff-check BUILD_ROOT=/var/cache/bracciano-sce/hbuild HANDOFF_RELEASE=
   make handoff       BUILD_ROOT=/var/cache/bracciano-sce/hbuild HANDOFF_RELEASE= \
     HANDOFF_OUT=/var/cache/bracciano-sce/hbuild/handoff_again
   COMPARE_FLAT=.../own/handoff_views scripts/flat_timing/compare.sh \
     .../signoff/sparse_conv .../signoff/quadrant .../spoil/views .../spoil/check_views
   $PYTHON_EXE flow/gds.py .../gds_rerun/quadrant quadrant
