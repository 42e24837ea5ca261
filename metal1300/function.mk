# ==============================================================================
# function.mk
# Function checks of the metal-only change
# ==============================================================================

.PHONY: metal-function metal-test-on-release metal-test-gates-release metal-test-gates

# ------------------------------------------------------------------------------
# Sign-off function checks
# ------------------------------------------------------------------------------

METAL_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

metal-function: $(METAL_SRC)/patched
	signoff run $(METAL_CONFIG) -j 4 --only $(METAL_FUNCTION_CHECKS) --out $(METAL_DIR)/signoff_function

# ------------------------------------------------------------------------------
# ARQOS test against release 1.3
# ------------------------------------------------------------------------------

# The run of the patched testbench that holds the ARQOS test, with the
# clk_core period that the sign-off command adds to every run
METAL_DESIGN      := metal1300/design.json
METAL_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(METAL_DESIGN)"))["bench"]["files"]))')
METAL_CORE_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(METAL_DESIGN)"))["clocks"][0]["period_ns"])')
METAL_QOS_ENTRY   := $(shell python3 -c 'import json; print(" ".join(entry for entry in json.load(open("$(METAL_DESIGN)"))["bench"]["plusargs"] if "qos_plane" in entry))')
METAL_QOS_RUN     := $(METAL_QOS_ENTRY) +period_ns=$(METAL_CORE_PERIOD)

# The simulator takes every core it finds, so its runs are held to four.
METAL_CORES := taskset -c 0-3

# Release 1.3's RTL is release 1.1's patched RTL.
METAL_RELEASE_RTL ?= $(ECO_RTL_FILES)

# The two failures that release 1.3 must show: REVISION reads 0, and an
# urgent request of main video carries ARQOS 1000.
METAL_REVISION_FAILURE := BENCH FAIL at .*REVISION.* reads 0000, expected 0001
METAL_ARQOS_FAILURE    := BENCH FAIL at .*ARQOS 1000 with ARID [01],

# $(call metal_expect_failure,TARGET,LOG,STATUS): both failures in LOG and a
# failed run
define metal_expect_failure
	revision=$$(grep -m 1 -E '$(METAL_REVISION_FAILURE)' $(2) || true); \
	arqos=$$(grep -m 1 -E '$(METAL_ARQOS_FAILURE)' $(2) || true); \
	if [ $(3) -eq 0 ] || [ -z "$$revision" ] || [ -z "$$arqos" ]; then \
	  tail -n 5 $(2); echo "$(1): FAIL, release 1.3 does not fail on REVISION and ARQOS (exit $(3))"; exit 1; \
	fi; \
	echo "$(1): release 1.3 fails as expected:"; echo "  $$revision"; echo "  $$arqos"
endef

# $(call metal_expect_pass,TARGET,LOG,STATUS): a passed run
define metal_expect_pass
	if [ $(3) -ne 0 ] || [ "$$(tail -n 1 $(2))" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(2); then \
	  tail -n 5 $(2); echo "$(1): FAIL, the run does not pass (exit $(3))"; exit 1; \
	fi
endef

METAL_QOS_RELEASE := $(METAL_DIR)/qos_on_release
METAL_QOS_PATCHED := $(METAL_DIR)/qos_on_patched

metal-test-on-release: $(METAL_SRC)/patched $(ECO_SRC)/patched
	@test -n "$(METAL_QOS_ENTRY)" || { echo "metal-test-on-release: no qos_plane run in $(METAL_DESIGN)"; exit 1; }
	@status=0; $(METAL_CORES) $(MAKE) --no-print-directory sim RTL_FILES="$(METAL_RELEASE_RTL)" \
	    BENCH_FILES="$(METAL_BENCH_FILES)" SIM_PLUSARGS="$(METAL_QOS_RUN)" SIM_DIR=$(METAL_QOS_RELEASE) \
	    > /dev/null 2>&1 || status=$$?; \
	  $(call metal_expect_failure,metal-test-on-release,$(METAL_QOS_RELEASE)/sim.log,$$status)
	@status=0; $(METAL_CORES) $(MAKE) --no-print-directory sim RTL_FILES="$(METAL_RTL_FILES)" \
	    BENCH_FILES="$(METAL_BENCH_FILES)" SIM_PLUSARGS="$(METAL_QOS_RUN)" SIM_DIR=$(METAL_QOS_PATCHED) \
	    > /dev/null 2>&1 || status=$$?; \
	  $(call metal_expect_pass,metal-test-on-release,$(METAL_QOS_PATCHED)/sim.log,$$status); \
	  echo "metal-test-on-release: PASS, the patched RTL passes the same run"

# ------------------------------------------------------------------------------
# ARQOS test on routed netlists
# ------------------------------------------------------------------------------

# The ARQOS test alone, since the entry's register run adds nothing at gate
# level. The netlist starts from X.
METAL_GATES_RUN             := +test=qos_plane $(filter +pix_period_ns=% +ring_period_ns=%,$(METAL_QOS_ENTRY)) \
                               +period_ns=$(METAL_CORE_PERIOD)
METAL_GATES_NETLIST         ?= $(METAL_NETLIST)
METAL_GATES_RELEASE_NETLIST ?= $(BASE_NETLIST)
METAL_GATES_DIR             := $(METAL_DIR)/gates

# The cell models of the scan shift (flow/checks/scan.mk): a renamed copy of
# the platform's RVT models for each flavour, with every flop and latch
# output delayed by 50 ps. With the timing blocks off the clock tree has no
# delay, and without the output delay a flop could take a neighbour's new
# value in the same edge.
METAL_CELL_COPIES := $(foreach flavour,R L SL,$(addprefix $(METAL_GATES_DIR)/cells/$(flavour).,$(notdir $(SCAN_CELL_MODELS))))

$(METAL_GATES_DIR)/cells/done: $(SCAN_CELL_MODELS)
	@mkdir -p $(@D)
	@for model in $(SCAN_CELL_MODELS); do for flavour in R L SL; do \
	  sed -E -e 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$flavour'/g' $(SCAN_CELL_EDIT) $$model \
	    > $(@D)/$$flavour.$$(basename $$model); \
	done; done
	@grep -q 'buf #0.05 (QN, int_fwire_IQN)' $(@D)/SL.asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  || { echo "metal-test-gates: the platform's flop models no longer take the output delay"; exit 1; }
	@touch $@

# $(call metal_gates_run,NETLIST,DIR): runs the test on NETLIST into DIR/sim.log
# and sets status and seconds
define metal_gates_run
	test -f $(1) || { echo "metal-test-gates: $(1) is missing"; exit 1; }; \
	start=$$(date +%s); status=0; \
	$(METAL_CORES) $(MAKE) --no-print-directory sim RTL_FILES="$(1)" BENCH_FILES="$(METAL_BENCH_FILES)" \
	  SIM_CELL_MODELS="$(METAL_CELL_COPIES)" SIM_NETLIST=1 SIM_PLUSARGS="$(METAL_GATES_RUN)" SIM_DIR=$(2) \
	  > /dev/null 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start ))
endef

metal-test-gates-release: $(METAL_SRC)/patched $(METAL_GATES_DIR)/cells/done
	@$(call metal_gates_run,$(METAL_GATES_RELEASE_NETLIST),$(METAL_GATES_DIR)/release); \
	  echo "metal-test-gates-release: $(METAL_GATES_RELEASE_NETLIST), $$seconds s"; \
	  $(call metal_expect_failure,metal-test-gates-release,$(METAL_GATES_DIR)/release/sim.log,$$status)

metal-test-gates: metal-final $(METAL_SRC)/patched $(METAL_GATES_DIR)/cells/done
	@$(call metal_gates_run,$(METAL_GATES_NETLIST),$(METAL_GATES_DIR)/metal); \
	  echo "metal-test-gates: $(METAL_GATES_NETLIST), $$seconds s"; \
	  $(call metal_expect_pass,metal-test-gates,$(METAL_GATES_DIR)/metal/sim.log,$$status); \
	  echo "metal-test-gates: PASS"

# ------------------------------------------------------------------------------
# Hand-written mutants of the change
# ------------------------------------------------------------------------------

# Every patch in the folder is applied to a copy of the patched RTL, and the
# ARQOS run on that copy must stop on a BENCH FAIL. The mutants are dealt to
# the four cores in turn, one run on each core at a time. METAL_MUTANTS_DIR
# can name another folder, such as a copy with a patch that must be missed.
METAL_MUTANTS_DIR  ?= metal1300/mutants
METAL_MUTANTS       = $(sort $(basename $(notdir $(wildcard $(METAL_MUTANTS_DIR)/*.patch))))
METAL_MUTANTS_WORK := $(METAL_DIR)/hand_mutants
METAL_MUTANT_CORES := 0 1 2 3

.PHONY: metal-hand-mutants

metal-hand-mutants: $(METAL_SRC)/patched
	@test -n "$(METAL_MUTANTS)" || { echo "metal-hand-mutants: no patches in $(METAL_MUTANTS_DIR)"; exit 1; }
	@test -n "$(METAL_QOS_ENTRY)" || { echo "metal-hand-mutants: no qos_plane run in $(METAL_DESIGN)"; exit 1; }
	@mutants=($(METAL_MUTANTS)); cores=($(METAL_MUTANT_CORES)); \
	for (( slot = 0; slot < $${#cores[@]}; slot++ )); do \
	  for (( index = slot; index < $${#mutants[@]}; index += $${#cores[@]} )); do \
	    name=$${mutants[index]}; folder=$(METAL_MUTANTS_WORK)/$$name; \
	    rm -rf $$folder; mkdir -p $$folder; cp -r $(METAL_SRC)/rtl $$folder/; \
	    if patch -d $$folder -p1 --force --no-backup-if-mismatch --quiet \
	        < $(METAL_MUTANTS_DIR)/$$name.patch > $$folder/patch.log 2>&1; then \
	      status=0; \
	      taskset -c $${cores[slot]} $(MAKE) --no-print-directory sim \
	        RTL_FILES="$(subst $(METAL_SRC)/rtl/,$$folder/rtl/,$(METAL_RTL_FILES))" BENCH_FILES="$(METAL_BENCH_FILES)" \
	        SIM_PLUSARGS="$(METAL_QOS_RUN)" SIM_DIR=$$folder > /dev/null 2>&1 || status=$$?; \
	      echo $$status > $$folder/status; \
	    else \
	      echo patch > $$folder/status; \
	    fi; \
	  done & \
	done; \
	wait
	@caught=0; missed=; \
	for name in $(METAL_MUTANTS); do \
	  folder=$(METAL_MUTANTS_WORK)/$$name; status=$$(cat $$folder/status 2>/dev/null || echo none); \
	  first=$$(grep -m 1 'BENCH FAIL at' $$folder/sim.log 2>/dev/null || true); \
	  if [ "$$status" != patch ] && [ "$$status" != 0 ] && [ -n "$$first" ]; then \
	    line="$$first"; caught=$$(( caught + 1 )); \
	  else \
	    missed="$$missed $$name"; \
	    case "$$status" in \
	      patch) line="FAIL, the patch does not apply" ;; \
	      0)     line="FAIL, the run passes" ;; \
	      *)     line="FAIL, the run ends without a BENCH FAIL line (exit $$status)" ;; \
	    esac; \
	  fi; \
	  printf '  %-20s %s\n' "$$name" "$$line"; \
	done; \
	echo "metal-hand-mutants: $$caught of $(words $(METAL_MUTANTS)) mutants caught"; \
	test -z "$$missed" || { echo "metal-hand-mutants: FAIL, not caught:$$missed"; exit 1; }
