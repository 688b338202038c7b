CELL_REPORT_DIR ?= $(BUILD)/cell_report
CELL_REPORT_RESULTS ?= $(FLOW_RESULTS)
# build/ is normally a link to the run's folder, whose name is the run's
CELL_REPORT_RUN ?= $(notdir $(realpath $(BUILD)))
DUMP_CELLS = $(OPENROAD_EXE) -threads 2 -exit -no_init scripts/dump_cells.tcl

.PHONY: cell-report

cell-report:
	@test -f $(NETLIST) || { echo "no netlist $(NETLIST)"; exit 1; }
	mkdir -p $(CELL_REPORT_DIR)
	TOP=$(TOP) NETLIST=$(NETLIST) DUMP=$(CELL_REPORT_DIR)/synth.cells \
	    $(DUMP_CELLS) >$(CELL_REPORT_DIR)/synth.log 2>&1 || { tail -20 $(CELL_REPORT_DIR)/synth.log; exit 1; }
	for stage in 3_place 4_cts 6_final; do \
	    test -f $(CELL_REPORT_RESULTS)/$$stage.odb || { echo "no layout $(CELL_REPORT_RESULTS)/$$stage.odb"; exit 1; }; \
	    ODB=$(CELL_REPORT_RESULTS)/$$stage.odb DUMP=$(CELL_REPORT_DIR)/$$stage.cells \
	        $(DUMP_CELLS) >$(CELL_REPORT_DIR)/$$stage.log 2>&1 || { tail -20 $(CELL_REPORT_DIR)/$$stage.log; exit 1; }; \
	done
	python3 scripts/cell_report.py --run $(CELL_REPORT_RUN) --synth $(CELL_REPORT_DIR)/synth.cells \
	    --stage placed=$(CELL_REPORT_DIR)/3_place.cells --stage CTS=$(CELL_REPORT_DIR)/4_cts.cells \
	    --stage routed=$(CELL_REPORT_DIR)/6_final.cells >$(CELL_REPORT_DIR)/report.txt
	mv $(CELL_REPORT_DIR)/report.txt $(BUILD)/cell_report.txt
	grep -E '^standard cells' $(BUILD)/cell_report.txt
