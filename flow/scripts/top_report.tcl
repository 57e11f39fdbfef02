# Figures of a stage of the top at the corners loaded: slack, the taps'
# arrival, insertion delay and register skew across the levels, and the scan
# chains. The stage's database and SDC are named by REPORT_STAGE (for example
# 4_cts). Run with one corner a session: with both, the gated clock takes the
# slow corner's latency up to its gate at the fast corner too.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/top_clock.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
set block [ord::get_db_block]

# parasitics: extracted after routing, else estimated from the placement
set spef $::env(RESULTS_DIR)/6_final.spef
if {$stage eq "6_final" && [file exists $spef]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
} elseif {[string match 5_* $stage]} {
  # written and read back for each corner, as in the final report. With the
  # extraction alone, this report read the taps 160 ps earlier than the
  # final one on the same wires
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/${stage}_report.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  file delete $spef
} else {
  set_wire_rc -clock -layers {M6 M7}
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

set report [open $::env(REPORTS_DIR)/top_${stage}_[join $::env(CORNERS) _].rpt w]
proc line {report text} {
  puts $text
  puts $report $text
}

# slack
foreach corner $::env(CORNERS) {
  line $report [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
    [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
    [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}

# hold across the levels: lanes to the pairing partition and the
# distributor to the lanes
proc worst_slack_between {from to corner side} {
  set ends [find_timing_paths -from $from -to $to -path_delay $side -scene $corner \
    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return none
  }
  return [format "%.1f ps" [expr {[[lindex $ends 0] slack] * 1e12}]]
}
set lanes [get_cells {u_lane0 u_lane1 u_lane2 u_lane3}]
foreach corner $::env(CORNERS) {
  line $report [format "%s: hold from the lanes to the pairing partition %s, from the distributor to the lanes %s" $corner \
    [worst_slack_between $lanes [get_cells u_pairing] $corner min] \
    [worst_slack_between [get_cells u_distributor.*] $lanes $corner min]]
}

# taps
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
foreach corner $::env(CORNERS) {
  set times {}
  set texts {}
  foreach inst $partitions {
    set time [dict get [pin_arrival [$inst getName]/clk] $corner]
    lappend times $time
    lappend texts "[$inst getName] [picoseconds $time]"
  }
  set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  line $report "$corner: taps [join $texts {, }] ps; spread [picoseconds $spread] ps"
}

# Insertion delay and skew count the partitions' registers at the tap's
# arrival plus their tree path, and the top's at their clock pins.
foreach corner $::env(CORNERS) {
  set partition_times {}
  foreach inst $partitions {
    lappend partition_times [expr {[dict get [pin_arrival [$inst getName]/clk] $corner] \
      + [partition_tree_path [[$inst getMaster] getName] $corner]}]
  }
  lassign [dict get [register_arrivals clk] $corner] core_min core_mean core_max core_count
  lassign [dict get [register_arrivals axi_clk] $corner] gated_min gated_mean gated_max gated_count
  set all [concat $partition_times $core_min $core_max $gated_min $gated_max]
  line $report [format "%s: partition registers %s ps; top registers on clk %s to %s (mean %s) ps, on axi_clk %s to %s (mean %s) ps" \
    $corner [join [lmap time $partition_times {picoseconds $time}] {, }] \
    [picoseconds $core_min] [picoseconds $core_max] [picoseconds $core_mean] \
    [picoseconds $gated_min] [picoseconds $gated_max] [picoseconds $gated_mean]]
  line $report [format "%s: insertion delay %s ps, %s ps through the clock gate; register skew across the levels %s ps" \
    $corner [picoseconds [tcl::mathfunc::max {*}[concat $partition_times $core_max]]] [picoseconds $gated_max] \
    [picoseconds [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]]
}

# Wires of the H-tree by layer, from the final DEF. The trunk and branches
# must run on M6 and M7; the nets that end on a partition's pin or a cell's
# pin drop to it at their ends.
proc htree_wires {def nets} {
  set lengths {}
  set channel [open $def]
  set net ""
  set in_nets 0
  set units 1000.0
  while {[gets $channel line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
    if {[regexp {^NETS } $line]} {
      set in_nets 1
      continue
    }
    if {!$in_nets} {
      continue
    }
    if {[regexp {^END NETS} $line]} {
      break
    }
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set net [expr {$name in $nets ? $name : ""}]
    }
    if {$net eq "" || ![regexp {(?:ROUTED|NEW) (\S+)(.*)$} $line -> layer rest]} {
      continue
    }
    set previous {}
    foreach {all x y} [regexp -all -inline {\(\s*(\S+)\s+(\S+)[^)]*\)} $rest] {
      if {[llength $previous]} {
        lassign $previous previous_x previous_y
        if {$x eq "*"} {
          set x $previous_x
        }
        if {$y eq "*"} {
          set y $previous_y
        }
        set length [expr {(abs($x - $previous_x) + abs($y - $previous_y)) / double($units)}]
        dict set lengths "$net $layer" [expr {[dict exists $lengths "$net $layer"] ? [dict get $lengths "$net $layer"] + $length : $length}]
      }
      set previous [list $x $y]
    }
  }
  close $channel
  return $lengths
}

set def $::env(RESULTS_DIR)/6_final.def
if {$stage eq "6_final" && [file exists $def]} {
  set nets {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match htree_* [[$driver getInst] getName]]} {
      lappend nets [$net getName]
    }
  }
  set lengths [htree_wires $def $nets]
  foreach net [lsort $nets] {
    set total 0
    set upper 0
    set layers {}
    dict for {key length} $lengths {
      lassign $key name layer
      if {$name eq $net} {
        set total [expr {$total + $length}]
        if {$layer in {M6 M7}} {
          set upper [expr {$upper + $length}]
        }
        lappend layers "$layer [format %.1f $length]"
      }
    }
    if {$total > 0} {
      line $report [format "wires of %s: %.1f um, %.0f%% on M6 and M7 (%s)" $net $total \
        [expr {100.0 * $upper / $total}] [join [lsort $layers] {, }]]
    }
  }
}

# cells
set counts {}
set areas {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set name [$inst getName]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match htree_* $name]} {
    set kind "H-tree cells"
  } elseif {[string match hold* $name]} {
    set kind "hold buffers"
  } elseif {[string match clkbuf* $name] || [string match clkload* $name]} {
    set kind "sub-tree cells"
  } else {
    set kind "other cells"
  }
  dict incr counts $kind
  dict set areas $kind [expr {([dict exists $areas $kind] ? [dict get $areas $kind] : 0.0) + $area}]
}
set total [tcl::mathop::+ {*}[dict values $areas]]
set texts {}
dict for {kind count} $counts {
  lappend texts [format "%s %d (%.1f um2, %.1f%%)" $kind $count [dict get $areas $kind] [expr {100 * [dict get $areas $kind] / $total}]]
}
line $report [format "cells: %.1f um2 in all; %s" $total [join $texts {, }]]
close $report

source $::env(FLOW_SCRIPTS)/top_scan_trace.tcl
