# ============================================================================
# sparse_conv_111.tcl : floorplan of the 111 MHz grade, as release 1.1
# ============================================================================

source flow/floorplan/sparse_conv.tcl

# ----------------------------------------------------------------------------
# Tie groups
# ----------------------------------------------------------------------------
# Release 1.1 shares each tie among up to eight loads in order of guide and
# name, so one tie served the window buffer's mask pins at the south end of
# the spine and the FIFO's at the north end, 2.7 mm apart, and its slew at
# the FIFO reached 0.406 ns against 0.38 at the fast corner. The grade's tie
# groups never span two instances where one is a macro. floorplan.tcl calls
# tie_in_groups after this script, so this definition replaces util.tcl's.
proc tie_in_groups {cell port size} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set loads {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} continue
    set net [[$inst findITerm $port] getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        set group [[$iterm getInst] getGroup]
        set key [list [expr {$group eq "NULL" ? "" : [$group getName]}] \
          [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        lappend loads [list $key $iterm]
        $iterm disconnect
      }
      # A tie that drives a port keeps it.
      if {[llength [$net getBTerms]]} continue
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
  }
  set ties 0
  set count 0
  set current ""
  set owner ""
  foreach load [lsort -index 0 $loads] {
    lassign $load key iterm
    lassign $key guide name
    set inst [$iterm getInst]
    set apart [expr {$owner ne "" && $name ne [$owner getName] &&
                     ([[$inst getMaster] isBlock] || [[$owner getMaster] isBlock])}]
    if {$count == $size || $guide ne $current || $ties == 0 || $apart} {
      set tie [odb::dbInst_create $block $master ${cell}_$ties]
      set net [odb::dbNet_create $block ${cell}_net_$ties]
      [$tie findITerm $port] connect $net
      if {$guide ne ""} { [$block findGroup $guide] addInst $tie }
      set current $guide
      set count 0
      incr ties
    }
    $iterm connect $net
    set owner $inst
    incr count
  }
  utl::info FLW 23 "$ties $cell cells tie [llength $loads] pins"
}
