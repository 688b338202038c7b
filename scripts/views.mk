VIEWS_RESULTS ?= $(FLOW_RESULTS)
VIEWS_DIR ?= $(BUILD)/views
VIEWS_RUN = $(OPENROAD_EXE) -threads 4 -exit
ABUT_CASE := tests/cases/abut

.PHONY: check-clocks check-vt views abut-timing

# each corner in a session of its own
check-clocks:
	mkdir -p $(VIEWS_DIR)
	status=0; for corner in SS TT FF; do \
	    CORNER=$$corner RESULTS=$(VIEWS_RESULTS) SDC=constraints/func.sdc \
	        $(VIEWS_RUN) scripts/check_clocks.tcl >$(VIEWS_DIR)/clocks_$$corner.log 2>&1 || status=1; \
	    grep -E '^(corner |SS |TT |FF |FAIL|clocks )' $(VIEWS_DIR)/clocks_$$corner.log; \
	done; exit $$status

check-vt:
	mkdir -p $(VIEWS_DIR)
	status=0; RESULTS=$(VIEWS_RESULTS) $(VIEWS_RUN) scripts/check_vt.tcl >$(VIEWS_DIR)/vt.log 2>&1 || status=1; \
	grep -E 'SLVT|FAIL|vt:' $(VIEWS_DIR)/vt.log; exit $$status

# The views are written without the port drivers, which write_timing_model would add to every arc.
$(VIEWS_DIR)/views.sdc: constraints/func.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< >$@

# Each corner is extracted from the routed database and then modelled with its own parasitics,
# each step in a session of its own.
views: $(VIEWS_DIR)/views.sdc
	set -e; for corner in SS TT FF; do \
	    spef=$(VIEWS_DIR)/baguio_ldpc_$$(echo $$corner | tr A-Z a-z).spef; \
	    CORNER=$$corner RESULTS=$(VIEWS_RESULTS) SPEF=$$spef \
	        $(VIEWS_RUN) scripts/extract_spef.tcl >$(VIEWS_DIR)/extract_$$corner.log 2>&1 \
	        || { tail -20 $(VIEWS_DIR)/extract_$$corner.log; exit 1; }; \
	    CORNER=$$corner RESULTS=$(VIEWS_RESULTS) SDC=$< SPEF=$$spef OUT_DIR=$(VIEWS_DIR) \
	        $(VIEWS_RUN) scripts/write_views.tcl >$(VIEWS_DIR)/views_$$corner.log 2>&1 \
	        || { tail -20 $(VIEWS_DIR)/views_$$corner.log; exit 1; }; \
	done
	ls -l $(VIEWS_DIR)/baguio_ldpc.lef $(VIEWS_DIR)/baguio_ldpc_*.lib $(VIEWS_DIR)/baguio_ldpc_*.spef

# flat first, then the models, which are compared with it
abut-timing: views
	status=0; for corner in SS TT FF; do \
	    for mode in flat model; do \
	        CORNER=$$corner MODE=$$mode RESULTS=$(VIEWS_RESULTS) VIEWS_DIR=$(VIEWS_DIR) CASE_DIR=$(ABUT_CASE) \
	            $(VIEWS_RUN) scripts/abut_timing.tcl >$(VIEWS_DIR)/abut_$${mode}_$$corner.log 2>&1 || status=1; \
	        grep -E 'boundary pins|largest difference|abutment ' $(VIEWS_DIR)/abut_$${mode}_$$corner.log; \
	    done; \
	done; exit $$status
