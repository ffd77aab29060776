# ============================================================================
# final.tcl : final database from the last ECO round that FLOW_FROM names
# ============================================================================

# The flow's final script reads the ECO stage's database. Release 1.4's
# partition and the grade's top end with rounds of their own after that
# stage, so the script runs with its checkpoint name replaced.
set handle [open flow/final.tcl]
set text [read $handle]
close $handle
if {![regsub {\nread_routed_checkpoint eco\n} $text "\nread_routed_checkpoint $::env(FLOW_FROM)\n" text]} {
  error "flow/final.tcl no longer reads the checkpoint eco"
}
eval $text
