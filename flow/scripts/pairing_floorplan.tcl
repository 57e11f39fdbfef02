source $::env(FLOW_SCRIPTS)/scan_swap.tcl
source $::env(FLOW_SCRIPTS)/top_geometry.tcl

# The partition runs the full height of the lane block at the top, so its
# height follows from the lane's and its width from the utilization.
set lane [odb::dbDatabase_create]
odb::read_db $lane $::env(LANE_FLOORPLAN)
set lane_height [ord::dbu_to_microns [[[[$lane getChip] getBlock] getDieArea] dy]]
odb::dbDatabase_destroy $lane
set height [lane_block_height $lane_height]

set area 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set margin $::env(CORE_MARGIN)
set core_height [expr {$height - 2 * $margin}]
set core_width [expr {ceil($area / ($::env(CORE_UTILIZATION) / 100.0) / $core_height / 0.054) * 0.054}]
set width [expr {$core_width + 2 * $margin}]

# Once the top is laid out around the block, its width is held there.
if {[info exists ::env(PAIRING_WIDTH)] && $::env(PAIRING_WIDTH) ne ""} {
  set width $::env(PAIRING_WIDTH)
  set core_width [expr {$width - 2 * $margin}]
  utl::info FLW 942 [format "width held at %.3f um, utilization %.2f%%" $width \
    [expr {100.0 * $area / ($core_width * $core_height)}]]
}

set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
unset ::env(CORE_UTILIZATION)
utl::info FLW 941 "die $::env(DIE_AREA), core $::env(CORE_AREA)"
