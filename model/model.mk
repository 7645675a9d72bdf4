# ============================================================================
# model.mk: reference model cases and Murphi model checks
# ============================================================================

MODEL_BUILD   := build/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
RUMUR         ?= rumur
RUMUR_FLAGS   := --threads $(MODEL_THREADS) --deadlock-detection off
MODEL_CFLAGS  := -std=c11 -O2 -mcx16

.PHONY: model model-test cases

# ----------------------------------------------------------------------------
# Python reference model
# ----------------------------------------------------------------------------

cases:
	python3 model/gen_cases.py

model-test:
	python3 -m pytest -q tests/test_model.py

# ----------------------------------------------------------------------------
# Murphi models
# ----------------------------------------------------------------------------

# Each model must pass as written. Each variant switches off a rule and must
# report the failure given for it below, which shows that the property can
# fail.
model: $(MODEL_BUILD)/axi_messages.pass \
       $(MODEL_BUILD)/axi_messages_w_after_aw.fail \
       $(MODEL_BUILD)/response_buffer.pass \
       $(MODEL_BUILD)/response_buffer_one_beat_queue.pass \
       $(MODEL_BUILD)/response_buffer_no_starvation_rule.fail \
       $(MODEL_BUILD)/response_buffer_no_share_cap.fail

FAILURE_axi_messages_w_after_aw            := liveness property .* violated
FAILURE_response_buffer_no_starvation_rule := liveness property .* violated
FAILURE_response_buffer_no_share_cap       := invariant "streams started together hold at most their share" failed

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/axi_messages.m: model/murphi/axi_messages.m | $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/axi_messages_w_after_aw.m: model/murphi/axi_messages.m | $(MODEL_BUILD)
	sed 's/^  W_WAITS_FOR_AW: false;/  W_WAITS_FOR_AW: true;/' $< > $@
	grep -q '^  W_WAITS_FOR_AW: true;' $@

$(MODEL_BUILD)/response_buffer.m: model/murphi/response_buffer.m | $(MODEL_BUILD)
	cp $< $@

# The share cap alone also leaves the second slot a block, so it is cleared
# here as well, and its check with it.
$(MODEL_BUILD)/response_buffer_no_starvation_rule.m: model/murphi/response_buffer.m | $(MODEL_BUILD)
	sed -e 's/^  STARVATION_RULE: true;/  STARVATION_RULE: false;/' \
	    -e 's/^  SHARE_CAP: true;/  SHARE_CAP: false;/' \
	    -e 's/^  SHARE_CHECK: true;/  SHARE_CHECK: false;/' $< > $@
	grep -q '^  STARVATION_RULE: false;' $@
	grep -q '^  SHARE_CAP: false;' $@
	grep -q '^  SHARE_CHECK: false;' $@

# With one credit per target and two slots the three-beat output queue never
# fills, so a one-beat queue is also checked, to reach the queue room check.
$(MODEL_BUILD)/response_buffer_one_beat_queue.m: model/murphi/response_buffer.m | $(MODEL_BUILD)
	sed 's/^  OUTPUT_QUEUE: 3;/  OUTPUT_QUEUE: 1;/' $< > $@
	grep -q '^  OUTPUT_QUEUE: 1;' $@

$(MODEL_BUILD)/response_buffer_no_share_cap.m: model/murphi/response_buffer.m | $(MODEL_BUILD)
	sed 's/^  SHARE_CAP: true;/  SHARE_CAP: false;/' $< > $@
	grep -q '^  SHARE_CAP: false;' $@

$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) $< --output $(MODEL_BUILD)/$*.c
	$(CC) $(MODEL_CFLAGS) -o $@ $(MODEL_BUILD)/$*.c -lpthread

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.checker
	status=0; timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	tail -n 12 $(MODEL_BUILD)/$*.log; \
	test $$status -eq 0 && grep -q 'No error found' $(MODEL_BUILD)/$*.log
	touch $@

# A time-out (status 124) or a crash is not the expected violation.
$(MODEL_BUILD)/%.fail: $(MODEL_BUILD)/%.checker
	status=0; timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	grep -m 2 'violated\|failed' $(MODEL_BUILD)/$*.log; \
	test $$status -eq 1 && test -n '$(FAILURE_$*)' && grep -q '$(FAILURE_$*)' $(MODEL_BUILD)/$*.log
	touch $@
