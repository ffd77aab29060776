==========
Flow runs
==========

Every flow run that decided something is listed in the following table, newest last.
Timing is at the slow corner (1.08 V, 125 C) with placement parasitics and ideal clocks,
in the functional mode unless stated. Overflow is from global routing and DRC from the
kit's deck. No run has reached either yet, except the trial route of the top's turned
macros. Area is the standard-cell area after placement.

.. table:: Runs

   ===========  =============================================  =================  ========  =========  ========  ========  =====  ===========
   Level        Run                                            Stage reached      WNS (ns)  TNS (ns)   Hold      Overflow  DRC    Area (um2)
   ===========  =============================================  =================  ========  =========  ========  ========  =====  ===========
   quadrant     first run, no setup repair                     placement          -0.883    -35.9      -0.759    none      none   436,683
   quadrant     setup repair, lane guides                      placement          -0.106    -0.176     -0.758    none      none   436,706
   quadrant     chains stitched                                placement          -0.073    -0.109     -0.725    none      none   433,818
   quadrant     scan_en timed in shift, mode pins buffered     placement          -0.073    -0.110     -0.725    none      none   438,691
   sparse_conv  tie cells left at synthesis                    failed, DPL-0036   none      none       none      none      none   none
   sparse_conv  buffer driven by logic, retiming waived        placement          -0.507    -0.507     -0.689    none      none   not kept
   sparse_conv  buffer driven by registers, retiming waived    placement          +0.032    0          -0.681    none      none   158,281
   sparse_conv  turned macros, trial global route              global route       none      none       none      87        none   none
   sparse_conv  chains stitched                                placement          -0.164    -1.022     -0.591    none      none   156,238
   sparse_conv  strips and channel at ten rows                 placement          +0.036    0          -0.645    none      none   156,610
   sparse_conv  scan_en timed in shift, mode nets buffered     failed, DPL-0036   none      none       none      none      none   none
   sparse_conv  repeaters join strip guides, guides inclusive  failed, DPL-0036   none      none       none      none      none   none
   sparse_conv  test pins within 60 um of the row channel      placement          +0.017    0          -0.678    none      none   158,286
   ===========  =============================================  =================  ========  =========  ========  ========  =====  ===========

The records behind them: ``channel_units.rst`` (the choice of ``CHANNEL_UNITS``),
``quadrant_place_1.rst`` and ``top_place_1.rst``. The pictures ``quadrant_placed.png``
and ``sparse_conv_placed.png`` show the last placement of each level.
