# ============================================================================
# partition_clock_slew.tcl : clock port slew of a partition's sign-off run
# ============================================================================
# sta -no_init -exit scripts/partition_clock_slew.tcl, with PARTITION (its
# level), SIGNOFF_RUN (its sign-off output folder), CLOCK_PORT, SLEW_CORNERS
# and SLEW_FILE in the environment. clock_tree.tcl runs it at the top level.

source flow/settings/common.tcl
source flow/settings/$::env(PARTITION).tcl

set run     $::env(SIGNOFF_RUN)
set port    $::env(CLOCK_PORT)
set corners $::env(SLEW_CORNERS)
set result  $::env(SLEW_FILE)
file delete $result

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set netlist $run/layout/final.v
set spefs {}
foreach corner $corners {
  dict set spefs $corner $run/parasitics/[lindex [dict get $corner_suffix $corner] 0].spef
}
foreach file [list $netlist {*}[dict values $spefs]] {
  if {![file readable $file]} { error "missing input $file" }
}

define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner [cell_liberty $corner]
  foreach file [macro_liberty $corner $macros] { read_liberty -corner $corner $file }
}
read_verilog $netlist
link_design $top_module

# The reader takes each file's own hierarchy divider only when told.
foreach corner $corners {
  set spef [dict get $spefs $corner]
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef -corner $corner $spef
  sta::set_path_divider /
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The port's slew comes from the SDC's driving cell on the extracted clock
# net, as in sign-off's functional mode with the tree built.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
uplevel #0 [list source $sdc_dir/$top_module.sdc]
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::worst_slack_cmd max

# ----------------------------------------------------------------------------
# Slew at the clock port
# ----------------------------------------------------------------------------
set pin [sta::get_port_pin_error port [get_ports $port]]
set net [[$pin term] net]
if {$net eq "NULL"} { error "$port drives no net" }
set handle [open $result.part w]
puts $handle [format "%-6s %9s %9s  %s" corner slew_ns wire_ff spef]
foreach corner $corners {
  set scene [sta::find_scene $corner]
  set wire [expr {[$net wire_capacitance $scene max] * 1e15}]
  if {$wire <= 0} { error "$port carries no parasitics from [dict get $spefs $corner]" }
  set slews {}
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      lappend slews [$vertex slew_scenes_string $transition [list $scene] max false 6]
    }
  }
  foreach slew $slews {
    if {![string is double -strict $slew]} { error "unreadable slew '$slew' at $port, $corner" }
  }
  puts $handle [format "%-6s %9.6f %9.2f  %s" $corner [tcl::mathfunc::max {*}$slews] $wire [dict get $spefs $corner]]
}
close $handle
file rename -force $result.part $result
puts [exec cat $result]
