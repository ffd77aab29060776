=================================================
111 MHz grade, release 1.2's misses at the cause
=================================================

Release 1.2 left the grade with three physical misses (``runs/release_1_2.rst``): flat
timing 0.022 ns short in ``func`` and ``mbist`` on the partitions' weight select path,
one bank input at 227.4 against the strict antenna deck's 220, and a 0.30 ns setup
margin in the top's ECO for an offset between the flow's port timing and sign-off's.
This record gives the cause of each, the change in the grade's flow, and the runs that
judged it. The runs used ``make final-quadrant_111`` with eight routing threads, on the
testbench of ``b9f03d3``. Figures are ``func`` at the slow corner unless stated.

Liberty revision
----------------

Flat, the weight select path from ``tag_select[3][0]`` to ``site_weight[47]`` was
0.09 ns slower in its data path and its clocks 0.04 ns further apart than in the
partition's own sign-off, on the same netlist and parasitics. Every stage read 1 to
1.5% more load flat:

.. code-block:: text

   stage                     sign-off   flat
   fanout5542/X  load        101.9 fF   103 fF
   _25860_/Y (o21ai_1) load  131.6 fF   132 fF, delay 1.640 -> 1.649 ns

The flat script takes its Liberty from the flow's settings, which read the kit's
standard cell views (``$PDK_ROOT/ihp-sg13g2/libs.ref``, revision 0.1.4). Sign-off reads
revision 0.1.3 from the flow scripts' platform (``$FLOW_HOME/platforms/ihp-sg13g2/lib``,
the files named in each sign-off session's ``sta.tcl``). The two give different pin
capacitances. The port timing check (``runs/port_offset_1.rst``) found the same
revision behind the top's last 0.067 ns of port offset. The grade's settings now
return sign-off's revision from ``cell_liberty``, so that synthesis, every flow stage,
the own scripts and the hand-off time the cells as sign-off does. The macros' Liberty
files of the two sources differ only in the unit of one ``max_capacitance``.

To confirm the cause, ``scripts/flat_timing/run.sh`` ran again on release 1.2's own
sign-off folders with the grade's settings, so with sign-off's revision and nothing
else changed:

.. code-block:: text

   mode     corner           setup_ns  hold_ns   verdict
   func     slow_1p08V_125C     0.108    0.154   PASS
   func     fast_1p32V_m40C     2.009    0.062   PASS
   capture  slow_1p08V_125C     0.371    0.154   PASS
   mbist    slow_1p08V_125C     0.108    0.154   PASS
   flat timing: PASS

Flat setup now equals the partition's own +0.108 ns, against -0.022 ns with the kit's
revision. Release 1.1 keeps the kit's revision, and its figures stay as recorded.

Data transition
---------------

1.65 ns of the weight select path was one ``sg13g2_o21ai_1`` driving 132 fF at 1.97 ns
of transition, which met the Liberty's 2.51 ns limit, so no repair touched it. The
grade's partition sets a maximum transition of 1.26 ns (the specification's section
Data transition and Liberty at 9.0 ns). Before the run, 1,296 pins of release 1.2's
partition lay over 1.0 ns and 684 over 1.2 ns at sign-off's slow corner, the worst at
2.00 ns.

The first trial set the limit in the grade's partition constraints, so that placement
and the tree repaired to it as well. Placement repaired 782 slew violations with 3,596
buffers, and the guides' legalisation moved them apart again, so the weight select
stage still drove a long wire:

.. code-block:: text

   1.79    8.20 ^ _22617_/Y (sg13g2_o21ai_1)
   0.78    8.99 ^ wire6467/X (sg13g2_buf_4)

.. table:: Limit in the constraints against release 1.2

   =============================  =================  =================
   Stage                          Release 1.2        Limit from placement
   =============================  =================  =================
   Placement                      -0.616, -7.359     -1.128, -34.286
   After the tree                 -0.306, -0.875     -1.410, -42.942
   =============================  =================  =================

That run was stopped after the tree. The limit now stands in the grade's settings
(``max_transition``) and is set by the route and ECO stages after they read the
constraints, where the repair sees routed and extracted wires.

Port delays
-----------

The ECO rounds read the constraints again once the extracted parasitics are in, and
the parasitics once more. The SDC helper then picks the reference register of the port
delays on extracted wires, as sign-off does. With the old order its register for
``clk`` sat 0.203 ns early at the slow corner (``runs/port_offset_1.rst``). The top's
0.30 ns ECO setup margin is removed.

Bank inputs
-----------

The diode beside each bank input left lane 1's ``A_ADDR[5]`` at 227.4, because the
router joined the diode and the driver to the pin only through Metal5. The grade's
route stage now drives each bank signal input, clocks and tied pins aside, from an
``sg13g2_buf_1`` placed beside the pin:

.. code-block:: text

   [INFO FLW-0107] 620 buffers drive the bank inputs

A trial on release 1.2's tree database placed all 620 and legalised them with the
same worst setup slack as without them (-0.31 ns on placement parasitics).

Partition run
-------------

.. table:: Partition stages, release 1.2 and this run

   ==========================  =================  =================
   Stage (WNS, TNS in ns)      Release 1.2        This run
   ==========================  =================  =================
   Placement                   -0.616, -7.359     -0.561, -9.788
   After the tree              -0.306, -0.875     -0.245, -1.263
   Routed, extracted           -0.752, -5.280     +0.086, 0
   --------------------------  -----------------  -----------------
   After the ECO, extracted    +0.108 (sign-off)  +0.196, hold +0.043
   ==========================  =================  =================

The ECO's rounds read, before each (``flow/grade/eco.tcl``, FLW-0060):

.. code-block:: text

   mode func before the ECO: setup -0.350 ns, hold -0.094 ns
   mode capture before the ECO: setup 1.311 ns, hold 0.043 ns
   mode shift needs no ECO
   mode mbist before the ECO: setup -0.006 ns, hold 0.051 ns
   mode func before the ECO: setup 0.003 ns, hold 0.051 ns
   antenna round, pass 3: 0 violating nets
   mode func before the ECO: setup -0.008 ns, hold 0.051 ns   (electrical round)
   26 macro outputs get a buffer beside the pin

Partition sign-off
------------------

``make signoff-run-quadrant_111 SIGNOFF_ARGS="-j 4 --record"`` at ``c605c80`` on this
database, 29 min:

.. code-block:: text

   FAIL  slack        76 of 78 items passed
         fail setup/func/slow_1p08V_125C: -0.008536 ns, lane[2].u_lane.u_bank.rdata[52]_reg/Q
              to lane[2].u_lane.channel_unit[1].u_unit.decay_base[3]_reg/D; 1 of 8478 endpoints miss
   FAIL  coverage     3 of 4 items passed
         fail pending/*: nothing fails under the pending row *_111:coverage: remove the row
   FAIL  gatesim      16 of 17 items passed   (the same, for *_111:gatesim:*/test=reset)
   FAIL  mutants      2 of 3 items passed     (the same, for *_111:mutants)
   SIGNOFF FAIL quadrant_111 (not signed off): 25 passed; failed: coverage, mutants, gatesim, slack

With the mended testbench, bench, coverage, gate-level simulation and mutants pass at
9.0 ns (mutants 26 of 30 and 17 of 20), and the three rows that listed them were
removed. Every other check passes: electrical, DRC, LVS, IR (0.050%), crossings, hold
(+0.052 ns fast) and the period goal.

The one miss is 0.0085 ns on the bank loop in lane 2. The ECO's last setup round left
it at +0.003 ns, and the antenna, electrical and antenna rounds after it rerouted its
neighbourhood. The electrical round's own session read -0.008 ns, the figure that
sign-off gives, so the flow's sessions and sign-off now agree on inner paths. The ECO
needs a setup round after its last reroute, or a setup margin that the later rounds
cannot use up. That takes a new ECO stage from the routed database and a new top, and
was not run in this session (``signoff/pending``, ``quadrant_111:slack``).

To judge the fix, one more ``func`` round ran by hand on the ECO's last database
(``flow/extract.tcl`` then ``flow/grade/eco.tcl`` with ``FLOW_FROM=eco_8_antenna``, into
``eco_9_func``, outside the stage). It read -0.009 ns before, resized or added 6 cells,
rerouted 7 nets, and a session in ``mbist`` on the result read +0.010 ns of setup and
+0.052 ns of hold. Its reroute left one net over the flow's antenna check (``net8630`` at
``_16017_/A``), so the round order that the ECO needs ends with a setup round and then
an antenna round that keeps setup, or repairs setup to a margin in its last rounds.
The stage itself, its final database and the sign-off run were not changed by this
trial.

Worst data transition at sign-off's slow corner, from the sign-off SPEF:

.. table:: Pins over each transition, release 1.2 and this run

   ===========  ===========  =========
   Over         Release 1.2  This run
   ===========  ===========  =========
   2.0 ns       0            0
   1.5 ns       106          10
   1.2 ns       684          31
   1.0 ns       1,296        52
   Worst        2.00 ns      1.55 ns
   ===========  ===========  =========

The 31 pins over 1.2 ns are the scan enable inputs of 19 clock gates and the
buffers and diodes of the ``test_mode`` net that feeds them, held constant by case analysis in
every mode, which the repair leaves alone. Every switching net is at 1.26 ns or less.
The weight select stage that took 1.65 ns now takes 0.78 ns at most.

The strict antenna deck on the partition's GDS (``scripts/strict_antenna/run.sh``,
448 s on 3 threads) finds no metal sum at 200 or over, against 227.4 and two places
from 200 to 220 in release 1.2.

Top run
-------

``make final-sparse_conv_111`` on the new partition views, with no ECO setup margin,
then ``make signoff-run-sparse_conv_111 SIGNOFF_ARGS="-j 4 --record"`` at
``c605c80``.

.. table:: Top stages and sign-off, release 1.2 and this run

   ==========================  ========================  ========================
   Figure (ns)                 Release 1.2               This run
   ==========================  ========================  ========================
   Routed, extracted, func     not recorded              +0.120, hold -0.147
   After the ECO, func         with a 0.30 ns margin     +0.126, hold +0.073
   Sign-off setup, func slow   +0.207                    +0.044
   Sign-off setup, capture     +0.496                    +0.381
   Sign-off hold, fast         +0.067                    +0.054
   ==========================  ========================  ========================

Sign-off passed slack, electrical, clocks, crossings, DRC, LVS, IR, bench, coverage and
gate-level simulation at the top. It failed ``antenna`` on one net:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
         fail nets: 1 nets break an antenna rule: u_window.write_data[32] on Metal2 at
              u_window.buffer_din[32]_reg/D (ratio 220.77, at most 200.00)

The top's ECO ends with an antenna round of three passes. Its log reads 7, 1 and 1
violating nets, so the third pass left this net as it was. The strict deck finds the
same place on the top's GDS, 221.7 at (2056.20, 860.01). Release 1.2's top ended clean
from the same round. A diode that the repair can place beside the window buffer's data
register, or more passes, is the next step, and was not run.

Port timing
-----------

``scripts/port_offset/run.sh`` on the new top, flow sessions in the ECO's order with
sign-off's Liberty against the sign-off run's ``sta.tsv``:

.. code-block:: text

   mode     corner           check      flow  sign-off     diff  verdict
   func     slow_1p08V_125C  setup    +0.520    +0.520   +0.000  ok
   func     fast_1p32V_m40C  hold     +0.062    +0.069   -0.008  ok
   capture  slow_1p08V_125C  setup    +0.382    +0.381   +0.000  ok
   capture  fast_1p32V_m40C  setup    +2.138    +2.129   +0.008  ok
   port_offset: 40 rows, 0 over 0.02 ns or missing
   port_offset: new_flow PASS in 32 s

Every port agrees within 0.008 ns in every mode and corner, so the top's ECO needs no
margin for the port delays.

Own scripts
-----------

The grade's own scripts ran with the commands of ``make own-checks-111`` on these
databases, at ``c605c80``:

.. code-block:: text

   floorplan, scan chains    passed at both levels, partition chains 963 to 964 flops
   hold buffers              1.83% (partition), 6.03% (top), limit 10%
   clock tree                skew between the levels -0.154 to +0.079 ns slow, -0.069 to
                             +0.011 ns fast, budget 0.30; clk pin slew 93.5 to 101.6 ps
                             slow and 57.2 to 64.6 ps typical (partition's 165.8, 104.6)
   IR drop                   partition 0.032% (VDD), top 0.640% (VDD) and 0.529% (VSS),
                             limits 0.625% and 1.375% at 1.25 times the workload
   scan shift                SCAN SHIFT PASS, 4 partition chains of 3,855 flops and 20
                             top chains of 17,258, all compared after capture
   reset_x                   PASS
   mbist_tap                 PASS, done 10,279 cycles after start, 0x000003 and 0x20007F
   latency                   PASS, worst 19 cycles over 426 uncontended events
   unknowns                  PASS
   flat timing               FAIL, func and mbist slow -0.008 ns on lane 2's
                             decay_base[3]_reg in three partitions, the partition's own
                             miss; every other mode and corner passes
   strict antenna            partition none at 200 or over; top 221.7, one place over 220
   port offset               PASS, within 0.008 ns

Hand-off
--------

``make handoff HANDOFF_RELEASE=_111`` at ``7bc0d3d`` wrote the 58 files of
``build/handoff_111`` from these databases, with the top's views measured per clock
(``handoff_port_margins``), and its manifest names ``7bc0d3d4603e`` and each level's
sign-off verdict (FAIL at both). ``make handoff-check HANDOFF_RELEASE=_111`` then
compared both levels' views with flat timing, each mode at slow and fast:

.. code-block:: text

   partition pins (648)    largest difference -0.027 ns setup, +0.023 ns hold   compare: PASS
   top ports (404)         largest difference +0.038 ns setup, -0.039 ns hold   compare: PASS
   The typical corner's views (sparse_conv_MODE_typ.lib, 1.20 V and 25 C) are not compared.

On these databases every top port lies within the 0.05 ns margin, where release 1.2's
databases had left 11 checks 0.002 ns over (``runs/handoff_check_4.rst``). The typical
corner's views of both levels are written and compared with nothing.

Not run in this session: ``make signoff`` from an empty build folder and ``signoff run
--release``.
