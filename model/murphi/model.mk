# ============================================================================
# model.mk
# Build and run the read path Murphi models
# ============================================================================

MODEL_DIR       := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_GOAL      := $(.DEFAULT_GOAL)
MODEL_BUILD     := build/model
MODEL_NAMES     := read_messages read_pipeline
MODEL_THREADS   := 4
MODEL_TIMEOUT   := 300
MODEL_CC        := cc
MODEL_CFLAGS    := -O2 -mcx16
MODEL_SOURCES_C := $(addprefix $(MODEL_BUILD)/,$(addsuffix .c,$(MODEL_NAMES)))
MODEL_VERIFIERS := $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))

# ----------------------------------------------------------------------------
# Verifiers
# ----------------------------------------------------------------------------

$(MODEL_SOURCES_C): $(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@command -v rumur > /dev/null || { echo "model: rumur not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(@D)
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

$(MODEL_VERIFIERS): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Every model runs even after a failure, so one call reports both. A run that
# times out, crashes or ends without the verifier's clean status fails.
.PHONY: model
model: $(MODEL_VERIFIERS)
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $$log 2>&1; \
	  code=$$?; \
	  states=$$(grep -E '^[[:space:]]*[0-9]+ states,' $$log | tr -s ' \t' ' '); \
	  if [ $$code -eq 124 ]; then \
	    echo "model $$name: FAIL, stopped after $(MODEL_TIMEOUT) s ($$log)"; status=1; \
	  elif [ $$code -ne 0 ] || ! grep -q 'No error found' $$log || [ -z "$$states" ]; then \
	    echo "model $$name: FAIL, exit $$code ($$log)"; \
	    grep -m 1 -A 2 -E 'error trace for|violated' $$log | sed '/^[[:space:]]*$$/d; s/^[[:space:]]*/  /'; \
	    status=1; \
	  else \
	    echo "model $$name: PASS,$$states"; \
	  fi; \
	done; \
	exit $$status

# Including this file must not change the top makefile's default goal.
.DEFAULT_GOAL := $(MODEL_GOAL)
