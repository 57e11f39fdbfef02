source $::env(FLOW_SCRIPTS)/top_geometry.tcl

# The hit port enters on the west edge and the pair output leaves on the east
# edge, both on M6, the pair output beside the pairing partition's own pins.
# The register port, clock, resets and scan are on the south edge on M7. The
# clock pin is the root of the tree, below the middle of the lane block.
set geometry [top_geometry]
set die [[ord::get_db_block] getDieArea]
set south [ord::dbu_to_microns [$die yMin]]
set pair_y [dict get $geometry pair_y]
set outlet 24.0

# The pin lies inside the die, on the M7 track nearest the middle, where the
# router can reach it.
set tracks [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M7]]
lassign [$tracks getGridPatternX 0] track_origin track_count track_step
set clock_x [ord::microns_to_dbu [dict get $geometry clock_x]]
set clock_x [expr {$track_origin + round(double($clock_x - $track_origin) / $track_step) * $track_step}]
place_pin -pin_name clk -layer M7 -location [list [ord::dbu_to_microns $clock_x] [expr {$south + 0.16}]] \
  -pin_size {0.032 0.32}

set_io_pin_constraint -pin_names [get_ports {hit_*}] -region left:*
set_io_pin_constraint -pin_names [get_ports {pair_*}] \
  -region right:[expr {$pair_y - $outlet / 2}]-[expr {$pair_y + $outlet / 2}]
set_io_pin_constraint -pin_names [get_ports {s_axi_* rst_n axi_phase scan_*}] -region bottom:*
