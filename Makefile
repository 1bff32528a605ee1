# ==============================================================================
# Makefile
# Implementation flow of frejus_ftx, synthesis to placement
# ==============================================================================

include tools/tools.mk

DESIGN      := frejus_ftx
BUILD       ?= build/flow
DESIGN_JSON ?= design.json
FLOW_CPUS   ?= 0-7
FLOW_THREADS ?= 8
PIN         := taskset -c $(FLOW_CPUS)

export FLOW_THREADS

# ------------------------------------------------------------------ inputs

RTL_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SDC_FULL    ?= constraints/$(DESIGN)_func_full.sdc
SDC_HALF    ?= constraints/$(DESIGN)_func_half.sdc
SDC_SCAN    ?= constraints/$(DESIGN)_scan.sdc
SDC_COMMON  := $(wildcard constraints/$(DESIGN)_common.sdc)
SETTINGS    := flow/settings.tcl

NETLIST     := $(BUILD)/synth/$(DESIGN).v
FLOORPLAN   := $(BUILD)/floorplan/$(DESIGN).odb
SCAN        := $(BUILD)/scan/$(DESIGN).odb
GRID        := $(BUILD)/grid/$(DESIGN).odb
PLACE       := $(BUILD)/place/$(DESIGN).odb
PLACE_CHECKS := $(BUILD)/place/modes.rpt $(BUILD)/place/congestion.rpt
PICTURE     := doc/images/$(DESIGN)_placed.png

.PHONY: all flow synth floorplan scan grid place model picture check-floorplan clean FORCE
.DELETE_ON_ERROR:

all: flow
flow: place
synth: $(NETLIST)
floorplan: $(GRID)
scan: $(SCAN)
grid: $(GRID)
place: $(PLACE) $(PLACE_CHECKS)

# ------------------------------------------------------------------ content hashes

# A stage runs again when the content of its inputs changes, not their
# dates: each stage depends on a file of hashes that is rewritten only
# when a hash in it differs.
define hash_inputs
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

$(BUILD)/hash/synth.sha: FORCE
	$(call hash_inputs,$(DESIGN_JSON) $(RTL_FILES) $(SDC_FULL) $(SDC_COMMON) $(SYNTH_SCRIPT) $(SETTINGS) tools/tools.mk)

$(BUILD)/hash/floorplan.sha: FORCE | $(NETLIST)
	$(call hash_inputs,$(NETLIST) $(SDC_FULL) $(SDC_COMMON) flow/floorplan.tcl $(SETTINGS))

$(BUILD)/hash/scan.sha: FORCE | $(FLOORPLAN)
	$(call hash_inputs,$(FLOORPLAN) flow/scan_swap.tcl $(SETTINGS))

$(BUILD)/hash/grid.sha: FORCE | $(SCAN)
	$(call hash_inputs,$(SCAN) flow/power_grid.tcl $(SETTINGS))

$(BUILD)/hash/place.sha: FORCE | $(GRID)
	$(call hash_inputs,$(GRID) $(SDC_FULL) $(SDC_COMMON) flow/place.tcl flow/scan_stitch.tcl $(SETTINGS))

$(BUILD)/hash/modes.sha: FORCE | $(PLACE)
	$(call hash_inputs,$(PLACE) $(SDC_FULL) $(SDC_HALF) $(SDC_SCAN) $(SDC_COMMON) flow/report_modes.tcl $(SETTINGS))

$(BUILD)/hash/congestion.sha: FORCE | $(PLACE)
	$(call hash_inputs,$(PLACE) flow/congestion.tcl scripts/layout_picture.py $(SETTINGS))

# ------------------------------------------------------------------ stages

# run one stage: folder, log, command
define run_stage
	@mkdir -p $(1)
	@echo "stage $(notdir $(1)): $(3)"
	@start=$$(date +%s); \
	if $(3) > $(1)/$(2) 2>&1; then \
	    echo "stage $(notdir $(1)) done in $$(( $$(date +%s) - start )) s"; \
	else \
	    tail -n 30 $(1)/$(2); echo "stage $(notdir $(1)) failed, log $(1)/$(2)"; exit 1; \
	fi
endef

$(NETLIST): $(BUILD)/hash/synth.sha
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_FILES) > $(@D)/files.f
	$(call run_stage,$(@D),synth.log,env FLOW_FILE_LIST=$(@D)/files.f FLOW_SDC=$(SDC_FULL) FLOW_OUT=$(@D) $(PIN) $(SYNTH_TOOL) $(SYNTH_SCRIPT))

$(FLOORPLAN): $(BUILD)/hash/floorplan.sha
	$(call run_stage,$(@D),floorplan.log,env FLOW_NETLIST=$(NETLIST) FLOW_SDC=$(SDC_FULL) FLOW_OUT=$(@D) $(PIN) $(PNR_TOOL) flow/floorplan.tcl)

$(SCAN): $(BUILD)/hash/scan.sha
	$(call run_stage,$(@D),scan.log,env FLOW_IN=$(FLOORPLAN) FLOW_OUT=$(@D) $(PIN) $(PNR_TOOL) flow/scan_swap.tcl)

$(GRID): $(BUILD)/hash/grid.sha
	$(call run_stage,$(@D),grid.log,env FLOW_IN=$(SCAN) FLOW_OUT=$(@D) $(PIN) $(PNR_TOOL) flow/power_grid.tcl)

$(PLACE): $(BUILD)/hash/place.sha
	$(call run_stage,$(@D),place.log,env FLOW_IN=$(GRID) FLOW_SDC=$(SDC_FULL) FLOW_OUT=$(@D) $(PIN) $(PNR_TOOL) flow/place.tcl)

# ------------------------------------------------------------------ checks of the placed design

$(BUILD)/place/modes.rpt: $(BUILD)/hash/modes.sha
	@rm -f $@
	@for pair in func_full:$(SDC_FULL) func_half:$(SDC_HALF) scan:$(SDC_SCAN); do \
	    mode=$${pair%%:*}; sdc=$${pair#*:}; \
	    mkdir -p $(BUILD)/place/$$mode; \
	    env FLOW_IN=$(PLACE) FLOW_SDC=$$sdc FLOW_MODE=$$mode FLOW_OUT=$(BUILD)/place/$$mode \
	        $(PIN) $(PNR_TOOL) flow/report_modes.tcl > $(BUILD)/place/$$mode/timing.log 2>&1 \
	        || { tail -n 30 $(BUILD)/place/$$mode/timing.log; exit 1; }; \
	    cat $(BUILD)/place/$$mode/timing.rpt >> $@.new; \
	done
	@mv $@.new $@
	@cat $@

# The overflow table of the global route is the figure that counts.
$(BUILD)/place/congestion.rpt: $(BUILD)/hash/congestion.sha
	$(call run_stage,$(BUILD)/place/route,congestion.log,env FLOW_IN=$(PLACE) FLOW_OUT=$(BUILD)/place/route $(PIN) $(PNR_TOOL) flow/congestion.tcl)
	@grep -E "^(Layer|-|M[0-9]|Total)|GRT-9038" $(BUILD)/place/route/congestion.log > $@.new || { echo "no overflow table in the global route log"; exit 1; }
	python3 scripts/layout_picture.py $(BUILD)/place/$(DESIGN).def $(BUILD)/place/route/route.guide $(BUILD)/place/congestion.png >> $@.new
	@mv $@.new $@
	@cat $@

check-floorplan: $(PLACE)
	@env CHECK_DB=$(PLACE) CHECK_SDC=$(SDC_FULL) $(PIN) $(PNR_TOOL) scripts/check_floorplan.tcl \
	    > $(BUILD)/place/check_floorplan.log 2>&1; status=$$?; \
	grep -E "^(check|PASS|FAIL)" $(BUILD)/place/check_floorplan.log; \
	if [ $$status -ne 0 ] || ! grep -q "^PASS" $(BUILD)/place/check_floorplan.log; then tail -n 20 $(BUILD)/place/check_floorplan.log; exit 1; fi

# ------------------------------------------------------------------ model and pictures

model:
	$(MAKE) -C model

picture: $(PICTURE)

$(PICTURE): $(PLACE)
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/place/$(DESIGN).def PICTURE_PNG=$@ \
	    $(PIN) $(PICTURE_TOOL) scripts/layout_picture.tcl > $(BUILD)/place/picture.log 2>&1

clean:
	rm -rf $(BUILD)

FORCE:
