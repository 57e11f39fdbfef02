# The slang front end keeps the parameters of each partition instance, and the
# netlist readers of the later steps accept no parameter on an instance, so
# they are removed. Their names are read from a dump of the design.
set dump $::env(OBJECTS_DIR)/partition_parameters.rtlil
write_rtlil $dump
set file [open $dump]
set names {}
set in_partition 0
while {[gets $file line] >= 0} {
  if {[regexp {^\s*cell \\(scp_lane|scp_pairing) } $line]} {
    set in_partition 1
  } elseif {$in_partition && [regexp {^\s*parameter \\(\S+)} $line -> name]} {
    dict set names $name 1
  } elseif {[regexp {^\s*end\s*$} $line]} {
    set in_partition 0
  }
}
close $file

foreach name [dict keys $names] {
  setparam -unset $name t:scp_lane t:scp_pairing
}
