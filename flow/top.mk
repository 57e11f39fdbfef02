# The top from its placement to the hand-off views. Each stage runs the flow's
# steps without their file dependencies and reports its figures (tap
# arrivals, insertion delay, skew, slack, scan chains) in
# reports/top_STAGE_CORNER.rpt, one session for each corner.
top_report = $(call run_script,$(or $(2),scp_top),flow/scripts/top_report.tcl,_$(1)_slow) REPORT_STAGE=$(1) CORNERS=slow && \
	$(call run_script,$(or $(2),scp_top),flow/scripts/top_report.tcl,_$(1)_fast) REPORT_STAGE=$(1) CORNERS=fast

.PHONY: top-cts top-route top-final top-views
top-cts: top-place
	$(call orfs,scp_top) do-cts
	$(call top_report,4_cts)

# the H-tree routed first, global routing and repair by the top's own step,
# then the flow's detailed routing
top-route: top-cts
	$(call run_script,scp_top,flow/scripts/top_htree_route.tcl)
	$(call run_script,scp_top,flow/scripts/top_global_route.tcl)
	$(call orfs,scp_top) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call top_report,5_route)

top-final: top-route
	$(call orfs,scp_top) do-finish do-gds
	$(call top_report,6_final)

# The ECO stage starts from a copy of the routed top and ends at the flow's
# final report and GDS, in a folder of its own. Its first round repairs slew
# to the cells' limits, pads the sub-trees on the extracted wires, repairs
# setup and hold and routes the changed nets; its second repairs the
# transitions on the nets into partition pins and repairs setup and hold
# again. After each round's detailed route, a step routes again the nets of
# any route violation that it leaves. A last step gives the cells of paths
# that still miss setup a faster Vt flavor. Each round and step fails when
# it hands back a top that is slower in setup or has more transition misses
# than it was given.
eco_results = $(BUILD_DIR)/scp_top_eco/results
eco_round = $(call run_script,scp_top_eco,flow/scripts/$(1),$(2)) NUM_CORES=$(call cores,scp_top_eco_repair)

.PHONY: top-eco
top-eco: top-final
	mkdir -p $(eco_results)
	for extension in odb sdc spef; do \
	  cp $(BUILD_DIR)/scp_top/results/6_final.$$extension $(eco_results)/6_0_routed.$$extension; \
	done
	$(call eco_round,top_eco_repair.tcl)
	$(MAKE) --no-print-directory top-eco-route ECO_ROUND=repair
	$(call eco_round,top_eco_transition.tcl)
	$(MAKE) --no-print-directory top-eco-route ECO_ROUND=transition
	$(call eco_round,top_eco_vt.tcl)
	$(MAKE) --no-print-directory top-eco-route ECO_ROUND=vt
	$(call orfs,scp_top_eco) do-6_final.sdc do-6_report do-gds
	$(call top_report,6_final,scp_top_eco)
	QT_QPA_PLATFORM=offscreen $(call run_script,scp_top_eco,flow/scripts/save_routed_image.tcl) OR_ARGS=-gui

# A round's detailed route, started again in a new session after a stop on a
# pin without an access point, and its violation step. Each writes the
# round's result as 6_1_repaired.*.
.PHONY: top-eco-route
top-eco-route:
	for attempt in 1 2 3 4; do \
	  $(call eco_round,top_eco_route.tcl,_$(ECO_ROUND)_$$attempt) ECO_ROUND=$(ECO_ROUND) && break; \
	  grep -q 'FLW-0957' $(BUILD_DIR)/scp_top_eco/logs/top_eco_route_$(ECO_ROUND)_$$attempt.log && [ $$attempt -lt 4 ] || exit 1; \
	done
	cp $(eco_results)/6_1_fill.odb $(eco_results)/6_1_repaired.odb
	cp $(eco_results)/6_1_fill.sdc $(eco_results)/6_1_repaired.sdc
	cp $(eco_results)/6_eco_$(ECO_ROUND).spef $(eco_results)/6_1_repaired.spef
	$(call eco_round,top_eco_violations.tcl,_$(ECO_ROUND)) ECO_ROUND=$(ECO_ROUND)

# one session for each corner
top-views: top-eco
	$(call run_script,scp_top_eco,flow/scripts/top_views.tcl,_slow) CORNERS=slow
	$(call run_script,scp_top_eco,flow/scripts/top_views.tcl,_fast) CORNERS=fast
