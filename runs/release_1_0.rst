=================================
Release 1.0: make signoff at v1.0
=================================

After the tag, ``make signoff SIGNOFF_ARGS="-j 4"`` ran in a fresh clone of ``v1.0``
(``d3b2706``), from 03:14 to 04:27 on 2026-12-23, on the build folder of the run at
``18dee39`` (``runs/top_signoff_3.rst``). Every flow stage of both levels was up to
date, so the two sign-off runs and the own scripts ran again on the same databases.
``make handoff`` and ``make handoff-check`` followed. The run left out ``--record``,
so the ``record`` check compared each level's figures with ``runs/signoff.csv`` from
the run at ``18dee39``.

.. code-block:: text

   SIGNOFF PASS quadrant: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN sparse_conv (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults

Every recorded figure came out equal to the record at both levels: setup +0.205 and
+0.198 ns, hold +0.027 and +0.067 ns, 35.25 and 162.25 mW, among 16 each. The top's
GDS has the SHA-256 prefix ``7479806b07077da1``, the same file on which the strict
antenna deck ran. Every own script that ``make signoff`` runs passed again, and the
four layout scripts (chains, hold buffers, clock tree, IR) failed on their spoiled
copies at both levels. Flat timing passed in every mode, the scan shift
simulation flushed all 24 chains (6 s preparation, 91 s build, 21 s simulation), and
the MBIST and TAP simulation passed in 142 s. The mutant check again caught 25 of 30.

``make handoff`` built the following 31 files with their manifest, whose commit column
reads ``d3b2706e8f15``. ``make handoff-check`` failed as before, on 80 setup checks of
``scan_in`` and ``rst_n`` in func and mbist (``doc/handoff.rst``).

.. code-block:: text

   file                            bytes  sha256
   quadrant.gds                 41012864  495727fdcdcdba9f
   quadrant.lef                    39390  cfc79a7493b546ef
   quadrant.v                    4065881  92b9715dfa09e519
   quadrant_pg.v                 4816159  9d486e8672653a1d
   quadrant_slow.lib              418014  781c8b29faa20f17
   quadrant_typ.lib               417805  70ec02998978a59e
   quadrant_fast.lib              417641  1ae0626c1374b992
   quadrant_slow_min.lib          418018  4854d155e2af0130
   quadrant_typ_min.lib           417809  782b68af747fe83e
   quadrant_fast_min.lib          417645  da3138f2ee99cc32
   quadrant_slow.spef           31073743  18643b42e795bce6
   quadrant_typ.spef            31073740  e0f090131517aa19
   quadrant_fast.spef           31073743  4668c0dc8cf2be7a
   quadrant_func.sdc               83071  b59b8dd6e1ec7380
   quadrant_shift.sdc              82844  292985535df1e6b5
   quadrant_capture.sdc            82731  8a65f9a114e0c91b
   quadrant_mbist.sdc              83126  16b03b6ac4ae7374
   sparse_conv.gds              61302468  7479806b07077da1
   sparse_conv.lef                 88821  56a4e000ac9b1e91
   sparse_conv.v                 1277295  94f9c1269928f620
   sparse_conv_pg.v              1556875  24c1b210af4ccc2f
   sparse_conv_slow.lib           331433  29210eb4a9557917
   sparse_conv_typ.lib            331431  6a84cbf5eba0de2c
   sparse_conv_fast.lib           331433  07342fea61053c06
   sparse_conv_slow.spef        13092764  12da57de14e7545a
   sparse_conv_typ.spef         13092761  ea5fe173cdc53e59
   sparse_conv_fast.spef        13092764  6ceafa8edfe5e847
   sparse_conv_func.sdc           166144  95d95ff54ce0dd89
   sparse_conv_shift.sdc          169011  0413151044ecc6d1
   sparse_conv_capture.sdc        169053  c4aaa1f013c7e705
   sparse_conv_mbist.sdc          166201  810b087e3128537e
