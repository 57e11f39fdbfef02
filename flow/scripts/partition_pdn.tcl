# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The partition's grid ends on M5, whose straps are its supply pins for the
# top. The top's drop analysis draws the partition's whole current from the
# middle of these straps, so they take the widest valid width under the
# 0.48 um that M5 allows, which also gives the top's via stacks five columns
# of cuts. The M3 straps lie between the M5 straps and tie the rails together
# there. They join M5 only through the rails, because M3 and M5 run the same
# way and a direct connection would lay M4 along the whole strap, which
# blocks the horizontal routing.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.09 -spacing 0.102 -pitch 5.4 -offset 3.015
add_pdn_stripe -grid core -layer M5 -width 0.408 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
# two columns of cuts from the rails, as on a narrow strap, so that the pads
# on M3 and M4 stay out of the routing tracks beside the strap
add_pdn_connect -grid core -layers {M2 M5} -max_columns 2

# the M5 straps cross the SRAMs and join their M4 supply pins
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories [[$inst getMaster] getName]
  }
}
define_pdn_grid -name memories -voltage_domains CORE -macro -cells [lsort -unique $memories] \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid memories -layers {M4 M5}
