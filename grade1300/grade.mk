# ==============================================================================
# grade.mk
# 1.3 GHz speed grade of release 1.1
# ==============================================================================

GRADE_DIR       := build/g1300
GRADE_CONFIG    := signoff/orizaba_vmf_1300.toml
GRADE_PERIOD    := 769.0
GRADE_SDC_DIR   := $(GRADE_DIR)/constraints
GRADE_SDC       := $(GRADE_SDC_DIR)/func.sdc
GRADE_TOP_SDC   := $(GRADE_SDC_DIR)/top_func.sdc
GRADE_SYNTH_DIR := $(GRADE_DIR)/synth
GRADE_SYNTH     := $(GRADE_SYNTH_DIR)/orizaba_vmf.v
GRADE_FLOW      := $(GRADE_DIR)/flow
GRADE_RESULTS   := $(GRADE_FLOW)/results/asap7/orizaba_vmf/base
GRADE_REPORTS   := $(GRADE_FLOW)/reports/asap7/orizaba_vmf/base
GRADE_NETLIST   := $(GRADE_RESULTS)/6_final.v
GRADE_DEF       := $(GRADE_RESULTS)/6_final.def

.PHONY: grade-sdc grade-synth grade-floorplan grade-place grade-cts grade-route grade-eco grade-final grade-gds \
        grade-equiv grade-early grade-scan-shift grade-own-checks grade-route-gate grade-views grade-views-check \
        grade-views-update grade-rebuilt grade-function grade-signoff grade-release grade-picture grade-timing-paths

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The release's constraints with the clk_core period line alone changed. A
# copy is rewritten only when its content changes, through a scratch file of
# its own, since two makes can read it at once.
$(GRADE_SDC_DIR)/%.sdc: constraints/%.sdc FORCE
	@mkdir -p $(@D)
	@scratch=$@.$$$$; \
	  sed 's/^set clk_core_period 851.0$$/set clk_core_period $(GRADE_PERIOD)/' $< > $$scratch; \
	  if [ "$$(grep -c '^set clk_core_period $(GRADE_PERIOD)$$' $$scratch)" != 1 ]; then \
	    echo "grade: no single clk_core period line in $<"; rm -f $$scratch; exit 1; fi; \
	  if [ "$$(diff $< $$scratch | grep -c '^[<>]')" != 2 ]; then \
	    echo "grade: $< differs in more than the period line"; rm -f $$scratch; exit 1; fi; \
	  if cmp -s $$scratch $@; then rm $$scratch; else mv $$scratch $@; fi

grade-sdc: $(GRADE_SDC) $(GRADE_TOP_SDC)

# ------------------------------------------------------------------------------
# Synthesis and layout
# ------------------------------------------------------------------------------

# Release 1.1's patched RTL, synthesized at the grade's period
GRADE_SYNTH_STAMP := g1300_synth

GRADE_MAKE = $(MAKE) --no-print-directory RTL_FILES="$(ECO_RTL_FILES)" \
    SYNTH_STAMP=$(GRADE_SYNTH_STAMP) SYNTH_DIR=$(GRADE_SYNTH_DIR) SYNTH_SDC=$(GRADE_SDC)

GRADE_FLOW_MAKE = $(GRADE_MAKE) FLOW_WORK=$(GRADE_FLOW) FLOW_NETLIST=$(GRADE_SYNTH) FLOW_SDC=$(GRADE_SDC) \
    FLOW_CONFIG=grade1300/config.mk FLOW_CONFIG_INCLUDES="flow/config.mk" FLOW_RTL_FILES="$(ECO_RTL_FILES)"

grade-synth: $(ECO_SRC)/patched grade-sdc
	$(GRADE_MAKE) synth

grade-floorplan grade-place grade-cts grade-route grade-eco grade-final grade-gds: grade-%: $(ECO_SRC)/patched grade-sdc
	$(GRADE_FLOW_MAKE) $*

# ------------------------------------------------------------------------------
# Checks on the grade's layout
# ------------------------------------------------------------------------------

# The release's checks, pointed at the grade's sources, constraints and
# layout. Release 1.0's synthesis and layout are never remade from here.
GRADE_CHECK_MAKE = $(GRADE_MAKE) -o $(FLOW_WORK)/final.done -o $(FLOW_WORK)/gds.done FUNC_SDC=$(GRADE_SDC)

# Routed netlist against release 1.1's RTL, through the grade's synthesis
grade-equiv: grade-final
	$(GRADE_CHECK_MAKE) equiv-final FINAL_NETLIST=$(GRADE_NETLIST) EQUIV_FINAL_SYNTH_NETLIST=$(GRADE_SYNTH) \
	  EQUIV_FINAL_DIR=$(abspath $(realpath build))/g1300/equiv_final

# Constraints against the grade's routed netlist, in every mode and corner
grade-early: grade-final
	signoff run $(GRADE_CONFIG) --early $(GRADE_DEF) --out $(GRADE_DIR)/signoff_early

# Scan shift through every chain of the grade's netlist
grade-scan-shift: grade-final
	$(GRADE_CHECK_MAKE) scan-shift SCAN_NETLIST=$(GRADE_NETLIST) SCAN_DIR=$(GRADE_DIR)/scan

# Insertion delay, skew, schedule, hold buffers, SLVT share and the rest
grade-own-checks: grade-final
	$(GRADE_CHECK_MAKE) own-checks CHECK_RESULTS=$(GRADE_RESULTS) CHECK_DIR=$(GRADE_DIR)/checks \
	  XCHECK_DIR=$(GRADE_DIR)/checks/xcheck XCHECK_NETLIST=$(GRADE_SYNTH)

grade-route-gate: grade-final
	$(GRADE_CHECK_MAKE) route-gate CHECK_RESULTS=$(GRADE_RESULTS) CHECK_REPORTS=$(GRADE_REPORTS) \
	  CHECK_DIR=$(GRADE_DIR)/checks

grade-timing-paths: grade-final
	$(GRADE_CHECK_MAKE) timing-paths CHECK_RESULTS=$(GRADE_RESULTS) CHECK_DIR=$(GRADE_DIR)/checks

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

GRADE_VIEWS_MAKE = $(GRADE_FLOW_MAKE) VIEWS_DIR=$(GRADE_DIR)/views VIEWS_WORK=$(GRADE_DIR)/views_work \
    VIEWS_COMMITTED_DIR=grade1300/views VIEWS_TOP_FUNC_SDC=$(GRADE_TOP_SDC) VIEWS_GDS_VT="R L SL"

grade-views: $(ECO_SRC)/patched grade-sdc
	$(GRADE_VIEWS_MAKE) views

grade-views-check: grade-views
	$(GRADE_VIEWS_MAKE) views-check

grade-views-update: grade-views
	$(GRADE_VIEWS_MAKE) views-update

grade-rebuilt: grade-views grade-synth
	signoff run $(GRADE_CONFIG) --only rebuilt --out $(GRADE_DIR)/signoff_rebuilt

# ------------------------------------------------------------------------------
# Sign-off of the grade's configuration
# ------------------------------------------------------------------------------

GRADE_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

grade-function: $(ECO_SRC)/patched grade-sdc
	signoff run $(GRADE_CONFIG) --only $(GRADE_FUNCTION_CHECKS) --out $(GRADE_DIR)/signoff_function

# The command's verdict first; the own checks, the gate, the scan shift, the
# equivalence and the drop estimate run even when it fails. The estimate is
# set beside the command's drop, which it has read above on every layout so
# far. GRADE_SIGNOFF_FLAGS=--record renews the grade's rows of
# runs/signoff.csv.
GRADE_SIGNOFF_FLAGS ?=

grade-signoff: grade-gds grade-views grade-synth
	status=0; \
	  signoff run $(GRADE_CONFIG) $(GRADE_SIGNOFF_FLAGS) --out $(GRADE_DIR)/signoff_full || status=1; \
	  $(MAKE) --no-print-directory grade-route-gate || status=1; \
	  $(MAKE) --no-print-directory grade-own-checks || status=1; \
	  $(MAKE) --no-print-directory grade-scan-shift || status=1; \
	  $(MAKE) --no-print-directory grade-equiv || status=1; \
	  $(MAKE) --no-print-directory grade-ir-estimate || status=1; \
	  exit $$status

grade-release: grade-gds grade-views grade-synth
	signoff run $(GRADE_CONFIG) --release --out $(GRADE_DIR)/signoff_release

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

grade-picture: grade-final
	DEF=$(abspath $(GRADE_DEF)) IMAGE=$(abspath $(GRADE_DIR))/routed_full.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_GUI) -exit -no_init -gui flow/routed_picture.tcl > $(GRADE_DIR)/picture.log 2>&1 \
	  || { tail -n 5 $(GRADE_DIR)/picture.log; exit 1; }
	convert $(GRADE_DIR)/routed_full.png -resize 800x -colors 64 runs/grade_routed.png

# ------------------------------------------------------------------------------
# Path classes
# ------------------------------------------------------------------------------

# Worst setup slack of each clk_core path class at SS, on a routed layout
# under the release's or the grade's constraints
CLASSES_DEF  ?= $(GRADE_DEF)
CLASSES_SPEF ?= $(GRADE_RESULTS)/6_final.spef
CLASSES_SDC  ?= $(GRADE_SDC)
CLASSES_OUT  ?= $(GRADE_DIR)/path_classes.txt

.PHONY: grade-path-classes grade-place-classes
grade-path-classes: grade-sdc
	@mkdir -p $(dir $(CLASSES_OUT))
	rm -f $(CLASSES_OUT)
	CHECK_LEFS="$(CHECK_LEFS)" CHECK_DEF=$(CLASSES_DEF) CHECK_SPEF=$(CLASSES_SPEF) CHECK_CORNER=slow \
	  CHECK_LIBS="$(CHECK_LIBS_slow)" CHECK_SDC=$(CLASSES_SDC) PATHS_REPORT=$(abspath $(CLASSES_OUT)) \
	  $(CHECK_OPENROAD) -exit -no_init -threads $(CHECK_THREADS) grade1300/path_classes.tcl \
	  > $(CLASSES_OUT).log 2>&1 || { tail -n 20 $(CLASSES_OUT).log; exit 1; }
	@cat $(CLASSES_OUT)

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The grade's bench at its clocks, its flow through detailed routing with the
# routed gate, equivalence and early sign-off. CI runs it beside make ci.
.PHONY: grade-ci
grade-ci:
	$(MAKE) --no-print-directory grade-function GRADE_FUNCTION_CHECKS=lock,design,bench
	$(MAKE) --no-print-directory grade-final
	$(MAKE) --no-print-directory grade-route-gate
	$(MAKE) --no-print-directory grade-equiv
	$(MAKE) --no-print-directory grade-early

# ------------------------------------------------------------------------------
# Path classes on the placed database
# ------------------------------------------------------------------------------

# The same classes on the placed database, with ideal clocks
GRADE_ORFS_MAKE = $(ORFS_MAKE) DESIGN_CONFIG=$(abspath grade1300/config.mk) WORK_HOME=$(abspath $(GRADE_FLOW)) \
    SYNTH_NETLIST_FILES=$(abspath $(GRADE_SYNTH)) SDC_FILE=$(abspath $(GRADE_SDC))

grade-place-classes: grade-place
	rm -f $(GRADE_DIR)/path_classes_placed.txt
	CLASSES_DB=$(abspath $(GRADE_RESULTS))/3_place.odb CLASSES_SDC_FILE=$(abspath $(GRADE_SDC)) \
	  PATHS_REPORT=$(abspath $(GRADE_DIR))/path_classes_placed.txt \
	  $(GRADE_ORFS_MAKE) run RUN_SCRIPT=$(abspath grade1300/path_classes.tcl) \
	  > $(GRADE_DIR)/path_classes_placed.log 2>&1 || { tail -n 20 $(GRADE_DIR)/path_classes_placed.log; exit 1; }
	@cat $(GRADE_DIR)/path_classes_placed.txt

# ------------------------------------------------------------------------------
# Static drop estimate
# ------------------------------------------------------------------------------

# The release's grid estimate on the grade's database, with the cell power of
# the grade's sign-off run and the grade's macro power
GRADE_IR_POWER_TABLE ?= $(GRADE_DIR)/signoff_full/power/instances.tsv
GRADE_IR_REPORT      := $(GRADE_DIR)/ir_estimate.rpt

.PHONY: grade-ir-estimate
grade-ir-estimate: grade-final
	@test -s $(GRADE_IR_POWER_TABLE) || { echo "grade-ir-estimate: $(GRADE_IR_POWER_TABLE) is missing"; exit 1; }
	rm -f $(GRADE_IR_REPORT)
	ESTIMATE_DB=$(abspath $(GRADE_RESULTS))/6_final.odb POWER_TABLE=$(abspath $(GRADE_IR_POWER_TABLE)) \
	  LIMITS_FILE=$(abspath signoff/orizaba_vmf_1300.limits.toml) ESTIMATE_REPORT=$(abspath $(GRADE_IR_REPORT)) \
	  PDN_VARIANT= $(GRADE_ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/ir_estimate.tcl) \
	  > $(GRADE_DIR)/ir_estimate.log 2>&1 || { tail -n 5 $(GRADE_DIR)/ir_estimate.log; exit 1; }
	@cat $(GRADE_IR_REPORT)
	@limit=$${GRADE_IR_LIMIT:-$$(sed -n 's/^ir_drop_pct *= *\([0-9.]*\).*/\1/p' signoff/orizaba_vmf_1300.limits.toml)}; \
	  test -n "$$limit" || { echo "grade-ir-estimate: no ir_drop_pct in the limits"; exit 1; }; \
	  test "$$(grep -c '^V[DS][DS] [0-9.]* %' $(GRADE_IR_REPORT))" = 2 || { echo "grade-ir-estimate: FAIL, no drop for VDD and VSS"; exit 1; }; \
	  awk -v limit=$$limit '{ if ($$2 + 0 > limit + 0) bad = bad " " $$1 } \
	    END { if (bad != "") { print "grade-ir-estimate: FAIL," bad " over " limit "%"; exit 1 } \
	          print "grade-ir-estimate: PASS, both rails within " limit "%" }' $(GRADE_IR_REPORT)

# Setup slack through each SLVT cell of the grade's layout at SS, in bins
.PHONY: grade-slvt-slack
grade-slvt-slack: grade-sdc
	@mkdir -p $(GRADE_DIR)/checks
	rm -f $(GRADE_DIR)/checks/slvt_slack.txt
	CHECK_LEFS="$(CHECK_LEFS)" CHECK_DEF=$(GRADE_DEF) CHECK_SPEF=$(GRADE_RESULTS)/6_final.spef CHECK_CORNER=slow \
	  CHECK_LIBS="$(CHECK_LIBS_slow)" CHECK_SDC=$(GRADE_SDC) SLVT_REPORT=$(abspath $(GRADE_DIR))/checks/slvt_slack.txt \
	  $(CHECK_OPENROAD) -exit -no_init -threads $(CHECK_THREADS) grade1300/slvt_slack.tcl \
	  > $(GRADE_DIR)/checks/slvt_slack.log 2>&1 || { tail -n 20 $(GRADE_DIR)/checks/slvt_slack.log; exit 1; }
	@cat $(GRADE_DIR)/checks/slvt_slack.txt
