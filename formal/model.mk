# PROTOCOL MODELS
MODEL_DIR := build/model_check
MODEL_THREADS ?= 2
MODEL_CC ?= gcc
MODEL_CFLAGS := -O2 -mcx16

MODEL_PASS := walk_protocol bank_pipeline bank_two_srams
MODEL_FAIL := walk_reuse_at_once walk_reuse_after_end walk_shared_fifo walk_late_credit \
  walk_credits_at_reset bank_drain_race bank_merge_drain bank_stop_when_full bank_choice_ignores_head

.PHONY: model

model: $(MODEL_PASS:%=$(MODEL_DIR)/%.pass) $(MODEL_FAIL:%=$(MODEL_DIR)/%.fail)
	@echo "model: $(words $(MODEL_PASS)) models pass, $(words $(MODEL_FAIL)) variants fail as expected"

$(MODEL_DIR):
	mkdir -p $@

# Rumur comes from the distribution and is not needed by CI.
$(MODEL_DIR)/rumur.found: | $(MODEL_DIR)
	command -v rumur >/dev/null || (apt-get update -qq && apt-get install -y -qq rumur)
	touch $@

# MODEL SOURCES
# A variant is the model with some constants set by NAME=VALUE, and each edit is checked to have taken.
model_constant = $(word 1,$(subst =, ,$(1)))
model_value = $(word 2,$(subst =, ,$(1)))

define model_variant
$(MODEL_DIR)/$(1).m: formal/$(2).m formal/model.mk | $(MODEL_DIR)
	$(if $(3),sed $(foreach edit,$(3),-e 's/^  $(call model_constant,$(edit)): [^;]*;/  $(call model_constant,$(edit)): $(call model_value,$(edit));/'),cat) $$< > $$@
	$(foreach edit,$(3),grep -q '^  $(call model_constant,$(edit)): $(call model_value,$(edit));' $$@ && ) true
endef

$(eval $(call model_variant,walk_protocol,walk_protocol,))
$(eval $(call model_variant,walk_reuse_at_once,walk_protocol,WALK_REUSE=REUSE_AT_ONCE))
$(eval $(call model_variant,walk_reuse_after_end,walk_protocol,WALK_REUSE=REUSE_AFTER_END))
$(eval $(call model_variant,walk_shared_fifo,walk_protocol,SHARED_FIFO=true))
$(eval $(call model_variant,walk_late_credit,walk_protocol,BOOK_DROPS_LATE_CREDIT=false))
$(eval $(call model_variant,walk_credits_at_reset,walk_protocol,CREDITS_AT_RESET=BANK_CREDITS))
$(eval $(call model_variant,bank_pipeline,bank_pipeline,))
$(eval $(call model_variant,bank_two_srams,bank_pipeline,SRAMS=2))
$(eval $(call model_variant,bank_drain_race,bank_pipeline,DRAIN_GUARD=false FORWARD_IN_B1=false))
$(eval $(call model_variant,bank_merge_drain,bank_pipeline,MERGE_KEEPS_ENTRY=false))
$(eval $(call model_variant,bank_stop_when_full,bank_pipeline,INTAKE_RULE=STOP_WHEN_FULL BUFFER_ENTRIES=4 ADDRESSES=5 SCREENS_ONLY=true))
$(eval $(call model_variant,bank_choice_ignores_head,bank_pipeline,CHOICE_SEES_HEAD=false))

# EXPECTED FAILURES
MODEL_EXPECT_walk_reuse_at_once := quote screened for another order
MODEL_EXPECT_walk_reuse_after_end := OPEN on a walk bit still in use
MODEL_EXPECT_walk_shared_fifo := liveness property "context returns to idle" violated
MODEL_EXPECT_walk_late_credit := CREDIT for a walk that has ended
MODEL_EXPECT_walk_credits_at_reset := invariant "bank credits conserved" failed
MODEL_EXPECT_bank_drain_race := B2 works on the latest value
MODEL_EXPECT_bank_merge_drain := invariant "every line matches the reference" failed
MODEL_EXPECT_bank_stop_when_full := write buffer overflow
MODEL_EXPECT_bank_choice_ignores_head := pin write and B0 read on one SRAM

# The first error of the old walk rule is an END taken for the new walk, so that run goes on to the stale quote.
MODEL_RUMUR_walk_reuse_at_once := --max-errors 50

# BUILD AND RUN
# Variants run on one thread, so the search order and the counterexample are the same on every run.
$(MODEL_DIR)/%.pass.c: $(MODEL_DIR)/%.m | $(MODEL_DIR)/rumur.found
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%.fail.c: $(MODEL_DIR)/%.m | $(MODEL_DIR)/rumur.found
	rumur --threads 1 $(MODEL_RUMUR_$*) --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.pass.bin
	@echo "model $*: expecting no error"
	( time $< ) > $(MODEL_DIR)/$*.log 2>&1
	grep -q 'No error found' $(MODEL_DIR)/$*.log
	@grep 'rules fired in' $(MODEL_DIR)/$*.log | tail -1
	touch $@

$(MODEL_DIR)/%.fail: $(MODEL_DIR)/%.fail.bin
	@echo 'model $*: expecting $(MODEL_EXPECT_$*)'
	( time $< ) > $(MODEL_DIR)/$*.log 2>&1; test $$? -ne 0
	grep -qF '$(MODEL_EXPECT_$*)' $(MODEL_DIR)/$*.log
	touch $@
