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
include flow/checks/scan.mk

# ----------------------------------------------------------------------------
# Reference model and cases
# ----------------------------------------------------------------------------

.PHONY: model-test
model-test:
	$(PYTHON) -m pytest -q model

# ----------------------------------------------------------------------------
# Function sign-off: lock, design, bench and mutants
# ----------------------------------------------------------------------------

FUNCTION_CHECKS ?= lock,design,bench,mutants

.PHONY: signoff-function
signoff-function:
	signoff run $(CONFIG) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff_function

# ----------------------------------------------------------------------------
# Whole sign-off from a clean build, outside CI
# ----------------------------------------------------------------------------

.PHONY: signoff
signoff: gds
	signoff run $(CONFIG) --out $(BUILD)/signoff_full

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci
ci: model-test signoff-function place early check_floorplan check_floorplan_bad

.PHONY: clean
clean:
	rm -rf $(BUILD)/*
