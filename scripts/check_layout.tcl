proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc read_database {path} {
  if {![file isfile $path]} {
    error "missing input $path"
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set block [[$database getChip] getBlock]
  if {$block eq "NULL"} {
    error "$path holds no design"
  }
  return $block
}

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc area {block master} {
  return [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
}

# Taps, fill and decap have no signal pin and are left out of every count.
proc has_signals {master} {
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

# {cells area slvt slvt_area hold hold_area macros macro_area} of the block's own
# logic cells
proc census {block} {
  set counts [dict create cells 0 area 0.0 slvt 0 hold 0 hold_area 0.0 macros 0 macro_area 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![has_signals $master]} {
      continue
    }
    set size [area $block $master]
    if {[$master isBlock]} {
      dict incr counts macros
      dict set counts macro_area [expr {[dict get $counts macro_area] + $size}]
      continue
    }
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] + $size}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      dict incr counts slvt
    }
    if {[regexp {^hold(\d+|_mend_\d+_\d+)$} [$inst getName]]} {
      dict incr counts hold
      dict set counts hold_area [expr {[dict get $counts hold_area] + $size}]
    }
  }
  if {[dict get $counts cells] == 0} {
    error "[$block getName] holds no logic cell"
  }
  return $counts
}

proc result {key passed figure} {
  puts "CHECK $key [expr {$passed ? "PASS" : "FAIL"}] $figure"
  return $passed
}

set flow_dir [setting FLOW_DIR [file normalize [file join [file dirname [info script]] .. build flow]]]
set databases [dict create \
  scp_lane [setting LANE_ODB $flow_dir/scp_lane/results/6_final.odb] \
  scp_pairing [setting PAIRING_ODB $flow_dir/scp_pairing/results/6_final.odb] \
  scp_top [setting TOP_ODB $flow_dir/scp_top_eco/results/6_final.odb]]
set copies {scp_lane 4 scp_pairing 1 scp_top 1}
set failures 0

set blocks {}
set counts {}
dict for {level path} $databases {
  set block [read_database $path]
  if {[$block getName] ne $level} {
    error "$path holds [$block getName], expected $level"
  }
  dict set blocks $level $block
  dict set counts $level [census $block]
  puts [format "%s: %d cells, %.1f um2, %d macros, %.1f um2, from %s" $level \
    [dict get $counts $level cells] [dict get $counts $level area] \
    [dict get $counts $level macros] [dict get $counts $level macro_area] $path]
}

# utilization, counted as at the floorplan: cells and macros over the core.
# The core must be the one sized at the starting utilization.
set figures {}
set passed 1
foreach level {scp_lane scp_pairing} target {54 52} {
  set block [dict get $blocks $level]
  set core [$block getCoreArea]
  set core_area [expr {[microns $block [$core dx]] * [microns $block [$core dy]]}]
  set routed [expr {100.0 * ([dict get $counts $level area] + [dict get $counts $level macro_area]) / $core_area}]

  set start_path [file join [file dirname [dict get $databases $level]] 2_1_floorplan.odb]
  set start_block [read_database $start_path]
  set start_area 0.0
  foreach inst [$start_block getInsts] {
    set start_area [expr {$start_area + [area $start_block [$inst getMaster]]}]
  }
  set start [expr {100.0 * $start_area / $core_area}]
  set fits [expr {abs($start - $target) <= 1.0}]
  set passed [expr {$passed && $fits}]
  lappend figures [format "%s %.1f%% at the start (target %d%%), %.1f%% placed" $level $start $target $routed]
}
incr failures [expr {![result utilization $passed [join $figures ", "]]}]

# channels of the top between the partitions and to the die edge
set top [dict get $blocks scp_top]
set die [$top getDieArea]
set boxes {}
foreach name {u_lane0 u_lane1 u_lane2 u_lane3 u_pairing} {
  set inst [$top findInst $name]
  if {$inst eq "NULL"} {
    error "the top holds no instance $name"
  }
  set box [$inst getBBox]
  dict set boxes $name [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $top $value}]
}
set lanes [lsort -real -index 2 [lmap name {u_lane0 u_lane1 u_lane2 u_lane3} {list $name {*}[dict get $boxes $name]}]]
set south_row [lsort -real -index 1 [lrange $lanes 0 1]]
set north_row [lsort -real -index 1 [lrange $lanes 2 3]]
lassign [dict get $boxes u_pairing] pairing_west pairing_south pairing_east pairing_north
lassign [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {microns $top $value}] \
  die_west die_south die_east die_north

set channels [dict create \
  west [expr {min([lindex $south_row 0 1], [lindex $north_row 0 1]) - $die_west}] \
  south [expr {min([lindex $south_row 0 2], [lindex $south_row 1 2]) - $die_south}] \
  center [expr {max([lindex $north_row 0 2] - [lindex $south_row 0 4], [lindex $north_row 1 2] - [lindex $south_row 1 4])}] \
  between_lanes [expr {max([lindex $south_row 1 1] - [lindex $south_row 0 3], [lindex $north_row 1 1] - [lindex $north_row 0 3])}] \
  lanes_to_pairing [expr {$pairing_west - max([lindex $south_row 1 3], [lindex $north_row 1 3])}] \
  east [expr {$die_east - $pairing_east}] \
  north [expr {$die_north - max([lindex $north_row 0 4], [lindex $north_row 1 4], $pairing_north)}]]
set widest [tcl::mathfunc::max {*}[dict values $channels]]
set figures [lmap {name width} $channels {format "%s %.2f" $name $width}]
incr failures [expr {![result channel_width [expr {$widest <= 12.0}] "[join $figures {, }] um (at most 12)"]}]

# share of SLVT cells, at each level and over every copy
set figures {}
set passed 1
set all_cells 0
set all_slvt 0
foreach level {scp_lane scp_pairing scp_top} {
  set share [expr {100.0 * [dict get $counts $level slvt] / [dict get $counts $level cells]}]
  set passed [expr {$passed && $share <= 35.0}]
  lappend figures [format "%s %.1f%%" $level $share]
  incr all_cells [expr {[dict get $copies $level] * [dict get $counts $level cells]}]
  incr all_slvt [expr {[dict get $copies $level] * [dict get $counts $level slvt]}]
}
set share [expr {100.0 * $all_slvt / $all_cells}]
set passed [expr {$passed && $share <= 35.0}]
lappend figures [format "all %.1f%% of %d cells" $share $all_cells]
incr failures [expr {![result slvt_share $passed "[join $figures {, }] (at most 35%)"]}]

# Hold repair names its buffers and delay cells hold<n>, and the routed hold
# pass names the buffers it puts in front of short endpoints
# hold_mend_<round>_<n>. The logs beside each database give the count that was
# inserted, for comparison.
set figures {}
set passed 1
set all_area 0.0
set all_hold 0.0
foreach level {scp_lane scp_pairing scp_top} {
  set share [expr {100.0 * [dict get $counts $level hold_area] / [dict get $counts $level area]}]
  set passed [expr {$passed && $share < 10.0}]
  set inserted 0
  set logs [glob -nocomplain -directory [file join [file dirname [dict get $databases $level]] .. logs] *.log]
  if {$level eq "scp_top"} {
    lappend logs {*}[glob -nocomplain -directory $flow_dir/scp_top/logs *.log]
  }
  foreach log $logs {
    set stream [open $log]
    set text [read $stream]
    foreach {match count} [regexp -all -inline {Inserted (\d+) hold buffers} $text] {
      incr inserted $count
    }
    foreach {match count} [regexp -all -inline {FLW-0972\] (\d+) endpoints mended} $text] {
      incr inserted $count
    }
    close $stream
  }
  lappend figures [format "%s %.2f%% (%d cells, %d inserted by the logs)" $level $share [dict get $counts $level hold] $inserted]
  set copies_here [dict get $copies $level]
  set all_area [expr {$all_area + $copies_here * [dict get $counts $level area]}]
  set all_hold [expr {$all_hold + $copies_here * [dict get $counts $level hold_area]}]
}
set share [expr {100.0 * $all_hold / $all_area}]
set passed [expr {$passed && $share < 10.0}]
lappend figures [format "all %.2f%%" $share]
incr failures [expr {![result hold_buffer_area $passed "[join $figures {, }] of cell area (under 10%)"]}]

if {$failures} {
  exit 1
}
