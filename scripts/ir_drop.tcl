# ============================================================================
# ir_drop.tcl : static IR drop at 1.25 times the workload power
# ============================================================================
# openroad -no_init -exit scripts/ir_drop.tcl, with LEVEL, ODB and OUTDIR in
# the environment. The workload power comes from the level's sign-off report,
# else from WORKLOAD_MW (and PARTITION_WORKLOAD_MW at the top). SPOIL=1 feeds
# each rail from one pin shape only, which must break the limit.

set level  $::env(LEVEL)
set odb    $::env(ODB)
set outdir $::env(OUTDIR)
set spoil  [expr {[info exists ::env(SPOIL)] && $::env(SPOIL)}]
set settings_suffix [expr {[info exists ::env(SETTINGS_SUFFIX)] ? $::env(SETTINGS_SUFFIX) : ""}]
foreach {name value} [list FLOW_LEVEL $level$settings_suffix BUILD_DIR build/$level PARTITION_DIR build/quadrant \
                        SDC_DIR constraints] {
  if {![info exists ::env($name)]} { set ::env($name) $value }
}
set script       [file normalize [info script]]
set scale        1.25
set supply_v     1.2
set rails        {VDD VSS}
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

# ----------------------------------------------------------------------------
# Solver session
# ----------------------------------------------------------------------------
# The solver runs in a session of its own that reads no Liberty. With Liberty
# loaded, analyze_power_grid adds the timer's own power of each cell to the
# power given here, so the total would no longer be the scaled workload.
if {[info exists ::env(IR_POWERS)]} {
  source flow/settings/common.tcl
  source flow/settings/$::env(FLOW_LEVEL).tcl
  set_thread_count $thread_count
  read_lef $tech_lef
  read_lef $cell_lef
  foreach name $macros { read_lef $sram_lef/$name.lef }
  foreach name [dict keys $black_boxes] { read_lef $::env(PARTITION_DIR)/$name.lef }
  read_db $odb
  set block [ord::get_db_block]

  if {$spoil} {
    foreach rail $rails {
      set kept 0
      foreach bterm [[$block findNet $rail] getBTerms] {
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            if {$kept} { odb::dbBox_destroy $box } else { set kept 1 }
          }
        }
      }
    }
  }

  set handle [open $::env(IR_POWERS)]
  foreach line [split [read $handle] \n] {
    if {$line eq ""} continue
    lassign [split $line \t] name watts
    set_pdnsim_inst_power -inst $name -power $watts
  }
  close $handle

  foreach rail $rails {
    set net [$block findNet $rail]
    if {[$net getSigType] eq "POWER"} {
      set_pdnsim_net_voltage -net $rail -voltage $supply_v
    } else {
      set_pdnsim_net_voltage -net $rail -voltage 0
    }
  }
  foreach rail $rails {
    analyze_power_grid -net $rail -voltage_file $outdir/ir_$rail.csv
  }
  exit 0
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
source flow/util.tcl
set_thread_count $thread_count
file mkdir $outdir
set failures 0
set passes   0

proc judge {ok name detail} {
  if {$ok} {
    incr ::passes
    puts [format "PASS %-24s %s" $name $detail]
  } else {
    incr ::failures
    puts [format "FAIL %-24s %s" $name $detail]
  }
}

proc stop {message} {
  puts "FAIL $message"
  puts "IR drop check: could not run"
  exit 1
}

if {![file exists $odb]} { stop "no database $odb" }

# The sign-off run leaves power_mw among the figures of its report.json.
set report_root [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : "build/signoff"}]
# SIGNOFF_SUFFIX names an ECO's runs, such as quadrant_eco1.
set report_suffix [expr {[info exists ::env(SIGNOFF_SUFFIX)] ? $::env(SIGNOFF_SUFFIX) : ""}]
proc workload_mw {name variable} {
  set report $::report_root/$name$::report_suffix/report.json
  if {[file exists $report]} {
    if {[catch {exec python3 -c {
import json, sys
figures = json.load(open(sys.argv[1])).get("figures", {})
print(figures.get("power_mw", ""))
} $report} text]} {
      stop "unreadable $report: $text"
    }
    if {[string is double -strict $text]} {
      puts "workload power of $name: $text mW from $report"
      return $text
    }
    puts "workload power of $name: $report has no power_mw figure"
  }
  if {[info exists ::env($variable)]} {
    if {![string is double -strict $::env($variable)] || $::env($variable) <= 0} {
      stop "$variable is not a power in mW: $::env($variable)"
    }
    puts "workload power of $name: $::env($variable) mW from $variable"
    return $::env($variable)
  }
  stop "no workload power for $name: neither $report nor $variable"
}

# The level's share of the drop, stated at the workload power, scales with it.
set limits_file signoff/$level.limits.toml
if {![file exists $limits_file]} { stop "no $limits_file" }
set handle [open $limits_file]
set limits_text [read $handle]
close $handle
if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)\s*(#.*)?$} $limits_text -> share_pct]} {
  stop "no ir_drop_pct in $limits_file"
}
set limit_pct [expr {$scale * $share_pct}]

# ----------------------------------------------------------------------------
# Supply sources
# ----------------------------------------------------------------------------
read_views typ
read_db $odb
set block [ord::get_db_block]

proc pin_boxes {net} {
  set boxes {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { lappend boxes $box }
    }
  }
  return $boxes
}

# The top is fed at the ring taps that the grid stage lists, and every tap
# must be a supply pin of its rail. A partition is fed over its TopMetal1
# supply pins.
if {[dict size $black_boxes]} {
  set taps_file $::env(BUILD_DIR)/ring_taps.txt
  if {![file exists $taps_file]} { stop "no $taps_file" }
  set handle [open $taps_file]
  set taps {}
  foreach line [split [read $handle] \n] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^\s*(\S+)\s+(\S+)\s+([0-9.]+)\s+([0-9.]+)\s*$} $line -> rail layer x y]} {
      stop "unparsed line in $taps_file: $line"
    }
    dict lappend taps $rail [list $layer $x $y]
  }
  close $handle
  foreach rail $rails {
    set net [$block findNet $rail]
    set boxes [pin_boxes $net]
    set listed [expr {[dict exists $taps $rail] ? [dict get $taps $rail] : {}}]
    set found 0
    foreach tap $listed {
      lassign $tap layer x y
      foreach box $boxes {
        if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= [dbu $x] && [dbu $x] <= [$box xMax] &&
            [$box yMin] <= [dbu $y] && [dbu $y] <= [$box yMax]} {
          incr found
          break
        }
      }
    }
    judge [expr {[llength $listed] > 0 && $found == [llength $listed] && [llength $boxes] == [llength $listed]}] \
      sources_$rail "[llength $listed] ring taps listed, $found on a $rail pin, [llength $boxes] pin shapes"
  }
} else {
  foreach rail $rails {
    set boxes [pin_boxes [$block findNet $rail]]
    set layers [lsort -unique [lmap box $boxes { [$box getTechLayer] getName }]]
    judge [expr {[llength $boxes] > 0 && $layers eq "TopMetal1"}] sources_$rail \
      "[llength $boxes] supply pin shapes on [expr {[llength $layers] ? $layers : {no layer}}]"
  }
}

# ----------------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------------
# The timer's power at default activity only shares the workload's total out
# among the cells. Each partition draws its own level's workload power.
read_constraints func
set_layers
estimate_parasitics -placement

set estimate {}
set estimate_total 0.0
set partitions {}
foreach inst [sta::network_leaf_instances] {
  set db_inst [sta::sta_to_db_inst $inst]
  if {[[$db_inst getMaster] getName] in [dict keys $black_boxes]} {
    lappend partitions [$db_inst getName]
    continue
  }
  if {[$inst liberty_cell] eq "NULL"} {
    if {[[$db_inst getMaster] isFiller]} continue
    stop "no Liberty for [$db_inst getName], so its power is not known"
  }
  set watts [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  if {![string is double -strict $watts]} { stop "no power for [$db_inst getName]: $watts" }
  dict set estimate [$db_inst getName] $watts
  set estimate_total [expr {$estimate_total + $watts}]
}
if {$estimate_total <= 0} { stop "the timer gives no power for the cells of $level" }

set workload [workload_mw $level WORKLOAD_MW]
set partition_mw 0.0
if {[llength $partitions]} {
  set partition_mw [workload_mw [lindex [dict keys $black_boxes] 0] PARTITION_WORKLOAD_MW]
}
set own_mw [expr {$workload - [llength $partitions] * $partition_mw}]
if {$own_mw <= 0} {
  stop "the workload power $workload mW is not above [llength $partitions] partitions of $partition_mw mW"
}
set factor [expr {$scale * $own_mw / ($estimate_total * 1e3)}]
set target_w [expr {$scale * $workload / 1e3}]

set powers_file $outdir/ir_powers.tsv
set handle [open $powers_file w]
set powered {}
dict for {name watts} $estimate {
  if {$watts <= 0} continue
  puts $handle "$name\t[expr {$watts * $factor}]"
  dict set powered $name 1
}
foreach name $partitions {
  puts $handle "$name\t[expr {$scale * $partition_mw / 1e3}]"
  dict set powered $name 1
}
close $handle

puts [format "timer estimate %.3f mW for the cells, scaled by %.4f" [expr {$estimate_total * 1e3}] $factor]
puts [format "analysed power %.3f mW: %.2f times %.3f mW (%d partitions of %.3f mW)" \
  [expr {$target_w * 1e3}] $scale $workload [llength $partitions] $partition_mw]

# ----------------------------------------------------------------------------
# Solution
# ----------------------------------------------------------------------------
set log $outdir/ir_solve.log
set solver_env [list env IR_POWERS=$powers_file]
if {[catch {exec {*}$solver_env openroad -no_init -exit $script >& $log}]} {
  stop "the solver session failed; see $log"
}
set handle [open $log]
set solver_text [read $handle]
close $handle
foreach code {PSM-0038 PSM-0039 PSM-0042 PSM-0071 PSM-0072 PSM-0073} {
  if {[string first $code $solver_text] >= 0} {
    judge 0 solver_$code "analyze_power_grid reported $code; see $log"
  }
}

set rows {}
foreach rail $rails {
  set block_text ""
  foreach part [lrange [split [string map {"########## IR report" \x01} $solver_text] \x01] 1 end] {
    if {[regexp -line {^Net\s*:\s*(\S+)$} $part -> name] && $name eq $rail} { set block_text $part }
  }
  if {![regexp -line {^Total power\s*:\s*(\S+) W$} $block_text -> solved_w] ||
      ![regexp -line {^Worstcase IR drop\s*:\s*(\S+) V$} $block_text -> worst_v]} {
    stop "no IR report for $rail in $log"
  }

  set csv $outdir/ir_$rail.csv
  if {![file exists $csv]} { stop "no $csv" }
  set handle [open $csv]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  if {[lindex $lines 0] ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    stop "unexpected header in $csv"
  }
  set nominal [expr {$rail eq "VDD" ? $supply_v : 0.0}]
  set worst -1.0
  set place ""
  set attached {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      stop "unparsed line in $csv: $line"
    }
    lassign $fields name terminal layer x y volts
    dict set attached $name 1
    set drop [expr {abs($nominal - $volts)}]
    if {$drop > $worst} {
      set worst $drop
      set place [format "%s/%s at (%.1f, %.1f) um" [string map {\\ ""} $name] $terminal $x $y]
    }
  }
  if {$worst < 0} { stop "no instance voltages in $csv" }

  # The solver leaves out the current of a cell that it cannot attach to the
  # grid, and prints its total to three digits only.
  set detached {}
  foreach name [dict keys $powered] {
    if {![dict exists $attached $name]} { lappend detached $name }
  }
  judge [expr {![llength $detached] && abs($solved_w - $target_w) <= 0.01 * $target_w}] power_$rail \
    [format "solver total %.3g mW, analysed %.3f mW, %d powered cells off the grid %s" [expr {$solved_w * 1e3}] \
      [expr {$target_w * 1e3}] [llength $detached] [lrange $detached 0 2]]
  set worst [expr {max($worst, $worst_v)}]
  set drop_pct [expr {100.0 * $worst / $supply_v}]
  judge [expr {$drop_pct <= $limit_pct}] drop_$rail \
    [format "%.2f mV, %.3f%% of %.2f V, limit %.3f%%, worst at %s" \
      [expr {$worst * 1e3}] $drop_pct $supply_v $limit_pct $place]
  lappend rows [list $rail [expr {$worst * 1e3}] $drop_pct $place]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set handle [open $outdir/ir_drop.txt w]
puts $handle [format "%-6s %10s %8s %8s  %s" rail drop_mv drop_pct limit worst_at]
foreach row $rows {
  lassign $row rail mv pct place
  puts $handle [format "%-6s %10.2f %8.3f %8.3f  %s" $rail $mv $pct $limit_pct $place]
}
puts $handle [format "level %s, %.3f mW analysed (%.2f x %.3f mW), share %.3f%% at the workload power" \
  $level [expr {$target_w * 1e3}] $scale $workload $share_pct]
close $handle
puts [exec cat $outdir/ir_drop.txt]

puts "IR drop check: $passes passed, $failures failed"
if {$failures} { exit 1 }
