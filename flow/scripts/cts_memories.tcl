# The tree builder puts the SRAMs on a macro tree of their own, clocked well
# ahead of the registers. Their clock pins are cut off here and hung on the
# register tree once it is built (cts_repair.tcl).
set ::memories {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  lappend ::memories $inst
  $clock_pin disconnect
}
utl::info FLW 961 "[llength $::memories] SRAM clock pins taken off the tree"
