HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_RUN ?=
HANDOFF_SESSION = $(OPENROAD_EXE) -threads 4 -exit
HANDOFF_VIEWS = $(TOP).gds $(TOP).lef $(TOP).v $(TOP)_physical.v \
	$(foreach corner,ss tt ff,$(TOP)_$(corner).lib $(TOP)_$(corner).spef) \
	$(TOP)_func.sdc $(TOP)_shift.sdc

# The timer reports an object of a constraint file that the netlist lacks as a warning only, so
# every warning or error between the marks of scripts/check_mode_sdc.tcl fails the check.
sdc_warnings = awk '/^sdc read begins/ {open = 1; next} /^sdc read ends/ {open = 0; read = 1} \
	open && /WARNING|ERROR|Error/ {print; bad = 1} END {exit !(read && !bad)}' $(1)

.PHONY: handoff pin-table

handoff: views
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_LOGS)
	cp $(VIEWS_RESULTS)/6_final.gds $(HANDOFF_DIR)/$(TOP).gds
	cp $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP)_*.lib $(VIEWS_DIR)/$(TOP)_*.spef $(HANDOFF_DIR)/
	python3 scripts/check_abstract.py $(HANDOFF_DIR)/$(TOP).lef

	RESULTS=$(VIEWS_RESULTS) NETLIST=$(HANDOFF_DIR)/$(TOP).v PHYSICAL_NETLIST=$(HANDOFF_DIR)/$(TOP)_physical.v \
	    $(HANDOFF_SESSION) scripts/write_handoff_netlists.tcl >$(HANDOFF_LOGS)/netlists.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/netlists.log; exit 1; }

# The layout flow's switch would leave scan free in the functional constraints.
	set -e; for mode in func shift; do \
	    env -u BAGUIO_LAYOUT_SDC RESULTS=$(VIEWS_RESULTS) SPEF=$(HANDOFF_DIR)/$(TOP)_ss.spef \
	        CONSTRAINTS=constraints/$$mode.sdc OUT=$(HANDOFF_DIR)/$(TOP)_$$mode.sdc \
	        $(HANDOFF_SESSION) scripts/write_mode_sdc.tcl >$(HANDOFF_LOGS)/sdc_$$mode.log 2>&1 \
	        || { tail -20 $(HANDOFF_LOGS)/sdc_$$mode.log; exit 1; }; \
	    SDC=$(HANDOFF_DIR)/$(TOP)_$$mode.sdc NETLIST=$(HANDOFF_DIR)/$(TOP).v \
	        $(HANDOFF_SESSION) scripts/check_mode_sdc.tcl >$(HANDOFF_LOGS)/sdc_check_$$mode.log 2>&1 \
	        || { tail -20 $(HANDOFF_LOGS)/sdc_check_$$mode.log; exit 1; }; \
	    $(call sdc_warnings,$(HANDOFF_LOGS)/sdc_check_$$mode.log) \
	        || { echo "FAIL $(TOP)_$$mode.sdc does not load cleanly on $(TOP).v"; exit 1; }; \
	    echo "$(TOP)_$$mode.sdc: $$(tail -1 $(HANDOFF_LOGS)/sdc_check_$$mode.log)"; \
	done

	python3 scripts/handoff_manifest.py $(HANDOFF_DIR) $(HANDOFF_VIEWS) --results $(VIEWS_RESULTS) \
	    $(if $(HANDOFF_RUN),--run $(HANDOFF_RUN))

pin-table: $(FLOW_RESULTS)/6_final.def
	python3 scripts/pin_table.py $< $(if $(HANDOFF_RUN),--run $(HANDOFF_RUN)) --out doc/pins.rst
