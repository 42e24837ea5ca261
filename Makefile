# ============================================================================
# Makefile
# Build, test and sign-off targets
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := ci

BUILD   := build
LANES   ?= 3
PYTHON  ?= python3
CONFIG  := signoff/orizaba_vmf.toml
THREADS ?= 8

export TMPDIR := /tmp

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# $(call content_stamp,NAME,FILES) defines $(BUILD)/stamp/NAME.md5, whose date
# moves only when the content of FILES changes, so that a stage depending on
# it is redone on a change of content and never on a change of date alone.
define content_stamp
$(BUILD)/stamp/$(1).md5: FORCE
	@mkdir -p $$(@D)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

stamp = $(BUILD)/stamp/$(1).md5

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Tools, layout flow and models
# ----------------------------------------------------------------------------

include tools/tools.mk
include tools/flow.mk
include model/murphi/model.mk
include flow/checks/checks.mk
include tools/xcheck.mk
include tools/scan_sim.mk
include flow/checks/scan.mk

# ----------------------------------------------------------------------------
# Reference model and cases
# ----------------------------------------------------------------------------

.PHONY: model-test
model-test:
	$(PYTHON) -m pytest -q model

# ----------------------------------------------------------------------------
# Function sign-off: lock, design, bench, mutants and coverage
# ----------------------------------------------------------------------------

FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: signoff-function
signoff-function:
	signoff run $(CONFIG) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff_function

# ----------------------------------------------------------------------------
# Routed layout in CI
# ----------------------------------------------------------------------------

# Constraints against the routed netlist, in every mode and corner
.PHONY: early-final scan-shift-final
early-final: $(FLOW_WORK)/final.done
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/6_final.def --out $(BUILD)/signoff_early_final

scan-shift-final: $(FLOW_WORK)/final.done
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FINAL_NETLIST) SCAN_DIR=$(BUILD)/scan_final

# Routed netlist against the RTL, through the synthesized netlist
equiv-final equiv-final-selftest: $(FLOW_WORK)/final.done

# ----------------------------------------------------------------------------
# Whole sign-off from a clean build, outside CI
# ----------------------------------------------------------------------------

# The command's verdict comes first. The own checks, the routed-layout gate
# and the scan shift through the routed netlist run even when it fails.
.PHONY: signoff
signoff: gds
	status=0; \
	  signoff run $(CONFIG) --out $(BUILD)/signoff_full || status=1; \
	  $(MAKE) --no-print-directory route-gate || status=1; \
	  $(MAKE) --no-print-directory own-checks || status=1; \
	  $(MAKE) --no-print-directory scan-shift-final || status=1; \
	  $(MAKE) --no-print-directory equiv-final || status=1; \
	  exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci
ci: model-test signoff-function place early check_floorplan check_floorplan_bad \
    final route-gate route-gate-selftest early-final scan-shift-final scan-shift-selftest \
    equiv-final equiv-final-selftest

.PHONY: clean
clean:
	rm -rf $(BUILD)/*
