# ============================================================================
# eco_top.tcl : the grade top's ECO round, eco_guarded.tcl on the grade's body
# ============================================================================

# The round is flow/eco_guarded.tcl's, which release 1.1 reads as it is, with
# the body of flow/grade/eco.tcl in place of flow/eco.tcl: macro pin nets
# keep their wires, and setup is repaired up to a margin.
#
# The port delays count from the register nearest the mean clock arrival
# (the SDC helper's at_mean_arrival), which is chosen when the constraints are
# read. A flow session reads them before the extracted parasitics, so its
# register sits off the extracted mean: on the fourth top run 0.29 ns early at
# the slow corner, and capture setup from feature_ready read +0.247 ns here and
# -0.101 ns at sign-off. flow/util.tcl, which sets that order, is release
# 1.1's, so the margin covers the offset on the input ports.
set eco_setup_margin 0.30

rename source eco_top_source
proc source {file args} {
  if {$file eq "flow/eco.tcl"} { set file flow/grade/eco.tcl }
  uplevel 1 [list eco_top_source $file {*}$args]
}
eco_top_source flow/eco_guarded.tcl
