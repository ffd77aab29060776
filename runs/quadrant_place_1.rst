================================
Partition, first placed timing
================================

The first flow run of ``quadrant`` at ``CHANNEL_UNITS`` 3 went through global placement,
electrical repair and detailed placement, with no setup repair. The second added
``repair_timing`` before detailed placement, with the lane guides in place. Timing is at the slow
corner with placement parasitics and ideal clocks.

Global placement left the issue decision far from the lanes that it drives. The worst
path ran from the issue phase register through the scoreboard and slot logic to a
lane's bank enable register, built from single-drive buffers:

.. code-block:: text

   Startpoint: u_issue.issue_cycle_reg
   Endpoint: lane[1].u_lane.port_men_reg
      1.08    2.79 v fanout1473/X (sg13g2_buf_1)
      1.37    8.77 ^ _16860_/X (sg13g2_or3_1)
             10.23   data arrival time
             -0.88   slack (VIOLATED)

In the second run ``repair_design`` inserted 2,002 buffers in 531 nets, and ``repair_timing`` took
the 96 failing endpoints from -1.923 ns to +0.098 ns by resizing eight gates. Detailed
placement moved the new cells into the lane guides, which cost the path back to
-0.106 ns:

.. code-block:: text

   Iter | Removed | Resized | Inserted | ... |  WNS   | StTNS  | Viol
      0 |       0 |       0 |        0 | ... | -1.923 | -100.9 |   96
   final|       0 |       8 |        2 | ... |  0.098 |  -86.0 |    0

.. table:: Partition placement, the first run against the run with setup repair

   ==================  ================  ================
   Figure              First run         With repair
   ==================  ================  ================
   WNS func, mbist     -0.883 ns         -0.106 ns
   TNS func            -35.9 ns          -0.176 ns
   WNS shift, capture  +5.69 ns          +6.02 ns
   Hold (ideal)        -0.755 ns         -0.758 ns
   Cells               21,099            21,108
   Utilization         52.1%             52.1%
   ==================  ================  ================

The remaining -0.106 ns is within the 5% of the period allowed at placement. The worst
hold figure is the banks' ``A_DIN`` hold requirement of 1.03 ns, which no stage repairs
yet. The one-cycle issue decision is the path to watch after the clock tree.

Not run: clock tree, routing, hold repair. The Metal5 straps over the logic band are
missing, because pdngen stopped with PDN-0178 and PDN-0179 with them in place.
