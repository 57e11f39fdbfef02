proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc need_file {path} {
  if {![file isfile $path]} {
    error "missing input $path"
  }
  return $path
}

set root [file normalize [file join [file dirname [info script]] ..]]
set corner [setting CORNER SS]
set mode [setting MODE func]
set signoff_dir [setting SIGNOFF_DIR $root/build/signoff]
set output [file join [setting FLAT_DIR $root/build/checks/flat] ${mode}_$corner]
file mkdir $output

if {$corner ni {SS FF}} {
  error "CORNER is $corner, expected SS or FF"
}

# liberty of the corner, every threshold flavor the flow may use
suppress_msg 1212
set platform_dir [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
foreach flavor {RVT LVT SLVT} {
  foreach pattern {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty [need_file $platform_dir/lib/NLDM/asap7sc7p5t_[format $pattern $flavor $corner]]
  }
}
read_liberty [need_file $platform_dir/lib/NLDM/fakeram7_128x64.lib]
read_liberty [need_file $platform_dir/lib/NLDM/fakeram_256x128.lib]

# netlists of the three levels
set levels [dict create \
  scp_top [setting TOP_DIR $signoff_dir/scp_top] \
  scp_lane [setting LANE_DIR $signoff_dir/scp_lane] \
  scp_pairing [setting PAIRING_DIR $signoff_dir/scp_pairing]]
dict for {level folder} $levels {
  read_verilog [need_file $folder/layout/final.v]
}
link_design scp_top

set partitions {u_lane0 scp_lane u_lane1 scp_lane u_lane2 scp_lane u_lane3 scp_lane u_pairing scp_pairing}
dict for {instance level} $partitions {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne $level || [get_property $cell is_hierarchical] ne "1"} {
    error "$instance is not linked to the netlist of $level"
  }
}

# parasitics, each partition's under its instance
proc read_parasitics {file args} {
  set divider /
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $stream
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}

read_parasitics [need_file [dict get $levels scp_top]/parasitics/$corner.spef]
dict for {instance level} $partitions {
  read_parasitics [need_file [dict get $levels $level]/parasitics/$corner.spef] -path $instance
}

# Inputs and SRAM outputs that drive nothing stay unannotated. Any other
# unannotated driver means a SPEF did not match the netlist.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "cannot read the parasitic annotation report"
}
if {$partial > 0} {
  error "$partial drivers have incomplete parasitics"
}
set missing {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  if {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    error "cannot find the unannotated driver $name"
  }
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == 0"]] > 0} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "[llength $missing] loaded drivers have no parasitics: [lrange $missing 0 4]"
}

# constraints of the top, as sign-off reads them
set ::clock_tree_built 1
set sdc [need_file $root/constraints/scp_top_$mode.sdc]
cd $root
source $sdc
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The top's constraints do not know the partitions' SRAMs, which have only a
# typical view. They get the partitions' own doubled derate.
foreach sram {fakeram7_128x64 fakeram_256x128} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$sram]
}

# figures and reports
set figures [open $output/figures.txt w]
proc figure {name value} {
  global figures
  puts $figures "$name $value"
  puts "$name $value"
}
figure corner $corner
figure mode $mode

set checks [llength [find_timing_paths -path_delay min_max -group_path_count 1]]
if {$checks == 0} {
  error "no timed path in mode $mode"
}
figure setup_wns_ps [format %.1f [worst_slack -max]]
figure setup_tns_ps [format %.1f [total_negative_slack -max]]
figure hold_wns_ps [format %.1f [worst_slack -min]]
figure hold_tns_ps [format %.1f [total_negative_slack -min]]

# paths across partition boundaries
proc level_of {name} {
  if {[string match u_lane*/* $name]} {
    return lane
  }
  if {[string match u_pairing/* $name]} {
    return pairing
  }
  return top
}

set registers {top {} lane {} pairing {}}
foreach register [all_registers] {
  dict lappend registers [level_of [get_full_name $register]] $register
}
dict for {level found} $registers {
  if {![llength $found]} {
    error "no register found in the $level level"
  }
}
set pair_output [get_ports {pair_valid pair_data[*]}]

# A filter on every register of a partition makes each search take minutes, so
# the paths start at the registers found in the fan-in of the receiving level.
proc senders {from_level sinks} {
  set found {}
  foreach pin [get_fanin -to $sinks -flat -startpoints_only] {
    if {[string first / [get_full_name $pin]] < 0} {
      continue
    }
    set instance [get_cells -of_objects $pin]
    if {[level_of [get_full_name $instance]] eq $from_level} {
      dict set found [get_full_name $instance] $instance
    }
  }
  return [dict values $found]
}

set crossings [list \
  distributor_to_lane top [dict get $registers lane] \
  lane_to_top lane [dict get $registers top] \
  lane_to_pairing lane [dict get $registers pairing] \
  pairing_to_lane pairing [dict get $registers lane] \
  pairing_to_output pairing $pair_output]
set report $output/crossings.rpt
file delete $report
foreach {crossing from_level to} $crossings {
  set sinks $to
  if {$to ne $pair_output} {
    set sinks [get_pins -of_objects $to -filter "direction == input"]
  }
  set from [senders $from_level $sinks]
  if {![llength $from]} {
    error "no register of the $from_level level reaches the $crossing crossing"
  }
  figure ${crossing}_registers [llength $from]
  foreach side {max min} word {setup hold} {
    set path [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1]
    if {![llength $path]} {
      error "no $word path for $crossing"
    }
    set path [lindex $path 0]
    figure ${crossing}_${word}_ps [format %.1f [get_property $path slack]]
    figure ${crossing}_${word}_path \
      "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
    report_checks -from $from -to $to -path_delay $side -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $report
  }
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $output/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $output/hold.rpt

if {$mode eq "func"} {
  # The arrival at a tap is taken at the cells that the tap drives inside its
  # partition, since the timer has no vertex on a hierarchical pin.
  # Arrivals are midway between early and late, as the port budgets use them.
  set seconds [sta::time_ui_sta 1]
  set taps {}
  dict for {instance level} $partitions {
    set loads [get_pins -of_objects [get_nets $instance/clk] -filter "direction == input && is_hierarchical == 0"]
    set arrivals {}
    foreach pin $loads {
      set vertex [lindex [$pin vertices] 0]
      dict for {clock times} [::clock_arrival::at_vertex $vertex rise 1] {
        if {$clock eq "clk"} {
          lappend arrivals {*}[dict values $times]
        }
      }
    }
    if {![llength $arrivals]} {
      error "the clock reaches no cell behind $instance/clk"
    }
    set arrival [expr {[tcl::mathfunc::max {*}$arrivals] / $seconds}]
    dict set taps $instance $arrival
    figure tap_${instance}_ps [format %.1f $arrival]
  }
  set tap_times [dict values $taps]
  figure tap_spread_ps [format %.1f [expr {[tcl::mathfunc::max {*}$tap_times] - [tcl::mathfunc::min {*}$tap_times]}]]

  # insertion delay and skew over the flip-flops of each clock, SRAMs left out
  set latencies [::clock_arrival::latencies {fakeram7_128x64 fakeram_256x128}]
  foreach clock {clk axi_clk} {
    if {![dict exists $latencies $clock]} {
      error "clock $clock reaches no register"
    }
    set latest {}
    set earliest {}
    dict for {pin times} [dict get $latencies $clock] {
      set time [expr {[lindex [dict values $times] 0] / $seconds}]
      if {$latest eq "" || $time > [lindex $latest 0]} {
        set latest [list $time [get_full_name $pin]]
      }
      if {$earliest eq "" || $time < [lindex $earliest 0]} {
        set earliest [list $time [get_full_name $pin]]
      }
    }
    figure ${clock}_registers [dict size [dict get $latencies $clock]]
    figure ${clock}_insertion_ps [format %.1f [lindex $latest 0]]
    figure ${clock}_latest [lindex $latest 1]
    figure ${clock}_earliest [lindex $earliest 1]
    figure ${clock}_skew_ps [format %.1f [expr {[lindex $latest 0] - [lindex $earliest 0]}]]
  }
}

close $figures
