========================
Bracciano-SCE Hand-off
========================

Both levels are handed to chip integration as views built from the final databases
of the last ``make signoff`` and from the parasitics that sign-off extracted. The
views are not committed. ``make handoff`` builds them into ``build/handoff`` and
writes a manifest there, and fails when a database has changed since the sign-off
run that judged it.

Views
=====

Each level, ``quadrant`` and ``sparse_conv``, contributes the files given in the
following table.

.. table:: Hand-off files of one level

   =============================  ====================================================  ============================
   File                           Contents                                              Source
   =============================  ====================================================  ============================
   ``LEVEL.gds``                  layout, the top with the partition's layout merged    final stage of the flow
   ``LEVEL.lef``                  abstract: pins with their layer, gate and diffusion   final database
                                  area, obstructions by layer, supply pins
   ``LEVEL.v``                    gate-level netlist, fill cells left out               final database
   ``LEVEL_pg.v``                 the same netlist with supply pins                     final database
   ``LEVEL_CORNER.lib``           timing view at the slow, typical and fast corner      final database and SPEF
   ``quadrant_CORNER_min.lib``    the partition's view for min analysis, with the       final database and SPEF
                                  earliest delays of its clocked outputs
   ``LEVEL_CORNER.spef``          extracted parasitics of each corner                   sign-off run
   ``LEVEL_MODE.sdc``             constraints of ``func``, ``shift``, ``capture`` and   committed constraints
                                  ``mbist``
   ``manifest.tsv``               file, size, SHA-256, commit and sign-off run          ``make handoff``
   =============================  ====================================================  ============================

Both netlists keep the antenna diodes, so that they match the layout and the
parasitics, which name the diodes' pins. The abstract gives each signal pin the gate
area and the diffusion area that its net reaches inside the level, summed from the
library cells' own antenna areas and stated on the pin's layer.

Timing views
------------

Each Liberty view is written in a session of its own, on the sign-off parasitics of
its corner, which carry that corner's capacitance scale. The constraints are those of
``func`` without ``set_driving_cell``, because the timing model would count the
port driver into every arc. The scan port cuts and the case analysis on ``scan_en``
and ``test_mode`` are lifted, so that the view also holds the arcs that ``shift`` and
``capture`` time at the level above.

The timing model is made without the 5% OCV derates and with an ideal edge at every
port, and each clocked output gets the delay of its latest path. The level above does
not derate check arcs, and it drives the partition's ``clk`` pin with 0.15 to 0.40 ns
of slew at the slow corner, which makes the partition's clock tree up to 0.17 ns later
than with an ideal edge. The partition's values are therefore measured again in the
same session and written into its views as tables, as given in the following table.
The top's view keeps the values of the model.

.. table:: Values of the partition's views

   ============================  ==========================================  ==========================
   Arc                           Measured                                    Table over
   ============================  ==========================================  ==========================
   setup and hold of an input    with the derates, from a zero input delay   clock slew 0 to 0.8 ns,
                                 on an ideal launch                          data slew 0 to 2.2 ns
   setup of ``rst_n``            the same, with the clock latency ignored,   clock and data slew
                                 as the level above bounds it
   clocked output                latest path without derates, which the      clock slew, load
                                 level above applies to the arc
   clocked output, ``_min``      earliest path without derates               clock slew, load
   ============================  ==========================================  ==========================

The earliest path to an output is up to 0.05 ns shorter than the latest at the slow
corner, which a single delay would hide at a hold check of the level above. A Liberty
arc holds one delay, so the earliest delays go into the companion view
``quadrant_CORNER_min.lib``, which must be read with ``read_liberty -min`` beside the
view read with ``-max``. The two files differ in these delays only.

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
flat, with the partition's netlist and parasitics, in every mode at the slow and the
fast corner (``scripts/flat_timing/compare.sh``). It compares the worst setup and hold
slack at each partition pin. A pin that is timed in one form only, or differs by more
than 0.05 ns, fails the check. The 0.05 ns is the hold uncertainty of the
specification (section Budgets, Timing), which every hold check of the partition
keeps, so a view that errs by more can hide a hold miss at the top. A missing file,
a session that stops, and a table or line that can't be read fail as well.

The top's port delays are placed against the register nearest the mean clock arrival
of the registers that a session sees. The flat session sees the partition's registers,
so its reference is 0.13 to 0.16 ns later at the slow corner, and 0.06 to 0.08 ns at the
fast, than the top register that the view session takes. The view session therefore
runs after the flat one and moves each port delay by the difference between the two
references, the late arrival for a launch and the early one for a capture. A port
with delays against two clocks can't be moved this way, and the session stops if one
reaches the partition.

Results
-------

``make handoff`` built the 31 files of both levels from the ``make signoff`` of
``18dee39`` (``runs/top_signoff_3.rst``), with the scripts of ``f9d39ef``, and ``make
handoff-check`` compared the views with flat timing there (228 s). The same scripts
on the ``make signoff`` of ``77e718a`` gave the same classes and largest figures
(271 s, ``runs/handoff_check_1.rst``). Shift and capture pass at both corners. Func and
mbist fail on 80 pin checks, all of them setup on ``scan_in`` and ``rst_n``, in the
two classes given in the following table. Every other pin agrees within 0.027 ns in
every mode, and no hold slack of the views is more than 0.027 ns better than flat
(``u_quadrant_nw/event_data[16]`` at the slow corner).

.. table:: Partition pin checks beyond 0.05 ns at ``18dee39``, func and mbist, slow and fast

   ===========  ======  ==================  =============================================
   Pins         Checks  Largest             Cause
   ===========  ======  ==================  =============================================
   ``scan_in``  64      +2.025 ns slow,     setup, view optimistic: the top bounds the
                        +0.845 ns fast      static pins to 10 ns from the pin with the
                                            clock latency ignored, and the view's arc,
                                            made for shift and capture, takes the
                                            partition's clock tree off that bound
   ``rst_n``    16      -2.297 ns slow,     setup, view pessimistic: the view holds the
                        -0.909 ns fast      test-mode bypass of the reset synchronizer
                                            to the clock gates, which ``test_mode`` cuts
                                            in func and mbist
   ===========  ======  ==================  =============================================

A Liberty check arc is related to the clock pin, so it can't hold both a bound that
ignores the clock latency and a clocked check. ``rst_n`` is only ever bounded, and its
view is exact in shift and capture, where the bypass is timed. ``scan_in`` carries data
in shift and capture only, so its arc is made for them. A view that also left the
clock tree out of ``scan_in`` was exact in func and mbist, but gave the top -1.507 ns
of capture setup slack at the slow corner in a trial run before the comparison fix,
where flat timing has +0.219 ns. The
optimism that is left on ``scan_in`` lies on pins that are held static in these modes,
and flat timing meets their bound with 6.956 ns to spare at the slow corner
(``u_quadrant_sw/scan_in[3]``). At the chip level that bound must be read tighter by
the partition's latest clock tree path, which the view states (2.183 ns slow, 0.910 ns
fast).

The check's figures before and after the fixes are given in the following table, over
all modes at the slow and the fast corner. Each cell gives the number of pin checks
beyond 0.05 ns and the largest difference.

.. table:: Partition pin checks beyond 0.05 ns at ``77e718a``

   ======  ================  ===================  ===============  ======================
   Check   Difference        Views and check as   Views fixed      Views and check fixed
                             first run
   ======  ================  ===================  ===============  ======================
   Setup   view optimistic   2,782, +2.356 ns     136, +2.025 ns   64, +2.025 ns
   Setup   view pessimistic  32, -0.577 ns        16, -2.297 ns    16, -2.297 ns
   Hold    view optimistic   159, +0.112 ns       none             none
   Hold    view pessimistic  831, -0.405 ns       72, -0.149 ns    none
   ======  ================  ===================  ===============  ======================

The first views differed for four reasons. The model's ideal clock edge made the
partition's clock tree up to 0.17 ns early, so the hold margins of the inputs were too
small (+0.112 ns at ``bist_data``) and the clocked outputs too early (setup +0.05 to
+0.17 ns on ``readout_data``). The ideal data edges made the paths from the input pins
short (setup up to +0.351 ns at ``bist_data``). With the slew tables in place, the
single delay of each clocked output still made hold up to 0.067 ns optimistic on
``readout_data``, which the ``_min`` view removed. The model's ``rst_n`` value held
neither the synchronizer path of func (-0.577 ns) nor the bypass of shift and capture
(+1.777 ns). The last differences on ``scan_in`` and ``scan_en`` in shift and capture
(up to 0.18 ns) came from the port delays' references, not from the views.
``runs/handoff_check_1.rst`` records the runs.

The typical corner's views were not compared. The top's own views keep the model's
values: they have no slew tables, no OCV in their checks and no ``_min`` companion,
they were built on the partition's view read for both min and max, and no check
compares them. The views were read by OpenSTA alone.

The flow's views differed for two more reasons before ``36602df``. They were timed
without wires, because the extraction in their session left the timer without
parasitics, so the partition's clock tree path was 1.05 to 1.60 ns at the slow corner
against 1.46 to 2.18 ns extracted. They also held ``scan_en`` by case analysis, so the
top did not time the ``scan_en`` tree into the partitions in ``shift``. Both are
fixed. The flow's views still lack the partition's OCV and the slew tables, which only
the hand-off views carry.
