# ============================================================================
# cts.tcl : clock trees of one level, bank clocks ahead of their read data
# ============================================================================

source flow/util.tcl
source flow/latency.tcl

# ----------------------------------------------------------------------------
# Partition views for the tree builder
# ----------------------------------------------------------------------------
# The tree builder balances a partition's clock pin to the view's
# max_clock_tree_path, its latest register with the late derate, while the
# port budgets count from the partition's mean arrival. It reads a copy of
# each view whose max path is the midpoint of the view's two paths.
set partition_views $partition
if {[dict size $black_boxes]} {
  set partition $out/cts_views
  file mkdir $partition
  set pattern {(timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[-0-9.eE]+("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[-0-9.eE]+("\);)}
  foreach name [dict keys $black_boxes] {
    file copy -force $partition_views/$name.lef $partition/$name.lef
    foreach corner $repair_corners {
      set view $partition_views/${name}_$corner.lib
      set middle [format %.5f [view_clock_latency $view]]
      set handle [open $view]
      set text [read $handle]
      close $handle
      if {![regsub $pattern $text "\\1$middle\\2$middle\\3" text]} {
        utl::error FLW 73 "$view has no max_clock_tree_path to rewrite"
      }
      set handle [open $partition/${name}_$corner.lib w]
      puts -nonewline $handle $text
      close $handle
    }
  }
}

read_corner_views $repair_corners
read_db $out/placed.odb
set_dont_use [get_lib_cells $resize_dont_use]
read_constraints func
set_layers
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 binds the tree too, so leaf clusters hold at
# most 8 sinks and the root is buffered every cts_buffer_distance um.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -macro_clustering_size $cts_cluster_size \
  -distance_between_buffers $cts_buffer_distance -repair_clock_nets

# The tree builder clusters no net of fewer than 200 sinks. In such a gated
# tree it buffered only the last level of a compact H-tree, so one root drove
# 16 leaf buffers, and registers apart from their cluster hung on the nearest
# branch however far, on leaf nets of up to 800 um. Far registers and
# over-wide tree nets therefore get buffers of their own. Buffering every
# branch point (-branching_point_buffers_distance 50) mended the fanout too,
# but deepened every gated tree for 0.15 ns more skew at the slow corner.
if {[info exists cts_leaf_reach]} {
  buffer_far_sinks $cts_leaf_reach $cts_leaf_buffer $cts_cluster_size
}

# The tree builder can drop a buffer beyond the core near a clock pin, so any
# such cell is moved to the core's edge ahead of legalisation.
set block [ord::get_db_block]
set core  [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
  set box [$inst getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$box getDX])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$box getDY])}]
  if {$x != [$box xMin] || $y != [$box yMin]} {
    utl::info FLW 54 "[$inst getName] moved into the core"
    $inst setLocation $x $y
  }
}

# ----------------------------------------------------------------------------
# Balance by hand
# ----------------------------------------------------------------------------
# The tree builder balances neither a partition against the top's registers
# that face it nor two clocks against each other. Buffers go in one at a
# time ahead of a partition's clock pin, or at the root of a clock, while
# its sinks are early at the slow corner.
proc slow_latency {pin} {
  dict for {key value} [clock_pin_latency $pin] {
    if {[lindex $key 1] eq "slow"} { return $value }
  }
  utl::error FLW 74 "[get_full_name $pin] has no clock arrival at the slow corner"
}

proc mean_latency {pins} {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [slow_latency $pin]}] }
  return [expr {$sum / [llength $pins]}]
}

proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} { lappend pins $pin }
  }
  return $pins
}

# A buffer goes in ahead of the loads, or of all loads of the net, and
# stays only if it brings the sinks closer to their target.
proc balance_step {net loads name early_of} {
  set before [{*}$early_of]
  set options [list -buffer_cell $::balance_buffer -net $net -buffer_name $name]
  if {[llength $loads]} { lappend options -load_pins $loads }
  set block [ord::get_db_block]
  set others [lmap inst [$block getInsts] { if {[string match $name* [$inst getName]]} { set inst } else continue }]
  insert_buffer {*}$options
  foreach inst [$block getInsts] {
    if {[string match $name* [$inst getName]] && $inst ni $others} { set buffer $inst }
  }
  estimate_parasitics -placement
  if {abs([{*}$early_of]) < abs($before)} { return 1 }
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    $iterm disconnect
    $iterm connect $input
  }
  foreach bterm [$output getBTerms] {
    $bterm disconnect
    $bterm connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  estimate_parasitics -placement
  return 0
}

foreach inst [macro_insts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $black_boxes $master]} continue
  set instance [$inst getName]
  set clock_pin [get_pins -of_objects [get_cells $instance] -filter "is_clock==1"]
  set view [view_clock_latency $partition_views/${master}_slow.lib]
  set target [mean_latency [boundary_registers $instance]]
  set early_of [list apply {{target pin view} {expr {$target - [mean_latency $pin] - $view}}} \
    $target $clock_pin $view]

  # A buffer beside the clock pin drives it, so that the pin's slew does not
  # depend on how far the tree's last buffer lies. The balance buffers go in
  # ahead of it.
  set tap $clock_pin
  if {[info exists partition_pin_buffer]} {
    lassign [iterm_center [sta::sta_to_db_pin $clock_pin]] x y
    set name clkpin_[lindex [split $instance _] end]
    insert_buffer -buffer_cell $partition_pin_buffer -load_pins $clock_pin \
      -location [list [micron $x] [micron $y]] -buffer_name $name -net_name ${name}_net
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction==output"] 0]
    set tap [get_pins -of_objects [$driver instance] -filter "direction==input"]
    estimate_parasitics -placement
  }
  set buffers 0
  while {$buffers < 64 && [{*}$early_of] > 0 &&
         [balance_step [get_full_name [get_nets -of_objects $tap]] $tap balance_$instance $early_of]} {
    incr buffers
  }
  utl::info FLW 75 [format "%s: boundary registers %.3f ns, clock pin %.3f + view %.3f ns, %d buffers" \
    $instance $target [mean_latency $clock_pin] $view $buffers]
}

if {[info exists balanced_clocks]} {
  lassign $balanced_clocks reference delayed
  set target [mean_latency [register_clock_pins $reference]]
  set delayed_pins [register_clock_pins $delayed]
  set root [[[ord::get_db_block] findBTerm $delayed] getNet]
  set early_of [list apply {{target pins} {expr {$target - [mean_latency $pins]}}} $target $delayed_pins]
  set buffers 0
  while {$buffers < 64 && [{*}$early_of] > 0 &&
         [balance_step [$root getName] {} balance_$delayed $early_of]} {
    incr buffers
  }
  utl::info FLW 76 [format "%s registers %.3f ns, %s registers %.3f ns, %d buffers at the root" \
    $reference $target $delayed [mean_latency $delayed_pins] $buffers]
}

# ----------------------------------------------------------------------------
# Partition scan inputs
# ----------------------------------------------------------------------------
# A partition's scan_in pins lie on its spine edge, 2.0 to 3.5 mm of wire from
# the top's west scan pins. The partition counts on 0.5 ns before its pin at
# the fast corner, which the shorter wires alone nearly give, and the hold
# repair of the third top run put a delay cell ahead of most of such a wire:
# 320 fF made it 2.6 ns at the slow corner, and capture missed by 0.64 ns. A
# buffer beside each pin drives the pin alone, so that hold delay goes on
# that short net.
if {[info exists scan_pin_buffer]} {
  set count 0
  foreach inst [macro_insts] {
    if {![dict exists $black_boxes [[$inst getMaster] getName]]} continue
    set instance [$inst getName]
    foreach pin [get_pins -of_objects [get_cells $instance] -filter "direction==input"] {
      set port [lindex [split [get_full_name $pin] /] end]
      if {![string match scan_in* $port]} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {[$iterm getNet] eq "NULL"} continue
      lassign [iterm_center $iterm] x y
      regsub -all {[][]} $port {} index
      set name scanpin_[lindex [split $instance _] end]_$index
      insert_buffer -buffer_cell $scan_pin_buffer -load_pins $pin \
        -location [list [micron $x] [micron $y]] -buffer_name $name -net_name ${name}_net
      incr count
    }
  }
  estimate_parasitics -placement
  utl::info FLW 109 "$count partition scan inputs get a buffer beside the pin"
}

# ----------------------------------------------------------------------------
# Bank clocks
# ----------------------------------------------------------------------------
# The tree builder gives the macros' branch delay buffers to meet the register
# tree's latency, and a bank's clock pin came 0.55 ns after the register that
# takes its read data, which leaves the 7.74 ns read path short at 9.0 ns. Each
# bank's clock pins move up their branch, one buffer at a time, until they
# arrive bank_clock_lead ns ahead of the mean of those registers. An earlier
# bank clock also eases the hold of the bank's inputs.
proc read_data_registers {macro} {
  set loads {}
  foreach iterm [[sta::sta_to_db_inst $macro] getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {[matches_buffer [[$inst getMaster] getName]]} {
        foreach next [[[$inst findITerm X] getNet] getITerms] {
          if {[$next isInputSignal]} { lappend loads [$next getInst] }
        }
      } else {
        lappend loads $inst
      }
    }
  }
  set clocks {}
  foreach inst [lsort -unique $loads] {
    lappend clocks {*}[get_pins -quiet -of_objects [get_cells [plain_name $inst]] -filter "is_clock==1"]
  }
  return $clocks
}

if {[info exists bank_clock_pattern]} {
  set_propagated_clock [all_clocks]
  foreach macro [get_cells $bank_clock_pattern] {
    set registers [read_data_registers $macro]
    if {![llength $registers]} { utl::error FLW 105 "[get_full_name $macro] has no read data register" }
    set target [expr {[mean_latency $registers] - $bank_clock_lead}]
    set moves 0
    foreach clock_pin [get_pins -of_objects $macro -filter "is_clock==1"] {
      set iterm [sta::sta_to_db_pin $clock_pin]
      while {[mean_latency [list $clock_pin]] > $target} {
        set driver {}
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "" || ![matches_buffer [[$driver getMaster] getName]]} break
        set upstream [[$driver findITerm A] getNet]
        if {[llength [$upstream getITerms]] > $cts_cluster_size} break
        $iterm disconnect
        $iterm connect $upstream
        estimate_parasitics -placement
        incr moves
      }
    }
    utl::info FLW 104 [format "%s: read data registers %.3f ns, clock pins %s after %d moves" \
      [get_full_name $macro] [mean_latency $registers] \
      [join [lmap pin [get_pins -of_objects $macro -filter "is_clock==1"] { format %.3f [mean_latency [list $pin]] }] /] $moves]
  }
}

global_connect
# Tree and repair buffers beside a guide whose rows only its members use
# join that guide.
if {[info exists guide_join_distance]} { join_guides_near $guide_join_distance }
detailed_placement {*}[expr {[llength $displacement] ? [list -max_displacement $displacement] : {}}]
check_placement -verbose

# ----------------------------------------------------------------------------
# Report and checkpoint
# ----------------------------------------------------------------------------
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $out/cts_skew.rpt
report_clock_min_period >> $out/cts_skew.rpt
report_worst_slack -max
report_worst_slack -min
check_supplies
write_db $out/tree.odb
