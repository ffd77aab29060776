# ============================================================================
# scan_chains.tcl : chain listing against the stitched database
# ============================================================================
# openroad -no_init -exit scripts/scan_chains.tcl, with LEVEL, ODB and OUTDIR
# in the environment. SPOIL=1 swaps the scan data of two flops of chain 0 in
# memory first.

set level  $::env(LEVEL)
set odb    $::env(ODB)
set outdir $::env(OUTDIR)
set spoil  [expr {[info exists ::env(SPOIL)] && $::env(SPOIL)}]
set settings_suffix [expr {[info exists ::env(SETTINGS_SUFFIX)] ? $::env(SETTINGS_SUFFIX) : ""}]
foreach {name value} [list FLOW_LEVEL $level$settings_suffix BUILD_DIR build/$level PARTITION_DIR build/quadrant \
                        SDC_DIR constraints] {
  if {![info exists ::env($name)]} { set ::env($name) $value }
}
source flow/util.tcl
file mkdir $outdir
set failures 0
set passes   0

proc judge {ok name detail} {
  if {$ok} {
    incr ::passes
    puts [format "PASS %-26s %s" $name $detail]
  } else {
    incr ::failures
    puts [format "FAIL %-26s %s" $name $detail]
  }
}

proc stop {message} {
  puts "FAIL $message"
  puts "scan chain check: could not run"
  exit 1
}

# ----------------------------------------------------------------------------
# Listings
# ----------------------------------------------------------------------------
# A chain row gives index, ports and length. Its elements follow, one a line:
# flop NAME CLOCK, latch NAME, or chain PARTITION BIT for a partition's chain.
proc read_listing {file} {
  if {![file exists $file]} { stop "no $file" }
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  if {![regexp {^chain\s+in\s+out\s+length\s*$} [lindex $lines 0]]} {
    stop "$file does not start with the chain header"
  }
  set chains {}
  set index ""
  foreach line [lrange $lines 1 end] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^(\d+)\s+(scan_in\[\d+\])\s+(scan_out\[\d+\])\s+(\d+)\s*$} $line -> index in out length]} {
      if {[dict exists $chains $index]} { stop "chain $index is listed twice in $file" }
      dict set chains $index [dict create in $in out $out length $length elements {}]
    } elseif {$index ne "" && [regexp {^  (flop)  (\S+) (\S+)\s*$} $line -> kind name clock]} {
      dict with chains $index { lappend elements [list flop $name] }
    } elseif {$index ne "" && [regexp {^  (latch) (\S+)\s*$} $line -> kind name]} {
      dict with chains $index { lappend elements [list latch $name] }
    } elseif {$index ne "" && [regexp {^  (chain) (\S+) (\d+)\s*$} $line -> kind name bit]} {
      dict with chains $index { lappend elements [list chain $name $bit] }
    } else {
      stop "unparsed line in $file: $line"
    }
  }
  if {![dict size $chains]} { stop "no chains in $file" }
  return $chains
}

set chains [read_listing $::env(BUILD_DIR)/scan_chains.txt]
set below {}
if {[dict size $black_boxes]} {
  set below [read_listing $::env(PARTITION_DIR)/scan_chains.txt]
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
if {![file exists $odb]} { stop "no database $odb" }
read_db $odb
set block [ord::get_db_block]

set by_name {}
foreach inst [$block getInsts] { dict set by_name [plain_name $inst] $inst }

proc find_listed {name} {
  if {[dict exists $::by_name $name]} { return [dict get $::by_name $name] }
  return NULL
}

# Buffers and delay cells from repair and hold fixing pass scan data on.
proc passes_data {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc output_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return NULL }
  return [$iterm getNet]
}

# Scan data inputs that a net reaches through buffers, as {instance pin}, and
# the ports that it reaches
proc reached {net} {
  set sinks {}
  set ports {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [$inst getMaster]
      if {$pin eq "SCD"} {
        lappend sinks [list $inst $pin]
      } elseif {$pin eq "D" && [string match sg13g2_dl* [$master getName]]} {
        lappend sinks [list $inst $pin]
      } elseif {[$master isBlock] && [string match scan_in* $pin]} {
        lappend sinks [list $inst $pin]
      } elseif {[passes_data $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return [list $sinks $ports]
}

proc describe {sinks} {
  if {![llength $sinks]} { return "nothing" }
  return [join [lmap sink [lrange $sinks 0 2] { format "%s/%s" [plain_name [lindex $sink 0]] [lindex $sink 1] }] ", "]
}

# ----------------------------------------------------------------------------
# Spoiled copy
# ----------------------------------------------------------------------------
if {$spoil} {
  set flops {}
  foreach element [dict get $chains [lindex [dict keys $chains] 0] elements] {
    if {[lindex $element 0] eq "flop"} { lappend flops [find_listed [lindex $element 1]] }
  }
  set first  [[lindex $flops 1] findITerm SCD]
  set second [[lindex $flops 2] findITerm SCD]
  set first_net  [$first getNet]
  set second_net [$second getNet]
  $first disconnect
  $second disconnect
  $first connect $second_net
  $second connect $first_net
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
# Each chain is walked from its scan_in port: the data must reach exactly the
# next listed element, and from the last one its scan_out port.
set listed {}
set lengths {}
set report [open $outdir/scan_chains.txt w]
puts $report [format "%-6s %-10s %8s %8s %8s  %s" chain kind flops latches listed order]
dict for {index chain} $chains {
  set flops 0
  set latches 0
  set fault ""
  set kind own
  set steps {}
  foreach element [dict get $chain elements] {
    lassign $element type name bit
    dict set listed $name 1
    set inst [find_listed $name]
    set master [expr {$inst eq "NULL" ? "" : [[$inst getMaster] getName]}]
    switch $type {
      flop {
        incr flops
        lappend steps [list $inst SCD Q $name]
        if {![string match sg13g2_sdf* $master]} { lappend fault "$name is no scan flop in the database" }
      }
      latch {
        incr latches
        lappend steps [list $inst D Q $name]
        if {![string match sg13g2_dl* $master]} { lappend fault "$name is no latch in the database" }
      }
      chain {
        set kind partition
        lappend steps [list $inst "scan_in\[$bit\]" "scan_out\[$bit\]" $name]
        if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} { lappend fault "$name is no partition in the database" }
        if {[dict exists $below $bit]} {
          incr flops [dict get $below $bit length]
        } else {
          lappend fault "the partition lists no chain $bit"
        }
      }
    }
  }
  if {$flops != [dict get $chain length]} {
    lappend fault "$flops flops counted, [dict get $chain length] listed"
  }

  if {![llength $fault]} {
    set in [$block findBTerm [dict get $chain in]]
    set net [expr {$in eq "NULL" ? "NULL" : [$in getNet]}]
    foreach step $steps {
      lassign $step inst pin output name
      lassign [reached $net] sinks ports
      if {[llength $sinks] != 1 || [lindex $sinks 0 0] ne $inst || [lindex $sinks 0 1] ne $pin} {
        lappend fault "data before $name/$pin reaches [describe $sinks]"
        break
      }
      set net [output_of $inst $output]
    }
  }
  if {![llength $fault]} {
    lassign [reached $net] sinks ports
    if {[llength $sinks] || [dict get $chain out] ni $ports} {
      lappend fault "the last element reaches [describe $sinks] and ports [expr {[llength $ports] ? $ports : {none}}]"
    }
  }

  set detail [expr {[llength $fault] ? [join [lrange $fault 0 2] "; "] : "$flops flops, $latches latches, in order"}]
  judge [expr {![llength $fault]}] chain_$index $detail
  dict lappend lengths $kind $flops
  puts $report [format "%-6s %-10s %8d %8d %8d  %s" $index $kind $flops $latches [dict get $chain length] \
    [expr {[llength $fault] ? $detail : "as listed"}]]
}
close $report

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------
# Every scan flop is on a chain, or among the level's skipped registers.
set stray {}
set skipped 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set name [plain_name $inst]
  if {[dict exists $listed $name]} continue
  set excused 0
  foreach pattern $scan_skipped { if {[string match $pattern $name]} { set excused 1 } }
  if {$excused} { incr skipped } else { lappend stray $name }
}
judge [expr {[llength $stray] == 0}] chain_coverage \
  "[dict size $listed] listed elements, $skipped scan flops skipped\
   ([expr {[llength $scan_skipped] ? $scan_skipped : {none}}]), [llength $stray] on no chain [lrange $stray 0 3]"

# ----------------------------------------------------------------------------
# Length and balance
# ----------------------------------------------------------------------------
# The level's own chains are balanced together. Chains through a partition
# carry its balance, so they are compared among themselves.
set all {}
dict for {kind group} $lengths {
  set longest  [tcl::mathfunc::max {*}$group]
  set shortest [tcl::mathfunc::min {*}$group]
  set spread [expr {100.0 * ($longest - $shortest) / $longest}]
  judge [expr {$longest <= $scan_chain_limit}] length_$kind \
    "[llength $group] chains, longest $longest flops, limit $scan_chain_limit"
  judge [expr {$spread <= $scan_balance_pct}] balance_$kind \
    [format "%d to %d flops, %.2f%% apart, limit %.0f%%" $shortest $longest $spread $scan_balance_pct]
  lappend all {*}$group
}
if {[dict size $lengths] > 1} {
  set longest  [tcl::mathfunc::max {*}$all]
  set shortest [tcl::mathfunc::min {*}$all]
  puts [format "all %d chains: %d to %d flops, %.1f%% apart (shift length %d)" [llength $all] \
    $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}] $longest]
}

puts "scan chain check: $passes passed, $failures failed"
if {$failures} { exit 1 }
