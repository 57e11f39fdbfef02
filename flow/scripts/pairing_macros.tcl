# M0 above and M1 below the middle of the east edge, flush with that edge,
# pins facing west towards the logic. The gap between them holds the pair
# output pins and their registers. Positions are multiples of 2.16 um, where
# the rows (0.27 um) and the M4 tracks of the SRAM pins (0.048 um) coincide.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_east [ord::dbu_to_microns [$core xMax]]
set middle [ord::dbu_to_microns [expr {([$core yMin] + [$core yMax]) / 2}]]
set grid 2.16
set gap [expr {8 * $grid}]

set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  if {![regexp {u_mem_m([01])\W+u_macro$} [$inst getName] -> mate]} {
    utl::error FLW 921 "unexpected SRAM [$inst getName]"
  }
  dict set memories $mate $inst
}
if {[dict size $memories] != 2} {
  utl::error FLW 922 "expected two SRAMs, found [dict size $memories]"
}

set master [[dict get $memories 0] getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set x [expr {floor(($core_east - $width) / 0.054 + 1e-6) * 0.054}]
set upper_y [expr {ceil(($middle + $gap / 2) / $grid) * $grid}]
set lower_y [expr {floor(($middle - $gap / 2 - $height) / $grid) * $grid}]

place_macro -macro_name [[dict get $memories 0] getName] -location [list $x $upper_y] -orientation R0
place_macro -macro_name [[dict get $memories 1] getName] -location [list $x $lower_y] -orientation R0
