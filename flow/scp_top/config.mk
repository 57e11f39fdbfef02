include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = scp_top
export DESIGN_NICKNAME = scp_top

# hardened partitions, from their own runs
FLOW_BUILD_DIR ?= $(PROJECT_DIR)/build/flow
export PARTITIONS = scp_lane scp_pairing
PARTITION_VIEWS = $(foreach partition,$(PARTITIONS),$(FLOW_BUILD_DIR)/$(partition)/results/$(partition))

# synthesis
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/scp_*.sv))
export SYNTH_BLACKBOXES = $(PARTITIONS)
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/top_blackboxes.tcl
# the front end elaborates a black box's body too, so the SRAMs must be known
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export SDC_FILE = $(PROJECT_DIR)/constraints/scp_top_flow.sdc
export ADDITIONAL_LEFS = $(addsuffix .lef,$(PARTITION_VIEWS))
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(addsuffix _slow.lib,$(PARTITION_VIEWS))
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(addsuffix _fast.lib,$(PARTITION_VIEWS))
export ADDITIONAL_GDS = $(foreach partition,$(PARTITIONS),$(FLOW_BUILD_DIR)/$(partition)/results/6_final.gds)

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/top_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_partitions.tcl
export MACRO_PLACE_HALO = 0 0
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl
# strap ends at the partitions cut back after pdngen
export POST_PDN_TCL = $(FLOW_SCRIPTS)/top_pdn_trim.tcl

# pins
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_pins.tcl
export IO_PLACER_H = M6
export IO_PLACER_V = M7

# placement, then the top's own scan chains
export PLACE_DENSITY = 0.60
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/top_scan.tcl

# clock tree: the H-tree, then the sub-trees of the top's registers; port
# budgets follow the tree, so the SDC is read again before repair
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_htree.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC_FILE = $(SDC_FILE)

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_grt.tcl
# Ten rounds left over 13,000 units of overflow in the center channel, which
# the detailed router then took hours to clear; thirty sent the surplus round
# the lane block and left none.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 10 -allow_congestion -verbose
# The ECO stage's routes take the critical nets to the upper layers by their
# resistance. At the top's own global route the same option stalled the
# detailed route (runs/top_layer_assignment.rst).
export ECO_GLOBAL_ROUTE_ARGS = $(GLOBAL_ROUTE_ARGS) -resistance_aware -critical_nets_percentage 30
# The ECO stage's later rounds of 3d457f7 keep the first route of each long
# net and leave its overflow to the detailed router.
export ECO_LONG_GLOBAL_ROUTE_ARGS = -congestion_iterations 0 -allow_congestion -verbose -resistance_aware
# The ECO stage's Vt step aims above zero, since flat timing can read a path
# lower than the top's own view.
export ECO_VT_SETUP_MARGIN = 10

# finishing: M8 and M9 get their resistance, and each corner its parasitics
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_final.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_final_corners.tcl
