====================================================
Release 1.5 tops signed off with ``tdo_en``'s budget
====================================================

This record gives the sign-off runs of release 1.5's two tops after the locked limits
came to name ``tdo_en`` in the top's TAP port limit, the early run that CI makes, and
the hand-off that followed. The layouts are those of ``top_repair_1.rst``; no RTL,
constraint or layout changed.

What changed
------------

The locked limits file of the top gives the requirements' TAP budget, 20 ns of input
and output delay against ``tck`` in every mode, to ``tms``, ``tdi``, ``tdo`` and now
``tdo_en``. It was copied into ``signoff/sparse_conv.limits.toml`` (``05e1daf``), and
the five rows of ``signoff/pending`` that held the missing output budget of
``tdo_en`` were taken out: ``sparse_conv:sdc``, ``sparse_conv_eco1:sdc``,
``sparse_conv_111:sdc`` and the early run's ``output_delay`` items in ``func`` and
``mbist``. ``signoff validate`` reads the new file, and ``signoff lock`` passes (35
locked files, 0 missing or changed).

The build is release 1.5's, in one build folder started empty. Every stage of both
tops was read up to date again with ``STAGE_DRY=1 make eco1-sparse_conv
final-sparse_conv_111`` before the runs, so the databases are those of ``c962909``.

Runs
----

Both tops ran side by side with the release bars:

.. code-block:: text

   make -o signoff-run-quadrant_eco1 -o signoff-run-quadrant_111 -j2 \
     signoff-run-sparse_conv_eco1 signoff-run-sparse_conv_111 SIGNOFF_ARGS="--release"

A first start with ``SIGNOFF_ARGS="--release --record"`` stopped at once with SIGNOFF
ERROR (exit 2): sign-off compares a release run's figures with ``runs/signoff.csv``
and writes the record only in a run of its own. The record was left as it stood, and
the release runs' ``record`` check compares all 18 of each top's figures with it.

The partitions' runs were not repeated: ``quadrant_eco1`` and ``quadrant_111`` stand
as run at ``c962909`` (SIGNOFF PASS, and PASS with ``--release``), and the tops'
``lvs``, ``drc`` and ``levels`` checks read them. The verdicts are given in the
following table.

.. table:: Release runs of the tops

   ====================  =============  ===========================================
   Run                   Verdict        Checks
   ====================  =============  ===========================================
   ``sparse_conv_eco1``  SIGNOFF PASS   32 passed; ``rebuilt`` and ``faults`` not
                                        applicable; ``sdc`` 44 of 44
   ``sparse_conv_111``   SIGNOFF PASS   31 passed; ``frozen``, ``rebuilt`` and
                                        ``faults`` not applicable; ``sdc`` 44 of 44
   ====================  =============  ===========================================

The figures are those of the runs of ``top_repair_1.rst``, which the ``record`` check
confirms: setup +0.320 ns and hold +0.067 ns at 100 MHz, setup +0.090 ns and hold
+0.051 ns at the grade, 170.07 mW and 196.01 mW of workload power, 229,369 um2 and
226,954 um2 of cell area. The longest check was ``drc`` in each run, 888 s at
100 MHz and 1,265 s at the grade.

The early run that CI makes on the top's synthesised netlist,

.. code-block:: text

   signoff run signoff/sparse_conv.toml --early build/sparse_conv/synth.v \
     --out build/ci/sparse_conv.early

gave SIGNOFF PARTIAL, as every early run does, with ``lock`` 3 of 3, ``constrained``
33 of 33, ``exceptions`` 3 of 3 and ``sdc`` 44 of 44; ``placement`` has nothing to
judge on a netlist.

Hand-off
--------

Both clocks were handed off again at ``d4a0df2``, a clean checkout, with ``make
handoff`` (``-j6``) and checked with ``make handoff-check`` (``-j6``, 21 min 38 s). Each
manifest lists 58 files; each file's row names ``d4a0df2`` and the runs it comes from,
now ``signoff quadrant PASS`` and ``signoff sparse_conv PASS`` at both clocks. Each
dated GDS and SPEF copy was written twice with the same SHA-256, and the 100 MHz
partition's GDS has the SHA-256 of the earlier hand-off (``552e9e1e474e``).
A first start at the same commit stopped at the 100 MHz manifest, which refuses a
checkout with uncommitted changes, because the documents were being edited beside
it; its check was stopped, and the hand-off and check above ran with the edits set
aside. The check gave the figures of ``top_repair_1.rst``:

.. code-block:: text

   100 MHz   648 partition pins, view less flat within 0.046 ns (setup, func slow,
             u_quadrant_nw/event_data[16] for hold)
   grade     648 partition pins within 0.020 ns, 405 top ports within 0.032 ns

``make power-breakdown`` passed on the four release 1.5 runs: 36.234 mW and
41.943 mW a partition, and the tops' own 25.131 mW and 28.235 mW, each adding up to
sign-off's figure.
