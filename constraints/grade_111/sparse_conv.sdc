# ==============================================================================
# sparse_conv.sdc (111 MHz grade)
# Top-level constraints for every sign-off mode
# ==============================================================================

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift capture mbist}} {
    error "sparse_conv.sdc: unknown mode '$mode' (func, shift, capture or mbist)"
}
set test_modes [expr {$mode in {shift capture}}]

# ==============================================================================
# Clocks
# ==============================================================================

# In shift and capture the tester drives clk and rclk, one channel each, at
# the same period and phase.
set core_period    [dict get {func 9.0 mbist 9.0 shift 40.0 capture 20.0} $mode]
set readout_period [dict get {func 12.5 mbist 12.5 shift 40.0 capture 20.0} $mode]
set tap_period     50.0

# Crossings into clk and the reset pins are bounded by one core period, and
# never by more than 10 ns
set crossing_bound [expr {min($core_period, 10.0)}]

create_clock -name clk  -period $core_period    [get_ports clk]
create_clock -name rclk -period $readout_period [get_ports rclk]
create_clock -name tck  -period $tap_period     [get_ports tck]

# 3% of the period, and never under the specification's 0.30 ns, which is
# more than 3% of the 9.0 ns period
foreach {clock period} [list clk $core_period rclk $readout_period tck $tap_period] {
    set_clock_uncertainty -setup [expr {max(0.03 * $period, 0.30)}] [get_clocks $clock]
    set_clock_uncertainty -hold  0.05                    [get_clocks $clock]
}

# ==============================================================================
# On-chip variation
# ==============================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ==============================================================================
# Mode pins
# ==============================================================================

# test_mode comes from the TAP's SCAN instruction and is static: high in
# shift and capture, low otherwise.
set_case_analysis $test_modes [get_pins u_tap.test_mode_q_reg/Q]

# scan_en is left free in shift, so that its buffer tree to every scan flop is
# timed at the shift clock, and held low in capture and functional modes. At
# 50 MHz the tester's 16 ns port delay would leave 3.4 ns to cross the die, so
# the tester changes scan_en only between shift cycles.
if {$mode ne "shift"} {
    set_case_analysis 0 [get_ports scan_en]
}

if {$mode eq "mbist"} {
    # The MBIST enable register stays high for a whole March run, so only the
    # BIST ports of the macros and partitions are timed in this mode.
    set_case_analysis 1 [get_pins u_mbist.bist_en_q_reg/Q]
}

# ==============================================================================
# Drive and load
# ==============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ==============================================================================
# Port delays
# ==============================================================================

source /opt/signoff/sdc.tcl
set core    [at_mean_arrival clk]
set readout [at_mean_arrival rclk]
set tap     [at_mean_arrival tck]

# Event port, north edge
set event_inputs [get_ports {event_valid event_data[*]}]
set event_output [get_ports event_ready]
set event_budget [expr {$test_modes ? 16.0 : 5.0}]

set_input_delay  {*}$readout -max $event_budget $event_inputs
set_input_delay  {*}$readout -min 0.0           $event_inputs
set_output_delay {*}$readout -max $event_budget $event_output
set_output_delay {*}$readout -min 0.0           $event_output

# Feature port, south edge
set feature_input   [get_ports feature_ready]
set feature_outputs [get_ports {feature_valid feature_data[*] feature_last}]
set feature_budget  [expr {$test_modes ? 16.0 : 4.5}]

set_input_delay  {*}$core -max $feature_budget $feature_input
set_input_delay  {*}$core -min 0.0             $feature_input
set_output_delay {*}$core -max $feature_budget $feature_outputs
set_output_delay {*}$core -min 0.0             $feature_outputs

# Frame bus, in on the north edge and out on the south edge
set frame_inputs  [get_ports {frame_in[*]}]
set frame_outputs [get_ports {frame_out[*]}]

set_input_delay  {*}$core -max [expr {$test_modes ? 16.0 : 5.5}] $frame_inputs
set_input_delay  {*}$core -min 0.0                               $frame_inputs
set_output_delay {*}$core -max [expr {$test_modes ? 16.0 : 5.0}] $frame_outputs
set_output_delay {*}$core -min 0.0                               $frame_outputs

# TAP, west edge
set tap_inputs  [get_ports {tms tdi}]
set tap_outputs [get_ports {tdo tdo_en}]

set_input_delay  {*}$tap -max 20.0 $tap_inputs
set_input_delay  {*}$tap -min 0.0  $tap_inputs
set_output_delay {*}$tap -max 20.0 $tap_outputs
set_output_delay {*}$tap -min 0.0  $tap_outputs

# Scan, west edge
set top_chain_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set top_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]

set_input_delay  {*}$core -max 16.0 [get_ports scan_en]
set_input_delay  {*}$core -min 0.0  [get_ports scan_en]
set_output_delay {*}$core -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0  [get_ports {scan_out[*]}]
set_output_delay {*}$readout -max 16.0 -add_delay $top_chain_outputs
set_output_delay {*}$readout -min 0.0  -add_delay $top_chain_outputs

if {$test_modes} {
    set_input_delay {*}$core -max 16.0 [get_ports {scan_in[*]}]
    set_input_delay {*}$core -min 0.0  [get_ports {scan_in[*]}]

    # A top chain may start in the readout domain, and the stitching decides
    # which does, so each top chain input carries both references. The tester
    # drives a chain pin against the clock of the flop that it meets. The
    # other reference keeps its setup check, at the same period and phase, and
    # loses its hold check, whose early arrival through the other tree would
    # take hold delay cells that break capture setup.
    set_input_delay {*}$readout -max 16.0 -add_delay $top_chain_inputs
    set_input_delay {*}$readout -min 0.0  -add_delay $top_chain_inputs
    # Until the flow stitches the chains, these pins reach no flop.
    if {[llength [get_pins -quiet -of_objects [get_nets -quiet {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]]]} {
        set_false_path -hold -from [get_clocks rclk] -through $top_chain_inputs -to [get_clocks clk]
        set_false_path -hold -from [get_clocks clk]  -through $top_chain_inputs -to [get_clocks rclk]
    }
} else {
    # The chains carry no data while scan_en is low, and the tester or the
    # board holds the scan inputs static. As for the resets, the zero input
    # delay only names a clock, and the bound runs from the pin.
    set_input_delay -clock clk -max 0.0 [get_ports {scan_in[*]}]
    set_input_delay -clock clk -min 0.0 [get_ports {scan_in[*]}]
    set_max_delay 10.0 -ignore_clock_latency -from [get_ports {scan_in[*]}]
    set_false_path -hold -from [get_ports {scan_in[*]}]

    # No scan output is read outside shift and capture.
    set_false_path -to [get_ports {scan_out[*]}]

    # Proof: each retiming flop's Q drives only its scan_out port and its own
    # SCD pin (the netlist's scan_chains.txt and scripts/check_floorplan.tcl
    # trace it), and scan_out is false above, so nothing that such a flop
    # captures in these modes reaches a functional output. Their half-cycle
    # paths from the partitions' lockup latches are timed in shift and capture.
    set_false_path -to [get_pins u_scan_retime_*.q*_reg/D]

    # Proof: a lockup latch's Q drives only the scan data pin of the next
    # flop in its chain (scan_chains.txt, traced by scripts/scan_chains.tcl),
    # which scan_en held low leaves unselected in these modes. Its hold check
    # against the other clock is dropped. Its setup would take the 1.25 ns
    # from an rclk fall to the next clk rise, which no transfer uses here, so
    # it is bounded at the core period like the other crossings.
    set lockups [get_pins -quiet scan_lockup_*/Q]
    if {[llength $lockups]} {
        set_false_path -hold -through $lockups
        set_max_delay $core_period -ignore_clock_latency -through $lockups
    }
}

# ==============================================================================
# Asynchronous resets
# ==============================================================================

# Each reset is asynchronous and meets only reset synchronizers, or their
# bypass in test modes: bound it and drop its hold check. The zero input
# delays only name the clock that each is released into. They refer to the
# clock's source, not to a register's arrival, so that the bound runs from
# the pin; in test modes the bypass carries rst_n across the whole die.
foreach {port clock} {rst_n clk rrst_n rclk trst_n tck} {
    set_input_delay -clock $clock -max 0.0 [get_ports $port]
    set_input_delay -clock $clock -min 0.0 [get_ports $port]
}
set resets [get_ports {rst_n rrst_n trst_n}]
set_max_delay $crossing_bound -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# ==============================================================================
# Event FIFO crossings
# ==============================================================================

# The Gray-coded pointers cross into two-flop synchronizers, which must see
# one bit change at a time: bound the skew between the bits and drop hold.
set write_pointer_sync [get_pins u_fifo.wptr_bit*.u_wptr_sync.stage1_reg/D]
set read_pointer_sync  [get_pins u_fifo.rptr_bit*.u_rptr_sync.stage1_reg/D]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks rclk] -to $write_pointer_sync
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk]  -to $read_pointer_sync
set_false_path -hold -from [get_clocks rclk] -to $write_pointer_sync
set_false_path -hold -from [get_clocks clk]  -to $read_pointer_sync

# The write side's reset enters a two-flop synchronizer on clk that flushes the
# read side. Its fall comes from the reset pins, bounded above, and its release
# is launched by rclk: bound it as the pointers and drop hold.
set write_reset_sync [get_pins u_fifo.u_flush_sync.stage1_reg/D]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks rclk] -to $write_reset_sync
set_false_path -hold -from [get_clocks rclk] -to $write_reset_sync

# ==============================================================================
# TAP and MBIST
# ==============================================================================

# start crosses to clk, done to tck, each through a two-flop synchronizer, and
# inject and the fail flags are held while they are read on the other side.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
