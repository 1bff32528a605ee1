# ==============================================================================
# Makefile
# Implementation flow of frejus_ftx, synthesis to GDS and views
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
CTS         := $(BUILD)/cts/$(DESIGN).odb
GROUTE      := $(BUILD)/groute/$(DESIGN).odb
ROUTE       := $(BUILD)/route/$(DESIGN).odb
ECO         := $(BUILD)/eco/$(DESIGN).odb
ROOT        := $(BUILD)/root/$(DESIGN).odb
FINAL       := $(BUILD)/final/$(DESIGN).odb
GDS         := $(BUILD)/final/$(DESIGN).gds
VIEWS       := $(BUILD)/views
PICTURE     := doc/images/$(DESIGN)_placed.png
ROUTED_PICTURE := doc/images/$(DESIGN)_routed.png
CONGESTION_PICTURE := doc/images/$(DESIGN)_congestion.png
CORNERS     := SS TT FF
LIBERTY_MODES := func_full func_half
LIBERTY     := $(foreach mode,$(LIBERTY_MODES),$(foreach corner,$(CORNERS),$(VIEWS)/$(DESIGN)_$(mode)_$(corner).lib))
VIEW_FILES  := $(VIEWS)/$(DESIGN).lef $(LIBERTY) $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).def $(VIEWS)/$(DESIGN).odb

.PHONY: all flow synth floorplan scan grid place cts groute route eco root final gds views \
        model picture drop-map drop-map-budget check-floorplan clean FORCE
.DELETE_ON_ERROR:
.PRECIOUS: $(BUILD)/hash/%-report.sha

all: flow
flow: views
synth: $(NETLIST)
floorplan: $(GRID)
scan: $(SCAN)
grid: $(GRID)
place: $(PLACE) $(PLACE_CHECKS)
cts: $(CTS) $(BUILD)/cts/stage.rpt
groute: $(GROUTE) $(BUILD)/groute/stage.rpt
route: $(ROUTE) $(BUILD)/route/stage.rpt
eco: $(ECO) $(BUILD)/eco/stage.rpt
root: $(ROOT)
final: $(FINAL) $(BUILD)/final/stage.rpt
gds: $(GDS)
views: $(VIEW_FILES)

# layouts of the cells for the GDS; the macros have abstract views alone,
# so their cells stay empty
PLATFORM_DIR    := $(FLOW_HOME)/platforms/asap7
GDS_LEFS        := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                   $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                   $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
GDS_CELLS       := $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
GDS_ALLOW_EMPTY := fake(regfile|ram7)_.*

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

$(BUILD)/hash/cts.sha: FORCE | $(PLACE)
	$(call hash_inputs,$(PLACE) $(SDC_FULL) $(SDC_HALF) $(SDC_SCAN) $(SDC_COMMON) flow/cts.tcl $(SETTINGS))

$(BUILD)/hash/groute.sha: FORCE | $(CTS)
	$(call hash_inputs,$(CTS) $(SDC_FULL) $(SDC_HALF) $(SDC_SCAN) $(SDC_COMMON) flow/groute.tcl flow/rail_stacks.tcl $(SETTINGS))

$(BUILD)/hash/route.sha: FORCE | $(GROUTE)
	$(call hash_inputs,$(GROUTE) $(SDC_FULL) $(SDC_COMMON) flow/route.tcl $(SETTINGS))

$(BUILD)/hash/eco.sha: FORCE | $(ROUTE)
	$(call hash_inputs,$(ROUTE) $(SDC_FULL) $(SDC_HALF) $(SDC_SCAN) $(SDC_COMMON) flow/eco.tcl flow/route_changes.tcl $(SETTINGS))

$(BUILD)/hash/root.sha: FORCE | $(ECO)
	$(call hash_inputs,$(ECO) $(SDC_FULL) $(SDC_COMMON) flow/root_masters.tcl flow/route_changes.tcl $(SETTINGS))

$(BUILD)/hash/final.sha: FORCE | $(ROOT)
	$(call hash_inputs,$(ROOT) flow/final.tcl $(SETTINGS))

$(BUILD)/hash/gds.sha: FORCE | $(FINAL)
	$(call hash_inputs,$(BUILD)/final/$(DESIGN).def flow/gds_merge.py tools/tools.mk)

$(BUILD)/hash/views.sha: FORCE | $(FINAL)
	$(call hash_inputs,$(FINAL) $(BUILD)/final/$(DESIGN).spef $(SDC_FULL) $(SDC_HALF) $(SDC_SCAN) $(SDC_COMMON) flow/views.tcl flow/liberty.tcl $(SETTINGS))

$(BUILD)/hash/%-report.sha: FORCE | $(BUILD)/%/$(DESIGN).odb
	$(call hash_inputs,$(BUILD)/$*/$(DESIGN).odb $(SDC_FULL) $(SDC_HALF) $(SDC_SCAN) $(SDC_COMMON) flow/report_stage.tcl $(SETTINGS))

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

$(CTS): $(BUILD)/hash/cts.sha
	$(call run_stage,$(@D),cts.log,env FLOW_IN=$(PLACE) FLOW_SDC=$(SDC_FULL) FLOW_OUT=$(@D) $(PIN) $(PNR_TOOL) flow/cts.tcl)

$(GROUTE): $(BUILD)/hash/groute.sha
	$(call run_stage,$(@D),groute.log,env FLOW_IN=$(CTS) FLOW_OUT=$(@D) $(PIN) $(PNR_TOOL) flow/groute.tcl)
	@{ grep -E "GRT-9038|GRT-0018" $(@D)/groute.log; sed -n '/^Layer  *Resource/,/^Total/p' $(@D)/groute.log; } > $(@D)/congestion.rpt
	@grep -q "^Total" $(@D)/congestion.rpt || { echo "no overflow table in the global route log"; exit 1; }
	python3 scripts/layout_picture.py $(@D)/$(DESIGN).def $(@D)/route.guide $(@D)/congestion.png >> $(@D)/congestion.rpt

$(ROUTE): $(BUILD)/hash/route.sha
	$(call run_stage,$(@D),route.log,env FLOW_IN=$(GROUTE) FLOW_OUT=$(@D) $(PIN) $(PNR_TOOL) flow/route.tcl)

# The ECO's repairs time the nets they change on estimated wires, which
# read 10.7 ps better than the extracted ones on the RAM inputs of R19, so a
# second round starts from the first round's extracted wires.
$(ECO): $(BUILD)/hash/eco.sha
	$(call run_stage,$(@D)/first,eco.log,env FLOW_IN=$(ROUTE) FLOW_SPEF=$(BUILD)/route/$(DESIGN).spef FLOW_OUT=$(@D)/first $(PIN) $(PNR_TOOL) flow/eco.tcl)
	$(call run_stage,$(@D),eco.log,env FLOW_IN=$(@D)/first/$(DESIGN).odb FLOW_SPEF=$(@D)/first/$(DESIGN).spef FLOW_OUT=$(@D) $(PIN) $(PNR_TOOL) flow/eco.tcl)

$(ROOT): $(BUILD)/hash/root.sha
	$(call run_stage,$(@D),root.log,env FLOW_IN=$(ECO) FLOW_SPEF=$(BUILD)/eco/$(DESIGN).spef FLOW_OUT=$(@D) $(PIN) $(PNR_TOOL) flow/root_masters.tcl)

$(FINAL): $(BUILD)/hash/final.sha
	$(call run_stage,$(@D),final.log,env FLOW_IN=$(ROOT) FLOW_SPEF=$(BUILD)/root/$(DESIGN).spef FLOW_OUT=$(@D) $(PIN) $(PNR_TOOL) flow/final.tcl)

$(GDS): $(BUILD)/hash/gds.sha
	$(call run_stage,$(@D),gds.log,$(PIN) $(GDS_TOOL) flow/gds_merge.py --def $(BUILD)/final/$(DESIGN).def \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --top $(DESIGN) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	    --lef $(GDS_LEFS) --gds $(GDS_CELLS) --out $@)

# ------------------------------------------------------------------ reports of each stage

# Each mode at each corner in a session of its own, six at once on one
# thread each; the routed stages read the extracted parasitics.
parasitics_of = $(if $(filter place cts,$(1)),placement,$(if $(filter groute,$(1)),global_routing,extracted))

$(BUILD)/%/stage.rpt: $(BUILD)/hash/%-report.sha
	@mkdir -p $(@D)/report
	@failed=0; jobs=""; \
	for mode in func_full func_half scan; do \
	    for corner in slow fast; do \
	        env FLOW_IN=$(@D)/$(DESIGN).odb FLOW_MODE=$$mode FLOW_CORNER=$$corner FLOW_THREADS=1 \
	            FLOW_PARASITICS=$(call parasitics_of,$*) FLOW_SPEF=$(@D)/$(DESIGN).spef FLOW_OUT=$(@D)/report \
	            $(PIN) $(PNR_TOOL) flow/report_stage.tcl > $(@D)/report/$${mode}_$$corner.log 2>&1 & \
	        jobs="$$jobs $$!"; \
	    done; \
	done; \
	for job in $$jobs; do wait $$job || failed=1; done; \
	if [ $$failed -ne 0 ]; then grep -h -m 3 -i error $(@D)/report/*.log; echo "report of $* failed"; exit 1; fi
	@cat $(@D)/report/summary_*_slow.txt $(@D)/report/summary_*_fast.txt > $@
	@cat $@

# ------------------------------------------------------------------ hand-off views

# Layout views come from one session, and each timing view from a session
# of its own for one mode and corner. Every view reads the parasitics
# extracted after the ECO.
VIEW_MODES  := func_full func_half scan
VIEW_LAYOUT := $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef $(VIEWS)/$(DESIGN)_pins.txt
VIEW_SDC    := $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc)
FINAL_SPEF  := $(BUILD)/final/$(DESIGN).spef
LIBERTY_SDC := $(VIEWS)/liberty_sdc

views: $(VIEW_LAYOUT) $(VIEW_SDC)

$(VIEW_LAYOUT) &: $(BUILD)/hash/views.sha
	$(call run_stage,$(VIEWS),views.log,env FLOW_IN=$(FINAL) FLOW_SPEF=$(FINAL_SPEF) FLOW_OUT=$(VIEWS) $(PIN) $(PNR_TOOL) flow/views.tcl)

# constraints of each mode, port delays at the slow corner's mean arrival
$(VIEWS)/$(DESIGN)_%.sdc: $(BUILD)/hash/views.sha
	$(call run_stage,$(@D),sdc_$*.log,env FLOW_IN=$(FINAL) FLOW_SPEF=$(FINAL_SPEF) FLOW_SDC=constraints/$(DESIGN)_$*.sdc FLOW_CORNER=SS FLOW_OUT_FILE=$@ $(PIN) $(PNR_TOOL) flow/liberty.tcl)

# Liberty is written from constraints without the driving cells, which a
# timing view would count into every arc. The mode's file sources the
# common one from its own folder, so both are copied; a driving cell left
# in either, a continued line for one, fails the copy.
$(LIBERTY_SDC)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@.new
	@if grep -n -E 'driving_cell|-lib_cell' $@.new; then echo "driving cell left in $@"; rm -f $@.new; exit 1; fi
	@mv $@.new $@

# one view a mode and corner, the stem being MODE_CORNER
view_corner = $(lastword $(subst _, ,$(1)))
view_mode   = $(patsubst %_$(call view_corner,$(1)),%,$(1))

$(VIEWS)/$(DESIGN)_%.lib: $(BUILD)/hash/views.sha $(LIBERTY_SDC)/$(DESIGN)_common.sdc \
        $(foreach mode,$(LIBERTY_MODES),$(LIBERTY_SDC)/$(DESIGN)_$(mode).sdc)
	$(call run_stage,$(@D),liberty_$*.log,env FLOW_IN=$(FINAL) FLOW_SPEF=$(FINAL_SPEF) \
	    FLOW_SDC=$(LIBERTY_SDC)/$(DESIGN)_$(call view_mode,$*).sdc FLOW_CORNER=$(call view_corner,$*) \
	    FLOW_OUT_FILE=$@ $(PIN) $(PNR_TOOL) flow/liberty.tcl)

# routed database, its DEF and the GDS, as the final stage wrote them
$(VIEWS)/$(DESIGN).gds: $(GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN).def $(VIEWS)/$(DESIGN).odb: $(VIEWS)/$(DESIGN).%: $(BUILD)/final/$(DESIGN).%
	@mkdir -p $(@D)
	cp $< $@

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

picture: $(PICTURE) $(ROUTED_PICTURE) $(CONGESTION_PICTURE)

# drop map of each rail from a sign-off run's voltage files, at the
# specification's 0.63 V and the fixed die
DROP_RUN ?= build/signoff/$(DESIGN)

drop-map:
	python3 scripts/drop_map.py $(DROP_RUN)/ir/VDD.voltage.csv doc/images/$(DESIGN)_drop_vdd.png \
	    --net VDD --supply 0.63 --die 453.546 100.980
	python3 scripts/drop_map.py $(DROP_RUN)/ir/VSS.voltage.csv doc/images/$(DESIGN)_drop_vss.png \
	    --net VSS --supply 0.63 --die 453.546 100.980

# the same maps from the drop report's count at the specification's macro
# powers (make report-drop-budget)
DROP_BUDGET_RUN ?= build/checks/drop_budget/requirement

drop-map-budget:
	python3 scripts/drop_map.py $(DROP_BUDGET_RUN)/VDD.csv doc/images/$(DESIGN)_drop_vdd_budget.png \
	    --net VDD --supply 0.63 --die 453.546 100.980
	python3 scripts/drop_map.py $(DROP_BUDGET_RUN)/VSS.csv doc/images/$(DESIGN)_drop_vss_budget.png \
	    --net VSS --supply 0.63 --die 453.546 100.980

# Pictures are drawn at full detail and averaged down to half the width,
# which keeps each file small.
# The picture tool's DEF reader refuses a soft partial blockage, so the
# placed DEF is drawn without its blockages.
$(PICTURE): $(PLACE)
	@mkdir -p $(@D)
	sed '/^BLOCKAGES/,/^END BLOCKAGES/d' $(BUILD)/place/$(DESIGN).def > $(BUILD)/place/picture.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/place/picture.def PICTURE_PNG=$(BUILD)/place/picture.png \
	    $(PIN) $(PICTURE_TOOL) scripts/layout_picture.tcl > $(BUILD)/place/picture.log 2>&1
	python3 scripts/layout_picture.py --shrink $(BUILD)/place/picture.png $@ 2

$(ROUTED_PICTURE): $(FINAL)
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/final/$(DESIGN).def PICTURE_PNG=$(BUILD)/final/picture.png \
	    PICTURE_LAYERS="M6 M7" $(PIN) $(PICTURE_TOOL) scripts/layout_picture.tcl > $(BUILD)/final/picture.log 2>&1
	python3 scripts/layout_picture.py --shrink $(BUILD)/final/picture.png $@ 2

# The congestion map of the global route, drawn by its stage
$(CONGESTION_PICTURE): $(GROUTE)
	@mkdir -p $(@D)
	cp $(BUILD)/groute/congestion.png $@

clean:
	rm -rf $(BUILD)

FORCE:

include scripts/checks.mk

# ------------------------------------------------------------------ sign-off

# Everything from nothing: every stage to the GDS and the views, the
# project's own checks, then the whole sign-off, whose figures are recorded
# in runs/signoff.csv. It needs about 36 GB and runs outside CI. The
# configuration names the files of build/flow, so the build is put there.
# A failed stage stops it, since nothing after it can be judged; a failed
# check still lets the sign-off run, and fails the target at the end.
SIGNOFF_BUILD  := build/flow
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_JOBS   ?= 4

.PHONY: signoff

signoff:
	$(MAKE) clean BUILD=$(SIGNOFF_BUILD)
	$(MAKE) views gds BUILD=$(SIGNOFF_BUILD)
	$(MAKE) -k checks BUILD=$(SIGNOFF_BUILD) || touch $(SIGNOFF_BUILD)/checks.failed
	$(PIN) signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record
	@if [ -e $(SIGNOFF_BUILD)/checks.failed ]; then echo "the project's own checks failed, see above"; exit 1; fi
