FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
LEVEL ?= scp_lane

# Each level runs at the thread count of its handed-off result, since a route
# repeats exactly only at the same count. NUM_CORES given on the command line
# applies to every level instead.
cores_scp_lane = 4
cores_scp_pairing = 5
cores_scp_top = 10
cores_scp_top_eco = 10
cores_scp_top_eco_repair = 10
cores = $(if $(filter command line,$(origin NUM_CORES)),$(NUM_CORES),$(or $(cores_$(1)),$(NUM_CORES)))

BUILD_DIR ?= $(CURDIR)/build/flow

# A fresh checkout dates every file anew: each source file gets back the date
# at which the build first saw its present content (scripts/restamp.py), so
# the flow redoes only the stages behind changed content.
RESTAMP := $(shell python3 scripts/restamp.py $(BUILD_DIR) 2>&1 || echo failed)
ifneq ($(filter failed,$(RESTAMP)),)
$(error $(RESTAMP))
endif

# DFFHQx4 has no scan twin, and the platform's own list is replaced on the
# command line only
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*

# The flow's own Makefile has no rule for some files that a step writes
# beside its database (2_1_floorplan.sdc), so it runs one step at a time even
# under make -j.
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(BUILD_DIR)/$(1) \
	RESULTS_DIR=$(BUILD_DIR)/$(1)/results \
	LOG_DIR=$(BUILD_DIR)/$(1)/logs \
	REPORTS_DIR=$(BUILD_DIR)/$(1)/reports \
	OBJECTS_DIR=$(BUILD_DIR)/$(1)/objects \
	NUM_CORES=$(call cores,$(1)) \
	FLOW_BUILD_DIR=$(BUILD_DIR) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

run_script = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(basename $(notdir $(2)))$(3)

.PHONY: synth lane-synth pairing-synth top-synth
synth: lane-synth pairing-synth top-synth

lane-synth pairing-synth top-synth: %-synth:
	$(call orfs,scp_$*) $(BUILD_DIR)/scp_$*/results/1_2_yosys.v
	cp -p $(BUILD_DIR)/scp_$*/results/1_2_yosys.v $(BUILD_DIR)/scp_$*/results/1_synth.v

.PHONY: lane-floorplan pairing-floorplan top-floorplan
lane-floorplan: lane-synth
	$(call orfs,scp_lane) floorplan

# the pairing partition takes the lane block's height
pairing-floorplan: pairing-synth lane-floorplan
	$(call orfs,scp_pairing) floorplan

top-floorplan: top-synth lane-abstract pairing-abstract
	$(call orfs,scp_top) floorplan

# A script step that follows a flow step leaves a stamp file, so that a later
# target runs it again only when the flow step's database is newer. Each
# level's targets are phony, and the top's reach back into the partitions'.
results = $(BUILD_DIR)/scp_$(1)/results
stamp = $(MAKE) --no-print-directory $(call results,$(1))/$(2).done

.PHONY: lane-place pairing-place top-place
lane-place pairing-place top-place: %-place: %-floorplan
	$(call orfs,scp_$*) place
	$(call stamp,$*,placed_reports)

$(BUILD_DIR)/scp_%/results/placed_reports.done: $(BUILD_DIR)/scp_%/results/3_place.odb
	$(call run_script,scp_$*,flow/scripts/report_placed.tcl)
	$(call run_script,scp_$*,flow/scripts/save_placed_image.tcl) OR_ARGS=-gui
	touch $@

.PHONY: lane-cts pairing-cts
lane-cts pairing-cts: %-cts: %-place
	$(call orfs,scp_$*) cts

.PHONY: lane-route pairing-route
lane-route pairing-route: %-route: %-cts
	$(call orfs,scp_$*) $(call results,$*)/5_2_route.odb
	$(call stamp,$*,route_hold)
	$(call orfs,scp_$*) route

# route_hold.tcl can write the routed database again
$(BUILD_DIR)/scp_%/results/route_hold.done: $(BUILD_DIR)/scp_%/results/5_2_route.odb
	$(call run_script,scp_$*,flow/scripts/route_hold.tcl)
	touch $@

.PHONY: lane-final pairing-final
lane-final pairing-final: %-final: %-route
	$(call orfs,scp_$*) finish

# hand-off views from the routed block, one session for each corner
.PHONY: lane-views pairing-views lane-abstract pairing-abstract
lane-views pairing-views: %-views: %-final
	$(call stamp,$*,views)

$(BUILD_DIR)/scp_%/results/views.done: $(BUILD_DIR)/scp_%/results/6_final.odb
	$(call run_script,scp_$*,flow/scripts/write_views.tcl,_slow) CORNERS=slow
	$(call run_script,scp_$*,flow/scripts/write_views.tcl,_fast) CORNERS=fast
	$(call run_script,scp_$*,flow/scripts/write_views.tcl,_typical) CORNERS=typical
	touch $@

lane-abstract pairing-abstract: %-abstract: %-views

# steps of a level without their dependencies, such as
# make steps LEVEL=scp_lane STEPS="do-cts do-route"
.PHONY: steps
steps:
	$(call orfs,$(LEVEL)) $(STEPS)

.PHONY: check-floorplan
check-floorplan:
	$(call run_script,$(LEVEL),scripts/check_floorplan.tcl)

.PHONY: clean-lane clean-pairing clean-top
clean-lane clean-pairing clean-top: clean-%:
	rm -rf $(BUILD_DIR)/scp_$*

-include flow/top.mk
-include flow/checks.mk
-include flow/sim.mk

# every level from a clean checkout to its hand-off views, then the sign-off
# command at every level and the project's own checks; every step runs even
# when an earlier one fails. The partitions' sign-off runs go beside the top's
# flow, at fewer jobs, since the top waits only for their views.
PARTITION_SIGNOFF_JOBS ?= 4
TOP_SIGNOFF_JOBS ?= 10

.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) --no-print-directory lane-views pairing-views || status=1; \
	( partition_status=0; \
	  for level in scp_lane scp_pairing; do \
	    signoff run signoff/$$level.toml -j $(PARTITION_SIGNOFF_JOBS) > build/signoff_$$level.log 2>&1 || partition_status=1; \
	    tail -n 1 build/signoff_$$level.log; \
	  done; \
	  exit $$partition_status ) & partitions=$$!; \
	$(MAKE) --no-print-directory top-views || status=1; \
	wait $$partitions || status=1; \
	signoff run signoff/scp_top.toml -j $(TOP_SIGNOFF_JOBS) > build/signoff_scp_top.log 2>&1 || status=1; \
	tail -n 1 build/signoff_scp_top.log; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory reset-xprop XPROP_VIEWS="rtl netlist final" || status=1; \
	exit $$status
