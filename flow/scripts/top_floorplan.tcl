source $::env(FLOW_SCRIPTS)/scan_swap.tcl
source $::env(FLOW_SCRIPTS)/top_geometry.tcl

# The die follows from the partitions' sizes, so the floorplan step is given
# its die and core here, ahead of its initialization.
set geometry [top_geometry]
set ::env(DIE_AREA) [dict get $geometry die]
set ::env(CORE_AREA) [dict get $geometry core]
utl::info FLW 931 "die $::env(DIE_AREA), core $::env(CORE_AREA)"
