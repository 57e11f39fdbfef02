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

# The H-tree: the clock port's net and the nets driven by the trunk, branch
# and tap drivers and their pads. The sub-trees of the top's registers and
# of the clock gate hang below it.
proc htree_driver {name} {
  return [regexp {^htree_(root|center|west|east|pairing)(_pad[0-9]+)?$} $name]
}

proc htree_nets {} {
  set block [ord::get_db_block]
  set nets [list [[[$block findBTerm clk] getNet] getName]]
  foreach inst [$block getInsts] {
    if {[htree_driver [$inst getName]]} {
      lappend nets [[[$inst findITerm Y] getNet] getName]
    }
  }
  return [lsort -unique $nets]
}

# The upper nets of the sub-trees: clock nets below the H-tree that drive
# no register other than a clock gate.
proc upper_clock_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    if {[htree_driver [[[$net getFirstOutput] getInst] getName]]} {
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

# {layer microns} of a net's wire
proc wire_layers {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set point {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set point {}
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set next [lrange [$decoder getPoint] 0 1]
      if {[llength $point]} {
        set length [expr {abs([lindex $next 0] - [lindex $point 0]) + abs([lindex $next 1] - [lindex $point 1])}]
        dict incr lengths [[$decoder getLayer] getName] $length
      }
      set point $next
    }
  }
  dict for {layer length} $lengths {
    dict set lengths $layer [format %.1f [ord::dbu_to_microns $length]]
  }
  return $lengths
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

# {pin root ...}: clock pins of the top's own registers and their sub-tree
# roots
proc register_roots {} {
  set pairs {}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    if {![info exists ::register_roots([$iterm getName])]} {
      set ::register_roots([$iterm getName]) [root_of $iterm]
    }
    lappend pairs $pin $::register_roots([$iterm getName])
  }
  return $pairs
}

proc root_arrivals {} {
  sta::worst_slack_cmd max
  set times {}
  foreach {pin root} [register_roots] {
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
  set report [open $::env(REPORTS_DIR)/top_tree_$name.rpt w]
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

# The H-tree's cells and their output nets are held against repair, as after
# the tree was built; they are freed while the sub-trees are padded.
proc hold_tree {value} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match htree_* [$inst getName]]} {
      $inst setDoNotTouch $value
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch $value
        }
      }
    }
  }
}

# {corner seconds}: the gated clock's true arrival at the clock gate's output
# less the session's. With both corners loaded, the session gives the
# generated clock one source latency at both corners (sign-off, with one
# corner loaded, does not), so the gate's own arrival is rebuilt from the
# core clock at its input and the cell's delay at each corner.
proc gate_correction {} {
  set gate [lindex [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_axi_clock_gate*] 0]
  set ::tree_gate [get_full_name $gate]
  set correction {}
  foreach corner $::env(CORNERS) {
    set ::tree_corner $corner
    sta::with_output_to_variable text {
      report_dcalc -from [get_pins $::tree_gate/CLK] -to [get_pins $::tree_gate/GCLK] -scene $::tree_corner
    }
    set start [string first "CLK ^ -> GCLK ^" $text]
    if {$start < 0 || ![regexp {Delay = ([-0-9.]+)} [string range $text $start end] -> delay]} {
      utl::error FLW 984 "no delay of the clock gate at $corner"
    }
    set true_arrival [expr {[dict get [pin_arrival $::tree_gate/CLK] $corner] + $delay * 1e-12}]
    dict set correction $corner [expr {$true_arrival - [dict get [pin_arrival $::tree_gate/GCLK axi_clk] $corner]}]
  }
  utl::info FLW 985 "gated clock at the gate's output: [join [lmap {corner time} $correction {format "%s %s ps" $corner [picoseconds $time]}] {, }] from the session's arrival"
  return $correction
}

# {root {leaf seconds}}: mean arrival at SS of the registers behind each leaf
# buffer, by sub-tree root, the gated clock corrected
proc leaf_arrivals {correction} {
  sta::worst_slack_cmd max
  set times {}
  foreach {pin root} [register_roots] {
    if {$root eq ""} {
      continue
    }
    set leaf [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
    dict for {clock corners} [vertex_arrivals [lindex [$pin vertices] 0]] {
      set time [dict get $corners slow]
      if {$clock eq "axi_clk"} {
        set time [expr {$time + [dict get $correction slow]}]
      }
      dict lappend times [list $root [$leaf getName]] $time
    }
  }
  set means {}
  dict for {key values} $times {
    dict set means {*}$key [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

# A sub-tree leaf can reach a register that the placer put far from the
# leaf's other sinks: two hit-buffer flip-flops of the top of a558711 sat
# 100 um from their leaf buffer, with 220 ps of clock transition and 80 ps of
# extra latency, and a register-port flip-flop 87 um. Such a register moves
# to the nearest leaf buffer of the same clock, since every sub-tree is
# padded to the same arrival. The nets whose sinks changed are returned.
proc rehang_far_sinks {distance} {
  set limit [ord::microns_to_dbu $distance]
  set leaves {}
  set sinks {}
  foreach {pin root} [register_roots] {
    if {![regexp {^htree_([a-z]+)_} $root -> clock]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set leaf [[$iterm getNet] getFirstOutput]
    dict set leaves $clock [$leaf getInst] [list {*}[box_center [[$leaf getInst] getBBox]] [$iterm getNet]]
    lappend sinks $iterm $clock $leaf
  }

  set changed {}
  foreach {iterm clock leaf} $sinks {
    lassign [box_center [[$iterm getInst] getBBox]] x y
    lassign [box_center [[$leaf getInst] getBBox]] leaf_x leaf_y
    set current [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$current <= $limit} {
      continue
    }
    set best ""
    set best_distance $current
    dict for {inst place} [dict get $leaves $clock] {
      lassign $place leaf_x leaf_y net
      set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq "" || $best_distance > $limit} {
      continue
    }
    set old_net [$iterm getNet]
    set new_net $best
    $iterm disconnect
    $iterm connect $new_net
    dict set changed [$old_net getName] 1
    dict set changed [$new_net getName] 1
    utl::info FLW 972 [format "%s: moved from %s (%.1f um) to %s (%.1f um)" [$iterm getName] \
      [$old_net getName] [ord::dbu_to_microns $current] [$new_net getName] [ord::dbu_to_microns $best_distance]]
  }

  # A tree buffer left without sinks is removed with its net, since the
  # router stops on a net with only a driver (DRT-0222). Its input net then
  # loses a sink and is routed again.
  set block [ord::get_db_block]
  set emptied 1
  while {$emptied} {
    set emptied 0
    foreach name [dict keys $changed] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
        continue
      }
      set inst [[lindex [$net getITerms] 0] getInst]
      set input_net ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set input_net [[$iterm getNet] getName]
        }
      }
      utl::info FLW 973 "[$inst getName]: removed with [$net getName], which has no sinks left"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      dict unset changed $name
      if {$input_net ne ""} {
        dict set changed $input_net 1
      }
      set emptied 1
    }
  }
  array unset ::register_roots
  return [dict keys $changed]
}

# Registers that stay far from every leaf of their clock get a buffer of
# their own beside them.
proc split_far_leaves {distance} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $distance]
  set count 0
  foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [box_center [[$driver getInst] getBBox]] driver_x driver_y
    set far {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} {
        continue
      }
      lassign [box_center [[$iterm getInst] getBBox]] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $limit} {
        lappend far [get_pins [$iterm getName]]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    if {![llength $far]} {
      continue
    }
    set x [ord::dbu_to_microns [expr {$sum_x / [llength $far]}]]
    set y [ord::dbu_to_microns [expr {$sum_y / [llength $far]}]]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [$net getName] -load_pins $far \
      -location [list $x $y] -buffer_name [$net getName]_far -net_name [$net getName]_far
    utl::info FLW 977 [format "%s: %d registers beyond %s um, buffered at (%.1f, %.1f)" \
      [$net getName] [llength $far] $distance $x $y]
    incr count
  }
  return $count
}

# Every sub-tree's registers are brought to the partitions' mean register
# arrival at SS with pads (BUFx4f, about 16.5 ps each). A root gets pads
# behind it, so that the trunk's net stays as routed, while its latest leaf
# buffer is early. Each leaf buffer whose registers are still early then
# gets pads in front of it, up to four. A late sub-tree or leaf is reported
# and left.
proc pad_subtrees {correction} {
  set block [ord::get_db_block]
  set pad_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  set pad_delay 16.5e-12
  set target [dict get [partition_register_arrival] slow]
  set leaf_pads 0
  dict for {root leaf_means} [leaf_arrivals $correction] {
    set latest [tcl::mathfunc::max {*}[dict values $leaf_means]]
    set pads [expr {max(0, round(($target - $latest) / $pad_delay))}]
    set inst [$block findInst $root]
    for {set pad 0} {$pad < $pads} {incr pad} {
      pad_tree_cell $inst $pad_master behind
    }
    utl::info FLW 986 [format "%s: latest leaf %s ps against %s ps, %d pads" $root \
      [picoseconds $latest] [picoseconds $target] $pads]
    set shift [expr {$pads * $pad_delay}]
    dict for {leaf mean} $leaf_means {
      if {[string match htree_* $leaf]} {
        continue
      }
      set count [expr {min(4, round(($target - $mean - $shift) / $pad_delay))}]
      for {set pad 0} {$pad < $count} {incr pad} {
        pad_in_front [$block findInst $leaf] $pad_master
        incr leaf_pads
      }
    }
  }
  utl::info FLW 988 "$leaf_pads pads in front of leaf buffers"
}

# Port budgets count from the registers' mean arrival, so the SDC is read
# again once the sub-trees are padded. The session's error on the gated
# clock counts against hold between the two clocks, so it is added to their
# hold uncertainty for the repair; unset_session_error takes it off again
# before the SDC is written.
proc repair_top {correction hold_margin setup_margin} {
  set ::clock_tree_built 1
  uplevel #0 source $::env(TOP_SDC_FILE)
  set_propagated_clock [all_clocks]
  set session_error 0
  dict for {corner time} $correction {
    set session_error [expr {max($session_error, abs($time) * 1e12)}]
  }
  set uncertainty [expr {8 + ceil($session_error)}]
  set_clock_uncertainty -hold $uncertainty -from [get_clocks axi_clk] -to [get_clocks clk]
  set_clock_uncertainty -hold $uncertainty -from [get_clocks clk] -to [get_clocks axi_clk]
  repair_timing -setup -setup_margin $setup_margin -verbose
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
}

proc unset_session_error {} {
  unset_clock_uncertainty -hold -from [get_clocks axi_clk] -to [get_clocks clk]
  unset_clock_uncertainty -hold -from [get_clocks clk] -to [get_clocks axi_clk]
}
