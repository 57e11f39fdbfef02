# ECO on the routed top, as a stage of its own: the routed database, its SDC
# and its extracted parasitics come in as 6_0_routed.*, and the result goes
# out as 6_1_fill.odb for the flow's final report and GDS.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/top_clock.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# written and read back, since extract_parasitics alone annotates no corner
# of the session
proc extract_corners {name} {
  set spef $::env(RESULTS_DIR)/$name.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_parasitics $spef
}

# the clock nets that drive other tree cells or the partitions' taps
proc upper_clock_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set upper 1
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
        set upper 0
        break
      }
    }
    if {$upper} {
      lappend nets $net
    }
  }
  return $nets
}

# {root {corner {minimum mean maximum count}}}: the top's registers by the
# sub-tree root above them
proc root_of {iterm} {
  for {set level 0} {$level < 40} {incr level} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^htree_(registers|gated)_[a-z]+$} [$inst getName]]} {
      return [$inst getName]
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm CLK]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc root_arrivals {} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    if {![info exists ::register_roots([$iterm getName])]} {
      set ::register_roots([$iterm getName]) [root_of $iterm]
    }
    set root $::register_roots([$iterm getName])
    dict for {clock corners} [vertex_arrivals [lindex [$pin vertices] 0]] {
      dict for {corner time} $corners {
        dict lappend times $root $corner $time
      }
    }
  }
  set summary {}
  dict for {root list} $times {
    set values {}
    foreach {corner time} $list {
      dict lappend values $corner $time
    }
    dict for {corner corner_times} $values {
      dict set summary $root $corner [list [tcl::mathfunc::min {*}$corner_times] \
        [expr {[tcl::mathop::+ {*}$corner_times] / [llength $corner_times]}] \
        [tcl::mathfunc::max {*}$corner_times] [llength $corner_times]]
    }
  }
  return $summary
}

proc report_state {name} {
  set report [open $::env(REPORTS_DIR)/top_eco_$name.rpt w]
  foreach corner $::env(CORNERS) {
    set text [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
    puts $report $text
    utl::info FLW 980 "$name $text"
    set taps {}
    foreach inst {u_lane0 u_lane1 u_lane2 u_lane3 u_pairing} {
      lappend taps "$inst [picoseconds [dict get [pin_arrival $inst/clk] $corner]]"
    }
    set text "$corner: taps [join $taps {, }] ps; partition registers mean [picoseconds [dict get [partition_register_arrival] $corner]] ps"
    puts $report $text
    utl::info FLW 981 "$name $text"
  }
  dict for {root corners} [root_arrivals] {
    dict for {corner values} $corners {
      lassign $values low mean high count
      set text [format "%s: %s, %d registers, %s to %s ps, mean %s ps" $corner $root $count \
        [picoseconds $low] [picoseconds $high] [picoseconds $mean]]
      puts $report $text
      utl::info FLW 982 "$name $text"
    }
  }
  close $report
}

read_parasitics $::env(RESULTS_DIR)/6_0_routed.spef
report_state routed

# The tree's cells and nets are held against repair; they are freed here for
# the edits below and held again at the end.
set held_insts {}
set held_nets {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held_insts $inst
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend held_nets $net
    $net setDoNotTouch 0
  }
}

# Global routing as in the flow, except that the tree's nets may take M4 and
# M5 too. On M6 and M7 alone they went round the center channel, whose M6
# the buses fill: one net of the registers' sub-tree ran 502 um for 86 um
# of extent, and the branch to the taps 585 um, with 3 to 3.5 kohm each.
source $::env(FLOW_SCRIPTS)/top_grt.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
remove_fillers
global_route -start_incremental

# The upper nets of the tree lose their wires and are routed again; moving
# their driver's connection marks them for the global router.
set rerouted {}
foreach net [upper_clock_nets] {
  set driver [$net getFirstOutput]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $driver disconnect
  $driver connect $net
  lappend rerouted [$net getName]
}
utl::info FLW 983 "[llength $rerouted] clock nets routed again: [join [lsort $rerouted] {, }]"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco1.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco1.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco1.log -verbose 1
write_db $::env(RESULTS_DIR)/6_eco_1.odb
extract_corners 6_eco_1
report_state clock_routed

# Round 2: balance, repair and route the changes.
global_route -start_incremental

# {corner seconds}: the gated clock's true arrival at the clock gate's output
# less the session's. With both corners loaded, the session gives the
# generated clock one source latency at both corners (sign-off, with one
# corner loaded, does not), so the gate's own arrival is rebuilt from the
# core clock at its input and the cell's delay at each corner.
set gate [lindex [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_axi_clock_gate*] 0]
set gate_name [get_full_name $gate]
proc gate_correction {gate_name} {
  set correction {}
  foreach corner $::env(CORNERS) {
    set text [report_dcalc -from [get_pins $gate_name/CLK] -to [get_pins $gate_name/GCLK] -scene $corner]
    if {![regexp {CLK \^ -> GCLK \^.*?Delay = ([-0-9.]+)} $text -> delay]} {
      utl::error FLW 984 "no delay of the clock gate at $corner"
    }
    set true_arrival [expr {[dict get [pin_arrival $gate_name/CLK] $corner] + $delay * 1e-12}]
    dict set correction $corner [expr {$true_arrival - [dict get [pin_arrival $gate_name/GCLK axi_clk] $corner]}]
  }
  return $correction
}
set correction [gate_correction $gate_name]
utl::info FLW 985 "gated clock at the gate's output: [join [lmap {corner time} $correction {format "%s %s ps" $corner [picoseconds $time]}] {, }] from the session's arrival"

# The session's error on the gated clock (up to 24 ps) counts against hold
# between the two clocks; it is added to their hold uncertainty for the
# repair below. The written SDC is the flow's, unchanged.
set session_error 0
dict for {corner time} $correction {
  set session_error [expr {max($session_error, abs($time) * 1e12)}]
}
set_clock_uncertainty -hold [expr {8 + ceil($session_error)}] -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold [expr {8 + ceil($session_error)}] -from [get_clocks clk] -to [get_clocks axi_clk]

# Only new and resized cells move: the others are locked until the
# legalization after the repairs, and the pads below are put on free sites.
set masters {}
set locked {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
set rewired {}

# Every sub-tree's registers are brought to the partitions' mean register
# arrival at SS, a pad (BUFx4f, about 16.5 ps) at a time in front of its
# root.
set pad_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set pad_delay 16.5e-12
set target [dict get [partition_register_arrival] slow]
dict for {root corners} [root_arrivals] {
  lassign [dict get $corners slow] low mean high count
  if {[string match htree_gated_* $root]} {
    set mean [expr {$mean + [dict get $correction slow]}]
  }
  set pads [expr {round(($target - $mean) / $pad_delay)}]
  set inst [$block findInst $root]
  for {set pad 0} {$pad < $pads} {incr pad} {
    pad_in_front $inst $pad_master
  }
  for {set pad 0} {$pad < -$pads} {incr pad} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {![string match *_pad* [[$driver getInst] getName]]} {
      break
    }
    remove_pad $inst
    lappend rewired [[$inst findITerm A] getNet]
  }
  utl::info FLW 986 [format "%s: mean %s ps against %s ps, %+d pads" $root [picoseconds $mean] [picoseconds $target] $pads]
}

# repairs
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 10 -setup_margin 0 -verbose

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}
detailed_placement
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# wires of every net at a new or resized cell are routed again
set touched {}
foreach net $rewired {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set touched [$net getName] 1
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      dict set touched [$net getName] 1
    }
  }
}
utl::info FLW 987 "[llength $changed] cells new or resized, [dict size $touched] nets routed again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco2.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco2.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco2.log -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
foreach inst $held_insts {
  $inst setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
extract_corners 6_eco_2
report_state repaired
