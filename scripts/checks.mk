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
        checks-bad-inputs

checks: check-scan-shift check-reset-unknown check-slvt check-clock-tree check-equivalence check-rate-change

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

.PHONY: check-rate-change

check-rate-change:
	@$(call last_netlist,check_rate_change); \
	$(CHECK_PIN) tests/rate_change/run_rate_change.sh $$netlist $(CHECK_BUILD)/rate_change
