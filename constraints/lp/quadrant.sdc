# ==============================================================================
# quadrant.sdc (100 MHz build on the grade's flow)
# Partition constraints for every sign-off mode
# ==============================================================================

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift capture mbist}} {
    error "quadrant.sdc: unknown mode '$mode' (func, shift, capture or mbist)"
}
set test_modes [expr {$mode in {shift capture}}]

# ==============================================================================
# Core clock
# ==============================================================================

set period [dict get {func 10.0 mbist 10.0 shift 40.0 capture 20.0} $mode]
create_clock -name clk -period $period [get_ports clk]

# 3% of the period, and never under the specification's 0.30 ns, which is
# exactly 3% of the 10.0 ns period
set_clock_uncertainty -setup [expr {max(0.03 * $period, 0.30)}] [get_clocks clk]
set_clock_uncertainty -hold  0.05                    [get_clocks clk]

# ==============================================================================
# On-chip variation
# ==============================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ==============================================================================
# Mode pins
# ==============================================================================

# test_mode is a static TAP bit: high in shift and capture, low otherwise.
set_case_analysis $test_modes [get_ports test_mode]

# scan_en is left free in shift, so that its buffer tree to every scan flop is
# timed at the shift clock, and held low in capture and functional modes. At
# 50 MHz the tester's 16 ns port delay would leave 3.4 ns to cross the die, so
# the tester changes scan_en only between shift cycles.
if {$mode ne "shift"} {
    set_case_analysis 0 [get_ports scan_en]
}

if {$mode eq "mbist"} {
    # The entry register of bist_en stays high for a whole March run, so only
    # the BIST ports of the banks are timed in this mode.
    set_case_analysis 1 [get_pins u_bist.enable_q_reg/Q]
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
set core [at_mean_arrival clk]

# Functional ports, registered on both sides: 40% of the period each way
set functional_inputs [get_ports {
    event_valid event_data[*] time_valid time_stamp[*]
    readout_valid readout_addr[*] readout_frame_done
    bist_en bist_wen bist_ren bist_addr[*] bist_data bist_clear
}]
set functional_outputs [get_ports {
    event_dequeue readout_data_valid readout_data[*] readout_frame_ready
    readout_credit bist_fail[*]
}]
set boundary [expr {0.40 * $period}]

set_input_delay  {*}$core -max $boundary $functional_inputs
set_input_delay  {*}$core -min 0.0       $functional_inputs
set_output_delay {*}$core -max $boundary $functional_outputs
set_output_delay {*}$core -min 0.0       $functional_outputs

# Scan ports
set_input_delay  {*}$core -max 18.0 [get_ports scan_en]
set_input_delay  {*}$core -min 0.0  [get_ports scan_en]
# The top's wire from the west scan pins crosses a partition's width to reach
# the spine edge, 0.79 ns at the fast corner to the south-east partition
# (flat timing of the grade). With no minimum, hold repair put 1.36 ns of
# delay cells on scan_in, and flat capture setup missed by 0.224 ns.
set_input_delay  {*}$core -max 17.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$core -min 0.5  [get_ports {scan_in[*]}]
set_output_delay {*}$core -max [expr {0.25 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0                     [get_ports {scan_out[*]}]

# Until the flow stitches the chains, scan_in reaches no pin.
set stitched [llength [get_pins -quiet -of_objects [get_nets -quiet {scan_in[*]}]]]

if {!$test_modes && $stitched} {
    # The chains carry no data while scan_en is low, and the tester drives no
    # scan pin in these modes.
    set_false_path -from [get_ports {scan_in[*]}]
    set_false_path -to   [get_ports {scan_out[*]}]
}

# ==============================================================================
# Asynchronous reset
# ==============================================================================

# rst_n is asynchronous and meets only the reset synchronizer in functional
# modes, and the bypass in test modes: bound it and drop its hold check. The
# zero input delay only names the clock that it is released into.
set_input_delay  {*}$core -max 0.0 [get_ports rst_n]
set_input_delay  {*}$core -min 0.0 [get_ports rst_n]
set_max_delay [expr {min($period, 10.0)}] -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
