# ==============================================================================
# metal.mk
# Metal-only change on the tape-out base (release 1.4)
# ==============================================================================

include metal1300/source.mk

METAL_CONFIG    := signoff/orizaba_vmf_1300_metal.toml
METAL_SYNTH_DIR := $(METAL_DIR)/synth
METAL_SYNTH     := $(METAL_SYNTH_DIR)/orizaba_vmf.v
METAL_FLOW      := $(METAL_DIR)/flow
METAL_KEYS      := $(METAL_FLOW)/keys
METAL_RESULTS   := $(METAL_FLOW)/results/asap7/orizaba_vmf/base
METAL_REPORTS   := $(METAL_FLOW)/reports/asap7/orizaba_vmf/base
METAL_NETLIST   := $(METAL_RESULTS)/6_final.v
METAL_DEF       := $(METAL_RESULTS)/6_final.def
METAL_SPEF      := $(METAL_RESULTS)/6_final.spef

.PHONY: metal-synth

# ------------------------------------------------------------------------------
# Reference netlist
# ------------------------------------------------------------------------------

# The patched RTL synthesized as the grade was, for equivalence
METAL_MAKE = $(MAKE) --no-print-directory RTL_FILES="$(METAL_RTL_FILES)" \
    SYNTH_STAMP=m1300_synth SYNTH_DIR=$(METAL_SYNTH_DIR) SYNTH_SDC=$(GRADE_SDC)

metal-synth: $(METAL_SRC)/patched grade-sdc
	$(METAL_MAKE) synth

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

# Release 1.3's final database is the start. The change is wired from spare
# cells, the touched nets are routed around every other wire, and the
# release's final report and GDS steps follow.
METAL_START_DB := $(BASE_RESULTS)/6_final.odb

METAL_ORFS_MAKE = $(ORFS_MAKE) DESIGN_CONFIG=$(abspath metal1300/config.mk) WORK_HOME=$(abspath $(METAL_FLOW)) \
    SYNTH_NETLIST_FILES=$(abspath $(GRADE_SYNTH)) SDC_FILE=$(abspath $(GRADE_SDC)) \
    LAYER_PARASITICS_FILE=$(abspath $(FLOW_ESTIMATES)) ECO_SCRIPTS=$(abspath eco) \
    METAL_START_DB=$(abspath $(METAL_START_DB)) METAL_SPARE_PLAN=$(abspath $(BASE_PLAN)) \
    METAL_LOGIC_DB=$(abspath $(METAL_RESULTS))/5_1_metal_logic.odb \
    METAL_TOUCHED=$(abspath $(METAL_RESULTS))/5_1_metal_touched.txt \
    METAL_SPARE_REPORT=$(abspath $(METAL_REPORTS))/5_1_metal_spares.rpt \
    METAL_ROUTE_DB=$(abspath $(METAL_RESULTS))/5_route.odb METAL_REPORTS=$(abspath $(METAL_REPORTS))

# Checksums of release 1.3's final DEF and netlist, as signed off and taped
# out, written by make metal-base-sums from that layout. The change and its
# frozen comparison start from the base rebuilt in build/b1300, so a base
# that no longer rebuilds bit-identical stops here.
METAL_BASE_SUMS := metal1300/release_1.3.sha256

METAL_LOGIC_INPUTS := $(METAL_START_DB) $(BASE_PLAN) metal1300/arqos_logic.tcl eco/eco_place.tcl
METAL_ROUTE_INPUTS := $(METAL_KEYS)/logic metal1300/metal_route.tcl metal1300/config.mk base1300/config.mk \
    grade1300/config.mk flow/config.mk
METAL_FINAL_INPUTS := $(METAL_KEYS)/route $(BASE_RESULTS)/5_route.sdc flow/final_setup.tcl flow/final_timing.tcl

.PHONY: metal-logic metal-route metal-final metal-gds metal-base-sums metal-base-check metal-base-check-bad

metal-base-sums:
	cd $(BASE_RESULTS) && sha256sum 6_final.def 6_final.v > $(abspath $(METAL_BASE_SUMS))

metal-base-check:
	@cd $(BASE_RESULTS) && sha256sum --check --strict $(abspath $(METAL_BASE_SUMS)) \
	  || { echo "metal-base-check: FAIL, release 1.3's layout did not rebuild bit-identical"; exit 1; }
	@echo "metal-base-check: PASS, release 1.3's final DEF and netlist as signed off"

# A copy of the base's DEF with one cell moved by one site must fail.
metal-base-check-bad:
	@mkdir -p $(METAL_DIR)/base_bad
	cp $(BASE_NETLIST) $(METAL_DIR)/base_bad/6_final.v
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  sys.stdout.write(re.sub(r"\+ PLACED \( (\d+) ", lambda m: "+ PLACED ( %d " % (int(m.group(1)) + 54), text, count=1))' \
	  $(BASE_DEF) > $(METAL_DIR)/base_bad/6_final.def
	flow/checks/expect_failure.sh tests/cases/metal/base_check_bad.txt $(METAL_DIR)/base_bad/check.log -- \
	  $(MAKE) --no-print-directory metal-base-check BASE_RESULTS=$(METAL_DIR)/base_bad

metal-logic: base-final
	$(MAKE) --no-print-directory $(METAL_FLOW)/logic.done

metal-route: metal-logic
	$(MAKE) --no-print-directory $(METAL_FLOW)/route.done

metal-final: metal-route
	$(MAKE) --no-print-directory $(METAL_FLOW)/final.done

metal-gds: metal-final
	$(MAKE) --no-print-directory $(METAL_FLOW)/gds.done

$(METAL_KEYS)/logic: flow-keys-always
	@mkdir -p $(METAL_KEYS)
	$(call stage_key,$(METAL_LOGIC_INPUTS))

$(METAL_KEYS)/route: flow-keys-always $(METAL_KEYS)/logic
	$(call stage_key,$(METAL_ROUTE_INPUTS))

$(METAL_KEYS)/final: flow-keys-always $(METAL_KEYS)/route
	$(call stage_key,$(METAL_FINAL_INPUTS))

$(METAL_FLOW)/logic.done: $(METAL_KEYS)/logic
	@mkdir -p $(METAL_RESULTS) $(METAL_REPORTS)
	$(MAKE) --no-print-directory metal-base-check
	$(METAL_ORFS_MAKE) run RUN_SCRIPT=$(abspath metal1300/arqos_logic.tcl) \
	  > $(METAL_FLOW)/logic.log 2>&1 || { tail -n 20 $(METAL_FLOW)/logic.log; exit 1; }
	@grep '^metal:' $(METAL_FLOW)/logic.log
	@cat $(METAL_REPORTS)/5_1_metal_spares.rpt
	touch $@

$(METAL_FLOW)/route.done: $(METAL_KEYS)/route $(METAL_FLOW)/logic.done
	rm -f $(METAL_RESULTS)/5_route.odb
	$(METAL_ORFS_MAKE) run RUN_SCRIPT=$(abspath metal1300/metal_route.tcl) \
	  > $(METAL_FLOW)/route.log 2>&1 || { tail -n 20 $(METAL_FLOW)/route.log; exit 1; }
	@grep '^metal:' $(METAL_FLOW)/route.log
	@violations=$$(grep -c '^violation type' $(METAL_REPORTS)/metal_route_drc.rpt || true); \
	  echo "metal-route: $$violations router violations"; test "$$violations" = 0
	touch $@

$(METAL_FLOW)/final.done: $(METAL_KEYS)/final $(METAL_FLOW)/route.done
	cp $(BASE_RESULTS)/5_route.sdc $(METAL_RESULTS)/5_route.sdc
	$(METAL_ORFS_MAKE) do-finish > $(METAL_FLOW)/final.log 2>&1 || { tail -n 20 $(METAL_FLOW)/final.log; exit 1; }
	@test -s $(METAL_REPORTS)/6_timing.rpt || { echo "metal-final: no timing report"; exit 1; }
	@head -7 $(METAL_REPORTS)/6_timing.rpt
	touch $@

$(METAL_FLOW)/gds.done: $(METAL_FLOW)/final.done
	$(METAL_ORFS_MAKE) do-gds > $(METAL_FLOW)/gds.log 2>&1 || { tail -n 20 $(METAL_FLOW)/gds.log; exit 1; }
	touch $@

# ------------------------------------------------------------------------------
# Checks on the change's layout
# ------------------------------------------------------------------------------

.PHONY: metal-equiv metal-early metal-scan-shift metal-own-checks metal-route-gate metal-route-report \
        metal-route-report-bad metal-spare-paths metal-spare-report metal-spare-report-bad metal-group-slack

METAL_CHECK_MAKE = $(METAL_MAKE) -o $(FLOW_WORK)/final.done -o $(FLOW_WORK)/gds.done FUNC_SDC=$(GRADE_SDC)
METAL_TOUCHED    := $(METAL_RESULTS)/5_1_metal_touched.txt
METAL_SPARES     := $(METAL_REPORTS)/5_1_metal_spares.rpt

# Routed netlist against the patched RTL, through its synthesis
metal-equiv: metal-final metal-synth
	$(METAL_CHECK_MAKE) equiv-final FINAL_NETLIST=$(METAL_NETLIST) EQUIV_FINAL_SYNTH_NETLIST=$(METAL_SYNTH) \
	  EQUIV_FINAL_DIR=$(abspath $(realpath build))/m1300/equiv_final

metal-early: metal-final
	signoff run $(METAL_CONFIG) --early $(METAL_DEF) --out $(METAL_DIR)/signoff_early

metal-scan-shift: metal-final
	$(METAL_CHECK_MAKE) scan-shift SCAN_NETLIST=$(METAL_NETLIST) SCAN_DIR=$(METAL_DIR)/scan

metal-own-checks: metal-final
	$(METAL_CHECK_MAKE) own-checks CHECK_RESULTS=$(METAL_RESULTS) CHECK_DIR=$(METAL_DIR)/checks \
	  XCHECK_DIR=$(METAL_DIR)/checks/xcheck XCHECK_NETLIST=$(METAL_SYNTH)

metal-route-gate: metal-final
	$(METAL_CHECK_MAKE) route-gate CHECK_RESULTS=$(METAL_RESULTS) CHECK_REPORTS=$(METAL_REPORTS) \
	  CHECK_DIR=$(METAL_DIR)/checks ROUTE_GATE_DRC=$(METAL_REPORTS)/metal_route_drc.rpt

# Nets rerouted against release 1.3's layout, and the metal and via layers
# that they touch, each a mask. A net outside the change that moved fails it.
METAL_ROUTE_LIMIT := 100
METAL_ROUTE_REPORT = python3 metal1300/route_report.py --start $(BASE_DEF) --final $(METAL_DEF) \
    --lef $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef --limit $(METAL_ROUTE_LIMIT)

metal-route-report: metal-final
	@mkdir -p $(METAL_DIR)/checks
	$(METAL_ROUTE_REPORT) --touched $(METAL_TOUCHED) --report $(METAL_DIR)/checks/route_report.txt

# The same layouts with one rerouted net left off the list must fail.
metal-route-report-bad: metal-final
	@mkdir -p $(METAL_DIR)/checks/route_bad
	tail -n +2 $(METAL_TOUCHED) > $(METAL_DIR)/checks/route_bad/touched.txt
	flow/checks/expect_failure.sh tests/cases/metal/route_report_bad.txt $(METAL_DIR)/checks/route_bad/report.log -- \
	  $(METAL_ROUTE_REPORT) --touched $(METAL_DIR)/checks/route_bad/touched.txt \
	    --report $(METAL_DIR)/checks/route_bad/report.txt

# Worst setup at SS and hold at FF through each spare in use, in both modes.
# METAL_PATHS_SPEF_DIR names a folder of CORNER.spef files, such as the
# sign-off run's extraction, in place of the flow's.
METAL_PATHS_SPEF_DIR ?=
metal_paths_spef = $(if $(METAL_PATHS_SPEF_DIR),$(METAL_PATHS_SPEF_DIR)/$(1).spef,$(METAL_SPEF))

metal-spare-paths: metal-final
	@mkdir -p $(METAL_DIR)/checks
	@for setting in func:slow func:fast scan:slow scan:fast; do \
	  mode=$${setting%%:*}; corner=$${setting#*:}; \
	  if [ $$mode = func ]; then sdc=$(GRADE_SDC); else sdc=$(FLOW_SCAN_SDC); fi; \
	  if [ $$corner = slow ]; then libs="$(CHECK_LIBS_slow)"; spef=$(call metal_paths_spef,SS); \
	  else libs="$(CHECK_LIBS_fast)"; spef=$(call metal_paths_spef,FF); fi; \
	  report=$(abspath $(METAL_DIR))/checks/spare_paths_$${mode}_$$corner.txt; rm -f $$report; \
	  CHECK_LEFS="$(CHECK_LEFS)" CHECK_DEF=$(METAL_DEF) CHECK_SPEF=$$spef CHECK_CORNER=$$corner \
	  CHECK_LIBS="$$libs" CHECK_SDC=$$sdc METAL_SPARE_REPORT=$(abspath $(METAL_SPARES)) SPARE_PATHS_REPORT=$$report \
	    $(CHECK_OPENROAD) -exit -no_init -threads $(CHECK_THREADS) metal1300/spare_paths.tcl \
	    > $(METAL_DIR)/checks/spare_paths_$${mode}_$$corner.log 2>&1 \
	    || { tail -n 20 $(METAL_DIR)/checks/spare_paths_$${mode}_$$corner.log; exit 1; }; \
	  test -s $$report || { echo "metal-spare-paths: no report for $$mode at $$corner"; exit 1; }; \
	  echo "$$mode $$corner ($$(basename $$spef))"; cat $$report; \
	done

# Worst slack of each path group before and after the change, setup at SS
# and hold at FF in both modes, in each release's own sign-off extraction
METAL_GROUP_LAYOUTS := release_1.3:$(BASE_DEF):$(BASE_DIR)/signoff_full/parasitics \
    release_1.4:$(METAL_DEF):$(METAL_DIR)/signoff_full/parasitics

metal-group-slack: metal-final
	@mkdir -p $(METAL_DIR)/checks/groups
	@for layout in $(METAL_GROUP_LAYOUTS); do for setting in func:slow:SS func:fast:FF scan:slow:SS scan:fast:FF; do \
	  IFS=: read -r name def parasitics <<< "$$layout"; IFS=: read -r mode corner extraction <<< "$$setting"; \
	  if [ $$mode = func ]; then sdc=$(GRADE_SDC); else sdc=$(FLOW_SCAN_SDC); fi; \
	  if [ $$corner = slow ]; then libs="$(CHECK_LIBS_slow)"; else libs="$(CHECK_LIBS_fast)"; fi; \
	  report=$(abspath $(METAL_DIR))/checks/groups/$${name}_$${mode}_$$corner.txt; rm -f $$report; \
	  test -f $$parasitics/$$extraction.spef || { echo "metal-group-slack: no $$parasitics/$$extraction.spef"; exit 1; }; \
	  CHECK_LEFS="$(CHECK_LEFS)" CHECK_DEF=$$def CHECK_SPEF=$$parasitics/$$extraction.spef CHECK_CORNER=$$corner \
	  CHECK_LIBS="$$libs" CHECK_SDC=$$sdc GROUP_SLACK_REPORT=$$report \
	    $(CHECK_OPENROAD) -exit -no_init -threads $(CHECK_THREADS) metal1300/group_slack.tcl \
	    > $(METAL_DIR)/checks/groups/$${name}_$${mode}_$$corner.log 2>&1 \
	    || { tail -n 20 $(METAL_DIR)/checks/groups/$${name}_$${mode}_$$corner.log; exit 1; }; \
	  test -s $$report || { echo "metal-group-slack: no report for $$name $$mode $$corner"; exit 1; }; \
	  sed "s/^/$$name $$mode /" $$report; \
	done; done

# Islands, their contents and ties after the change, as for the base
metal-spare-report: metal-final
	$(SPARE_REPORT) --def $(METAL_DEF) --used $(METAL_SPARES) --report $(METAL_DIR)/spare_report.txt

# The same layout with the spare that drives the register left off the list
# must fail.
metal-spare-report-bad: metal-final
	@mkdir -p $(METAL_DIR)/spare_bad
	grep -v '^spare_052_buf0 ' $(METAL_SPARES) > $(METAL_DIR)/spare_bad/used.txt
	flow/checks/expect_failure.sh tests/cases/metal/spare_report_bad.txt $(METAL_DIR)/spare_bad/report.log -- \
	  $(SPARE_REPORT) --def $(METAL_DEF) --used $(METAL_DIR)/spare_bad/used.txt --report $(METAL_DIR)/spare_bad/report.txt

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

.PHONY: metal-views metal-views-check metal-views-update metal-rebuilt

# The abstract equals release 1.2's, which sign-off compares with the one
# just built, so only the timing models are kept here.
METAL_VIEWS_MAKE = $(METAL_CHECK_MAKE) FLOW_SDC=$(GRADE_SDC) VIEWS_RESULTS=$(METAL_RESULTS) VIEWS_LAYOUT=$(METAL_FLOW) \
    VIEWS_DIR=$(METAL_DIR)/views VIEWS_WORK=$(METAL_DIR)/views_work VIEWS_COMMITTED_DIR=metal1300/views \
    VIEWS_COMMITTED="orizaba_vmf_func_ss.lib orizaba_vmf_func_ff.lib" VIEWS_TOP_FUNC_SDC=$(GRADE_TOP_SDC) \
    VIEWS_GDS_VT="R L SL"

metal-views: metal-gds
	$(METAL_VIEWS_MAKE) views

metal-views-check: metal-views
	$(METAL_VIEWS_MAKE) views-check

metal-views-update: metal-views
	$(METAL_VIEWS_MAKE) views-update

metal-rebuilt: metal-views metal-synth
	signoff run $(METAL_CONFIG) --only rebuilt --out $(METAL_DIR)/signoff_rebuilt

# ------------------------------------------------------------------------------
# Sign-off of the change's configuration
# ------------------------------------------------------------------------------

.PHONY: metal-signoff metal-release metal-ci metal-picture

# The command's verdict first; the own checks, the gate, the scan shift, the
# equivalence, the route report and the spare report run even when it fails.
# METAL_SIGNOFF_FLAGS=--record renews the change's rows of runs/signoff.csv.
METAL_SIGNOFF_FLAGS ?=

metal-signoff: metal-gds metal-views metal-synth
	status=0; \
	  signoff run $(METAL_CONFIG) $(METAL_SIGNOFF_FLAGS) --out $(METAL_DIR)/signoff_full || status=1; \
	  $(MAKE) --no-print-directory metal-base-check || status=1; \
	  $(MAKE) --no-print-directory metal-base-check-bad || status=1; \
	  $(MAKE) --no-print-directory metal-route-gate || status=1; \
	  $(MAKE) --no-print-directory metal-own-checks || status=1; \
	  $(MAKE) --no-print-directory metal-scan-shift || status=1; \
	  $(MAKE) --no-print-directory metal-equiv || status=1; \
	  $(MAKE) --no-print-directory metal-route-report || status=1; \
	  $(MAKE) --no-print-directory metal-route-report-bad || status=1; \
	  $(MAKE) --no-print-directory metal-spare-report || status=1; \
	  $(MAKE) --no-print-directory metal-spare-report-bad || status=1; \
	  $(MAKE) --no-print-directory metal-spare-paths METAL_PATHS_SPEF_DIR=$(METAL_DIR)/signoff_full/parasitics || status=1; \
	  $(MAKE) --no-print-directory metal-test-gates || status=1; \
	  $(MAKE) --no-print-directory metal-test-gates-release || status=1; \
	  exit $$status

metal-release: metal-gds metal-views metal-synth
	signoff run $(METAL_CONFIG) --release --out $(METAL_DIR)/signoff_release

# The change on release 1.3's flow, with its function, gates, equivalence,
# route and spare reports and early sign-off. CI runs the function part
# beside make ci and the layout part after make base-ci. The proof runs on
# its own, since its budget is in wall time, and the other checks after the
# metal stage run four at a time.
.PHONY: metal-ci-function metal-ci-layout

metal-ci: metal-ci-function metal-ci-layout

metal-ci-function:
	$(MAKE) --no-print-directory metal-model-test
	$(MAKE) --no-print-directory metal-function METAL_FUNCTION_CHECKS=lock,design,bench
	$(MAKE) --no-print-directory metal-test-on-release
	$(MAKE) --no-print-directory metal-hand-mutants

metal-ci-layout:
	$(MAKE) --no-print-directory metal-final
	$(MAKE) --no-print-directory metal-equiv
	$(MAKE) --no-print-directory -j 4 --output-sync=target metal-base-check-bad metal-route-gate \
	  metal-route-report metal-route-report-bad metal-spare-report metal-spare-report-bad \
	  metal-scan-shift metal-test-gates metal-test-gates-release metal-early

# openroad draws the routed change, with the spares in use and the rerouted
# nets marked, and a zoom on each island in use
metal-picture: metal-final
	rm -f $(METAL_DIR)/routed_zoom_*.png
	DEF=$(abspath $(METAL_DEF)) IMAGE=$(abspath $(METAL_DIR))/routed_full.png \
	  IMAGE_ZOOM=$(abspath $(METAL_DIR))/routed_zoom METAL_SPARES=$(abspath $(METAL_SPARES)) \
	  METAL_TOUCHED=$(abspath $(METAL_TOUCHED)) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_GUI) -exit -no_init -gui metal1300/metal_picture.tcl > $(METAL_DIR)/picture.log 2>&1 \
	  || { tail -n 5 $(METAL_DIR)/picture.log; exit 1; }
	@grep '^metal_picture:' $(METAL_DIR)/picture.log
	convert $(METAL_DIR)/routed_full.png -resize 800x -colors 64 runs/metal_routed.png
	rm -f runs/metal_zoom_*.png
	for zoom in $(METAL_DIR)/routed_zoom_*.png; do \
	  convert $$zoom -resize 600x -colors 64 runs/metal_zoom_$${zoom#*routed_zoom_}; \
	done

-include metal1300/function.mk
