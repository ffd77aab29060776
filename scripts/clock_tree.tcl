# ============================================================================
# clock_tree.tcl : insertion delay and skew of each clock by corner
# ============================================================================
# openroad -no_init -exit scripts/clock_tree.tcl, with LEVEL, ODB and OUTDIR in
# the environment, and MODE (default func). PARTITION_DIR holds the
# partition's views and PARTITION_SIGNOFF its sign-off run (default
# build/signoff/quadrant). The budgets are the specification's, section Clock
# trees. SPOIL=1 takes the clock off one register, puts eight buffers ahead of
# a partition's clock pin (at the top) or at the clock root (in the
# partition), and at the top sizes another partition's clock driver down to
# sg13g2_buf_1, in memory first, and the check must fail on each.

set level  $::env(LEVEL)
set odb    $::env(ODB)
set outdir $::env(OUTDIR)
set spoil  [expr {[info exists ::env(SPOIL)] && $::env(SPOIL)}]
set mode   [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set settings_suffix [expr {[info exists ::env(SETTINGS_SUFFIX)] ? $::env(SETTINGS_SUFFIX) : ""}]
foreach {name value} [list FLOW_LEVEL $level$settings_suffix BUILD_DIR build/$level PARTITION_DIR build/quadrant \
                        SDC_DIR constraints] {
  if {![info exists ::env($name)]} { set ::env($name) $value }
}
source flow/util.tcl
source flow/latency.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
file mkdir $outdir
set corners $repair_corners

# The partition clock pins' slew is judged at the slow and typical corners.
set slew_corners {slow typ}
set view_corners $corners
if {[dict size $black_boxes]} {
  foreach corner $slew_corners { if {$corner ni $view_corners} { lappend view_corners $corner } }
}

# Budgets in ns: mean register latency from the clock pin at the slow
# corner, skew between the levels and between clk and rclk by corner, and
# the slew at a partition's clock pin at the typical corner
set latency_budget    {quadrant 3.0 sparse_conv 6.0}
# LEVEL_SKEW_FAST sets the fast budget between the levels, 0.30 in the
# 111 MHz grade, where release 1.1 kept 0.50.
set level_skew_fast   [expr {[info exists ::env(LEVEL_SKEW_FAST)] ? $::env(LEVEL_SKEW_FAST) : 0.50}]
set level_skew_budget [list slow 0.30 fast $level_skew_fast]
set clock_skew_budget {slow 0.30 fast 0.30}
set pin_slew_budget   {typ 0.150}

proc stop {message} {
  puts "FAIL $message"
  puts "clock tree figures: could not run"
  exit 1
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {![file exists $odb]} { stop "no database $odb" }
read_corner_views $view_corners
read_db $odb
set block [ord::get_db_block]

if {$spoil} {
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      [$inst findITerm CLK] disconnect
      puts "spoiled: [plain_name $inst] has no clock"
      break
    }
  }
  set spoiled_net [[$block findBTerm clk] getNet]
  set spoiled_loads {}
  foreach inst [macro_insts] {
    if {[dict exists $black_boxes [[$inst getMaster] getName]]} {
      set spoiled_net [[$inst findITerm clk] getNet]
      set spoiled_loads [list [$inst getName]/clk]
      break
    }
  }
  for {set count 0} {$count < 8} {incr count} {
    set options [list -buffer_cell sg13g2_dlygate4sd3_1 -net [$spoiled_net getName] -buffer_name spoiled_delay]
    if {[llength $spoiled_loads]} { lappend options -load_pins [get_pins $spoiled_loads] }
    insert_buffer {*}$options
  }
  puts "spoiled: eight delay cells ahead of [expr {[llength $spoiled_loads] ? $spoiled_loads : {the clock root}}]"

  foreach inst [macro_insts] {
    if {![dict exists $black_boxes [[$inst getMaster] getName]]} continue
    if {"[$inst getName]/clk" in $spoiled_loads} continue
    set driver ""
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { stop "spoil: no cell drives [plain_name $inst]/clk" }
    puts "spoiled: [plain_name $driver] ([[$driver getMaster] getName]) sized down to sg13g2_buf_1 at [plain_name $inst]/clk"
    $driver swapMaster [[ord::get_db] findMaster sg13g2_buf_1]
    break
  }
}

set tree_cells 0
foreach inst [$block getInsts] {
  if {[regexp {^clk(buf|load)} [$inst getName]]} { incr tree_cells }
}

set ::clock_tree_built 1
read_constraints $mode
set_propagated_clock [all_clocks]
set_layers

# A routed database is extracted with the flow's own procedure, whose temporary
# SPEF is sent to this check's folder rather than the stage's. The procedure
# reads the SPEF into the repair corners, so the typical corner is added
# there for the partition pins.
set parasitics placement
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set parasitics extracted
    break
  }
}
if {$parasitics eq "extracted"} {
  set ::out $outdir
  set ::repair_corners $view_corners
  extract_routed
} else {
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

# ----------------------------------------------------------------------------
# Latency at each clock pin
# ----------------------------------------------------------------------------
proc sink_kind {pin} {
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {![$master isBlock]} { return registers }
  if {[$master getName] in [dict keys $::black_boxes]} { return partitions }
  return macros
}

set times {}
set latency_of {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {[catch {clock_pin_latency $pin} found]} { stop $found }
  if {![dict size $found]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set kind [sink_kind $pin]
  dict for {key middle} $found {
    dict lappend times [list {*}$key $kind] $middle
    dict set latency_of [get_full_name $pin] [lindex $key 1] $middle
  }
}

proc mean {values} { return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] }

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set report [open $outdir/clock_tree.txt w]
puts $report "level $level, mode $mode, $parasitics parasitics, $tree_cells tree cells (clkbuf, clkload)"
puts $report [format "%-6s %-6s %-11s %6s %8s %8s %8s %8s" corner clock sinks count min_ns max_ns mean_ns skew_ns]
foreach corner $corners {
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    foreach kind {registers macros partitions} {
      set key [list $clock $corner $kind]
      if {![dict exists $times $key]} continue
      set values [dict get $times $key]
      set low  [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [mean $values]
      puts $report [format "%-6s %-6s %-11s %6d %8.3f %8.3f %8.3f %8.3f" $corner $clock $kind [llength $values] \
        $low $high $mean [expr {$high - $low}]]
    }
  }
}

# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------
set faults 0
set limit [dict get $latency_budget $level]
if {![dict exists $times [list clk slow registers]]} { stop "no clk register latency at the slow corner" }
set latency [mean [dict get $times [list clk slow registers]]]
set verdict [expr {$latency <= $limit ? "PASS" : "FAIL"}]
puts $report [format "%s latency clk registers %.3f ns at slow, budget %.1f" $verdict $latency $limit]
if {$verdict eq "FAIL"} { incr faults }

# A partition's registers arrive at its clock pin's latency plus the view's,
# and the top's registers at its functional pins are held to that.
foreach inst [macro_insts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $black_boxes $master]} continue
  set instance [plain_name $inst]
  set clock_pin [get_full_name [get_pins -of_objects [get_cells $instance] -filter "is_clock==1"]]
  set registers [lmap pin [boundary_registers $instance] { get_full_name $pin }]
  if {![llength $registers]} { stop "no top register faces $instance" }
  foreach corner $corners {
    if {[catch {view_clock_latency $partition/${master}_$corner.lib} view]} { stop $view }
    if {$corner eq "slow"} {
      set verdict [expr {$view <= [dict get $latency_budget $master] ? "PASS" : "FAIL"}]
      puts $report [format "%s latency %s view %.3f ns at slow, budget %.1f" $verdict $instance $view \
        [dict get $latency_budget $master]]
      if {$verdict eq "FAIL"} { incr faults }
    }
    set values {}
    foreach name $registers {
      if {[dict exists $latency_of $name $corner]} { lappend values [dict get $latency_of $name $corner] }
    }
    if {![dict exists $latency_of $clock_pin $corner] || ![llength $values]} {
      stop "$instance has no clock arrival at $corner"
    }
    set pin_latency [dict get $latency_of $clock_pin $corner]
    set skew [expr {[mean $values] - $pin_latency - $view}]
    set verdict [expr {abs($skew) <= [dict get $level_skew_budget $corner] ? "PASS" : "FAIL"}]
    puts $report [format "%s skew between levels %s %s %+.3f ns (%d top registers %.3f, pin %.3f, view %.3f), budget %.2f" \
      $verdict $instance $corner $skew [llength $values] [mean $values] $pin_latency $view [dict get $level_skew_budget $corner]]
    if {$verdict eq "FAIL"} { incr faults }
  }
}

# ----------------------------------------------------------------------------
# Slew at each partition clock pin
# ----------------------------------------------------------------------------
# Each partition was signed off with its clock port driven by the SDC's
# driving cell. The slew at that port, as its sign-off run reported it in
# the clock paths of its functional setup and hold reports, is the most that
# the top may give every clock pin of that partition, and at the typical
# corner it may give at most the budget too. The one extraction corner here
# gave the two 1.0 pins driven from 880 and 1,180 um away 7% less slew at the
# slow corner than the top's sign-off, which extracts with maximum RC there,
# and the same slew within 1 ps at the typical corner.
set partition_signoff [expr {[info exists ::env(PARTITION_SIGNOFF)] ? $::env(PARTITION_SIGNOFF) : "build/signoff/quadrant"}]

proc signoff_slew {port} {
  set found {}
  foreach corner $::slew_corners {
    set folder $::partition_signoff/timing/func/[lindex [dict get $::corner_suffix $corner] 0]
    set slews {}
    foreach name {setup hold} {
      set file $folder/$name.rpt
      if {![file readable $file]} { stop "no sign-off report $file" }
      set handle [open $file]
      set text [read $handle]
      close $handle
      if {![regexp -line {^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$} $text]} {
        stop "$file has no path with the columns Fanout Cap Slew Delay Time"
      }
      foreach {line slew} [regexp -all -inline -line \
          "^\\s*\\d+\\s+\\S+\\s+(\\S+)\\s+\\S+\\s+\\S+ \[\\^v\] [string map {[ \\[ ] \\]} $port] \\(in\\)\$" $text] {
        if {![string is double -strict $slew]} { stop "unparsed line in $file: $line" }
        lappend slews $slew
      }
    }
    if {![llength $slews]} { stop "no path through $port (in) in $folder/setup.rpt or hold.rpt" }
    dict set found $corner [tcl::mathfunc::max {*}$slews]
    dict lappend found files $folder
  }
  return $found
}

proc pin_slew {pin corner} {
  set scene [sta::find_scene $corner]
  set slews {}
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      set slew [$vertex slew_scenes_string $transition [list $scene] max false 6]
      if {![string is double -strict $slew]} { stop "unreadable slew '$slew' at [get_full_name $pin], $corner" }
      lappend slews $slew
    }
  }
  return [tcl::mathfunc::max {*}$slews]
}

set references {}
foreach inst [lsort -command {apply {{a b} {string compare [plain_name $a] [plain_name $b]}}} [macro_insts]] {
  set master [[$inst getMaster] getName]
  if {![dict exists $black_boxes $master]} continue
  set instance [plain_name $inst]
  set pins [get_pins -of_objects [get_cells $instance] -filter "is_clock==1"]
  if {[llength $pins] != 1} { stop "$instance has [llength $pins] clock pins, not one" }
  set pin  [lindex $pins 0]
  set port [get_property $pin lib_pin_name]
  if {![dict exists $references $master $port]} {
    dict set references $master $port [signoff_slew $port]
    set figures [lmap corner $slew_corners {
      format "%s %.1f ps" $corner [expr {1000 * [dict get $references $master $port $corner]}] }]
    puts $report "sign-off slew at $master/$port: [join $figures {, }], from the $port (in) lines of setup.rpt and\
      hold.rpt in [join [dict get $references $master $port files] { and }]"
  }

  set iterm [$inst findITerm $port]
  set net [$iterm getNet]
  if {$net eq "NULL"} { stop "[get_full_name $pin] is not connected" }
  set drivers {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { lappend drivers [$other getInst] [[[$other getInst] getMaster] getName] $other }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { lappend drivers "port [$bterm getName]" port $bterm }
  }
  if {[llength $drivers] != 3} { stop "[get_full_name $pin] has [expr {[llength $drivers] / 3}] drivers, not one" }
  lassign $drivers driver cell term
  if {$cell ne "port"} { set driver [plain_name $driver] }
  lassign [iterm_center $iterm] x y
  set box [$term getBBox]
  set distance [micron [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]]

  foreach corner $slew_corners {
    set slew [pin_slew $pin $corner]
    set reference [dict get $references $master $port $corner]
    set budget [expr {[dict exists $pin_slew_budget $corner] ? [dict get $pin_slew_budget $corner] : ""}]
    set verdict [expr {$slew <= $reference && ($budget eq "" || $slew <= $budget) ? "PASS" : "FAIL"}]
    puts $report [format "%s clock pin slew %s %s %.1f ps, sign-off %.1f ps%s, driver %s %s at %.0f um" \
      $verdict [get_full_name $pin] $corner [expr {1000 * $slew}] [expr {1000 * $reference}] \
      [expr {$budget eq "" ? "" : [format ", budget %.0f ps" [expr {1000 * $budget}]]}] $driver $cell $distance]
    if {$verdict eq "FAIL"} { incr faults }
  }
}

# In shift and capture clk and rclk are one tester clock.
if {[info exists balanced_clocks]} {
  lassign $balanced_clocks reference delayed
  foreach corner $corners {
    set keys [list [list $reference $corner registers] [list $delayed $corner registers]]
    foreach key $keys { if {![dict exists $times $key]} { stop "no $key latency" } }
    set skew [expr {[mean [dict get $times [lindex $keys 1]]] - [mean [dict get $times [lindex $keys 0]]]}]
    set verdict [expr {abs($skew) <= [dict get $clock_skew_budget $corner] ? "PASS" : "FAIL"}]
    puts $report [format "%s skew %s against %s %s %+.3f ns, budget %.2f" $verdict $delayed $reference $corner \
      $skew [dict get $clock_skew_budget $corner]]
    if {$verdict eq "FAIL"} { incr faults }
  }
}
close $report
puts [exec cat $outdir/clock_tree.txt]

if {[llength $unclocked]} {
  puts "FAIL [llength $unclocked] clock pins without a clock arrival: [lrange $unclocked 0 3]"
  incr faults
}
foreach clock [all_clocks] {
  if {[$clock is_virtual]} continue
  foreach corner $corners {
    if {![dict exists $times [list [get_name $clock] $corner registers]]} {
      puts "FAIL [get_name $clock] reaches no register at $corner"
      incr faults
    }
  }
}
if {$faults} { exit 1 }
puts "clock tree figures: every register clock pin has a propagated arrival at both corners, within the budgets"
