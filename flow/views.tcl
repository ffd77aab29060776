# ============================================================================
# views.tcl : partition Liberty view of one corner
# ============================================================================

source flow/util.tcl
set corner $::env(FLOW_CORNER)
set source $::env(FLOW_FROM)

# One corner a session: with several loaded, every view gets the slow
# clock-to-output, which hides hold misses at the top.
read_views $corner
read_db $out/$source.odb
if {$source ne "placed"} { set ::clock_tree_built 1 }

# write_timing_model counts the port driver into every arc, so the views are
# written from the constraints without it.
rename set_driving_cell constraints_driving_cell
proc set_driving_cell {args} {}
read_constraints func
rename set_driving_cell {}
rename constraints_driving_cell set_driving_cell

# The functional mode cuts the scan ports and holds scan_en and test_mode,
# which would leave scan_in and scan_en without arcs in shift and capture, so
# the cuts and the holds are lifted for the views.
unset_path_exceptions -from [get_ports {scan_in[*]}]
unset_path_exceptions -to [get_ports {scan_out[*]}]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Extraction leaves its result in the database, which the timer does not
# read, so it comes back through a SPEF with sign-off's capacitance scale for
# the corner (as in extract.tcl).
set_layers
if {$source ne "final"} {
  estimate_parasitics -placement
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  set spef $out/views_$corner.spef
  write_spef $spef
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  set handle [open $spef]
  set text [read $handle]
  close $handle
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
    utl::error FLW 72 "views_$corner.spef has no capacitance unit of 1 PF to scale"
  }
  set handle [open $spef w]
  puts -nonewline $handle $text
  close $handle
  read_spef $spef
}
write_timing_model -library_name ${top_module}_$corner -cell_name $top_module \
  $out/${top_module}_$corner.lib
