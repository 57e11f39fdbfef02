# Steps shared by the ECO rounds on the routed top

# The round's starting database, constraints and parasitics (NAME.*). A net
# that the round changes is timed on a placement estimate of its wires, and
# every other net keeps its extracted parasitics. Without the estimate, the
# changed nets were timed with no wire at all (EST-0027), so the repairs
# took them for faster than they were routed.
proc open_round {name} {
  load_design $name.odb $name.sdc
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  set_wire_rc -clock -layers {M6 M7}
  read_parasitics $::env(RESULTS_DIR)/$name.spef
  est::set_parasitics_src placement
}

# Pins over their transition limit at SS as sign-off counts them. Its
# constraints hold every pin to 320 ps, and the flow's only hold cells to
# their own limits, so the partitions' pins and the ports are counted
# against 320 ps here.
proc transition_misses {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scene slow
  set misses {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s.*VIOLATED} [sta::redirect_string_end]] {
    dict set misses $pin 1
  }
  set pins [get_ports *]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set pins [concat $pins [get_pins -of_objects [get_cells [$inst getName]]]]
    }
  }
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > 320} {
      dict set misses [get_full_name $pin] 1
    }
  }
  return [dict size $misses]
}

# {setup worst slack at SS in ps, its TNS, pins over their transition limit}
proc round_figures {} {
  return [dict create \
    setup [sta::worst_slack -max -scene slow] \
    tns [sta::total_negative_slack -max -scene slow] \
    slew [transition_misses]]
}

# A round may not hand back a database that is slower in setup at SS, or
# that has more pins over their transition limit, than the one it was given.
proc check_round {start name} {
  set end [round_figures]
  utl::info FLW 962 [format "%s: setup %.1f ps (TNS %.1f ps) and %d transition misses, given %.1f ps (TNS %.1f ps) and %d" \
    $name [dict get $end setup] [dict get $end tns] [dict get $end slew] \
    [dict get $start setup] [dict get $start tns] [dict get $start slew]]
  if {[dict get $end setup] < [dict get $start setup] - 0.05 || [dict get $end slew] > [dict get $start slew]} {
    utl::error FLW 961 "$name leaves the top slower in setup or with more transition misses than it was given"
  }
}

# timing nets of database nets, for the estimates of the changed nets
proc timing_nets {nets} {
  set found {}
  foreach net $nets {
    set timing_net [get_nets -quiet [$net getName]]
    if {[llength $timing_net] != 1} {
      utl::error FLW 959 "no timing net for [$net getName]"
    }
    lappend found $timing_net
  }
  return $found
}

# signal nets at the cells that are new or of another master than at the start
proc changed_nets {masters} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

# Estimates for nets changed by database edits, which the repairs' own
# estimates do not see. The estimator crashes until the resizer has run
# once in the session. It refuses some nets (EST-0104), which are named and
# keep what they had.
proc estimate_nets {nets name} {
  set refused {}
  foreach timing_net [timing_nets $nets] {
    if {[catch {est::estimate_parasitic_net $timing_net}]} {
      lappend refused [get_full_name $timing_net]
    }
  }
  utl::info FLW 958 "$name: [expr {[llength $nets] - [llength $refused]}] nets estimated, [llength $refused] refused: [lrange $refused 0 19]"
}

# The flow's steps set the dont-use list each; without it, repair took
# HB1xp67 delay cells as wire buffers (560 ps of slew).
proc prepare_changes {} {
  set_dont_use $::env(DONT_USE_CELLS)
  uplevel #0 source $::env(FLOW_SCRIPTS)/top_grt.tcl
  set_routing_layers -signal M2-M7 -clock M4-M7
  remove_fillers
}

# Only new and resized cells move: the others are locked until the
# legalization after the repairs. Returns {masters locked}.
proc lock_placed {} {
  set masters {}
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked [$inst getName]
    }
  }
  return [list $masters $locked]
}

# legalizes the new and resized cells and returns them
proc legalize_changed {masters locked} {
  set block [ord::get_db_block]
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
  # a wire buffer of a net routed over a partition lands on it, up to half a
  # lane from the nearest row
  detailed_placement -max_displacement {1000 400}
  foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  return $changed
}

# The router can stop on a pin without an access point (DRT-1231), on a net
# that the repair did not touch. The pin is read from the session's log.
proc pins_without_access {} {
  set channel [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log]
  set text [read $channel]
  close $channel
  set pins {}
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

# Wires of every net at a new or resized cell, and of the other nets given,
# go, and the nets are routed globally. The global router was started in
# incremental mode before the changes, so it keeps the routes of every other
# net and counts their guides against the capacity. A full global route
# around the kept wires sent the changed nets round the lane block instead:
# on the top of 34d85ef, 1,802 nets took 29 extra rounds, and a net of 87 um
# between its pins got 408 um of wire. The changed nets are then timed on
# their global routes.
proc global_route_changed {changed extra_nets name} {
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net $extra_nets {
    dict set nets [$net getName] $net
  }
  utl::info FLW 987 "[llength $changed] cells new or resized, [dict size $nets] nets routed again"
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$name.rpt \
    {*}$::env(ECO_GLOBAL_ROUTE_ARGS)
  est::set_parasitics_src global_routing
  estimate_nets [dict values $nets] ${name}_global_route
  report_state ${name}_global_route
}

# The nets lose their wires, and the global router routes the nets without
# wires around the rest.
proc route_again {nets name {global_route_args ""}} {
  if {$global_route_args eq ""} {
    set global_route_args $::env(ECO_GLOBAL_ROUTE_ARGS)
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$name.rpt {*}$global_route_args
  detailed_route_again $name
}

# Pins without an access point (DRT-1231), from the session's log
proc access_pins {} {
  set block [ord::get_db_block]
  set iterms {}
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
    lappend iterms [$inst findITerm $term_name]
  }
  return $iterms
}

# The nets of the given pins lose their wires and get new global routes of
# their own. Each pin is taken off its net and put back, so that the global
# router in incremental mode routes those nets alone.
proc route_pins_again {iterms} {
  global_route -start_incremental
  foreach iterm $iterms {
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $iterm disconnect
    $iterm connect $net
    utl::info FLW 989 "routing again [$net getName] for [$iterm getName]"
  }
  global_route -end_incremental {*}$::env(ECO_GLOBAL_ROUTE_ARGS)
}

# A detailed route that stops on DRT-1231 is not started again in the same
# session: every later route of such a session stayed at its violations
# (68 on the top of 34d85ef, 1,776 in the first form of the incremental
# round). The stopped route's pins are written to a file, and the next
# session routes their nets again before its own detailed route.
proc detailed_route_once {name} {
  set pins_file $::env(RESULTS_DIR)/6_access_pins.txt
  if {[file exists $pins_file]} {
    set channel [open $pins_file]
    set pin_names [split [string trim [read $channel]] "\n"]
    close $channel
    set block [ord::get_db_block]
    set iterms {}
    foreach pin_name $pin_names {
      set iterm [$block findITerm $pin_name]
      if {$iterm eq "NULL"} {
        utl::error FLW 956 "no pin $pin_name of an earlier DRT-1231"
      }
      lappend iterms $iterm
    }
    route_pins_again $iterms
  }
  if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco_$name.rpt \
                -output_maze $::env(RESULTS_DIR)/maze_eco_$name.log -verbose 1} message]} {
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set channel [open $pins_file a]
    foreach iterm [access_pins] {
      puts $channel [$iterm getName]
    }
    close $channel
    utl::error FLW 957 "detailed route stopped on a pin without an access point, written to [file tail $pins_file]"
  }
}

# After DRT-1231 the pin's net gets a new global route, and the detailed
# route starts again in the same session. Only the violation step does so.
proc detailed_route_again {name} {
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco_$name.rpt \
                   -output_maze $::env(RESULTS_DIR)/maze_eco_$name.log -verbose 1} message]} {
      break
    }
    if {$attempt >= 4 || ![string match *DRT-1231* $message]} {
      error $message
    }
    route_pins_again [access_pins]
  }
}

# {xMin yMin xMax yMax} of a net's wires in DBU
proc wire_box {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set xs {}
  set ys {}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    utl::error FLW 970 "no points in the wires of [[$wire getNet] getName]"
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# signal nets with wires that the ECO rounds may route again
proc routed_signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && [$net getWire] ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# width plus height of the box of a net's pins in DBU
proc pin_span {net} {
  set xs {}
  set ys {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Signal nets whose wires reach further than the margin beyond the box of
# their pins (the sum over both axes). On the top of eadc235, 142 of the 144
# nets over 320 ps ran so round the lane block after the ECO stage's route.
proc detoured_nets {margin} {
  set limit [ord::microns_to_dbu $margin]
  set nets {}
  foreach net [routed_signal_nets] {
    lassign [wire_box [$net getWire]] x0 y0 x1 y1
    set pin_span [pin_span $net]
    if {$x1 - $x0 + $y1 - $y0 - $pin_span > $limit} {
      lappend nets $net
    }
  }
  return $nets
}

# length of a net's wires in DBU
proc routed_length {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set points 0
  set previous {}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_PATH || $opcode == $::odb::dbWireDecoder_JUNCTION
        || $opcode == $::odb::dbWireDecoder_SHORT} {
      set previous {}
    } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      incr points
      if {[llength $previous]} {
        set length [expr {$length + abs([lindex $point 0] - [lindex $previous 0])
                          + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    }
  }
  if {!$points} {
    utl::error FLW 968 "no points in the wires of [[$wire getNet] getName]"
  }
  return $length
}

# Signal nets whose wires are longer than the given multiple of the box of
# their pins (the sum over both axes) plus the margin. A net can stay inside
# the box margin of detoured_nets and still run long, as a settings net of
# the top of cd1601f did (391 um of wire for a 114 um box, 397 ps at two
# lane pins).
proc long_nets {factor margin} {
  set limit [ord::microns_to_dbu $margin]
  set nets {}
  foreach net [routed_signal_nets] {
    set pin_span [pin_span $net]
    set length [routed_length [$net getWire]]
    if {$length > $factor * $pin_span + $limit} {
      lappend nets $net
      utl::info FLW 967 [format "%s: %.1f um of wire for a %.1f um pin box" [$net getName] \
        [ord::dbu_to_microns $length] [ord::dbu_to_microns $pin_span]]
    }
  }
  return $nets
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

# Fill and supplies, then the database is written as 6_1_fill.odb. Extraction
# drops the router's patch wires (sign-off routing found 7,735 M2 min-area
# faults on the top of a558711), so the database is written before each
# check, and the last one written is the one checked clean.
proc finish_routes {name} {
  set block [ord::get_db_block]
  filler_placement $::env(FILL_CELLS)
  # global_connect passes over cells held against repair, which left the
  # H-tree's cells and pads without supply
  hold_tree 0
  global_connect
  hold_tree 1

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
    foreach net_name $opens {
      set net [$block findNet $net_name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      utl::info FLW 998 "routing again open net $net_name"
    }
    foreach net_name $stubs {
      set net [$block findNet $net_name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      utl::info FLW 976 "routing again net $net_name, which ends on a short stub"
    }
    global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$name.rpt {*}$::env(ECO_GLOBAL_ROUTE_ARGS)
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco_${name}_opens.rpt \
      -output_maze $::env(RESULTS_DIR)/maze_eco_${name}_opens.log -verbose 1
  }
}

# the round's constraints, parasitics and figures against those that it was
# given
proc close_round {name start} {
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/5_route.sdc
  extract_corners 6_eco_$name
  report_state $name
  report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/top_eco_${name}_slew.rpt
  check_round $start $name
}
