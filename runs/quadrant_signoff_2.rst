====================================================
Whole sign-off run of the partition from make signoff
====================================================

``make signoff`` in a clean checkout at commit ``f76e918`` built the partition to GDS
(``runs/eco_2.rst``) and ran ``signoff run signoff/quadrant.toml --out
build/signoff/quadrant`` beside the top's layout. The run took about 2,700 s, 2,684 s of
it in the kit's DRC. Its verdict was SIGNOFF FAIL: the failed checks failed only on
pending rows of the earlier layout under which nothing failed, and the rest were open.

.. table:: Checks by result

   ========  ===================================================================================
   Result    Checks
   ========  ===================================================================================
   passed    lock, design, size, placement, bench, grid, macros, coverage, mutants, corners,
             exceptions, constrained, sdc, routing, LVS, DRC, goals
   clean     gatesim, equiv, rtl, structure, power, ir, parasitics: every item passed but
             the stale pending row, now removed
   missed    slack, electrical, clocks, antenna, crossings (one configuration entry)
   no data   record: no runs/signoff.csv
   ========  ===================================================================================

Figures from the run (``report.json``):

.. code-block:: text

   setup_slack_ns=-0.25795 hold_slack_ns=0.003353 cell_area_um2=5.157e+05
   core_area_um2=2.8638e+06 wire_length_um=4.4019e+06 power_mw=35.89
   synth_cells=18258 timed_endpoints=40589 bench_cycles_per_event=8
   drop/VDD: 0.04575 % (at most 0.5), drop/VSS: 0.047083 % (at most 0.5)
   power: 35.89 mW on the run test=workload, mode func, corner typ_1p20V_25C

The misses:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.25795 ns (at least 0), u_issue.issue_cycle_reg/Q
        to lane[2].u_lane.port_address[7]_reg/D; 22 of 8072 endpoints miss, by 2.515 ns in all
   fail slew/func/slow_1p08V_125C: 503 pins over; worst _26641_/A1 3.982 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 307 pins over; worst
        u_config.weight_polarity[1].weight_offset[4].weight_channel[2].weight[5]_reg/Q
        1209 fF (at most 600)
   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_readout.clk_response/X 16
   fail slew/func/typ_1p20V_25C (clocks): 411.62 ps (at most 150), u_issue.due[10]_reg/CLK;
        6 of 3656 pins over
   fail nets (antenna): 4 nets break an antenna rule, net1224 on Metal4 at _27172_/A1
        (ratio 495.15, at most 200.00), three more up to 209.33
   fail static/scan_in*: scan_in*: matches no crossing that an earlier entry has not taken

The flow's own extraction read +0.053 ns in func; sign-off reads the kit's nominal
extraction rules with 1.12 times their capacitance at the slow corner (its note in
``corners``), which the flow does not apply. The reset tree's ``buf_1`` fanout cells and
the configuration weight registers, whose outputs fan out across the lanes, carry most
of the slew and load misses: the ECO's ``repair_design`` found none left on its own
estimate, so the routes that followed came out longer than estimated. The crossings
entry held the scan inputs static in func and mbist, but the SDC times ``scan_in``
against ``clk`` in every mode, so the entry had nothing to take; it was removed at
``d9db050``.
