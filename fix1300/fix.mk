# ==============================================================================
# fix.mk
# Reset and two-lane fixes on release 1.4 (release 1.5)
# ==============================================================================

FIX_DIR       := build/f1300
FIX_SRC       := $(FIX_DIR)/src
FIX_PATCH     := fix1300/mends.patch
FIX_CONFIG    := signoff/orizaba_vmf_1300_fix.toml
FIX_DESIGN    := fix1300/design.json
FIX_SYNTH_DIR := $(FIX_DIR)/synth
FIX_SYNTH     := $(FIX_SYNTH_DIR)/orizaba_vmf.v
FIX_FLOW      := $(FIX_DIR)/flow
FIX_RESULTS   := $(FIX_FLOW)/results/asap7/orizaba_vmf/base
FIX_REPORTS   := $(FIX_FLOW)/reports/asap7/orizaba_vmf/base
FIX_NETLIST   := $(FIX_RESULTS)/6_final.v
FIX_DEF       := $(FIX_RESULTS)/6_final.def
FIX_SPEF      := $(FIX_RESULTS)/6_final.spef

FIX_RTL_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FIX_DESIGN)"))["files"]))')
FIX_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FIX_DESIGN)"))["bench"]["files"]))')

.PHONY: fix-src fix-model-test fix-synth fix-floorplan fix-place fix-cts fix-route fix-eco fix-recover fix-final fix-gds

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# Release 1.4's sources, then the fixes
$(eval $(call content_stamp,fix_src,eco/mute.patch $(METAL_PATCH) $(FIX_PATCH) $(ECO_SOURCES)))

$(FIX_SRC)/patched: $(call stamp,fix_src)
	rm -rf $(FIX_SRC)
	mkdir -p $(FIX_SRC)
	cp -r --parents $(ECO_SOURCES) $(FIX_SRC)/
	patch -d $(FIX_SRC) -p1 --no-backup-if-mismatch --quiet < eco/mute.patch
	patch -d $(FIX_SRC) -p1 --no-backup-if-mismatch --quiet < $(METAL_PATCH)
	patch -d $(FIX_SRC) -p1 --no-backup-if-mismatch --quiet < $(FIX_PATCH)
	touch $@

fix-src: $(FIX_SRC)/patched

fix-model-test: $(FIX_SRC)/patched
	cd $(FIX_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model

# ------------------------------------------------------------------------------
# Synthesis and layout
# ------------------------------------------------------------------------------

# The tape-out base's flow, islands and recovery included, on the fixed RTL.
# The scan stitch reads the fixed RTL through RTL_DIR.
FIX_BASE_MAKE = RTL_DIR=$(abspath $(FIX_SRC)/rtl) $(MAKE) --no-print-directory \
    ECO_RTL_FILES="$(FIX_RTL_FILES)" GRADE_SYNTH_DIR=$(FIX_SYNTH_DIR) GRADE_SYNTH_STAMP=f1300_synth \
    BASE_DIR=$(FIX_DIR) BASE_CONFIG=$(FIX_CONFIG) BASE_FLOW_CONFIG=fix1300/config.mk \
    BASE_FLOW_INCLUDES="base1300/config.mk grade1300/config.mk flow/config.mk" \
    BASE_SCAN_SELFTEST_EXPECTED=tests/cases/checks/scan/use_spare_1.5.txt

fix-synth: $(FIX_SRC)/patched grade-sdc
	$(FIX_BASE_MAKE) grade-synth

fix-floorplan fix-place fix-cts fix-route fix-eco fix-recover fix-final fix-gds: fix-%: $(FIX_SRC)/patched grade-sdc
	$(FIX_BASE_MAKE) base-$*

# ------------------------------------------------------------------------------
# Checks on the layout
# ------------------------------------------------------------------------------

.PHONY: fix-equiv fix-early fix-scan-shift fix-scan-shift-selftest fix-own-checks fix-route-gate fix-timing-paths \
        fix-spare-report fix-spare-report-bad fix-leakage fix-picture

# Routed netlist against the fixed RTL, through its synthesis
fix-equiv: $(FIX_SRC)/patched grade-sdc
	$(FIX_BASE_MAKE) base-equiv

fix-early fix-scan-shift fix-scan-shift-selftest fix-own-checks fix-route-gate fix-timing-paths \
fix-spare-report fix-spare-report-bad: fix-%: $(FIX_SRC)/patched grade-sdc
	$(FIX_BASE_MAKE) base-$*

# Standard-cell leakage at TT against the base's limit
fix-leakage: fix-final
	@mkdir -p $(FIX_DIR)/leakage
	rm -f $(FIX_DIR)/leakage/release_1.5_TT.txt
	CHECK_LEFS="$(CHECK_LEFS)" CHECK_DEF=$(FIX_DEF) CHECK_SPEF=$(FIX_SPEF) CHECK_CORNER=TT \
	  CHECK_LIBS="$(call check_libs,TT)" CHECK_SDC=$(GRADE_SDC) \
	  LEAKAGE_REPORT=$(abspath $(FIX_DIR))/leakage/release_1.5_TT.txt \
	  $(CHECK_OPENROAD) -exit -no_init -threads $(CHECK_THREADS) grade1300/leakage.tcl \
	  > $(FIX_DIR)/leakage/release_1.5_TT.log 2>&1 || { tail -n 20 $(FIX_DIR)/leakage/release_1.5_TT.log; exit 1; }
	@cat $(FIX_DIR)/leakage/release_1.5_TT.txt
	@$(call leakage_limit,$(FIX_DIR)/leakage/release_1.5_TT.txt)

# openroad draws the routed layout with the islands marked
fix-picture: fix-final
	DEF=$(abspath $(FIX_DEF)) IMAGE=$(abspath $(FIX_DIR))/routed_full.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_GUI) -exit -no_init -gui base1300/spare_picture.tcl > $(FIX_DIR)/picture.log 2>&1 \
	  || { tail -n 5 $(FIX_DIR)/picture.log; exit 1; }
	convert $(FIX_DIR)/routed_full.png -resize 800x -colors 64 runs/fix_routed.png

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

.PHONY: fix-views fix-views-check fix-views-update fix-rebuilt

# The abstract equals release 1.2's, which sign-off compares with the one
# just built, so only the timing models are kept here.
fix-views fix-views-check fix-views-update: fix-%: $(FIX_SRC)/patched grade-sdc
	$(FIX_BASE_MAKE) base-$* BASE_VIEWS_COMMITTED_DIR=fix1300/views

fix-rebuilt: fix-views fix-synth
	signoff run $(FIX_CONFIG) --only rebuilt --out $(FIX_DIR)/signoff_rebuilt

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

.PHONY: fix-function fix-tests-on-release fix-lanes2

FIX_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

fix-function: $(FIX_SRC)/patched grade-sdc
	signoff run $(FIX_CONFIG) -j 4 --only $(FIX_FUNCTION_CHECKS) --out $(FIX_DIR)/signoff_function

# The simulator takes every core it finds, so its runs are held to four.
FIX_CORES := taskset -c 0-3

# Core resets swept over the cycles after a frame start, at the release
# clocks. Release 1.4 reads counts of 0 in some of them.
FIX_COUNTERS_RUN     := +test=core_reset_counters +period_ns=0.851 +pix_period_ns=1.6835 +ring_period_ns=5.0
FIX_COUNTERS_FAILURE := BENCH FAIL at .*: offset [0-9]+: core reset read FRAME_COUNT 0 and PIX_COUNT 0

# An 8K60 line at two lanes and the release clocks, with main video alone
# and with every plane. Release 1.4 breaks every line.
FIX_LANES2_RUN     := +test=lanes2_line +period_ns=0.851 +pix_period_ns=1.6835 +ring_period_ns=5.0
FIX_LANES2_PARAM   := LANES=2
FIX_LANES2_FAILURE := BENCH FAIL at .* at 2 lanes: STATUS.UNDERFLOW 1

# The bench may not override the design's parameters, so the two-lane build
# is elaborated from a copy of the top whose LANES default is 2, as
# synthesis sets it. The copy must differ from the top in that line alone.
define fix_lanes2_top
	@mkdir -p $(2)
	sed 's/^  parameter int LANES = 3$$/  parameter int LANES = 2/' $(1) > $(2)/orizaba_vmf.sv
	@test "$$(diff $(1) $(2)/orizaba_vmf.sv | grep -c '^[<>]')" = 2 || { echo "fix: no single LANES default in $(1)"; exit 1; }
endef

lanes2_files = $(filter-out %/orizaba_vmf.sv,$(1)) $(2)/orizaba_vmf.sv

# $(call fix_sim,RTL,BENCH,PLUSARGS,DIR,EXTRA) runs the bench and leaves its exit status in $$status
fix_sim = status=0; $(FIX_CORES) $(MAKE) --no-print-directory sim RTL_FILES="$(1)" BENCH_FILES="$(2)" \
    SIM_PLUSARGS="$(3)" SIM_DIR=$(4) $(if $(5),SIM_PARAMS="$(5)") > /dev/null 2>&1 || status=$$?

# $(call fix_expect_failure,TARGET,LOG,PATTERN): a failed run that names the fault
define fix_expect_failure
	found=$$(grep -m 1 -E '$(3)' $(2) || true); \
	if [ $$status -eq 0 ] || [ -z "$$found" ]; then \
	  tail -n 5 $(2); echo "$(1): FAIL, release 1.4 does not fail as expected (exit $$status)"; exit 1; \
	fi; \
	echo "$(1): release 1.4 fails as expected:"; echo "  $$found"
endef

# $(call fix_expect_pass,TARGET,LOG): a passed run
define fix_expect_pass
	if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(2))" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(2); then \
	  tail -n 5 $(2); echo "$(1): FAIL, the run does not pass (exit $$status)"; exit 1; \
	fi; \
	echo "$(1): PASS, $(2)"
endef

# The fixed testbench on release 1.4's RTL must fail, and on the fixed RTL pass
fix-tests-on-release: $(FIX_SRC)/patched $(METAL_SRC)/patched
	@$(call fix_sim,$(METAL_RTL_FILES),$(FIX_BENCH_FILES),$(FIX_COUNTERS_RUN),$(FIX_DIR)/counters_on_release); \
	  $(call fix_expect_failure,fix-tests-on-release,$(FIX_DIR)/counters_on_release/sim.log,$(FIX_COUNTERS_FAILURE))
	$(call fix_lanes2_top,$(METAL_SRC)/rtl/orizaba_vmf.sv,$(FIX_DIR)/lanes2_release_top)
	@$(call fix_sim,$(call lanes2_files,$(METAL_RTL_FILES),$(FIX_DIR)/lanes2_release_top),$(FIX_BENCH_FILES),$(FIX_LANES2_RUN),$(FIX_DIR)/lanes2_on_release,$(FIX_LANES2_PARAM)); \
	  $(call fix_expect_failure,fix-tests-on-release,$(FIX_DIR)/lanes2_on_release/sim.log,$(FIX_LANES2_FAILURE))
	@$(call fix_sim,$(FIX_RTL_FILES),$(FIX_BENCH_FILES),$(FIX_COUNTERS_RUN),$(FIX_DIR)/counters); \
	  $(call fix_expect_pass,fix-tests-on-release,$(FIX_DIR)/counters/sim.log)

# The two-lane build, which sign-off does not elaborate
fix-lanes2: $(FIX_SRC)/patched
	$(call fix_lanes2_top,$(FIX_SRC)/rtl/orizaba_vmf.sv,$(FIX_DIR)/lanes2_top)
	@$(call fix_sim,$(call lanes2_files,$(FIX_RTL_FILES),$(FIX_DIR)/lanes2_top),$(FIX_BENCH_FILES),$(FIX_LANES2_RUN),$(FIX_DIR)/lanes2,$(FIX_LANES2_PARAM)); \
	  $(call fix_expect_pass,fix-lanes2,$(FIX_DIR)/lanes2/sim.log)

# Read latency carried at 8K60 at two, three and four lanes (specification
# 3.3), on a copy of the fixed sources with fix1300/latency/bench.patch. The
# figures go to build/f1300/latency/summary.txt. Not part of CI or sign-off.
FIX_LATENCY_DIR   := $(FIX_DIR)/latency
FIX_LATENCY_BENCH := $(patsubst $(FIX_SRC)/%,$(FIX_LATENCY_DIR)/src/%,$(FIX_BENCH_FILES))

# $(call fix_lanes_top,TOP,LANES,DIR): a copy of TOP whose LANES default is LANES
define fix_lanes_top
	@mkdir -p $(3)
	sed 's/^  parameter int LANES = 3$$/  parameter int LANES = $(2)/' $(1) > $(3)/orizaba_vmf.sv
	@test "$$(diff $(1) $(3)/orizaba_vmf.sv | grep -c '^[<>]')" = 2 || { echo "fix: no single LANES default in $(1)"; exit 1; }
endef

.PHONY: fix-latency

fix-latency: $(FIX_SRC)/patched
	rm -rf $(FIX_LATENCY_DIR)
	mkdir -p $(FIX_LATENCY_DIR)/src
	cp -r $(FIX_SRC)/tb $(FIX_LATENCY_DIR)/src/
	patch -d $(FIX_LATENCY_DIR)/src -p1 --no-backup-if-mismatch --quiet < fix1300/latency/bench.patch
	$(call fix_lanes_top,$(FIX_SRC)/rtl/orizaba_vmf.sv,2,$(FIX_LATENCY_DIR)/top2)
	$(call fix_lanes_top,$(FIX_SRC)/rtl/orizaba_vmf.sv,4,$(FIX_LATENCY_DIR)/top4)
	$(PYTHON) fix1300/latency/sweep.py $(FIX_LATENCY_DIR)/runs "$(FIX_RTL_FILES)" "$(FIX_LATENCY_BENCH)" \
	  $(FIX_LATENCY_DIR)/top2/orizaba_vmf.sv $(FIX_LATENCY_DIR)/top4/orizaba_vmf.sv
	cp $(FIX_LATENCY_DIR)/runs/summary.txt $(FIX_LATENCY_DIR)/summary.txt

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

.PHONY: fix-signoff fix-release fix-ci

# The command's verdict first; the own checks, the gate, the scan shift, the
# equivalence, the spare report and the leakage run even when it fails.
# FIX_SIGNOFF_FLAGS=--record renews this release's rows of runs/signoff.csv.
FIX_SIGNOFF_FLAGS ?=

fix-signoff: fix-gds fix-views fix-synth
	status=0; \
	  signoff run $(FIX_CONFIG) $(FIX_SIGNOFF_FLAGS) --out $(FIX_DIR)/signoff_full || status=1; \
	  $(MAKE) --no-print-directory fix-route-gate || status=1; \
	  $(MAKE) --no-print-directory fix-own-checks || status=1; \
	  $(MAKE) --no-print-directory fix-scan-shift || status=1; \
	  $(MAKE) --no-print-directory fix-scan-shift-selftest || status=1; \
	  $(MAKE) --no-print-directory fix-equiv || status=1; \
	  $(MAKE) --no-print-directory fix-spare-report || status=1; \
	  $(MAKE) --no-print-directory fix-spare-report-bad || status=1; \
	  $(MAKE) --no-print-directory fix-leakage || status=1; \
	  $(MAKE) --no-print-directory fix-tests-on-release || status=1; \
	  $(MAKE) --no-print-directory fix-lanes2 || status=1; \
	  exit $$status

fix-release: fix-gds fix-views fix-synth
	signoff run $(FIX_CONFIG) --release --out $(FIX_DIR)/signoff_release

# The release's bench, the fixes' tests against release 1.4, the two-lane
# run, and the flow through the final report with its gate, equivalence,
# scan shift, spare report and early sign-off. CI runs it beside make ci.
fix-ci:
	$(MAKE) --no-print-directory fix-model-test
	$(MAKE) --no-print-directory fix-function FIX_FUNCTION_CHECKS=lock,design,bench
	$(MAKE) --no-print-directory fix-tests-on-release
	$(MAKE) --no-print-directory fix-lanes2
	$(MAKE) --no-print-directory fix-final
	$(MAKE) --no-print-directory fix-route-gate
	$(MAKE) --no-print-directory fix-equiv
	$(MAKE) --no-print-directory fix-scan-shift
	$(MAKE) --no-print-directory fix-scan-shift-selftest
	$(MAKE) --no-print-directory fix-spare-report
	$(MAKE) --no-print-directory fix-spare-report-bad
	$(MAKE) --no-print-directory fix-early
