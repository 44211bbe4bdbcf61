DESIGN_JSON ?= design.json
BUILD ?= build/rxm
THREADS ?= 8
PYTHON ?= python3
WILDCARD_DEPTH ?=
GLOBAL_TIMING ?= 1
# The ECO stages mend what threshold flavours leave with new cells, then route every signal
# net again but the clock nets that they left alone (run E1: 45.7 GB, 87 minutes, so the
# machine to itself), and mend what the route leaves with flavours alone. ECO_ADD_CELLS=0
# keeps to flavour swaps, which keep every wire, and ECO_REROUTE=touched routes only the
# changed nets, which did not fit this machine (B3).
ECO_ADD_CELLS ?= 1
ECO_REROUTE ?= all

design_field = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' $(DESIGN_JSON) $(1))
TOP := $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN_JSON))
RTL_FILES := $(call design_field,files)
RTL_INCDIRS := $(call design_field,inc)
RTL_PARAMS := $(if $(WILDCARD_DEPTH),WILDCARD_DEPTH=$(WILDCARD_DEPTH))

FLOW_SDC := constraints/rxm_flow.sdc
SDC_FILES := constraints/rxm_flow.sdc constraints/rxm_func.sdc constraints/rxm_shift.sdc
OPENROAD_COMMON := flow/common.tcl flow/config.tcl flow/checks.tcl
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
STAMP := sh flow/stamp.sh

SYNTH := $(BUILD)/synth/rxm_synth.v
FLOORPLAN := $(BUILD)/floorplan/rxm_floorplan.odb
SCAN := $(BUILD)/scan/rxm_scan.odb
GLOBAL := $(BUILD)/global/rxm_global.odb
STITCH := $(BUILD)/stitch/rxm_stitch.odb
PLACE := $(BUILD)/place/rxm_place.odb

# a stage's log is kept, and its end is shown when it fails
run = set -o pipefail; mkdir -p $(@D); $(1) > $(@D)/$(2).log 2>&1 || { tail -n 30 $(@D)/$(2).log; exit 1; }

SHELL := /bin/bash
export THREADS

.PHONY: ci picture picture-final all synth floorplan scan global stitch place timing ci-place early check-floorplan clean FORCE
all: place timing

synth: $(SYNTH)
floorplan: $(FLOORPLAN)
scan: $(SCAN)
global: $(GLOBAL)
stitch: $(STITCH)
place: $(PLACE)

# synthesis
$(BUILD)/synth/inputs.sha: FORCE
	@$(STAMP) $@ flow/synth.tcl flow/config.tcl flow/abc_speed.script $(DESIGN_JSON) $(RTL_FILES) -- $(TOP) $(RTL_PARAMS) $(RTL_INCDIRS)

$(SYNTH): $(BUILD)/synth/inputs.sha
	$(call run,OUT=$@ TOP=$(TOP) REPORTS=$(@D) RTL_FILES="$(RTL_FILES)" RTL_INCDIRS="$(RTL_INCDIRS)" RTL_PARAMS="$(RTL_PARAMS)" yosys -c flow/synth.tcl,synth)
	@grep -A3 "Chip area" $(@D)/synth_stat.txt | head -3

# floorplan: core, macros, pins, taps, power grid
$(BUILD)/floorplan/inputs.sha: $(SYNTH) FORCE
	@$(STAMP) $@ $(SYNTH) flow/floorplan.tcl flow/pins.tcl flow/power_grid.tcl $(OPENROAD_COMMON)

$(FLOORPLAN): $(BUILD)/floorplan/inputs.sha
	$(call run,BUILD=$(BUILD) NETLIST=$(SYNTH) TOP=$(TOP) OUT=$@ $(OPENROAD) flow/floorplan.tcl,floorplan)
	@grep -E "^(cells|stage|macros|supplies)" $(@D)/floorplan.log

# scan flops in place of plain flops
$(BUILD)/scan/inputs.sha: $(FLOORPLAN) FORCE
	@$(STAMP) $@ $(FLOORPLAN) flow/scan_replace.tcl $(OPENROAD_COMMON)

$(SCAN): $(BUILD)/scan/inputs.sha
	$(call run,BUILD=$(BUILD) IN=$(FLOORPLAN) OUT=$@ $(OPENROAD) flow/scan_replace.tcl,scan)
	@grep -E "^(scan flops|cells|stage)" $(@D)/scan.log

# global placement
$(BUILD)/global/inputs.sha: $(SCAN) FORCE
	@$(STAMP) $@ $(SCAN) flow/global_place.tcl flow/pins.tcl $(SDC_FILES) $(OPENROAD_COMMON) -- $(GLOBAL_TIMING)

$(GLOBAL): $(BUILD)/global/inputs.sha
	$(call run,BUILD=$(BUILD) IN=$(SCAN) OUT=$@ SDC=$(FLOW_SDC) GLOBAL_TIMING=$(GLOBAL_TIMING) $(OPENROAD) flow/global_place.tcl,global)
	@grep -E "^(cells|stage)" $(@D)/global.log

# scan chains by location
$(BUILD)/stitch/inputs.sha: $(GLOBAL) FORCE
	@$(STAMP) $@ $(GLOBAL) flow/scan_stitch.tcl flow/scan_trace.tcl $(SDC_FILES) $(OPENROAD_COMMON)

$(STITCH): $(BUILD)/stitch/inputs.sha
	$(call run,BUILD=$(BUILD) IN=$(GLOBAL) OUT=$@ CHAINS=$(@D)/scan_chains.tsv SDC=$(FLOW_SDC) $(OPENROAD) flow/scan_stitch.tcl,stitch)
	@grep -E "^(chain|constraints|cells|stage)" $(@D)/stitch.log

# legal placement with timing repair at SS and FF
$(BUILD)/place/inputs.sha: $(STITCH) FORCE
	@$(STAMP) $@ $(STITCH) flow/detail_place.tcl $(SDC_FILES) $(OPENROAD_COMMON)

$(PLACE): $(BUILD)/place/inputs.sha
	$(call run,BUILD=$(BUILD) IN=$(STITCH) OUT=$@ SDC=$(FLOW_SDC) $(OPENROAD) flow/detail_place.tcl,place)
	@grep -E "^(timing|cells|stage)" $(@D)/place.log

# placed timing in each sign-off mode
timing: $(BUILD)/place/timing_func.log $(BUILD)/place/timing_shift.log

$(BUILD)/place/timing_%.log: $(PLACE) constraints/rxm_%.sdc flow/report_timing.tcl
	set -o pipefail; BUILD=$(BUILD) IN=$(PLACE) MODE=$* SDC=constraints/rxm_$*.sdc $(OPENROAD) flow/report_timing.tcl > $@.tmp 2>&1 || { tail -n 30 $@.tmp; exit 1; }
	mv $@.tmp $@
	@grep -E "^timing" $@

# continuous integration: the flow through global placement and scan stitching, then the
# early sign-off run and the floorplan check
ci-place: early check-floorplan

early: $(STITCH)
	signoff run signoff/rxm.toml --early $(STITCH) --out $(BUILD)/signoff_early

check-floorplan: $(STITCH)
	BUILD=$(BUILD) FLOORPLAN_DB=$(FLOORPLAN) PLACED_DB=$(STITCH) $(OPENROAD) scripts/check_floorplan.tcl

# signoff/rxm_power.toml, the feed points of [power], is generated from the power grid of the
# floorplan; check-power-sources fails when the committed file no longer matches it, and
# check-power-sources-bad shows it failing on a copy with one point moved
POWER_SOURCES := signoff/rxm_power.toml

.PHONY: power-sources check-power-sources check-power-sources-bad

power-sources: $(FLOORPLAN)
	POWER_DB=$(FLOORPLAN) POWER_OUT=$(POWER_SOURCES) $(OPENROAD) scripts/power_sources.tcl

check-power-sources: $(FLOORPLAN)
	POWER_DB=$(FLOORPLAN) POWER_OUT=$(POWER_SOURCES) POWER_CHECK=1 $(OPENROAD) scripts/power_sources.tcl

check-power-sources-bad: $(FLOORPLAN)
	mkdir -p $(BUILD)/bad
	sed '0,/"M7", 5.184, 6.0/s//"M7", 5.184, 7.0/' $(POWER_SOURCES) > $(BUILD)/bad/rxm_power.toml
	! cmp -s $(POWER_SOURCES) $(BUILD)/bad/rxm_power.toml
	! POWER_DB=$(FLOORPLAN) POWER_OUT=$(BUILD)/bad/rxm_power.toml POWER_CHECK=1 $(OPENROAD) scripts/power_sources.tcl
	@echo "power sources: the moved point failed the check"

# the checks of every landing (.ci/run)
ci:
	scripts/ci.sh

# the overflow and DRC counts of the routing stages, on good and bad inputs
.PHONY: check-flow-counts
check-flow-counts:
	BUILD=$(BUILD) tclsh tests/cases/flow_counts.tcl

# the port buffers of the placement stage on the stitched database, and one taken out
.PHONY: check-port-buffers-bad
check-port-buffers-bad: $(STITCH)
	BUILD=$(BUILD) IN=$(STITCH) $(OPENROAD) tests/cases/port_buffers_bad.tcl

# layout picture of the placed design
picture: $(BUILD)/place/rxm_place.png

$(BUILD)/place/rxm_place.png: $(PLACE) scripts/layout_picture.py
	echo "read_db $(PLACE)" > $(@D)/write_def.tcl
	echo "write_def $(@D)/rxm_place.def" >> $(@D)/write_def.tcl
	openroad -no_init -no_splash -exit $(@D)/write_def.tcl > $(@D)/write_def.log 2>&1
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(@D)/rxm_place.def -rd png=$@ -rd width=1000

# layout pictures of the routed design: SRAMs by name and cell density, without wires
picture-final: $(BUILD)/final/rxm_final.png $(BUILD)/final/rxm_final_small.png

# GDS is set further down, so the file is named here: with $(GDS) the picture never followed the database
$(BUILD)/final/rxm_final.png: $(BUILD)/final/rxm_final.gds scripts/layout_picture.py
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(BUILD)/final/rxm_final.def -rd png=$@ -rd width=1000 -rd mode=density

$(BUILD)/final/rxm_final_small.png: $(BUILD)/final/rxm_final.gds scripts/layout_picture.py
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(BUILD)/final/rxm_final.def -rd png=$@ -rd width=500 -rd mode=density

clean:
	rm -rf $(BUILD)

FORCE:

-include model/model.mk
-include tb/tb.mk
-include tb/faults.mk

# own checks of the targets that signoff does not measure, on one database
OWN_DB ?= $(BUILD)/final/rxm_final.odb
OWN_CHAINS ?= $(BUILD)/stitch/scan_chains.tsv
OWN_OUT ?= $(BUILD)/own_checks

.PHONY: own-checks own-checks-bad

# every check runs, and the target fails if any of them failed
own-checks:
	mkdir -p $(OWN_OUT)
	status=0; \
	SCAN_SHIFT_OUT=$(OWN_OUT)/scan_shift scripts/scan_shift.sh $(OWN_DB) $(OWN_CHAINS) || status=1; \
	for corner in ss tt ff; do \
	  CORNER=$$corner CLOCK_DB=$(OWN_DB) SDC=constraints/rxm_func.sdc $(OPENROAD) scripts/check_clocks.tcl > $(OWN_OUT)/clocks_$$corner.log 2>&1 || status=1; \
	  grep -v -e '^\[INFO' $(OWN_OUT)/clocks_$$corner.log; \
	done; \
	CELLS_DB=$(OWN_DB) $(OPENROAD) scripts/check_cells.tcl > $(OWN_OUT)/cells.log 2>&1 || status=1; \
	grep -v -e '^\[INFO' $(OWN_OUT)/cells.log; \
	if [ $$status -ne 0 ]; then echo "own checks: FAIL"; exit 1; fi; \
	echo "own checks: PASS"

# Each check is run on a copy of the database with one fault, and must fail: chain 3 without
# its middle flop, the SRAMs clocked from a register leaf, every clock gate at its weakest
# size, and every LVT cell swapped to SLVT.
own-checks-bad:
	mkdir -p $(OWN_OUT)/bad
	IN=$(OWN_DB) OUT=$(OWN_OUT)/bad/chain.odb CHAINS=$(OWN_CHAINS) CHAIN=3 $(OPENROAD) tests/cases/scan_break.tcl > $(OWN_OUT)/bad/chain.log 2>&1
	! SCAN_SHIFT_OUT=$(OWN_OUT)/bad/scan_shift scripts/scan_shift.sh $(OWN_OUT)/bad/chain.odb $(OWN_CHAINS)
	printf '%s\n' \
	  'read_db $(OWN_DB)' \
	  'set block [ord::get_db_block]' \
	  'set handle [open $(OWN_CHAINS)]' \
	  'gets $$handle' \
	  'lassign [split [gets $$handle] \t] chain position name' \
	  'set leaf [[[$$block findInst $$name] findITerm CLK] getNet]' \
	  'foreach inst [$$block getInsts] {' \
	  '  if {![[$$inst getMaster] isBlock]} continue' \
	  '  [$$inst findITerm clk] disconnect' \
	  '  [$$inst findITerm clk] connect $$leaf' \
	  '}' \
	  'puts "SRAMs clocked from [$$leaf getName]"' \
	  'write_db $(OWN_OUT)/bad/sram_clock.odb' > $(OWN_OUT)/bad/sram_clock.tcl
	$(OPENROAD) $(OWN_OUT)/bad/sram_clock.tcl > $(OWN_OUT)/bad/sram_clock.log 2>&1
	CORNER=ff CLOCK_DB=$(OWN_OUT)/bad/sram_clock.odb SDC=constraints/rxm_func.sdc $(OPENROAD) scripts/check_clocks.tcl > $(OWN_OUT)/bad/clocks_ff.log 2>&1; \
	status=$$?; grep -v -e '^\[INFO' $(OWN_OUT)/bad/clocks_ff.log; [ $$status -ne 0 ]
	printf '%s\n' \
	  'read_db $(OWN_DB)' \
	  'foreach inst [[ord::get_db_block] getInsts] {' \
	  '  if {[string match ICG* [[$$inst getMaster] getName]]} { $$inst swapMaster [[ord::get_db] findMaster ICGx1_ASAP7_75t_L] }' \
	  '}' \
	  'write_db $(OWN_OUT)/bad/weak_gates.odb' > $(OWN_OUT)/bad/weak_gates.tcl
	$(OPENROAD) $(OWN_OUT)/bad/weak_gates.tcl > $(OWN_OUT)/bad/weak_gates.log 2>&1
	CORNER=ss CLOCK_DB=$(OWN_OUT)/bad/weak_gates.odb SDC=constraints/rxm_func.sdc $(OPENROAD) scripts/check_clocks.tcl > $(OWN_OUT)/bad/clocks_weak_gates.log 2>&1; \
	status=$$?; grep -v -e '^\[INFO' $(OWN_OUT)/bad/clocks_weak_gates.log; [ $$status -ne 0 ] && grep -q "^FAIL  clock-net slew" $(OWN_OUT)/bad/clocks_weak_gates.log
	printf '%s\n' \
	  'read_db $(OWN_DB)' \
	  'foreach inst [[ord::get_db_block] getInsts] {' \
	  '  set twin [[ord::get_db] findMaster [regsub {_L$$} [[$$inst getMaster] getName] _SL]]' \
	  '  if {$$twin ne "NULL"} { $$inst swapMaster $$twin }' \
	  '}' \
	  'write_db $(OWN_OUT)/bad/slvt.odb' > $(OWN_OUT)/bad/slvt.tcl
	$(OPENROAD) $(OWN_OUT)/bad/slvt.tcl > $(OWN_OUT)/bad/slvt.log 2>&1
	CELLS_DB=$(OWN_OUT)/bad/slvt.odb $(OPENROAD) scripts/check_cells.tcl > $(OWN_OUT)/bad/cells.log 2>&1; \
	status=$$?; grep -v -e '^\[INFO' $(OWN_OUT)/bad/cells.log; [ $$status -ne 0 ]
	@echo "own checks: every bad input failed"

# The clock check on a copy of the database in which the clock buffer that drives the most
# other clock buffers is a BUFx2 must fail the clock-net slew at SS on one of those buffers'
# inputs, which no register, gate or SRAM clock pin shows.
.PHONY: check-clocks-bad
check-clocks-bad:
	mkdir -p $(OWN_OUT)/bad
	IN=$(OWN_DB) OUT=$(OWN_OUT)/bad/weak_clock_buffer.odb $(OPENROAD) tests/cases/clock_buffer_weak.tcl > $(OWN_OUT)/bad/weak_clock_buffer.log 2>&1
	grep "^weak clock buffer" $(OWN_OUT)/bad/weak_clock_buffer.log
	CORNER=ss CLOCK_DB=$(OWN_OUT)/bad/weak_clock_buffer.odb SDC=constraints/rxm_func.sdc $(OPENROAD) scripts/check_clocks.tcl > $(OWN_OUT)/bad/clocks_weak_buffer.log 2>&1; \
	status=$$?; grep -v -e '^\[INFO' $(OWN_OUT)/bad/clocks_weak_buffer.log; [ $$status -ne 0 ] && grep -q "^FAIL  clock-net slew" $(OWN_OUT)/bad/clocks_weak_buffer.log
	sed -n 's/^weak clock buffer load: /ps at /p' $(OWN_OUT)/bad/weak_clock_buffer.log > $(OWN_OUT)/bad/weak_clock_buffer_loads.txt
	grep -F -f $(OWN_OUT)/bad/weak_clock_buffer_loads.txt $(OWN_OUT)/bad/clocks_weak_buffer.log
	@echo "clock check: the weak clock buffer failed it"

CTS := $(BUILD)/cts/rxm_cts.odb
GROUTE := $(BUILD)/groute/rxm_groute.odb
ROUTE := $(BUILD)/route/rxm_route.odb
ECO := $(BUILD)/eco/rxm_eco.odb
ECO_SCRIPTS := flow/eco_extract.tcl flow/eco.tcl flow/eco_route.tcl flow/eco_mend.tcl flow/eco_swaps.tcl flow/eco_common.tcl flow/repair.tcl flow/flavours.tcl
FINAL := $(BUILD)/final/rxm_final.odb
GDS := $(BUILD)/final/rxm_final.gds

.PHONY: cts groute droute route eco final gds signoff

cts: $(CTS)
groute: $(GROUTE)
droute route: $(ROUTE)
eco: $(ECO)
final gds: $(GDS)

# clock trees, SRAM clock advance, repair on propagated clocks
$(BUILD)/cts/inputs.sha: $(PLACE) FORCE
	@$(STAMP) $@ $(PLACE) flow/cts.tcl $(SDC_FILES) $(OPENROAD_COMMON)

$(CTS): $(BUILD)/cts/inputs.sha
	$(call run,BUILD=$(BUILD) IN=$(PLACE) OUT=$@ SDC=$(FLOW_SDC) $(OPENROAD) flow/cts.tcl,cts)
	@grep -E "^(timing|clock tree|gated|cells|stage)" $(@D)/cts.log

# global routing and repair on its parasitics
$(BUILD)/groute/inputs.sha: $(CTS) FORCE
	@$(STAMP) $@ $(CTS) flow/global_route.tcl $(SDC_FILES) $(OPENROAD_COMMON)

$(GROUTE): $(BUILD)/groute/inputs.sha
	$(call run,BUILD=$(BUILD) IN=$(CTS) OUT=$@ SDC=$(FLOW_SDC) $(OPENROAD) flow/global_route.tcl,groute)
	@grep -E "^(timing|overflow|antenna|cells|stage)" $(@D)/groute.log

# detailed routing
$(BUILD)/route/inputs.sha: $(GROUTE) FORCE
	@$(STAMP) $@ $(GROUTE) flow/detail_route.tcl $(OPENROAD_COMMON)

$(ROUTE): $(BUILD)/route/inputs.sha
	$(call run,BUILD=$(BUILD) IN=$(GROUTE) OUT=$@ $(OPENROAD) flow/detail_route.tcl,route)
	@grep -E "^(drc|antenna|routed|stage)" $(@D)/route.log

# repair on extracted parasitics, and the touched nets routed again
$(BUILD)/eco/inputs.sha: $(ROUTE) FORCE
	@$(STAMP) $@ $(ROUTE) $(ECO_SCRIPTS) $(SDC_FILES) $(OPENROAD_COMMON) -- $(ECO_ADD_CELLS) $(ECO_REROUTE)

# The repair and the route run in sessions of their own, since the router alone needs most
# of the machine's memory.
$(ECO): $(BUILD)/eco/inputs.sha
	$(call run,BUILD=$(BUILD) IN=$(ROUTE) OUT=$@ $(OPENROAD) flow/eco_extract.tcl,eco_extract)
	$(call run,BUILD=$(BUILD) IN=$(ROUTE) OUT=$@ SDC=$(FLOW_SDC) REVISION=a0 ECO_ADD_CELLS=$(ECO_ADD_CELLS) ECO_REROUTE=$(ECO_REROUTE) $(OPENROAD) flow/eco.tcl,eco)
	$(call run,BUILD=$(BUILD) OUT=$@ SDC=$(FLOW_SDC) $(OPENROAD) flow/eco_route.tcl,eco_route)
	$(call run,BUILD=$(BUILD) OUT=$@ SDC=$(FLOW_SDC) REVISION=a0 $(OPENROAD) flow/eco_mend.tcl,eco_mend)
	@grep -h -E "^(timing|electrical|eco|overflow|drc|routed|cells|port skew:|stage)" $(@D)/eco.log $(@D)/eco_route.log $(@D)/eco_mend.log

# fill, database, DEF, netlist and GDS
$(BUILD)/final/inputs.sha: $(ECO) FORCE
	@$(STAMP) $@ $(ECO) flow/finish.tcl flow/flavours.tcl $(OPENROAD_COMMON)

$(GDS): $(BUILD)/final/inputs.sha
	$(call run,BUILD=$(BUILD) IN=$(ECO) OUT=$(FINAL) GDS=$@ TOP=$(TOP) $(OPENROAD) flow/finish.tcl,final)
	@grep -E "^(fill|gds|stage)" $(@D)/final.log

# The whole sign-off run reads the files that signoff/rxm.toml names under build/rxm, so it
# runs only on that folder. Every check runs, and the target fails if any of them failed.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run.
SIGNOFF_ARGS ?=
signoff: $(GDS) $(STITCH)
	@if [ "$(BUILD)" != build/rxm ]; then echo "signoff/rxm.toml reads build/rxm, not $(BUILD)"; exit 1; fi
	status=0; \
	signoff run signoff/rxm.toml $(SIGNOFF_ARGS) --out build/signoff/rxm || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) check-power-sources || status=1; \
	scripts/xcheck.sh || status=1; \
	exit $$status

# hand-off views of a final database, one set for each revision
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
view_files = $(1)/$(TOP).lef $(1)/$(TOP).v \
  $(foreach corner,$(VIEW_CORNERS),$(1)/$(TOP)_$(corner).lib $(1)/$(TOP)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(1)/rxm_$(mode).sdc)

# $(1) views folder, $(2) final database, $(3) its GDS, $(4) constraints prefix
define view_rules
$(1)/inputs.sha: $(3) FORCE
	@$$(STAMP) $$@ $(2) flow/views.tcl flow/flavours.tcl constraints/$(4)_func.sdc $$(OPENROAD_COMMON)

$(1)/$$(TOP).lef: $(1)/inputs.sha
	$$(call run,BUILD=$$(BUILD) IN=$(2) VIEW=abstract LEF=$$@ $$(OPENROAD) flow/views.tcl,abstract)

# timing model and parasitics, one session a corner
$(1)/$$(TOP)_%.lib $(1)/$$(TOP)_%.spef: $(1)/inputs.sha
	$$(call run,BUILD=$$(BUILD) IN=$(2) VIEW=timing CORNER=$$* SDC=constraints/$(4)_func.sdc LIBERTY=$(1)/$$(TOP)_$$*.lib SPEF=$(1)/$$(TOP)_$$*.spef $$(OPENROAD) flow/views.tcl,timing_$$*)
	@grep -E "^(spef|stage)" $$(@D)/timing_$$*.log

# the netlist of the final stage
$(1)/$$(TOP).v: $(3)
	mkdir -p $$(@D)
	cp $$(basename $(2)).v $$@

$(1)/rxm_%.sdc: constraints/$(4)_%.sdc
	mkdir -p $$(@D)
	cp $$< $$@
endef

VIEWS := $(BUILD)/views
VIEW_FILES := $(call view_files,$(VIEWS))
VIEW_LEF := $(VIEWS)/$(TOP).lef
$(eval $(call view_rules,$(VIEWS),$(FINAL),$(GDS),rxm))

.PHONY: views check-views check-views-bad

views: $(GDS) $(VIEW_FILES)

# check-views-bad runs the check on the views with one of them spoilt, which must fail with a
# FAIL line of its own: the SS model cut in half, the FF model without its clk_core pin, and an
# empty abstract
BAD_VIEWS := $(BUILD)/bad/views
check_bad_view = ! VIEW_FILES="$(subst $(1),$(BAD_VIEWS)/$(notdir $(1)),$(VIEW_FILES))" TOP=$(TOP) \
  $(OPENROAD) scripts/check_views.tcl > $(BAD_VIEWS)/$(2).log 2>&1 && grep "^FAIL" $(BAD_VIEWS)/$(2).log

check-views:
	VIEW_FILES="$(VIEW_FILES)" TOP=$(TOP) $(OPENROAD) scripts/check_views.tcl

check-views-bad: check-views
	mkdir -p $(BAD_VIEWS)
	head -n $$(( $$(wc -l < $(VIEWS)/$(TOP)_ss.lib) / 2 )) $(VIEWS)/$(TOP)_ss.lib > $(BAD_VIEWS)/$(TOP)_ss.lib
	$(call check_bad_view,$(VIEWS)/$(TOP)_ss.lib,cut)
	sed 's/"clk_core"/"clk_main"/g' $(VIEWS)/$(TOP)_ff.lib > $(BAD_VIEWS)/$(TOP)_ff.lib
	$(call check_bad_view,$(VIEWS)/$(TOP)_ff.lib,clock)
	: > $(BAD_VIEWS)/$(TOP).lef
	$(call check_bad_view,$(VIEW_LEF),empty)
	@echo "views: every spoilt view failed the check"

# figures of the integration notes from each revision's views, kept as figures.txt beside them
BAD_FIGURES := $(BUILD)/bad/figures

.PHONY: view-figures view-figures-b0 view-figures-bad

view-figures:
	set -o pipefail; $(PYTHON) scripts/view_figures.py $(VIEWS) | tee $(VIEWS)/figures.txt

view-figures-b0:
	set -o pipefail; $(PYTHON) scripts/view_figures.py $(B0_VIEWS) | tee $(B0_VIEWS)/figures.txt

# A copy of the views without the FF model's clk_core clock-tree arcs and without the
# abstract's MAC pins must fail on both.
view-figures-bad:
	mkdir -p $(BAD_FIGURES)
	cp $(VIEWS)/$(TOP)_ss.lib $(VIEWS)/$(TOP)_tt.lib $(VIEWS)/$(TOP).v $(VIEWS)/rxm_func.sdc $(VIEWS)/rxm_shift.sdc $(BAD_FIGURES)
	$(PYTHON) tests/cases/clock_arcs_cut.py clk_core $(VIEWS)/$(TOP)_ff.lib $(BAD_FIGURES)/$(TOP)_ff.lib
	sed '/^  PIN mac_/,/^  END mac_/d' $(VIEWS)/$(TOP).lef > $(BAD_FIGURES)/$(TOP).lef
	! grep -q "PIN mac_" $(BAD_FIGURES)/$(TOP).lef
	! $(PYTHON) scripts/view_figures.py $(BAD_FIGURES) > $(BAD_FIGURES)/figures.txt
	grep "^FAIL" $(BAD_FIGURES)/figures.txt
	grep -q "^FAIL $(TOP).lef: no pin of mac_" $(BAD_FIGURES)/figures.txt
	grep -q "^FAIL $(TOP)_ff.lib: clk_core has no min_clock_tree_path" $(BAD_FIGURES)/figures.txt
	grep -q "^FAIL $(TOP)_ff.lib: clk_core has no max_clock_tree_path" $(BAD_FIGURES)/figures.txt
	@echo "view figures: the spoilt views failed"

# Revision B0: the hold and transition ECO on A0's final database, under B0's constraints,
# then fill and GDS as for A0. signoff/rxm_b0.toml reads build/b0 and build/rxm.
B0_BUILD := build/b0
B0_ECO := $(B0_BUILD)/eco2/rxm_b0_eco.odb
B0_ECO_SCRIPTS := $(ECO_SCRIPTS) flow/eco_b0_detour.tcl
B0_FINAL := $(B0_BUILD)/final/rxm_b0.odb
B0_GDS := $(B0_BUILD)/final/rxm_b0.gds
B0_SDC_FILES := constraints/rxm_b0_flow.sdc constraints/rxm_b0_func.sdc constraints/rxm_b0_shift.sdc
B0_VIEWS := $(B0_BUILD)/views

.PHONY: b0 signoff-b0 views-b0 check-views-b0

b0: $(B0_GDS)

# B0's ECO runs in two passes, each in a folder of its own and each from the database of the
# one before, the first from A0's final database. A pass starts with a session of B0's own:
# repeaters on the data nets whose extraction reads far slower than the resizer's estimate,
# mostly nets that a route drew round the SRAMs (flow/eco_b0_detour.tcl). The ECO's sessions
# then run as in A0, from that database and its own extraction: repair, whole reroute and
# mending. The second pass mends what the first pass's route left; its detour session acts
# only on pins over the limit, so that where the first pass left no miss it adds nothing and
# the repair leaves the route out. A detour session that adds repeaters needs the whole
# reroute, and the pass stops if the repair left the route out all the same.
# $(1) pass, $(2) the target that makes the starting database, $(3) that database
define b0_pass
$(B0_BUILD)/eco$(1)/inputs.sha: $(2) FORCE
	@$$(STAMP) $$@ $(3) $$(B0_ECO_SCRIPTS) $$(SDC_FILES) $$(B0_SDC_FILES) $$(OPENROAD_COMMON) -- $$(ECO_ADD_CELLS) $$(ECO_REROUTE) $(1)

$(call b0_eco,$(1)): $(B0_BUILD)/eco$(1)/inputs.sha
	$$(call run,BUILD=$$(B0_BUILD) IN=$(3) OUT=$$(@D)/rxm_b0_detour.odb $$(OPENROAD) flow/eco_extract.tcl,eco_extract_start)
	$$(call run,BUILD=$$(B0_BUILD) IN=$(3) OUT=$$(@D)/rxm_b0_detour.odb SPEF=$$(@D)/rxm_b0_detour_routed.spef SDC=constraints/rxm_b0_flow.sdc B0_PASS=$(1) ECO_ADD_CELLS=$$(ECO_ADD_CELLS) $$(OPENROAD) flow/eco_b0_detour.tcl,eco_detour)
	$$(call run,BUILD=$$(B0_BUILD) IN=$$(@D)/rxm_b0_detour.odb OUT=$$@ $$(OPENROAD) flow/eco_extract.tcl,eco_extract)
	$$(call run,BUILD=$$(B0_BUILD) IN=$$(@D)/rxm_b0_detour.odb OUT=$$@ SDC=constraints/rxm_b0_flow.sdc REVISION=b0 ECO_ADD_CELLS=$$(ECO_ADD_CELLS) ECO_REROUTE=$$(ECO_REROUTE) $$(OPENROAD) flow/eco.tcl,eco)
	@if grep -q "^eco detour cells: [1-9]" $$(@D)/eco_detour.log && [ "$$$$(cat $$(basename $$@)_route.txt)" != 1 ]; then \
	  echo "B0 pass $(1): the detour session added repeaters, but the repair left the route out"; exit 1; fi
	$$(call run,BUILD=$$(B0_BUILD) OUT=$$@ SDC=constraints/rxm_b0_flow.sdc $$(OPENROAD) flow/eco_route.tcl,eco_route)
	$$(call run,BUILD=$$(B0_BUILD) OUT=$$@ SDC=constraints/rxm_b0_flow.sdc REVISION=b0 $$(OPENROAD) flow/eco_mend.tcl,eco_mend)
	@grep -h -E "^(timing|electrical|held|eco|overflow|drc|routed|cells|stage|detour nets)" $$(@D)/eco_detour.log $$(@D)/eco.log $$(@D)/eco_route.log $$(@D)/eco_mend.log
endef

b0_eco = $(B0_BUILD)/eco$(1)/rxm_b0_eco.odb
$(eval $(call b0_pass,1,$(GDS),$(FINAL)))
$(eval $(call b0_pass,2,$(call b0_eco,1),$(call b0_eco,1)))

$(B0_BUILD)/final/inputs.sha: $(B0_ECO) FORCE
	@$(STAMP) $@ $(B0_ECO) flow/finish.tcl flow/flavours.tcl $(OPENROAD_COMMON)

$(B0_GDS): $(B0_BUILD)/final/inputs.sha
	$(call run,BUILD=$(B0_BUILD) IN=$(B0_ECO) OUT=$(B0_FINAL) GDS=$@ TOP=$(TOP) $(OPENROAD) flow/finish.tcl,final)
	@grep -E "^(fill|gds|stage)" $(@D)/final.log

$(eval $(call view_rules,$(B0_VIEWS),$(B0_FINAL),$(B0_GDS),rxm_b0))

views-b0: $(B0_GDS) $(call view_files,$(B0_VIEWS))

check-views-b0:
	VIEW_FILES="$(call view_files,$(B0_VIEWS))" TOP=$(TOP) $(OPENROAD) scripts/check_views.tcl

# The whole B0 sign-off run, then the project's own measure of the ECO's shares.
signoff-b0: $(B0_GDS)
	@if [ "$(BUILD)" != build/rxm ]; then echo "signoff/rxm_b0.toml reads build/rxm, not $(BUILD)"; exit 1; fi
	status=0; \
	signoff run signoff/rxm_b0.toml $(SIGNOFF_ARGS) --out build/signoff/rxm_b0 || status=1; \
	$(MAKE) check-eco || status=1; \
	exit $$status

# B0's shares against A0's final database, with the frozen figures of B0's sign-off report
# where that report exists
B0_REPORT := build/signoff/rxm_b0/report.json

.PHONY: check-eco check-eco-bad

check-eco:
	ECO_START=$(FINAL) ECO_DB=$(B0_FINAL) ECO_REPORT=$(wildcard $(B0_REPORT)) $(OPENROAD) scripts/check_eco.tcl

# Each spoilt copy of A0's final database must fail its own figure: 6% of the cells resized,
# hold buffers past 8% of the cell area, and one scan flop moved.
check-eco-bad:
	mkdir -p $(B0_BUILD)/bad
	for case in resize:changed hold:hold register:frozen; do \
	  spoil=$${case%%:*}; figure=$${case#*:}; \
	  IN=$(FINAL) OUT=$(B0_BUILD)/bad/eco_$$spoil.odb SPOIL=$$spoil $(OPENROAD) tests/cases/eco_spoil.tcl \
	    > $(B0_BUILD)/bad/eco_$$spoil.log 2>&1 || exit 1; \
	  ! ECO_START=$(FINAL) ECO_DB=$(B0_BUILD)/bad/eco_$$spoil.odb $(OPENROAD) scripts/check_eco.tcl \
	    > $(B0_BUILD)/bad/check_eco_$$spoil.log 2>&1 || exit 1; \
	  grep "^FAIL  $$figure" $(B0_BUILD)/bad/check_eco_$$spoil.log || exit 1; \
	done
	@echo "check-eco: every spoilt database failed"

# The guard of the ECO's mending session on A0's final database, spoilt one way at a time
# (tests/cases/mend_spoil.tcl): a resize, a frozen cell swapped, a cell added, a cell
# removed and a wire taken off must each fail, and a plain flavour swap must pass.
.PHONY: check-mend-bad
check-mend-bad:
	mkdir -p $(BUILD)/bad
	IN=$(FINAL) $(OPENROAD) tests/cases/mend_spoil.tcl > $(BUILD)/bad/mend_spoil.log 2>&1 || { tail -n 20 $(BUILD)/bad/mend_spoil.log; exit 1; }
	@grep -E "^(spoil|mend guard)" $(BUILD)/bad/mend_spoil.log

# The ECO's SRAM advance guard on a copy of a database with one SRAM clocked from a register
# leaf (tests/cases/sram_advance_spoil.tcl), which it must name. Any database from the clock
# tree on will do, and the routed one is the ECO's.
ADVANCE_DB ?= $(ROUTE)

.PHONY: check-sram-advance-bad
check-sram-advance-bad:
	mkdir -p $(BUILD)/bad
	BUILD=$(BUILD) IN=$(ADVANCE_DB) SDC=$(FLOW_SDC) $(OPENROAD) tests/cases/sram_advance_spoil.tcl > $(BUILD)/bad/sram_advance.log 2>&1 || { tail -n 20 $(BUILD)/bad/sram_advance.log; exit 1; }
	@grep -E "^(spoil|sram advance guard)" $(BUILD)/bad/sram_advance.log
