# The chain buses from the four lanes, with the clock, reset and scan pins,
# enter through a window on the west edge that faces the center channel, with
# the clock pin in its middle. The pair output leaves through the east edge
# between the two SRAMs. All pins are on M4.
set block [ord::get_db_block]
set die [$block getDieArea]
set west [ord::dbu_to_microns [$die xMin]]
set middle [ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]
set window 40.0
set outlet 12.0

# Once the level above is laid out around the block, its pins stay where they
# are: PAIRING_PINS names a file of place_pin commands (written by
# flow/scripts/dump_pins.tcl), and the windows below are not used.
if {[info exists ::env(PAIRING_PINS)] && $::env(PAIRING_PINS) ne ""} {
  source $::env(PAIRING_PINS)
} else {

  # snapped onto an M4 track inside the die, as in the lane
  place_pin -pin_name clk -layer M4 -location [list $west $middle] -pin_size {0.24 0.024} \
    -force_to_die_boundary

  set chain_pins [get_ports {chain_* rst_n scan_*}]
  set_io_pin_constraint -pin_names $chain_pins \
    -region left:[expr {$middle - $window / 2}]-[expr {$middle + $window / 2}]

  set pair_pins [get_ports {pair_*}]
  set_io_pin_constraint -pin_names $pair_pins \
    -region right:[expr {$middle - $outlet / 2}]-[expr {$middle + $outlet / 2}]
}
