# tsmon build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
BUILD := build/flow
REPORTS := $(BUILD)/reports
export FLOW_BUILD := $(BUILD)
export OMP_NUM_THREADS := 4

# the RTL as design.json lists it
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES

OPENROAD := openroad -exit -no_splash -threads 4
SIGNOFF := signoff run signoff/tsmon.toml

# A stage reruns when the content of its inputs changes: each stage depends on a file of input
# hashes that is rewritten only when a hash differs.
define hashes
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@$(2) >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# A constraint that names nothing only warns in OpenSTA, so the logs are searched for it. STA-1111
# is the kit's FF view lacking a few of the SS view's arcs, which is no constraint.
define no_unmatched
	@if grep -E '\[WARNING STA-[0-9]+\].*(not found|no valid objects)' $(1) | grep -v STA-1111; then echo "$(1): a constraint matches nothing"; exit 1; fi
endef

FLOW_COMMON := flow/settings.tcl flow/load.tcl

.PHONY: all synth floorplan place scan cts groute droute eco finish gds views timing check chains spares reset_check signoff own_checks $(OWN_CHECKS) ci ci_bench ci_early clean FORCE
all: timing

# synthesis
synth: $(BUILD)/synth.v
$(BUILD)/synth.sha: FORCE
	$(call hashes,design.json $(RTL_FILES) flow/synth.tcl flow/settings.tcl flow/clock_cells.v flow/abc.script,yosys -V)
$(BUILD)/synth.v: $(BUILD)/synth.sha
	@echo "synthesis of $(words $(RTL_FILES)) files"
	yosys -c flow/synth.tcl > $(BUILD)/synth.log 2>&1 || (tail -20 $(BUILD)/synth.log; exit 1)
	@grep -A2 "Chip area" $(REPORTS)/synth_stat.txt
	@grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$$" $(REPORTS)/synth_stat.txt

# floorplan: outline, scan flops, pins, macros, taps, power grid
floorplan: $(BUILD)/floorplan.odb
$(BUILD)/floorplan.sha: $(BUILD)/synth.v FORCE
	$(call hashes,$(BUILD)/synth.v $(FLOW_COMMON) flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl flow/macros.tcl flow/taps.tcl flow/power.tcl,openroad -version)
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.sha
	$(OPENROAD) flow/floorplan.tcl 2>&1 | grep -v STA-1212 > $(BUILD)/floorplan.log || (tail -20 $(BUILD)/floorplan.log; exit 1)
	@grep -E "^(outline|scan|macros|supplies):" $(BUILD)/floorplan.log

# timing-driven global placement
place: $(BUILD)/placed.odb
$(BUILD)/place.sha: $(BUILD)/floorplan.odb FORCE
	$(call hashes,$(BUILD)/floorplan.odb $(FLOW_COMMON) flow/place.tcl flow/spares.tcl constraints/func.sdc,openroad -version)
$(BUILD)/placed.odb: $(BUILD)/place.sha
	$(OPENROAD) flow/place.tcl 2>&1 | grep -v STA-1212 > $(BUILD)/place.log || (tail -20 $(BUILD)/place.log; exit 1)
	$(call no_unmatched,$(BUILD)/place.log)
	@grep -E "^supplies:|GPL-1014" $(BUILD)/place.log

# placed timing at the slow corner in both modes
timing: $(REPORTS)/placed_timing_func.txt $(REPORTS)/placed_timing_shift.txt
$(BUILD)/timing.sha: $(BUILD)/placed.odb FORCE
	$(call hashes,$(BUILD)/placed.odb $(FLOW_COMMON) flow/timing.tcl constraints/func.sdc constraints/shift.sdc,openroad -version)
$(REPORTS)/placed_timing_%.txt: $(BUILD)/timing.sha
	MODE=$* $(OPENROAD) flow/timing.tcl 2>&1 | grep -v STA-1212 > $(BUILD)/timing_$*.log || (tail -20 $(BUILD)/timing_$*.log; exit 1)
	$(call no_unmatched,$(BUILD)/timing_$*.log)
	@grep -E "WNS|SLVT" $(BUILD)/timing_$*.log

# scan chains stitched by location
scan: $(BUILD)/scanned.odb
$(BUILD)/scan.sha: $(BUILD)/placed.odb FORCE
	$(call hashes,$(BUILD)/placed.odb $(FLOW_COMMON) flow/scan_stitch.tcl,openroad -version)
$(BUILD)/scanned.odb: $(BUILD)/scan.sha
	$(OPENROAD) flow/scan_stitch.tcl 2>&1 | grep -v STA-1212 > $(BUILD)/scan.log || (tail -20 $(BUILD)/scan.log; exit 1)
	@grep -E "^chain" $(BUILD)/scan.log

# clock trees, then setup repair at SS and hold at FF
cts: $(BUILD)/cts.odb
$(BUILD)/cts.sha: $(BUILD)/scanned.odb FORCE
	$(call hashes,$(BUILD)/scanned.odb $(FLOW_COMMON) flow/corners.tcl flow/layers.tcl $(wildcard flow/clock_tree.tcl) flow/cts.tcl flow/scan_clock.tcl flow/scan_reorder.tcl flow/shift_hold.tcl constraints/func.sdc constraints/shift.sdc,openroad -version)
$(BUILD)/cts.odb: $(BUILD)/cts.sha
	$(OPENROAD) flow/cts.tcl 2>&1 | grep -v STA-1212 > $(BUILD)/cts.log || (rm -f $@; tail -20 $(BUILD)/cts.log; exit 1)
	$(call no_unmatched,$(BUILD)/cts.log)
	@grep -E "^(worst slack|tns)|^scan_reorder: chain" $(BUILD)/cts.log
	$(OPENROAD) flow/shift_hold.tcl 2>&1 | grep -v STA-1212 > $(BUILD)/shift_hold.log || (rm -f $@; tail -20 $(BUILD)/shift_hold.log; exit 1)
	$(call no_unmatched,$(BUILD)/shift_hold.log)
	@grep -E "^(worst slack|tns|shift)" $(BUILD)/shift_hold.log

# global routing and repair on its estimates
groute: $(BUILD)/groute.odb
$(BUILD)/groute.sha: $(BUILD)/cts.odb FORCE
	$(call hashes,$(BUILD)/cts.odb $(FLOW_COMMON) flow/corners.tcl flow/layers.tcl flow/groute.tcl constraints/func.sdc,openroad -version)
$(BUILD)/groute.odb: $(BUILD)/groute.sha
	$(OPENROAD) flow/groute.tcl 2>&1 | grep -v STA-1212 > $(BUILD)/groute.log || (tail -20 $(BUILD)/groute.log; exit 1)
	$(call no_unmatched,$(BUILD)/groute.log)
	@grep -E "^(global route|worst slack|tns)|Total.*overflow|GRT-0096" $(BUILD)/groute.log

# detailed routing
droute: $(BUILD)/routed.odb
$(BUILD)/droute.sha: $(BUILD)/groute.odb FORCE
	$(call hashes,$(BUILD)/groute.odb $(FLOW_COMMON) flow/droute.tcl flow/cut_keepout.tcl,openroad -version)
$(BUILD)/routed.odb: $(BUILD)/droute.sha
	openroad -exit -no_splash -threads 12 flow/droute.tcl 2>&1 | grep -v STA-1212 > $(BUILD)/droute.log || (tail -20 $(BUILD)/droute.log; exit 1)
	@grep -E "DRT-0199|Total wire length|Total number of vias" $(BUILD)/droute.log | tail -4

# timing ECO on the routed database: repair rounds, then the detailed route and the extracted
# slack in sessions of their own
eco: $(BUILD)/eco.odb
$(BUILD)/eco.sha: $(BUILD)/routed.odb FORCE
	$(call hashes,$(BUILD)/routed.odb $(FLOW_COMMON) flow/corners.tcl flow/layers.tcl flow/eco.tcl flow/eco_clock.tcl flow/eco_route.tcl flow/cut_keepout.tcl flow/eco_check.tcl flow/eco_slack.tcl flow/eco_shift.tcl constraints/func.sdc constraints/shift.sdc,openroad -version)
$(BUILD)/eco.odb: $(BUILD)/eco.sha
	rm -f $(BUILD)/eco_groute.odb $(BUILD)/eco_route.odb
	$(OPENROAD) flow/eco.tcl 2>&1 | grep -v STA-1212 > $(BUILD)/eco.log || (tail -20 $(BUILD)/eco.log; exit 1)
	$(call no_unmatched,$(BUILD)/eco.log)
	openroad -exit -no_splash -threads 12 flow/eco_route.tcl 2>&1 | grep -v STA-1212 > $(BUILD)/eco_route.log || (tail -20 $(BUILD)/eco_route.log; exit 1)
	@grep -E "^eco_route:|DRT-0199|Total wire length|Total number of vias" $(BUILD)/eco_route.log | tail -6
	$(OPENROAD) flow/eco_check.tcl 2>&1 | grep -v STA-1212 > $(BUILD)/eco_check.log || (rm -f $@; tail -20 $(BUILD)/eco_check.log; exit 1)
	$(call no_unmatched,$(BUILD)/eco_check.log)
	$(call no_unmatched,$(BUILD)/eco_shift_*.log)
	@grep -E "^eco:" $(BUILD)/eco.log $(BUILD)/eco_check.log

# fill, final database, netlist and parasitics
finish: $(BUILD)/final.odb
$(BUILD)/finish.sha: $(BUILD)/eco.odb FORCE
	$(call hashes,$(BUILD)/eco.odb $(FLOW_COMMON) flow/finish.tcl,openroad -version)
$(BUILD)/final.odb: $(BUILD)/finish.sha
	$(OPENROAD) flow/finish.tcl 2>&1 | grep -v STA-1212 > $(BUILD)/finish.log || (tail -20 $(BUILD)/finish.log; exit 1)
	@ls -l $(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.spef

# GDS from the final DEF and the kit's cell layouts
gds: $(BUILD)/final.gds
$(BUILD)/gds.sha: $(BUILD)/final.odb FORCE
	$(call hashes,$(BUILD)/final.def flow/gds.sh flow/gds_stubs.py,klayout -v)
$(BUILD)/final.gds: $(BUILD)/gds.sha
	flow/gds.sh > $(BUILD)/gds.log 2>&1 || (tail -20 $(BUILD)/gds.log; exit 1)
	@tail -1 $(BUILD)/gds.log

# the project's floorplan and scan checks on the placed database
check: $(BUILD)/placed.odb
	ODB=$(BUILD)/placed.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | grep -E "^(PASS|FAIL|check|checking)"

# no control output unknown after reset, four-state simulation in Icarus
reset_check:
	tests/reset/run.sh

# hand-off views: abstract, pin order, timing models, netlist, parasitics, constraints and GDS
# VIEWS_INPUT names another build's final database (make views VIEWS_INPUT=build/r11).
VIEWS := $(BUILD)/views
VIEW_CORNERS := SS FF
VIEW_MODES := func shift
VIEW_INPUT := $(or $(VIEWS_INPUT),$(BUILD))
export VIEWS_INPUT := $(VIEW_INPUT)
views: $(VIEWS)/readback.txt

# abstract, pin order, and the netlist, SPEF and GDS copied beside them
$(VIEWS)/tsmon.lef: $(VIEW_INPUT)/final.odb $(VIEW_INPUT)/final.gds flow/views_abstract.tcl $(FLOW_COMMON)
	@mkdir -p $(VIEWS)
	$(OPENROAD) flow/views_abstract.tcl > $(BUILD)/views_abstract.log 2>&1 || (tail -20 $(BUILD)/views_abstract.log; exit 1)
	@grep -E "^pins:" $(BUILD)/views_abstract.log

# constraints of each mode with the reference pins resolved on the routed block
$(VIEWS)/tsmon_%.sdc: $(VIEW_INPUT)/final.odb constraints/%.sdc flow/views_sdc.tcl flow/corners.tcl $(FLOW_COMMON)
	MODE=$* $(OPENROAD) flow/views_sdc.tcl 2>&1 | grep -v -E "STA-(1212|1111|1140)" > $(BUILD)/views_sdc_$*.log || (tail -20 $(BUILD)/views_sdc_$*.log; exit 1)
	@grep -E "^reference:" $(BUILD)/views_sdc_$*.log

# one timing model a corner, each in a session of its own
$(VIEWS)/tsmon_%.lib: $(VIEWS)/tsmon_func.sdc flow/views.tcl $(FLOW_COMMON)
	CORNER=$* $(OPENROAD) flow/views.tcl 2>&1 | grep -v -E "STA-(1212|1111)" > $(BUILD)/views_$*.log || (tail -20 $(BUILD)/views_$*.log; exit 1)
	@grep -E "^worst slack" $(BUILD)/views_$*.log

# every view read back by the tool that consumes it
$(VIEWS)/readback.txt: $(VIEWS)/tsmon.lef $(foreach mode,$(VIEW_MODES),$(VIEWS)/tsmon_$(mode).sdc) $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/tsmon_$(corner).lib) scripts/views_readback.sh scripts/views_macro.tcl scripts/views_constraints.tcl scripts/views_gds.py
	scripts/views_readback.sh

# the full sign-off run, then the project's own checks of what it doesn't measure
signoff: gds
	$(SIGNOFF) -j 14 $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD)/signoff.log
	$(MAKE) -k own_checks

OWN_CHECKS := reset_check skew_runs scan_check scan_shift gray_bus clock_tree final_layout
own_checks: $(OWN_CHECKS)
	@echo "own checks: $(words $(OWN_CHECKS)) passed"

# the lane-skew runs of the top-level testbench
skew_runs:
	tests/skew/run.sh

# The layout checks read the flow's final layout, or another one named by CHECKED (make own_checks
# CHECKED=build/eco) that holds final.odb, final.v, final.spef and reports/scan_chains_cts.txt.
CHECKED := $(BUILD)

# chains on the final database, as reordered after the tree, and a pattern flushed through each on the final netlist
scan_check: $(CHECKED)/final.odb
	ODB=$(CHECKED)/final.odb CHAIN_LIST=$(CHECKED)/reports/scan_chains_cts.txt $(OPENROAD) scripts/check_chains.tcl 2>&1 | grep -E "^(PASS|FAIL|check|chain)"
scan_shift: $(CHECKED)/final.odb
	NETLIST=$(CHECKED)/final.v CHAIN_LIST=$(CHECKED)/reports/scan_chains_cts.txt tests/scan/run.sh

# Gray buses and clock trees at each corner on the extracted layout
gray_bus clock_tree: $(CHECKED)/final.odb
	ODB=$(CHECKED)/final.odb SPEF=$(CHECKED)/final.spef REPORT_DIR=$(CHECKED)/reports scripts/own_checks.sh $@

# utilization over the L and the SLVT share of the final layout
final_layout: $(CHECKED)/final.odb
	ODB=$(CHECKED)/final.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | grep -E "^(PASS|FAIL|check|checking)"

# spare cells: kinds, ties, and the distance from every register to the nearest spare of each kind
spares: $(BUILD)/placed.odb
	ODB=$(BUILD)/placed.odb REPORT=$(REPORTS)/spares.txt $(OPENROAD) scripts/spare_report.tcl 2>&1 | grep -E "^(PASS|FAIL|check|spares)"

# the chains as stitched
chains: $(BUILD)/scanned.odb
	ODB=$(BUILD)/scanned.odb $(OPENROAD) scripts/check_chains.tcl 2>&1 | grep -E "^(PASS|FAIL|check|chain)"

# what CI runs on every landing: the bench checks beside the flow to placement, then the early
# sign-off run, the placed timing, the floorplan checks and the chains side by side. Each sign-off
# run has a folder of its own, since a run empties its folder first.
ci:
	$(MAKE) -j 5 --output-sync=recurse ci_bench ci_early timing check chains

ci_bench:
	$(SIGNOFF) -j 8 --out $(BUILD)/signoff_ci_bench --only lock,design,bench,coverage,mutants

ci_early: $(BUILD)/placed.odb
	$(SIGNOFF) --out $(BUILD)/signoff_ci_early --early $(BUILD)/placed.odb

clean:
	rm -rf $(BUILD)

FORCE:
