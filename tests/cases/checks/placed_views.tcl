# Writes a level's placed database in the form that sign-off leaves its routed
# layout: layout/final.v and parasitics/SS.spef and FF.spef, the latter two
# estimated from placement. The flat timing script can then be run before
# routing, with figures that mean nothing beyond the script working.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
foreach flavor {RVT LVT SLVT} {
  foreach pattern {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $pattern $flavor]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram7_128x64.lib
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib
foreach view $::env(PARTITION_LIBS) {
  read_liberty $view
}
read_db $::env(PLACED_ODB)
source $platform_dir/setRC.tcl

set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
  set signals 0
  foreach term [$master getMTerms] {
    incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}

set output $::env(VIEWS_DIR)
file mkdir $output/layout $output/parasitics
write_verilog -remove_cells $physical $output/layout/final.v
estimate_parasitics -placement -spef_file $output/parasitics/SS.spef
file copy -force $output/parasitics/SS.spef $output/parasitics/FF.spef
