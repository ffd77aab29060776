# ============================================================================
# abstract.tcl : hand-off abstract and netlists of one level
# ============================================================================

source flow/util.tcl
source flow/handoff/views.tcl
set_thread_count $::env(HANDOFF_THREADS)
set handoff $::env(HANDOFF_DIR)

# Neither the abstract nor the netlists depend on the mode, so the top reads
# the partition's functional view.
read_handoff_views slow func
read_db $out/final.odb

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# The antenna diodes stay in both netlists, so that they match the layout and
# the extracted parasitics, which name the diodes' pins.
write_verilog -remove_cells $fill_cells $handoff/$top_module.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $handoff/${top_module}_pg.v

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
set lef_file $handoff/$top_module.lef
write_abstract_lef -bloat_occupied_layers $lef_file

# Antenna areas of the library pins, from the LEF files that the level reads
proc pin_antenna {files} {
  set areas {}
  foreach file $files {
    set handle [open $file]
    set macro ""
    set pin ""
    foreach line [split [read $handle] \n] {
      set words [regexp -all -inline {\S+} $line]
      switch -- [lindex $words 0] {
        MACRO { set macro [lindex $words 1] }
        PIN   { set pin [lindex $words 1] }
        ANTENNAGATEAREA - ANTENNADIFFAREA {
          set key [expr {[lindex $words 0] eq "ANTENNAGATEAREA" ? "gate" : "diff"}]
          set value [lindex $words 1]
          if {[dict exists $areas $macro $pin $key]} {
            set value [expr {max($value, [dict get $areas $macro $pin $key])}]
          }
          dict set areas $macro $pin $key $value
        }
      }
    }
    close $handle
  }
  return $areas
}

set library_lefs [list $cell_lef {*}[lmap name $macros { string cat $sram_lef/$name.lef }]]
foreach name [dict keys $black_boxes] { lappend library_lefs $partition/$name.lef }
set library_areas [pin_antenna $library_lefs]

# Each signal pin carries the gate and diffusion area that its net reaches
# inside the level, on the pin's own layer.
set block [ord::get_db_block]
set pin_lines {}
set unknown {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
  set layer ""
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { set layer [[$box getTechLayer] getName] }
  }
  set gate 0.0
  set diff 0.0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set key [list [$master getName] [[$iterm getMTerm] getName]]
    if {![dict exists $library_areas {*}$key]} {
      if {![$master isFiller]} { dict set unknown [$master getName] 1 }
      continue
    }
    set areas [dict get $library_areas {*}$key]
    if {[dict exists $areas gate]} { set gate [expr {$gate + [dict get $areas gate]}] }
    if {[dict exists $areas diff]} { set diff [expr {$diff + [dict get $areas diff]}] }
  }
  set lines {}
  if {$diff > 0} { lappend lines [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $diff $layer] }
  if {$gate > 0} {
    lappend lines "    ANTENNAMODEL OXIDE1 ;"
    lappend lines [format "    ANTENNAGATEAREA %.4f LAYER %s ;" $gate $layer]
  }
  if {![llength $lines]} { utl::error FLW 96 "pin [$bterm getName] reaches no gate and no diffusion" }
  dict set pin_lines [$bterm getName] $lines
}
if {[dict size $unknown]} {
  utl::warn FLW 97 "no antenna areas for the pins of [join [dict keys $unknown] {, }]"
}

# The areas go in after each pin's USE statement.
set handle [open $lef_file]
set text [read $handle]
close $handle
set result {}
set pin ""
set added 0
foreach line [split [string trimright $text \n] \n] {
  lappend result $line
  if {[regexp {^  PIN (\S+)} $line -> name]} { set pin $name }
  if {[regexp {^    USE (SIGNAL|CLOCK) ;} $line] && [dict exists $pin_lines $pin]} {
    lappend result {*}[dict get $pin_lines $pin]
    incr added
  }
}
if {$added != [dict size $pin_lines]} {
  utl::error FLW 98 "antenna areas placed on $added of [dict size $pin_lines] signal pins"
}
set handle [open $lef_file w]
puts $handle [join $result \n]
close $handle
utl::info FLW 99 "$top_module.lef: antenna areas on $added signal pins"
