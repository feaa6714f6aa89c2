# bench runs, from the project root: make -f tb/bench.mk bench (or include this file)

BENCH_RUNS ?= workload grid_edges thresholds zero_invalid frame_errors backpressure row0_rewrite \
              host_traffic resets reset_random stream_cut
BENCH_THREADS ?= 4
BENCH_BUILD ?= build/tb
BENCH_PERIOD_NS ?= 8
BENCH_SEED ?= 1

BENCH_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_MODELS = $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
BENCH_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_SOURCES = $(BENCH_MODELS) $(BENCH_RTL) tb/jerome_wfs_tb.sv
BENCH_HEADERS = $(wildcard tb/*.svh)
BENCH_CASES = $(wildcard tests/cases/*/*.hex)

# plusargs beyond +test; reset_random starts from random register values
bench_args_reset_random = +seed=3 +verilator+rand+reset+2 +verilator+seed+3
bench_random_start_reset_random = 1

BENCH_BINARY = $(BENCH_BUILD)/verilator/jerome_wfs_tb
BENCH_WARNINGS = -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY

# the verdict is the last line before the simulator's own closing lines
bench_verdict = sed -e '/^- /d' -e '/^\s*$$/d' $(1) | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $(1)

.PHONY: bench bench-build bench-sim $(addprefix bench-,$(BENCH_RUNS)) $(addprefix bench-sim-,$(BENCH_RUNS))

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_SOURCES) $(BENCH_HEADERS)
	@mkdir -p $(BENCH_BUILD)/verilator
	verilator --binary --timing -j $(BENCH_THREADS) $(BENCH_WARNINGS) -DFUNCTIONAL -Itb \
	  --top-module jerome_wfs_tb --Mdir $(BENCH_BUILD)/verilator -o jerome_wfs_tb \
	  $(BENCH_SOURCES) > $(BENCH_BUILD)/verilator.log 2>&1 || (tail -n 40 $(BENCH_BUILD)/verilator.log; exit 1)

# one run as a shell command that prints its line and fails with the run: $(call bench_one,RUN)
bench_one = { run_start=$$(date +%s.%N); \
	$(BENCH_BINARY) +test=$(1) $(bench_args_$(1)) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_BUILD)/$(1).log 2>&1; \
	seconds=$$(echo "$$(date +%s.%N) - $$run_start" | bc); \
	if $(call bench_verdict,$(BENCH_BUILD)/$(1).log); then printf '%-14s PASS %6.1f s\n' $(1) $$seconds; \
	else printf '%-14s FAIL %6.1f s  (%s)\n' $(1) $$seconds $(BENCH_BUILD)/$(1).log; false; fi; }

$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_BINARY) $(BENCH_CASES)
	@$(call bench_one,$*)

# the runs go one after another in this shell, without a make call each
bench: $(BENCH_BINARY) $(BENCH_CASES)
	@passed=0; failed=0; start=$$(date +%s.%N); \
	$(foreach run,$(BENCH_RUNS),if $(call bench_one,$(run)); then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; ) \
	printf 'all runs %.1f s\n' $$(echo "$$(date +%s.%N) - $$start" | bc); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the simulator's command comes from the tool include in tools/:
# $(call bench_simulate,FILE_LIST,TOP,SEED,PLUSARGS,RANDOM_START)
$(BENCH_BUILD)/files.f: $(BENCH_SOURCES) $(BENCH_HEADERS)
	@mkdir -p $(BENCH_BUILD)
	printf '%s\n' -DFUNCTIONAL -Itb $(BENCH_SOURCES) > $@

bench_sim_one = { run_start=$$(date +%s.%N); \
	$(call bench_simulate,$(BENCH_BUILD)/files.f,jerome_wfs_tb,$(BENCH_SEED),+test=$(1) $(bench_args_$(1)) +period_ns=$(BENCH_PERIOD_NS),$(bench_random_start_$(1))) \
	  > $(BENCH_BUILD)/sim-$(1).log 2>&1; \
	seconds=$$(echo "$$(date +%s.%N) - $$run_start" | bc); \
	if $(call bench_verdict,$(BENCH_BUILD)/sim-$(1).log); then printf '%-14s PASS %6.1f s (simulator)\n' $(1) $$seconds; \
	else printf '%-14s FAIL %6.1f s (simulator, %s)\n' $(1) $$seconds $(BENCH_BUILD)/sim-$(1).log; false; fi; }

bench_sim_defined = test -n "$(bench_simulate)" || (echo "bench_simulate is not defined: include the simulator's make file from tools/"; exit 1)

$(addprefix bench-sim-,$(BENCH_RUNS)): bench-sim-%: $(BENCH_BUILD)/files.f $(BENCH_CASES)
	@$(bench_sim_defined)
	@$(call bench_sim_one,$*)

bench-sim: $(BENCH_BUILD)/files.f $(BENCH_CASES)
	@$(bench_sim_defined)
	@passed=0; failed=0; \
	$(foreach run,$(BENCH_RUNS),if $(call bench_sim_one,$(run)); then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; ) \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the row-0 set check is a bound checker, which sign-off's bench may not hold, so it has a bench of its own
BENCH_ROW0_BUILD ?= $(BENCH_BUILD)/row0
BENCH_ROW0_DAMAGED = $(BENCH_ROW0_BUILD)/damaged

.PHONY: bench-row0 bench-row0-test

bench-row0:
	$(MAKE) -f tb/bench.mk bench BENCH_BUILD=$(BENCH_ROW0_BUILD)/bench BENCH_THREADS=$(BENCH_THREADS) \
	  BENCH_RTL="$(BENCH_RTL) tb/bench_row0_check.sv"

# bit 0 of every row-0 register stuck at 1 must stop row0_rewrite with the checker's own message
bench-row0-test:
	@mkdir -p $(BENCH_ROW0_DAMAGED)
	sed -e 's/| host_word;$$/| host_word | 16'"'"'d1;/' rtl/jw_window_table.v > $(BENCH_ROW0_DAMAGED)/jw_window_table.v
	test $$(grep -c "host_word | 16'd1;" $(BENCH_ROW0_DAMAGED)/jw_window_table.v) -eq 2
	$(MAKE) -f tb/bench.mk $(BENCH_ROW0_DAMAGED)/bench/verilator/jerome_wfs_tb BENCH_BUILD=$(BENCH_ROW0_DAMAGED)/bench \
	  BENCH_THREADS=$(BENCH_THREADS) \
	  BENCH_RTL="$(subst rtl/jw_window_table.v,$(BENCH_ROW0_DAMAGED)/jw_window_table.v,$(BENCH_RTL)) tb/bench_row0_check.sv"
	@if $(BENCH_ROW0_DAMAGED)/bench/verilator/jerome_wfs_tb +test=row0_rewrite +period_ns=$(BENCH_PERIOD_NS) \
	    > $(BENCH_ROW0_DAMAGED)/row0_rewrite.log 2>&1; then :; fi; \
	if grep -q 'row-0 set' $(BENCH_ROW0_DAMAGED)/row0_rewrite.log && ! { $(call bench_verdict,$(BENCH_ROW0_DAMAGED)/row0_rewrite.log); }; then \
	  echo "row-0 set check fails on the damaged table, as it must"; \
	else \
	  echo "row-0 set check did not fail on the damaged table ($(BENCH_ROW0_DAMAGED)/row0_rewrite.log)"; exit 1; \
	fi
