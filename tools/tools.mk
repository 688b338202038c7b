# synthesis: $(call synthesize,OUT_DIR,SDC,SOURCES)
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3)

# lint: $(call lint,TOP,SOURCES,MACRO_MODELS)
lint = gatesyn lint --rules chip --top $(1) $(addprefix --ours ,$(3)) $(2)

# simulation: $(call simulate,TOP,SOURCES,SEED,PLUSARGS)
simulate = poppy sim $(2) --top $(1) --seed $(3) $(4)

# equivalence: $(call prove,JOB_FILE)
prove = eqcheck --config $(1)

# netlist or layout database against the RTL: $(call prove_equal,WORK_DIR,NETLIST,HINTS_DIR,SOURCES)
prove_equal = OPENROAD_EXE=$(OPENROAD_EXE) tools/equivalence.sh $(1) $(2) $(3) $(4)

# place and route through the stock flow
OPENROAD_EXE = /usr/local/bin/laypnr
FLOW_TOOLS = OPENROAD_EXE=$(OPENROAD_EXE)
