==========
Flow runs
==========

Every flow run that decided something is listed in the following table, newest last.
Timing is at the slow corner (1.08 V, 125 C) in the functional mode unless stated, with
placement parasitics and ideal clocks up to placement, placement parasitics and built
trees after the tree (hold at the fast corner too), and extracted wires after routing.
Overflow is from global routing and DRC from the detailed router. Area is the
standard-cell area after placement.

.. table:: Runs

   ===============  =============================================  =================  ========  =========  ========  ========  =====  ===========
   Level            Run                                            Stage reached      WNS (ns)  TNS (ns)   Hold      Overflow  DRC    Area (um2)
   ===============  =============================================  =================  ========  =========  ========  ========  =====  ===========
   quadrant         first run, no setup repair                     placement          -0.883    -35.9      -0.759    none      none   436,683
   quadrant         setup repair, lane guides                      placement          -0.106    -0.176     -0.758    none      none   436,706
   quadrant         chains stitched                                placement          -0.073    -0.109     -0.725    none      none   433,818
   quadrant         scan_en timed in shift, mode pins buffered     placement          -0.073    -0.110     -0.725    none      none   438,691
   sparse_conv      tie cells left at synthesis                    failed, DPL-0036   none      none       none      none      none   none
   sparse_conv      buffer driven by logic, retiming waived        placement          -0.507    -0.507     -0.689    none      none   not kept
   sparse_conv      buffer driven by registers, retiming waived    placement          +0.032    0          -0.681    none      none   158,281
   sparse_conv      turned macros, trial global route              global route       none      none       none      87        none   none
   sparse_conv      chains stitched                                placement          -0.164    -1.022     -0.591    none      none   156,238
   sparse_conv      strips and channel at ten rows                 placement          +0.036    0          -0.645    none      none   156,610
   sparse_conv      scan_en timed in shift, mode nets buffered     failed, DPL-0036   none      none       none      none      none   none
   sparse_conv      repeaters join strip guides, guides inclusive  failed, DPL-0036   none      none       none      none      none   none
   sparse_conv      test pins within 60 um of the row channel      placement          +0.017    0          -0.678    none      none   158,286
   quadrant         clock tree, hold repair in every mode           clock tree         +0.028    0          +0.080    none      none   not kept
   sparse_conv      tree on placed partition views                 failed, RSZ-0060   -5.50     none       -8.84     none      none   none
   sparse_conv      partition tree views, hold buffers up to 10%   failed, RSZ-0060   -0.52     none       -3.86     none      none   none
   sparse_conv      hold buffers up to 30%, one clock a chain pin  clock tree         +0.074    0          +0.081    none      none   not kept
   quadrant         first route, LEF wire estimates                detailed route     -8.087    -2,182.4   -0.002    0         0      not kept
   quadrant         whole sign-off run of the first route          sign-off           -9.471    -2,818     +0.035    0         clean  487,821
   quadrant         wire estimates scaled 2.2 and 5.7              placement          -0.599    -25.252    -0.700    none      none   not kept
   sparse_conv      scaled estimates, partition tree views         clock tree         -1.362    -16.099    -4.564    none      none   none
   sparse_conv      top estimates 2.1 and 2.4, reset from the pin  clock tree         +0.046    0          +0.081    none      none   not kept
   sparse_conv      partition's layer reserves                     failed, GRT-0116   none      none       none      18        none   none
   sparse_conv      top's own layer reserves                       detailed route     -1.815    -3.628     -2.206    0         0      224,614
   quadrant         clean checkout, scaled estimates               detailed route     -3.156    -307.976   -0.250    0         0      not kept
   quadrant         ECO, functional round                          ECO                -1.219    -35.613    -0.025    none      0      not kept
   quadrant         ECO with estimated new nets, six rounds        ECO                +0.053    0          +0.004    none      0      515,696
   quadrant         whole sign-off run from make signoff           sign-off           -0.258    -2.515     +0.003    0         clean  515,700
   sparse_conv      make signoff, routed on final partition views  detailed route     -11.865   -389.464   -2.232    0         0      not kept
   sparse_conv      ECO, four rounds, past RSZ-0074                ECO                -9.041    -35.041    +0.042    none      0      235,685
   sparse_conv      sign-off run without DRC                       sign-off           -11.347   -45.45     +0.019    0         n/a    235,690
   sparse_conv      the kit's DRC alone, extra rules out           sign-off (drc)     n/a       n/a        n/a       n/a       clean  235,690
   sparse_conv      frame stages fixed on the spine, 299 um spine   global route       none      none       none      378       none   none
   sparse_conv      340 um spine                                   global route       none      none       none      3         none   none
   sparse_conv      360 um spine, to routing                       detailed route     -0.672    -36.422    -0.210    0         0      not kept
   both             ECO with hand-split nets                       stopped, GRT-0703  none      none       none      none      none   none
   quadrant         Metal5 straps, per-lane phase flops            clock tree         -0.305    -13.843    +0.080    none      none   463,465
   quadrant         timing-driven global placement                 failed, RSZ-2008   none      none       none      none      none   none
   quadrant         reset tree, far clock pins buffered            clock tree         -0.255    -10.926    +0.080    none      none   464,648
   quadrant         with guide stops, reset root buffer            clock tree         -0.427    -2.977     +0.081    none      none   450,256
   quadrant         baseline make signoff at b3fb9f1               detailed route     -3.156    -307.976   -0.250    0         0      not kept
   quadrant         run 2, weight multiplexers out of the guides   ECO                +0.320    0          +0.052    0         0      498,236
   quadrant         run 2, sign-off timing and electrical groups   sign-off (part)    +0.238    0          +0.018    n/a       n/a    498,236
   quadrant         run 3, reset tree, leaf buffers, antennas      ECO                +0.323    0          +0.051    0         0      501,605
   quadrant         run 4, a buffer at every port                  ECO                +0.325    0          +0.049    0         0      503,483
   quadrant         run 4, whole sign-off run                      sign-off           +0.205    0          +0.027    0         clean  503,483
   sparse_conv      run 3 partition, density 0.60                  failed, GRT-0116   -1.115    -67.135    +0.080    27        none   none
   sparse_conv      run 4 partition, density 0.40                  global route       -0.027    -0.063     +0.081    open      none   180,094
   sparse_conv      spine 360, free channels, Metal2 0.5           global route       +0.022    0          +0.080    33        none   not kept
   sparse_conv      spine 360, free channels, Metal2 0.25          detailed route     -4.373    -11.845    -2.048    0         0      not kept
   sparse_conv      spine 400, free channels                       global route       -0.009    -0.009     +0.080    0         none   not kept
   sparse_conv      spine 420, free channels                       global route       -0.031    -0.039     +0.080    0         none   not kept
   quadrant         clean make signoff at 77e718a                  sign-off           +0.205    0          +0.027    0         clean  503,483
   sparse_conv      first 400 um top, 36602df                      sign-off (part)    -0.139    -0.233     +0.062    0         n/a    not kept
   sparse_conv      clean make signoff at 77e718a, ECO             ECO                +0.470    0          +0.059    0         0      216,797
   sparse_conv      clean make signoff at 77e718a                  sign-off           +0.178    0          +0.049    0         clean  216,797
   quadrant         hand-off views with slew tables, view check    hand-off           n/a       n/a        n/a       n/a       n/a    503,483
   sparse_conv      clock round, probe on 77e718a's routed top     ECO                +0.455    0          +0.057    0         0      216,500
   quadrant         clean make signoff at 18dee39                  sign-off           +0.205    0          +0.027    0         clean  503,483
   sparse_conv      clean make signoff at 18dee39, ECO             ECO                +0.455    0          +0.057    0         0      216,500
   sparse_conv      clean make signoff at 18dee39                  sign-off           +0.198    0          +0.067    0         clean  216,500
   quadrant         make signoff at v1.0, stages up to date        sign-off           +0.205    0          +0.027    0         clean  503,483
   sparse_conv      make signoff at v1.0, stages up to date        sign-off           +0.198    0          +0.067    0         clean  216,500
   quadrant         release 1.0 rebuilt from an empty folder       sign-off           +0.205    0          +0.027    0         clean  503,483
   sparse_conv      release 1.0 rebuilt from an empty folder       sign-off           +0.198    0          +0.067    0         clean  216,500
   quadrant         ECO 1.1, Metal5 jumper on one bank pin net     sign-off           +0.205    0          +0.027    none      clean  503,483
   sparse_conv      ECO 1.1, buffers at the partition clk pins     sign-off           +0.198    0          +0.068    none      0      216,590
   quadrant         release 1.1, empty folder at b2c759a           sign-off           +0.205    0          +0.027    0         clean  503,483
   sparse_conv      release 1.1, empty folder at b2c759a           sign-off           +0.198    0          +0.067    0         clean  216,500
   quadrant         release 1.1 ECO, empty folder at b2c759a       sign-off           +0.205    0          +0.027    none      clean  503,483
   sparse_conv      release 1.1 ECO, empty folder at b2c759a       sign-off           +0.198    0          +0.068    none      clean  216,590
   quadrant_111     grade SDC on the 1.1 flow                      placement          -1.296    -106.895   -0.698    none      none   454,135
   quadrant_111     grade SDC on the 1.1 flow                      clock tree         -1.984    -129.647   +0.080    none      none   not kept
   quadrant_111     grade SDC on the 1.1 flow, LEF wire values     global route       -0.700    -19.88     n/a       not kept  none   not kept
   quadrant_111     lane registers kept                            placement          -0.683    -11.914    -0.697    none      none   465,189
   quadrant_111     lane registers kept                            clock tree         -0.171    -3.765     +0.080    none      none   not kept
   quadrant_111     lane registers kept, LEF wire values           detailed route     -1.057    -7.224     -0.334    0         0      not kept
   quadrant_111     timing-driven placement                        placement          -0.616    -7.359     -0.682    none      none   464,882
   quadrant_111     bank clocks ahead of read data                 clock tree         -0.306    -0.875     +0.081    none      none   not kept
   quadrant_111     global routes on scaled wire values            detailed route     -1.027    -6.532     -0.112    0         0      not kept
   quadrant_111     ECO keeping bank pin nets                      ECO                +0.190    0          +0.047    none      0      514,326
   sparse_conv_111  grade SDC, partition tree views                placement          -0.252    -0.600     -0.479    none      none   not kept
   sparse_conv_111  grade SDC, partition tree views                clock tree         -0.011    -0.012     +0.080    none      none   not kept
   sparse_conv_111  1.1 route script, partition tree views         detailed route     -0.046    -0.140     -0.185    0         0      not kept
   quadrant_111     first sign-off run                             sign-off           +0.220    0          +0.028    0         clean  514,326
   sparse_conv_111  first sign-off run, partition run 3            sign-off           +0.118    0          +0.050    0         clean  219,579
   quadrant_111     electrical round                               ECO                +0.190    0          +0.047    none      0      514,333
   quadrant_111     bank diodes, scan_in minimum 0.5 ns            detailed route     -0.752    -5.280     -0.098    0         0      not kept
   quadrant_111     bank outputs buffered                          ECO                +0.233    0          +0.053    none      0      520,457
   quadrant_111     second sign-off run, --record                  sign-off           +0.108    0          +0.025    0         clean  520,457
   sparse_conv_111  second sign-off run                            sign-off           -0.272    -0.542     +0.067    0         clean  218,399
   sparse_conv_111  stitching without first stage at a latch       ECO                -0.176    -0.176     +0.057    none      0      not kept
   sparse_conv_111  third sign-off run, capture worst              sign-off           -0.642    -0.901     not read  0         n/a    not kept
   sparse_conv_111  scan_in pin buffers, capture worst             sign-off           -0.101    -0.101     +0.060    0         clean  not kept
   sparse_conv_111  ECO setup margin 0.30 ns                       sign-off           +0.207    0          +0.067    0         clean  219,726
   quadrant_111     release 1.2 run, empty build folder            sign-off           +0.108    0          +0.025    0         clean  520,457
   sparse_conv_111  release 1.2 run, empty build folder            sign-off           +0.207    0          +0.067    0         clean  219,726
   quadrant_111     transition limit from placement (stopped)      clock tree         -1.410    -42.942    +0.080    none      none   not kept
   quadrant_111     sign-off Liberty, route and ECO limit 1.26     detailed route     +0.086    0          -0.117    0         0      not kept
   quadrant_111     the same, sign-off run at c605c80              sign-off           -0.009    -0.009     +0.052    0         clean  520,386
   sparse_conv_111  no ECO margin, sign-off run at c605c80         sign-off           +0.044    0          +0.054    0         clean  216,997
   quadrant_111     ECO guard band 0.02, sign-off at 487d453       sign-off           -0.031    -0.031     +0.052    0         clean  not kept
   quadrant_111     release 1.3 run, empty build folder            sign-off           +0.037    0          +0.052    0         clean  520,442
   sparse_conv_111  release 1.3 run, antenna split round           sign-off           +0.045    0          +0.053    0         clean  217,008
   quadrant_lp      grade placement, tree derate 1.0               clock tree         +0.070    not read   not read  none      none   not kept
   quadrant_lp      grade placement, derate 0.3, 200 um            clock tree         +0.220    not read   not read  none      none   not kept
   quadrant_lp      grade placement, buf_2 and buf_4 tree          clock tree         -0.090    not read   not read  none      none   not kept
   quadrant_lp      grade placement, buf_4 root and trunk          clock tree         -0.170    not read   not read  none      none   not kept
   quadrant_lp      grade placement, buf_2 trunk, 150 um           clock tree         -0.170    not read   not read  none      none   not kept
   quadrant_lp      first 1.4 run, empty build folder              sign-off           +0.076    0          +0.052    0         clean  504,960
   sparse_conv_lp   first 1.4 run, levels fail                     sign-off           +0.147    0          +0.051    0         clean  not read
   quadrant_lp      clock edges, trunk and leaves sized            sign-off           not read  not read   not read  0         clean  not read
   quadrant_lp      clock edges, leaves only                       sign-off           +0.051    0          +0.051    0         clean  506,004
   quadrant         1.5 build, mended RTL, empty build folder      sign-off           +0.239    0          +0.072    0         clean  500,876
   quadrant_eco1    1.5 jumpers on net2189 and net2190             sign-off           +0.239    0          +0.072    0         clean  500,876
   sparse_conv      1.5 ECO1 top, hold misses in the skid          sign-off           +0.320    0          -0.041    0         clean  228,166
   quadrant_111     1.5 build, mended RTL, empty build folder      sign-off           +0.045    0          +0.054    0         clean  520,384
   sparse_conv_111  1.5 build, sdc open on tdo_en                  sign-off           +0.005    0          +0.051    0         clean  226,951
   sparse_conv      1.5 repair round on sign-off's cell views      sign-off           +0.320    0          +0.067    0         clean  229,369
   sparse_conv_111  1.5 repair round, capture setup +0.425         sign-off           +0.090    0          +0.051    0         clean  226,954
   sparse_conv      1.5 release run, TAP limit names tdo_en        sign-off           +0.320    0          +0.067    0         clean  229,369
   sparse_conv_111  1.5 release run, TAP limit names tdo_en        sign-off           +0.090    0          +0.051    0         clean  226,954
   sparse_conv      1.5 on the 5 um ring gap, skew +0.314 ns       sign-off           +0.266    0          +0.065    0         clean  229,268
   sparse_conv      1.5 ring gap, north-east pin buffer on leaf    sign-off           +0.266    0          +0.067    0         clean  228,195
   sparse_conv_111  1.5 on the 5 um ring gap                       sign-off           +0.100    0          +0.051    0         clean  226,991
   ===============  =============================================  =================  ========  =========  ========  ========  =====  ===========

The records behind them: ``channel_units.rst`` (the choice of ``CHANNEL_UNITS``),
``quadrant_place_1.rst``, ``top_place_1.rst``, ``cts_1.rst`` (both levels' trees),
``quadrant_route_1.rst`` (the first routed partition and the wire correlation),
``quadrant_signoff_1.rst`` (its whole sign-off run), ``quadrant_route_2.rst`` (the
partition on scaled estimates from a clean checkout), ``top_route_1.rst`` (the first
routed top and, added later, the cause of its late clocks), ``eco_1.rst`` (the ECO
stage's trials), ``eco_2.rst`` (the partition's ECO rounds from ``make signoff``),
``quadrant_signoff_2.rst`` (the partition's whole sign-off run), ``top_route_2.rst``
(the top from ``make signoff``, its sign-off, its DRC run and the frame bus as the
cause of its detours), ``top_floorplan_1.rst`` (the frame stages fixed on a
360 um spine, and the ECO with hand-split nets) and ``quadrant_cts_pdn_1.rst`` (the
partition's Metal5 straps, clock leaves, reset tree, the stop of timing-driven
placement and the weight registers' nets), ``quadrant_route_3.rst`` (the baseline, the
weight multiplexers out of the guides, port buffers, antenna passes and the partition's
sign-off), ``top_route_3.rst`` (the top on the closure partitions), ``top_route_4.rst`` (the
channels beside the FIFO and the 400 um spine), ``top_signoff_1.rst`` (the first whole
top sign-off on the 400 um spine and its fixes), ``top_signoff_2.rst`` (``make
signoff`` at ``77e718a``), ``top_eco_clock_1.rst`` (the ECO's clock round on ``rclk`` and
the feature output gate) ``top_signoff_3.rst`` (``make signoff`` at ``18dee39``) and ``release_1_0.rst`` (``make
signoff`` again at ``v1.0``, and ``make handoff``). The pictures ``quadrant_placed.png``
and ``sparse_conv_placed.png`` show the last placement of each level, and
``quadrant_routed.png`` and ``sparse_conv_routed.png`` the first routed layouts,
``quadrant_final.png`` and ``sparse_conv_final.png`` the final ones of release 1.5's 100 MHz levels,
and ``quadrant_1_0_jumper.png`` and ``quadrant_eco1_jumper.png`` the bank pin net of
lane 3's ``A_ADDR[0]`` before and after the release 1.1 ECO (``eco1_antenna_1.rst``).
Area in the rows from the ECO on is the final cell area.

The rows of ``quadrant_111`` and ``sparse_conv_111`` are the 111 MHz grade, timed at
9.0 ns: ``grade_111_measure_1.rst`` (the release 1.1 flow at the grade's clock),
``grade_111_flow_1.rst`` (the flow fixes with their figures before and after),
``grade_111_signoff_1.rst`` and ``grade_111_signoff_2.rst`` (the grade's sign-off runs
and own checks), ``grade_111_signoff_3.rst`` (the top's ``scan_in`` pin buffers, the
ECO's setup margin for the flow's port timing offset, and the trace of the strict
antenna miss), and ``release_1_2.rst`` (the release 1.2 run from an empty build folder,
with the own scripts on both releases and the hand-off), and ``grade_111_flow_2.rst`` (release
1.2's misses at the cause: sign-off's Liberty revision, the transition limit, the bank input
buffers and the port delays' reference, with the partition's and the top's sign-off runs at
``c605c80``). ``port_offset_1.rst`` records the flow's port timing against sign-off's, and
``handoff_check_3.rst`` and ``handoff_check_4.rst`` the top's own views against flat timing.
``grade_111_flow_3.rst`` records the ECO's guard band, the electrical repair's fanout
buffer that cost the bank loop 0.84 ns, and the top's antenna split, and
``release_1_3.rst`` the release 1.3 run from an empty build folder with its hand-off.
``quadrant_111_final.png`` and ``sparse_conv_111_final.png`` show the grade's final
layouts from release 1.5's build.

The rows marked 1.5 are release 1.5, the mended RTL of ``rtl_mends_1.rst`` laid out
again at both clocks: ``release_1_5.rst`` records the build, the partition's antenna
jumpers (``quadrant_1_5_jumper.png``), the sign-off runs, the own checks and the
grade's hand-off, ``top_repair_1.rst`` each top's repair round on sign-off's cell
views, its sign-off runs, own checks and the hand-off of both clocks, and
``signoff_tdo_en_1.rst`` both tops' release runs once the locked TAP port limit named
``tdo_en``, with the hand-off that followed, and ``tm2_ring_space_1.rst`` the 5 um gap
between the ring's bands for the kit's TopMetal2 rule TM2.bR, its own check, and both
tops laid out again from an empty build folder, signed off and handed off
(``sparse_conv_ring_corner.png``). The final pictures of both tops now come from that
build.

The rows of ``quadrant_lp`` and ``sparse_conv_lp`` are release 1.4, timed at 10.0 ns:
``power_breakdown_1.rst`` (workload power of release 1.1 and the grade by part),
``power_levers_1.rst`` (the tree and recovery levers, judged after the tree on the
grade's placement) and ``lp_build_1.rst`` (the release 1.4 runs, the partition's clock
slew and port skew). ``quadrant_lp_final.png`` shows the partition's final layout of
the third run.

Beside the flow, ``mutant_proof_1.rst`` records the proof of the top's fifth mutant
survivor, ``mutant_proof_2.rst`` the proofs of the MBIST address and bank read enable
survivors, ``rebuild_1_0.rst`` the rebuild of release 1.0 from an empty build folder,
``bench_reset_release_1.rst`` the testbench's reset releases placed clear of the
``rclk`` edges at every ``clk`` period, ``eco1_antenna_1.rst`` and ``eco1_clock_pins_1.rst`` the release 1.1 ECOs of the
partition and the top, ``strict_antenna_1.rst`` the strict antenna deck on release
1.0, ``handoff_check_2.rst`` the views by mode, ``release_1_1.rst`` the release 1.1
run from an empty build folder with its hand-off, ``netlist_sim_1.rst`` records the runtime of the MBIST netlist
simulation and the cell models that shortened it, and ``handoff_check_1.rst`` records
the partition's hand-off views against flat timing, their causes and fixes.
