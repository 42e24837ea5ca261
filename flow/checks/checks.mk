# ==============================================================================
# checks.mk
# Own sign-off checks beyond the sign-off command
# ==============================================================================

CHECK_MAKEFILE := $(firstword $(MAKEFILE_LIST))
CHECK_DIR      ?= build/checks
CHECK_RESULTS  ?= build/flow/results/asap7/orizaba_vmf/base
CHECK_DEF      ?= $(CHECK_RESULTS)/6_final.def
CHECK_SPEF     ?= $(CHECK_RESULTS)/6_final.spef
CHECK_THREADS  ?= 4
CHECK_OPENROAD ?= openroad
CHECK_PENDING  ?= signoff/pending
FUNC_SDC       ?= constraints/func.sdc
SCAN_SDC       ?= constraints/scan.sdc
SKEW_SCHEDULE  ?= flow/skew_schedule.tcl
OUTLINE_FROZEN ?= flow/checks/outline.frozen

# Hold repair names its buffers hold1, hold2 and so on.
HOLD_PREFIX    ?= hold
HOLD_MASTERS   ?= BUF* HB*

# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------

CHECK_PLATFORM := $(FLOW_HOME)/platforms/asap7
CHECK_LIB_DIR  := $(CHECK_PLATFORM)/lib/NLDM
CHECK_MACROS   := fakeram7_64x256 fakeram_256x128

CHECK_LEFS := $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,R L SL,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(foreach macro,$(CHECK_MACROS),$(CHECK_PLATFORM)/lef/$(macro).lef)

# $(call check_libs,SS): every threshold flavour at one corner, macros last.
# The SRAM views are typical only and stand in for both corners.
check_libs = $(foreach vt,RVT LVT SLVT,\
               $(CHECK_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
               $(CHECK_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
               $(CHECK_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
               $(CHECK_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
               $(CHECK_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
             $(foreach macro,$(CHECK_MACROS),$(CHECK_LIB_DIR)/$(macro).lib)

CHECK_LIBS_slow := $(call check_libs,SS)
CHECK_LIBS_fast := $(call check_libs,FF)
CHECK_SDC_func   = $(FUNC_SDC)
CHECK_SDC_scan   = $(SCAN_SDC)

# $(call run_check,KEY,SCRIPT,SETTINGS): one session, its log, its report
define run_check
	@mkdir -p $(CHECK_DIR)/logs
	@status=0; CHECK_LEFS="$(CHECK_LEFS)" CHECK_DEF=$(CHECK_DEF) $(3) \
	  $(CHECK_OPENROAD) -exit -no_init -threads $(CHECK_THREADS) flow/checks/$(2) \
	    > $(CHECK_DIR)/logs/$(1).log 2>&1 || status=$$?; \
	  grep -v -e '^\[INFO' -e 'STA-1212' -e '^OpenROAD ' -e '^Features included' \
	    -e '^This program is licensed' -e '^Components of this program' $(CHECK_DIR)/logs/$(1).log || true; \
	  if ! grep -q '^$(1): ' $(CHECK_DIR)/logs/$(1).log; then \
	    echo "$(1): the check could not run, see $(CHECK_DIR)/logs/$(1).log FAIL"; exit 1; \
	  fi; \
	  exit $$status
endef

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

CHECK_CORNERS := slow fast
CHECK_MODES   := func scan

CHECK_TREE_TARGETS  := $(foreach corner,$(CHECK_CORNERS),check-clock-tree-$(corner))
skew_table           = $(CHECK_DIR)/skew_schedule_$(1).rst
CHECK_SLEW_TARGETS  := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),check-clock-slew-$(mode)-$(corner)))

.PHONY: check-hold-buffer-area check-slvt-share check-outline $(CHECK_TREE_TARGETS) $(CHECK_SLEW_TARGETS)

check-hold-buffer-area:
	$(call run_check,hold_buffer_area,hold_area.tcl,HOLD_PREFIX=$(HOLD_PREFIX) HOLD_MASTERS="$(HOLD_MASTERS)")

check-slvt-share:
	$(call run_check,slvt_share,slvt_share.tcl,)

check-outline:
	$(call run_check,outline,outline.tcl,OUTLINE_FROZEN=$(OUTLINE_FROZEN))

# Functional clocks, one corner per session. The check also writes the skew
# schedule beside its measured offsets, and an old table is removed first so
# that a session that ends early leaves none behind.
$(CHECK_TREE_TARGETS): check-clock-tree-%:
	@rm -f $(call skew_table,$*)
	$(call run_check,clock_tree_$*,clock_tree.tcl,CHECK_CORNER=$* CHECK_LIBS="$(CHECK_LIBS_$*)" \
	  CHECK_SDC=$(FUNC_SDC) CHECK_SPEF=$(CHECK_SPEF) CHECK_RC=$(CHECK_PLATFORM)/setRC.tcl \
	  SKEW_SCHEDULE=$(SKEW_SCHEDULE) SKEW_TABLE=$(call skew_table,$*))

# Clock-tree slew in each mode at each corner
$(CHECK_SLEW_TARGETS): check-clock-slew-%:
	$(call run_check,clock_slew_$(subst -,_,$*),clock_slew.tcl,\
	  CHECK_MODE=$(word 1,$(subst -, ,$*)) CHECK_CORNER=$(word 2,$(subst -, ,$*)) \
	  CHECK_LIBS="$(CHECK_LIBS_$(word 2,$(subst -, ,$*)))" CHECK_SDC=$(CHECK_SDC_$(word 1,$(subst -, ,$*))) \
	  CHECK_SPEF=$(CHECK_SPEF) CHECK_RC=$(CHECK_PLATFORM)/setRC.tcl)

# ------------------------------------------------------------------------------
# Worst paths for the run record
# ------------------------------------------------------------------------------

# Setup of each functional clock at SS, hold at FF in each mode, and the paths
# that the skew schedule is for, with and without its offsets
PATHS_TARGETS := timing-paths-func-slow timing-paths-func-fast timing-paths-scan-fast

.PHONY: timing-paths $(PATHS_TARGETS)

timing-paths: $(PATHS_TARGETS)

$(PATHS_TARGETS): timing-paths-%:
	@mkdir -p $(CHECK_DIR)/logs
	rm -f $(CHECK_DIR)/timing_paths_$*.txt
	CHECK_LEFS="$(CHECK_LEFS)" CHECK_DEF=$(CHECK_DEF) CHECK_MODE=$(word 1,$(subst -, ,$*)) \
	  CHECK_CORNER=$(word 2,$(subst -, ,$*)) CHECK_LIBS="$(CHECK_LIBS_$(word 2,$(subst -, ,$*)))" \
	  CHECK_SDC=$(CHECK_SDC_$(word 1,$(subst -, ,$*))) CHECK_SPEF=$(CHECK_SPEF) CHECK_RC=$(CHECK_PLATFORM)/setRC.tcl \
	  SKEW_SCHEDULE=$(SKEW_SCHEDULE) PATHS_REPORT=$(CHECK_DIR)/timing_paths_$*.txt \
	  $(CHECK_OPENROAD) -exit -no_init -threads $(CHECK_THREADS) flow/checks/timing_paths.tcl \
	  > $(CHECK_DIR)/logs/timing_paths_$*.log 2>&1 || { tail -n 20 $(CHECK_DIR)/logs/timing_paths_$*.log; exit 1; }
	@grep -q '^timing_paths: ' $(CHECK_DIR)/logs/timing_paths_$*.log || { echo "timing-paths-$*: no report"; exit 1; }
	@cat $(CHECK_DIR)/timing_paths_$*.txt

# ------------------------------------------------------------------------------
# All own checks against the pending list
# ------------------------------------------------------------------------------

OWN_CHECKS := hold_buffer_area=check-hold-buffer-area \
              slvt_share=check-slvt-share \
              outline=check-outline \
              $(foreach corner,$(CHECK_CORNERS),clock_tree_$(corner)=check-clock-tree-$(corner)) \
              $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
                clock_slew_$(mode)_$(corner)=check-clock-slew-$(mode)-$(corner))) \
              xcheck_rtl=xcheck-rtl \
              xcheck_netlist=xcheck-netlist

.PHONY: own-checks

own-checks:
	@MAKE="$(MAKE) -f $(CHECK_MAKEFILE)" flow/checks/own_checks.sh $(CHECK_PENDING) $(CHECK_DIR)/own $(OWN_CHECKS)

# ------------------------------------------------------------------------------
# Each check on its bad input
# ------------------------------------------------------------------------------

CHECK_CASES   := tests/cases/checks
SELFTEST_DIR  := $(CHECK_DIR)/selftest
SELFTEST_DEF  := $(SELFTEST_DIR)/bad_layout.def
SELFTEST_UNIT := $(SELFTEST_DIR)/reset_sync.sv

# $(call expect_failure,CASE,TARGET AND SETTINGS)
expect_failure = flow/checks/expect_failure.sh $(CHECK_CASES)/expected/$(1).txt $(SELFTEST_DIR)/$(1).log -- \
                 $(MAKE) -f $(CHECK_MAKEFILE) --no-print-directory $(2) CHECK_DIR=$(SELFTEST_DIR)/$(1)

SELFTEST_LAYOUT := CHECK_DEF=$(SELFTEST_DEF) CHECK_SPEF= FUNC_SDC=$(CHECK_CASES)/bad.sdc

.PHONY: checks-selftest

# The copy of the reset synchronizer never asserts its reset.
checks-selftest:
	@mkdir -p $(SELFTEST_DIR)
	python3 $(CHECK_CASES)/bad_layout.py $(SELFTEST_DEF)
	@sed 's/assign reset_n = stage2;/assign reset_n = 1'\''b1;/' rtl/reset_sync.sv > $(SELFTEST_UNIT)
	@if cmp -s rtl/reset_sync.sv $(SELFTEST_UNIT); then echo "checks-selftest: reset_sync.sv no longer has the line to break"; exit 1; fi
	@failed=0; \
	  $(call expect_failure,hold_buffer_area,check-hold-buffer-area $(SELFTEST_LAYOUT)) || failed=1; \
	  $(call expect_failure,hold_buffer_area_missing,check-hold-buffer-area CHECK_DEF=$(SELFTEST_DIR)/missing.def) || failed=1; \
	  $(call expect_failure,slvt_share,check-slvt-share $(SELFTEST_LAYOUT)) || failed=1; \
	  $(call expect_failure,outline,check-outline $(SELFTEST_LAYOUT) OUTLINE_FROZEN=$(CHECK_CASES)/outline.frozen) || failed=1; \
	  $(call expect_failure,outline_unread,check-outline $(SELFTEST_LAYOUT) OUTLINE_FROZEN=$(CHECK_CASES)/outline_unread.frozen) || failed=1; \
	  $(call expect_failure,clock_tree_slow,check-clock-tree-slow $(SELFTEST_LAYOUT) \
	    SKEW_SCHEDULE=$(CHECK_CASES)/skew_schedule.tcl) || failed=1; \
	  $(call expect_failure,clock_tree_unread,check-clock-tree-slow $(SELFTEST_LAYOUT) \
	    SKEW_SCHEDULE=$(CHECK_CASES)/skew_schedule_unread.tcl) || failed=1; \
	  $(call expect_failure,clock_slew_func_slow,check-clock-slew-func-slow $(SELFTEST_LAYOUT)) || failed=1; \
	  $(call expect_failure,xcheck_rtl,xcheck-rtl XCHECK_DIR=$(SELFTEST_DIR)/xcheck \
	    XCHECK_RTL_FILES="$(patsubst rtl/reset_sync.sv,$(SELFTEST_UNIT),$(RTL_FILES))") || failed=1; \
	  exit $$failed

# ------------------------------------------------------------------------------
# Routed layout gate for CI
# ------------------------------------------------------------------------------

CHECK_REPORTS   ?= build/flow/reports/asap7/orizaba_vmf/base
ROUTE_GATE_DRC  ?= $(CHECK_REPORTS)/5_4_eco_drc.rpt

.PHONY: route-gate route-gate-selftest

# Legal macros, connected supplies, no unrouted net, no router violation after
# the ECO and no negative slack that signoff/pending does not list
route-gate:
	$(call run_check,route_gate,route_gate.tcl,)
	python3 flow/checks/route_gate.py --drc $(ROUTE_GATE_DRC) \
	  --timing $(CHECK_REPORTS)/6_timing.rpt --pending $(CHECK_PENDING)

# Each half of the gate must fail on its bad input
route-gate-selftest:
	@mkdir -p $(SELFTEST_DIR)
	python3 $(CHECK_CASES)/bad_layout.py $(SELFTEST_DEF)
	@if $(MAKE) -f $(CHECK_MAKEFILE) --no-print-directory route-gate CHECK_DEF=$(SELFTEST_DEF) \
	    CHECK_DIR=$(SELFTEST_DIR)/route_gate CHECK_REPORTS=$(CHECK_CASES)/route > $(SELFTEST_DIR)/route_gate.log 2>&1; then \
	  echo "route-gate-selftest: the gate passed a bad layout"; exit 1; fi
	@grep -q '^FAIL' $(SELFTEST_DIR)/route_gate.log || { echo "route-gate-selftest: no FAIL line"; exit 1; }
	@if python3 flow/checks/route_gate.py --drc $(CHECK_CASES)/route/drc.rpt --timing $(CHECK_CASES)/route/timing.rpt \
	    --pending /dev/null > $(SELFTEST_DIR)/route_gate_reports.log 2>&1; then \
	  echo "route-gate-selftest: the gate passed a bad report"; exit 1; fi
	@grep -c '^FAIL' $(SELFTEST_DIR)/route_gate_reports.log | grep -qx 2 || { echo "route-gate-selftest: expected two FAIL lines"; exit 1; }
	@echo "route-gate-selftest: the bad layout and the bad reports fail as expected"
