include $(dir $(lastword $(MAKEFILE_LIST)))../partition.mk

export DESIGN_NAME = scp_lane
export DESIGN_NICKNAME = scp_lane

# synthesis
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/scp_lane*.sv)) \
                       $(PROJECT_DIR)/rtl/scp_sram_128x64.sv \
                       $(PROJECT_DIR)/rtl/scp_reset_pipeline.sv
export SDC_FILE = $(PROJECT_DIR)/constraints/scp_lane_flow.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# floorplan
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 1.0
export CORE_MARGIN = 1.08
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/lane_macros.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/partition_pdn.tcl

# pins
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/lane_pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement
export PLACE_DENSITY = 0.60

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
