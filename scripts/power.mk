include tools/dump.mk

POWER_DIR ?= $(BUILD)/power
POWER_CASE ?= workload
POWER_SPEF ?= $(FLOW_RESULTS)/6_final.spef
POWER_MIN_ANNOTATED ?= 95
POWER_RUN = $(OPENROAD_EXE) -threads 4 -exit

# The window is the steady part of the workload, in which capture, the pre-decoder, the engine
# and the chain output all run. It captures 20 own codewords, two of which spill to the engine,
# and sends 20 windows down the chain.
POWER_FROM ?= 17280
POWER_TO ?= 55680

.PHONY: power

# one simulation, then each corner in a session of its own
power:
	mkdir -p $(POWER_DIR)
	$(call simulate_dump,$(TOP)_tb,$(RTL) $(MACRO_MODELS) $(BENCH) scripts/power_dump.sv,1,\
	    +case=$(POWER_CASE) +period_ns=0.723 +power_from=$(POWER_FROM) +power_to=$(POWER_TO) \
	    +power_vcd=$(POWER_DIR)/$(POWER_CASE).vcd) >$(POWER_DIR)/sim.log 2>&1 \
	    || { tail -20 $(POWER_DIR)/sim.log; exit 1; }
	grep -q '^BENCH PASS' $(POWER_DIR)/sim.log || { echo "FAIL bench case $(POWER_CASE), see $(POWER_DIR)/sim.log"; exit 1; }
	python3 scripts/vcd_activity.py $(POWER_DIR)/$(POWER_CASE).vcd --scope $(TOP)_tb.dut --period-ps 723 \
	    --out $(POWER_DIR)/activity.txt
	status=0; for corner in SS TT FF; do \
	    CORNER=$$corner RESULTS=$(FLOW_RESULTS) SPEF=$(POWER_SPEF) SDC=constraints/func.sdc \
	        ACTIVITY=$(POWER_DIR)/activity.txt MIN_ANNOTATED=$(POWER_MIN_ANNOTATED) OUT_DIR=$(POWER_DIR) \
	        $(POWER_RUN) scripts/power.tcl >$(POWER_DIR)/power_$$corner.log 2>&1 || status=1; \
	    grep -E '^(activity window|annotated|power |FAIL)' $(POWER_DIR)/power_$$corner.log; \
	done; exit $$status

# Sign-off's power at corners other than its own: for each corner a configuration is written
# into build/ that includes the project's and sets [power] corner, and sign-off's power check
# runs on it alone, each corner with its own output folder.
SIGNOFF_POWER_CORNERS ?= SS FF
SIGNOFF_POWER_DIR ?= $(BUILD)/signoff_power
SIGNOFF_POWER_CORES ?= 4

.PHONY: signoff-power

signoff-power:
	@test -f $(FLOW_RESULTS)/6_final.def || { echo "no routed layout in $(FLOW_RESULTS)"; exit 1; }
	mkdir -p $(SIGNOFF_POWER_DIR)
	status=0; for corner in $(SIGNOFF_POWER_CORNERS); do \
	    config=$(SIGNOFF_POWER_DIR)/$(TOP)_power_$$corner.toml; \
	    printf '# written by make signoff-power (scripts/power.mk)\ninclude = "%s"\nname = "%s"\n\n[power]\ncorner = "%s"\n' \
	        $(SIGNOFF_CONFIG) $(TOP) $$corner >$$config; \
	    signoff run $$config --only power -j $(SIGNOFF_POWER_CORES) --out $(SIGNOFF_POWER_DIR)/$$corner \
	        >$(SIGNOFF_POWER_DIR)/$$corner.log 2>&1 || status=1; \
	    grep -E 'power|SIGNOFF' $(SIGNOFF_POWER_DIR)/$$corner.log | tail -5; \
	done; exit $$status
