# ============================================================================
# sparse_conv.tcl : top settings by stage
# ============================================================================

set top_module  sparse_conv
set rtl_groups  {common top}
set kept_wires  {}
# Partitions by RTL groups, each a black box that its abstract stands for
set black_boxes {quadrant {common quadrant}}
set macros      {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The die follows from the partition outline: two partitions and the spine
# across, two partitions, both strips and the channel between them upright.
# The frame bus, the FIFO's pin nets and the north partitions' upper ports
# share the two channels beside the FIFO, the only way north to south. At 299
# um (39 um a side) global route took the bus round the partitions. At 360 um
# (70 um a side) about 220 nets met about 240 tracks in each channel at the
# FIFO's south end, and global route took some 140 nets round a partition.
# 400 um leaves 90 um a side.
set ring_margin       60.0
set spine_width       400.0
# Ten rows: a strip rounds up to whole rows, and 40 um would become 41.58.
set strip_height      37.8
set channel_height    37.8
set macro_halo        10.0
# Band below the FIFO's halo that the placer leaves free with the channels
set channel_mouth     40.0
# The 47 test pins at 1.26 um need 59 um, centred on the 37.8 um channel
# between the partition rows, so that their drivers sit in its rows.
set west_pin_span     60.0
set partition_names   {u_quadrant_nw u_quadrant_ne u_quadrant_sw u_quadrant_se}
set fifo_pattern      {*u_fifo*}
set window_pattern    {*u_window*}
# Each frame stage is an array of 6 rows centred on the spine's axis, and
# its pins stand within the spine's width plus the span on either side.
set frame_stages      {u_frame_north north u_frame_south south}
set frame_stage_rows  6
set frame_stage_pitch 20.16
set bus_pin_span      150.0
set north_pins        {event_* frame_in* clk rst_n rclk rrst_n}
set south_pins        {feature_* frame_out*}
set west_pins         {tck trst_n tms tdi tdo tdo_en scan_*}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The top's few cells spread over a large die: the stock bin grid made the
# first placement pass diverge (GPL-0305), and so did a first pass without
# the pins, since the strip guides then hold cells tied to nothing.
# Timing-driven placement stopped in its rebuffering (RSZ-2008).
set place_bins      128
# The logic at the FIFO's pin edge packed to the flow's 60% and left global
# route overflowing there at 21% mean usage, with most of the spine empty.
set place_density   0.40
set skip_io_pass    0
set timing_driven   0
# Cells beside the partitions may lie far from the nearest free row (um). The
# electrical repair can drop a repeater of a long net over a partition, where
# the nearest rows, in the spine or the channel between the partition rows,
# can be nearly a partition's 1,700 um side away.
set displacement    {2000 2000}
# The picture needs a larger scale to draw the cells, and no pin layer, which
# the partitions' obstructions would cover.
set image_width     1600
set pin_layer_shown none

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# TAP flops stay off the chains. The retiming flops carry the partitions'
# chains to their scan_out bits, so they are on none of the top's own.
set scan_skipped   {u_tap.*}
set scan_retime    {u_scan_retime_*}
set scan_end_latch 0

# The partition's scale factors are means over all its nets, most of them
# short, where vias dominate the resistance. Over its nets longer than 500 um
# the extraction gave 2.1 times the estimate's resistance and 2.3 to 2.7
# times its capacitance, and the top's timing rests on such nets.
set wire_res_scale  2.1
set wire_cap_scale  2.4

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree's branch buffers can land across the FIFO from their sinks: the
# FIFO's port registers in the north strip were clocked from 780 to 1,020 um
# away, at up to 204 ps of slew (150 allowed at the typical corner). Pins over
# 250 um from their buffer get a leaf buffer of their own (26 pins on 9 nets).
set cts_leaf_reach  250
set cts_leaf_buffer sg13g2_buf_8

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set min_signal_layer Metal2
set max_signal_layer TopMetal1
set route_adjustment 0.3
# The channels beside the FIFO are the top's one crowded place, and they hold
# no cells, so Metal2 keeps a smaller reserve than in the partition. With 0.5
# the channels' ends stayed 33 gcells over after 50 passes.
set route_adjustments {Metal2 0.25 Metal3 0.35 Metal4 0.1 Metal5 0.1 TopMetal1 0.1}
# Global route needs most of its 50 passes to clear the channels' ends. Should
# a few gcells stay over, the detailed router takes them, since it checks every
# wire against the rules itself.
set route_overflow_allowed 1

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# Removing a buffer joins the global routes of its two nets, which the
# incremental router cannot do on routes read back from the routed database:
# setup repair stopped with GRT-0703 when it took out the hold buffer between
# u_mbist.addr_q[4] and the FIFO's B_BIST_ADDR[4]. The ECO keeps its buffers.
set eco_setup_options {-skip_buffer_removal}
# Buffer that takes a group of clock pins from a net over the fanout limit
set clock_split_buffer sg13g2_buf_8

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# The ring's bands are 20 um wide, and its north and south sides run the die's
# width on TopMetal2, where the kit's rule TM2.bR (SG13G2 layout rules,
# TopMetal2) asks 5.0 um of space beside a line over 5.0 um wide along a run of
# over 50 um. The space between the bands is that 5.0 um; the inner band keeps
# its offset from the core, and the outer one lies 1 um further out than at 4 um.
set ring_width        20.0
set ring_spacing      5.0
set ring_offset       4.0
set tm2_strap_width   10.0
set tm2_strap_pitch   100.0
set tm2_strap_offset  40.0
set tm1_strap_width   6.0
set tm1_strap_pitch   60.0
set macro_strap_width 5.0
set macro_strap_pitch 60.0
# Depth of the short VDD! pins along a macro's pin edge
set pin_band_depth    38.8
set rail_width        0.44
set tap_length        40.0
# Supply taps on the ring (side and height in um), the IR analysis sources
set ring_taps {
  west  900.0
  west 1800.0
  west 2700.0
  east 1200.0
  east 2400.0
}

# ----------------------------------------------------------------------------
# Mode pins held by case analysis that the electrical repair must still buffer
# ----------------------------------------------------------------------------
set test_mode_pins {u_tap.test_mode_q_reg/Q}

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# The window buffer's data pins need about 1.4 ns of hold at the slow corner,
# some five delay cells each, which is more than a tenth of the top's cells.
set hold_buffer_percent 30
# In shift and capture the tester drives clk and rclk at one phase and the
# chains cross between them, so rclk is delayed at its root to clk's mean.
set balanced_clocks {clk rclk}
set balance_buffer  sg13g2_buf_4
