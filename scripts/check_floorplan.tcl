set level $::env(DESIGN_NAME)
set failures 0

proc check {name passed detail} {
  global failures
  if {$passed} {
    puts "pass  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr failures
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc near {a b {tolerance 0.06}} {
  return [expr {abs($a - $b) <= $tolerance}]
}

proc macros {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# targets
set targets {
  scp_lane {utilization 54 top_layer M5 pin_layers {M5}}
  scp_pairing {utilization 52 top_layer M5 pin_layers {M4}}
  scp_top {top_layer M7 pin_layers {M6 M7}}
}
set target [dict get $targets $level]

if {[info exists ::env(CHECK_DATABASE)]} {
  read_db $::env(CHECK_DATABASE)
} else {
  read_db $::env(RESULTS_DIR)/3_place.odb
}

# flow settings
check "routing layers" \
  [expr {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq [dict get $target top_layer]}] \
  "$::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), expected M2 to [dict get $target top_layer]"

if {[dict exists $target utilization]} {
  set wanted [dict get $target utilization]
  check "utilization setting" [expr {$::env(CORE_UTILIZATION) == $wanted}] \
    "CORE_UTILIZATION $::env(CORE_UTILIZATION), expected $wanted"

  # utilization at the floorplan, scan flops included, taps not yet placed
  set floorplan [odb::dbDatabase_create]
  odb::read_db $floorplan $::env(RESULTS_DIR)/2_1_floorplan.odb
  set area 0
  foreach inst [[[$floorplan getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set core [[[$floorplan getChip] getBlock] getCoreArea]
  set utilization [expr {100.0 * $area / ([microns [$core dx]] * [microns [$core dy]])}]
  check "utilization at the floorplan" [expr {abs($utilization - $wanted) <= 1.0}] \
    [format "%.1f%%, expected %d%% within 1%%" $utilization $wanted]
  odb::dbDatabase_destroy $floorplan
}

# the placed design
set block [ord::get_db_block]
set die [$block getDieArea]
lassign [box_microns $die] die_west die_south die_east die_north
lassign [box_microns [$block getCoreArea]] core_west core_south core_east core_north
set die_middle_x [expr {($die_west + $die_east) / 2}]
set die_middle_y [expr {($die_south + $die_north) / 2}]

set routing_top [[ord::get_db_tech] findLayer [dict get $target top_layer]]
check "routing layer in the database" \
  [expr {[$block getMaxRoutingLayer] <= [$routing_top getRoutingLevel]}] \
  "highest routing level [$block getMaxRoutingLayer]"

# every flop a scan flop, its scan enable driven from scan_en
set scan_enable [[$block findBTerm scan_en] getNet]
set plain {}
set loose {}
set scan_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} {
    lappend plain [$inst getName]
  } elseif {[string match SDFH* $name]} {
    incr scan_flops
    set net [[$inst findITerm SE] getNet]
    while {$net ne "NULL" && $net ne $scan_enable} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
        set net NULL
      } else {
        set net [[$driver findITerm A] getNet]
      }
    }
    if {$net eq "NULL"} {
      lappend loose [$inst getName]
    }
  }
}
check "scan flops" [expr {[llength $plain] == 0 && $scan_flops > 0}] \
  "$scan_flops scan flops, [llength $plain] other storage cells [lrange $plain 0 4]"
check "scan enable" [expr {[llength $loose] == 0}] \
  "[llength $loose] scan flops without scan_en [lrange $loose 0 4]"

# scan chains, followed from scan_in[k] through buffers to scan_out[k]
proc chain_successors {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|HB)} $master] && [[$inst getFirstOutput] getNet] ne "NULL"} {
        lappend nets [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $found
}

set chained {}
set chain_lengths {}
set chain_faults {}
if {$level ne "scp_top"} {
  foreach k {0 1} {
    set net [[$block findBTerm scan_in\[$k\]] getNet]
    set length 0
    set last ""
    while 1 {
      set next [chain_successors $net]
      if {[llength $next] != 1} {
        lappend chain_faults "chain $k after [expr {$last eq "" ? "scan_in\[$k\]" : [$last getName]}]: [llength $next] successors"
        break
      }
      set next [lindex $next 0]
      if {[string match scan_out* $next]} {
        if {$next ne "scan_out\[$k\]"} {
          lappend chain_faults "chain $k ends on $next"
        }
        break
      }
      if {[dict exists $chained $next]} {
        lappend chain_faults "chain $k meets [$next getName] again"
        break
      }
      dict set chained $next $k
      incr length
      set last $next
      set net [[$next findITerm QN] getNet]
    }
    lappend chain_lengths $length
    if {$last ne "" && [regexp {reset_pipeline\.stage\[0\]} [string map {\\ {}} [$last getName]]]} {
      lappend chain_faults "chain $k ends on the reset pipeline's first stage [$last getName]"
    }
  }
  check "scan chains" [expr {[llength $chain_faults] == 0}] \
    "flops per chain (inversions) [join $chain_lengths { and }] [lrange $chain_faults 0 2]"
  check "flops on a chain" [expr {[dict size $chained] == $scan_flops}] \
    "[dict size $chained] of $scan_flops scan flops"
  check "chain balance" [expr {abs([lindex $chain_lengths 0] - [lindex $chain_lengths 1]) <= 2}] \
    "[join $chain_lengths { and }] flops"
}

# macro keep-outs: no standard cell within the row halo of a macro
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set intruders {}
foreach macro [macros $block] {
  lassign [box_microns [$macro getBBox]] x0 y0 x1 y1
  set keep_out [list [expr {$x0 - $halo_x + 0.01}] [expr {$y0 - $halo_y + 0.01}] \
    [expr {$x1 + $halo_x - 0.01}] [expr {$y1 + $halo_y - 0.01}]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    lassign [box_microns [$inst getBBox]] a0 b0 a1 b1
    if {$a0 < [lindex $keep_out 2] && $a1 > [lindex $keep_out 0] &&
        $b0 < [lindex $keep_out 3] && $b1 > [lindex $keep_out 1]} {
      lappend intruders "[$inst getName] at [$macro getName]"
    }
  }
}
check "macro keep-outs" [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells within $halo_x by $halo_y um of a macro [lrange $intruders 0 2]"

# pins: side, layer and place
proc pin_place {bterm} {
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    return {}
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  lassign [box_microns $box] x0 y0 x1 y1
  return [list [[$box getTechLayer] getName] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

proc side {x y} {
  global die_west die_south die_east die_north
  if {[near $y $die_north 0.2]} { return north }
  if {[near $y $die_south 0.2]} { return south }
  if {[near $x $die_west 0.2]} { return west }
  if {[near $x $die_east 0.2]} { return east }
  return inside
}

proc expected_pin {level name} {
  global die_middle_y
  switch $level {
    scp_lane {
      return {north M5 {}}
    }
    scp_pairing {
      if {[string match pair_* $name]} {
        return [list east M4 [list [expr {$die_middle_y - 6.1}] [expr {$die_middle_y + 6.1}]]]
      }
      return [list west M4 [list [expr {$die_middle_y - 20.1}] [expr {$die_middle_y + 20.1}]]]
    }
    scp_top {
      if {[string match hit_* $name]} {
        return {west M6 {}}
      }
      if {[string match pair_* $name]} {
        return {east M6 {}}
      }
      return {south M7 {}}
    }
  }
}

set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set place [pin_place $bterm]
  if {$place eq ""} {
    lappend misplaced "$name unplaced"
    continue
  }
  lassign $place layer x y
  lassign [expected_pin $level $name] wanted_side wanted_layer window
  set where [side $x $y]
  set along [expr {$where in {west east} ? $y : $x}]
  if {$where ne $wanted_side || $layer ne $wanted_layer ||
      ($window ne "" && ($along < [lindex $window 0] || $along > [lindex $window 1]))} {
    lappend misplaced "$name on $where $layer at $along"
  }
}
check "pin sides and layers" [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] pins misplaced [lrange $misplaced 0 4]"

lassign [pin_place [$block findBTerm clk]] layer clock_x clock_y
switch $level {
  scp_lane { set clock_ok [near $clock_x $die_middle_x 0.5] }
  scp_pairing { set clock_ok [near $clock_y $die_middle_y 0.5] }
  default { set clock_ok 1 }
}
check "clock tap" $clock_ok [format "clk at %.2f %.2f" $clock_x $clock_y]

# supply pins of the partitions on their M5 straps
if {$level ne "scp_top"} {
  set supply_layers {}
  foreach net_name {VDD VSS} {
    foreach bterm [[$block findNet $net_name] getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          dict incr supply_layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  check "supply pins" [expr {[dict keys $supply_layers] eq "M5"}] "shapes on $supply_layers"
}

# macro orientation and placement
set placement {}
foreach macro [macros $block] {
  lassign [box_microns [$macro getBBox]] x0 y0 x1 y1
  dict set placement [$macro getName] [list [$macro getOrient] $x0 $y0 $x1 $y1]
}

switch $level {
  scp_lane {
    set columns {}
    dict for {name place} $placement {
      lassign $place orient x0 y0 x1 y1
      regexp {u_mem_([iab])([01])} $name -> role column
      set edge [expr {$column == 0 ? [near $x0 $core_west] : [near $x1 $core_east]}]
      set wanted [expr {$column == 0 ? "MY" : "R0"}]
      check "SRAM $role$column" [expr {$orient eq $wanted && $edge}] \
        [format "%s at %.2f %.2f, expected %s flush with the %s core edge" $orient $x0 $y0 $wanted \
          [expr {$column == 0 ? "west" : "east"}]]
      dict lappend columns $column [list $y0 $y1 $role]
    }
    dict for {column stack} $columns {
      set stack [lsort -real -index 0 $stack]
      set gaps {}
      for {set i 1} {$i < [llength $stack]} {incr i} {
        lappend gaps [format %.2f [expr {[lindex $stack $i 0] - [lindex $stack [expr {$i - 1}] 1]}]]
      }
      check "SRAM column $column" [expr {[llength $stack] == 3 && [tcl::mathfunc::min {*}$gaps] >= 5.0}] \
        "gaps $gaps um, order from south [join [lmap entry $stack {lindex $entry 2}] {}]"
    }
  }
  scp_pairing {
    dict for {name place} $placement {
      lassign $place orient x0 y0 x1 y1
      regexp {u_mem_m([01])} $name -> mate
      set above [expr {$mate == 0 ? $y0 >= $die_middle_y : $y1 <= $die_middle_y}]
      check "SRAM M$mate" [expr {$orient eq "R0" && [near $x1 $core_east] && $above}] \
        [format "%s at %.2f %.2f, expected R0 flush with the east core edge, %s the middle" \
          $orient $x0 $y0 [expr {$mate == 0 ? "above" : "below"}]]
    }
  }
  scp_top {
    foreach name {u_lane0 u_lane1 u_lane2 u_lane3 u_pairing} wanted {MX MX R0 R0 R0} {
      check "partition $name" [expr {[lindex [dict get $placement $name] 0] eq $wanted}] \
        "[lindex [dict get $placement $name] 0], expected $wanted"
    }
    lassign [lrange [dict get $placement u_lane0] 1 end] l0x0 l0y0 l0x1 l0y1
    lassign [lrange [dict get $placement u_lane1] 1 end] l1x0 l1y0 l1x1 l1y1
    lassign [lrange [dict get $placement u_lane2] 1 end] l2x0 l2y0 l2x1 l2y1
    lassign [lrange [dict get $placement u_pairing] 1 end] px0 py0 px1 py1
    set west_channel [expr {$l0x0 - $die_west}]
    set south_channel [expr {$l2y0 - $die_south}]
    set center_channel [expr {$l0y0 - $l2y1}]
    set lane_gap [expr {$l1x0 - $l0x1}]
    set pairing_gap [expr {$px0 - $l1x1}]
    check "west channel" [expr {$west_channel <= 12.0}] [format "%.2f um" $west_channel]
    check "south channel" [expr {$south_channel <= 12.0}] [format "%.2f um" $south_channel]
    check "center channel" [expr {$center_channel <= 12.0}] [format "%.2f um" $center_channel]
    check "gap between lanes" [expr {$lane_gap >= 2.0 && $lane_gap <= 8.0}] [format "%.2f um" $lane_gap]
    check "gap to the pairing partition" [expr {$pairing_gap >= 7.5 && $pairing_gap <= 8.5}] \
      [format "%.2f um" $pairing_gap]
    check "pairing height" [expr {$py0 <= $l2y0 + 2.0 && $py1 >= $l0y1 - 2.0}] \
      [format "%.2f to %.2f um, lanes %.2f to %.2f um" $py0 $py1 $l2y0 $l0y1]
  }
}

puts "$failures checks failed"
if {$failures} {
  exit 1
}
