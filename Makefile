FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
LEVEL ?= scp_lane

BUILD_DIR ?= $(CURDIR)/build/flow

# DFFHQx4 has no scan twin, and the platform's own list is replaced on the
# command line only
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(BUILD_DIR)/$(1) \
	RESULTS_DIR=$(BUILD_DIR)/$(1)/results \
	LOG_DIR=$(BUILD_DIR)/$(1)/logs \
	REPORTS_DIR=$(BUILD_DIR)/$(1)/reports \
	OBJECTS_DIR=$(BUILD_DIR)/$(1)/objects \
	NUM_CORES=$(NUM_CORES) \
	FLOW_BUILD_DIR=$(BUILD_DIR) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

run_script = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(basename $(notdir $(2)))

.PHONY: synth lane-synth pairing-synth top-synth
synth: lane-synth pairing-synth top-synth

lane-synth pairing-synth top-synth: %-synth:
	$(call orfs,scp_$*) $(BUILD_DIR)/scp_$*/results/1_2_yosys.v
	cp -p $(BUILD_DIR)/scp_$*/results/1_2_yosys.v $(BUILD_DIR)/scp_$*/results/1_synth.v

.PHONY: lane-floorplan pairing-floorplan top-floorplan
lane-floorplan: lane-synth
	$(call orfs,scp_lane) floorplan

# the pairing partition takes the lane block's height
pairing-floorplan: pairing-synth lane-abstract
	$(call orfs,scp_pairing) floorplan

top-floorplan: top-synth lane-abstract pairing-abstract
	$(call orfs,scp_top) floorplan

.PHONY: lane-place pairing-place top-place
lane-place pairing-place top-place: %-place: %-floorplan
	$(call orfs,scp_$*) place
	$(call run_script,scp_$*,flow/scripts/report_placed.tcl)
	$(call run_script,scp_$*,flow/scripts/save_placed_image.tcl) OR_ARGS=-gui

# one session for each corner
.PHONY: lane-abstract pairing-abstract
lane-abstract pairing-abstract: %-abstract: %-place
	$(call run_script,scp_$*,flow/scripts/write_abstract.tcl) CORNERS=slow
	$(call run_script,scp_$*,flow/scripts/write_abstract.tcl) CORNERS=fast

.PHONY: check-floorplan
check-floorplan:
	$(call run_script,$(LEVEL),scripts/check_floorplan.tcl)

.PHONY: clean-lane clean-pairing clean-top
clean-lane clean-pairing clean-top: clean-%:
	rm -rf $(BUILD_DIR)/scp_$*

-include flow/top.mk
-include flow/checks.mk
-include flow/sim.mk
