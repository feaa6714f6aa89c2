EQUIV_NETLIST ?= $(FLOW)/final.v
EQUIV_DIR ?= $(FLOW)/equiv
EQUIV_LOG ?= $(FLOW)/logs/equiv.log
EQUIV_HINTS ?= $(SYNTH)/stages
EQUIV_WALL ?= 1800
EQUIV_TOP ?= jerome_wfs
EQUIV_RTL ?= $(RTL)
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
EQUIV_LIBS = $(EQUIV_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(EQUIV_LIB_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
EQUIV_COMMA := ,
equiv_default_goal := $(.DEFAULT_GOAL)

.PHONY: equiv equiv-test

# the checker refuses paths through a symbolic link (build/ is one) and inputs in its own folder,
# so it runs in the real folder with the designs one level below
equiv:
	@for file in $(EQUIV_NETLIST) $(if $(EQUIV_HINTS),$(EQUIV_HINTS)/hints.lec) $(EQUIV_LIBS); do \
	    test -f $$file || { echo "equiv: $$file is missing"; exit 1; }; done
	@mkdir -p $(EQUIV_DIR)/in $(dir $(EQUIV_LOG))
	@rm -f $(EQUIV_DIR)/status $(EQUIV_DIR)/report.json $(EQUIV_LOG)

# reference from the RTL, without the scan outputs
	$(GATESYN) ref --top $(EQUIV_TOP) $(addprefix --lib ,$(realpath $(EQUIV_LIBS))) --remove-port scan_out \
	    --threads $(TOOL_THREADS) --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(EQUIV_RTL) \
	    > $(EQUIV_DIR)/ref.log 2>&1

# netlist without the scan outputs
	python3 tools/equiv_netlist.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v --remove-port scan_out

# job
	@printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(EQUIV_TOP)'" \
	    "verilog_design2_top: '$(EQUIV_TOP)'" \
	    "liberty_files: [$(subst ' ','$(EQUIV_COMMA) ',$(patsubst %,'%',$(realpath $(EQUIV_LIBS))))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['clk_core', 'clk_ring']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    $(if $(EQUIV_HINTS),"hints: ['$(realpath $(EQUIV_HINTS))']") \
	    "threads: $(TOOL_THREADS)" \
	    "budget_wall_s: $(EQUIV_WALL)" \
	    "report_json: report.json" \
	    > $(EQUIV_DIR)/job.yaml

# proof
	cd $$(realpath $(EQUIV_DIR)) && { $(EQCHECK) --config job.yaml > $(abspath $(EQUIV_LOG)) 2>&1; \
	    echo $$? > status; }
	@grep -h "Verdict" $(EQUIV_LOG) || true
	@test "$$(cat $(EQUIV_DIR)/status)" = 0 || { echo "equiv: eqcheck exit $$(cat $(EQUIV_DIR)/status)"; exit 1; }

# one AND2 before an output register turned into an OR2, or the gates that EQUIV_SWAP names, before
# the output EQUIV_SWAP_PORT where it is given: the check has to find the difference (exit 1)
EQUIV_DAMAGED_DIR = $(FLOW)/equiv/damaged
EQUIV_SWAP ?= sg13g2_and2_1 sg13g2_or2_1
EQUIV_SWAP_PORT ?=

equiv-test:
	@mkdir -p $(EQUIV_DAMAGED_DIR)
	python3 tools/equiv_netlist.py $(EQUIV_NETLIST) $(EQUIV_DAMAGED_DIR)/final.v --swap $(EQUIV_SWAP) \
	    $(if $(EQUIV_SWAP_PORT),--port $(EQUIV_SWAP_PORT)) --unseen-port scan_out
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equiv \
	        EQUIV_NETLIST=$(EQUIV_DAMAGED_DIR)/final.v EQUIV_DIR=$(EQUIV_DAMAGED_DIR)/run \
	        EQUIV_LOG=$(FLOW)/logs/equiv_test.log; then \
	    echo "equiv-test: FAIL, the damaged netlist passed"; exit 1; fi
	@status=$$(cat $(EQUIV_DAMAGED_DIR)/run/status 2>/dev/null); \
	if [ "$$status" = 1 ]; then echo "equiv-test: pass, the damaged netlist was found not equivalent"; \
	else echo "equiv-test: FAIL, eqcheck did not judge the damaged netlist (exit $${status:-none})"; exit 1; fi

# included ahead of the Makefile's own rules, so the default goal is handed back
.DEFAULT_GOAL := $(equiv_default_goal)
