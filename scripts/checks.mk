CHECKS_DIR := $(BUILD)/checks
# The chains are ordered again after the clock tree (flow/scan_order.tcl), so shift is simulated
# on the routed layout.
SCAN_DEF ?= $(FLOW_RESULTS)/6_final.def
CHECK_SEED ?= 1

.PHONY: scan-shift reset-check placed-timing

scan-shift: $(SCAN_DEF)
	SIMULATE="$(call simulate,scan_shift_tb,-f $(CHECKS_DIR)/scan_shift/files.f,$(CHECK_SEED),)" \
	    scripts/scan_shift.sh $(SCAN_DEF) $(CHECKS_DIR)/scan_shift

# The RTL simulator takes an unknown if-condition as false and can hide what the netlist shows,
# so the check runs on both.
reset-check: $(NETLIST)
	SIMULATE="$(call simulate,reset_check_tb,-f $(CHECKS_DIR)/reset_check/files.f,$(CHECK_SEED),)" \
	    scripts/reset_check.sh $(CHECKS_DIR)/reset_check
	SIMULATE="$(call simulate,reset_check_tb,-f $(CHECKS_DIR)/reset_check_netlist/files.f,$(CHECK_SEED),)" \
	    scripts/reset_check.sh $(CHECKS_DIR)/reset_check_netlist $(NETLIST)

# Placed timing in the functional view, with scan and test mode held at 0 as in sign-off. The
# layout flow itself leaves them free, which also times the reset bypass of test mode.
placed-timing: $(FLOW_RESULTS)/3_place.odb
	mkdir -p $(CHECKS_DIR)
	ODB=$< SDC=constraints/func.sdc OUT=$(CHECKS_DIR)/timing_place.rpt \
	    $(OPENROAD_EXE) -threads 4 -exit -no_init scripts/report_timing.tcl >$(CHECKS_DIR)/timing_place.log 2>&1 \
	    || { tail -20 $(CHECKS_DIR)/timing_place.log; exit 1; }
	head -2 $(CHECKS_DIR)/timing_place.rpt
