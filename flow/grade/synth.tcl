# ============================================================================
# synth.tcl : Yosys synthesis to the slow Liberty, lane registers kept apart
# ============================================================================

source flow/settings/common.tcl
source flow/settings/$::env(FLOW_LEVEL).tcl
set out     $::env(BUILD_DIR)
set rtl_dir $::env(RTL_DIR)
yosys -import

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set cells      [cell_liberty slow]
set macro_libs [macro_liberty slow $macros]
read_liberty -lib $cells
foreach file [macro_liberty slow $all_macros] { read_liberty -lib $file }

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------
proc rtl_files {groups} {
  set files {}
  foreach group $groups {
    lappend files {*}[lsort [glob -nocomplain $::rtl_dir/$group/*.v $::rtl_dir/$group/*.sv]]
  }
  return $files
}

# A partition is elaborated alone and kept as a black box with its ports, so
# that the top's instances carry no parameters.
dict for {name groups} $black_boxes {
  read_slang --threads $threads --top $name {*}[rtl_files $groups]
  blackbox $name
}
read_slang --threads $threads --top $top_module {*}[rtl_files $rtl_groups]
hierarchy -check -top $top_module

# Immediate assertions are for simulation only
chformal -remove

# Wires that must survive as nets, for the placement guides
foreach wire $kept_wires { setattr -set keep 1 $wire }

# ----------------------------------------------------------------------------
# Generic synthesis, flat within the level
# ----------------------------------------------------------------------------
synth -flatten -top $top_module -run :fine

# Equal registers of the lanes hold the same event, and merging them left one
# register driving all four lanes across the partition. The registers that
# match kept_registers are mapped from the memories first and then kept, so
# that each lane keeps its own copy beside its bank.
memory_map
foreach pattern $kept_registers {
  setattr -set keep 1 c:$pattern t:\$*dff* %i
}
synth -top $top_module -run fine:check

# Flops take the name of the wire they drive, so that equivalence and the
# constraints find the same register in every run.
splitnets -driver
yosys rename -wire -suffix _reg {t:$_*DFF*} {t:$_*DLATCH*} {t:$_SR_*}

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
set excluded {}
foreach name $dont_use { lappend excluded -dont_use $name }
dfflibmap -liberty $cells {*}$excluded
opt -purge

# Delay-driven mapping at the clock period. ABC's closing buffering pass is
# left out, because repair_design buffers after placement, where the wires
# are known.
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle
set script $out/abc.script
set handle [open $script w]
puts $handle [join [list \
  strash "&get -n" "&fraig -x" "&put" scorr dc2 strash \
  "&get -n" "&dch -f" "&nf -D $clock_period_ps" "&put" \
  "upsize -D $clock_period_ps" "dnsize -D $clock_period_ps" "stime -p"] \n]
close $handle
abc -D $clock_period_ps -liberty $cells {*}$excluded -constr $constraints -script $script

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
opt_clean -purge

# ----------------------------------------------------------------------------
# Checks and netlist
# ----------------------------------------------------------------------------
tee -o $out/synth_check.txt check -mapped
set report_libs [list -liberty $cells]
foreach file $macro_libs { lappend report_libs -liberty $file }
tee -o $out/synth_stat.txt stat {*}$report_libs
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
