include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/partition_rc.tcl

# The repairs before routing aim above the margins wanted after it: the
# extracted block read up to 13 ps less hold and 6 ps less setup than the
# global-route estimate.
export HOLD_SLACK_MARGIN = 18
export SETUP_SLACK_MARGIN = 10

# placement
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# clock tree
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_memories.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl
# the flow unsets SDC_FILE before the tree is built
export PARTITION_SDC = $(SDC_FILE)

# routing
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_corners.tcl
# flow/scripts/route_hold.tcl, after detailed routing: a block whose hold
# slack is under ROUTED_HOLD_MARGIN at a corner, or whose setup slack is
# negative, is repaired and routed again. The margin is what flat timing
# takes off the hold slack inside a block (up to 6 ps), rounded up.
export ROUTED_HOLD_MARGIN = 8
export ROUTED_HOLD_REPAIR_MARGIN = 18
export ROUTED_SETUP_REPAIR_MARGIN = 15

# finishing
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_corners.tcl
export GDS_ALLOW_EMPTY = fakeram.*
