===============================================
Release 1.4 power levers, judged after the tree
===============================================

This record gives the runs that chose release 1.4's power levers. Each lever was judged
on the grade partition's placed database from the release 1.3 run
(``build/quadrant_111/placed.odb`` at ``f530184``), with the 10.0 ns constraints of
``constraints/lp``, before any release 1.4 layout existed. Each variant ran the tree
stage (``flow/lp/cts.tcl``, four threads) in a scratch folder, and
``scripts/power_breakdown/estimate.tcl`` estimated its power at the typical corner with
placement parasitics and the pin activity of the grade's sign-off run on the workload.
Pins that the run did not record, such as new tree buffers, take the activity that
OpenSTA propagates from the clock, so the estimates rank the variants rather than
predict sign-off. The same estimate of the grade's own tree and repaired database gave
38.41 and 38.64 mW.

Cause
-----

The breakdown (``runs/power_breakdown_1.rst``) puts 20% of the grade partition's power
in its clock tree, 8.0 mW of it in 1,205 ``sg13g2_buf_8``. The tree builder infers its
root and sink buffers at a hundredth of their load limit by default
(``-sink_buffer_max_cap_derate 0.01``), which picks the strongest buffer of the list:

.. code-block:: text

   [INFO CTS-0050] Root buffer is sg13g2_buf_8.
   [INFO CTS-0051] Sink buffer is sg13g2_buf_8.

An ``sg13g2_buf_8`` takes 0.037 pJ of internal energy a rising edge at the typical
corner's smallest load, against 0.018 pJ for ``sg13g2_buf_4`` and 0.0097 pJ for
``sg13g2_buf_2``, and four times the input capacitance of ``sg13g2_buf_2``. A leaf
cluster holds at most eight sinks within 60 um, which ``sg13g2_buf_2`` drives well
inside the slew limit.

Variants
--------

The variants and their estimates are given in the following table. The tree cells are
the builder's and the balancing buffers, without the 152 clock gates; setup is the tree
session's worst slack at 10.0 ns before any repair.

=======  ==============================================  ===========  ==========  =======
Run      Tree settings                                   Clock cells  Total       Setup
                                                         (mW)         (mW)        (ns)
=======  ==============================================  ===========  ==========  =======
grade    derate 0.01, buffers buf_2 to buf_8, 100 um     8.44         38.41       n/a
t1       derate 1.0                                      7.31         37.19       +0.07
t3       derate 0.3, 200 um                              7.24         37.17       +0.22
t2       derate 1.0, buffers buf_2 and buf_4, 200 um     6.68         36.56       -0.09
t4       t2 with root and trunk ``sg13g2_buf_4``         5.47         35.33       -0.17
t5       t4 with trunk ``sg13g2_buf_2``, 150 um          5.48         35.34       -0.17
=======  ==============================================  ===========  ==========  =======

Derating alone (t1) swapped 231 leaf buffers to ``sg13g2_buf_2`` and kept 1,013
``sg13g2_buf_8``. Limiting the list (t2) still left 809, because the builder takes the
root buffer for the root and first levels of every gated branch (``clkbuf_0_*`` and
``clkbuf_1_*``, 364 cells). Naming ``sg13g2_buf_4`` as root and trunk buffer (t4,
``-tree_buf``) removed every ``sg13g2_buf_8``: 784 ``sg13g2_buf_4`` and 495
``sg13g2_buf_2`` remain, for 3.0 mW less than the grade's tree. A ``sg13g2_buf_2`` trunk
(t5) gained nothing. t4 was kept.

The weaker tree is slower. The tree session reports 3.78 ns of source latency against
2.73 ns on the grade's tree, and the functional hold repair of t4 met -0.732 ns of hold
slack and inserted 731 hold buffers, against -0.285 ns and 495 on the grade's tree. The
hold buffers come back in the estimate: 35.62 mW after the functional round.

Power recovery
--------------

After the functional repair round of t4, ``repair_timing -recover_power 100`` with a
setup margin of 0.3 ns (``flow/lp/repair.tcl``) resized 746 cells for 0.3% less area:

.. code-block:: text

   [INFO RSZ-0141] Resized 746 instances.
   [INFO FLW-0401] power recovery: setup slack -0.255 ns before, -0.255 ns after

The estimate fell from 35.62 to 35.54 mW, all of it in logic (6.91 to 6.83 mW). The
logic's power is mostly the switching of its nets, which sizing barely touches. The
round stays in the build, since it costs a minute. The worst setup path,
``lane[0].u_lane.site_weight[45]_reg/D`` at -0.255 ns, is the same that the grade's own
tree stage reports at -0.25 ns before routing.

Result
------

The release 1.4 partition takes t4's tree and the recovery round
(``flow/settings/quadrant_lp.tcl``). Against the grade's tree and repair on the same
placement, the estimate falls from 38.64 to 35.54 mW, 8.0%. Scaled from the grade's
sign-off figure (40.73 mW at 111 MHz, 36.66 mW at 100 MHz) that points at about
33.7 mW, above the 31.7 mW goal. The rest of the gap lies in registers on the free
clock and in the banks (``runs/power_breakdown_1.rst``), which no flow setting reaches.
The top keeps the grade's tree, because its partition clock pins and port budgets
follow that tree and no weaker one was judged there.

Not run
-------

No variant was routed; the release run routes the chosen one. The top's tree was not
varied. The estimates did not use the release 1.4 netlist, whose synthesis at 10.0 ns
differs from the grade's at 9.0 ns.
