# Two columns of three SRAMs, flush with the west and east core edges and with
# the south edge, pins facing the centre. The intake pair sits nearest the
# north edge, where the lane's pins are, and each list pair below it. The
# gap and the positions are multiples of 2.16 um, where the rows (0.27 um)
# and the M4 tracks of the SRAM pins (0.048 um) coincide.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_west [ord::dbu_to_microns [$core xMin]]
set core_east [ord::dbu_to_microns [$core xMax]]
set core_south [ord::dbu_to_microns [$core yMin]]
set grid 2.16
set gap [expr {3 * $grid}]

set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_128x64"} {
    continue
  }
  if {![regexp {u_mem_([iab])([01])\W+u_macro$} [$inst getName] -> role column]} {
    utl::error FLW 911 "unexpected SRAM [$inst getName]"
  }
  dict set memories $role$column $inst
}
if {[dict size $memories] != 6} {
  utl::error FLW 912 "expected six SRAMs, found [dict size $memories]"
}

set master [[dict get $memories i0] getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set bottom [expr {ceil($core_south / $grid) * $grid}]
set west_x $core_west
set east_x [expr {floor(($core_east - $width) / 0.054 + 1e-6) * 0.054}]

foreach column {0 1} x [list $west_x $east_x] orientation {MY R0} {
  set y $bottom
  foreach role {b a i} {
    set inst [dict get $memories $role$column]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set y [expr {$y + $height + $gap}]
  }
}
