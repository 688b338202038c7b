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

.PHONY: all synth lint sim model vectors flow place early signoff check-floorplan ci FORCE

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
	    case_dir=$$(dirname $$scenario); \
	    echo "== $$case_dir"; \
	    $(call simulate,$(TOP)_tb,$(RTL) $(MACRO_MODELS) $(BENCH),1,+case=$$case_dir +period_ns=0.723); \
	done

model:
	model/murphi/run.sh

vectors:
	python3 model/make_vectors.py

# The flow copies the netlist into its results and would redo every stage on each call. Its copy
# is marked old while it is newer than the netlist.
FLOW_COPIES := $(abspath $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc)
FLOW_KEEP = $(shell test $(FLOW_RESULTS)/1_2_yosys.v -nt $(NETLIST) && echo $(addprefix -o ,$(FLOW_COPIES)))

flow: $(NETLIST)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk $(FLOW_TOOLS) $(FLOW_KEEP)

$(FLOW_RESULTS)/%.def: $(FLOW_RESULTS)/%.odb
	ODB=$< DEF=$@ $(OPENROAD_EXE) -exit -no_init scripts/write_def.tcl

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

signoff: flow
	signoff run $(SIGNOFF_CONFIG)

include scripts/checks.mk
