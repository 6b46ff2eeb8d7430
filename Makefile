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
	@mkdir -p $(BUILD)
	@sha256sum $(1) > $@.new
	@$(2) >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# A constraint that names nothing only warns in OpenSTA, so the logs are searched for it.
define no_unmatched
	@if grep -E '\[WARNING STA-[0-9]+\].*(not found|no valid objects)' $(1); then echo "$(1): a constraint matches nothing"; exit 1; fi
endef

FLOW_COMMON := flow/settings.tcl flow/load.tcl

.PHONY: all synth floorplan place timing check reset_check ci clean FORCE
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
	$(call hashes,$(BUILD)/floorplan.odb $(FLOW_COMMON) flow/place.tcl constraints/func.sdc,openroad -version)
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

# the project's floorplan and scan checks on the placed database
check: $(BUILD)/placed.odb
	ODB=$(BUILD)/placed.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | grep -E "^(PASS|FAIL|check|checking)"

# no control output unknown after reset, four-state simulation in Icarus
reset_check:
	tests/reset/run.sh

# what CI runs on every landing
ci:
	$(SIGNOFF) -j 8 --only lock,design,bench,coverage,mutants
	$(MAKE) place timing
	$(SIGNOFF) --early $(BUILD)/placed.odb
	$(MAKE) check

clean:
	rm -rf $(BUILD)

FORCE:
