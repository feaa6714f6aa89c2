# gate-level runs of the routed netlist

# this file can be read before the Makefile sets FLOW, so paths are expanded in recipes only and
# the default goal is handed back at the end
gatesim_default_goal := $(.DEFAULT_GOAL)

POPPY ?= poppy
GATESIM_NETLIST ?= $(FLOW)/final.v
GATESIM_CHAINS ?= $(FLOW)/reports/scan_chains.txt
GATESIM_BUILD ?= $(FLOW)/gatesim
GATESIM_THREADS ?= 4
GATESIM_SEED ?= 1
GATESIM_TIMEOUT ?= 900
GATESIM_TB ?= tb
GATESIM_SCAN_ARGS ?= +core_ns=20 +ring_ns=20
GATESIM_RESET_ARGS ?= +core_ns=8 +ring_ns=40

# damage for the tests. The first flop of this chain gets a constant on SCD, and the register
# behind this control output loses its reset
GATESIM_BROKEN_CHAIN ?= 7
GATESIM_UNRESET_REGISTER ?= u_output_stage.rec_valid
GATESIM_UNRESET_OUTPUT ?= rec_valid

GATESIM_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
GATESIM_MODELS = $(GATESIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(GATESIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(GATESIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(GATESIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v

.PHONY: scan-shift reset-x scan-shift-test reset-x-test

# chain constants for the testbench. The report must list chains 0 to 15 and nothing else
define gatesim_chains
awk 'function fail(message) { print FILENAME ": " message > "/dev/stderr"; bad = 1 } \
  /^[ \t]*$$/ { next } \
  $$1 == "chain" && $$2 ~ /^[0-9]+$$/ && $$3 ~ /^clk_(core|ring)$$/ && $$4 ~ /^[1-9][0-9]*$$/ && $$5 ~ /^flops,?$$/ { \
    chain = $$2 + 0; \
    if (chain > 15 || (chain in length_of)) fail("chain " chain " out of range or twice"); \
    length_of[chain] = $$4; ring[chain] = ($$3 == "clk_ring" ? 1 : 0); count++; next } \
  { fail("unparsed line: " $$0) } \
  END { \
    if (count != 16) fail(count + 0 " chains, 16 wanted"); \
    if (bad) exit 1; \
    lengths = ""; rings = ""; \
    for (chain = 0; chain < 16; chain++) { \
      lengths = lengths (chain ? ", " : "") length_of[chain]; \
      rings = rings (chain ? ", " : "") ring[chain] }; \
    print "localparam int CHAIN_LENGTH [16] = \047{" lengths "};"; \
    print "localparam bit CHAIN_ON_RING [16] = \047{" rings "};" }' \
  $(1) > $(2).new && mv $(2).new $(2) || { rm -f $(2).new; false; }
endef

# file list: $(call gatesim_files,NETLIST,TESTBENCH,LIST)
gatesim_files = printf '%s\n' -DFUNCTIONAL -nospecify -I$(GATESIM_BUILD) $(GATESIM_MODELS) $(1) $(2) > $(3)

# a timed run that sets status, seconds and verdict in the shell: $(call gatesim_run,LIST,TOP,LOG,PLUSARGS)
define gatesim_run
start=$$(date +%s.%N); \
timeout $(GATESIM_TIMEOUT) $(POPPY) sim -f $(1) --top $(2) --seed $(GATESIM_SEED) \
  --threads $(GATESIM_THREADS) --build-threads $(GATESIM_THREADS) +seed=$(GATESIM_SEED) $(4) > $(3) 2>&1; \
status=$$?; \
seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
verdict="$$(grep -E '^(SCAN|RESET) (PASS|FAIL)$$' $(3) | tail -n 1)"
endef

# a run that must pass: $(call gatesim_pass,LIST,TOP,LOG,PLUSARGS,PASS_LINE)
define gatesim_pass
$(call gatesim_run,$(1),$(2),$(3),$(4)); \
if [ $$status -eq 0 ] && [ "$$verdict" = "$(5)" ]; then \
  printf '%-14s PASS %7.1f s\n' $(2) $$seconds; \
else \
  printf '%-14s FAIL %7.1f s  (exit %s, verdict "%s", %s)\n' $(2) $$seconds $$status "$$verdict" $(3); \
  tail -n 20 $(3); false; \
fi
endef

# a run on a damaged netlist, which must end on the fail line and match the expected pattern:
# $(call gatesim_fail,LIST,TOP,LOG,PLUSARGS,FAIL_LINE,PATTERN)
define gatesim_fail
$(call gatesim_run,$(1),$(2),$(3),$(4)); \
if [ $$status -ne 0 ] && [ "$$verdict" = "$(5)" ] && grep -Eq '$(6)' $(3); then \
  printf '%-14s failed as expected %7.1f s\n' $(2) $$seconds; \
else \
  printf '%-14s did not fail as expected %7.1f s  (exit %s, verdict "%s", %s)\n' $(2) $$seconds \
    $$status "$$verdict" $(3); \
  tail -n 20 $(3); false; \
fi
endef

# scan shift
scan-shift:
	@mkdir -p $(GATESIM_BUILD)
	@$(call gatesim_chains,$(GATESIM_CHAINS),$(GATESIM_BUILD)/scan_chains.svh)
	@$(call gatesim_files,$(GATESIM_NETLIST),$(GATESIM_TB)/scan_shift_tb.sv,$(GATESIM_BUILD)/scan_shift.f)
	@$(call gatesim_pass,$(GATESIM_BUILD)/scan_shift.f,scan_shift_tb,$(GATESIM_BUILD)/scan_shift.log,$(GATESIM_SCAN_ARGS),SCAN PASS)

# the report names the chain's first flop with Tcl escapes, which are dropped to match the netlist
scan-shift-test:
	@mkdir -p $(GATESIM_BUILD)
	@$(call gatesim_chains,$(GATESIM_CHAINS),$(GATESIM_BUILD)/scan_chains.svh)
	@awk -v chain=$(GATESIM_BROKEN_CHAIN) ' \
	  FNR == NR { \
	    if ($$1 == "chain" && $$2 == chain) \
	      for (i = 1; i < NF; i++) if ($$i == "first") { name = $$(i + 1); sub(/,$$/, "", name); gsub(/\\/, "", name) } \
	    next } \
	  $$1 ~ /^sg13g2_sdfrbp/ && $$2 == "\\" name { inside = 1; found++ } \
	  inside && sub(/\.SCD\([^)]*\)/, ".SCD(1\047b0)") { changed++ } \
	  inside && /\);[ \t]*$$/ { inside = 0 } \
	  { print } \
	  END { if (name == "" || found != 1 || changed != 1) { \
	    print "chain " chain ": first flop \"" name "\" found " found + 0 " times, SCD changed " changed + 0 " times" > "/dev/stderr"; exit 1 } }' \
	  $(GATESIM_CHAINS) $(GATESIM_NETLIST) > $(GATESIM_BUILD)/broken_chain.v
	@$(call gatesim_files,$(GATESIM_BUILD)/broken_chain.v,$(GATESIM_TB)/scan_shift_tb.sv,$(GATESIM_BUILD)/scan_shift_test.f)
	@$(call gatesim_fail,$(GATESIM_BUILD)/scan_shift_test.f,scan_shift_tb,$(GATESIM_BUILD)/scan_shift_test.log,$(GATESIM_SCAN_ARGS),SCAN FAIL,^chain +$(GATESIM_BROKEN_CHAIN) .*FAIL$$)

# reset from unknown
reset-x:
	@mkdir -p $(GATESIM_BUILD)
	@$(call gatesim_files,$(GATESIM_NETLIST),$(GATESIM_TB)/reset_x_tb.sv,$(GATESIM_BUILD)/reset_x.f)
	@$(call gatesim_pass,$(GATESIM_BUILD)/reset_x.f,reset_x_tb,$(GATESIM_BUILD)/reset_x.log,$(GATESIM_RESET_ARGS),RESET PASS)

reset-x-test:
	@mkdir -p $(GATESIM_BUILD)
	@awk -v register='$(GATESIM_UNRESET_REGISTER)' ' \
	  $$1 ~ /^sg13g2_sdfrbp/ && index($$2, "\\" register "$$") == 1 { inside = 1; found++ } \
	  inside && sub(/\.RESET_B\([^)]*\)/, ".RESET_B(1\047b1)") { changed++ } \
	  inside && /\);[ \t]*$$/ { inside = 0 } \
	  { print } \
	  END { if (found != 1 || changed != 1) { \
	    print register ": found " found + 0 " times, RESET_B changed " changed + 0 " times" > "/dev/stderr"; exit 1 } }' \
	  $(GATESIM_NETLIST) > $(GATESIM_BUILD)/unreset.v
	@$(call gatesim_files,$(GATESIM_BUILD)/unreset.v,$(GATESIM_TB)/reset_x_tb.sv,$(GATESIM_BUILD)/reset_x_test.f)
	@$(call gatesim_fail,$(GATESIM_BUILD)/reset_x_test.f,reset_x_tb,$(GATESIM_BUILD)/reset_x_test.log,$(GATESIM_RESET_ARGS),RESET FAIL,^unknown $(GATESIM_UNRESET_OUTPUT) from)

.DEFAULT_GOAL := $(gatesim_default_goal)
