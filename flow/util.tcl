# ============================================================================
# util.tcl : design loading and stage checks shared by every stage
# ============================================================================

source flow/settings/common.tcl
source flow/settings/$::env(FLOW_LEVEL).tcl
set out         $::env(BUILD_DIR)
set sdc_file    $::env(SDC_DIR)/$top_module.sdc
set partition   [expr {[info exists ::env(PARTITION_DIR)] ? $::env(PARTITION_DIR) : ""}]
set_thread_count $threads

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
proc read_views {corner} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach name $::macros { read_lef $::sram_lef/$name.lef }
  foreach name [dict keys $::black_boxes] { read_lef $::partition/$name.lef }
  read_liberty [cell_liberty $corner]
  foreach file [macro_liberty $corner $::macros] { read_liberty $file }
  foreach name [dict keys $::black_boxes] { read_liberty $::partition/${name}_$corner.lib }
}

# From the clock tree on, repair sees the slow and the fast corner at once.
proc read_corner_views {corners} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach name $::macros { read_lef $::sram_lef/$name.lef }
  foreach name [dict keys $::black_boxes] { read_lef $::partition/$name.lef }
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner [cell_liberty $corner]
    foreach file [macro_liberty $corner $::macros] { read_liberty -corner $corner $file }
    foreach name [dict keys $::black_boxes] {
      read_liberty -corner $corner $::partition/${name}_$corner.lib
    }
  }
}

proc set_layers {} {
  set_routing_layers -signal $::min_signal_layer-$::max_signal_layer
  lassign [layer_rc {Metal2 Metal3}] resistance capacitance
  set_wire_rc -signal -resistance [expr {$resistance * $::wire_res_scale}] \
    -capacitance [expr {$capacitance * $::wire_cap_scale}]
  lassign [layer_rc {Metal4 Metal5}] resistance capacitance
  set_wire_rc -clock -resistance [expr {$resistance * $::wire_res_scale}] \
    -capacitance [expr {$capacitance * $::wire_cap_scale}]
}

# Mean resistance (kohm/um) and capacitance (pF/um) of minimum-width wires on
# the layers, from the technology LEF. set_layer_rc would rewrite these values
# in the database that sign-off reads, so only the wire estimate is scaled.
proc layer_rc {names} {
  set resistance 0.0
  set capacitance 0.0
  foreach name $names {
    set layer [[ord::get_db_tech] findLayer $name]
    set width [micron [$layer getWidth]]
    set resistance [expr {$resistance + [$layer getResistance] / $width / 1000.0}]
    set capacitance [expr {$capacitance + [$layer getCapacitance] * $width + 2 * [$layer getEdgeCapacitance]}]
  }
  return [list [expr {$resistance / [llength $names]}] [expr {$capacitance / [llength $names]}]]
}

proc read_checkpoint {name} {
  read_views slow
  read_db $::out/$name.odb
  set_dont_use [get_lib_cells $::resize_dont_use]
}

# The constraints' port budgets follow the tree once it is built.
proc read_routed_checkpoint {name} {
  read_corner_views $::repair_corners
  read_db $::out/$name.odb
  set_dont_use [get_lib_cells $::resize_dont_use]
  set ::clock_tree_built 1
}

# Routed wiring is extracted with the kit's rules, and the one process corner
# stands for both timing corners.
proc extract_routed {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::rcx_rules
  set spef $::out/extracted_[pid].spef
  write_spef $spef
  foreach corner $::repair_corners { read_spef -corner $corner $spef }
  file delete $spef
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# OpenSTA only warns when an SDC object matches nothing, so the messages are
# captured and any such warning stops the stage.
proc read_constraints {mode} {
  set ::mode $mode
  set ::env(SIGNOFF_MODE) $mode
  utl::teeStringBegin
  read_sdc $::sdc_file
  set text [utl::teeStringEnd]
  set unmatched {}
  foreach line [split $text \n] {
    if {[regexp {WARNING STA-\d+\].*(not found|no valid objects|matched no|no objects)} $line]} {
      lappend unmatched $line
    }
  }
  if {[llength $unmatched]} {
    utl::error FLW 1 "[llength $unmatched] constraint(s) in $::sdc_file ($mode) match nothing"
  }
}

proc matches_buffer {master} {
  foreach pattern $::buffer_cells {
    if {[string match $pattern $master]} { return 1 }
  }
  return 0
}

# Unconstrained endpoints and unclocked registers stop the stage. The other
# findings of check_setup are printed for the constraints' owner. A pin that
# matches a pattern in WAIVE_UNCONSTRAINED is only reported, for a named run.
# Outside shift and capture the constraints cut every path from scan_in, so
# the pins that scan_in drives, directly or through buffers (the chains'
# first scan data pins), have no arrival and are reported without stopping
# the stage.
proc check_constrained {mode} {
  check_setup -verbose
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock
  set text [string trim [utl::teeStringEnd]]
  set waived [expr {[info exists ::env(WAIVE_UNCONSTRAINED)] ? $::env(WAIVE_UNCONSTRAINED) : ""}]
  set heads {}
  set nets {}
  if {$mode ni {shift capture}} {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match scan_in* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
      }
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[matches_buffer [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      } else {
        dict set heads "[plain_name $inst]/[[$iterm getMTerm] getName]" 1
      }
    }
  }
  set open 0
  foreach line [split $text \n] {
    set pin [string trim $line]
    if {![string match "  *" $line]} continue
    set match 0
    foreach pattern $waived { if {[string match $pattern $pin]} { set match 1 } }
    if {[dict exists $heads $pin]} {
      utl::info FLW 28 "$pin takes only scan_in, which mode $mode cuts"
    } elseif {$match} {
      utl::warn FLW 25 "unconstrained $pin waived for this run"
    } else {
      incr open
    }
  }
  if {$open || ($text ne "" && ![string match "*  *" $text])} {
    utl::error FLW 2 "unconstrained endpoints or unclocked registers in mode $mode"
  }
}

# ----------------------------------------------------------------------------
# Macros and supplies
# ----------------------------------------------------------------------------
proc macro_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend found $inst }
  }
  return $found
}

proc check_macros {} {
  set block [ord::get_db_block]
  set grid  [[ord::get_db_tech] getManufacturingGrid]
  set core  [$block getCoreArea]
  set boxes {}
  set faults 0
  foreach inst [macro_insts] {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {![$inst isPlaced]} {
      utl::warn FLW 3 "macro $name is not placed"
      incr faults
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::warn FLW 4 "macro $name lies outside the core"
      incr faults
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      utl::warn FLW 5 "macro $name is off the manufacturing grid"
      incr faults
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        utl::warn FLW 6 "macro $name overlaps $other"
        incr faults
      }
    }
    lappend boxes $name $box
  }
  if {$faults} { utl::error FLW 7 "$faults macro placement fault(s)" }
  utl::info FLW 8 "[llength [macro_insts]] macros placed legally"
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
}

proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$open < 10} {
          utl::warn FLW 9 "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
        incr open
      }
    }
  }
  if {$open} { utl::error FLW 10 "$open supply pin(s) unconnected" }
  utl::info FLW 11 "every supply pin is connected"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
proc report_area {file} {
  set block [ord::get_db_block]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  set units [expr {double([$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / $units / $units}]
  set handle [open $file w]
  puts $handle [format "%-22s %12d" cells $cells]
  puts $handle [format "%-22s %12.0f" cell_area_um2 $cell_area]
  puts $handle [format "%-22s %12.0f" macro_area_um2 $macro_area]
  puts $handle [format "%-22s %12.0f" core_area_um2 $core_area]
  puts $handle [format "%-22s %12.1f" utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  close $handle
  puts [exec cat $file]
}

# ----------------------------------------------------------------------------
# Floorplan helpers
# ----------------------------------------------------------------------------
proc snap_down {value pitch} { return [expr {floor($value / $pitch + 1e-9) * $pitch}] }
proc snap_up   {value pitch} { return [expr {ceil($value / $pitch - 1e-9) * $pitch}] }

proc make_signal_tracks {} {
  foreach layer $::track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $::track_pitch_x -y_offset 0 -y_pitch $::track_pitch_y
  }
  foreach layer {TopMetal1 TopMetal2} { make_tracks $layer }
}

# Patterns match the instance name as written in the RTL's hierarchy, without
# the database's escapes (lane[0].u_lane.*).
proc plain_name {inst} { return [string map {\\ ""} [$inst getName]] }

proc find_insts {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [plain_name $inst]]} { lappend found $inst }
  }
  if {![llength $found]} { utl::error FLW 12 "no instance matches $pattern" }
  return $found
}

proc find_macros {pattern} {
  set found {}
  foreach inst [macro_insts] {
    if {[string match $pattern [plain_name $inst]]} { lappend found $inst }
  }
  if {![llength $found]} { utl::error FLW 13 "no macro matches $pattern" }
  return [lsort -command {apply {{a b} {string compare [plain_name $a] [plain_name $b]}}} $found]
}

# The loads of the tie cells are shared out again, at most a group size to a
# tie, in order of guide and name, so that each tie serves the bits of one
# register inside one guide and joins that guide.
proc tie_in_groups {cell port size} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set loads {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} continue
    set net [[$inst findITerm $port] getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        set group [[$iterm getInst] getGroup]
        set key [list [expr {$group eq "NULL" ? "" : [$group getName]}] \
          [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        lappend loads [list $key $iterm]
        $iterm disconnect
      }
      # A tie that drives a port keeps it.
      if {[llength [$net getBTerms]]} continue
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
  }
  set ties 0
  set count 0
  set current ""
  foreach load [lsort -index 0 $loads] {
    lassign $load key iterm
    set guide [lindex $key 0]
    if {$count == $size || $guide ne $current || $ties == 0} {
      set tie [odb::dbInst_create $block $master ${cell}_$ties]
      set net [odb::dbNet_create $block ${cell}_net_$ties]
      [$tie findITerm $port] connect $net
      if {$guide ne ""} { [$block findGroup $guide] addInst $tie }
      set current $guide
      set count 0
      incr ties
    }
    $iterm connect $net
    incr count
  }
  utl::info FLW 23 "$ties $cell cells tie [llength $loads] pins"
}

# The placer leaves a tie whose loads are all fixed macro pins wherever it
# pleases, so every tie is moved to the middle of its loads for legalisation.
proc place_ties_at_loads {} {
  set masters {}
  foreach cell [list [lindex $::tie_high 0] [lindex $::tie_low 0]] {
    lappend masters [[ord::get_db] findMaster $cell]
  }
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getMaster] ni $masters} continue
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
      set boxes [lmap bterm [$net getBTerms] { $bterm getBBox }]
      foreach load [$net getITerms] {
        if {[$load getInst] ne $inst} { lappend boxes [$load getBBox] }
      }
      foreach box $boxes {
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {!$count} continue
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
    incr moved
  }
  utl::info FLW 27 "$moved ties moved to their loads"
}

proc micron {dbu} { return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc dbu {um} { return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}] }

# ----------------------------------------------------------------------------
# Placement guides
# ----------------------------------------------------------------------------
# A guide holds the cells that match its patterns, and every cell whose loads
# all lie in the guide already: the logic cones that feed only its
# registers, their ties and, after repair, their buffers. The placer keeps
# other cells out of a guide. A cone is cut at the nets that guide_stops
# names, so that the logic ahead of them is placed by its own inputs.
proc stops_cone {inst} {
  if {![info exists ::guide_stops]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
    set name [string map {\\ ""} [$net getName]]
    foreach pattern $::guide_stops {
      if {[string match $pattern $name]} { return 1 }
    }
  }
  return 0
}

proc adopt_cells {members} {
  set inside {}
  foreach inst $members { dict set inside $inst 1 }
  set queue [drivers_of $members]
  while {[llength $queue]} {
    set inst [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $inside $inst] || [[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
    if {[stops_cone $inst]} continue
    set loads 0
    set outside 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
      if {[llength [$net getBTerms]]} { incr outside }
      foreach load [$net getITerms] {
        if {[$load getInst] eq $inst} continue
        incr loads
        if {![dict exists $inside [$load getInst]]} { incr outside; break }
      }
    }
    if {$loads && !$outside} {
      dict set inside $inst 1
      lappend members $inst
      lappend queue {*}[drivers_of [list $inst]]
    }
  }
  return $members
}

proc drivers_of {insts} {
  set found {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} { lappend found [$driver getInst] }
      }
    }
  }
  return $found
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
  }
  return $area
}

proc guide_cells {patterns} {
  set found {}
  foreach pattern $patterns {
    foreach inst [find_insts $pattern] {
      if {![[$inst getMaster] isBlock]} { lappend found $inst }
    }
  }
  return [adopt_cells $found]
}

proc guide_region {name box insts} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  if {$region eq "NULL"} { utl::error FLW 19 "region $name exists already" }
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  # A level may let other cells use a guide's rows too (guide_type INCLUSIVE).
  $region setRegionType [expr {[info exists ::guide_type] ? $::guide_type : "EXCLUSIVE"}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts { $group addInst $inst }
  set fill [expr {[cell_area $insts] / (($x1 - $x0) * ($y1 - $y0))}]
  utl::info FLW 14 [format "guide %s holds %d cells, %.0f%% of its area" $name [llength $insts] \
    [expr {100 * $fill}]]
}

# Cells added since the guides were made join the guide of their loads.
proc adopt_into_guides {} {
  foreach group [[ord::get_db_block] getGroups] {
    set before [llength [$group getInsts]]
    foreach inst [adopt_cells [$group getInsts]] {
      if {[$inst getGroup] eq "NULL"} { $group addInst $inst }
    }
    set added [expr {[llength [$group getInsts]] - $before}]
    if {$added} { utl::info FLW 26 "guide [$group getName] takes $added new cells" }
  }
}

# Repair can drop a repeater of a long net beside a guide whose rows only its
# members may use. Such a cell, within near um of the guide, joins it.
proc join_guides_near {near} {
  set block [ord::get_db_block]
  set margin [dbu $near]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    foreach group [$block getGroups] {
      set joined 0
      foreach guide [[$group getRegion] getBoundaries] {
        if {[$box xMin] >= [$guide xMin] - $margin && [$box xMax] <= [$guide xMax] + $margin &&
            [$box yMin] >= [$guide yMin] - $margin && [$box yMax] <= [$guide yMax] + $margin} {
          $group addInst $inst
          utl::info FLW 31 "[$inst getName] joins guide [$group getName]"
          set joined 1
          break
        }
      }
      if {$joined} break
    }
  }
}

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------
# Supplies and routing layers are hidden, and the picture is rewritten with
# a colour palette to stay under the size limit.
proc save_layout_image {file} {
  set options {}
  foreach item {Nets/Power Nets/Ground} { lappend options -display_option [list $item false] }
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT} && [$layer getName] ne $::pin_layer_shown} {
      lappend options -display_option [list Layers/[$layer getName] false]
    }
  }
  save_image -width $::image_width {*}$options $file
  exec python3 flow/shrink_png.py $file
  if {[file size $file] >= $::image_bytes} {
    utl::error FLW 24 "layout picture is [file size $file] bytes, over $::image_bytes"
  }
}

# ----------------------------------------------------------------------------
# Partition antennas
# ----------------------------------------------------------------------------
# A diode beside each partition input, and beside each gate input that a
# partition output drives, each on the pin's net. The caller legalises them.
proc guard_partition_pins {} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::antenna_diode]
  set count 0
  foreach inst [macro_insts] {
    if {![dict exists $::black_boxes [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set spots {}
      if {[$iterm isInputSignal]} {
        lappend spots [$iterm getBBox]
      } else {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
            lappend spots [$load getBBox]
          }
        }
      }
      foreach box $spots {
        set diode [odb::dbInst_create $block $master guard_diode_$count]
        [$diode findITerm A] connect $net
        $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $diode setPlacementStatus PLACED
        incr count
      }
    }
  }
  utl::info FLW 53 "$count diodes guard the partition pins"
}
