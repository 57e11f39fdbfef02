set block [ord::get_db_block]
set db [ord::get_db]
set port_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set lockup_latch [$db findMaster DLLx1_ASAP7_75t_L]

# middle of an instance or a port
proc location {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Greedy nearest-neighbour walk from a start point, count flops long. Returns
# the walk and the flops left over.
proc walk {flops start count} {
  lassign $start x y
  set order {}
  while {[llength $order] < $count && [llength $flops]} {
    set best -1
    set best_distance inf
    set index 0
    foreach flop $flops {
      lassign [location $flop] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend order $flop
    lassign [location $flop] x y
  }
  return [list $order $flops]
}

# Reset pipeline flops go in as one run per pipeline, each stage followed by
# the stage it feeds, after the nearest flop of the chain and never last: a
# first stage whose output reaches anything but its next stage, or a port,
# no longer passes as a synchroniser.
proc reset_runs {reset_flops} {
  set names {}
  foreach flop $reset_flops {
    dict set names [$flop getName] $flop
  }
  set next {}
  set fed {}
  foreach flop $reset_flops {
    set nets [list [[$flop findITerm QN] getNet]]
    for {set level 0} {$level < 3} {incr level} {
      set reached {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set pin [[$iterm getMTerm] getName]
          if {$pin eq "D" && [dict exists $names [$inst getName]] && $inst ne $flop} {
            dict set next [$flop getName] $inst
            dict set fed [$inst getName] 1
          } elseif {[regexp {^(INV|BUF)} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
            lappend reached [[$inst findITerm Y] getNet]
          }
        }
      }
      set nets $reached
    }
  }
  set runs {}
  foreach flop $reset_flops {
    if {[dict exists $fed [$flop getName]]} {
      continue
    }
    set run [list $flop]
    while {[dict exists $next [[lindex $run end] getName]] && [llength $run] <= [llength $reset_flops]} {
      lappend run [dict get $next [[lindex $run end] getName]]
    }
    lappend runs $run
  }
  return $runs
}

proc insert_reset_flops {order reset_flops} {
  foreach run [reset_runs $reset_flops] {
    lassign [location [lindex $run 0]] x y
    set best 0
    set best_distance inf
    set index 0
    foreach other $order {
      lassign [location $other] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set position [expr {min($best + 1, [llength $order] - 1)}]
    set order [linsert $order $position {*}$run]
  }
  return $order
}

# scan flops by clock net
set clock_port_net [[$block findBTerm clk] getNet]
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  dict lappend domains [[[$inst findITerm CLK] getNet] getName] $inst
}
if {![dict exists $domains [$clock_port_net getName]]} {
  utl::error FLW 940 "no scan flop is clocked from the clk port"
}
set core_flops [dict get $domains [$clock_port_net getName]]
set gated_flops {}
dict for {net flops} $domains {
  if {$net ne [$clock_port_net getName]} {
    lappend gated_flops {*}$flops
  }
}

proc split_reset_flops {flops} {
  set plain {}
  set reset {}
  foreach flop $flops {
    if {[string match u_reset.* [$flop getName]]} {
      lappend reset $flop
    } else {
      lappend plain $flop
    }
  }
  return [list $plain $reset]
}

# Chain 10 takes half of the top's flops from the core clock, chain 11 the
# rest of them and then the flops behind the register port's clock gate.
set total [expr {[llength $core_flops] + [llength $gated_flops]}]
set first_count [expr {($total + 1) / 2}]
lassign [split_reset_flops $core_flops] core_plain core_reset
lassign [split_reset_flops $gated_flops] gated_plain gated_reset

set scan_in_10 [$block findBTerm {scan_in[10]}]
set scan_in_11 [$block findBTerm {scan_in[11]}]
set scan_out_10 [$block findBTerm {scan_out[10]}]
set scan_out_11 [$block findBTerm {scan_out[11]}]

set count [expr {$first_count - [llength $core_reset]}]
lassign [walk $core_plain [location $scan_in_10] $count] chain_10 core_rest
lassign [walk $core_rest [location $scan_in_11] [llength $core_rest]] core_11 unused
lassign [walk $gated_plain [location [lindex $core_11 end]] [llength $gated_plain]] gated_11 unused

# reset flops join the segment of their own clock
set chain_10 [insert_reset_flops $chain_10 $core_reset]
set gated_11 [insert_reset_flops $gated_11 $gated_reset]

# port buffers
proc buffer_input {block master bterm name} {
  set buffer [odb::dbInst_create $block $master scan_input_$name]
  [$buffer findITerm A] connect [$bterm getNet]
  set net [odb::dbNet_create $block scan_head_$name]
  [$buffer findITerm Y] connect $net
  lassign [location $bterm] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

# The RTL ties the top's scan outputs low; the tie cell gives way to a buffer
# from the chain's last flop.
proc buffer_output {block master bterm name source} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match TIE* [[$inst getMaster] getName]]} {
      utl::error FLW 941 "[$bterm getName] is driven by [$inst getName], not a tie cell"
    }
    odb::dbInst_destroy $inst
  }
  set buffer [odb::dbInst_create $block $master scan_output_$name]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  lassign [location $bterm] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc stitch {flops head} {
  set previous $head
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  return $previous
}

# chain 10
set tail [stitch $chain_10 [buffer_input $block $port_buffer $scan_in_10 10]]
buffer_output $block $port_buffer $scan_out_10 10 $tail

# Chain 11 crosses from the core clock to the gated clock. A latch that is
# open while the core clock is low holds the last core flop's state for half
# a cycle, so skew between the two trees cannot break the shift.
set tail [stitch $core_11 [buffer_input $block $port_buffer $scan_in_11 11]]
set lockup [odb::dbInst_create $block $lockup_latch scan_lockup_11]
[$lockup findITerm D] connect $tail
[$lockup findITerm CLK] connect [[[lindex $core_11 end] findITerm CLK] getNet]
set lockup_net [odb::dbNet_create $block scan_lockup_11_q]
[$lockup findITerm Q] connect $lockup_net
lassign [location [lindex $core_11 end]] x y
$lockup setLocation $x $y
$lockup setPlacementStatus PLACED
set tail [stitch $gated_11 $lockup_net]
buffer_output $block $port_buffer $scan_out_11 11 $tail

# the power pins of the new cells
global_connect

utl::info FLW 942 "scan chain 10: [llength $chain_10] flops"
utl::info FLW 943 "scan chain 11: [llength $core_11] flops on clk, lockup latch, [llength $gated_11] flops on the gated clock"
