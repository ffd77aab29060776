# ============================================================================
# top_repair.tcl : the top's ECO on sign-off's cell views
# ============================================================================
# One session on a routed top database ($FLOW_FROM.odb, extracted before by
# flow/extract.tcl in a session of its own), written as $FLOW_TO.odb. It
# reads the standard cells' Liberty that sign-off reads (revision 0.1.3 in
# the flow scripts' platform), the partition's views of the level, and the
# extracted wires with sign-off's capacitance scale by corner. Its repairs
# are set by level in the table below:
#
#   tie_reach     On a tie net with a macro pin, each cell or macro whose
#                 pins lie farther than this (um) from the tie gets a tie of
#                 its own beside them; a tie left without loads is taken
#                 out. Release 1.5's top had one tie's net run 2.9 mm from
#                 the event FIFO to the window buffer, whose pins then saw
#                 a slew of 0.383 ns at the fast corner, against 0.38.
#   chain_heads   Registers that take their clock from the nearest net up
#                 their tree with room under the fanout limit.
#   setup_repair  {mode margin}: setup is repaired in that mode up to that
#                 margin (ns); empty for none. The session reads that mode's
#                 constraints, or the functional mode's without it.
#   hold_margin   Hold is repaired to this margin (ns) in the session's
#                 mode; empty for none. The functional mode times every
#                 register-to-register path of the other modes too.
#
# Every cell of the start keeps its place: only new and resized cells are
# legalised, and only nets with a changed pin are routed again. A rerouted net
# that breaks the antenna rules takes diodes, and its nets are routed again.

source eco/util.tcl
set source $::env(FLOW_FROM)
set target $::env(FLOW_TO)

set repairs {
  sparse_conv {
    tie_reach    400.0
    chain_heads  {u_router.port[2].event_word[27]_reg}
    hold_margin  0.08
    setup_repair {}
  }
  sparse_conv_111 {
    tie_reach    {}
    chain_heads  {}
    hold_margin  {}
    setup_repair {capture 0.35}
  }
}
if {![dict exists $repairs $::env(FLOW_LEVEL)]} {
  utl::error FLW 110 "top_repair.tcl has no repairs for level $::env(FLOW_LEVEL)"
}
dict with repairs $::env(FLOW_LEVEL) {}

# Sign-off's cell Liberty, as the grade's settings read it
proc cell_liberty {corner} {
  lassign [dict get $::corner_suffix $corner] cells macros
  return $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells.lib
}

read_corner_views $repair_corners
read_db $out/$source.odb
set_dont_use [get_lib_cells $resize_dont_use]
set ::clock_tree_built 1
set_thread_count $route_threads
set block [ord::get_db_block]

proc read_wires {} {
  estimate_parasitics -placement
  foreach corner $::repair_corners { read_spef -corner $corner $::out/${::source}_$corner.spef }
}

proc report_slack {label} {
  foreach corner $::repair_corners {
    utl::info FLW 111 [format "%s, %s at %s: setup %.4f ns, hold %.4f ns" $label $::mode $corner \
      [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
  }
}

set_layers
remove_fillers
global_route -start_incremental

# Cells, places and signal nets of the start
set before {}
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend nets [$net getName] }
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}
set touched {}

# ----------------------------------------------------------------------------
# Ties beside far macros
# ----------------------------------------------------------------------------
proc distance {a b} { expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])} }

if {$tie_reach ne ""} {
  set reach [dbu $tie_reach]
  set count 0
  set removed_ties {}
  set diode [[ord::get_db] findMaster $antenna_diode]
  foreach cell [list [lindex $tie_high 0] [lindex $tie_low 0]] port [list [lindex $tie_high 1] [lindex $tie_low 1]] {
    set master [[ord::get_db] findMaster $cell]
    foreach tie [$block getInsts] {
      if {[$tie getMaster] ne $master} continue
      set net [[$tie findITerm $port] getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]]} continue
      set origin [iterm_center [$tie findITerm $port]]
      set groups {}
      set macro 0
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $tie} continue
        dict lappend groups [[$iterm getInst] getName] $iterm
        if {[[[$iterm getInst] getMaster] isBlock]} { set macro 1 }
      }
      if {!$macro} continue
      set kept 0
      dict for {name iterms} $groups {
        set x 0; set y 0
        foreach iterm $iterms { lassign [iterm_center $iterm] px py; incr x $px; incr y $py }
        set centre [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
        set length [distance $centre $origin]
        # An antenna diode stays with the wire that it guards.
        if {$length <= $reach || [[[lindex $iterms 0] getInst] getMaster] eq $diode} { incr kept; continue }
        set new [odb::dbInst_create $block $master eco_tie_$count]
        set new_net [odb::dbNet_create $block eco_tie_net_$count]
        [$new findITerm $port] connect $new_net
        foreach iterm $iterms { $iterm disconnect; $iterm connect $new_net }
        $new setLocation {*}$centre
        $new setPlacementStatus PLACED
        dict set touched [$net getName] 1
        dict set touched eco_tie_net_$count 1
        utl::info FLW 112 [format "eco_tie_%d takes %d pins of %s, %.0f um from %s" $count [llength $iterms] \
          $name [micron $length] [$tie getName]]
        incr count
      }
      # A tie left without loads goes, with its net.
      if {!$kept && [dict size $groups]} {
        lappend removed_ties [$tie getName]
        dict unset touched [$net getName]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
      }
    }
  }
  utl::info FLW 113 "$count ties added beside far loads; ties taken out: [join $removed_ties {, }]"
}

# ----------------------------------------------------------------------------
# Chain heads' clocks
# ----------------------------------------------------------------------------
# The clock pin moves up through the buffers that drive it, to the first net
# with fewer loads than the fanout limit; that net stays behind any clock
# gate that the pin was behind, since only buffers are passed.
set fanout_limit 8
foreach name $chain_heads {
  set inst NULL
  foreach candidate [$block getInsts] {
    if {[plain_name $candidate] eq $name} { set inst $candidate; break }
  }
  if {$inst eq "NULL"} { utl::error FLW 114 "no register $name" }
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  set path {}
  while {1} {
    set driver {}
    foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver [$other getInst] } }
    if {$driver eq "" || ![matches_buffer [[$driver getMaster] getName]]} {
      utl::error FLW 115 "$name: no buffer drives [$net getName] on the way up its tree"
    }
    lappend path [$driver getName]
    set net [[$driver findITerm A] getNet]
    set loads 0
    foreach other [$net getITerms] { if {[$other isInputSignal]} { incr loads } }
    if {$loads < $fanout_limit} break
  }
  dict set touched [[$iterm getNet] getName] 1
  dict set touched [$net getName] 1
  $iterm disconnect
  $iterm connect $net
  utl::info FLW 116 "$name/CLK takes [$net getName], ahead of [join $path {, }]"
}

# ----------------------------------------------------------------------------
# Wires and constraints
# ----------------------------------------------------------------------------
# The wires are read once the netlist edits are in, which the estimator
# would not follow (EST-0104); nets without extracted wires are estimated.
read_wires
# Constraints of one mode are read in a session, since a second mode's
# would add to the first's.
set mode [expr {[llength $setup_repair] ? [lindex $setup_repair 0] : "func"}]
# The constraints follow the wires, since port delays count from the
# register nearest the mean clock arrival on them, and the wires are read
# once more, since a port load set after them is timed wrongly until then.
read_constraints $mode
foreach corner $repair_corners { read_spef -corner $corner $out/${source}_$corner.spef }
report_slack "after the netlist edits"


# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
if {[llength $setup_repair]} {
  lassign $setup_repair mode margin
  repair_timing -setup -setup_margin $margin -skip_pin_swap {*}$eco_setup_options
}
if {$hold_margin ne ""} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0 -max_buffer_percent $hold_buffer_percent
}
report_slack "estimated after the repair"

# ----------------------------------------------------------------------------
# Legalisation and routing
# ----------------------------------------------------------------------------
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  } else {
    incr changed
  }
}
utl::info FLW 117 "$changed cells added or resized"
global_connect
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# Every net on a cell that was added, resized or moved loses its wires.
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
    if {$master eq [[$inst getMaster] getName]} { incr moved }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] 1 }
  }
}
if {$moved} { utl::error FLW 118 "$moved cells of the start moved in legalisation" }
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL" && ($tie_reach eq "" || $name ni $removed_ties)} {
    utl::error FLW 119 "cell $name of the start was removed"
  }
}
filler_placement $fill_cells
reroute_nets [dict keys $touched]

# A rerouted net that breaks the antenna rules takes diodes, with every other
# cell locked in place, and the nets on them are routed again; three passes
# at most, since a reroute can break the ratio of another net.
set antenna_passes 3
for {set pass 1} {$pass <= $antenna_passes} {incr pass} {
  check_antennas
  set nets [ant::antenna_violation_count]
  utl::info FLW 122 "antenna pass $pass after the reroute: $nets violating nets"
  if {!$nets} break
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set diodes_before [llength [get_cells -quiet -filter "ref_name == $antenna_diode" *]]
  global_route -start_incremental
  unset_dont_use [get_lib_cells $antenna_diode]
  hold_port_nets 0
  repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_margin
  hold_port_nets 1
  global_route -end_incremental
  foreach inst $locked { $inst setPlacementStatus PLACED }
  set diodes [llength [get_cells -quiet -filter "ref_name == $antenna_diode" *]]
  utl::info FLW 123 "[expr {$diodes - $diodes_before}] diodes added in pass $pass"
  check_placement -verbose
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $out/eco_drc.rpt -verbose 1 -droute_end_iter $route_iterations
  check_supplies
}
foreach name [dict keys $before] {
  set inst [$block findInst $name]
  lassign [dict get $before $name] master location
  if {$inst ne "NULL" && $master eq [[$inst getMaster] getName] && $location ne [$inst getLocation]} {
    utl::error FLW 124 "cell $name of the start moved in the antenna repair"
  }
}
write_db $out/$target.odb
check_antennas -report_file $out/${target}_antenna.rpt
if {[ant::antenna_violation_count]} {
  utl::error FLW 121 "[ant::antenna_violation_count] nets break the antenna rules after the reroute"
}

# ----------------------------------------------------------------------------
# Slack as rerouted
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
set spef $out/${target}_repair.spef
write_spef $spef
set handle [open $spef]
set text [read $handle]
close $handle
foreach corner $repair_corners {
  set scale [dict get {slow 1.12 fast 0.88} $corner]
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
    utl::error FLW 120 "$spef has no capacitance unit of 1 PF to scale"
  }
  set handle [open $spef w]
  puts -nonewline $handle $scaled
  close $handle
  read_spef -corner $corner $spef
}
file delete $spef
report_slack "extracted after the reroute"
