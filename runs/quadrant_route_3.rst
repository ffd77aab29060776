===================================================
Partition closure: weight multiplexers, ports, ECO
===================================================

Three partition runs followed the baseline ``make signoff`` at ``b3fb9f1``, each in a
checkout of its own with an empty build. Run 2 (``3595a80``) has the per-lane issue
phase flops, the separate readout port flops, the weight multiplexers out of the lane
guides and the Metal5 straps. Run 3 (``30ff8c5``, its ECO at ``dfaf9b5``) adds the reset
tree, the clock leaf buffers and repeated antenna passes. Run 4 (``59dfea8``) adds a
buffer at every port. Figures are at the slow corner, with the flow's extraction at
nominal capacitance after routing, unless a line says sign-off.

Weight nets across the band
---------------------------

The baseline repeats the 57db91a partition to the routed database: global route needed
33 passes to clear its overflow and took 8 minutes 56 seconds, and the routed database
reads -3.156 ns. Global route without its overflow passes on the baseline's tree
database shows where the demand lies:

.. code-block:: text

   Total  1242652  443278  35.67%  85 / 42 / 47141      (overflow, 100 um bins:
   [INFO GRT-0018] Total wirelength: 3811420 um          x 600 to 1000 um, y 400 to 1300 um)

The weight register nets made up most of the overflowing gcells' sources. Every one of
the 864 weight registers feeds all four lanes. Each lane guide had adopted its lane's
18-to-1 weight multiplexer, since the multiplexer feeds only that lane, so the weight
nets ran from a 300 um column of registers in the middle of the band to the multiplexer
cells in all four guides (``sg13g2_mux4_1`` loads at y = 464 to 536 um and 1,164 to
1,217 um). The 33 passes then pushed them round the column: 5.29 m of wire against 3.81 m
before the passes, the weight nets up to 6 mm in an 800 um box, and loads up to 1,209 fF.

Synthesis now keeps ``u_config.lane_weight`` as nets (``kept_wires``), and the guides
stop at their drivers (``guide_stops``), so the multiplexers are placed by their 18
register inputs and only the 192 selected weights cross the band. The same raw global
route on the new tree database:

.. code-block:: text

   Total  1242652  284300  22.88%  8 / 16 / 4009
   [INFO GRT-0018] Total wirelength: 2609431 um

.. table:: Route stage, baseline and closure runs

   ========  ===========  ========  ===========  =========  =========  ===========
   Run       GR passes    GR time   GR wire (m)  Routed     TNS (ns)   Stage time
   ========  ===========  ========  ===========  =========  =========  ===========
   baseline  33           8:56      5.29         -3.156     -307.976   about 35 min
   2         5            0:12      2.74         -1.134     -12.010    1,263 s
   3         5            0:12      2.75         -1.298     -11.991    971 s
   4         5            0:10      2.75         -1.201     -8.884     818 s
   ========  ===========  ========  ===========  =========  =========  ===========

The route stage's own setup repair still reads the global routes on the technology
LEF's unscaled values (+0.67 ns in run 2) and finds nothing to do. The ECO does the
repair on the extracted wires at sign-off's capacitance scale.

ECO
---

Each line is the slack that a round found on its input, with the SPEF scaled by 1.12 at
the slow corner.

.. table:: ECO rounds, setup and hold found (ns)

   ======  ==============  ==============  ==============  ==============  ==============
   Run     func            capture         shift           mbist           func
   ======  ==============  ==============  ==============  ==============  ==============
   2       -1.911, -0.293  +0.854, -0.029  +1.673, +0.038  -0.264, +0.051  +0.029, +0.051
   3       -2.071, -0.334  +0.828, -0.032  +5.087, +0.050  -0.788, +0.050  +0.005, +0.047
   4       -1.979, -0.368  +0.761, -0.069  +5.058, +0.049  -0.405, +0.051  +0.024, +0.051
   ======  ==============  ==============  ==============  ==============  ==============

After the ECO, extracted at nominal capacitance: func +0.320, +0.323 and +0.325 ns, hold
+0.052, +0.051 and +0.049 ns in runs 2, 3 and 4. The ECO stage took 2,339 s, 1,647 s and
1,841 s. Final cell area: 498,236, 501,605 and 503,483 um2 (54.3% to 54.7% of the
core with the banks).

Antennas
--------

Every ECO round reroutes the 720-odd nets on bank pins. Keeping their wires was tried
first, on the baseline's routed database (one functional round, four threads): the
router read back the angled jogs at the bank pins and began with 40,179 violations,
against 6,230 when the nets are rerouted, was at 10,786 after three passes (2,163), and
was stopped after 45 minutes. The reroute stays. The last round now repeats diodes and
reroute until no net breaks the ratio, three passes at most. Run 2, with one pass, took
27 nets to 1, and sign-off found that one (``lane[0].u_lane.u_bank.rdata[51]``, ratio
230.85 against 200). Runs 3 and 4 took 30, 2, 0 and 20, 1, 0.

Ports
-----

Sign-off's electrical check on run 2 failed ``port_buffers``: 87 ports met logic with no
buffer between, since the flow never buffered ports. Placement now runs
``buffer_ports`` ahead of the electrical repair (86 input and 76 output ``sg13g2_buf_4``)
and sets each port's own net dont_touch, so that no repair removes the buffer. Setting
the buffers themselves dont_touch stopped hold repair after the tree (RSZ-3009 on
``bist_addr[9]``), and the dont_touch nets stopped antenna repair (ODB-0373 on
``event_data[16]``) until ``flow/port_nets.tcl`` freed them around diodes and reroutes.

Sign-off
--------

Run 2, ``signoff run --only`` timing, electrical and antenna groups on its final
database: slack passes (setup +0.238 ns, hold +0.018 ns), clocks pass, antenna fails on
the one net above, and electrical fails on ``port_buffers`` and on two clock buffers
``clkbuf_0_lane[1|3].u_lane.channel_unit[0].u_unit.clk_decay`` with 16 sinks. Run 3, the
same groups: slack, clocks and antenna pass, and electrical fails on ``port_buffers``
alone (84 ports).

Run 4, whole sign-off run: ``signoff run signoff/quadrant.toml -j 4 --record`` in run 4's
checkout at ``07aae97`` (the commit that drops the partition's four pending rows; the
partition's flow inputs are those of ``59dfea8``) on the databases that run 4 built.

.. code-block:: text

   SIGNOFF PASS quadrant: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   setup_slack_ns=0.205158 hold_slack_ns=0.027061 cell_area_um2=503483 placed_cells=25000
   clock_latency_ns=1.951 clock_skew_ns=0.690 port_skew_ns=0.371 clock_slew_ps=80.6
   wire_length_um=2.1756e+06 power_mw=35.249 ir_drop_pct=0.042 drc_violations=0
   lines_percent=99.47 branches_percent=99.09 mutants_percent=90.0 control_mutants_percent=85.0

The run before it, on the same databases with the four rows still listed, failed only on
those rows ("nothing fails under the pending row"). The project's own scripts on run 4's
final database: floorplan 14 of 14; chains 4 x 914 to 915 flops (0.11% apart); hold
buffers 2.86% of the cell area; clock registers at 1.891 ns at the slow corner against
the 3.0 ns budget; IR 0.030% (VDD) and 0.036% (VSS) at 1.25 times the workload power.
The clock-tree check's spoiled copy, eight ``buf_4`` ahead of the root, added only
0.85 ns and showed no latency miss, so it now inserts eight delay cells (6.333 ns, both
misses shown, ``b73a361``).

Not done at this stage: flat timing across the levels and the netlist simulations of
``make own-checks``, which need the top's final database; the top itself
(``runs/top_route_3.rst``). A ``make signoff`` from a clean checkout at one commit has
not run on these fixes: the partition's figures come from run 4's checkout, whose later
pulls (the top's density and route settings, the pending rows) did not rebuild it.
