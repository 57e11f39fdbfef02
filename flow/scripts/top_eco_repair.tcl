# Second ECO stage on the routed top: the sub-trees are padded to the
# partitions' register arrival, and slew and hold are repaired. It starts
# from 6_eco_clock.odb and its parasitics, and writes 6_1_fill.odb for the
# flow's final report and GDS.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/top_clock.tcl
source $::env(FLOW_SCRIPTS)/top_eco_common.tcl
load_design 6_eco_clock.odb 6_0_routed.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
read_parasitics $::env(RESULTS_DIR)/6_eco_clock.spef
hold_tree 0

# The flow's steps set the dont-use list each; without it, repair took
# HB1xp67 delay cells as wire buffers (560 ps of slew).
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_SCRIPTS)/top_grt.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
remove_fillers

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
    set ::eco_gate $gate_name
    set ::eco_corner $corner
    sta::with_output_to_variable text {
      report_dcalc -from [get_pins $::eco_gate/CLK] -to [get_pins $::eco_gate/GCLK] -scene $::eco_corner
    }
    set start [string first "CLK ^ -> GCLK ^" $text]
    if {$start < 0 || ![regexp {Delay = ([-0-9.]+)} [string range $text $start end] -> delay]} {
      utl::error FLW 984 "no delay of the clock gate at $corner"
    }
    set true_arrival [expr {[dict get [pin_arrival $gate_name/CLK] $corner] + $delay * 1e-12}]
    dict set correction $corner [expr {$true_arrival - [dict get [pin_arrival $gate_name/GCLK axi_clk] $corner]}]
  }
  return $correction
}
set correction [gate_correction $gate_name]
utl::info FLW 985 "gated clock at the gate's output: [join [lmap {corner time} $correction {format "%s %s ps" $corner [picoseconds $time]}] {, }] from the session's arrival"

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
# arrival at SS with pads (BUFx4f, about 16.5 ps each). A root gets pads in
# front of it while its latest leaf buffer is early, and then each leaf
# buffer whose registers are still early gets pads of its own, up to four.
# A late leaf can't be helped here.
set pad_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set pad_delay 16.5e-12
set target [dict get [partition_register_arrival] slow]

# {root {leaf {seconds ...}}} at SS, the gated clock corrected
proc leaf_arrivals {correction} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set root [root_of $iterm]
    if {$root eq ""} {
      continue
    }
    set leaf [[[$iterm getNet] getFirstOutput] getInst]
    dict for {clock corners} [vertex_arrivals [lindex [$pin vertices] 0]] {
      set time [dict get $corners slow]
      if {$clock eq "axi_clk"} {
        set time [expr {$time + [dict get $correction slow]}]
      }
      dict lappend times $root [$leaf getName] $time
    }
  }
  set leaves {}
  dict for {root list} $times {
    foreach {leaf time} $list {
      dict lappend leaves $root $leaf $time
    }
  }
  set means {}
  dict for {root list} $leaves {
    set grouped {}
    foreach {leaf time} $list {
      dict lappend grouped $leaf $time
    }
    dict for {leaf values} $grouped {
      dict set means $root $leaf [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
  }
  return $means
}

# a pad in front of a leaf buffer, its net named apart from it
proc pad_leaf {inst master} {
  set block [ord::get_db_block]
  set input [$inst findITerm A]
  set net [$input getNet]
  set index 1
  while {[$block findInst [$inst getName]_pad$index] ne "NULL"} {
    incr index
  }
  set pad_net [clock_net [$inst getName]_pad${index}_net]
  $input disconnect
  $input connect $pad_net
  lassign [box_center [$inst getBBox]] x y
  tree_cell [$inst getName]_pad$index $master $net $pad_net $x $y
}

set leaves [leaf_arrivals $correction]
set leaf_pads 0
dict for {root leaf_means} $leaves {
  set latest [tcl::mathfunc::max {*}[dict values $leaf_means]]
  set pads [expr {round(($target - $latest) / $pad_delay)}]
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
  set shift [expr {$pads * $pad_delay}]
  utl::info FLW 986 [format "%s: latest leaf %s ps against %s ps, %+d pads" $root \
    [picoseconds $latest] [picoseconds $target] $pads]
  dict for {leaf mean} $leaf_means {
    set inst [$block findInst $leaf]
    if {[string match htree_* $leaf]} {
      continue
    }
    set count [expr {min(4, round(($target - $mean - $shift) / $pad_delay))}]
    for {set pad 0} {$pad < $count} {incr pad} {
      pad_leaf $inst $pad_master
      incr leaf_pads
    }
  }
}
utl::info FLW 988 "$leaf_pads pads in front of leaf buffers"

# Port budgets count from the registers' mean arrival, so the SDC is read
# again now that the sub-trees are padded.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

# The session's error on the gated clock (up to 24 ps) counts against hold
# between the two clocks, so it is added to their hold uncertainty for the
# repair below. It is taken off again before the SDC is written.
set session_error 0
dict for {corner time} $correction {
  set session_error [expr {max($session_error, abs($time) * 1e12)}]
}
set_clock_uncertainty -hold [expr {8 + ceil($session_error)}] -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold [expr {8 + ceil($session_error)}] -from [get_clocks clk] -to [get_clocks axi_clk]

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

# the global router routes the nets without wires
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_repair.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
# The router can stop on a pin without an access point (DRT-1231), on a net
# that the repair did not touch. That net loses its wires too, and routing
# starts again; the pin is read from the session's log.
proc pins_without_access {} {
  set channel [open $::env(LOG_DIR)/top_eco_repair.log]
  set text [read $channel]
  close $channel
  set pins {}
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    lappend pins $pin
  }
  return [lsort -unique $pins]
}
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco_repair.rpt \
                 -output_maze $::env(RESULTS_DIR)/maze_eco_repair.log -verbose 1} message]} {
    break
  }
  if {$attempt >= 4 || ![string match *DRT-1231* $message]} {
    error $message
  }
  foreach pin [pins_without_access] {
    regexp {^(.*)/([^/]+)$} [string map {\\ {}} $pin] -> inst_name term_name
    set net [[[$block findInst $inst_name] findITerm $term_name] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    utl::info FLW 989 "routing again after DRT-1231 at $pin, net [$net getName]"
  }
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_repair.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
}
filler_placement $::env(FILL_CELLS)
global_connect
hold_tree 1
write_db $::env(RESULTS_DIR)/6_1_fill.odb

# the flow's constraints, with the budgets of the padded tree
unset_clock_uncertainty -hold -from [get_clocks axi_clk] -to [get_clocks clk]
unset_clock_uncertainty -hold -from [get_clocks clk] -to [get_clocks axi_clk]
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/5_route.sdc
extract_corners 6_eco_repair
report_state repaired
