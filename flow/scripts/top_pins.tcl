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

place_pin -pin_name clk -layer M7 -location [list [dict get $geometry clock_x] $south] \
  -pin_size {0.032 0.32}

set_io_pin_constraint -pin_names [get_ports {hit_*}] -region left:*
set_io_pin_constraint -pin_names [get_ports {pair_*}] \
  -region right:[expr {$pair_y - $outlet / 2}]-[expr {$pair_y + $outlet / 2}]
set_io_pin_constraint -pin_names [get_ports {s_axi_* rst_n axi_phase scan_*}] -region bottom:*
