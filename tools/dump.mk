# simulation with a value dump that holds unpacked arrays too:
# $(call simulate_dump,TOP,SOURCES,SEED,PLUSARGS)
DUMP_THREADS ?= 2
simulate_dump = poppy sim $(2) --top $(1) --seed $(3) --threads $(DUMP_THREADS) +vcd_arrays $(4)
