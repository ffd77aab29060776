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

   ==========================  ====================================================  ============================
   File                        Contents                                              Source
   ==========================  ====================================================  ============================
   ``LEVEL.gds``               layout, the top with the partition's layout merged    final stage of the flow
   ``LEVEL.lef``               abstract: pins with their layer, gate and diffusion   final database
                               area, obstructions by layer, supply pins
   ``LEVEL.v``                 gate-level netlist, fill cells left out               final database
   ``LEVEL_pg.v``              the same netlist with supply pins                     final database
   ``LEVEL_CORNER.lib``        timing view at the slow, typical and fast corner      final database and SPEF
   ``LEVEL_CORNER.spef``       extracted parasitics of each corner                   sign-off run
   ``LEVEL_MODE.sdc``          constraints of ``func``, ``shift``, ``capture`` and   committed constraints
                               ``mbist``
   ``manifest.tsv``            file, size, SHA-256, commit and sign-off run          ``make handoff``
   ==========================  ====================================================  ============================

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

The timing model is made without the 5% OCV derates, and the level above does not
derate check arcs. The partition's setup and hold values are therefore measured again
in the same session, with the derates, from a zero input delay on an ideal launch,
and written into the view. The top's view keeps the values of the model.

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

``make handoff-check`` times the top with the partition as its Liberty view and
flat, with the partition's netlist and parasitics, in every mode at the slow and the
fast corner (``scripts/flat_timing/compare.sh``). It compares the worst setup and hold
slack at each partition pin. A pin that is timed in one form only, or differs by more
than 0.05 ns, fails the check. The 0.05 ns is the hold uncertainty of the
specification (section Budgets, Timing), which every hold check of the partition
keeps, so a view that errs by more can hide a hold miss at the top. A missing file,
a session that stops, and a table or line that can't be read fail as well.

Results
-------

``make handoff`` built the 28 files of both levels in about four minutes from the
``make signoff`` of ``77e718a``, and ``make handoff-check`` compared the views with
flat timing there (222 s). The check fails in every mode and corner: 3,804 pin checks
differ by more than 0.05 ns. Their spread is given in the following table.

.. table:: Partition pin checks beyond 0.05 ns at ``77e718a``, all modes, slow and fast

   ======  ==================  =================  ==========================================
   Check   View optimistic     View pessimistic   Largest
   ======  ==================  =================  ==========================================
   Setup   2,782               32                 +2.356 ns at ``u_quadrant_sw/scan_in[3]``;
                                                  -0.577 ns at ``rst_n``
   Hold    159                 831                +0.112 ns at ``bist_data``; -0.405 ns at
                                                  ``scan_in[0]``
   ======  ==================  =================  ==========================================

Most of the setup differences are 0.05 to 0.07 ns on ``readout_data`` (1,536 checks),
the size of the partition's OCV on its clock path, which the views carry only in
their check values. The hold optimism of up to 0.112 ns on ``bist_data`` is the one
that can hide a miss at the top. The large setup differences on ``scan_in`` were not
explained. The views are therefore not yet fit to stand for the partition at the chip
level without flat timing, which passes setup in every mode and holds the partition
boundary at +0.116 ns (``runs/top_signoff_2.rst``).

The flow's views differed for two more reasons before ``36602df``. They were timed
without wires, because the extraction in their session left the timer without
parasitics, so the partition's clock tree path was 1.05 to 1.60 ns at the slow corner
against 1.46 to 2.18 ns extracted. They also held ``scan_en`` by case analysis, so the
top did not time the ``scan_en`` tree into the partitions in ``shift``. Both are
fixed. The flow's views still lack the partition's OCV in their setup and hold
values, which only the hand-off views carry.
