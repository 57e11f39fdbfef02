source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

# One corner is loaded in each session: with both, the fast view would get the
# slow clock-to-output delays.
set corner [lindex $::env(CORNERS) 0]
set model $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner $model
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef

# Before the tree is built, the model takes the unbuffered clock net, some
# nanoseconds long, as the block's clock tree path. The placed view counts the
# clock as ideal, like the rest of its arcs, so that path is set to zero.
set file [open $model]
set lines [split [read $file] "\n"]
close $file
set tree_path 0
set file [open $model w]
foreach line $lines {
  if {[regexp {timing_type : (min|max)_clock_tree_path;} $line]} {
    set tree_path 1
  } elseif {[regexp {timing_type :} $line]} {
    set tree_path 0
  }
  if {$tree_path} {
    regsub {values\("[^"]*"\)} $line {values("0.0")} line
  }
  puts $file $line
}
close $file
