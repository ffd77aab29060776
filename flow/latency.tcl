# ============================================================================
# latency.tcl : clock latency of pins, partition views and boundaries
# ============================================================================

# A clock pin's latency is the arrival of its clock's rising source edge,
# midway between the early and the late path, which takes out most of the 5%
# derate of the constraints. The result is a dict from {clock corner} to the
# latency in ns. Path tags read "index corner edge+side clock edge (clock
# prop)".
proc clock_pin_latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach transition {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ [v^](min|max) unclocked } [$path tag]]} continue
        if {![regexp {^\S+ (\S+) [v^](?:min|max) (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] \
              -> corner clock edge how]} {
          $paths finish
          error "unparsed path tag at [get_full_name $pin]: [$path tag]"
        }
        if {$how eq "ideal"} { error "[get_full_name $pin] has an ideal clock $clock" }
        if {$edge ne "^"} continue
        set latency [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
        dict lappend found [list $clock $corner] $side $latency
      }
      $paths finish
    }
  }
  set result {}
  dict for {key values} $found {
    set early {}
    set late {}
    foreach {side value} $values { if {$side eq "min"} { lappend early $value } else { lappend late $value } }
    if {![llength $early] || ![llength $late]} {
      error "[get_full_name $pin] has no [expr {[llength $early] ? {late} : {early}}] arrival of [lindex $key 0]"
    }
    dict set result $key [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$early] + [tcl::mathfunc::max {*}$late]) / 2.0}]]
  }
  return $result
}

# A partition's latency from its clock pin to its registers, as its timing
# view gives it: the midpoint of the view's min_clock_tree_path (earliest
# register, early derate) and max_clock_tree_path (latest register, late
# derate), each the mean of rise and fall, in ns.
proc view_clock_paths {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set paths {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([-0-9.eE]+)"\);} $type]
    if {![regexp $pattern $text -> rise fall]} {
      error "$file has no $type of the clock pin"
    }
    dict set paths $type [expr {($rise + $fall) / 2.0}]
  }
  return $paths
}

proc view_clock_latency {file} {
  set paths [view_clock_paths $file]
  return [expr {([dict get $paths min_clock_tree_path] + [dict get $paths max_clock_tree_path]) / 2.0}]
}

# The top's registers that launch into a partition's functional pins or
# capture from them. Clock, reset, test and scan pins are not registered at
# the boundary and are left out.
proc boundary_registers {inst} {
  set found {}
  foreach pin [get_pins -of_objects [get_cells $inst]] {
    set port [lindex [split [get_full_name $pin] /] end]
    if {[regexp {^(clk|rst_n|test_mode|scan_en|scan_in.*|scan_out.*)$} $port]} continue
    set side [expr {[get_property $pin direction] eq "input" ? "startpoint" : "endpoint"}]
    foreach path [find_timing_paths -through $pin -path_delay max -group_path_count 64 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set cell [get_cells -of_objects [get_property $path $side]]
      if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
      dict set found [get_full_name $cell] 1
    }
  }
  set clock_pins {}
  foreach name [dict keys $found] {
    lappend clock_pins {*}[get_pins -of_objects [get_cells $name] -filter "is_clock==1"]
  }
  return $clock_pins
}
