# ==============================================================================
# Makefile
# Model checks of the replay protocol and slot pipeline
# ==============================================================================

BUILD      ?= ../build/model
MODEL_CPUS ?= 12,13
THREADS    := 2
TIME_LIMIT := 300
RUMUR      ?= rumur
CC         := gcc
CFLAGS     := -std=c11 -O2 -mcx16

MODELS     := ack_replay slot_pipeline
RUN         = timeout $(TIME_LIMIT) taskset -c $(MODEL_CPUS)

.PHONY: all check faults clean
.DELETE_ON_ERROR:
.SECONDARY:

all: check faults
check: $(MODELS:%=$(BUILD)/%.pass)

# ------------------------------------------------------------------ models

$(BUILD)/%.c: %.m
	@mkdir -p $(@D)
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/faults/%.c: $(BUILD)/faults/%.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run passes only when it ends within the time limit with the whole state
# space explored and no error.
$(BUILD)/%.pass: $(BUILD)/%.bin
	@rm -f $@
	@echo "checking $*"
	@start=$$(date +%s); \
	$(RUN) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -A3 'State Space Explored' $(BUILD)/$*.log | grep -v '^$$' | tail -1; \
	echo "$* took $$((end - start)) s"; \
	if [ $$status -eq 124 ]; then echo "$* did not complete in $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
		grep -B2 -A2 'error' $(BUILD)/$*.log | head -20; echo "$* failed"; exit 1; fi
	@touch $@

# ------------------------------------------------------------------ faults

# Each fault sets one rule switch of a model against the rule that the design
# follows, and the check must then fail with the named error. Fields are the
# model, the switch settings and the expected error text.
FAULTS := \
	ack_replay/no_timeout/REPLAY_TIMEOUT=false/deadlock \
	ack_replay/lost_replay/REPLAY_TIMEOUT=false,SILENT_LOSS=false/deadlock \
	ack_replay/merged_requests/REPLAY_TIMEOUT=false,SILENT_LOSS=false,PARTNER_ONCE=false/deadlock \
	ack_replay/count_written/COUNT_NUMBERED=false/replay_row_overwritten \
	slot_pipeline/refill_on_landing/HOLD_REFILL=false/window_position_overwritten \
	slot_pipeline/no_skid/SKID_REGISTER=false/output_register_overwritten \
	slot_pipeline/debit_on_delivery/DEBIT_AT_TAKE=false/credit_overrun

fault_model    = $(word 1,$(subst /, ,$(1)))
fault_name     = $(word 2,$(subst /, ,$(1)))
fault_switches = $(subst $(comma), ,$(word 3,$(subst /, ,$(1))))
fault_error    = $(subst _, ,$(word 4,$(subst /, ,$(1))))
comma := ,

define fault_rule
$(BUILD)/faults/$(call fault_name,$(1)).m: $(call fault_model,$(1)).m
	@mkdir -p $$(@D)
	sed $(foreach setting,$(call fault_switches,$(1)),-e 's/^\(  $(word 1,$(subst =, ,$(setting))) *:\) [a-z]*;/\1 $(word 2,$(subst =, ,$(setting)));/') $$< > $$@
	@for setting in $(call fault_switches,$(1)); do \
		grep -q "^  $$$${setting%%=*} *: $$$${setting#*=};" $$@ || { echo "switch $$$$setting not found"; exit 1; }; done

$(BUILD)/faults/$(call fault_name,$(1)).fail: $(BUILD)/faults/$(call fault_name,$(1)).bin
	@rm -f $$@
	@echo "fault $(call fault_name,$(1)) must fail with: $(call fault_error,$(1))"
	@$(RUN) $$< > $$(basename $$@).log 2>&1; status=$$$$?; \
	if [ $$$$status -eq 124 ]; then echo "fault $(call fault_name,$(1)) did not complete"; exit 1; fi; \
	if [ $$$$status -eq 0 ] || ! grep -q '$(call fault_error,$(1))' $$(basename $$@).log; then \
		echo "fault $(call fault_name,$(1)) was not found"; exit 1; fi
	@echo "  counterexample of $$$$(grep -c '^Rule' $$(basename $$@).log) steps"
	@touch $$@
endef

$(foreach fault,$(FAULTS),$(eval $(call fault_rule,$(fault))))

faults: $(foreach fault,$(FAULTS),$(BUILD)/faults/$(call fault_name,$(fault)).fail)

clean:
	rm -rf $(BUILD)
