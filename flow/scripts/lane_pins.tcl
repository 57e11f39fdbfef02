# Every lane pin lies on the north edge, on M5. The north lanes of the top are
# mirrored copies (MX), so the pins of all four lanes face the center channel.
# The clock pin is the lane's tap at the middle of that edge.
set block [ord::get_db_block]
set die [$block getDieArea]
set middle [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set north [ord::dbu_to_microns [$die yMax]]

# Snapped onto an M5 track inside the die: a pin off the track, half outside,
# left the router no path for the root net and its double spacing.
place_pin -pin_name clk -layer M5 -location [list $middle $north] -pin_size {0.024 0.24} \
  -force_to_die_boundary

set_io_pin_constraint -region top:* -pin_names [get_ports *]
