# ==============================================================================
# checks.mk
# Make targets of the project's own check scripts
# ==============================================================================

include tools/checks.mk

CHECK_BUILD   ?= build/checks
CHECK_CPUS    ?= 12-14
CHECK_THREADS ?= 3
CHECK_PIN     := taskset -c $(CHECK_CPUS)
CHECK_LAYOUT  := timeout 1200 $(CHECK_PIN) $(PNR_TOOL)
CHECK_CHAINS  := $(BUILD)/place/scan_chains.txt
CHECK_SYNTH   := $(BUILD)/synth/$(DESIGN).v

export CHECK_SIMULATOR CHECK_SIMULATOR_NETLIST

.PHONY: checks check-scan-shift check-reset-unknown check-slvt check-clock-tree check-equivalence \
        check-ram-gates checks-bad-inputs

checks: check-scan-shift check-reset-unknown check-slvt check-clock-tree check-equivalence check-rate-change \
        check-ram-gates report-drop-budget

# ------------------------------------------------------------------ netlist of the last stage

# Each target finds the furthest current stage itself, since the flow
# may move on between two checks.
define last_netlist
	db=$$(scripts/last_database.sh $(BUILD) $(DESIGN)) || exit 1; \
	stage=$$(basename $$(dirname $$db)); \
	netlist=$(CHECK_BUILD)/netlist/$$stage.v; \
	mkdir -p $(CHECK_BUILD)/netlist; \
	env CHECK_DB=$$db CHECK_NETLIST=$$netlist $(CHECK_LAYOUT) scripts/write_netlist.tcl \
	    > $(CHECK_BUILD)/netlist/$$stage.log 2>&1 \
	    || { tail -n 5 $(CHECK_BUILD)/netlist/$$stage.log; echo "FAIL $(1): no netlist from $$db"; exit 1; }
endef

# ------------------------------------------------------------------ checks

check-scan-shift:
	@$(call last_netlist,check_scan_shift); \
	$(CHECK_PIN) python3 scripts/check_scan_shift.py $$netlist $(CHECK_CHAINS) $(CHECK_BUILD)/scan_shift

check-reset-unknown:
	@$(call last_netlist,check_reset_unknown); \
	$(CHECK_PIN) python3 scripts/check_reset_unknown.py $(CHECK_BUILD)/reset_unknown --design $(DESIGN_JSON) \
	    --netlist synth=$(CHECK_SYNTH) --netlist $$stage=$$netlist

check-slvt:
	@db=$$(scripts/last_database.sh $(BUILD) $(DESIGN)) || exit 1; \
	mkdir -p $(CHECK_BUILD); \
	env CHECK_DB=$$db $(CHECK_LAYOUT) scripts/check_slvt_share.tcl > $(CHECK_BUILD)/slvt.log 2>&1; status=$$?; \
	echo "check_slvt_share on $$db"; \
	grep -E "^(PASS|FAIL)" $(CHECK_BUILD)/slvt.log || { tail -n 5 $(CHECK_BUILD)/slvt.log; echo "FAIL check_slvt_share: no verdict"; exit 1; }; \
	[ $$status -eq 0 ] && grep -q "^PASS" $(CHECK_BUILD)/slvt.log

# One session a mode, each with its own constraints. Routed stages read
# their extracted parasitics where the flow wrote them.
check-clock-tree:
	@db=$$(scripts/last_database.sh $(BUILD) $(DESIGN)) || exit 1; \
	stage=$$(basename $$(dirname $$db)); \
	spef=$$(dirname $$db)/$(DESIGN).spef; \
	case $$stage in \
	    place|cts) parasitics=placement ;; \
	    *)         parasitics=global_routing ;; \
	esac; \
	[ -s $$spef ] && parasitics=spef; \
	mkdir -p $(CHECK_BUILD)/clock_tree; \
	echo "check_clock_tree on $$db with $$parasitics parasitics"; \
	failed=0; \
	for mode in func_full func_half; do \
	    log=$(CHECK_BUILD)/clock_tree/$$mode.log; \
	    env CHECK_DB=$$db CHECK_MODE=$$mode CHECK_PARASITICS=$$parasitics CHECK_SPEF=$$spef \
	        $(CHECK_LAYOUT) scripts/check_clock_tree.tcl > $$log 2>&1; status=$$?; \
	    grep -E "^(check|PASS|FAIL)" $$log; \
	    if [ $$status -ne 0 ] || ! grep -q "^PASS" $$log; then \
	        grep -q "^FAIL" $$log || { tail -n 5 $$log; echo "FAIL check_clock_tree $$mode: no verdict"; }; \
	        failed=1; \
	    fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "PASS check_clock_tree"; else echo "FAIL check_clock_tree"; exit 1; fi

# Each macro clock pin must be reached from a clock gate of its own through
# buffers alone, with the gate's enable check met: setup at SS, hold at FF,
# each corner in a session of its own.
check-ram-gates:
	@db=$$(scripts/last_database.sh $(BUILD) $(DESIGN)) || exit 1; \
	spef=$$(dirname $$db)/$(DESIGN).spef; \
	[ -s $$spef ] || spef=; \
	mkdir -p $(CHECK_BUILD)/ram_gates; \
	echo "check_ram_gates on $$db"; \
	for corner in SS FF; do \
	    env CHECK_DB=$$db CHECK_SPEF=$$spef CHECK_CORNER=$$corner CHECK_OUT=$(CHECK_BUILD)/ram_gates/$$corner.txt \
	        $(CHECK_LAYOUT) scripts/report_ram_gates.tcl > $(CHECK_BUILD)/ram_gates/$$corner.log 2>&1 \
	        || { tail -n 5 $(CHECK_BUILD)/ram_gates/$$corner.log; echo "FAIL check_ram_gates: no report at $$corner"; exit 1; }; \
	    grep -q "^done" $(CHECK_BUILD)/ram_gates/$$corner.txt || { echo "FAIL check_ram_gates: report at $$corner not complete"; exit 1; }; \
	done; \
	cat $(CHECK_BUILD)/ram_gates/SS.txt; \
	python3 scripts/ram_gate_summary.py $(CHECK_BUILD)/ram_gates/SS.txt $(CHECK_BUILD)/ram_gates/FF.txt

check-equivalence:
	@$(call last_netlist,check_equivalence); \
	echo "check_equivalence on $$netlist"; \
	EQUIV_THREADS=$(CHECK_THREADS) $(CHECK_PIN) $(CHECK_EQUIVALENCE) $$netlist $(BUILD)/synth/stages \
	    $(CHECK_BUILD)/equivalence $(DESIGN_JSON)

# ------------------------------------------------------------------ bad inputs

# Each check on an input made wrong on purpose; the target passes only when
# every one of them fails.
BAD := $(CHECK_BUILD)/bad

checks-bad-inputs:
	@mkdir -p $(BAD); failed_as_expected=0; \
	$(call last_netlist,checks_bad_inputs); \
	python3 tests/cases/scan_bad_inputs.py $$netlist $(CHECK_CHAINS) $(BAD)/scan_chains_corrupt.txt $(BAD)/flop_removed.v; \
	expect_fail() { name=$$1; shift; echo "=== $$name"; if "$$@" > $(BAD)/$$name.log 2>&1; then \
	        echo "bad input $$name PASSED the check"; else grep -E "^(FAIL|PASS)" $(BAD)/$$name.log | tail -n 3; \
	        failed_as_expected=$$((failed_as_expected + 1)); fi; }; \
	expect_fail scan_chain_order $(CHECK_PIN) python3 scripts/check_scan_shift.py $$netlist $(BAD)/scan_chains_corrupt.txt $(BAD)/scan1; \
	expect_fail scan_flop_removed $(CHECK_PIN) python3 scripts/check_scan_shift.py $(BAD)/flop_removed.v $(CHECK_CHAINS) $(BAD)/scan2; \
	expect_fail reset_forced_unknown $(CHECK_PIN) python3 scripts/check_reset_unknown.py $(BAD)/reset --design $(DESIGN_JSON) \
	    --netlist $$stage=$$netlist --extra tests/cases/reset_unknown_force_x.sv; \
	env CASE_DB_IN=$$db CASE_DB_OUT=$(BAD)/slvt_heavy.odb $(CHECK_LAYOUT) tests/cases/slvt_heavy.tcl > $(BAD)/slvt_heavy_make.log 2>&1; \
	expect_fail slvt_heavy env CHECK_DB=$(BAD)/slvt_heavy.odb $(CHECK_LAYOUT) scripts/check_slvt_share.tcl; \
	expect_fail clock_tree_on_placed env CHECK_DB=$(BUILD)/place/$(DESIGN).odb CHECK_MODE=func_full CHECK_PARASITICS=placement \
	    $(CHECK_LAYOUT) scripts/check_clock_tree.tcl; \
	python3 tests/cases/equivalence_bad_netlist.py $$netlist $(BAD)/gate_changed.v; \
	expect_fail equivalence_gate_changed env EQUIV_THREADS=$(CHECK_THREADS) $(CHECK_PIN) $(CHECK_EQUIVALENCE) \
	    $(BAD)/gate_changed.v $(BUILD)/synth/stages $(BAD)/equivalence $(DESIGN_JSON); \
	echo "checks_bad_inputs: $$failed_as_expected of 6 bad inputs failed their check"; \
	[ $$failed_as_expected -eq 6 ]

# ------------------------------------------------------------------ rate-change netlist run

.PHONY: check-rate-change check-rate-change-sdf check-rate-change-sdf-ss check-rate-change-sdf-ff \
        checks-bad-inputs-rate-change checks-bad-inputs-rate-change-sdf-ss checks-bad-inputs-rate-change-sdf-ff

check-rate-change:
	@$(call last_netlist,check_rate_change); \
	$(CHECK_PIN) tests/rate_change/run_rate_change.sh $$netlist $(CHECK_BUILD)/rate_change

# ------------------------------------------------------------------ rate-change run with routed delays

# One copy of the last routed database and its parasitics serves both
# corners: the netlist and each corner's delays are written from it, one
# corner a session. The slow corner takes each arc's late delay, the fast
# corner its early one.
RATE_CHANGE_SDF     := $(CHECK_BUILD)/rate_change_sdf
RATE_CHANGE_LAYOUT  := $(RATE_CHANGE_SDF)/layout
RATE_CHANGE_MACROS  := fakeregfile_128x64,fakeram7_256x256
RATE_CHANGE_SCOPE   := tb_rate_change.dut
RATE_CHANGE_TIMEOUT ?= 5400
RATE_CHANGE_BAD_CHANGES ?= 4
rate_change_value = $(if $(filter SS,$(1)),max,min)

# layout copy, netlist and the corner's delays, into $$netlist and $$sdf
define rate_change_layout
	db=$$(scripts/last_database.sh $(BUILD) $(DESIGN)) || exit 1; \
	stage=$$(basename $$(dirname $$db)); \
	case $$stage in route|eco|root|final) ;; *) echo "RATE CHANGE FAIL: $$db is not routed"; exit 1 ;; esac; \
	spef=$$(dirname $$db)/$(DESIGN).spef; \
	[ -s $$spef ] || { echo "RATE CHANGE FAIL: no extracted parasitics $$spef"; exit 1; }; \
	mkdir -p $(RATE_CHANGE_LAYOUT); \
	copy=$(RATE_CHANGE_LAYOUT)/$(DESIGN).odb; \
	if [ ! -s $$copy ] || [ $$db -nt $$copy ] || [ $$spef -nt $(RATE_CHANGE_LAYOUT)/$(DESIGN).spef ]; then \
	    rm -f $(RATE_CHANGE_LAYOUT)/*; \
	    cp -p $$db $$copy && cp -p $$spef $(RATE_CHANGE_LAYOUT)/$(DESIGN).spef || exit 1; \
	    echo "$$db" > $(RATE_CHANGE_LAYOUT)/source.txt; \
	fi; \
	echo "layout $$(cat $(RATE_CHANGE_LAYOUT)/source.txt), sha256 $$(sha256sum < $$copy | cut -c1-12), commit $$(git rev-parse --short HEAD)"; \
	netlist=$(RATE_CHANGE_LAYOUT)/$(DESIGN).v; \
	if [ ! -s $$netlist ]; then \
	    env CHECK_DB=$$copy CHECK_NETLIST=$$netlist $(CHECK_LAYOUT) scripts/write_netlist.tcl \
	        > $(RATE_CHANGE_LAYOUT)/netlist.log 2>&1 \
	        || { tail -n 5 $(RATE_CHANGE_LAYOUT)/netlist.log; echo "RATE CHANGE FAIL: no netlist from $$copy"; exit 1; }; \
	fi; \
	sdf=$(RATE_CHANGE_LAYOUT)/$(DESIGN)_$(1).sdf; \
	if [ ! -s $$sdf ]; then \
	    env CHECK_DB=$$copy CHECK_SPEF=$(RATE_CHANGE_LAYOUT)/$(DESIGN).spef CHECK_CORNER=$(1) CHECK_SDF=$$sdf \
	        CHECK_THREADS=$(CHECK_THREADS) $(CHECK_LAYOUT) tests/rate_change/write_sdf.tcl > $(RATE_CHANGE_LAYOUT)/sdf_$(1).log 2>&1 \
	        || { rm -f $$sdf; tail -n 5 $(RATE_CHANGE_LAYOUT)/sdf_$(1).log; echo "RATE CHANGE FAIL: no $(1) delays from $$copy"; exit 1; }; \
	fi
endef

# one annotated run: corner, output folder, plusargs
define rate_change_annotated
	out=$(2); mkdir -p $$out; \
	env RATE_CHANGE_TIMING="$(call CHECK_SIMULATOR_SDF,$$sdf,$(call rate_change_value,$(1)),$(RATE_CHANGE_SCOPE),$(RATE_CHANGE_MACROS),$$out/timing_checks.txt)" \
	    RATE_CHANGE_CHECK_REPORT=$$out/timing_checks.txt RATE_CHANGE_TIMEOUT=$(RATE_CHANGE_TIMEOUT) CHECK_ANNOTATION=$(CHECK_ANNOTATION) \
	    $(CHECK_PIN) tests/rate_change/run_rate_change.sh $$netlist $$out $(3)
endef

# both corners, the fast one also when the slow one fails
check-rate-change-sdf:
	@$(MAKE) --no-print-directory check-rate-change-sdf-ss; slow=$$?; \
	$(MAKE) --no-print-directory check-rate-change-sdf-ff; fast=$$?; \
	echo "check_rate_change_sdf: SS $$([ $$slow -eq 0 ] && echo pass || echo fail), FF $$([ $$fast -eq 0 ] && echo pass || echo fail)"; \
	[ $$slow -eq 0 ] && [ $$fast -eq 0 ]

check-rate-change-sdf-ss check-rate-change-sdf-ff: check-rate-change-sdf-%:
	@corner=$(if $(filter ss,$*),SS,FF); \
	$(call rate_change_layout,$(if $(filter ss,$*),SS,FF)); \
	$(call rate_change_annotated,$(if $(filter ss,$*),SS,FF),$(RATE_CHANGE_SDF)/$$corner,)

# ------------------------------------------------------------------ duty cycle at the link root

# Static timing of the full-rate path to the link root at SS and FF on the
# routed database: the falling edge's lag behind the rising one, and what
# every other master of each cell on the path would give. A report, not a
# check: it fails only when it cannot run.
.PHONY: report-root-duty

report-root-duty:
	@db=$$(scripts/last_database.sh $(BUILD) $(DESIGN)) || exit 1; \
	spef=$$(dirname $$db)/$(DESIGN).spef; \
	[ -s $$spef ] || { echo "report_root_duty: $$db has no extracted wires"; exit 1; }; \
	mkdir -p $(CHECK_BUILD)/root_duty; \
	for corner in SS FF; do \
	    env CHECK_DB=$$db CHECK_SPEF=$$spef CHECK_CORNER=$$corner $(CHECK_LAYOUT) scripts/report_root_duty.tcl \
	        > $(CHECK_BUILD)/root_duty/$$corner.log 2>&1 || { tail -n 20 $(CHECK_BUILD)/root_duty/$$corner.log; exit 1; }; \
	    grep -q "^smallest difference" $(CHECK_BUILD)/root_duty/$$corner.log || \
	        { echo "report_root_duty: no result at $$corner"; exit 1; }; \
	    sed -n '/^corner /,$$p' $(CHECK_BUILD)/root_duty/$$corner.log > $(CHECK_BUILD)/root_duty/$$corner.txt; \
	    grep -E "^(corner|root|smallest|kept)" $(CHECK_BUILD)/root_duty/$$corner.txt; \
	done

# ------------------------------------------------------------------ corners mixed in one session

# The slack of the last routed database by capturing clock, as the flow's
# repair sessions see it (all modes and both corners loaded at once) and as
# the sign-off sees it (one mode and corner a session), side by side.
.PHONY: report-scene-mix

SCENE_MIX := $(CHECK_BUILD)/scene_mix

report-scene-mix:
	@db=$$(scripts/last_database.sh $(BUILD) $(DESIGN)) || exit 1; \
	spef=$$(dirname $$db)/$(DESIGN).spef; \
	[ -s $$spef ] || { echo "report_scene_mix: $$db has no extracted wires"; exit 1; }; \
	rm -rf $(SCENE_MIX); mkdir -p $(SCENE_MIX); jobs=""; \
	env CHECK_DB=$$db CHECK_SPEF=$$spef CHECK_SESSION=mixed $(CHECK_LAYOUT) scripts/report_scene_mix.tcl \
	    > $(SCENE_MIX)/mixed.log 2>&1 & jobs="$$!"; \
	for mode in func_full func_half scan; do for role in slow fast; do \
	    env CHECK_DB=$$db CHECK_SPEF=$$spef CHECK_SESSION=alone CHECK_MODE=$$mode CHECK_ROLE=$$role \
	        $(CHECK_LAYOUT) scripts/report_scene_mix.tcl > $(SCENE_MIX)/$${mode}_$$role.log 2>&1 & jobs="$$jobs $$!"; \
	done; done; \
	failed=0; for job in $$jobs; do wait $$job || failed=1; done; \
	for log in $(SCENE_MIX)/*.log; do \
	    grep -q "^done" $$log || { tail -n 10 $$log; echo "report_scene_mix: no result in $$log"; failed=1; }; \
	done; \
	[ $$failed -eq 0 ] || { echo "report_scene_mix: a session failed"; exit 1; }; \
	grep -h "^slack " $(SCENE_MIX)/mixed.log > $(SCENE_MIX)/mixed.txt; \
	grep -h "^slack " $(SCENE_MIX)/func_*.log $(SCENE_MIX)/scan_*.log > $(SCENE_MIX)/alone.txt; \
	echo "report_scene_mix on $$db"; \
	python3 scripts/compare_scene_mix.py $(SCENE_MIX)/alone.txt $(SCENE_MIX)/mixed.txt > $(SCENE_MIX)/report.txt; \
	status=$$?; cat $(SCENE_MIX)/report.txt; exit $$status

# ------------------------------------------------------------------ drop with the macro powers of the requirements

# The static drop of the last routed database in the layout tool's own
# analysis, with the activity of the bench's workload run on its netlist,
# the sign-off configuration's window and bump feed points, and the macros
# counted two ways: at their Liberty power plus the requirements' figure,
# as the sign-off counts them, and at the requirements' figure alone. Since
# the RAM clocks are gated in the netlist, the workload's activity already
# holds only the enabled edges. The third count of the drop report scales
# the macros by the enabled share of their edges, an estimate for free
# clocks (DROP_COUNTS=... gated_plus_limit on an older layout), and would
# count the gating twice here.
#
# The count at the requirements' figure alone stands in for the sign-off's
# drop check, which adds the macro powers to the Liberty power and has no
# setting that replaces it: the target fails when any pin of either rail
# drops more than 3% of the slow corner's supply in that count, as well as
# on any session that fails or leaves no result.
.PHONY: report-drop-budget

DROP_BUDGET   := $(CHECK_BUILD)/drop_budget
DROP_CONFIG   := signoff/$(DESIGN).toml
DROP_SUPPLY_V := 0.63
DROP_LIMIT_PCT := 3
DROP_COUNTS   ?= liberty_plus_limit requirement
DROP_DECIDES  := requirement
DROP_WINDOW   = $(shell python3 -c 'import tomllib; p = tomllib.load(open("$(DROP_CONFIG)", "rb"))["power"]; print(int(p["from_ns"] * 1000), int(p["to_ns"] * 1000))')

report-drop-budget:
	@$(call last_netlist,report_drop_budget); \
	spef=$$(dirname $$db)/$(DESIGN).spef; \
	[ -s $$spef ] || { echo "report_drop_budget: $$db has no extracted wires"; exit 1; }; \
	set -- $(DROP_WINDOW); [ $$# -eq 2 ] || { echo "report_drop_budget: no power window in $(DROP_CONFIG)"; exit 1; }; \
	from_ps=$$1; to_ps=$$2; \
	mkdir -p $(DROP_BUDGET); \
	$(CHECK_PIN) python3 scripts/workload_vcd.py $$netlist $(DESIGN_JSON) $(DROP_BUDGET) || exit 1; \
	python3 scripts/drop_sources.py $(DROP_CONFIG) VDD $(DROP_SUPPLY_V) 0.48 $(DROP_BUDGET)/VDD.vsrc || exit 1; \
	python3 scripts/drop_sources.py $(DROP_CONFIG) VSS 0 0.48 $(DROP_BUDGET)/VSS.vsrc || exit 1; \
	$(CHECK_PIN) python3 scripts/ram_enable_duty.py $(DROP_BUDGET)/workload.vcd $$from_ps $$to_ps \
	    $(DROP_BUDGET)/macro_enables.tsv $(DROP_BUDGET)/macro_scale.tsv || exit 1; \
	jobs=""; for power in $(DROP_COUNTS); do \
	    out=$(DROP_BUDGET)/$$power; rm -rf $$out; mkdir -p $$out; \
	    env CHECK_DB=$$db CHECK_SPEF=$$spef CHECK_VCD=$(DROP_BUDGET)/workload.vcd CHECK_SCOPE=tb_frejus_ftx/dut \
	        CHECK_FROM_PS=$$from_ps CHECK_TO_PS=$$to_ps CHECK_VSRC_VDD=$(DROP_BUDGET)/VDD.vsrc \
	        CHECK_VSRC_VSS=$(DROP_BUDGET)/VSS.vsrc CHECK_OUT=$$out CHECK_MACRO_POWER=$$power CHECK_SUPPLY_V=$(DROP_SUPPLY_V) \
	        CHECK_MACRO_SCALE=$(DROP_BUDGET)/macro_scale.tsv \
	        $(CHECK_LAYOUT) scripts/report_drop_budget.tcl > $$out/report.log 2>&1 & jobs="$$jobs $$!"; \
	done; \
	failed=0; for job in $$jobs; do wait $$job || failed=1; done; \
	decided=0; over=0; \
	for power in $(DROP_COUNTS); do \
	    out=$(DROP_BUDGET)/$$power; \
	    grep -q "^done" $$out/report.log || { tail -n 20 $$out/report.log; echo "report_drop_budget: no result for $$power"; failed=1; continue; }; \
	    echo "=== macros at $$power"; \
	    grep -E "^(activity|power|sources|drop)[: ]" $$out/report.log; \
	    decide=""; [ $$power = $(DROP_DECIDES) ] && decide=--decide; \
	    for rail in VDD:$(DROP_SUPPLY_V) VSS:-$(DROP_SUPPLY_V); do \
	        python3 scripts/drop_summary.py $$out/$${rail%%:*}.csv $${rail#*:} $(DROP_LIMIT_PCT) $$decide; \
	        status=$$?; \
	        case $$status in 0) [ -n "$$decide" ] && decided=$$((decided + 1));; \
	            3) if [ -n "$$decide" ]; then decided=$$((decided + 1)); over=1; else failed=1; fi;; \
	            *) failed=1;; esac; \
	    done; \
	done; \
	[ $$failed -eq 0 ] || { echo "report_drop_budget: a session failed or left no result"; exit 1; }; \
	[ $$decided -eq 2 ] || { echo "report_drop_budget: no decision on both rails at $(DROP_DECIDES)"; exit 1; }; \
	if [ $$over -ne 0 ]; then echo "report_drop_budget: FAIL, a rail drops more than $(DROP_LIMIT_PCT)% with the macros at the requirements' powers"; exit 1; fi; \
	echo "report_drop_budget: PASS, both rails within $(DROP_LIMIT_PCT)% with the macros at the requirements' powers"

# How far the rail pieces of the queue RAM row reach from their stacks, on
# the last database of the flow
.PHONY: report-rail-cover

RAIL_COVER_UM := 2.16

report-rail-cover:
	@db=$$(scripts/last_database.sh $(BUILD) $(DESIGN)) || exit 1; \
	mkdir -p $(CHECK_BUILD)/rail_cover; \
	env CHECK_DB=$$db CHECK_COVER_UM=$(RAIL_COVER_UM) $(CHECK_LAYOUT) scripts/report_rail_cover.tcl \
	    > $(CHECK_BUILD)/rail_cover/report.log 2>&1 || { tail -n 20 $(CHECK_BUILD)/rail_cover/report.log; exit 1; }; \
	grep -q "^done" $(CHECK_BUILD)/rail_cover/report.log || { echo "report_rail_cover: no result"; exit 1; }; \
	echo "report_rail_cover on $$db"; grep "^cover " $(CHECK_BUILD)/rail_cover/report.log

# The drop of the last routed database with the queue RAM row's rail stacks
# copied to more straps (TRIAL_MODE cover or all), judged by the drop report
# at the requirements' macro powers before a grid is built
.PHONY: trial-rail-stacks

TRIAL_MODE := cover

trial-rail-stacks:
	@$(call last_netlist,trial_rail_stacks); \
	spef=$$(dirname $$db)/$(DESIGN).spef; \
	[ -s $$spef ] || { echo "trial_rail_stacks: $$db has no extracted wires"; exit 1; }; \
	[ -s $(DROP_BUDGET)/workload.vcd ] || { echo "trial_rail_stacks: run make report-drop-budget first"; exit 1; }; \
	set -- $(DROP_WINDOW); from_ps=$$1; to_ps=$$2; \
	out=$(CHECK_BUILD)/trial_rail_stacks; rm -rf $$out; mkdir -p $$out; \
	env TRIAL_MODE=$(TRIAL_MODE) TRIAL_COVER_UM=$(RAIL_COVER_UM) TRIAL_IN=$$db TRIAL_OUT=$$out/trial.odb \
	    $(CHECK_LAYOUT) scripts/trial_rail_stacks.tcl > $$out/trial.log 2>&1 || { tail -n 20 $$out/trial.log; exit 1; }; \
	grep "^rail stacks copied" $$out/trial.log; \
	env CHECK_DB=$$out/trial.odb CHECK_SPEF=$$spef CHECK_VCD=$(DROP_BUDGET)/workload.vcd CHECK_SCOPE=tb_frejus_ftx/dut \
	    CHECK_FROM_PS=$$from_ps CHECK_TO_PS=$$to_ps CHECK_VSRC_VDD=$(DROP_BUDGET)/VDD.vsrc \
	    CHECK_VSRC_VSS=$(DROP_BUDGET)/VSS.vsrc CHECK_OUT=$$out CHECK_MACRO_POWER=requirement CHECK_SUPPLY_V=$(DROP_SUPPLY_V) \
	    $(CHECK_LAYOUT) scripts/report_drop_budget.tcl > $$out/report.log 2>&1 || { tail -n 20 $$out/report.log; exit 1; }; \
	grep -q "^done" $$out/report.log || { echo "trial_rail_stacks: no drop result"; exit 1; }; \
	grep -E "^drop " $$out/report.log; \
	python3 scripts/drop_summary.py $$out/VDD.csv $(DROP_SUPPLY_V) $(DROP_LIMIT_PCT) && \
	python3 scripts/drop_summary.py $$out/VSS.csv -$(DROP_SUPPLY_V) $(DROP_LIMIT_PCT)

# Bad inputs of the drop report, on the folder that it left
.PHONY: checks-bad-inputs-drop-budget

checks-bad-inputs-drop-budget:
	@db=$$(scripts/last_database.sh $(BUILD) $(DESIGN)) || exit 1; \
	PNR_TOOL="$(CHECK_PIN) $(PNR_TOOL)" tests/cases/drop_budget_bad_inputs.sh $(DROP_BUDGET) $$db $$(dirname $$db)/$(DESIGN).spef

# ------------------------------------------------------------------ rate-change bad inputs

# Each fault must fail the run with its own message: a PHY that answers
# late, one corrupted half, a 100 ps glitch forced on the root, the half
# leg's gated clock forced on in a high phase, and, with delays only, a data
# pin turned over at its register's clock edge. A zero-delay run that claims
# delays and an SDF without the rate mux's output gate must fail too.
RATE_CHANGE_FAULTS := late_phy:without.a.flit corrupt:lost,.reordered.or.corrupted \
                      glitch:in.the.change.phase,.shorter.than enable_early:a.change.left.a.pulse

# With delays the full-rate clock's own pulses already miss the high phase
# (the record of the run says why), so both glitches must fail the check
# against the steady clock.
RATE_CHANGE_FAULTS_TIMED := late_phy:without.a.flit corrupt:lost,.reordered.or.corrupted \
                            glitch:a.change.left.a.pulse enable_early:a.change.left.a.pulse \
                            data_at_edge:timing-check.violations.outside

define rate_change_expect_fail
	fault=$${entry%%:*}; pattern=$$(echo $${entry#*:} | tr . ' '); \
	echo "=== $$fault"; \
	if ( $(1) ) > $(2)/$$fault.log 2>&1; then \
	    echo "bad input $$fault PASSED the run"; \
	elif ! grep -q "$$pattern" $(2)/$$fault.log; then \
	    echo "bad input $$fault failed without \"$$pattern\""; grep -E "FAIL" $(2)/$$fault.log | tail -n 2; \
	else \
	    grep -m1 "$$pattern" $(2)/$$fault.log; failed_as_expected=$$((failed_as_expected + 1)); \
	fi
endef

checks-bad-inputs-rate-change:
	@$(call last_netlist,checks_bad_inputs_rate_change); \
	bad=$(BAD)/rate_change; mkdir -p $$bad; failed_as_expected=0; count=0; \
	for entry in $(RATE_CHANGE_FAULTS); do \
	    count=$$((count + 1)); \
	    $(call rate_change_expect_fail,$(CHECK_PIN) tests/rate_change/run_rate_change.sh $$netlist $$bad/$${entry%%:*} +fault=$${entry%%:*},$$bad); \
	done; \
	entry=annotated_without_delays:the.delays.were.not.applied; count=$$((count + 1)); \
	$(call rate_change_expect_fail,$(CHECK_PIN) tests/rate_change/run_rate_change.sh $$netlist $$bad/$${entry%%:*} +annotated +changes=$(RATE_CHANGE_BAD_CHANGES),$$bad); \
	echo "checks_bad_inputs_rate_change: $$failed_as_expected of $$count bad inputs failed as they should"; \
	[ $$failed_as_expected -eq $$count ]

checks-bad-inputs-rate-change-sdf-ss checks-bad-inputs-rate-change-sdf-ff: checks-bad-inputs-rate-change-sdf-%:
	@corner=$(if $(filter ss,$*),SS,FF); \
	$(call rate_change_layout,$(if $(filter ss,$*),SS,FF)); \
	bad=$(BAD)/rate_change_$$corner; mkdir -p $$bad; failed_as_expected=0; count=0; \
	for entry in $(RATE_CHANGE_FAULTS_TIMED); do \
	    count=$$((count + 1)); \
	    $(call rate_change_expect_fail,$(call rate_change_annotated,$(if $(filter ss,$*),SS,FF),$$bad/$${entry%%:*},+changes=$(RATE_CHANGE_BAD_CHANGES) +fault=$${entry%%:*}),$$bad); \
	done; \
	entry=sdf_cell_dropped:incomplete.annotation; count=$$((count + 1)); \
	$(CHECK_PIN) python3 tests/cases/rate_change_sdf_drop_cell.py $$sdf $$bad/dropped_cell.sdf u_rate_mux.u_output_gate \
	    && sdf=$$bad/dropped_cell.sdf; \
	$(call rate_change_expect_fail,$(call rate_change_annotated,$(if $(filter ss,$*),SS,FF),$$bad/$${entry%%:*},+changes=$(RATE_CHANGE_BAD_CHANGES)),$$bad); \
	rm -f $$bad/dropped_cell.sdf; \
	echo "checks_bad_inputs_rate_change $$corner: $$failed_as_expected of $$count bad inputs failed as they should"; \
	[ $$failed_as_expected -eq $$count ]
