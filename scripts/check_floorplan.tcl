# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================
# openroad -no_init -exit scripts/check_floorplan.tcl, with LEVEL and ODB in the
# environment. SPOIL=1 damages the database in memory first, to show that the
# checks catch a turned macro, a moved pin and a chain over its limit.
# SETTINGS_SUFFIX=_111 reads the 111 MHz grade's settings of the level.

set level $::env(LEVEL)
set odb   $::env(ODB)
set spoil [expr {[info exists ::env(SPOIL)] && $::env(SPOIL)}]
set settings_suffix [expr {[info exists ::env(SETTINGS_SUFFIX)] ? $::env(SETTINGS_SUFFIX) : ""}]
source flow/settings/common.tcl
source flow/settings/$level$settings_suffix.tcl

read_db $odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0
set passes   0

proc um {value} { return [expr {double($value) / $::dbu}] }

proc judge {ok name detail} {
  if {$ok} {
    incr ::passes
    puts [format "PASS %-28s %s" $name $detail]
  } else {
    incr ::failures
    puts [format "FAIL %-28s %s" $name $detail]
  }
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# ----------------------------------------------------------------------------
# Damage for the negative run
# ----------------------------------------------------------------------------
if {$spoil} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
      $inst setOrient R180
      break
    }
  }
  set bterm [lindex [$block getBTerms] 0]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set die [$block getDieArea]
      set width [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      set layer [$box getTechLayer]
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $layer [$die xMin] [$die yMin] \
        [expr {[$die xMin] + $width}] [expr {[$die yMin] + $height}]
      break
    }
  }
  set flops_per_chain_limit 0
} else {
  set flops_per_chain_limit 1000
}

# ----------------------------------------------------------------------------
# Survey
# ----------------------------------------------------------------------------
set die  [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die  die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

set macros {}
set cell_area 0.0
set scan_flops 0
set plain_flops 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set cell_area [expr {$cell_area + $area}]
    continue
  }
  if {[$master getType] ne "CORE"} continue
  set cell_area [expr {$cell_area + $area}]
  if {![$inst isPlaced]} { incr unplaced }
  set name [$master getName]
  if {[string match sg13g2_sdf* $name]} { incr scan_flops }
  if {[string match sg13g2_df* $name]}  { incr plain_flops }
}

# Side of a box that a pin touches
proc pin_side {box} {
  lassign $box x0 y0 x1 y1
  if {abs($x1 - $::die_x1) < 0.01} { return east }
  if {abs($x0 - $::die_x0) < 0.01} { return west }
  if {abs($y1 - $::die_y1) < 0.01} { return north }
  if {abs($y0 - $::die_y0) < 0.01} { return south }
  return inside
}

proc pin_boxes {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { lappend boxes [list [box_um $box] [[$box getTechLayer] getName]] }
  }
  return $boxes
}

proc layer_index {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

# ----------------------------------------------------------------------------
# Checks that both levels share
# ----------------------------------------------------------------------------
judge [expr {$unplaced == 0}] cells_placed "$unplaced unplaced standard cells"

set outside 0
foreach macro $macros {
  lassign [box_um [$macro getBBox]] x0 y0 x1 y1
  if {$x0 < $core_x0 - 0.01 || $y0 < $core_y0 - 0.01 || $x1 > $core_x1 + 0.01 || $y1 > $core_y1 + 0.01} {
    incr outside
  }
}
judge [expr {$outside == 0}] macros_in_core "$outside of [llength $macros] macros outside the core"

set top_level [layer_index $max_signal_layer]
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach entry [pin_boxes $bterm] {
    if {[layer_index [lindex $entry 1]] > $top_level} { incr high_pins }
  }
}
judge [expr {$high_pins == 0}] pin_layers "$high_pins signal pins above $max_signal_layer"

set expected_layer [dict get {quadrant Metal5 sparse_conv TopMetal1} $level]
judge [expr {$max_signal_layer eq $expected_layer}] routing_layer_setting \
  "flow routes signals up to $max_signal_layer, target $expected_layer"

judge [expr {$plain_flops == 0}] scan_flops "$scan_flops scan flops, $plain_flops flops without scan"

# Chains: from each scan_in port through SCD pins, and through lockup latches,
# to the scan_out port of the same index
# Repair may buffer a chain net, so the search passes through buffers.
# Buffers and delay cells followed between two chain elements. The ECO's
# hold repair strung nine delay cells on one top chain step, so the limit
# stands well above that.
set buffer_depth 64

proc next_element {net} {
  global buffer_depth
  set nets [list $net]
  for {set depth 0} {$depth < $buffer_depth && [llength $nets]} {incr depth} {
    set deeper {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set name [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$name eq "SCD"} { return [list flop $inst] }
        if {$name eq "D" && [string match sg13g2_dl* $master]} { return [list latch $inst] }
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} $master]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend deeper [$out getNet] }
          }
        }
      }
    }
    set nets $deeper
  }
  return {}
}

# The port net at a chain's end, through buffers
proc reaches_port {net port} {
  global buffer_depth
  set nets [list $net]
  for {set depth 0} {$depth < $buffer_depth && [llength $nets]} {incr depth} {
    set deeper {}
    foreach net $nets {
      foreach bterm [$net getBTerms] { if {[$bterm getName] eq $port} { return 1 } }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend deeper [$out getNet] }
          }
        }
      }
    }
    set nets $deeper
  }
  return 0
}

proc output_net_any {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "Q"} { return [$iterm getNet] }
  }
  return NULL
}

set lengths {}
set broken {}
for {set index 0} {$index < 4} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set latches 0
  set seen {}
  while {$net ne "NULL"} {
    set element [next_element $net]
    if {![llength $element]} break
    lassign $element kind inst
    if {[dict exists $seen [$inst getName]]} break
    dict set seen [$inst getName] 1
    if {$kind eq "flop"} { incr length } else { incr latches }
    set net [output_net $inst]
  }
  set ends_at_port [expr {$net ne "NULL" && [reaches_port $net "scan_out\[$index\]"]}]
  if {!$ends_at_port} { lappend broken $index }
  lappend lengths $length
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {$longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
judge [expr {[llength $broken] == 0}] chains_stitched \
  "chain lengths $lengths; chains not reaching their scan_out: [expr {[llength $broken] ? $broken : {none}}]"
judge [expr {$longest <= $flops_per_chain_limit}] chain_length "longest chain $longest flops, limit $flops_per_chain_limit"
judge [expr {$spread <= 3.0}] chain_balance [format "chains within %.2f%% of the longest, limit 3%%" $spread]

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
if {$level eq "quadrant"} {
  set width  [expr {$die_x1 - $die_x0}]
  set height [expr {$die_y1 - $die_y0}]
  set aspect [expr {$width / $height}]
  judge [expr {$aspect > 0.95 && $aspect < 1.05}] outline_square \
    [format "%.1f x %.1f um, aspect %.3f" $width $height $aspect]

  set utilization [expr {100.0 * $cell_area / $core_area}]
  judge [expr {$utilization >= 47.0 && $utilization <= 57.0}] utilization \
    [format "%.1f%% of the core, target 52 +- 5" $utilization]

  set centre [expr {($core_y0 + $core_y1) / 2.0}]
  set wrong {}
  set band_y0 $core_y0
  set band_y1 $core_y1
  foreach macro $macros {
    lassign [box_um [$macro getBBox]] x0 y0 x1 y1
    set north [expr {$y0 > $centre}]
    set want [expr {$north ? "R0" : "MX"}]
    if {[$macro getOrient] ne $want} { lappend wrong "[$macro getName]:[$macro getOrient]" }
    if {$north} { set band_y1 [expr {min($band_y1, $y0)}] } else { set band_y0 [expr {max($band_y0, $y1)}] }
  }
  judge [expr {[llength $macros] == 4 && [llength $wrong] == 0}] bank_orientation \
    "[llength $macros] banks, north R0 and south MX; wrong: [expr {[llength $wrong] ? $wrong : {none}}]"
  judge [expr {$band_y1 - $band_y0 >= 900.0}] logic_band \
    [format "band %.1f um between the banks' pin edges, plan about 950" [expr {$band_y1 - $band_y0}]]

  set misplaced {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach entry [pin_boxes $bterm] {
      lassign [lindex $entry 0] x0 y0 x1 y1
      if {[pin_side [lindex $entry 0]] ne "east" || $y0 < $band_y0 || $y1 > $band_y1} {
        lappend misplaced [$bterm getName]
      }
    }
  }
  judge [expr {[llength $misplaced] == 0}] pins_on_spine_edge \
    "[llength $misplaced] signal pins off the east edge's band [lrange $misplaced 0 4]"

  # The keep-out holds whatever the stage: no placement row may reach into a
  # bank's halo, so no legalized cell can sit there.
  set crowded 0
  foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
    foreach macro $macros {
      lassign [box_um [$macro getBBox]] x0 y0 x1 y1
      if {$rx1 > $x0 - $bank_halo + 0.01 && $rx0 < $x1 + $bank_halo - 0.01 &&
          $ry1 > $y0 - $bank_halo + 0.01 && $ry0 < $y1 + $bank_halo - 0.01} {
        incr crowded
      }
    }
  }
  judge [expr {$crowded == 0}] bank_keepout "$crowded rows inside the ${bank_halo} um keep-out of a bank"
}

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
if {$level eq "sparse_conv"} {
  set want {u_quadrant_nw R0 u_quadrant_sw R0 u_quadrant_ne MY u_quadrant_se MY}
  set boxes {}
  dict for {name orientation} $want {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      judge 0 partition_$name "missing"
      continue
    }
    dict set boxes $name [box_um [$inst getBBox]]
    judge [expr {[$inst getOrient] eq $orientation}] partition_orientation \
      "$name [$inst getOrient], target $orientation"
  }

  if {[dict size $boxes] == 4} {
    lassign [dict get $boxes u_quadrant_nw] nw_x0 nw_y0 nw_x1 nw_y1
    lassign [dict get $boxes u_quadrant_sw] sw_x0 sw_y0 sw_x1 sw_y1
    lassign [dict get $boxes u_quadrant_ne] ne_x0 ne_y0 ne_x1 ne_y1
    lassign [dict get $boxes u_quadrant_se] se_x0 se_y0 se_x1 se_y1
    set spine [expr {min($ne_x0, $se_x0) - max($nw_x1, $sw_x1)}]
    judge [expr {$spine > 0 && $spine <= 400.5}] spine_width [format "%.1f um, specification 400 on the 0.48 um grid" $spine]

    # Plain channels: between the partition rows and from partitions to the core edge
    set channels [dict create \
      between_rows_west [expr {$nw_y0 - $sw_y1}] \
      between_rows_east [expr {$ne_y0 - $se_y1}] \
      west_edge         [expr {min($nw_x0, $sw_x0) - $core_x0}] \
      east_edge         [expr {$core_x1 - max($ne_x1, $se_x1)}] \
      north_strip       [expr {$core_y1 - max($nw_y1, $ne_y1)}] \
      south_strip       [expr {min($sw_y0, $se_y0) - $core_y0}]]
    dict for {name gap} $channels {
      judge [expr {$gap >= 0 && $gap <= 40.0}] channel_$name [format "%.1f um, limit 40" $gap]
    }

    set spine_x0 [expr {max($nw_x1, $sw_x1)}]
    set spine_x1 [expr {min($ne_x0, $se_x0)}]
    foreach {name end} {RM_IHPSG13_2P_512x32_c2_bm_bist north RM_IHPSG13_1P_256x64_c2_bm_bist south} {
      set found 0
      foreach macro $macros {
        if {[[$macro getMaster] getName] ne $name} continue
        set found 1
        lassign [box_um [$macro getBBox]] x0 y0 x1 y1
        set in_spine [expr {$x0 >= $spine_x0 - 0.01 && $x1 <= $spine_x1 + 0.01}]
        set at_end [expr {$end eq "north" ? $y1 > ($core_y0 + $core_y1) / 2.0 : $y0 < ($core_y0 + $core_y1) / 2.0}]
        judge [expr {[$macro getOrient] eq "R90" && $in_spine && $at_end}] macro_$end \
          "[$macro getName] [$macro getOrient] in spine $in_spine at the $end end $at_end"
      }
      if {!$found} { judge 0 macro_$end "$name missing" }
    }
  }

  # Each retiming flop's Q reaches only its scan_out port, which the
  # functional modes' false path to the flops' D pins relies on.
  set retime 0
  set stray {}
  foreach inst [$block getInsts] {
    if {![string match u_scan_retime_* [$inst getName]]} continue
    if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
    incr retime
    # Walk the net through repair's buffers: every load must be a buffer, an
    # antenna diode or the one scan_out port.
    set nets [list [output_net $inst]]
    set ports 0
    set others 0
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq "NULL"} { incr others; continue }
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { incr ports } else { incr others }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[[$load getMaster] getName] eq "sg13g2_antennanp"} continue
        if {[regexp {^sg13g2_(buf|dlygate)} [[$load getMaster] getName]]} {
          lappend nets [output_net_any $load]
        } else {
          incr others
        }
      }
    }
    if {$ports != 1 || $others} { lappend stray [$inst getName] }
  }
  judge [expr {$retime == 16 && [llength $stray] == 0}] retime_fanout \
    "$retime retiming flops, [llength $stray] driving more than their scan_out [lrange $stray 0 3]"

  set sides {
    north {event_* frame_in* clk rst_n rclk rrst_n}
    south {feature_* frame_out*}
    west  {tck tms tdi tdo tdo_en trst_n scan_*}
  }
  set misplaced {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set want ""
    dict for {side patterns} $sides {
      foreach pattern $patterns { if {[string match $pattern $name]} { set want $side } }
    }
    foreach entry [pin_boxes $bterm] {
      if {[pin_side [lindex $entry 0]] ne $want} { lappend misplaced $name }
    }
  }
  judge [expr {[llength $misplaced] == 0}] pin_sides \
    "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"
}

puts "floorplan check: $passes passed, $failures failed"
if {$failures} { exit 1 }
