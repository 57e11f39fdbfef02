# Two scan chains, scan_in[k] to scan_out[k], stitched by location before
# detailed placement. The scan flop has only QN, so each link runs from QN to
# the next flop's SI and a chain inverts once per flop.
set block [ord::get_db_block]
set core [$block getCoreArea]
set stripe_pitch 3.0

proc scan_pin_place {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Serpentine through stripes of one axis, each stripe walked along the other
# axis and turned at its end. Returns the flops in chain order.
proc serpentine {flops axis stripes first_low stripe_low} {
  set other [expr {1 - $axis}]
  set values [lmap flop $flops {lindex $flop [expr {$axis + 1}]}]
  set low [tcl::mathfunc::min {*}$values]
  set width [expr {([tcl::mathfunc::max {*}$values] - $low) / $stripes + 1e-9}]
  set bins [lrepeat $stripes {}]
  foreach flop $flops {
    set bin [expr {min($stripes - 1, int(([lindex $flop [expr {$axis + 1}]] - $low) / $width))}]
    lset bins $bin [concat [lindex $bins $bin] [list $flop]]
  }
  if {!$first_low} {
    set bins [lreverse $bins]
  }
  set order {}
  set ascending $stripe_low
  foreach bin $bins {
    set sorted [lsort -real -index [expr {$other + 1}] $bin]
    if {!$ascending} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set ascending [expr {!$ascending}]
  }
  return $order
}

proc chain_length {order start end} {
  set length [distance $start [lrange [lindex $order 0] 1 2]]
  set previous [lrange [lindex $order 0] 1 2]
  foreach flop [lrange $order 1 end] {
    set here [lrange $flop 1 2]
    set length [expr {$length + [distance $previous $here]}]
    set previous $here
  }
  return [expr {$length + [distance $previous $end]}]
}

proc place_near {inst location core} {
  lassign $location x y
  set x [expr {min(max([ord::microns_to_dbu $x], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max([ord::microns_to_dbu $y], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# the shortest serpentine of a group between its two pins
proc best_order {flops start end pitch} {
  set best {}
  set best_length inf
  foreach axis {0 1} {
    set values [lmap flop $flops {lindex $flop [expr {$axis + 1}]}]
    set extent [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    set count [expr {max(1, int(round($extent / $pitch)))}]
    foreach stripes [list $count [expr {$count + 1}]] {
      foreach first_low {0 1} {
        foreach stripe_low {0 1} {
          set order [serpentine $flops $axis $stripes $first_low $stripe_low]
          set length [chain_length $order $start $end]
          if {$length < $best_length} {
            set best $order
            set best_length $length
          }
        }
      }
    }
  }
  return [list $best $best_length]
}

# scan flops and their places
set flops {}
set reset_first {}
set reset_second {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {reset_pipeline\.stage\[0\]} $name]} {
    lappend reset_first $inst
  } elseif {[regexp {reset_pipeline\.stage\[1\]} $name]} {
    lappend reset_second $inst
  }
}
if {[llength $reset_first] != [llength $reset_second]} {
  utl::error FLW 951 "reset pipelines: [llength $reset_first] first and [llength $reset_second] second stages"
}

# The second stage of a reset pipeline is taken out and put back right after
# its first stage, so that no chain ends on the first stage and the first
# stage feeds nothing but its own pipeline.
set followers {}
foreach first $reset_first second $reset_second {
  dict set followers $first $second
}
set placed_flops [lmap flop $flops {
  if {[lindex $flop 0] in $reset_second} continue
  set flop
}]

set ports {}
foreach k {0 1} {
  dict set ports $k [list [scan_pin_place $block scan_in\[$k\]] [scan_pin_place $block scan_out\[$k\]]]
}

# Split the flops in two halves along either axis, and give each half the
# chain whose pins make it the shorter.
set best {}
set best_length inf
foreach axis {0 1} {
  set sorted [lsort -real -index [expr {$axis + 1}] $placed_flops]
  set count 0
  set half 0
  foreach flop $sorted {
    if {2 * $count >= [llength $flops] - 1} {
      break
    }
    incr count [expr {[dict exists $followers [lindex $flop 0]] ? 2 : 1}]
    incr half
  }
  set groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
  foreach swap {0 1} {
    set orders {}
    set length 0
    foreach k {0 1} {
      set group [lindex $groups [expr {$k ^ $swap}]]
      lassign [dict get $ports $k] start end
      lassign [best_order $group $start $end $stripe_pitch] order group_length
      lappend orders $order
      set length [expr {$length + $group_length}]
    }
    if {$length < $best_length} {
      set best $orders
      set best_length $length
    }
  }
}

# orders of instances, the reset pipelines' second stages back in place
set chains {}
foreach order $best {
  set chain {}
  foreach flop $order {
    set inst [lindex $flop 0]
    lappend chain $inst
    if {[dict exists $followers $inst]} {
      lappend chain [dict get $followers $inst]
    }
  }
  lappend chains $chain
}

# stitch
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach k {0 1} chain $chains {
  lassign [dict get $ports $k] start end

  # scan input buffer beside its pin
  set input_net [[$block findBTerm scan_in\[$k\]] getNet]
  set link [odb::dbNet_create $block scan_chain_${k}_in]
  set buffer [odb::dbInst_create $block $buffer_master scan_input_buffer_$k]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $link
  place_near $buffer $start $core

  foreach inst $chain {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $link
    set link [[$inst findITerm QN] getNet]
  }

  # The RTL ties scan_out low; the tie goes, and a buffer beside the pin
  # drives the port from the last flop.
  set output_net [[$block findBTerm scan_out\[$k\]] getNet]
  foreach iterm [$output_net getITerms] {
    set driver [$iterm getInst]
    if {![string match TIE* [[$driver getMaster] getName]]} {
      utl::error FLW 952 "scan_out\[$k\] is driven by [$driver getName], not by a tie cell"
    }
    odb::dbInst_destroy $driver
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_output_buffer_$k]
  [$buffer findITerm A] connect $link
  [$buffer findITerm Y] connect $output_net
  place_near $buffer $end $core

  utl::info FLW 953 "scan chain $k: [llength $chain] flops, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}
utl::info FLW 954 [format "scan chains stitched, %.0f um of links between places" $best_length]

# chain order for the shift simulation, from scan_in to scan_out
set file [open $::env(REPORTS_DIR)/scan_chains.rpt w]
foreach k {0 1} chain $chains {
  foreach inst $chain {
    puts $file "$k [$inst getName]"
  }
}
close $file
