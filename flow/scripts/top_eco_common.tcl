# Procedures of the top's ECO stages (top_eco_clock.tcl, top_eco_repair.tcl).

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

# The upper nets of the sub-trees of the top's registers and of the clock
# gate: clock nets that drive only tree cells. The H-tree itself (trunk,
# branches, taps and their pads) stays on M6 and M7 as routed.
proc upper_clock_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    if {[regexp {^htree_(root|center|west|east|pairing)(_pad[0-9]+)?$} [[[$net getFirstOutput] getInst] getName]]} {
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

# The H-tree's cells and their output nets are held against repair, as after
# the tree was built; they are freed for the edits of the ECO.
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
