source $::env(SCRIPTS_DIR)/util.tcl

# One corner is loaded in each session: with both, the fast view would get the
# slow clock-to-output delays.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner [lindex $::env(CORNERS) 0]
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef

# The top's constraints with the tree built, less the input driving cell,
# which write_timing_model would count into every arc, and less the
# multicycle on scan_en, which the level above sets for itself.
set file [open $::env(TOP_SDC_FILE)]
set constraints [read $file]
close $file
set constraints [regsub -all -line {^set_driving_cell .*$} $constraints {}]
set constraints [regsub -all -line {^set_multicycle_path .*$} $constraints {}]
set ::clock_tree_built 1
eval $constraints
set_clock_latency -source 0 [all_clocks]

set views $::env(WORK_HOME)/views
file mkdir $views
set name $::env(DESIGN_NAME)
write_timing_model -scene $corner -library_name ${name}_$corner $views/${name}_$corner.lib
file copy -force $::env(RESULTS_DIR)/6_final.spef $views/${name}_$corner.spef
report_clock_latency -clocks clk > $::env(REPORTS_DIR)/views_${corner}_clock_latency.rpt

# the layout views once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
  file copy -force $::env(RESULTS_DIR)/6_final.gds $views/$name.gds
  file copy -force $::env(RESULTS_DIR)/6_final.v $views/$name.v
  file copy -force $::env(RESULTS_DIR)/6_final.sdc $views/$name.sdc
}
