# ============================================================================
# extract.tcl : extracted parasitics of a routed checkpoint
# ============================================================================

source flow/util.tcl
set source $::env(FLOW_FROM)
read_views slow
read_db $out/$source.odb

# Extraction keeps its segments in the database, where the router would meet
# them, so it runs in a session of its own and leaves a SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/$source.spef

# Sign-off scales the extracted capacitance at the slow and the fast corner,
# so the repair reads a copy for each corner with the same scale.
set spef_cap_scale {slow 1.12 fast 0.88}
set handle [open $out/$source.spef]
set text [read $handle]
close $handle
foreach {corner scale} $spef_cap_scale {
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
    utl::error FLW 71 "$source.spef has no capacitance unit of 1 PF to scale"
  }
  set handle [open $out/${source}_$corner.spef w]
  puts -nonewline $handle $scaled
  close $handle
}
