# ==============================================================================
# base.mk
# Tape-out base of the 1.3 GHz grade (release 1.3)
# ==============================================================================

BASE_DIR      := build/b1300
BASE_CONFIG   := signoff/orizaba_vmf_1300_base.toml
BASE_FLOW     := $(BASE_DIR)/flow
BASE_KEYS     := $(BASE_FLOW)/keys
BASE_RESULTS  := $(BASE_FLOW)/results/asap7/orizaba_vmf/base
BASE_REPORTS  := $(BASE_FLOW)/reports/asap7/orizaba_vmf/base
BASE_NETLIST  := $(BASE_RESULTS)/6_final.v
BASE_DEF      := $(BASE_RESULTS)/6_final.def
BASE_SPEF     := $(BASE_RESULTS)/6_final.spef
BASE_PLAN     := $(BASE_RESULTS)/4_spare_plan.tsv

.PHONY: base-floorplan base-place base-cts base-route base-eco base-recover base-final base-gds

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

# The grade's synthesis, constraints and flow up to its timing ECO, with the
# spare islands placed before the clock tree
BASE_FLOW_CONFIG   := base1300/config.mk
BASE_FLOW_INCLUDES := grade1300/config.mk flow/config.mk

BASE_FLOW_MAKE = $(GRADE_MAKE) FLOW_WORK=$(BASE_FLOW) FLOW_NETLIST=$(GRADE_SYNTH) FLOW_SDC=$(GRADE_SDC) \
    FLOW_CONFIG=$(BASE_FLOW_CONFIG) FLOW_RTL_FILES="$(ECO_RTL_FILES)" \
    FLOW_CONFIG_INCLUDES="$(BASE_FLOW_INCLUDES) base1300/spare_insert.tcl base1300/cts_spares.tcl base1300/cts_hold_spares.tcl"

base-floorplan base-place base-cts base-route base-eco: base-%: $(ECO_SRC)/patched grade-sdc
	$(BASE_FLOW_MAKE) $*

# Leakage recovery, then the final report and GDS, on the ECO's database.
# The ECO's result is kept as 5_4_eco.odb, so that recovery can run again on
# its own.
BASE_ORFS_MAKE = $(ORFS_MAKE) DESIGN_CONFIG=$(abspath $(BASE_FLOW_CONFIG)) WORK_HOME=$(abspath $(BASE_FLOW)) \
    SYNTH_NETLIST_FILES=$(abspath $(GRADE_SYNTH)) SDC_FILE=$(abspath $(GRADE_SDC)) \
    LAYER_PARASITICS_FILE=$(abspath $(FLOW_ESTIMATES))

BASE_RECOVER_INPUTS := $(BASE_KEYS)/eco base1300/recover.tcl $(BASE_FLOW_CONFIG) $(BASE_FLOW_INCLUDES) $(GRADE_SDC) $(FLOW_SCAN_SDC) \
    $(FLOW_ESTIMATES)
BASE_FINAL_INPUTS   := $(BASE_KEYS)/recover flow/final_setup.tcl flow/final_timing.tcl

base-recover: base-eco
	$(MAKE) --no-print-directory $(BASE_FLOW)/recover.done

base-final: base-recover
	$(MAKE) --no-print-directory $(BASE_FLOW)/final.done

base-gds: base-final
	$(MAKE) --no-print-directory $(BASE_FLOW)/gds.done

ifneq ($(abspath $(FLOW_WORK)),$(abspath $(BASE_FLOW)))

$(BASE_KEYS)/recover: flow-keys-always
	$(call stage_key,$(BASE_RECOVER_INPUTS))

$(BASE_KEYS)/final: flow-keys-always $(BASE_KEYS)/recover
	$(call stage_key,$(BASE_FINAL_INPUTS))

$(BASE_RESULTS)/5_4_eco.odb: $(BASE_FLOW)/eco.done
	cp $(BASE_RESULTS)/5_route.odb $@

$(BASE_FLOW)/recover.done: $(BASE_KEYS)/recover $(BASE_RESULTS)/5_4_eco.odb
	rm -f $(BASE_REPORTS)/5_5_recover.rpt
	FUNC_SDC_FILE=$(abspath $(GRADE_SDC)) SCAN_SDC_FILE=$(abspath $(FLOW_SCAN_SDC)) \
	  RECOVER_IN_DB=$(abspath $(BASE_RESULTS))/5_4_eco.odb RECOVER_OUT_DB=$(abspath $(BASE_RESULTS))/5_route.odb \
	  RECOVER_REPORT=$(abspath $(BASE_REPORTS))/5_5_recover.rpt \
	  RECOVER_CELLS=$(abspath $(BASE_REPORTS))/5_5_recover_slvt.txt \
	  $(BASE_ORFS_MAKE) run RUN_SCRIPT=$(abspath base1300/recover.tcl) \
	  > $(BASE_FLOW)/recover.log 2>&1 || { tail -n 20 $(BASE_FLOW)/recover.log; exit 1; }
	@test -s $(BASE_REPORTS)/5_5_recover.rpt || { echo "base-recover: no report"; exit 1; }
	@cat $(BASE_REPORTS)/5_5_recover.rpt
	touch $@

$(BASE_FLOW)/final.done: $(BASE_KEYS)/final $(BASE_FLOW)/recover.done
	$(BASE_ORFS_MAKE) do-finish > $(BASE_FLOW)/final.log 2>&1 || { tail -n 20 $(BASE_FLOW)/final.log; exit 1; }
	@test -s $(BASE_REPORTS)/6_timing.rpt || { echo "base-final: no timing report"; exit 1; }
	@head -7 $(BASE_REPORTS)/6_timing.rpt
	touch $@

$(BASE_FLOW)/gds.done: $(BASE_FLOW)/final.done
	$(BASE_ORFS_MAKE) do-gds > $(BASE_FLOW)/gds.log 2>&1 || { tail -n 20 $(BASE_FLOW)/gds.log; exit 1; }
	touch $@

endif

# ------------------------------------------------------------------------------
# Checks on the base's layout
# ------------------------------------------------------------------------------

.PHONY: base-equiv base-early base-scan-shift base-scan-shift-selftest base-own-checks base-route-gate base-timing-paths \
        base-spare-report base-spare-report-bad base-leakage base-slvt-slack base-unit-slack

BASE_CHECK_MAKE = $(GRADE_CHECK_MAKE)

# Routed netlist against release 1.1's RTL, through the grade's synthesis
base-equiv: base-final
	$(BASE_CHECK_MAKE) equiv-final FINAL_NETLIST=$(BASE_NETLIST) EQUIV_FINAL_SYNTH_NETLIST=$(GRADE_SYNTH) \
	  EQUIV_FINAL_DIR=$(abspath $(realpath build))/$(patsubst build/%,%,$(BASE_DIR))/equiv_final

base-early: base-final
	signoff run $(BASE_CONFIG) --early $(BASE_DEF) --out $(BASE_DIR)/signoff_early

base-scan-shift: base-final
	$(BASE_CHECK_MAKE) scan-shift SCAN_NETLIST=$(BASE_NETLIST) SCAN_DIR=$(BASE_DIR)/scan

# A spare flop wired in but left off the chains, and a chain cut at a spare
# tie, must fail.
BASE_SCAN_SELFTEST          := $(BASE_DIR)/scan_selftest
BASE_SCAN_SELFTEST_EXPECTED := $(SCAN_CASE)/use_spare.txt

base-scan-shift-selftest: base-final
	@mkdir -p $(BASE_SCAN_SELFTEST)
	python3 $(SCAN_CASE)/use_spare.py $(BASE_NETLIST) $(SCAN_CELL_LEFS) --output $(BASE_SCAN_SELFTEST)/used.v
	@flow/checks/expect_failure.sh $(BASE_SCAN_SELFTEST_EXPECTED) $(BASE_SCAN_SELFTEST)/scan_shift.log -- \
	  $(BASE_CHECK_MAKE) scan-shift SCAN_DIR=$(BASE_SCAN_SELFTEST) SCAN_NETLIST=$(BASE_SCAN_SELFTEST)/used.v

base-own-checks: base-final
	$(BASE_CHECK_MAKE) own-checks CHECK_RESULTS=$(BASE_RESULTS) CHECK_DIR=$(BASE_DIR)/checks \
	  XCHECK_DIR=$(BASE_DIR)/checks/xcheck XCHECK_NETLIST=$(GRADE_SYNTH)

base-route-gate: base-final
	$(BASE_CHECK_MAKE) route-gate CHECK_RESULTS=$(BASE_RESULTS) CHECK_REPORTS=$(BASE_REPORTS) \
	  CHECK_DIR=$(BASE_DIR)/checks

base-timing-paths: base-final
	$(BASE_CHECK_MAKE) timing-paths CHECK_RESULTS=$(BASE_RESULTS) CHECK_DIR=$(BASE_DIR)/checks

# Islands, their contents and ties, and the reach of each spare type
SPARE_REPORT = python3 base1300/spare_report.py $(foreach lef,$(CHECK_LEFS),--lef $(lef)) --plan $(BASE_PLAN)

base-spare-report: base-final
	$(SPARE_REPORT) --def $(BASE_DEF) --report $(BASE_DIR)/spare_report.txt

# The same layout with one island taken out must fail.
BASE_DROPPED_ISLAND ?= 001
BASE_BAD_DEF        := $(BASE_DIR)/spare_bad/6_final.def

base-spare-report-bad: base-final
	@mkdir -p $(dir $(BASE_BAD_DEF))
	python3 base1300/drop_island.py --island $(BASE_DROPPED_ISLAND) --def $(BASE_DEF) --out $(BASE_BAD_DEF)
	flow/checks/expect_failure.sh tests/cases/spares/spare_report_bad.txt $(BASE_DIR)/spare_bad/report.log -- \
	  $(SPARE_REPORT) --def $(BASE_BAD_DEF) --report $(BASE_DIR)/spare_bad/report.txt

# Standard-cell leakage of release 1.2 and of the base at each corner, and
# the base's at TT against its limit. Release 1.2's TT figure, over the
# limit, is the bad case that must fail the same test.
BASE_LEAKAGE_LAYOUTS  := release_1.2:$(GRADE_RESULTS) release_1.3:$(BASE_RESULTS)
BASE_LEAKAGE_LIMIT_UW := 60

# $(call leakage_limit,FIGURE FILE) fails when the file's cells_uw is over the limit.
leakage_limit = awk -v limit=$(BASE_LEAKAGE_LIMIT_UW) -v name=$(notdir $(1)) \
    '{ for (i = 1; i < NF; i++) if ($$i == "cells_uw") { found = 1; value = $$(i + 1) } } \
     END { if (!found) { print "base-leakage: no cells_uw in " name; exit 2 } \
           if (value + 0 > limit + 0) { print "base-leakage: FAIL, " name " " value " uW over " limit " uW"; exit 1 } \
           print "base-leakage: PASS, " name " " value " uW within " limit " uW" }' $(1)

base-leakage: base-final grade-final
	@mkdir -p $(BASE_DIR)/leakage
	@libs_TT="$(call check_libs,TT)"; libs_SS="$(call check_libs,SS)"; libs_FF="$(call check_libs,FF)"; \
	for corner in TT SS FF; do for layout in $(BASE_LEAKAGE_LAYOUTS); do \
	  name=$${layout%%:*}; results=$${layout#*:}; eval libs=\"\$$libs_$$corner\"; \
	  report=$(abspath $(BASE_DIR))/leakage/$${name}_$$corner.txt; rm -f $$report; \
	  CHECK_LEFS="$(CHECK_LEFS)" CHECK_DEF=$$results/6_final.def CHECK_SPEF=$$results/6_final.spef \
	  CHECK_CORNER=$$corner CHECK_LIBS="$$libs" CHECK_SDC=$(GRADE_SDC) LEAKAGE_REPORT=$$report \
	    $(CHECK_OPENROAD) -exit -no_init -threads $(CHECK_THREADS) grade1300/leakage.tcl \
	    > $(BASE_DIR)/leakage/$${name}_$$corner.log 2>&1 || { tail -n 20 $(BASE_DIR)/leakage/$${name}_$$corner.log; exit 1; }; \
	  test -s $$report || { echo "base-leakage: no figure for $$name at $$corner"; exit 1; }; \
	  echo "$$corner $$name $$(cat $$report)"; \
	done; done
	@$(call leakage_limit,$(BASE_DIR)/leakage/release_1.3_TT.txt)
	@status=0; $(call leakage_limit,$(BASE_DIR)/leakage/release_1.2_TT.txt) > $(BASE_DIR)/leakage/selftest.log || status=$$?; \
	  cat $(BASE_DIR)/leakage/selftest.log; \
	  if [ $$status -ne 1 ] || ! grep -q '^base-leakage: FAIL, release_1.2_TT.txt' $(BASE_DIR)/leakage/selftest.log; then \
	    echo "base-leakage: the limit does not fail release 1.2's figure (exit $$status)"; exit 1; fi; \
	  echo "base-leakage: the limit fails release 1.2's figure as expected"

# Setup slack at SS at the registers of the units that take register
# changes, where spare gates would be wired in
BASE_UNITS := u_ring_node u_frame_control u_qos_arbiter u_timing_generator

base-unit-slack: base-final
	@mkdir -p $(BASE_DIR)/checks
	rm -f $(BASE_DIR)/checks/unit_slack.txt
	CHECK_LEFS="$(CHECK_LEFS)" CHECK_DEF=$(BASE_DEF) CHECK_SPEF=$(BASE_SPEF) CHECK_CORNER=slow \
	  CHECK_LIBS="$(CHECK_LIBS_slow)" CHECK_SDC=$(GRADE_SDC) UNIT_PREFIXES="$(BASE_UNITS)" \
	  UNIT_REPORT=$(abspath $(BASE_DIR))/checks/unit_slack.txt \
	  $(CHECK_OPENROAD) -exit -no_init -threads $(CHECK_THREADS) base1300/unit_slack.tcl \
	  > $(BASE_DIR)/checks/unit_slack.log 2>&1 || { tail -n 20 $(BASE_DIR)/checks/unit_slack.log; exit 1; }
	@cat $(BASE_DIR)/checks/unit_slack.txt

# Setup slack through each SLVT cell at SS, as for the grade
base-slvt-slack: base-final
	$(MAKE) --no-print-directory grade-slvt-slack GRADE_DEF=$(BASE_DEF) GRADE_RESULTS=$(BASE_RESULTS) \
	  GRADE_DIR=$(BASE_DIR)

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

.PHONY: base-views base-views-check base-views-update base-rebuilt

BASE_VIEWS_COMMITTED_DIR := base1300/views

# The base's abstract equals release 1.2's, which sign-off compares with the
# one just built, so only the timing models are kept here.
BASE_VIEWS_MAKE = $(BASE_CHECK_MAKE) FLOW_SDC=$(GRADE_SDC) VIEWS_RESULTS=$(BASE_RESULTS) VIEWS_LAYOUT=$(BASE_FLOW) \
    VIEWS_DIR=$(BASE_DIR)/views VIEWS_WORK=$(BASE_DIR)/views_work VIEWS_COMMITTED_DIR=$(BASE_VIEWS_COMMITTED_DIR) \
    VIEWS_COMMITTED="orizaba_vmf_func_ss.lib orizaba_vmf_func_ff.lib" VIEWS_TOP_FUNC_SDC=$(GRADE_TOP_SDC) \
    VIEWS_GDS_VT="R L SL"

base-views: base-gds
	$(BASE_VIEWS_MAKE) views

base-views-check: base-views
	$(BASE_VIEWS_MAKE) views-check

base-views-update: base-views
	$(BASE_VIEWS_MAKE) views-update

base-rebuilt: base-views grade-synth
	signoff run $(BASE_CONFIG) --only rebuilt --out $(BASE_DIR)/signoff_rebuilt

# ------------------------------------------------------------------------------
# Sign-off of the base's configuration
# ------------------------------------------------------------------------------

.PHONY: base-function base-signoff base-release base-ci base-picture

base-function: $(ECO_SRC)/patched grade-sdc
	signoff run $(BASE_CONFIG) --only lock,design,bench --out $(BASE_DIR)/signoff_function

# The command's verdict first; the own checks, the gate, the scan shift, the
# equivalence and the spare report run even when it fails.
# BASE_SIGNOFF_FLAGS=--record renews the base's rows of runs/signoff.csv.
BASE_SIGNOFF_FLAGS ?=

base-signoff: base-gds base-views grade-synth
	status=0; \
	  signoff run $(BASE_CONFIG) $(BASE_SIGNOFF_FLAGS) --out $(BASE_DIR)/signoff_full || status=1; \
	  $(MAKE) --no-print-directory base-route-gate || status=1; \
	  $(MAKE) --no-print-directory base-own-checks || status=1; \
	  $(MAKE) --no-print-directory base-scan-shift || status=1; \
	  $(MAKE) --no-print-directory base-scan-shift-selftest || status=1; \
	  $(MAKE) --no-print-directory base-equiv || status=1; \
	  $(MAKE) --no-print-directory base-spare-report || status=1; \
	  $(MAKE) --no-print-directory base-spare-report-bad || status=1; \
	  $(MAKE) --no-print-directory base-leakage || status=1; \
	  exit $$status

base-release: base-gds base-views grade-synth
	signoff run $(BASE_CONFIG) --release --out $(BASE_DIR)/signoff_release

# The base's flow through the final report with its gate, equivalence,
# spare report and early sign-off. CI runs it beside make ci.
base-ci:
	$(MAKE) --no-print-directory grade-function GRADE_FUNCTION_CHECKS=lock,design,bench
	$(MAKE) --no-print-directory base-final
	$(MAKE) --no-print-directory base-route-gate
	$(MAKE) --no-print-directory base-equiv
	$(MAKE) --no-print-directory base-scan-shift
	$(MAKE) --no-print-directory base-scan-shift-selftest
	$(MAKE) --no-print-directory base-spare-report
	$(MAKE) --no-print-directory base-spare-report-bad
	$(MAKE) --no-print-directory base-early

# openroad draws the routed base with the islands marked
base-picture: base-final
	DEF=$(abspath $(BASE_DEF)) IMAGE=$(abspath $(BASE_DIR))/routed_full.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_GUI) -exit -no_init -gui base1300/spare_picture.tcl > $(BASE_DIR)/picture.log 2>&1 \
	  || { tail -n 5 $(BASE_DIR)/picture.log; exit 1; }
	convert $(BASE_DIR)/routed_full.png -resize 800x -colors 64 runs/base_routed.png
