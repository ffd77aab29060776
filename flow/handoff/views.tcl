# ============================================================================
# views.tcl : libraries of a hand-off session, by mode
# ============================================================================

# The partition's timing view depends on the mode, so the top reads the view
# of the mode that its session writes for, from the hand-off folder.
proc read_handoff_views {corners mode} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach name $::macros { read_lef $::sram_lef/$name.lef }
  foreach name [dict keys $::black_boxes] { read_lef $::partition/$name.lef }
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner [cell_liberty $corner]
    foreach file [macro_liberty $corner $::macros] { read_liberty -corner $corner $file }
    foreach name [dict keys $::black_boxes] {
      read_liberty -corner $corner $::partition/${name}_${mode}_$corner.lib
    }
  }
}
