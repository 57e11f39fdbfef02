# Slack of the routed block with extracted parasitics at each corner. Where
# an endpoint still falls under the hold margin, it is repaired with these
# parasitics and the block is routed again from scratch: the router can't
# patch a few nets of a routed block (it routed all nets over the old wires
# and ran into hundreds of thousands of violations).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(FLOW_SCRIPTS)/corner_slack.tcl

proc extract_corners {} {
  set spef $::env(RESULTS_DIR)/5_2_route_corners.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  file delete $spef
}

proc short_corners {} {
  set short {}
  foreach corner $::env(CORNERS) {
    if {[sta::worst_slack -min -scene $corner] < $::env(ROUTED_HOLD_MARGIN) ||
        [sta::worst_slack -max -scene $corner] < 0} {
      lappend short $corner
    }
  }
  return $short
}

set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_corners
report_corner_slack 5_2_corners.rpt
set start_setup [sta::worst_slack -max -scene slow]
set start_slew [sta::max_slew_violation_count]

set margin $::env(ROUTED_HOLD_REPAIR_MARGIN)
set round 0
while {[llength [short_corners]] && $round < 2} {
  incr round

  # Every signal wire goes, and the block is routed again. The global router
  # is started before the repair, which crashed in its callbacks otherwise
  # (GlobalRouter::addDirtyNet from swapMaster).
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -start_incremental
  repair_timing -hold_margin $margin -setup_margin $::env(ROUTED_SETUP_REPAIR_MARGIN) -verbose

  # Endpoints that repair_timing leaves short (RSZ-0064) get a buffer right in
  # front of the pin, where their setup slack allows it.
  set short_pins {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $margin] {
    set pin [get_property $path_end endpoint]
    if {![$pin is_top_level_port] && [get_property $pin slack_max] >= 100} {
      lappend short_pins $pin
    }
  }
  set mended 0
  foreach pin $short_pins {
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name hold_mend_${round}_$mended -net_name hold_mend_net_${round}_$mended
    incr mended
  }
  utl::info FLW 972 "$mended endpoints mended by a buffer in front of the pin"
  detailed_placement
  check_placement -verbose

  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_round$round.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_round$round.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_round$round.log -verbose 1

  # written before the extraction, which drops the router's patches
  write_db $::env(RESULTS_DIR)/5_2_route.odb
  extract_corners
  report_corner_slack 5_2_corners_round$round.rpt
}

# The repair may not hand back a block that is slower in setup at SS, or
# that has more pins over their transition limit, than the routed block.
if {$round > 0} {
  set setup [sta::worst_slack -max -scene slow]
  set slew [sta::max_slew_violation_count]
  utl::info FLW 962 [format "after %d rounds: setup %.1f ps and %d transition misses, given %.1f ps and %d" \
    $round $setup $slew $start_setup $start_slew]
  if {$setup < $start_setup - 0.05 || $slew > $start_slew} {
    utl::error FLW 961 "the repair leaves the block slower in setup or with more transition misses than routed"
  }
}

foreach corner [short_corners] {
  utl::warn FLW 971 [format "%s after %d rounds: hold %.1f ps, setup %.1f ps" $corner $round \
    [sta::worst_slack -min -scene $corner] [sta::worst_slack -max -scene $corner]]
}
