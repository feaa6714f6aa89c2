GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
TOOL_THREADS ?= 8

# $(call synthesize,OUT_DIR,SDC,TOP MODES RTL_FILES)
synthesize = $(GATESYN) tools/synth.tcl $(1) $(2) $(3) > $(1)/log.txt 2>&1

# $(call layout_stage,SCRIPT,LOG); the stage reads and writes in $(FLOW)
layout_stage = FLOW_DIR=$(FLOW) SYNTH_NETLIST=$(SYNTH)/$(TOP).v FLOW_HOOKS=tools/layout_hooks.tcl \
	$(LAYPNR) -exit -no_init -threads $(TOOL_THREADS) $(1) > $(2) 2>&1

# $(call layout_stage_in,DIR,SCRIPT,LOG); the same for a stage that writes in another folder
layout_stage_in = FLOW_DIR=$(1) FLOW_HOOKS=tools/layout_hooks.tcl \
	$(LAYPNR) -exit -no_init -threads $(TOOL_THREADS) $(2) > $(3) 2>&1

# $(call bench_simulate,FILE_LIST,TOP,SEED,PLUSARGS,RANDOM_START): one bench run in the simulator; a random
# start fills the registers of BENCH_DUT
BENCH_DUT ?= jerome_wfs
bench_simulate = $(POPPY) sim -f $(1) --top $(2) --seed $(3) --threads 4 $(if $(5),--two-state=random:$(3) --two-state-module $(BENCH_DUT)) $(4)

# equivalence of the routed netlist and gate-level runs
include tools/equiv.mk
include tools/gatesim.mk
