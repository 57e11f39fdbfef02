# Positions of the five partitions and the die, from the partitions' sizes.
# The lanes form a 2 by 2 block in the west, the north pair mirrored so that
# every lane's pins face the center channel, and the pairing partition runs
# the full height of that block in the east. The west, south and center
# channels are at most 12 um wide. Partition corners lie on a 0.432 um grid in
# x and a 2.16 um grid in y, where sites, rows and the M4 and M5 tracks meet.
set ::x_grid 0.432
set ::y_grid 2.16
set ::channel 12.0
set ::south_y [expr {floor($::channel / $::y_grid) * $::y_grid}]

proc north_lane_y {lane_height} {
  return [expr {floor(($::south_y + $lane_height + $::channel) / $::y_grid) * $::y_grid}]
}

# the pairing partition is given this height in its own floorplan
proc lane_block_height {lane_height} {
  return [expr {[north_lane_y $lane_height] + $lane_height - $::south_y}]
}

proc top_geometry {} {
  set db [ord::get_db]
  set lane [$db findMaster scp_lane]
  set pairing [$db findMaster scp_pairing]
  set lane_width [ord::dbu_to_microns [$lane getWidth]]
  set lane_height [ord::dbu_to_microns [$lane getHeight]]
  set pairing_width [ord::dbu_to_microns [$pairing getWidth]]
  set pairing_height [ord::dbu_to_microns [$pairing getHeight]]
  set lane_gap 4.0
  set pairing_gap 8.0
  set margin 1.08

  set west_x [expr {floor($::channel / $::x_grid) * $::x_grid}]
  set east_x [expr {ceil(($west_x + $lane_width + $lane_gap) / $::x_grid) * $::x_grid}]
  set north_y [north_lane_y $lane_height]
  set pairing_x [expr {ceil(($east_x + $lane_width + $pairing_gap) / $::x_grid) * $::x_grid}]

  # The core ends on the first row boundary above the partitions, which leaves
  # no strip above them that is too narrow for the grid.
  set top [expr {max($north_y + $lane_height, $::south_y + $pairing_height)}]
  set top [expr {$margin + ceil(($top - $margin) / 0.27 - 1e-6) * 0.27}]
  set die_width [expr {ceil(($pairing_x + $pairing_width + 4 * $margin) / $::x_grid) * $::x_grid}]
  set die_height [expr {$top + $margin}]

  return [dict create \
    die [list 0 0 $die_width $die_height] \
    core [list $margin $margin [expr {$die_width - $margin}] $top] \
    u_lane0 [list $west_x $north_y MX] \
    u_lane1 [list $east_x $north_y MX] \
    u_lane2 [list $west_x $::south_y R0] \
    u_lane3 [list $east_x $::south_y R0] \
    u_pairing [list $pairing_x $::south_y R0] \
    clock_x [expr {($west_x + $east_x + $lane_width) / 2}] \
    pair_y [expr {$::south_y + $pairing_height / 2}]]
}
