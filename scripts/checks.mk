CHECKS_DIR := $(BUILD)/checks
SCAN_DEF ?= $(PLACED_DEF)
CHECK_SEED ?= 1

.PHONY: scan-shift reset-check

scan-shift: $(SCAN_DEF)
	SIMULATE="$(call simulate,scan_shift_tb,-f $(CHECKS_DIR)/scan_shift/files.f,$(CHECK_SEED),)" \
	    scripts/scan_shift.sh $(SCAN_DEF) $(CHECKS_DIR)/scan_shift

reset-check:
	SIMULATE="$(call simulate,reset_check_tb,-f $(CHECKS_DIR)/reset_check/files.f,$(CHECK_SEED),)" \
	    scripts/reset_check.sh $(CHECKS_DIR)/reset_check
