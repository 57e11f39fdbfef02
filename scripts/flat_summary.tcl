set root [file normalize [file join [file dirname [info script]] ..]]
set flat_dir $root/build/checks/flat
if {[info exists ::env(FLAT_DIR)] && $::env(FLAT_DIR) ne ""} {
  set flat_dir $::env(FLAT_DIR)
}
set sessions {func_SS func_FF shift_SS shift_FF}
set clock_sessions {func_SS func_FF}

set figures {}
set missing {}
foreach session $sessions {
  set path $flat_dir/$session/figures.txt
  if {![file isfile $path]} {
    lappend missing "$session (no $path)"
    continue
  }
  set stream [open $path]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^(\S+) (.+)$} $line -> key value]} {
      dict set figures $session $key $value
    } elseif {[string trim $line] ne ""} {
      lappend missing "$session (cannot read '$line')"
    }
  }
  close $stream
}

proc value {session key} {
  global figures missing
  if {![dict exists $figures $session $key]} {
    lappend missing "$session $key"
    return {}
  }
  set value [dict get $figures $session $key]
  if {[string match *_ps $key] && ![regexp {^-?[0-9]+(\.[0-9]+)?$} $value]} {
    lappend missing "$session $key '$value'"
    return {}
  }
  return $value
}

# worst of a figure over sessions: {value session}
proc worst {key sessions {side min}} {
  set found {}
  foreach session $sessions {
    set value [value $session $key]
    if {$value eq ""} {
      continue
    }
    if {$found eq "" || ($side eq "min" ? $value < [lindex $found 0] : $value > [lindex $found 0])} {
      set found [list $value $session]
    }
  }
  return $found
}

set lines {}
proc line {text} {
  global lines
  lappend lines $text
}

# slack in every mode and corner
line [format "%-10s %10s %12s %10s %12s" session "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach session $sessions {
  line [format "%-10s %10s %12s %10s %12s" $session [value $session setup_wns_ps] [value $session setup_tns_ps] \
    [value $session hold_wns_ps] [value $session hold_tns_ps]]
}
line ""
line "worst paths across partition boundaries, slack in ps"
foreach crossing {distributor_to_lane lane_to_top lane_to_pairing pairing_to_lane pairing_to_output} {
  foreach session $sessions {
    foreach word {setup hold} {
      line [format "  %-20s %-9s %-5s %8s  %s" $crossing $session $word [value $session ${crossing}_${word}_ps] \
        [value $session ${crossing}_${word}_path]]
    }
  }
}
line ""
line "clock, arrival midway between early and late, in ps"
foreach session $clock_sessions {
  set taps [lmap instance {u_lane0 u_lane1 u_lane2 u_lane3 u_pairing} {format "%s %s" $instance [value $session tap_${instance}_ps]}]
  line "  $session taps: [join $taps {, }], spread [value $session tap_spread_ps]"
  foreach clock {clk axi_clk} {
    line "  $session $clock: [value $session ${clock}_registers] registers, insertion [value $session ${clock}_insertion_ps]\
      at [value $session ${clock}_latest], skew [value $session ${clock}_skew_ps] from [value $session ${clock}_earliest]"
  }
}

# checks
set checks {}
set setup [worst setup_wns_ps $sessions]
set hold [worst hold_wns_ps $sessions]
if {[llength $setup] && [llength $hold]} {
  dict set checks flat_timing [list [expr {[lindex $setup 0] >= 0 && [lindex $hold 0] >= 0}] \
    "setup WNS [lindex $setup 0] ps ([lindex $setup 1]), hold WNS [lindex $hold 0] ps ([lindex $hold 1])"]
}
set spread [worst tap_spread_ps $clock_sessions max]
if {[llength $spread]} {
  dict set checks tap_spread [list [expr {[lindex $spread 0] <= 20.0}] \
    "[join [lmap session $clock_sessions {format "%s ps (%s)" [value $session tap_spread_ps] $session}] {, }] (at most 20)"]
}
set core [worst clk_insertion_ps $clock_sessions max]
set gated [worst axi_clk_insertion_ps $clock_sessions max]
if {[llength $core] && [llength $gated]} {
  dict set checks insertion_delay [list [expr {[lindex $core 0] <= 595.0 && [lindex $gated 0] <= 714.0}] \
    "clk [lindex $core 0] ps ([lindex $core 1], at most 595), axi_clk [lindex $gated 0] ps ([lindex $gated 1], at most 714)"]
}
set core [worst clk_skew_ps $clock_sessions max]
set gated [worst axi_clk_skew_ps $clock_sessions max]
if {[llength $core] && [llength $gated]} {
  dict set checks register_skew [list [expr {[lindex $core 0] <= 100.0 && [lindex $gated 0] <= 100.0}] \
    "clk [lindex $core 0] ps ([lindex $core 1]), axi_clk [lindex $gated 0] ps ([lindex $gated 1]) (at most 100)"]
}

set failures 0
line ""
foreach key {flat_timing tap_spread insertion_delay register_skew} {
  if {[llength $missing] || ![dict exists $checks $key]} {
    set text "CHECK $key FAIL missing or unreadable figures: [join [lrange [lsort -unique $missing] 0 4] {; }]"
  } else {
    lassign [dict get $checks $key] passed figure
    set text "CHECK $key [expr {$passed ? "PASS" : "FAIL"}] $figure"
  }
  if {![string match "CHECK * PASS *" $text]} {
    incr failures
  }
  line $text
}

file mkdir $flat_dir
set stream [open $flat_dir/summary.txt w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
exit [expr {$failures > 0}]
