========================
Bracciano-SCE Hand-off
========================

Both levels are handed to chip integration as views built from the final databases
of a release and from the parasitics that its sign-off run extracted. The views are
not committed. ``make handoff`` builds them into one folder and writes a manifest
there, and fails when a database has changed since the sign-off run that judged it.
Built twice from the same databases and commit, every file comes out with the same
SHA-256.

Views
=====

Each level, ``quadrant`` and ``sparse_conv``, contributes the files given in the
following table.

.. table:: Hand-off files of one level

   ================================  ==============================================  ============================
   File                              Contents                                        Source
   ================================  ==============================================  ============================
   ``LEVEL.gds``                     layout, the top with the partition's layout     final stage of the flow
                                     merged, with fixed dates
   ``LEVEL.lef``                     abstract: pins with their layer, gate and       final database
                                     diffusion area, obstructions by layer, supply
                                     pins
   ``LEVEL.v``                       gate-level netlist, fill cells left out         final database
   ``LEVEL_pg.v``                    the same netlist with supply pins               final database
   ``LEVEL_MODE_CORNER.lib``         timing view of one mode at the slow, typical    final database and SPEF
                                     or fast corner
   ``quadrant_MODE_CORNER_min.lib``  the partition's view for min analysis, with     final database and SPEF
                                     the earliest delays of its clocked outputs
   ``LEVEL_CORNER.spef``             extracted parasitics of each corner, with a     sign-off run
                                     fixed ``*DATE``
   ``LEVEL_MODE.sdc``                constraints of ``func``, ``shift``,             committed constraints
                                     ``capture`` and ``mbist``
   ``manifest.tsv``                  file, size, SHA-256, commit, sign-off run and   ``make handoff``
                                     fixed dates
   ================================  ==============================================  ============================

Both netlists keep the antenna diodes, so that they match the layout and the
parasitics, which name the diodes' pins. The abstract gives each signal pin the gate
area and the diffusion area that its net reaches inside the level, summed from the
library cells' own antenna areas and stated on the pin's layer.

Sources
-------

The hand-off of the 100 MHz levels is built from their ECO databases, which lie in
build and sign-off folders of their own. Each folder is a variable of ``make handoff`` and
``make handoff-check``, as given in the following table. ``HANDOFF_RELEASE`` is the
folders' common suffix, so ``make handoff HANDOFF_RELEASE=`` builds the hand-off of
the levels before their ECO from ``build/quadrant``, ``build/sparse_conv`` and their sign-off
folders, into ``build/handoff``.

.. table:: Folders of the hand-off

   ===============================  ===================================  ==================================
   Variable                         Default                              Holds
   ===============================  ===================================  ==================================
   ``HANDOFF_BUILD_quadrant``       ``build/quadrant_eco1``              ``final.odb``, ``final.gds``
   ``HANDOFF_BUILD_sparse_conv``    ``build/sparse_conv_eco1``           ``final.odb``, ``final.gds``
   ``HANDOFF_SIGNOFF_quadrant``     ``build/signoff/quadrant_eco1``      ``report.json``, ``layout/``,
                                                                         ``parasitics/``
   ``HANDOFF_SIGNOFF_sparse_conv``  ``build/signoff/sparse_conv_eco1``   the same for the top
   ``HANDOFF_OUT``                  ``build/handoff_eco1``               the hand-off files
   ``HANDOFF_CHECK_OUT``            ``build/own/handoff_views_eco1``     the view check's sessions
   ===============================  ===================================  ==================================

The 111 MHz grade's hand-off is built the same way from its own folders, with
``HANDOFF_RELEASE=_111``. ``make handoff`` and ``make handoff-check`` with no
``HANDOFF_RELEASE`` build and check the 100 MHz levels' folder and then the grade's, each in
a make of its own; naming ``HANDOFF_RELEASE`` on the command line or in the
environment serves that release alone. The grade reads ``build/quadrant_111``,
``build/sparse_conv_111`` and their sign-off folders ``build/signoff/quadrant_111`` and
``build/signoff/sparse_conv_111``, and writes ``build/handoff_111``, with the view
check's sessions in ``build/own/handoff_views_111`` and those of the top's port check
in ``build/own/handoff_top_111`` (``HANDOFF_TOP_CHECK_OUT``). Its sessions read the grade's settings and
constraints (``constraints/grade_111``), so every Liberty view and SDC file of the
grade is timed with ``clk`` at 9.0 ns in ``func`` and ``mbist``. The grade's files
have the same names as the 100 MHz levels', and chip integration takes them from the grade's
folder. A release's manifest names a clean commit: ``scripts/handoff/manifest.sh``
stops on a checkout with uncommitted changes, unless ``HANDOFF_DIRTY=allowed`` is set
for a working hand-off, whose manifest then names the commit with ``-dirty``.

Repeatable files
----------------

The flow's GDS and the sign-off parasitics carry the time at which they were written:
the GDS in the dates of its library header and of every cell header, and the SPEF in
its ``*DATE`` line. The hand-off's copies carry fixed dates instead
(``scripts/handoff/dates.py``). Every GDS date is zero, as KLayout writes it with its
timestamps turned off, and the SPEF header reads ``*DATE "00:00:00 Thursday
January 01, 1970"``, in the extraction's own format. No other byte is changed, and KLayout must read the GDS copy with the same
cells, top cell and extent as the flow's file. The manifest states the fixed dates,
writes each GDS and SPEF copy a second time from its source, and fails unless both
have the same SHA-256. The other files carry no time. The SDC files are written
without the writer's timestamp.

Timing views
------------

Each Liberty view is written in a session of its own, for one mode and one corner, on
the sign-off parasitics of that corner, which carry its capacitance scale. The
constraints are those of the mode without ``set_driving_cell``, because the timing
model would count the port driver into every arc. The views of a mode differ from
those of the other modes where the constraints hold the mode pins: ``test_mode`` is
high in shift and capture and low otherwise, and ``scan_en`` is held low outside
shift. Outside shift and capture the scan port cuts are lifted, because the level
above still bounds its static ``scan_in`` pins, and the partition's mbist view is
written without the hold on its BIST entry register, which the level above leaves
free. The top reads the partition's view of the same mode. The view that each level
reads in each mode is given in the following table.

.. table:: Views read in each mode

   ===========  ==========================  =======================================  ============================
   Mode         Partition's mode pins       The top reads                            The chip reads
   ===========  ==========================  =======================================  ============================
   ``func``     ``test_mode`` 0,            ``quadrant_func_CORNER.lib`` (max),      ``sparse_conv_func_CORNER.lib``
                ``scan_en`` 0               ``quadrant_func_CORNER_min.lib`` (min)
   ``shift``    ``test_mode`` 1             ``quadrant_shift_CORNER.lib``,           ``sparse_conv_shift_CORNER.lib``
                                            ``quadrant_shift_CORNER_min.lib``
   ``capture``  ``test_mode`` 1,            ``quadrant_capture_CORNER.lib``,         ``sparse_conv_capture_CORNER.lib``
                ``scan_en`` 0               ``quadrant_capture_CORNER_min.lib``
   ``mbist``    ``test_mode`` 0,            ``quadrant_mbist_CORNER.lib``,           ``sparse_conv_mbist_CORNER.lib``
                ``scan_en`` 0               ``quadrant_mbist_CORNER_min.lib``
   ===========  ==========================  =======================================  ============================

The partition's func and mbist views carry the same values, and so do its shift and
capture views. Each mode still has its own file, so that a tool reads the view of the
mode it times and nothing else.

The timing model is made without the 5% OCV derates and with an ideal edge at every
port, and each clocked output gets the delay of its latest path. The level above does
not derate check arcs, and it drives the partition's ``clk`` pin with 0.15 to 0.40 ns
of slew at the slow corner, which makes the partition's clock tree up to 0.17 ns later
than with an ideal edge. The partition's values are therefore measured again in the
same session, with the mode pins held, and written into its views as tables, as given
in the following table. The top's views get the same tables where the level's
settings set ``handoff_port_margins``, which only the 111 MHz grade does. Release
1.1's top views keep the values of the model.

.. table:: Values of the partition's views

   ==============================  ==========================================  ==========================
   Arc                             Measured                                    Table over
   ==============================  ==========================================  ==========================
   setup and hold of an input      with the derates, from a zero input delay   clock slew 0 to 0.8 ns,
                                   on an ideal launch                          data slew 0 to 2.2 ns
   setup of ``rst_n``, and of      the same, with the clock latency ignored,   clock and data slew
   ``scan_in`` in func and mbist   as the level above bounds these pins
   clocked output                  latest path without derates, which the      clock slew, load
                                   level above applies to the arc
   clocked output, ``_min``        earliest path without derates               clock slew, load
   ==============================  ==========================================  ==========================

The measurement times one clock at a time (``clk``, and at the top ``rclk`` and
``tck``), with the paths of the other clocks cut, and each arc takes the table of its
related pin. At the top the static inputs are ``rst_n``, ``rrst_n`` and ``trst_n``,
and ``scan_in`` in func and mbist, and the mbist views keep the MBIST enable register
held. The arcs of a pin are written in the order of their related pin, so that the
views are repeatable.

``rst_n`` meets only the reset synchronizer while ``test_mode`` is low, and in shift
and capture also its bypass to the clock gates. ``scan_in`` carries data only in
shift and capture, where its setup arc is a clocked check. In func and mbist the
level above bounds it to 10 ns from the pin with the clock latency ignored, so its
arc leaves out the partition's clock tree there, as the arc of ``rst_n`` does in
every mode. A falling ``rst_n`` meets no check while ``test_mode`` is low, so the
func and mbist views hold only its rising arc.

The earliest path to an output is up to 0.05 ns shorter than the latest at the slow
corner, which a single delay would hide at a hold check of the level above. A Liberty
arc holds one delay, so the partition's earliest delays go into the companion view
``quadrant_MODE_CORNER_min.lib``, which must be read with ``read_liberty -min``
beside the view read with ``-max``. The two files differ in these delays only.

Constraints
-----------

The committed constraints place every port delay against the mean clock arrival at
the registers, through a helper of the sign-off tool. The hand-off constraints are
written after the helper has chosen its reference registers on the built trees, with
the slow and the fast corner loaded, so that they name those registers as plain
reference pins. Each file is then read alone, in a session that never loads the
helper, and must give the setup and hold slack of the constraints it came from.

View check
==========

``make handoff-check`` times the top with the partition as its Liberty views and
flat, with the partition's netlist and parasitics, in every mode at every corner that
is handed off, the typical one included (``scripts/flat_timing/compare.sh``;
``HANDOFF_CHECK_CORNERS`` names fewer). Each mode reads the partition's
view of that mode, and the check fails when a view session names another file. It
compares the worst setup and hold slack at each partition pin. A pin that is timed in
one form only, or differs by more than 0.05 ns, fails the check. The 0.05 ns is the
hold uncertainty of the specification (section Budgets, Timing), which every hold
check of the partition keeps, so a view that errs by more can hide a hold miss at the
top. A missing file, a session that stops, and a table or line that can't be read fail
as well.

The top's port delays are placed against the register nearest the mean clock arrival
of the registers that a session sees. The flat session sees the partition's registers,
so its reference is 0.13 to 0.16 ns later at the slow corner, and 0.06 to 0.08 ns at the
fast, than the top register that the view session takes. The view session therefore
runs after the flat one and moves each port delay by the difference between the two
references, the late arrival for a launch and the early one for a capture. A port
with delays against two clocks can't be moved this way, and the session stops if one
reaches the partition.

For the 111 MHz grade and release 1.4, ``make handoff-check`` then compares the top's
own views with flat timing at each top port, in every mode at every handed-off corner
(``scripts/flat_timing/compare_top.sh``). The flat session reads the same netlists,
parasitics and committed constraints, and gives the setup and hold slack at each data
port. The view session reads ``sparse_conv_MODE_CORNER.lib`` as one cell inside a
wrapper with the same ports, clocks, derates, drive, load and port exceptions, as an
integrator would. Its port delays are those of the flat session, moved from their
reference register onto the clock by that register's arrival, the late one for max
checks and the early one for min checks, as OpenSTA takes them. Constraints on pins
inside the top are left out, because the view holds them in its arcs. A port whose
slack differs by more than 0.05 ns or is timed in one session only fails the check, as
do a missing file and a session that stops. The typical corner's views are compared as
well, with the cells' and macros' typical Liberty and sign-off's typical SPEF. On the
grade's hand-off of the release 1.3 run, the typical views agree with flat timing
within 0.017 ns at the 648 partition pins and 0.031 ns at the 404 top ports, and a typical
view with one arc 0.1 ns slower fails the check. The first run failed in every mode (``runs/handoff_check_3.rst``), because the
top's views kept the model's values: up to 0.35 ns optimistic at the clocked inputs
without OCV, and up to 3.9 ns at the resets and the static ``scan_in`` pins, whose
arcs subtracted the clock latency. With measured tables every port is within
0.027 ns in func and mbist and at the fast corner (``runs/handoff_check_4.rst``).
Shift and capture still fail at the slow corner by up to 0.002 ns, pessimistic, at
the partitions' ``scan_in`` holds and the ``scan_en`` setup. The ``clk`` port net runs
0.13 pF of wire to its first buffer, which a view pin holds only as a lumped load.

Results
-------

``make handoff HANDOFF_RELEASE=`` built the 58 files of both levels from a ``make
signoff`` of release 1.0 (``v1.0``) on a new machine, and ``make handoff-check``
compared the views with flat timing there in 216 s (``runs/handoff_check_2.rst``).
Every mode passes at both corners, with no pin timed in one form only. The check's
figures before and after the views by mode are given in the following table, over all
modes at the slow and the fast corner, as the number of pin checks beyond 0.05 ns and
the largest difference (view less flat).

.. table:: Partition pin checks beyond 0.05 ns, release 1.0 rebuilt

   ======  ================  ===========================  ==========================
   Check   Difference        One view for every mode      A view for each mode
   ======  ================  ===========================  ==========================
   Setup   view optimistic   64, +2.025 ns (``scan_in``)  none, largest +0.023 ns
   Setup   view pessimistic  16, -2.297 ns (``rst_n``)    none, largest -0.020 ns
   Hold    view optimistic   none, largest +0.027 ns      none, largest +0.027 ns
   Hold    view pessimistic  none, largest -0.017 ns      none, largest -0.017 ns
   ======  ================  ===========================  ==========================

In func and mbist, ``scan_in`` now agrees with flat timing within 0.008 ns and
``rst_n`` within 0.006 ns at the slow corner. The values of shift and capture are
those of the single view before. The check fails on the views of the wrong mode: with
the shift views read in func and mbist it finds the 80 pin checks again.

The LEF, netlists and SDC files of both levels have the SHA-256 that release 1.0
recorded, and the flow's GDS files do not. A second
``make handoff`` from the same databases gave the same SHA-256 for every one of the 58
files. The flow's GDS step, run again on the partition's final DEF, wrote a file that
differs from the first in 1,236 bytes, every one of them in a date field, and both give
the same hand-off copy.

Release 1.1's hand-off was checked at the slow and the fast corner only, and its top
views keep the model's values, with no slew tables and no OCV in their checks. They are
not fit for timing. No top view has a
``_min`` companion, and each is built on the partition's view read for both min and
max. Only the checks of the grade and of release 1.4 compare the top's views.
The views were read by OpenSTA alone. The flow's own partition views
(``make views-quadrant``), which the top's layout reads, still lack the partition's
OCV, the slew tables and the split by mode, which only the hand-off views carry.
``runs/handoff_check_1.rst`` records how the views came to their tables over slew.
