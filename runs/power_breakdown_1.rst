==============================================
Workload power by part, release 1.1 and grade
==============================================

This record breaks the workload power of release 1.1 and of the 111 MHz grade down by
part of the design, as the starting point of release 1.4. Both come from the sign-off
runs of the release 1.3 run at ``f530184`` (``runs/release_1_3.rst``), which signed off
release 1.1's ECO databases (``quadrant_eco1``, ``sparse_conv_eco1``) and the grade's
(``quadrant_111``, ``sparse_conv_111``) again. ``scripts/power_breakdown/run.sh`` reads
each run's final database, typical-corner SPEF and pin activity of the workload window
(``test=workload``, 38,985 to 48,884 ns), the same inputs as the command's ``power``
check, and asks OpenSTA for each instance's internal, switching and leakage power. The
parts add up to the run's ``power_mw`` within 0.001 mW at every level; the script fails
when they don't (it failed as it must when given the grade's report for release 1.1's
database, 35.249 against 40.729 mW).

The clock network is traced from ``clk``, ``rclk`` and ``tck`` through buffers,
inverters and clock gates. A register's clock-pin power is its internal power with the
workload's clock and every other pin of the register held still; the rest of its power
is listed apart. The grade runs at 111 MHz, so its dynamic figures are 11% over what
the same layout would draw at 100 MHz.

Partition
---------

The partition's power is given in the following table (mW, typical corner).

============================  ============  ============  =========  =========
Part                          Release 1.1   share         Grade      share
============================  ============  ============  =========  =========
Banks (four 1024x64 macros)   12.680        36.0%         14.068     34.5%
Clock tree buffers             6.737        19.1%          8.250     20.3%
Register clock pins            5.982        17.0%          7.552     18.5%
Clock gates                    0.310         0.9%          0.345      0.8%
Logic, register data pins      5.909        16.8%          6.677     16.4%
Hold delay cells               0.369         1.0%          0.216      0.5%
Leakage (in the rows above)    0.010         0.0%          0.010      0.0%
Total                         35.249                      40.729
============================  ============  ============  =========  =========

The clock network (tree, gates and register clock pins) draws 13.0 mW in release 1.1
and 16.1 mW in the grade, 37% and 40%. Internal power is 27.8 of release 1.1's
35.2 mW, switching 7.4 and leakage 0.01. The grade's tree has 1,402 cells, 1,205 of
them ``sg13g2_buf_8`` (8.0 mW), because the tree builder chose buffers at a hundredth
of their load limit.

Of release 1.1's 3,661 registers, 2,471 (67.5%) sit behind one of the 152 clock gates
and 1,190 run on the free clock, where their clock pins draw 4.43 mW, 74% of all
register clock-pin power. The grade has 1,389 free registers at 5.82 mW. The largest free groups of release 1.1 are given in the
following table. Every one of them is loaded on every cycle, while the workload uses
its contents only in the cycles that a lane's read or write tag marks valid.

==========================================  =========  ==================
Registers                                   Count      Clock pins (mW)
==========================================  =========  ==================
``lane[*].u_lane.tag_address``              280        1.023
``lane[*].u_lane.u_bank.rdata``             256        0.875
``lane[*].u_lane.tag_stamp``                96         0.393
``u_scoreboard.footprint``                  96         0.365
``lane[*].u_lane.tag_select``               72         0.249
``lane[*].u_lane.tag_round``                50         0.216
``lane[*].u_lane.port_address``             40         0.137
==========================================  =========  ==================

The gated groups' enables on the workload are given in the following table, largest
first. A lane's read port is enabled (``port_ren``) on 30% of the window's cycles and its
macro on 58 to 60% (``port_men``), reads and writes together.

==============================================  ======  ========  =================
Gate                                            Regs    Enable    Clock pins (mW)
==============================================  ======  ========  =================
``lane[0].u_lane.u_gate_decay``                 72      0.590     0.155
``lane[3].u_lane.u_gate_decay``                 73      0.529     0.141
``lane[0].u_lane.two_pass_write.u_gate_high``   64      0.295     0.066
``lane[0].u_lane.u_gate_product``               27      0.590     0.055
``u_decoder.u_gate``                            109     0.124     0.048
weight and decay registers (``u_config``, 114)  888     0.000     0.000
==============================================  ======  ========  =================

The banks' 12.7 mW follow from their accesses alone. The macro's Liberty gives 91.8 pJ
for a read, 110.9 pJ for a write and 0.4 to 2.1 pJ for a clock edge without ``A_MEN``,
and every lane raises ``A_MEN`` only for a read or a write that the event needs.

Top
---

The top's own power is given in the following table (mW). The level's sign-off figure
adds its four partitions: 162.25 mW in release 1.1 and 186.77 mW in the grade.

============================  ============  ============  =========  =========
Part                          Release 1.1   share         Grade      share
============================  ============  ============  =========  =========
Clock tree buffers             6.187        29.1%          7.002     29.4%
Register clock pins            5.184        24.4%          5.734     24.0%
Logic, register data pins      4.148        19.5%          4.478     18.8%
Macros (FIFO and buffer)       3.017        14.2%          3.514     14.7%
Hold delay cells               0.392         1.8%          0.579      2.4%
Clock gates                    0.034         0.2%          0.038      0.2%
Total                         21.258                      23.855
============================  ============  ============  =========  =========

Of the top's 1,906 registers, 515 (27%) are gated. The free registers' clock pins draw
4.75 mW on ``clk`` and 0.27 mW on ``rclk``; the window's 256 response registers
(1.07 mW), the two frame stages' 256 (0.83 mW) and the window buffer's 64 write and 64
read data registers (0.52 mW) are the largest groups.

Not covered
-----------

The breakdown reads the workload window alone, as the ``power`` check does; the
blocked-bank and readout runs were not broken down. The clock-pin split holds the data
pins still, so the internal power that a register spends on a changing output is
counted among its other pins.
