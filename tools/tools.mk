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
# The router's tree builder spends skew on timing unless -max_skew bounds it. With 35 ps
# the tree of run r06 met 60 ps of skew and 380 ps of insertion at SS after routing, and that of
# run r12 measured 69.3 ps. A bound of 25 ps (run r13) made it later and wider: 409.6 ps of
# insertion and 78.6 ps of skew.
CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-buf_list {BUFx16f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL} -max_skew 35
FLOW_TOOLS = OPENROAD_EXE=$(OPENROAD_EXE) 'CTS_ARGS=$(CTS_ARGS)'
