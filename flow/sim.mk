SCAN_RUNS ?= top lane pairing
XPROP_VIEWS ?= rtl netlist

.PHONY: scan-shift reset-xprop
scan-shift:
	scripts/scan_shift.sh $(SCAN_RUNS)

reset-xprop:
	scripts/reset_xprop.sh $(XPROP_VIEWS)
