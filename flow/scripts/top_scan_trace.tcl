# Follows each of the top's own chains from scan_in to scan_out through scan
# flops, lockup latches and buffers, and stops on a break, a loop or a flop
# that no chain reaches.
set block [ord::get_db_block]

# scan loads of a net, through any buffers: flops, lockup latches and scan
# outputs
proc scan_successor {net} {
  set next {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend next [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend next [list $inst QN]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend next [list $inst Q]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend next {*}[scan_successor [[$inst findITerm Y] getNet]]
    }
  }
  return $next
}

set visited [dict create]
set failures 0
foreach chain {10 11} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops 0
  set latches 0
  set end ""
  set last ""
  while {1} {
    set next [scan_successor $net]
    if {[llength $next] != 1} {
      utl::warn FLW 950 "chain $chain: [llength $next] scan loads on [$net getName]"
      incr failures
      break
    }
    lassign [lindex $next 0] inst pin
    if {$inst eq "port"} {
      set end $pin
      break
    }
    if {[dict exists $visited [$inst getName]]} {
      utl::warn FLW 951 "chain $chain: [$inst getName] reached twice"
      incr failures
      break
    }
    dict set visited [$inst getName] $chain
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr flops
      set last [$inst getName]
    } elseif {[string match DLL* $master]} {
      incr latches
    }
    set net [[$inst findITerm $pin] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    utl::warn FLW 952 "chain $chain ends at '$end'"
    incr failures
  } elseif {[string match u_reset.* $last]} {
    utl::warn FLW 953 "chain $chain ends on the reset stage $last"
    incr failures
  }
  utl::info FLW 954 "chain $chain: $flops flops, $latches lockup latches, last flop $last"
}

set missing 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $visited [$inst getName]]} {
    incr missing
  }
}
if {$missing} {
  utl::warn FLW 955 "$missing scan flops are on no chain"
  incr failures
}
if {$failures} {
  utl::error FLW 956 "$failures scan chain faults"
}
