include $(dir $(lastword $(MAKEFILE_LIST)))../partition.mk

export DESIGN_NAME = scp_pairing
export DESIGN_NICKNAME = scp_pairing

# synthesis
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/scp_pairing*.sv)) \
                       $(PROJECT_DIR)/rtl/scp_sram_256x128.sv \
                       $(PROJECT_DIR)/rtl/scp_reset_pipeline.sv
export SDC_FILE = $(PROJECT_DIR)/constraints/scp_pairing_flow.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# floorplan, as tall as the lane block at the top
FLOW_BUILD_DIR ?= $(PROJECT_DIR)/build/flow
export LANE_FLOORPLAN = $(FLOW_BUILD_DIR)/scp_lane/results/2_1_floorplan.odb
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/pairing_floorplan.tcl
export CORE_UTILIZATION = 52
export CORE_MARGIN = 1.08
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pairing_macros.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/partition_pdn.tcl

# pins
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pairing_pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
# the chain inputs need every M4 track of their window
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks

# placement
export PLACE_DENSITY = 0.60

# The repairs work on estimated wires, and the extracted block read 328.5 ps
# of transition at the SS corner on one 90 um net to a pair_data output buffer
# (runs/pair_extension.rst), over the library's 320 ps. Its placement and
# global-route repairs aim 10% under the limit.
export SLEW_MARGIN = 10

# The extracted block read 31 ps less setup slack than the global-route
# estimate (runs/first_full_pass.rst), so the repairs before routing aim
# higher than the lane's.
export SETUP_SLACK_MARGIN = 25

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# The width and pins at which the top was laid out were held here (63.936 um,
# pins from flow/scripts/dump_pins.tcl) until the pair extension grew the
# block to 61.0% at that width. The width again follows from the starting
# utilization, and the pins are placed in their windows
# (flow/scripts/pairing_pins.tcl) until the top is laid out anew.
export PAIRING_WIDTH =
export PAIRING_PINS =
