# ============================================================================
# breakdown.tcl : where a level's workload power goes
# ============================================================================
# Reads the design, parasitics and workload activity of a finished sign-off
# run (its power folder's session script) and writes, per instance, its class
# and clock group with internal, switching and leakage power (instances.tsv),
# the clock-pin part of each register's internal power with every other pin
# of the register held still (clock_pins.tsv), and each clock gate's enable
# duty and gated clock rate (gates.tsv). breakdown.py sums them.
#
# Inputs (environment): SIGNOFF_RUN  a sign-off run folder
#                       OUT          the folder to write into
# ============================================================================

set run $::env(SIGNOFF_RUN)
set out $::env(OUT)
file mkdir $out

# The sign-off session's inputs, from the first lines of its own script
set script $run/power/power.tcl
if {![file exists $script]} { puts "ERROR no power session in $run"; exit 1 }
namespace eval ::so {}
set handle [open $script]
set found 0
foreach line [split [read $handle] \n] {
  if {[regexp {^set ::so::(libs|odb|spef|annotate|here) } $line]} { eval $line; incr found }
}
close $handle
if {$found != 5} { puts "ERROR $script gave $found of the 5 session inputs"; exit 1 }

foreach lib $::so::libs { read_liberty $lib }
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
set here [pwd]
cd $::so::here
source ports.sdc
cd $here
source $::so::annotate

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
proc is_register {master} { regexp {^sg13g2_(s?dfr|sdf|dff|dl[lh]|edf)} $master }
proc is_gate {master}     { regexp {^sg13g2_s?lgcp} $master }
proc is_repeater {master} { regexp {^sg13g2_(buf|inv|dlygate)} $master }
proc is_physical {master} { regexp {^sg13g2_(fill|decap|antenna|tie)} $master }

# The clock network: from each clock port through repeaters and clock gates
# to register and macro clock pins. Each register takes the name of the
# nearest clock gate above it, or of the port.
set tree  [dict create]
set group [dict create]
set queue {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[lsearch -exact {clk rclk tck} $name] < 0} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  lappend queue [list $net $name]
}
set seen [dict create]
set raw_names [dict create]
while {[llength $queue]} {
  lassign [lindex $queue 0] net owner
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set iname  [string map {\\ {}} [$inst getName]]
    if {[is_gate $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      dict set tree $iname gate
      dict set raw_names $iname [$inst getName]
      dict set group $iname $owner
      foreach o [$inst getITerms] {
        if {[$o getIoType] eq "OUTPUT" && [$o getNet] ne "NULL"} { lappend queue [list [$o getNet] $iname] }
      }
    } elseif {[is_repeater $master]} {
      dict set tree $iname tree
      dict set group $iname $owner
      foreach o [$inst getITerms] {
        if {[$o getIoType] eq "OUTPUT" && [$o getNet] ne "NULL"} { lappend queue [list [$o getNet] $owner] }
      }
    } elseif {[is_register $master]} {
      dict set group $iname $owner
    }
  }
}

# ----------------------------------------------------------------------------
# Power by instance
# ----------------------------------------------------------------------------
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tclass\tgroup\tinternal_w\tswitching_w\tleakage_w"
set registers {}
set total 0.0
foreach inst [sta::network_leaf_instances] {
  set name   [string map {\\ {}} [get_full_name $inst]]
  set cell   [get_property $inst ref_name]
  set db     [sta::sta_to_db_inst $inst]
  if {[[$db getMaster] isBlock]} {
    set class [expr {[string match RM_* $cell] ? "macro" : "partition"}]
  } elseif {[dict exists $tree $name]} {
    set class [expr {[dict get $tree $name] eq "gate" ? "clock_gate" : "clock_tree"}]
  } elseif {[is_gate $cell]} {
    set class clock_gate
  } elseif {[is_register $cell]} {
    set class register
    lappend registers $inst
  } elseif {[is_physical $cell]} {
    set class physical
  } else {
    set class logic
  }
  set owner [expr {[dict exists $group $name] ? [dict get $group $name] : "-"}]
  if {$class eq "register" && $owner eq "-"} { set owner unclocked }
  set power [sta::instance_power $inst [sta::cmd_scene]]
  set total [expr {$total + [lindex $power 3]}]
  puts $table [join [list $name $cell $class $owner {*}[lrange $power 0 2]] \t]
}
close $table
puts "TOTAL_W $total"

# ----------------------------------------------------------------------------
# Clock gates: enable duty and gated clock rate
# ----------------------------------------------------------------------------
proc pin_activity {pin} {
  set a [get_property $pin activity]
  return [lrange $a 0 1]
}
set table [open $out/gates.tsv w]
puts $table "gate\tparent\tenable_duty\tgclk_per_s\tclk_per_s"
foreach name [dict keys $tree] {
  if {[dict get $tree $name] ne "gate"} continue
  set raw [dict get $raw_names $name]
  lassign [pin_activity [get_pins $raw/GATE]] - duty
  lassign [pin_activity [get_pins $raw/GCLK]] rate -
  lassign [pin_activity [get_pins $raw/CLK]] clkrate -
  puts $table [join [list $name [dict get $group $name] $duty $rate $clkrate] \t]
}
close $table

# ----------------------------------------------------------------------------
# Register clock pins: internal power with every other pin held still
# ----------------------------------------------------------------------------
# Every duty is read before any activity is set, since each change makes the
# next read propagate activity through the whole design again.
if {[catch {
set held {}
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst] {
    set port [get_property $pin lib_pin_name]
    if {[lsearch -exact {CLK GATE_N GATE} $port] >= 0} continue
    if {[get_property $pin direction] ni {input output}} continue
    lappend held $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $held { sta::set_power_pin_activity $pin 0 $duty }
set table [open $out/clock_pins.tsv w]
puts $table "instance\tclock_pin_internal_w"
foreach inst $registers {
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [lindex $power 0]] \t]
}
close $table
} error]} { puts "ERROR $error"; exit 1 }
puts "BREAKDOWN FINISHED"
