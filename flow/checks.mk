CHECKS_DIR ?= $(CURDIR)/build/checks
SIGNOFF_DIR ?= $(CURDIR)/build/signoff
FLAT_DIR ?= $(CHECKS_DIR)/flat
FLAT_SESSIONS := func_SS func_FF shift_SS shift_FF
FLAT_JOBS ?= 2
FLAT_TIMEOUT ?= 3600
LAYOUT_TIMEOUT ?= 900

# each check prints one line 'CHECK <key> PASS|FAIL <figure>'; every check
# runs even when an earlier one fails
.PHONY: checks
checks:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	$(MAKE) --no-print-directory check-layout || status=1; \
	$(MAKE) --no-print-directory check-ir || status=1; \
	echo "=== checks"; \
	cat $(FLAT_DIR)/checks.txt $(CHECKS_DIR)/layout.txt $(CHECKS_DIR)/ir.txt 2>/dev/null | grep '^CHECK '; \
	exit $$status

# flat timing, one sta session for each mode and corner
.PHONY: flat-timing $(addprefix flat-,$(FLAT_SESSIONS))
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/checks.txt $(FLAT_DIR)/summary.txt
	@status=0; \
	$(MAKE) --no-print-directory -k -j $(FLAT_JOBS) $(addprefix flat-,$(FLAT_SESSIONS)) || status=1; \
	FLAT_DIR=$(FLAT_DIR) tclsh scripts/flat_summary.tcl > $(FLAT_DIR)/checks.txt || status=1; \
	cat $(FLAT_DIR)/checks.txt; \
	exit $$status

$(addprefix flat-,$(FLAT_SESSIONS)): flat-%:
	@rm -rf $(FLAT_DIR)/$*
	@mkdir -p $(FLAT_DIR)
	@echo "flat timing $*, log $(FLAT_DIR)/$*.log"
	@MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  SIGNOFF_DIR=$(SIGNOFF_DIR) FLAT_DIR=$(FLAT_DIR) FLOW_HOME=$(FLOW_HOME) \
	  timeout $(FLAT_TIMEOUT) sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl \
	  > $(FLAT_DIR)/$*.log 2>&1 || { tail -n 5 $(FLAT_DIR)/$*.log; echo "flat timing $* failed"; exit 1; }

# utilization, channels, SLVT share and hold buffers of the routed databases
.PHONY: check-layout
check-layout:
	@mkdir -p $(CHECKS_DIR)
	@FLOW_DIR=$(BUILD_DIR) timeout $(LAYOUT_TIMEOUT) openroad -no_init -no_splash -threads 1 \
	  -exit scripts/check_layout.tcl > $(CHECKS_DIR)/layout.log 2>&1; \
	status=$$?; \
	grep -v '^CHECK ' $(CHECKS_DIR)/layout.log | tail -n 5; \
	grep '^CHECK ' $(CHECKS_DIR)/layout.log > $(CHECKS_DIR)/layout.txt; \
	for key in utilization channel_width slvt_share hold_buffer_area; do \
	  grep -q "^CHECK $$key " $(CHECKS_DIR)/layout.txt || echo "CHECK $$key FAIL no figure" >> $(CHECKS_DIR)/layout.txt; \
	done; \
	cat $(CHECKS_DIR)/layout.txt; \
	! grep -q '^CHECK [a-z_]* FAIL' $(CHECKS_DIR)/layout.txt && exit $$status

# static IR drop of the partitions and the top added
.PHONY: check-ir
check-ir:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/check_ir_levels.py --signoff-dir $(SIGNOFF_DIR) > $(CHECKS_DIR)/ir.log 2>&1; \
	status=$$?; \
	grep '^CHECK ' $(CHECKS_DIR)/ir.log > $(CHECKS_DIR)/ir.txt || echo "CHECK ir_drop_levels FAIL no figure" > $(CHECKS_DIR)/ir.txt; \
	grep -v '^CHECK ' $(CHECKS_DIR)/ir.log; \
	cat $(CHECKS_DIR)/ir.txt; \
	! grep -q '^CHECK [a-z_]* FAIL' $(CHECKS_DIR)/ir.txt && exit $$status

# each check run on bad inputs, which it must reject
.PHONY: test-checks
test-checks:
	scripts/test_checks.sh
