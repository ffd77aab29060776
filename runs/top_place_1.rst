===========================
Top, first placements
===========================

The top ``sparse_conv`` was placed with the partition's abstract and slow Liberty view,
at the slow corner with placement parasitics and ideal clocks. Five runs decided
something.

Detailed placement first stopped on the tie cells that synthesis left unplaced beside
their far loads:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 2 instances:
   [INFO DPL-0035]  sg13g2_tiehi_40
   [INFO DPL-0035]  sg13g2_tielo_49
   [ERROR DPL-0036] Detailed placement failed.

The flow now places each tie cell at its loads after global placement. Global
placement itself had diverged (GPL-0305) on a large die with few cells, and runs with
a first pass that places the pins and a grid of 128 bins.

The next run met placement but failed setup by 0.51 ns into the window buffer. The
drain decision compared two 15-bit counts, and its enable crossed the spine to the
macro, whose ``A_MEN`` setup is 1.39 ns:

.. code-block:: text

   Startpoint: u_window.read_count[0]_reg
   Endpoint: u_window.u_buffer.macro
      0.33    4.40 ^ _3251_/Y (sg13g2_a22oi_1)
      4.41    8.81 ^ wire29/X (sg13g2_buf_2)
     -1.39    8.31   library setup time
             -0.51   slack (VIOLATED)

The sequencer was changed so that every buffer input leaves a register and the drain
decision reads a registered flag. The retiming flops of the partition chains were then
unconstrained until the partition's chains were stitched, and were waived in these
runs. With stitched chains the waiver is gone. The strips and the channel between the
partition rows had rounded up to whole rows (41.6 um, over the 40 um limit) and were set
to ten rows (37.8 um).

.. table:: Top placement runs (WNS, TNS and hold in ns)

   ===================================  ========  ========  ========  ========  =========
   Run                                  WNS func  TNS func  WNS capt  Hold      Channels
   ===================================  ========  ========  ========  ========  =========
   tie cells unplaced                   stopped   none      none      none      none
   buffer driven by logic, waived       -0.507    -0.507    +0.337    -0.689    41.6
   buffer driven by registers, waived   +0.032    0         +0.788    -0.681    41.6
   chains stitched                      -0.164    -1.022    +0.665    -0.591    41.6
   strips and channel at ten rows       +0.036    0         +0.853    -0.645    37.8
   ===================================  ========  ========  ========  ========  =========

The last run has 5,177 cells (156,610 um2) on a die of 3,818.40 x 3,628.80 um, a spine
of 299 um, both spine macros in R90 at its ends, and every pin on its edge. The worst
setup paths are in the router's stamp-age comparison feeding ``last_stamp``. Hold is
the macros' input hold at ideal clocks, which no stage repairs yet.

A trial global route of the nets on the two turned macros found an access point for
every pin and routed all 684 nets, with 87 overflows (Metal4 51, TopMetal1 21, Metal2
14) near the FIFO's south end. 131 FIFO pins lie off the routing grid. Detailed routing
and the kit's DRC on the turned macros were not run, so that half of the plan's proof is
still open, and the macros stay in R90.

Timing ``scan_en`` in shift then made the flow buffer the ``scan_en`` and ``test_mode``
nets, which the functional mode had left constant and unbuffered. Three repeaters of
those nets landed where detailed placement could not reach a free row (DPL-0036). Two
lay in the strips, whose rows the strip guides reserved, and now join the guides, which
also no longer close their rows to other cells. One remains:

.. code-block:: text

   WIRE411 sg13g2_buf_8 at 253.887 2867.888 group NULL
     pin X net scan_out[0]
   [INFO DPL-0005] Max displacement: +/- 2083 sites horizontally, +/- 264 rows vertically.
   [ERROR DPL-0036] Detailed placement failed.

It drives the ``scan_out[0]`` pin, which lay on the west edge at y = 2,081 um, 250 um
north of the channel between the partition rows. Repair put the repeater along the net
at y = 2,868 um, over the NW partition, further from a free row than the placer allows.
The west test pins had been spread 600 um around that channel, beside the partitions,
while the plan brings them in through the channel. They now lie within 60 um centred on
the channel (46 pins at the 1.26 um pin spacing need 58 um; the channel is 37.8 um), so
their drivers and repeaters sit in the channel's rows, and the top places again.

.. table:: Top placement with the test pins at the channel (ns)

   ========  ========  ========  ========
   Mode      WNS       TNS       Hold
   ========  ========  ========  ========
   func      +0.017    0         -0.678
   shift     +2.241    0         -0.678
   capture   +0.678    0         -0.678
   mbist     +0.017    0         -0.678
   ========  ========  ========  ========

The shift figure now includes the ``scan_en`` tree, which is timed in shift. The run has
5,463 cells (158,286 um2), and the floorplan check passes all 23 items.
