# ============================================================================
# abstract.tcl : partition LEF abstract for the top
# ============================================================================

source flow/util.tcl
read_checkpoint placed
write_abstract_lef -bloat_occupied_layers $out/$top_module.lef
