# ===========================================================================
# Makefile : Murphi protocol model checks
# ===========================================================================

ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD   := $(ROOT)/build/model
RUMUR   := rumur
THREADS := 2
LIMIT   := 300

.PHONY: all pass counterexamples clean
.SECONDARY:

all: pass counterexamples

pass: $(BUILD)/messages.pass $(BUILD)/pipeline.pass

# each variant drops one rule and must fail with the error that rule closes
counterexamples: $(BUILD)/messages_stale.fail $(BUILD)/messages_drain.fail $(BUILD)/pipeline_bubble.fail

$(BUILD):
	mkdir -p $@

# ---------------------------------------------------------------------------
# Model sources and variants
# ---------------------------------------------------------------------------

$(BUILD)/messages.m: mee_messages.m | $(BUILD)
	cp $< $@

$(BUILD)/pipeline.m: mee_pipeline.m | $(BUILD)
	cp $< $@

$(BUILD)/messages_stale.m: mee_messages.m | $(BUILD)
	sed 's/^  FIX_STALE_WALK : true;/  FIX_STALE_WALK : false;/' $< > $@
	grep -q 'FIX_STALE_WALK : false' $@

$(BUILD)/messages_drain.m: mee_messages.m | $(BUILD)
	sed 's/^  FIX_LOCK_DRAIN : true;/  FIX_LOCK_DRAIN : false;/' $< > $@
	grep -q 'FIX_LOCK_DRAIN : false' $@

$(BUILD)/pipeline_bubble.m: mee_pipeline.m | $(BUILD)
	sed 's/^  WRITE_SLOT_BUBBLE : true;/  WRITE_SLOT_BUBBLE : false;/' $< > $@
	grep -q 'WRITE_SLOT_BUBBLE : false' $@

# ---------------------------------------------------------------------------
# Verifiers
# ---------------------------------------------------------------------------

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection off --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# a run that times out or ends without the expected line fails
$(BUILD)/%.pass: $(BUILD)/%.verifier
	rm -f $@
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || true
	grep -q 'No error found' $(BUILD)/$*.log
	touch $@

$(BUILD)/messages_stale.fail:  EXPECT := order: metadata read passes a newer copy
$(BUILD)/messages_drain.fail:  EXPECT := liveness property "deadlock: the engine can always return to idle" violated
$(BUILD)/pipeline_bubble.fail: EXPECT := tag macro read and written in one cycle

$(BUILD)/%.fail: $(BUILD)/%.verifier
	rm -f $@
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || true
	grep -qF '$(EXPECT)' $(BUILD)/$*.log
	touch $@

clean:
	rm -rf $(BUILD)
