include tools/tools.mk

TOP := baguio_ldpc
BUILD := build
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v
SIGNOFF_CONFIG := signoff/$(TOP).toml

PACKAGES := rtl/baguio_pkg.sv $(wildcard rtl/ldpc_matrix_pkg.sv)
RTL := $(PACKAGES) $(filter-out $(PACKAGES),$(sort $(wildcard rtl/*.sv)))
MACRO_MODELS := $(sort $(wildcard tb/models/*.sv))
BENCH := $(sort $(wildcard tb/*.sv))
CASES := $(sort $(wildcard tests/cases/*/scenario.txt))

FLOW_RESULTS := $(BUILD)/flow/results/asap7/$(TOP)/base
PLACED_DEF ?= $(FLOW_RESULTS)/3_place.def

.PHONY: all synth lint sim model vectors model-cases flow place early signoff check-floorplan ci equivalence FORCE

all: synth

synth: $(NETLIST)

# stages are redone when the content of their inputs changes, not their dates
$(BUILD)/stamps/synth: FORCE
	scripts/stamp.sh $@ $(RTL) constraints/func.sdc tools/synth.tcl

$(NETLIST): $(BUILD)/stamps/synth
	mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR),constraints/func.sdc,$(RTL)) >$(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	tail -3 $(SYNTH_DIR)/synth.log

lint:
	$(call lint,$(TOP),$(RTL),$(MACRO_MODELS))

# one run for each case folder
sim:
	@test -n "$(CASES)" || { echo "no cases in tests/cases"; exit 1; }
	set -e; for scenario in $(CASES); do \
	    case_dir=$$(basename $$(dirname $$scenario)); \
	    echo "== $$case_dir"; \
	    $(call simulate,$(TOP)_tb,$(RTL) $(MACRO_MODELS) $(BENCH),1,+case=$$case_dir +period_ns=0.723); \
	done

model:
	model/murphi/run.sh

vectors:
	python3 model/make_vectors.py

# The expected files of the current model for every scenario, written into a copy, against
# the RTL. The testbench opens tests/cases/NAME, so it runs in a folder whose tests/cases
# links to the copies.
MODEL_CASES := $(BUILD)/model_cases
MODEL_BENCH := $(BUILD)/model_bench

model-cases:
	@test -n "$(CASES)" || { echo "no cases in tests/cases"; exit 1; }
	@rm -rf $(MODEL_CASES) $(MODEL_BENCH)
	@mkdir -p $(MODEL_CASES) $(MODEL_BENCH)/tests
	@ln -s $(abspath $(MODEL_CASES)) $(MODEL_BENCH)/tests/cases
	@failed=0; for scenario in $(CASES); do \
	    case_dir=$$(basename $$(dirname $$scenario)); \
	    folder=$(MODEL_CASES)/$$case_dir; \
	    mkdir -p $$folder && cp $$scenario $$folder/; \
	    if ! python3 model/make_vectors.py $$folder >$$folder/model.log 2>&1; then \
	        echo "FAIL $$case_dir: model: $$(tail -1 $$folder/model.log)"; failed=1; continue; \
	    fi; \
	    if (cd $(MODEL_BENCH) && $(call simulate,$(TOP)_tb,$(abspath $(RTL) $(MACRO_MODELS) $(BENCH)),1,+case=$$case_dir +period_ns=0.723)) \
	        >$$folder/sim.log 2>&1; then \
	        echo "PASS $$case_dir"; \
	    else \
	        echo "FAIL $$case_dir: $$(grep -m1 -E '^(ERROR|BENCH FAIL)' $$folder/sim.log || tail -1 $$folder/sim.log)"; failed=1; \
	    fi; \
	done; exit $$failed

# The flow copies the netlist into its results and would redo every stage on each call,
# so its copy is kept once it exists. A changed netlist removes it with the other results.
FLOW_COPIES := $(abspath $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc)
FLOW_KEEP = $$(test -f $(FLOW_RESULTS)/1_2_yosys.v && echo $(addprefix -o ,$(FLOW_COPIES)))

# A change in the content of the flow's inputs starts the flow again from the first stage that
# reads them. A flow script not named here counts for the floorplan.
PLACE_INPUTS := flow/edge_registers.tcl flow/global_place_post.tcl flow/scan_stitch.tcl flow/spare_cells.tcl
CTS_INPUTS := flow/clock_trim.tcl flow/pre_cts.tcl flow/post_cts.tcl flow/scan_order.tcl flow/sram_clock.tcl tools/tools.mk
ROUTE_INPUTS := flow/clock_eco.tcl flow/post_route.tcl tools/eco_hold.tcl
FLOORPLAN_INPUTS = $(NETLIST) constraints/func.sdc flow/config.mk \
	$(filter-out $(PLACE_INPUTS) $(CTS_INPUTS),$(sort $(wildcard flow/*.tcl)))
FLOW_INPUTS = @floorplan $(FLOORPLAN_INPUTS) @place $(PLACE_INPUTS) @cts $(CTS_INPUTS) @route $(ROUTE_INPUTS)
FLOW_CHECK_INPUTS = scripts/flow_inputs.sh $(FLOW_RESULTS) $(BUILD)/flow/logs/asap7/$(TOP)/base \
	$(BUILD)/flow/reports/asap7/$(TOP)/base $(FLOW_INPUTS)
FLOW_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk $(FLOW_TOOLS)

flow: $(NETLIST)
	$(FLOW_CHECK_INPUTS) && $(FLOW_MAKE) $(FLOW_KEEP)

place: $(NETLIST)
	$(FLOW_CHECK_INPUTS) && $(FLOW_MAKE) $(FLOW_KEEP) place

check-floorplan: $(FLOW_RESULTS)/3_place.def
	CHECK_DEF=$(FLOW_RESULTS)/3_place.def openroad -exit scripts/check_floorplan.tcl

ci:
	scripts/ci.sh

$(FLOW_RESULTS)/%.def: $(FLOW_RESULTS)/%.odb
	ODB=$< DEF=$@ $(OPENROAD_EXE) -exit -no_init scripts/write_def.tcl

EARLY_CORES ?= 4

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(EARLY_CORES) --out $(BUILD)/signoff_early

# the whole sign-off run, then the project's own checks of the same layout
SIGNOFF_CORES ?= 10
SIGNOFF_FLAGS ?=

signoff: flow
	status=0; signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	scripts/own_checks.sh || status=1; exit $$status

# The layout is proved from the flow's final netlist, or else from its latest database at
# placement or later. Both proofs hold scan_en and test_mode at 0.
EQUIVALENCE_DIR ?= $(BUILD)/equivalence
EQUIVALENCE_RTL ?= $(RTL)
SYNTH_HINTS ?= $(SYNTH_DIR)/hints
LAYOUT_NETLIST ?= $(or $(wildcard $(FLOW_RESULTS)/6_final.v),$(lastword $(sort $(wildcard $(FLOW_RESULTS)/[3-6]_*.odb))))

equivalence:
	@test -f $(NETLIST) || { echo "no netlist $(NETLIST)"; exit 1; }
	@test -d $(SYNTH_HINTS) || { echo "no hints in $(SYNTH_HINTS), synthesize again"; exit 1; }
	@test -n "$(LAYOUT_NETLIST)" || { echo "no placed layout in $(FLOW_RESULTS)"; exit 1; }
	$(call prove_equal,$(EQUIVALENCE_DIR)/synth,$(NETLIST),$(SYNTH_HINTS),$(EQUIVALENCE_RTL))
	$(call prove_equal,$(EQUIVALENCE_DIR)/layout,$(LAYOUT_NETLIST),$(SYNTH_HINTS),$(EQUIVALENCE_RTL))

include scripts/checks.mk
include scripts/views.mk
include scripts/handoff.mk
include scripts/size.mk
include scripts/power.mk
