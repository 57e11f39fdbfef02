# ECO on the routed top: the sub-trees are padded to the partitions'
# register arrival on the extracted wires, and slew, setup and hold are repaired.
# It starts from a copy of the routed database, its SDC and its parasitics
# (6_0_routed.*), and writes 6_1_fill.odb for the flow's final report and
# GDS.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/top_clock.tcl
source $::env(FLOW_SCRIPTS)/top_tree.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
read_parasitics $::env(RESULTS_DIR)/6_0_routed.spef
report_state routed

# The flow's steps set the dont-use list each; without it, repair took
# HB1xp67 delay cells as wire buffers (560 ps of slew).
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_SCRIPTS)/top_grt.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
remove_fillers
hold_tree 0
set correction [gate_correction]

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

# The clock nets of moved registers are routed and extracted before the
# sub-trees are padded and hold is repaired, so that both see their wires.
set rehung [rehang_far_sinks 30.0]
if {[llength $rehung]} {
  foreach name $rehung {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_rehang.rpt {*}$::env(ECO_GLOBAL_ROUTE_ARGS)
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco_rehang.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_eco_rehang.log -verbose 1
  extract_corners 6_eco_rehang
  report_state rehung
}
split_far_leaves 40.0
pad_subtrees $correction
hold_tree 1
repair_top $correction 10 0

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
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_repair.rpt {*}$::env(ECO_GLOBAL_ROUTE_ARGS)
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
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      foreach other [$block getInsts] {
        if {[string map {\\ {}} [$other getName]] eq $inst_name} {
          set inst $other
          break
        }
      }
    }
    if {$inst eq "NULL"} {
      utl::error FLW 993 "no cell $inst_name for the pin without access point"
    }
    set net [[$inst findITerm $term_name] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    utl::info FLW 989 "routing again after DRT-1231 at $pin, net [$net getName]"
  }
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_repair.rpt {*}$::env(ECO_GLOBAL_ROUTE_ARGS)
}
# The router can leave a pin unconnected with no violation: one net of the
# ECO stage of commit a217257 was open (sign-off lvs). A net whose extracted
# parasitics reach only some of its pins is routed again.
proc open_nets {} {
  extract_corners 6_open_check
  file delete $::env(RESULTS_DIR)/6_open_check.spef
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set start [string first "partially unannotated drivers" $text]
  if {![regexp {Found (\d+) partially unannotated drivers} $text -> count] || $start < 0} {
    utl::error FLW 994 "no parasitic annotation report"
  }
  set nets {}
  foreach line [lrange [split [string range $text $start end] "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    set pattern [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]
    set pin [get_pins -quiet $pattern]
    if {![llength $pin]} {
      set pin [get_ports -quiet $pattern]
    }
    if {![llength $pin]} {
      utl::error FLW 995 "unread line in the parasitic annotation report: $line"
    }
    dict set nets [get_full_name [get_nets -of_objects $pin]] 1
  }
  if {[dict size $nets] != $count} {
    utl::error FLW 996 "$count drivers with partial parasitics, [dict size $nets] nets read"
  }
  return [dict keys $nets]
}

# The router can also end a wire on a stub shorter than the wire's half width
# with no extension, such as ( 156750 * ) ( 156753 * 0 ) on M2. The database
# then extends the wire 6 nm past the stub, and the GDS writer, which reads
# the whole path as one, ends it at the stub (sign-off lvs, gds/wires). Such
# nets are routed again. Only the M2 and M3 half width (9 nm) is tested.
proc stub_nets {} {
  set block [ord::get_db_block]
  set path $::env(RESULTS_DIR)/6_stub_check.def
  write_def $path
  set channel [open $path]
  set text [read $channel]
  close $channel
  file delete $path
  set start [string first "\nNETS " $text]
  if {$start < 0} {
    utl::error FLW 973 "no nets in the written DEF"
  }
  set nets {}
  foreach chunk [split [string map [list "\n    - " \x01] [string range $text $start end]] \x01] {
    if {![regexp {^(\S+)} $chunk -> name]} {
      continue
    }
    set ends [concat \
      [regexp -all -inline {\(\s+(\d+)\s+\*\s+\)\s+\(\s+(\d+)\s+\*\s+(\d+)\s+\)} $chunk] \
      [regexp -all -inline {\(\s+\*\s+(\d+)\s+\)\s+\(\s+\*\s+(\d+)\s+(\d+)\s+\)} $chunk]]
    foreach {all from to extension} $ends {
      if {abs($to - $from) + $extension < 9} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
          utl::error FLW 974 "no net $name in the database"
        }
        dict set nets [$net getName] 1
      }
    }
  }
  return [dict keys $nets]
}

filler_placement $::env(FILL_CELLS)
# global_connect passes over cells held against repair, which left the
# H-tree's cells and pads without supply
hold_tree 0
global_connect
hold_tree 1

# Extraction drops the router's patch wires (sign-off routing found 7,735
# M2 min-area faults on the top of a558711), so the database is written
# before each check, and the last one written is the one checked clean.
for {set attempt 1} {1} {incr attempt} {
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  set opens [open_nets]
  set stubs [stub_nets]
  if {![llength $opens] && ![llength $stubs]} {
    break
  }
  if {$attempt > 3} {
    if {[llength $opens]} {
      utl::error FLW 997 "nets still open: $opens"
    }
    utl::warn FLW 975 "wires still ending on a short stub: $stubs"
    break
  }
  foreach name $opens {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    utl::info FLW 998 "routing again open net $name"
  }
  foreach name $stubs {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    utl::info FLW 976 "routing again net $name, which ends on a short stub"
  }
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_repair.rpt {*}$::env(ECO_GLOBAL_ROUTE_ARGS)
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco_opens.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_eco_opens.log -verbose 1
}

# the flow's constraints, with the budgets of the padded tree
unset_session_error
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/5_route.sdc
extract_corners 6_eco_repair
report_state repaired
