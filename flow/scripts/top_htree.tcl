source $::env(FLOW_SCRIPTS)/top_clock.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set trunk_master [$db findMaster BUFx24_ASAP7_75t_L]
set branch_master [$db findMaster BUFx16f_ASAP7_75t_L]
set root_master [$db findMaster BUFx12f_ASAP7_75t_L]
set pad_master [$db findMaster BUFx4f_ASAP7_75t_L]
set pairing_masters {BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}

# sinks of the port's clock
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set lanes {}
set pairing {}
set gates {}
set registers {}
foreach iterm [$port_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    if {[$master getName] eq "scp_lane"} {
      lappend lanes $iterm
    } else {
      lappend pairing $iterm
    }
  } elseif {[string match ICG* [$master getName]]} {
    lappend gates $iterm
  } else {
    lappend registers $iterm
  }
}
if {[llength $lanes] != 4 || [llength $pairing] != 1 || [llength $gates] != 1} {
  utl::error FLW 962 "expected four lane taps, one pairing tap and one clock gate on clk"
}

# The trunk ends midway between the lane taps, and each branch ends midway
# between the two taps of a lane column, across the center channel.
set center_x 0
set center_y 0
set columns {}
foreach iterm $lanes {
  lassign [box_center [$iterm getBBox]] x y
  set center_x [expr {$center_x + $x / 4}]
  set center_y [expr {$center_y + $y / 4}]
  dict lappend columns [expr {round($x / 1000.0)}] $iterm
}
if {[dict size $columns] != 2} {
  utl::error FLW 963 "the lane taps do not form two columns"
}
lassign [box_center [$clock_port getBBox]] port_x port_y

# trunk
set trunk_net [clock_net clock_trunk]
set branch_net [clock_net clock_branch]
foreach iterm [$port_net getITerms] {
  $iterm disconnect
}
# the root a few rows above the pin, clear of the core's edge
set root [tree_cell htree_root $trunk_master $port_net $trunk_net $port_x [expr {$port_y + 4000}]]
set center [tree_cell htree_center $trunk_master $trunk_net $branch_net $center_x $center_y]

# branches, west then east
set branches {}
foreach column [lsort -integer [dict keys $columns]] side {west east} {
  set tap_net [clock_net clock_tap_$side]
  set column_x [expr {$column * 1000}]
  dict set branches $side [tree_cell htree_$side $branch_master $branch_net $tap_net $column_x $center_y]
  foreach iterm [dict get $columns $column] {
    $iterm connect $tap_net
  }
}

# The pairing tap hangs off the east branch, which runs on past the lane
# column to a driver beside the tap, so that the long run stays on the
# branch's layers.
set pairing_net [clock_net clock_tap_pairing]
lassign [box_center [[lindex $pairing 0] getBBox]] pairing_x pairing_y
set pairing_driver [tree_cell htree_pairing $branch_master $branch_net $pairing_net $pairing_x $pairing_y]
[lindex $pairing 0] connect $pairing_net

# The top's registers lie in thin channels around the lanes, where one tree
# over all of them came out 100 ps apart between the west and the center
# channel. They hang off the end of the trunk instead through one root for
# each channel, and the clock gate's registers likewise behind the gate. The
# tree builder grows a sub-tree on each root, and each is padded afterwards.
set subtree_nets {}
proc region_roots {name source sinks master x y} {
  set groups {}
  foreach iterm $sinks {
    dict lappend groups [register_region [$iterm getInst]] $iterm
  }
  set nets {}
  dict for {region iterms} $groups {
    set net [clock_net clock_${name}_$region]
    tree_cell htree_${name}_$region $master $source $net $x $y
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    lappend nets [$net getName]
  }
  return $nets
}
lappend subtree_nets {*}[region_roots registers $trunk_net $registers $root_master $center_x $center_y]

# The clock gate moves next to the driver of its enable, which comes from a
# port on the south edge with a budget counted from the registers' arrival,
# while the gate itself is clocked early.
set gate [[lindex $gates 0] getInst]
set enable_driver [[[[$gate findITerm ENA] getNet] getFirstOutput] getInst]
lassign [box_center [$enable_driver getBBox]] gate_x gate_y
$gate setLocation [expr {round($gate_x)}] [expr {round($gate_y)}]
$gate setPlacementStatus PLACED
set gate_net [clock_net clock_gate]
tree_cell htree_gate $root_master $trunk_net $gate_net $gate_x $gate_y
[lindex $gates 0] connect $gate_net
set gated_net [[$gate findITerm GCLK] getNet]
set gated_sinks {}
foreach iterm [$gated_net getITerms] {
  if {[$iterm getInst] ne $gate} {
    lappend gated_sinks $iterm
  }
}
lappend subtree_nets {*}[region_roots gated $gated_net $gated_sinks $root_master $gate_x $gate_y]

detailed_placement

# The branches are estimated as routed, on M6 and M7, and timed with the
# clock propagated until the tree builder takes over.
set_wire_rc -clock -layers {M6 M7}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# {corner seconds}: the pairing tap's arrival against the lanes', less the
# lead it is given. The pairing partition's own tree is longer than a lane's,
# so its tap leads by that difference, up to 8 ps, which leaves room in the
# taps' 20 ps for the sizing's own error and brings the registers of the two
# levels closer.
proc pairing_offset {lanes pairing} {
  set lane_times {}
  foreach iterm $lanes {
    dict for {corner time} [pin_arrival [[$iterm getInst] getName]/clk] {
      dict lappend lane_times $corner $time
    }
  }
  set lane_master [[[lindex $lanes 0] getInst] getMaster]
  set pairing_inst [[lindex $pairing 0] getInst]
  set offset {}
  dict for {corner time} [pin_arrival [$pairing_inst getName]/clk] {
    set values [dict get $lane_times $corner]
    set lead [expr {[partition_tree_path [$lane_master getName] $corner] \
      - [partition_tree_path [[$pairing_inst getMaster] getName] $corner]}]
    set lead [expr {max(-8e-12, min(8e-12, $lead))}]
    dict set offset $corner [expr {$time - [tcl::mathop::+ {*}$values] / [llength $values] - $lead}]
  }
  return $offset
}

proc worst_offset {offset} {
  set worst 0
  dict for {corner time} $offset {
    if {abs($time) > abs($worst)} {
      set worst $time
    }
  }
  return $worst
}

# The pairing driver is sized to its lead on the lanes. Where no size brings
# it within 5 ps, an early pairing tap gets a pad in front of its driver, and
# a late one a pad in front of each lane branch, and the sizes are tried
# again.
proc size_pairing_driver {driver masters lanes pairing} {
  set best_master ""
  set best_offset inf
  foreach name $masters {
    $driver swapMaster [[ord::get_db] findMaster ${name}_ASAP7_75t_L]
    set offset [worst_offset [pairing_offset $lanes $pairing]]
    if {abs($offset) < abs($best_offset)} {
      set best_master $name
      set best_offset $offset
    }
  }
  $driver swapMaster [[ord::get_db] findMaster ${best_master}_ASAP7_75t_L]

  # a wider driver may now overlap its neighbours
  lassign [box_center [$driver getBBox]] x y
  $driver setPlacementStatus PLACED
  place_tree_cell $driver $x $y
  return [list $best_master $best_offset]
}

for {set round 0} {$round < 4} {incr round} {
  lassign [size_pairing_driver $pairing_driver $pairing_masters $lanes $pairing] best_master offset
  if {abs($offset) <= 5e-12} {
    break
  }
  if {$offset < 0} {
    pad_in_front $pairing_driver $pad_master
  } else {
    dict for {side inst} $branches {
      pad_in_front $inst $pad_master
    }
  }
}
lassign [size_pairing_driver $pairing_driver $pairing_masters $lanes $pairing] best_master offset
detailed_placement

set report {}
dict for {corner time} [pairing_offset $lanes $pairing] {
  lappend report "$corner [picoseconds $time] ps"
}
utl::info FLW 964 "pairing driver $best_master, pairing tap against its lead on the lanes: [join $report {, }]"
unset_propagated_clock [all_clocks]

# The tree builder grows only the sub-trees of the registers and of the clock
# gate; the H-tree above them stays as built.
set ::env(CTS_ARGS) [list -clk_nets $subtree_nets -sink_clustering_enable -repair_clock_nets]
