# ==============================================================================
# source.mk
# Release 1.1 sources with the display mute patch
# ==============================================================================

ECO_DIR       := build/eco
ECO_SRC       := $(ECO_DIR)/src
ECO_PATCH     := eco/mute.patch

# The release's sources, patched in a copy
ECO_SOURCES   := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.f tb/macros/*.sv model/*.py) $(shell find tests/cases -type f))
ECO_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')

.PHONY: eco-src eco-model-test

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

$(eval $(call content_stamp,eco_src,$(ECO_PATCH) $(ECO_SOURCES)))

$(ECO_SRC)/patched: $(call stamp,eco_src)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_SOURCES) $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $(ECO_PATCH)
	touch $@

eco-src: $(ECO_SRC)/patched

# The patched reference model's own tests
eco-model-test: $(ECO_SRC)/patched
	cd $(ECO_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model
