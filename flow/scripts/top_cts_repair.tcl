source $::env(FLOW_SCRIPTS)/top_clock.tcl

set block [ord::get_db_block]
set pad_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set_wire_rc -clock -layers {M6 M7}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# sub-tree roots, by clock and channel
set roots {}
foreach inst [$block getInsts] {
  if {[regexp {^htree_(registers|gated)_([a-z]+)$} [$inst getName] -> kind region]} {
    dict set roots [$inst getName] [list [expr {$kind eq "gated" ? "axi_clk" : "clk"}] $region]
  }
}

# {root offset}: each sub-tree's mean register arrival less the partitions',
# averaged over the corners, and a line for the log. With both corners in one
# session the gated clock's late arrival at the fast corner and its early one
# at the slow corner take the other corner's delays up to the gate; the two
# errors cancel in the average.
proc subtree_offsets {roots} {
  set target [partition_register_arrival]
  set arrivals [region_arrivals]
  set offsets {}
  set report {}
  dict for {root key} $roots {
    set sum 0
    set count 0
    dict for {corner time} [dict get $arrivals {*}$key] {
      set offset [expr {$time - [dict get $target $corner]}]
      lappend report "$key $corner [picoseconds $offset]"
      set sum [expr {$sum + $offset}]
      incr count
    }
    dict set offsets $root [expr {$sum / $count}]
  }
  return [list $offsets "[join $report {, }] ps"]
}

# The sub-trees are padded at their roots until the top's registers arrive
# with the partitions' registers, within half a pad. The clock gate's
# registers are padded in front of the gate while all of them are early,
# which also gives the gate's enable more of the cycle. Sub-trees that come
# out late delay the partitions instead, by a pad in front of the trunk's
# center.
lassign [subtree_offsets $roots] offsets report
utl::info FLW 970 "registers against the partitions' registers: $report"
set tolerance 8e-12
for {set round 0} {$round < 60} {incr round} {
  if {[tcl::mathfunc::max {*}[dict values $offsets]] > $tolerance} {
    pad_in_front [$block findInst htree_center] $pad_master
    estimate_parasitics -placement
    lassign [subtree_offsets $roots] offsets report
    continue
  }

  # the roots to pad: the gate while all its registers are early, else
  # each early root
  set gated -inf
  dict for {root key} $roots {
    if {[lindex $key 0] eq "axi_clk"} {
      set gated [expr {max($gated, [dict get $offsets $root])}]
    }
  }
  if {$gated < -$tolerance} {
    set candidates [list htree_gate]
  } else {
    set candidates {}
    dict for {root offset} $offsets {
      if {$offset < -$tolerance} {
        lappend candidates $root
      }
    }
  }
  if {![llength $candidates]} {
    break
  }

  # A pad that leaves a sub-tree further off than before comes out again.
  foreach root $candidates {
    pad_in_front [$block findInst $root] $pad_master
  }
  estimate_parasitics -placement
  lassign [subtree_offsets $roots] padded_offsets report
  set kept 0
  foreach root $candidates {
    if {$root eq "htree_gate"} {
      set before $gated
      set now -inf
      dict for {other key} $roots {
        if {[lindex $key 0] eq "axi_clk"} {
          set now [expr {max($now, [dict get $padded_offsets $other])}]
        }
      }
    } else {
      set before [dict get $offsets $root]
      set now [dict get $padded_offsets $root]
    }
    if {abs($now) > abs($before)} {
      remove_pad [$block findInst $root]
    } else {
      incr kept
    }
  }
  if {$kept < [llength $candidates]} {
    estimate_parasitics -placement
  }
  lassign [subtree_offsets $roots] offsets report
  if {!$kept} {
    break
  }
}
utl::info FLW 971 "after padding: $report"

# Repair keeps off the H-tree and its pads.
foreach inst [$block getInsts] {
  if {[string match htree_* [$inst getName]]} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}

# Port budgets count from the registers' mean arrival, so the SDC is read
# again now that the tree is built, and timing is repaired against it.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
estimate_parasitics -placement
repair_design_helper
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
