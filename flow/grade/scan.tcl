# ============================================================================
# scan.tcl : placement-ordered scan chains, lockup latches, grade ends
# ============================================================================

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set scan_masters [dict values $scan_twin]
lassign $tie_high tie_high_cell tie_high_port
set latch_master [[ord::get_db] findMaster $lockup_latch]
set tie_master   [[ord::get_db] findMaster $tie_high_cell]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# The root port of a clock net, traced back through clock gates and buffers
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL" || [set net [$input getNet]] eq "NULL"} break
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 50 "no port $name" }
  return $bterm
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# A tie net that ties nothing more goes, with its tie.
proc release_tie {net} {
  set ties {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { return 0 }
    lappend ties [$iterm getInst]
  }
  if {[llength [$net getBTerms]]} { return 0 }
  odb::dbNet_destroy $net
  foreach tie $ties { odb::dbInst_destroy $tie }
  return [llength $ties]
}

set released {}
proc connect_scan_data {inst net} {
  set iterm [$inst findITerm SCD]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set ::released [$old getName] $old
  }
  $iterm connect $net
}

# A lockup latch beside a chain cell and in that cell's guide, with RESET_B
# tied high by a tie of its own
proc lockup_latch {name data clock beside} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block $::latch_master $name]
  set tie   [odb::dbInst_create $block $::tie_master ${name}_tie]
  set high  [odb::dbNet_create $block ${name}_tie]
  [$tie findITerm $::tie_high_port] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm D] connect $data
  [$latch findITerm GATE_N] connect $clock
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $output
  lassign [$beside getLocation] x y
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {[$beside getGroup] ne "NULL"} { [$beside getGroup] addInst $inst }
  }
  return $output
}

# ----------------------------------------------------------------------------
# Chain flops
# ----------------------------------------------------------------------------
set flops {}
set retimed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  set name [plain_name $inst]
  if {[matches_any $name $scan_retime]} {
    lappend retimed $inst
    continue
  }
  if {[matches_any $name $scan_skipped]} continue
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} { utl::error FLW 51 "no clock root found for $name" }
  lappend flops [list $inst $clock {*}[centre $inst]]
}
set count [llength $flops]
if {$count < $scan_chains} { utl::error FLW 52 "only $count scan flops" }

# ----------------------------------------------------------------------------
# Order along the layout
# ----------------------------------------------------------------------------
# The flops are cut into bands of equal count across the port edge. Each
# band is walked in an even number of stripes, so that its chain leaves the
# port side and comes back to it.
set core [$block getCoreArea]
set pin_x [[[scan_port scan_in\[0\]] getBBox] xMin]
set from_west [expr {$pin_x < ([$core xMin] + [$core xMax]) / 2}]
set stripe_target [expr {$scan_stripe * $units}]

set flops [lsort -integer -index 3 $flops]
set bands {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set size [expr {$count / $scan_chains + ($chain < $count % $scan_chains)}]
  lappend bands [lrange $flops $start [expr {$start + $size - 1}]]
  incr start $size
}

set ordered {}
foreach band $bands {
  set y0 [lindex $band 0 3]
  set height [expr {max(1, [lindex $band end 3] - $y0)}]
  set pairs [expr {max(1, round($height / (2.0 * $stripe_target)))}]
  set pitch [expr {$height / (2.0 * $pairs) + 1e-6}]
  set keyed {}
  foreach flop $band {
    lassign $flop inst clock x y
    set stripe [expr {min(2 * $pairs - 1, int(($y - $y0) / $pitch))}]
    set outward [expr {$stripe % 2 == 0}]
    set along [expr {$outward == $from_west ? $x : -$x}]
    lappend keyed [list $stripe $along $flop]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  lappend ordered [lmap item $keyed { lindex $item 2 }]
}

# Chains take the bands in the order of their scan_in pins along the edge.
set ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend ports [list $chain [[[scan_port scan_in\[$chain\]] getBBox] yMin]]
}
set port_order [lmap item [lsort -integer -index 1 $ports] { lindex $item 0 }]

# ----------------------------------------------------------------------------
# Clock groups
# ----------------------------------------------------------------------------
# Within a chain the flops of one clock stay together in path order, so that
# a chain changes clock at most once per extra clock. The clock of the band's
# last flop comes last, so the chain still ends on the port side. A chain
# never ends on the first stage of a synchronizer: that flop is moved one
# place back.
set chains [lrepeat $scan_chains {}]
set displaced {}
foreach band $ordered port $port_order {
  set clocks {}
  foreach flop [lreverse $band] { dict lappend clocks [lindex $flop 1] $flop }
  set groups [lreverse [lmap group [dict values $clocks] { lreverse $group }]]
  set last [lindex $groups end]
  for {set index [expr {[llength $last] - 1}]} {$index > 0} {incr index -1} {
    set name [plain_name [lindex $last $index 0]]
    if {![string match $sync_first_stage $name]} break
    set last [lreplace $last $index-1 $index [lindex $last $index] [lindex $last $index-1]]
  }
  lset groups end $last

  # A last clock group that holds first stages only can't end the chain, and
  # can't stand before another clock's group either, since a first stage may
  # feed no lockup latch. Its flops join the same clock's group of another
  # chain, ahead of that group's first flop. The top's grade placement left
  # one band whose last group was a lone first stage.
  # Where the group still ends on a first stage, its first stages go to the
  # group's front, since two of them can stand together at its end.
  set firsts {}
  set others {}
  foreach flop $last {
    if {[string match $sync_first_stage [plain_name [lindex $flop 0]]]} {
      lappend firsts $flop
    } else {
      lappend others $flop
    }
  }
  set lone [expr {![llength $others]}]
  if {!$lone && [string match $sync_first_stage [plain_name [lindex $last end 0]]]} {
    set last [concat $firsts $others]
    lset groups end $last
  }
  if {$lone && [llength $groups] > 1} {
    lappend displaced {*}$last
    set groups [lrange $groups 0 end-1]
  } elseif {[string match $sync_first_stage [plain_name [lindex $last end 0]]]} {
    utl::error FLW 53 "chain $port ends on a synchronizer's first stage"
  }
  lset chains $port $groups
}
foreach flop $displaced {
  set clock [lindex $flop 1]
  set placed 0
  for {set port 0} {$port < $scan_chains && !$placed} {incr port} {
    set groups [lindex $chains $port]
    for {set index 0} {$index < [llength $groups]} {incr index} {
      set group [lindex $groups $index]
      if {[lindex $group 0 1] ne $clock} continue
      lset groups $index [linsert $group 0 $flop]
      lset chains $port $groups
      set placed 1
      utl::info FLW 106 "[plain_name [lindex $flop 0]] joins chain $port ahead of its clock's flops"
      break
    }
  }
  if {!$placed} { utl::error FLW 53 "no chain has a group of [plain_name [lindex $flop 0]]'s clock" }
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
set lengths [lmap groups $chains { llength [concat {*}$groups] }]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest > $scan_chain_limit} {
  utl::error FLW 54 "a chain of $longest flops exceeds $scan_chain_limit"
}
if {100.0 * ($longest - $shortest) / $longest > $scan_balance_pct} {
  utl::error FLW 55 "chains of $shortest to $longest flops are not within $scan_balance_pct%"
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# The synthesized scan_out ports share one tie net, so each port is taken off
# it and gets a net of its own.
set outputs {}
set removed 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [scan_port scan_out\[$chain\]]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getBTerms]] == 0} { incr removed [release_tie $old] }
  }
  lappend outputs $bterm
}
foreach bterm $outputs {
  if {[$bterm getNet] ne "NULL"} { utl::error FLW 57 "[$bterm getName] is still connected" }
}

set report [open $out/scan_chains.txt w]
puts $report [format "%-6s %-14s %-14s %s" chain in out length]
set latches 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set data [[scan_port scan_in\[$chain\]] getNet]
  set listing {}
  set previous ""
  foreach group [lindex $chains $chain] {

    # A latch between clocks sits beside the flop that it feeds, so that the
    # long wire between the groups lies before the latch, where the launching
    # clock's low phase gives it time, and not on the path into the other
    # clock.
    if {$previous ne ""} {
      set name scan_lockup_${chain}_$latches
      set data [lockup_latch $name $data [[$previous findITerm CLK] getNet] [lindex $group 0 0]]
      lappend listing "  latch $name"
      incr latches
    }
    foreach flop $group {
      lassign $flop inst clock
      connect_scan_data $inst $data
      set data [output_net $inst Q]
      lappend listing "  flop  [plain_name $inst] $clock"
      set previous $inst
    }
  }

  # The partition's chains end in a latch, which the top's retiming flop
  # follows. The top's own chains end on their last flop.
  if {$scan_end_latch} {
    set name scan_lockup_$chain
    set data [lockup_latch $name $data [[$previous findITerm CLK] getNet] $previous]
    lappend listing "  latch $name"
    incr latches
  }
  if {[$block findNet scan_out\[$chain\]] ne "NULL"} {
    utl::error FLW 58 "a net named scan_out\[$chain\] remains"
  }

  # A last flop that drives a port already reaches scan_out through a buffer,
  # so that no net carries two ports.
  if {[llength [$data getBTerms]]} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] \
      scan_out_buffer_$chain]
    [$buffer findITerm A] connect $data
    set data [odb::dbNet_create $block scan_out_buffer_$chain]
    [$buffer findITerm X] connect $data
    lassign [$previous getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    if {[$previous getGroup] ne "NULL"} { [$previous getGroup] addInst $buffer }
  }
  $data rename scan_out\[$chain\]
  [lindex $outputs $chain] connect $data

  puts $report [format "%-6d %-14s %-14s %d" $chain scan_in\[$chain\] scan_out\[$chain\] \
    [lindex $lengths $chain]]
  puts $report [join $listing \n]
}

# Partition chains pass through the top's retiming flops, whose scan data is
# the partition's scan_out, the same net as their data input.
foreach inst $retimed {
  connect_scan_data $inst [[$inst findITerm D] getNet]
}
if {[llength $retimed]} {
  set listing [file join $partition scan_chains.txt]
  set lengths_below {}
  if {[file exists $listing]} {
    set handle [open $listing]
    foreach line [split [read $handle] \n] {
      if {[regexp {^(\d+)\s+scan_in\S*\s+scan_out\S*\s+(\d+)} $line -> index length]} {
        dict set lengths_below $index $length
      }
    }
    close $handle
  }
  set rows {}
  foreach inst $retimed {
    set source ""
    set bit ""
    foreach iterm [[[$inst findITerm D] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [plain_name [$iterm getInst]]
        regexp {\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit
      }
    }
    set index -1
    foreach bterm [[[$inst findITerm Q] getNet] getBTerms] {
      regexp {\[(\d+)\]$} [$bterm getName] -> index
    }
    if {$index < 0 || ![dict exists $lengths_below $bit]} {
      utl::error FLW 59 "[plain_name $inst] is not between a partition chain and a scan_out port"
    }
    set length [expr {[dict get $lengths_below $bit] + 1}]
    lappend rows [list $index $source $bit $length [plain_name $inst] \
      [clock_root [[$inst findITerm CLK] getNet]]]
  }
  foreach row [lsort -integer -index 0 $rows] {
    lassign $row index source bit length name clock
    puts $report [format "%-6d %-14s %-14s %s" $index scan_in\[$index\] scan_out\[$index\] $length]
    puts $report "  chain $source $bit"
    puts $report "  flop  $name $clock"
  }
}
close $report

# ----------------------------------------------------------------------------
# Released ties
# ----------------------------------------------------------------------------
dict for {name net} $released {
  incr removed [release_tie $net]
}

utl::info FLW 56 "[llength $chains] chains of $shortest to $longest flops, $latches lockup latches,\
  [llength $retimed] retiming flops, $removed ties removed"
