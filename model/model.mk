# ==============================================================================
# model.mk : Murphi model checks of the Conilon-DBT ordering rules
# ==============================================================================

OUT           ?= build
MURPHI_SRC    := model/murphi
MURPHI_OUT    := $(OUT)/murphi
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_THREADS ?= 8
MODEL_SECONDS ?= 300

MODEL_CFLAGS  := -std=c11 -O2 -mcx16
RUMUR_FLAGS   := --threads $(MODEL_THREADS) --pack-state off --colour off

# deadlock is a state with no rule (messages) or only self-loops (pipeline)
DEADLOCK_dbt_messages := stuck
DEADLOCK_dbt_pipeline := stuttering

# reverted rules that must give a counterexample, and one that must not
BROKEN_dbt_messages   := 1 2 3 4
BROKEN_dbt_pipeline   := 1 2 3 4 5 6
HARMLESS_dbt_pipeline := 7

MESSAGE_TRACES  := $(BROKEN_dbt_messages:%=$(MURPHI_OUT)/dbt_messages.%.trace)
PIPELINE_TRACES := $(BROKEN_dbt_pipeline:%=$(MURPHI_OUT)/dbt_pipeline.%.trace)
PIPELINE_CLEAN  := $(HARMLESS_dbt_pipeline:%=$(MURPHI_OUT)/dbt_pipeline.%.clean)

.PHONY: model model-variants model-tool

model: $(MURPHI_OUT)/dbt_messages.log $(MURPHI_OUT)/dbt_pipeline.log

model-variants: $(MESSAGE_TRACES) $(PIPELINE_TRACES) $(PIPELINE_CLEAN)

model-tool:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found, install the Debian package rumur"; exit 1; }
	@mkdir -p $(MURPHI_OUT)

# ------------------------------------------------------------------------------
# Models as written
# ------------------------------------------------------------------------------

$(MURPHI_OUT)/%.log: $(MURPHI_SRC)/%.m | model-tool
	$(RUMUR) $(RUMUR_FLAGS) --deadlock-detection $(DEADLOCK_$*) --output $(MURPHI_OUT)/$*.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MURPHI_OUT)/$* $(MURPHI_OUT)/$*.c -lpthread
	@status=0; timeout $(MODEL_SECONDS) $(MURPHI_OUT)/$* > $@.run 2>&1 || status=$$?; \
	  if [ $$status -eq 124 ]; then echo "model: $* ran past $(MODEL_SECONDS) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $@.run; then \
	    sed -n '/error trace for/,$$p' $@.run | head -n 300; grep "not hit" $@.run; \
	    echo "model: $* failed"; exit 1; fi
	@mv $@.run $@
	@echo "$*: $$(grep -A 2 'State Space Explored' $@ | tail -n 1 | sed 's/^[[:space:]]*//')"

# ------------------------------------------------------------------------------
# Reverted rules (BROKEN set to the number in the target name)
# ------------------------------------------------------------------------------

define variant_run
	sed -E 's/^(  BROKEN +: )0;/\1$*;/' $< > $(MURPHI_OUT)/$(1).$*.m
	$(RUMUR) $(RUMUR_FLAGS) --quiet --deadlock-detection $(DEADLOCK_$(1)) \
	  --output $(MURPHI_OUT)/$(1).$*.c $(MURPHI_OUT)/$(1).$*.m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MURPHI_OUT)/$(1).$* $(MURPHI_OUT)/$(1).$*.c -lpthread
	@status=0; timeout $(MODEL_SECONDS) $(MURPHI_OUT)/$(1).$* > $@.run 2>&1 || status=$$?; \
	  if [ $$status -eq 124 ]; then echo "model: $(1) rule $* ran past $(MODEL_SECONDS) s"; exit 1; fi
endef

define variant_failed
	@grep -q "error trace for" $@.run || { echo "model: $(1) rule $* gave no counterexample"; exit 1; }
	@mv $@.run $@
	@echo "$(1) rule $*: $$(sed -n '/error trace for/{n;n;p;q}' $@ | sed 's/^[[:space:]]*//')"
endef

$(MESSAGE_TRACES): $(MURPHI_OUT)/dbt_messages.%.trace: $(MURPHI_SRC)/dbt_messages.m | model-tool
	$(call variant_run,dbt_messages)
	$(call variant_failed,dbt_messages)

$(PIPELINE_TRACES): $(MURPHI_OUT)/dbt_pipeline.%.trace: $(MURPHI_SRC)/dbt_pipeline.m | model-tool
	$(call variant_run,dbt_pipeline)
	$(call variant_failed,dbt_pipeline)

$(PIPELINE_CLEAN): $(MURPHI_OUT)/dbt_pipeline.%.clean: $(MURPHI_SRC)/dbt_pipeline.m | model-tool
	$(call variant_run,dbt_pipeline)
	@grep -q "No error found" $@.run || { echo "model: dbt_pipeline rule $* should pass"; exit 1; }
	@mv $@.run $@
	@echo "dbt_pipeline rule $*: no error"
