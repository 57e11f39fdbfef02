# Times are in seconds, as OpenSTA keeps them, and an arrival is midway
# between the early and the late arrival of the rising edge, as the port
# budgets count it.

# {clock {corner seconds}} at a clock pin
proc vertex_arrivals {vertex} {
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock]} {
        dict lappend times [list $clock $corner] [$path arrival]
      }
    }
    $paths finish
  }
  set arrival {}
  dict for {key values} $times {
    dict set arrival {*}$key [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
  }
  return $arrival
}

proc vertex_arrival {vertex clock} {
  set arrivals [vertex_arrivals $vertex]
  if {![dict exists $arrivals $clock]} {
    return {}
  }
  return [dict get $arrivals $clock]
}

proc pin_arrival {pin_name {clock clk}} {
  sta::worst_slack_cmd max
  return [vertex_arrival [lindex [[get_pins $pin_name] vertices] 0] $clock]
}

# The channel of a cell of the top: west or south of the lanes, or else the
# center channel and the gaps beside it.
proc register_region {inst} {
  if {![info exists ::lane_outline]} {
    set ::lane_outline {inf inf}
    foreach other [[ord::get_db_block] getInsts] {
      if {[[$other getMaster] getName] eq "scp_lane"} {
        lassign $::lane_outline x y
        set ::lane_outline [list [expr {min($x, [[$other getBBox] xMin])}] [expr {min($y, [[$other getBBox] yMin])}]]
      }
    }
  }
  lassign $::lane_outline west south
  lassign [box_center [$inst getBBox]] x y
  if {$x < $west} {
    return west
  } elseif {$y < $south} {
    return south
  }
  return center
}

proc cached_region {inst} {
  set name [$inst getName]
  if {![info exists ::register_regions($name)]} {
    set ::register_regions($name) [register_region $inst]
  }
  return $::register_regions($name)
}

# {corner {minimum mean maximum count}} over the top's own registers of a
# clock, of one channel if named; hardened partitions are left out
proc register_arrivals {clock {region ""}} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock] || ($region ne "" && [cached_region $inst] ne $region)} {
      continue
    }
    dict for {corner time} [vertex_arrival [lindex [$pin vertices] 0] $clock] {
      dict lappend times $corner $time
    }
  }
  set summary {}
  dict for {corner values} $times {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set summary $corner [list [tcl::mathfunc::min {*}$values] $mean \
      [tcl::mathfunc::max {*}$values] [llength $values]]
  }
  return $summary
}

# {clock {region {corner mean}}} over the top's own registers
proc region_arrivals {} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set region [cached_region $inst]
    dict for {clock corners} [vertex_arrivals [lindex [$pin vertices] 0]] {
      dict for {corner time} $corners {
        dict lappend times [list $clock $region $corner] $time
      }
    }
  }
  set means {}
  dict for {key values} $times {
    dict set means {*}$key [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

# The clock tree path of a hardened partition at a corner, from its Liberty
# view, midway between its minimum and maximum.
proc partition_tree_path {master corner} {
  if {[info exists ::partition_tree_paths($master,$corner)]} {
    return $::partition_tree_paths($master,$corner)
  }
  set values {}
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    if {[file extension $file] eq ".gz"} {
      continue
    }
    set channel [open $file]
    set cell ""
    set tree_path 0
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
        set cell $name
      } elseif {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line]} {
        set tree_path 1
      } elseif {[regexp {timing_type\s*:} $line]} {
        set tree_path 0
      } elseif {$tree_path && $cell eq $master && [regexp {values\(\s*"([^"]+)"} $line -> value]} {
        foreach number [split $value ,] {
          lappend values [string trim $number]
        }
      }
    }
    close $channel
  }
  if {![llength $values]} {
    utl::error FLW 960 "no clock tree path for $master at $corner"
  }
  set picoseconds [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
  set ::partition_tree_paths($master,$corner) [expr {$picoseconds * 1e-12}]
  return $::partition_tree_paths($master,$corner)
}

# {corner seconds}: mean arrival at the partitions' registers, the tap's
# arrival plus the partition's own tree
proc partition_register_arrival {} {
  set block [ord::get_db_block]
  set times {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    dict for {corner time} [pin_arrival [$inst getName]/clk] {
      dict lappend times $corner [expr {$time + [partition_tree_path [$master getName] $corner]}]
    }
  }
  set mean {}
  dict for {corner values} $times {
    dict set mean $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $mean
}

proc picoseconds {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Puts a cell of the tree on the free site nearest to a point and fixes it
# there. Fixed cells (taps, partitions and earlier tree cells) are avoided;
# movable cells give way at the next legalization.
proc place_tree_cell {inst x y} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set reach 40000
  set fixed {}
  foreach other [$block getInsts] {
    if {[$other getPlacementStatus] ni {FIRM LOCKED COVER}} {
      continue
    }
    set box [$other getBBox]
    if {[$box xMax] > $x - $reach && [$box xMin] < $x + $reach
        && [$box yMax] > $y - $reach && [$box yMin] < $y + $reach} {
      lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set best ""
  set best_distance inf
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_y [$row_box yMin]
    if {abs($row_y + $height / 2 - $y) >= $best_distance} {
      continue
    }
    set site [[$row getSite] getWidth]
    set first [$row_box xMin]
    set last [expr {[$row_box xMax] - $width}]
    if {$last < $first} {
      continue
    }
    set start [expr {$first + round(($x - $width / 2 - $first) / double($site)) * $site}]
    set start [expr {min(max($start, $first), $last)}]
    for {set step 0} {$step < 400} {incr step} {
      set candidate [expr {$start + (($step % 2) ? -1 : 1) * (($step + 1) / 2) * $site}]
      if {$candidate < $first || $candidate > $last} {
        continue
      }
      set distance [expr {abs($candidate + $width / 2 - $x) + abs($row_y + $height / 2 - $y)}]
      if {$distance >= $best_distance} {
        continue
      }
      set clear 1
      foreach box $fixed {
        lassign $box x_min y_min x_max y_max
        if {$candidate < $x_max && $candidate + $width > $x_min && $row_y < $y_max && $row_y + $height > $y_min} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set best [list $candidate $row_y [$row getOrient]]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 961 "no free site for [$inst getName] near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
  }
  lassign $best origin_x origin_y orientation
  $inst setOrient $orientation
  $inst setLocation $origin_x $origin_y
  $inst setPlacementStatus FIRM
}

proc tree_cell {name master input output x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  place_tree_cell $inst $x $y
  return $inst
}

# Puts a pad buffer in front of a tree cell or behind it, next to it. Pads
# are numbered from the tree cell's name. A net named like its pad would be
# a second declaration of one name in the netlist, so the H-tree's pad nets
# take the clock_ prefix of the tree's nets, and others a _net suffix.
proc pad_tree_cell {inst pad_master side} {
  set block [ord::get_db_block]
  set index 1
  while {[$block findInst [$inst getName]_pad$index] ne "NULL"} {
    incr index
  }
  set pad [$inst getName]_pad$index
  if {![regsub {^htree_} $pad clock_ net_name]} {
    set net_name ${pad}_net
  }
  set pad_net [clock_net $net_name]
  set iterm [$inst findITerm [expr {$side eq "front" ? "A" : "Y"}]]
  set net [$iterm getNet]
  $iterm disconnect
  $iterm connect $pad_net
  lassign [box_center [$inst getBBox]] x y
  if {$side eq "front"} {
    tree_cell $pad $pad_master $net $pad_net $x $y
  } else {
    tree_cell $pad $pad_master $pad_net $net $x $y
  }
}

proc pad_in_front {inst pad_master} {
  pad_tree_cell $inst $pad_master front
}

# takes out the pad right in front of a tree cell
proc remove_pad {inst} {
  set input [$inst findITerm A]
  set pad_net [$input getNet]
  set pad [[$pad_net getFirstOutput] getInst]
  set net [[$pad findITerm A] getNet]
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $pad_net
  $input connect $net
}

proc clock_net {name} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}
