# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The channels get rails and M5 straps as in the partitions. M8 and M9 carry
# the mesh that the bumps feed, and M6 and M7 stay free for the buses and the
# clock tree apart from the via stacks down to M5.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# The drop analysis draws each partition's current from the middle of its M5
# straps, so a pair of M8 straps of both supplies is centred on the middle of
# each lane row and of the pairing partition. The pairs repeat every
# twentieth of the distance between the lane rows' middles (5.51 um), which
# puts one on the pairing partition's middle too. Each strap takes 1.75 um,
# the widest that leaves the 1.0 um that M8 needs between long straps
# (M8.S.8) at that pitch.
# M9 takes the widest strap that the rules allow (2 um), one of each supply
# every 10 um, so that each bump's strap is joined to its neighbours every
# 10 um.
source $::env(FLOW_SCRIPTS)/top_geometry.tcl
set geometry [top_geometry]
set lane_height [ord::dbu_to_microns [[[ord::get_db] findMaster scp_lane] getHeight]]
set south_middle [expr {[lindex [dict get $geometry u_lane2] 1] + $lane_height / 2}]
set north_middle [expr {[lindex [dict get $geometry u_lane0] 1] + $lane_height / 2}]
set mesh_pitch [expr {($north_middle - $south_middle) / 20}]
set core_bottom [lindex [dict get $geometry core] 1]
set mesh_offset [expr {fmod($south_middle - 1.75 - 0.5 - $core_bottom, $mesh_pitch)}]
add_pdn_stripe -grid core -layer M8 -width 1.75 -spacing 1.0 -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 2.0 -pitch 10.0 -offset 3.8
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Across a whole M8 strap the stacks' M6 pads came out 1.15 um high, over the
# 0.64 um that M6 allows (M6.W.2), so a stack takes four rows in the channels
# and eight (0.6 um) over the partitions, whose current they carry.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# the mesh reaches each partition's M5 supply straps through via stacks
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [[$inst getMaster] getName]
  }
}
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells [lsort -unique $partitions] \
  -halo {0.0 0.0 0.0 0.0}
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8
