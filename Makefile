include tools/tools.mk

# the level that the synthesis, layout and view targets build: the block; with DESIGN=jerome_wfs_m3
# the three-mode derivative, and with DESIGN=jerome_wfs_143 the 143 MHz speed grade, each from its
# own copy of the sources (block-src, m3-src, speed-src). rtl/ and tb/ hold the sources of release
# 1.0; every level applies release 1.1's patch and release 1.4's to a copy, and the derivative and
# the speed grade their own patch after those. The speed grade keeps the block's module name.
DESIGN ?= jerome_wfs
BLOCK_SRC := build/src
M3 := build/m3
M3_SRC := $(M3)/src
SPEED := build/jerome_wfs_143
SPEED_SRC := $(SPEED)/src
ifeq ($(DESIGN),jerome_wfs_m3)
BUILD := $(M3)
DESCRIPTION := derivative/jerome_wfs_m3.json
MODES := 3
TOP := jerome_wfs_m3
FUNC_SDC := constraints/jerome_wfs_func.sdc
SOURCES_READY := $(M3_SRC)/rtl.sha
else ifeq ($(DESIGN),jerome_wfs_143)
BUILD := $(SPEED)
DESCRIPTION := speedgrade/jerome_wfs_143.json
MODES := 8
TOP := jerome_wfs
FUNC_SDC := constraints/jerome_wfs_143_func.sdc
SOURCES_READY := $(SPEED_SRC)/rtl.sha
else ifeq ($(DESIGN),jerome_wfs)
BUILD := build
DESCRIPTION := eco/eco2.json
MODES := 8
TOP := jerome_wfs
FUNC_SDC := constraints/jerome_wfs_func.sdc
SOURCES_READY := $(BLOCK_SRC)/rtl.sha
else
$(error DESIGN is jerome_wfs, jerome_wfs_m3 or jerome_wfs_143)
endif

# the layout scripts take the level's settings from this
export FLOW_DESIGN := $(DESIGN)

SYNTH := $(BUILD)/synth
FLOW := $(BUILD)/flow
STAMPS := $(FLOW)/stamps
LOGS := $(FLOW)/logs
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
DESIGN_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESCRIPTION)"))["files"]))')
SDC := $(FUNC_SDC) constraints/jerome_wfs_shift.sdc
SETTINGS := flow/settings.tcl tools/layout_hooks.tcl

.PHONY: all eco views test-view-checks clock-report layout-picture check-floorplan check-fanout check-route check-top-metal test-checks test-route-checks synth floorplan scan pdn place stitch placed cts grt route final gds pictures early clean-flow FORCE
.DELETE_ON_ERROR:

all: gds

# a stage reruns when the content of its inputs changes: each stamp holds their hashes and is
# rewritten only when those differ, so its date moves only then. The new list is written under the
# shell's own name, because two makes that check the same stamp at once raced on one file (run 109).
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.$$$$.new && if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
endef

# synthesis
synth: $(SYNTH)/$(TOP).v

$(STAMPS)/synth.sha: tools/synth.tcl $(FUNC_SDC) $(SOURCES_READY) $(DESIGN_RTL) FORCE
	$(stamp)

$(SYNTH)/$(TOP).v: $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH)
	$(call synthesize,$(SYNTH),$(FUNC_SDC),$(TOP) $(MODES) $(DESIGN_RTL))

# layout stages, each from the database of the one before
floorplan: $(FLOW)/1_floorplan.odb
scan: $(FLOW)/2_scan.odb
pdn: $(FLOW)/3_pdn.odb
place: $(FLOW)/4_place.odb
stitch: $(FLOW)/5_stitch.odb
placed: $(FLOW)/placed.def

$(STAMPS)/floorplan.sha: flow/floorplan.tcl $(SETTINGS) $(SDC) $(SYNTH)/$(TOP).v FORCE
	$(stamp)
$(FLOW)/1_floorplan.odb: $(STAMPS)/floorplan.sha
	@mkdir -p $(LOGS)
	$(call layout_stage,flow/floorplan.tcl,$(LOGS)/1_floorplan.log)

$(STAMPS)/scan.sha: flow/scan_swap.tcl $(SETTINGS) $(FLOW)/1_floorplan.odb FORCE
	$(stamp)
$(FLOW)/2_scan.odb: $(STAMPS)/scan.sha
	$(call layout_stage,flow/scan_swap.tcl,$(LOGS)/2_scan.log)

$(STAMPS)/pdn.sha: flow/pdn.tcl $(SETTINGS) $(FLOW)/2_scan.odb FORCE
	$(stamp)
$(FLOW)/3_pdn.odb: $(STAMPS)/pdn.sha
	$(call layout_stage,flow/pdn.tcl,$(LOGS)/3_pdn.log)

$(STAMPS)/place.sha: flow/place.tcl flow/fanout_trees.tcl $(SETTINGS) $(FLOW)/3_pdn.odb FORCE
	$(stamp)
$(FLOW)/4_place.odb: $(STAMPS)/place.sha
	$(call layout_stage,flow/place.tcl,$(LOGS)/4_place.log)

$(STAMPS)/stitch.sha: flow/scan_stitch.tcl $(SETTINGS) $(FLOW)/4_place.odb FORCE
	$(stamp)
$(FLOW)/5_stitch.odb: $(STAMPS)/stitch.sha
	$(call layout_stage,flow/scan_stitch.tcl,$(LOGS)/5_stitch.log)

$(STAMPS)/placed.sha: flow/placed.tcl $(SETTINGS) $(FLOW)/5_stitch.odb FORCE
	$(stamp)
$(FLOW)/placed.def: $(STAMPS)/placed.sha
	$(call layout_stage,flow/placed.tcl,$(LOGS)/6_placed.log)

# clock tree, then setup and hold repair
cts: $(FLOW)/7_cts.odb

$(STAMPS)/cts.sha: flow/cts.tcl $(SETTINGS) $(FLOW)/placed.def FORCE
	$(stamp)
$(FLOW)/7_cts.odb: $(STAMPS)/cts.sha
	$(call layout_stage,flow/cts.tcl,$(LOGS)/7_cts.log)

# routing and the finished layout
grt: $(FLOW)/8_grt.odb
route: $(FLOW)/9_route.odb
final: $(FLOW)/final.def

$(STAMPS)/grt.sha: flow/global_route.tcl $(SETTINGS) $(FLOW)/7_cts.odb FORCE
	$(stamp)
$(FLOW)/8_grt.odb: $(STAMPS)/grt.sha
	$(call layout_stage,flow/global_route.tcl,$(LOGS)/8_grt.log)

$(STAMPS)/route.sha: flow/detail_route.tcl $(SETTINGS) $(FLOW)/8_grt.odb FORCE
	$(stamp)
$(FLOW)/9_route.odb: $(STAMPS)/route.sha
	$(call layout_stage,flow/detail_route.tcl,$(LOGS)/9_route.log)

# the speed grade's last repair round reads the routed layout's parasitics as sign-off extracts them,
# from the hand-off extraction of a DEF of the routed database
SIGNOFF_RC := $(if $(filter jerome_wfs_143,$(DESIGN)),$(FLOW)/signoff_rc/slow.spef $(FLOW)/signoff_rc/fast.spef)

$(FLOW)/9_route.def: $(FLOW)/9_route.odb flow/route_def.tcl
	$(call layout_stage,flow/route_def.tcl,$(LOGS)/9_route_def.log)

$(FLOW)/signoff_rc/%.spef: $(FLOW)/9_route.def flow/extract.tcl
	@mkdir -p $(@D)
	FLOW_DIR=$(FLOW) VIEW_CORNER=$* VIEW_DIR=$(@D) EXTRACT_DEF=$< EXTRACT_SPEF=$@ \
	    openroad -no_init -no_splash -threads 1 -exit flow/extract.tcl > $(LOGS)/9_extract_$*.log 2>&1

$(STAMPS)/final.sha: flow/finish.tcl $(SETTINGS) $(FLOW)/9_route.odb $(SIGNOFF_RC) FORCE
	$(stamp)
ifeq ($(DESIGN),jerome_wfs_143)
# the speed grade's finish writes to $(FLOW)/finish, and an ECO round on the parasitics of that
# finished layout as sign-off extracts them (flow/signoff_rc_eco.tcl) writes the final layout
FINISH := $(FLOW)/finish

$(FINISH)/final.def: $(STAMPS)/final.sha
	@mkdir -p $(FINISH)/reports
	ln -sfn ../9_route.odb $(FINISH)/9_route.odb
	ln -sfn ../signoff_rc $(FINISH)/signoff_rc
	$(call layout_stage_in,$(FINISH),flow/finish.tcl,$(LOGS)/10_final.log)

$(FINISH)/final_rc/%.spef: $(FINISH)/final.def flow/extract.tcl
	@mkdir -p $(@D)
	FLOW_DIR=$(FINISH) VIEW_CORNER=$* VIEW_DIR=$(@D) EXTRACT_DEF=$< EXTRACT_SPEF=$@ \
	    openroad -no_init -no_splash -threads 1 -exit flow/extract.tcl > $(LOGS)/10_extract_$*.log 2>&1

$(STAMPS)/signoff_rc_eco.sha: flow/signoff_rc_eco.tcl $(SETTINGS) $(FINISH)/final.def $(FINISH)/final_rc/slow.spef \
	    $(FINISH)/final_rc/fast.spef FORCE
	$(stamp)
$(FLOW)/final.def: $(STAMPS)/signoff_rc_eco.sha
	@mkdir -p $(FLOW)/reports
	$(call layout_stage,flow/signoff_rc_eco.tcl,$(LOGS)/10_eco.log)
else
$(FLOW)/final.def: $(STAMPS)/final.sha
	$(call layout_stage,flow/finish.tcl,$(LOGS)/10_final.log)
endif

# a round of edits on the finished layout: ECO_SCRIPT names the edits, else timing is repaired;
# the result is eco.def beside final.def, to be taken over by hand once it has been checked
ECO_SCRIPT ?=

eco: $(FLOW)/final.def flow/eco.tcl
	ECO_SCRIPT=$(ECO_SCRIPT) $(call layout_stage,flow/eco.tcl,$(LOGS)/12_eco.log)

gds: $(FLOW)/$(DESIGN).gds

# the block's sources: release 1.1's patch (the ring bridge across a reset) and release 1.4's (the
# grid verdict, a start that meets a core reset, the clocked reset of the SRAM inputs, and the bench
# runs that find each) on a copy of the 1.0 sources. The 1.1 ECO on the 1.0 layout, its stage
# (flow/eco_route.tcl) and cone search (scripts/eco_cones.py) run at commit b69bcf0 and are no
# longer built: release 1.4 lays the block out anew.
ECO_PATCH := eco/eco1.patch
BLOCK_PATCH := eco/eco2.patch
BLOCK_RTL = $(shell python3 -c 'import json; print(" ".join(f.split("/src/", 1)[1] for f in json.load(open("eco/eco2.json"))["files"]))')

.PHONY: block-src block-bench block-bench-row0

block-src: $(BLOCK_SRC)/applied

build/stamps/src.sha: $(ECO_PATCH) $(BLOCK_PATCH) $(RTL) $(wildcard tb/*) FORCE
	$(stamp)
$(BLOCK_SRC)/applied: build/stamps/src.sha
	rm -rf $(BLOCK_SRC)
	mkdir -p $(BLOCK_SRC)
	cp -r rtl tb $(BLOCK_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(BLOCK_SRC) < $(ECO_PATCH) > build/patch.log
	patch -p1 --no-backup-if-mismatch -d $(BLOCK_SRC) < $(BLOCK_PATCH) >> build/patch.log
	cd $(BLOCK_SRC) && sha256sum rtl/* > rtl.sha && sha256sum tb/* > applied

$(BLOCK_SRC)/rtl.sha: $(BLOCK_SRC)/applied
$(BLOCK_SRC)/rtl/%.v: $(BLOCK_SRC)/applied ;

block-bench: block-src
	ln -sfn $(CURDIR)/tests $(BLOCK_SRC)/tests
	$(MAKE) -C $(BLOCK_SRC) -f tb/bench.mk bench BENCH_RTL="$(BLOCK_RTL)" BENCH_BUILD=build/tb

# the bench's row-0 set check runs in the copy, whose cases are the project's
block-bench-row0: block-src
	ln -sfn $(CURDIR)/tests $(BLOCK_SRC)/tests
	$(MAKE) -C $(BLOCK_SRC) -f tb/bench.mk bench-row0 BENCH_RTL="$(BLOCK_RTL)" BENCH_BUILD=build/tb
	$(MAKE) -C $(BLOCK_SRC) -f tb/bench.mk bench-row0-test BENCH_RTL="$(BLOCK_RTL)" BENCH_BUILD=build/tb

# release 1.2, the three-mode derivative: the block's sources in a copy with the derivative's own patch
M3_PATCH := derivative/jerome_wfs_m3.patch

.PHONY: m3-src m3-bench m3-bench-sim m3-bench-row0

m3-src: $(M3_SRC)/applied

$(M3)/stamps/src.sha: $(ECO_PATCH) $(BLOCK_PATCH) $(M3_PATCH) $(RTL) $(wildcard tb/*) FORCE
	$(stamp)
$(M3_SRC)/applied: $(M3)/stamps/src.sha
	rm -rf $(M3_SRC)
	mkdir -p $(M3_SRC)
	cp -r rtl tb $(M3_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(M3_SRC) < $(ECO_PATCH) > $(M3)/patch.log
	patch -p1 --no-backup-if-mismatch -d $(M3_SRC) < $(BLOCK_PATCH) >> $(M3)/patch.log
	patch -p1 --no-backup-if-mismatch -d $(M3_SRC) < $(M3_PATCH) >> $(M3)/patch.log
	cd $(M3_SRC) && sha256sum rtl/* > rtl.sha && sha256sum tb/* > applied

$(M3_SRC)/rtl.sha: $(M3_SRC)/applied

m3-bench: m3-src
	ln -sfn $(CURDIR)/tests $(M3_SRC)/tests
	$(MAKE) -C $(M3_SRC) -f tb/bench.mk bench BENCH_RTL="$(RTL)" BENCH_BUILD=build/tb

# the derivative bench's row-0 set check, as for the ECO's
m3-bench-row0: m3-src
	ln -sfn $(CURDIR)/tests $(M3_SRC)/tests
	$(MAKE) -C $(M3_SRC) -f tb/bench.mk bench-row0 BENCH_RTL="$(RTL)" BENCH_BUILD=build/tb
	$(MAKE) -C $(M3_SRC) -f tb/bench.mk bench-row0-test BENCH_RTL="$(RTL)" BENCH_BUILD=build/tb

# the same runs in the simulator of tools/, from the derivative's registers at random for reset_random
m3-bench-sim: m3-src
	ln -sfn $(CURDIR)/tests $(M3_SRC)/tests
	$(MAKE) -C $(M3_SRC) -I $(CURDIR) -f tb/bench.mk -f $(CURDIR)/tools/tools.mk bench-sim BENCH_RTL="$(RTL)" \
	    BENCH_BUILD=build/tb_sim BENCH_DUT=jerome_wfs_m3

# the released layouts, rebuilt from this checkout, against the final DEFs of release 1.4; the test
# damages one coordinate of a copy, which the comparison must find
.PHONY: released-defs released-defs-test

released-defs: $(FLOW)/final.def m3-final speed-final
	sha256sum -c flow/released_defs.sha256

released-defs-test: $(FLOW)/final.def
	@mkdir -p $(FLOW)/checks/released/build/flow
	sed '0,/ PLACED ( \([0-9]*\)/s// PLACED ( 1\1/' $(FLOW)/final.def > $(FLOW)/checks/released/build/flow/final.def
	@if (cd $(FLOW)/checks/released && grep 'build/flow/final.def' $(CURDIR)/flow/released_defs.sha256 | sha256sum -c --quiet) \
	        > $(FLOW)/checks/released/log.txt 2>&1; then \
	    echo "released-defs-test: FAIL, the damaged DEF matched"; exit 1; \
	else echo "released-defs-test: pass, the damaged DEF did not match"; fi

# cells of the synthesized netlist by unit, against the level's planned count
PLANNED_CELLS := $(if $(filter jerome_wfs_m3,$(DESIGN)),65000,$(if $(filter jerome_wfs_143,$(DESIGN)),104000,102000))
CELL_LEFS := --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	--lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

.PHONY: cells-by-unit region-density

cells-by-unit: $(SYNTH)/$(TOP).v scripts/cells_by_unit.py
	python3 scripts/cells_by_unit.py $< $(CELL_LEFS) --planned $(PLANNED_CELLS) --report $(SYNTH)/cells_by_unit.txt

# cell area over row area in each region of the level's settings, after placement
region-density: $(FLOW)/placed.def scripts/region_density.py
	@mkdir -p $(FLOW)/reports
	python3 scripts/region_density.py $< --report $(FLOW)/reports/region_density.txt

# any flow or check target on the derivative, such as m3-gds or m3-check-floorplan
m3-%: m3-src
	$(MAKE) DESIGN=jerome_wfs_m3 $*

# release 1.3, the 143 MHz speed grade: the 1.1 sources in a copy with the speed grade's own patch,
# which changes no bench file, under the block's module name
SPEED_PATCH := speedgrade/jerome_wfs_143.patch

.PHONY: speed-src

speed-src: $(SPEED_SRC)/applied

$(SPEED)/stamps/src.sha: $(ECO_PATCH) $(BLOCK_PATCH) $(SPEED_PATCH) $(RTL) $(wildcard tb/*) FORCE
	$(stamp)
$(SPEED_SRC)/applied: $(SPEED)/stamps/src.sha
	rm -rf $(SPEED_SRC)
	mkdir -p $(SPEED_SRC)
	cp -r rtl tb $(SPEED_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(SPEED_SRC) < $(ECO_PATCH) > $(SPEED)/patch.log
	patch -p1 --no-backup-if-mismatch -d $(SPEED_SRC) < $(BLOCK_PATCH) >> $(SPEED)/patch.log
	patch -p1 --no-backup-if-mismatch -d $(SPEED_SRC) < $(SPEED_PATCH) >> $(SPEED)/patch.log
	cd $(SPEED_SRC) && sha256sum rtl/* > rtl.sha && sha256sum tb/* > applied

$(SPEED_SRC)/rtl.sha: $(SPEED_SRC)/applied

# the block's bench on the speed grade's sources at 7.0 ns
SPEED_RTL = $(shell python3 -c 'import json; print(" ".join(f.split("/src/", 1)[1] for f in json.load(open("speedgrade/jerome_wfs_143.json"))["files"]))')

.PHONY: speed-bench

speed-bench: speed-src
	ln -sfn $(CURDIR)/tests $(SPEED_SRC)/tests
	$(MAKE) -C $(SPEED_SRC) -f tb/bench.mk bench BENCH_RTL="$(SPEED_RTL)" BENCH_BUILD=build/tb BENCH_PERIOD_NS=7.0

# any flow or check target on the speed grade, such as speed-gds or speed-check-floorplan
speed-%: speed-src
	$(MAKE) DESIGN=jerome_wfs_143 $*

# clock arrival at every register and SRAM clock pin of the finished layout, by unit, clock gate
# and depth of the tree; the flow's extraction unless other parasitics are named
CLOCK_SPEF_SLOW ?= $(FLOW)/final.spef
CLOCK_SPEF_FAST ?= $(FLOW)/final.spef

clock-report: $(FLOW)/final.def flow/clock_report.tcl
	FLOW_DIR=$(FLOW) CLOCK_SPEF_SLOW=$(CLOCK_SPEF_SLOW) CLOCK_SPEF_FAST=$(CLOCK_SPEF_FAST) \
		openroad -no_init -exit flow/clock_report.tcl > $(LOGS)/clock_report.log 2>&1

$(FLOW)/$(DESIGN).gds: $(FLOW)/final.def flow/gds.py
	klayout -zz -r flow/gds.py -rd def=$(FLOW)/final.def -rd out=$@ > $(LOGS)/11_gds.log 2>&1

pictures: $(FLOW)/placed.png $(FLOW)/final.png

# the README's picture of the finished layout, committed
LAYOUT_PICTURE := $(if $(filter jerome_wfs_m3,$(DESIGN)),doc/layout_m3.png,$(if $(filter jerome_wfs_143,$(DESIGN)),doc/layout_143.png,doc/layout.png))

layout-picture: $(FLOW)/final.def flow/picture.py
	$(PYTHON_EXE) flow/picture.py --def $< --out $(LAYOUT_PICTURE) --width $(if $(filter jerome_wfs_m3,$(DESIGN)),560,800) \
	    > $(LOGS)/picture_doc.log 2>&1

$(FLOW)/%.png: $(FLOW)/%.def flow/picture.tcl
	DEF=$< PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(LOGS)/picture_$*.log 2>&1

# constraints and taps before routing, as sign-off reads them
early: $(FLOW)/placed.def
	signoff run signoff/$(DESIGN).toml --early $(FLOW)/placed.def --out $(FLOW)/early

# own checks of the placed layout and the netlists, and their tests on damaged inputs
PLATFORM_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
FANOUT_LIBS := --liberty $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
	--liberty $(PLATFORM_LIB)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

check-floorplan: $(FLOW)/placed.def
	FLOW_DIR=$(FLOW) FLOW_DESIGN=$(DESIGN) python3 scripts/check_floorplan.py $(FLOW)/placed.def

FANOUT_NETLIST ?= $(SYNTH)/$(TOP).v

check-fanout: $(FANOUT_NETLIST)
	@mkdir -p $(FLOW)/reports
	python3 scripts/fanout.py $(FANOUT_NETLIST) $(FANOUT_LIBS) --report $(FLOW)/reports/fanout.txt

test-checks: $(FLOW)/placed.def
	FLOW_DIR=$(FLOW) FLOW_DESIGN=$(DESIGN) sh scripts/check_floorplan_test.sh $(FLOW)/placed.def $(FLOW)/checks
	sh scripts/fanout_test.sh $(FLOW)/checks

# own checks of the routed layout: router DRC, unrouted nets, the flow's slack, TopMetal2 left empty
PYTHON_EXE ?= python3

check-route: $(FLOW)/final.def
	python3 scripts/check_route.py $(FLOW)

check-top-metal: $(FLOW)/$(DESIGN).gds
	$(PYTHON_EXE) scripts/check_top_metal.py $(FLOW)/$(DESIGN).gds --top $(TOP)

test-route-checks: $(FLOW)/final.def
	@mkdir -p $(FLOW)/checks
	sh scripts/check_route_test.sh $(FLOW) $(FLOW)/checks/route
	PYTHON_EXE=$(PYTHON_EXE) sh scripts/check_top_metal_test.sh $(FLOW)/checks/top_metal

# hand-off views, each timing view from a session with only its own corner loaded: parasitics by
# sign-off's extraction, timing models, the modes' constraints with the budgets as numbers, and the
# abstract; then the check of all of them against the finished layout.
VIEW_FLOW ?= $(FLOW)
VIEW_LOGS = $(VIEW_FLOW)/logs
VIEWS = $(VIEW_FLOW)/views
VIEW_WORK = $(VIEWS)/check
VIEW_CORNERS := slow fast
VIEW_MODES := func shift
VIEW_SDCS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(mode)_$(corner).sdc))
VIEW_PORTS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK)/ports_$(mode)_$(corner)_source.txt $(VIEW_WORK)/ports_$(mode)_$(corner)_handoff.txt)) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK)/ports_func_$(corner)_model.txt)
view_mode = $(word 1,$(subst _, ,$*))
view_corner = $(word 2,$(subst _, ,$*))

VIEW_FILES = $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEW_SDCS) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner).spef)

views: $(VIEW_WORK)/views_check.txt $(VIEW_FILES)

$(VIEWS)/$(DESIGN).v: $(VIEW_FLOW)/final.def
	@mkdir -p $(VIEWS)
	cp $(VIEW_FLOW)/final.v $@

$(VIEWS)/$(DESIGN).gds: $(VIEW_FLOW)/$(DESIGN).gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN)_%.spef: $(VIEW_FLOW)/final.def flow/extract.tcl flow/settings.tcl
	@mkdir -p $(VIEWS) $(VIEW_LOGS)
	FLOW_DIR=$(VIEW_FLOW) VIEW_CORNER=$* VIEW_DIR=$(VIEWS) openroad -no_init -no_splash -threads 1 -exit flow/extract.tcl > $(VIEW_LOGS)/views_extract_$*.log 2>&1

$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/$(DESIGN)_%.spef flow/views.tcl $(SETTINGS) $(FUNC_SDC)
	@mkdir -p $(VIEW_WORK)
	VIEW_STEP=model VIEW_CORNER=$* VIEW_DIR=$(VIEWS) VIEW_WORK=$(VIEW_WORK) $(call layout_stage_in,$(VIEW_FLOW),flow/views.tcl,$(VIEW_LOGS)/views_model_$*.log)

$(VIEWS)/$(DESIGN).lef: $(VIEW_FLOW)/final.def flow/views.tcl
	@mkdir -p $(VIEWS)
	VIEW_STEP=lef VIEW_CORNER=slow VIEW_DIR=$(VIEWS) $(call layout_stage_in,$(VIEW_FLOW),flow/views.tcl,$(VIEW_LOGS)/views_lef.log)

$(VIEW_SDCS): $(VIEWS)/$(DESIGN)_%.sdc: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef) flow/views.tcl $(SDC)
	VIEW_STEP=sdc VIEW_MODE=$(view_mode) VIEW_CORNER=$(view_corner) VIEW_DIR=$(VIEWS) $(call layout_stage_in,$(VIEW_FLOW),flow/views.tcl,$(VIEW_LOGS)/views_sdc_$*.log)

$(VIEW_WORK)/ports_%_source.txt: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef) flow/port_timing.tcl $(SDC)
	@mkdir -p $(VIEW_WORK)
	FLOW_DIR=$(VIEW_FLOW) VIEW_CORNER=$(view_corner) VIEW_DIR=$(VIEWS) VIEW_SDC=$(if $(filter func,$(view_mode)),$(FUNC_SDC),constraints/jerome_wfs_$(view_mode).sdc) VIEW_OUT=$@ \
		openroad -no_init -no_splash -threads 2 -exit flow/port_timing.tcl > $(VIEW_LOGS)/views_ports_$*_source.log 2>&1

$(VIEW_WORK)/ports_%_handoff.txt: $(VIEWS)/$(DESIGN)_%.sdc flow/port_timing.tcl
	@mkdir -p $(VIEW_WORK)
	FLOW_DIR=$(VIEW_FLOW) VIEW_CORNER=$(view_corner) VIEW_DIR=$(VIEWS) VIEW_SDC=$< VIEW_OUT=$@ \
		openroad -no_init -no_splash -threads 2 -exit flow/port_timing.tcl > $(VIEW_LOGS)/views_ports_$*_handoff.log 2>&1

$(VIEW_WORK)/ports_func_%_model.txt: $(VIEWS)/$(DESIGN)_%.lib $(VIEWS)/$(DESIGN)_func_%.sdc flow/model_timing.tcl
	FLOW_DIR=$(VIEW_FLOW) VIEW_CORNER=$* VIEW_DIR=$(VIEWS) VIEW_WORK=$(VIEW_WORK) VIEW_OUT=$@ \
		sta -no_init -no_splash -exit flow/model_timing.tcl > $(VIEW_LOGS)/views_ports_func_$*_model.log 2>&1

$(VIEW_WORK)/views_check.txt: $(VIEW_PORTS) $(VIEWS)/$(DESIGN).lef scripts/check_views.py
	python3 scripts/check_views.py --design $(DESIGN) --work $(VIEW_WORK) --lef $(VIEWS)/$(DESIGN).lef --def $(VIEW_FLOW)/final.def --report $@.new
	mv $@.new $@

test-view-checks: $(VIEW_WORK)/views_check.txt
	sh scripts/check_views_test.sh $(VIEW_WORK) $(VIEWS)/$(DESIGN).lef $(VIEW_FLOW)/final.def $(VIEW_FLOW)/checks/views

clean-flow:
	rm -rf $(FLOW) $(SYNTH)

# model, cases and bench
include model/model.mk
include tb/bench.mk

# sign-off
SIGNOFF_CONFIG := signoff/jerome_wfs.toml
SIGNOFF_OUT := build/signoff
SIGNOFF_JOBS ?= 8
LIBERTY_SLOW := $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_LIB)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: ci ci-function ci-layout ci-flow-checks block-checks block-check-tests block-verify check-sram-inputs test-sram-inputs signoff

# the block's bench, coverage and mutants on its patched sources
ci-function: block-src
	signoff lock
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/function

# constraints are judged by the early run on the placed layout
ci-layout: gds
	signoff run $(SIGNOFF_CONFIG) --only placement,macros,grid,slack -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/layout

# own checks of the block's layout as CI builds it
ci-flow-checks: placed early check-floorplan test-checks final
	$(MAKE) check-fanout check-pins check-sram-inputs
	$(MAKE) check-route test-route-checks test-pin-checks test-sram-inputs

# the registers in front of every SRAM's address and enables change only on clock edges, in the
# synthesized and the final netlist; the test moves one such register's reset onto the synchronizer's
# own output, which the check must find
SRAM_INPUT_ARGS = $(addprefix --liberty ,$(LIBERTY_SLOW)) --constant test_mode=0 --constant scan_en=0

check-sram-inputs: $(FLOW)/final.def scripts/sram_inputs.py
	@mkdir -p $(FLOW)/reports
	python3 scripts/sram_inputs.py $(SYNTH)/$(TOP).v $(SRAM_INPUT_ARGS) --report $(FLOW)/reports/sram_inputs_synth.txt
	python3 scripts/sram_inputs.py $(FLOW)/final.v $(SRAM_INPUT_ARGS) --report $(FLOW)/reports/sram_inputs_final.txt

test-sram-inputs: $(FLOW)/final.def scripts/sram_inputs_test.sh
	sh scripts/sram_inputs_test.sh $(SYNTH)/$(TOP).v $(FLOW)/checks/sram_inputs $(SRAM_INPUT_ARGS)

# own checks of the block's layout, and their tests on damaged inputs
# on release 1.4's layout the first AND2 before a one-bit output's register feeds a data word, behind
# which the checker found no trace to the difference (run 110); the NAND2 before slope_valid serves
BLOCK_EQUIV = EQUIV_RTL="$(shell python3 -c 'import json; print(" ".join(json.load(open("eco/eco2.json"))["files"]))')" \
	EQUIV_SWAP="sg13g2_nand2_1 sg13g2_nor2_1"
BLOCK_GATESIM = GATESIM_TB=$(BLOCK_SRC)/tb

block-checks: gds
	@status=0; \
	$(MAKE) check-floorplan region-density check-pins || status=1; \
	$(MAKE) check-route || status=1; \
	$(MAKE) check-top-metal || status=1; \
	$(MAKE) check-sram-inputs || status=1; \
	$(MAKE) check-fanout FANOUT_NETLIST=$(FLOW)/final.v || status=1; \
	$(MAKE) equiv $(BLOCK_EQUIV) || status=1; \
	$(MAKE) scan-shift $(BLOCK_GATESIM) || status=1; \
	$(MAKE) reset-x $(BLOCK_GATESIM) || status=1; \
	exit $$status

block-check-tests: gds
	$(MAKE) test-checks test-route-checks test-pin-checks test-sram-inputs
	$(MAKE) equiv-test $(BLOCK_EQUIV)
	$(MAKE) scan-shift-test $(BLOCK_GATESIM)
	$(MAKE) reset-x-test $(BLOCK_GATESIM)

# the checks share their folders with their tests, so they run one after the other
block-verify:
	$(MAKE) block-checks
	$(MAKE) block-check-tests

# what continuous integration runs, from a clean checkout: the function checks beside the three
# layouts, then the own checks of each, then the block's layout checks beside its own checks
ci:
	$(MAKE) model-test
	$(MAKE) -j4 ci-function final m3-final speed-final
	$(MAKE) -j4 ci-flow-checks block-bench-row0 ci-m3 ci-speed
	$(MAKE) gds
	$(MAKE) -j2 ci-layout block-verify

# the derivative: its function checks, its flow's routing and slack, its early run, floorplan check
# and equivalence proof
ci-m3: m3-src
	signoff run $(M3_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/m3_function
	$(M3_MAKE) check-route early check-floorplan check-pins check-sram-inputs
	$(M3_MAKE) equiv $(M3_EQUIV)

# own checks of the derivative's layout, and their tests on damaged inputs
M3_CONFIG := signoff/jerome_wfs_m3.toml
M3_MAKE = $(MAKE) DESIGN=jerome_wfs_m3
M3_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("derivative/jerome_wfs_m3.json"))["files"]))')
# behind slope_valid and rec_valid the checker found no trace to the difference within its time,
# also after a decision at another load (runs 115 and 124); the ring node's few registers let it
# find one behind ring_out_valid in about a minute
M3_EQUIV = EQUIV_TOP=jerome_wfs_m3 EQUIV_RTL="$(M3_RTL)" EQUIV_SWAP="sg13g2_and2_1 sg13g2_or2_1" \
	EQUIV_SWAP_PORT=ring_out_valid
M3_GATESIM = GATESIM_TB=$(M3_SRC)/tb

.PHONY: m3-checks m3-check-tests m3-verify signoff-m3 ci-m3

m3-checks: m3-gds
	@status=0; \
	$(M3_MAKE) check-floorplan region-density check-pins || status=1; \
	$(M3_MAKE) check-route || status=1; \
	$(M3_MAKE) check-top-metal || status=1; \
	$(M3_MAKE) check-sram-inputs || status=1; \
	$(M3_MAKE) check-fanout FANOUT_NETLIST=$(M3)/flow/final.v || status=1; \
	$(M3_MAKE) equiv $(M3_EQUIV) || status=1; \
	$(M3_MAKE) scan-shift $(M3_GATESIM) || status=1; \
	$(M3_MAKE) reset-x $(M3_GATESIM) || status=1; \
	exit $$status

m3-check-tests: m3-gds
	$(M3_MAKE) test-checks test-route-checks test-pin-checks test-sram-inputs
	$(M3_MAKE) equiv-test $(M3_EQUIV)
	$(M3_MAKE) scan-shift-test $(M3_GATESIM)
	$(M3_MAKE) reset-x-test $(M3_GATESIM)

m3-verify:
	$(MAKE) m3-checks
	$(MAKE) m3-check-tests

# the derivative's sign-off, own checks and hand-off views alone, as it was signed off until its
# first pass; make signoff runs them too since release 1.2
signoff-m3: m3-gds
	@status=0; \
	signoff run $(M3_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/m3 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) m3-verify || status=1; \
	$(MAKE) m3-bench-row0 || status=1; \
	$(M3_MAKE) -j3 views test-view-checks || status=1; \
	exit $$status

# the speed grade: its function checks, its flow's routing and slack, its early run, floorplan check
# and equivalence proof
SPEED_CONFIG := signoff/jerome_wfs_143.toml
SPEED_MAKE = $(MAKE) DESIGN=jerome_wfs_143
SPEED_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("speedgrade/jerome_wfs_143.json"))["files"]))')
# in the speed grade no AND2 lies within three gates of a one-bit output's register, and behind a
# data word the checker found no trace to the difference (run 76); a NAND2 before rec_valid serves
SPEED_EQUIV = EQUIV_RTL="$(SPEED_FILES)" EQUIV_SWAP="sg13g2_nand2_1 sg13g2_nor2_1"
SPEED_GATESIM = GATESIM_TB=$(SPEED_SRC)/tb

.PHONY: ci-speed speed-checks speed-check-tests speed-verify signoff-speed check-pins test-pin-checks

ci-speed: speed-src
	signoff run $(SPEED_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/speed_function
	$(SPEED_MAKE) check-route early check-floorplan check-pins check-sram-inputs
	$(SPEED_MAKE) equiv $(SPEED_EQUIV)

# a level's pins against the table of its release's pins that its floorplan places (release 1.1's
# for the block and the speed grade, 1.2's for the derivative); the test moves one pin of a copy of
# the table, which the comparison must find
PIN_TABLE := $(if $(filter jerome_wfs_m3,$(DESIGN)),derivative/jerome_wfs_m3_pins.txt,flow/jerome_wfs_pins.txt)

check-pins: $(FLOW)/final.def scripts/pins_from_def.py
	python3 scripts/pins_from_def.py $(FLOW)/final.def --check $(PIN_TABLE)

test-pin-checks: $(FLOW)/final.def
	@mkdir -p $(FLOW)/checks/pins
	awk '!/^#/ && !moved { $$3 += 480; $$5 += 480; moved = 1 } { print }' $(PIN_TABLE) > $(FLOW)/checks/pins/moved.txt
	@if python3 scripts/pins_from_def.py $(FLOW)/final.def --check $(FLOW)/checks/pins/moved.txt > $(FLOW)/checks/pins/log.txt 2>&1; then \
	    echo "test-pin-checks: FAIL, a moved pin passed"; exit 1; \
	elif grep -q ' 1 moved' $(FLOW)/checks/pins/log.txt; then echo "test-pin-checks: pass, the moved pin was found"; \
	else echo "test-pin-checks: FAIL, see $(FLOW)/checks/pins/log.txt"; exit 1; fi

# own checks of the speed grade's layout, and their tests on damaged inputs
speed-checks: speed-gds
	@status=0; \
	$(SPEED_MAKE) check-floorplan region-density check-pins || status=1; \
	$(SPEED_MAKE) check-route || status=1; \
	$(SPEED_MAKE) check-top-metal || status=1; \
	$(SPEED_MAKE) check-sram-inputs || status=1; \
	$(SPEED_MAKE) check-fanout FANOUT_NETLIST=$(SPEED)/flow/final.v || status=1; \
	$(SPEED_MAKE) equiv $(SPEED_EQUIV) || status=1; \
	$(SPEED_MAKE) scan-shift $(SPEED_GATESIM) || status=1; \
	$(SPEED_MAKE) reset-x $(SPEED_GATESIM) || status=1; \
	exit $$status

speed-check-tests: speed-gds
	$(SPEED_MAKE) test-checks test-route-checks test-pin-checks test-sram-inputs
	$(SPEED_MAKE) equiv-test $(SPEED_EQUIV)
	$(SPEED_MAKE) scan-shift-test $(SPEED_GATESIM)
	$(SPEED_MAKE) reset-x-test $(SPEED_GATESIM)

speed-verify:
	$(MAKE) speed-checks
	$(MAKE) speed-check-tests

# the speed grade's sign-off, own checks and hand-off views alone; make signoff runs them too
signoff-speed: speed-gds
	@status=0; \
	signoff run $(SPEED_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/speed $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) speed-verify || status=1; \
	$(SPEED_MAKE) -j3 views test-view-checks || status=1; \
	exit $$status

# the whole sign-off on layouts rebuilt from this checkout: the released DEFs first, then the three
# configurations (the block, the derivative and the speed grade) one after another, then the own
# scripts on each layout and their hand-off views, side by side, since each has its own build folder;
# every step runs, and the target fails if any of them failed. Two sign-offs at a time ran out of the
# machine's 48 GB in their DRC and were killed (run 79).
SIGNOFF_FLAGS ?=
SIGNOFF_RUNS := full m3 speed
signoff_config_full := $(SIGNOFF_CONFIG)
signoff_config_m3 := $(M3_CONFIG)
signoff_config_speed := $(SPEED_CONFIG)

.PHONY: $(addprefix signoff-run-,$(SIGNOFF_RUNS)) release-checks-block release-checks-m3 release-checks-speed

$(addprefix signoff-run-,$(SIGNOFF_RUNS)): signoff-run-%:
	signoff run $(signoff_config_$*) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$* $(SIGNOFF_FLAGS)

release-checks-block:
	@status=0; \
	$(MAKE) block-verify || status=1; \
	$(MAKE) block-bench-row0 || status=1; \
	$(MAKE) -j3 views test-view-checks || status=1; \
	exit $$status

release-checks-m3:
	@status=0; \
	$(MAKE) m3-verify || status=1; \
	$(MAKE) m3-bench-row0 || status=1; \
	$(M3_MAKE) -j3 views test-view-checks || status=1; \
	exit $$status

release-checks-speed:
	@status=0; \
	$(MAKE) speed-verify || status=1; \
	$(SPEED_MAKE) -j3 views test-view-checks || status=1; \
	exit $$status

signoff: gds m3-gds speed-gds
	@status=0; \
	$(MAKE) released-defs released-defs-test || status=1; \
	$(MAKE) -k $(addprefix signoff-run-,$(SIGNOFF_RUNS)) || status=1; \
	$(MAKE) -k -j3 release-checks-block release-checks-m3 release-checks-speed || status=1; \
	exit $$status
