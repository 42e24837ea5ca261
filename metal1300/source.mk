# ==============================================================================
# source.mk
# Release 1.4 sources with the ARQOS patch
# ==============================================================================

METAL_DIR       := build/m1300
METAL_SRC       := $(METAL_DIR)/src
METAL_PATCH     := metal1300/arqos.patch
METAL_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("metal1300/design.json"))["files"]))')

.PHONY: metal-src metal-model-test

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# Release 1.1's sources with the display mute patch, then the change
$(eval $(call content_stamp,metal_src,eco/mute.patch $(METAL_PATCH) $(ECO_SOURCES)))

$(METAL_SRC)/patched: $(call stamp,metal_src)
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r --parents $(ECO_SOURCES) $(METAL_SRC)/
	patch -d $(METAL_SRC) -p1 --no-backup-if-mismatch --quiet < eco/mute.patch
	patch -d $(METAL_SRC) -p1 --no-backup-if-mismatch --quiet < $(METAL_PATCH)
	touch $@

metal-src: $(METAL_SRC)/patched

metal-model-test: $(METAL_SRC)/patched
	cd $(METAL_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model
