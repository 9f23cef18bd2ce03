# ==========================================================================
# model.mk : Murphi models checked with rumur
# ==========================================================================

MODEL_SOURCE  := model/murphi
MODEL_BUILD   := build/model
MODEL_THREADS ?= $(or $(THREADS),4)
MODEL_TIMEOUT := 300
MODEL_STAMP   := $(or $(STAMP),scripts/stamp.sh)
MODELS        := $(sort $(basename $(notdir $(wildcard $(MODEL_SOURCE)/*.m))))

# Faulty variants, named model.constant.value. Each one must fail, which
# shows that the checks of its model can fail at all.
MODEL_FAULTS  := credit.FAULT.1 credit.FAULT.2 \
                 vc_pipeline.FAULT.1 vc_pipeline.FAULT.2 vc_pipeline.FAULT.3 \
                 vc_pipeline.FAULT.4 vc_pipeline.FAULT.5 vc_pipeline.FAULT.6

MODEL_VARIANTS   := $(MODELS) $(MODEL_FAULTS)
MODEL_RUNS       := $(MODELS:%=model-%)
MODEL_FAULT_RUNS := $(MODEL_FAULTS:%=model-fault-%)

.PHONY: model model-force $(MODEL_RUNS) $(MODEL_FAULT_RUNS)

# Each verifier takes MODEL_THREADS threads, so the runs go one at a time
.NOTPARALLEL: model

model: $(MODEL_RUNS) $(MODEL_FAULT_RUNS)
	@test -n "$(MODELS)" || { echo "model: no model in $(MODEL_SOURCE)"; exit 1; }
	@echo "model: $(words $(MODELS)) models pass, $(words $(MODEL_FAULTS)) faulty variants caught"

model-force:

# --------------------------------------------------------------------------
# Verifiers
# --------------------------------------------------------------------------

$(MODEL_VARIANTS:%=$(MODEL_BUILD)/%.stamp): $(MODEL_BUILD)/%.stamp: model-force
	@$(MODEL_STAMP) $@ $(MODEL_SOURCE)/$(firstword $(subst ., ,$*)).m \
	  -- "variant $*" "threads $(MODEL_THREADS)" "$$(rumur --version)" "$$(cc --version | head -1)"

# A faulty variant rewrites the constant on its declaration line. The grep
# stops the build when that line is missing, so a renamed switch cannot
# leave the variant equal to the model.
$(MODEL_VARIANTS:%=$(MODEL_BUILD)/%.m): $(MODEL_BUILD)/%.m: $(MODEL_BUILD)/%.stamp
	@source=$(MODEL_SOURCE)/$(firstword $(subst ., ,$*)).m; \
	constant=$(word 2,$(subst ., ,$*)); \
	value=$(word 3,$(subst ., ,$*)); \
	if [ -z "$$constant" ]; then \
	  cp $$source $@; \
	else \
	  sed -E "s/^([[:space:]]*$$constant[[:space:]]*:[[:space:]]*)[0-9]+;/\1$$value;/" $$source > $@; \
	  grep -Eq "^[[:space:]]*$$constant[[:space:]]*:[[:space:]]*$$value;" $@ || \
	    { echo "model: no constant $$constant in $$source"; rm -f $@; exit 1; }; \
	fi

$(MODEL_VARIANTS:%=$(MODEL_BUILD)/%.c): %.c: %.m
	rumur --threads $(MODEL_THREADS) --colour off --output $@ $<

$(MODEL_VARIANTS:%=$(MODEL_BUILD)/%): %: %.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------

$(MODEL_RUNS): model-%: $(MODEL_BUILD)/%
	@status=0; timeout $(MODEL_TIMEOUT) $< > $<.log 2>&1 || status=$$?; \
	summary=$$(grep -E 'states, .* rules fired' $<.log | sed 's/^[[:space:]]*//'); \
	if [ $$status -eq 124 ]; then \
	  echo "model $*: FAIL, still running after $(MODEL_TIMEOUT) s"; exit 1; \
	elif [ $$status -ne 0 ] || ! grep -q 'No error found' $<.log; then \
	  grep -A2 -E 'error trace for the error|liveness property .* violated' $<.log | head -3; \
	  echo "model $*: FAIL (exit $$status), trace in $<.log"; exit 1; \
	else \
	  echo "model $*: pass, $$summary"; \
	fi

$(MODEL_FAULT_RUNS): model-fault-%: $(MODEL_BUILD)/%
	@status=0; timeout $(MODEL_TIMEOUT) $< > $<.log 2>&1 || status=$$?; \
	found=$$(grep -A2 -E 'error trace for the error|liveness property .* violated' $<.log | \
	  grep -v -E '^[[:space:]]*$$|error trace for the error' | head -1 | sed 's/^[[:space:]]*//'); \
	if [ $$status -eq 124 ]; then \
	  echo "model fault $*: FAIL, still running after $(MODEL_TIMEOUT) s"; exit 1; \
	elif [ $$status -eq 0 ] || [ -z "$$found" ]; then \
	  echo "model fault $*: FAIL, the faulty variant was not caught (exit $$status)"; exit 1; \
	else \
	  echo "model fault $*: caught, $$found"; \
	fi
