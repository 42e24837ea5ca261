# ==============================================================================
# eco.mk
# Display mute ECO on the release 1.0 layout
# ==============================================================================

include eco/source.mk

ECO_CONFIG    := signoff/orizaba_vmf_eco.toml
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH     := $(ECO_SYNTH_DIR)/orizaba_vmf.v
ECO_FLOW      := $(ECO_DIR)/flow
ECO_KEYS      := $(ECO_FLOW)/keys
ECO_RESULTS   := $(ECO_FLOW)/results/asap7/orizaba_vmf/base
ECO_REPORTS   := $(ECO_FLOW)/reports/asap7/orizaba_vmf/base
ECO_NETLIST   := $(ECO_RESULTS)/6_final.v
ECO_DEF       := $(ECO_RESULTS)/6_final.def

# The start database is release 1.0's final one.
ECO_START_DB  := $(FLOW_RESULTS)/6_final.odb

ECO_ORFS_MAKE = $(ORFS_MAKE) WORK_HOME=$(abspath $(ECO_FLOW)) \
    LAYER_PARASITICS_FILE=$(abspath $(FLOW_ESTIMATES)) \
    ECO_SCRIPTS=$(abspath eco) ECO_START_DB=$(abspath $(ECO_START_DB))

.PHONY: eco-model-test eco-src eco-synth eco-logic eco-repair eco-final eco-gds eco-equiv eco-equiv-selftest \
        eco-early eco-scan-shift eco-own-checks eco-views eco-views-check eco-views-update \
        eco-rebuilt eco-function eco-signoff eco-release eco-mute-on-release eco-route-gate

# ------------------------------------------------------------------------------
# Reference netlist
# ------------------------------------------------------------------------------

# The patched RTL synthesized as the release was, for equivalence and for the
# registers and gates that the change needs
eco-synth: $(ECO_SRC)/patched
	$(MAKE) --no-print-directory synth SYNTH_STAMP=eco_synth SYNTH_DIR=$(ECO_SYNTH_DIR) \
	  RTL_FILES="$(ECO_RTL_FILES)"


# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

ECO_LOGIC_INPUTS  := $(ECO_START_DB) $(FLOW_RESULTS)/5_route.sdc eco/mute_logic.tcl eco/eco_place.tcl \
    flow/global_route_setup.tcl
ECO_REPAIR_INPUTS := $(ECO_KEYS)/logic eco/mute_repair.tcl eco/eco_place.tcl flow/backend.mk \
    $(FLOW_ESTIMATES) $(FLOW_SDC) $(FLOW_SCAN_SDC)
ECO_FINAL_INPUTS  := $(ECO_KEYS)/repair flow/final_setup.tcl flow/final_timing.tcl

$(ECO_KEYS)/logic: flow-keys-always $(FLOW_WORK)/final.done
	@mkdir -p $(ECO_KEYS)
	$(call stage_key,$(ECO_LOGIC_INPUTS))

$(ECO_KEYS)/repair: flow-keys-always $(ECO_KEYS)/logic
	$(call stage_key,$(ECO_REPAIR_INPUTS))

$(ECO_KEYS)/final: flow-keys-always $(ECO_KEYS)/repair
	$(call stage_key,$(ECO_FINAL_INPUTS))

eco-logic: $(ECO_FLOW)/logic.done
eco-repair: $(ECO_FLOW)/repair.done
eco-final: $(ECO_FLOW)/final.done
eco-gds: $(ECO_FLOW)/gds.done

# New registers and gates, placed in filler sites and routed incrementally
$(ECO_FLOW)/logic.done: $(ECO_KEYS)/logic
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS_MAKE) run RUN_SCRIPT=$(abspath eco/mute_logic.tcl) \
	  > $(ECO_FLOW)/logic.log 2>&1 || { tail -n 20 $(ECO_FLOW)/logic.log; exit 1; }
	@grep '^eco:' $(ECO_FLOW)/logic.log
	@head -3 $(ECO_REPORTS)/5_1_mute_logic.rpt
	@violations=$$(grep -c '^violation type' $(ECO_REPORTS)/5_1_mute_logic_drc.rpt || true); \
	  echo "eco-logic: $$violations router violations"
	touch $@

# Setup at SS and hold at FF in both modes, on new cells and buffers only
$(ECO_FLOW)/repair.done: $(ECO_KEYS)/repair $(ECO_FLOW)/logic.done
	FUNC_SDC_FILE=$(abspath $(FLOW_SDC)) SCAN_SDC_FILE=$(abspath $(FLOW_SCAN_SDC)) \
	  $(ECO_ORFS_MAKE) run RUN_SCRIPT=$(abspath eco/mute_repair.tcl) \
	  > $(ECO_FLOW)/repair.log 2>&1 || { tail -n 20 $(ECO_FLOW)/repair.log; exit 1; }
	@grep '^eco:' $(ECO_FLOW)/repair.log
	@cat $(ECO_REPORTS)/5_4_mute_repair.rpt
	@violations=$$(grep -c '^violation type' $(ECO_REPORTS)/5_4_mute_repair_drc.rpt || true); \
	  echo "eco-repair: $$violations router violations"
	touch $@

$(ECO_FLOW)/final.done: $(ECO_KEYS)/final $(ECO_FLOW)/repair.done
	$(ECO_ORFS_MAKE) do-finish > $(ECO_FLOW)/final.log 2>&1 || { tail -n 20 $(ECO_FLOW)/final.log; exit 1; }
	@test -s $(ECO_REPORTS)/6_timing.rpt || { echo "eco-final: no timing report"; exit 1; }
	@head -7 $(ECO_REPORTS)/6_timing.rpt
	touch $@

$(ECO_FLOW)/gds.done: $(ECO_FLOW)/final.done
	$(ECO_ORFS_MAKE) do-gds > $(ECO_FLOW)/gds.log 2>&1 || { tail -n 20 $(ECO_FLOW)/gds.log; exit 1; }
	touch $@

# ------------------------------------------------------------------------------
# Checks on the ECO layout
# ------------------------------------------------------------------------------

# Targets of the release's checks, pointed at the ECO's sources and layout.
# The release's synthesis and layout are never remade from here.
ECO_CHECK_MAKE = $(MAKE) --no-print-directory -o $(FLOW_WORK)/final.done -o $(FLOW_WORK)/gds.done \
    RTL_FILES="$(ECO_RTL_FILES)" SYNTH_STAMP=eco_synth SYNTH_DIR=$(ECO_SYNTH_DIR)

# Routed netlist against the patched RTL, through its synthesized netlist
eco-equiv: $(ECO_FLOW)/final.done eco-synth
	$(ECO_CHECK_MAKE) equiv-final FINAL_NETLIST=$(ECO_NETLIST) EQUIV_FINAL_SYNTH_NETLIST=$(ECO_SYNTH) \
	  EQUIV_FINAL_DIR=$(abspath $(realpath build))/eco/equiv_final

eco-equiv-selftest: $(ECO_FLOW)/final.done eco-synth
	$(ECO_CHECK_MAKE) equiv-final-selftest FINAL_NETLIST=$(ECO_NETLIST) EQUIV_FINAL_SYNTH_NETLIST=$(ECO_SYNTH) \
	  EQUIV_FINAL_DIR=$(abspath $(realpath build))/eco/equiv_final

# Constraints against the ECO's routed netlist, in every mode and corner
eco-early: $(ECO_FLOW)/final.done eco-synth
	signoff run $(ECO_CONFIG) --early $(ECO_DEF) --out $(ECO_DIR)/signoff_early

# Scan shift through every chain of the ECO's netlist
eco-scan-shift: $(ECO_FLOW)/final.done
	$(ECO_CHECK_MAKE) scan-shift SCAN_NETLIST=$(ECO_NETLIST) SCAN_DIR=$(ECO_DIR)/scan

# Insertion delay, skew, schedule, hold buffers and the rest on the ECO layout
eco-own-checks: $(ECO_FLOW)/final.done eco-synth
	$(ECO_CHECK_MAKE) own-checks CHECK_RESULTS=$(ECO_RESULTS) CHECK_DIR=$(ECO_DIR)/checks \
	  XCHECK_DIR=$(ECO_DIR)/checks/xcheck XCHECK_NETLIST=$(ECO_SYNTH)

eco-route-gate: $(ECO_FLOW)/final.done
	$(ECO_CHECK_MAKE) route-gate CHECK_RESULTS=$(ECO_RESULTS) CHECK_REPORTS=$(ECO_REPORTS) \
	  CHECK_DIR=$(ECO_DIR)/checks ROUTE_GATE_DRC=$(ECO_REPORTS)/5_4_mute_repair_drc.rpt

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

ECO_VIEWS_MAKE = $(ECO_CHECK_MAKE) VIEWS_RESULTS=$(ECO_RESULTS) VIEWS_LAYOUT=$(ECO_FLOW) \
    VIEWS_DIR=$(ECO_DIR)/views VIEWS_WORK=$(ECO_DIR)/views_work VIEWS_COMMITTED_DIR=eco/views

eco-views: $(ECO_FLOW)/gds.done
	$(ECO_VIEWS_MAKE) views

eco-views-check: eco-views
	$(ECO_VIEWS_MAKE) views-check

eco-views-update: eco-views
	$(ECO_VIEWS_MAKE) views-update

eco-rebuilt: eco-views eco-synth
	signoff run $(ECO_CONFIG) --only rebuilt --out $(ECO_DIR)/signoff_rebuilt

# ------------------------------------------------------------------------------
# Sign-off of the ECO configuration
# ------------------------------------------------------------------------------

ECO_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

eco-function: eco-src
	signoff run $(ECO_CONFIG) --only $(ECO_FUNCTION_CHECKS) --out $(ECO_DIR)/signoff_function

# The run of the patched testbench that holds the mute test must fail on
# release 1.0's RTL and pass on the patched RTL.
ECO_MUTE_RUN     := +test=reset_ring,mute
ECO_BENCH_FILES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["bench"]["files"]))')
ECO_MUTE_RELEASE := $(ECO_DIR)/mute_on_release
ECO_MUTE_PATCHED := $(ECO_DIR)/mute_on_patched

eco-mute-on-release: eco-src
	@status=0; $(MAKE) --no-print-directory sim RTL_FILES="$(RTL_FILES)" BENCH_FILES="$(ECO_BENCH_FILES)" \
	    SIM_PLUSARGS="$(ECO_MUTE_RUN)" SIM_DIR=$(ECO_MUTE_RELEASE) > /dev/null 2>&1 || status=$$?; \
	  failure=$$(grep -m 1 'BENCH FAIL' $(ECO_MUTE_RELEASE)/sim.log || true); \
	  if [ $$status -eq 0 ] || [ -z "$$failure" ]; then \
	    tail -n 5 $(ECO_MUTE_RELEASE)/sim.log; echo "eco-mute-on-release: FAIL, no test failure on release 1.0 (exit $$status)"; exit 1; \
	  fi; \
	  echo "eco-mute-on-release: release 1.0 fails as expected: $$failure"
	@status=0; $(MAKE) --no-print-directory sim RTL_FILES="$(ECO_RTL_FILES)" BENCH_FILES="$(ECO_BENCH_FILES)" \
	    SIM_PLUSARGS="$(ECO_MUTE_RUN)" SIM_DIR=$(ECO_MUTE_PATCHED) > /dev/null 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(ECO_MUTE_PATCHED)/sim.log)" != "BENCH PASS" ]; then \
	    tail -n 5 $(ECO_MUTE_PATCHED)/sim.log; echo "eco-mute-on-release: FAIL, the patched RTL does not pass (exit $$status)"; exit 1; \
	  fi; \
	  echo "eco-mute-on-release: PASS, the patched RTL passes the same run"

# The command's verdict first; the own checks, the gate, the scan shift and
# the equivalence run even when it fails. ECO_SIGNOFF_FLAGS=--record renews
# the ECO's rows of runs/signoff.csv.
ECO_SIGNOFF_FLAGS ?=

eco-signoff: eco-gds eco-views eco-synth
	status=0; \
	  signoff run $(ECO_CONFIG) $(ECO_SIGNOFF_FLAGS) --out $(ECO_DIR)/signoff_full || status=1; \
	  $(MAKE) --no-print-directory eco-route-gate || status=1; \
	  $(MAKE) --no-print-directory eco-own-checks || status=1; \
	  $(MAKE) --no-print-directory eco-scan-shift || status=1; \
	  $(MAKE) --no-print-directory eco-equiv || status=1; \
	  exit $$status

eco-release: eco-gds eco-views eco-synth
	signoff run $(ECO_CONFIG) --release --out $(ECO_DIR)/signoff_release

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

# openroad draws them, with the new cells marked
.PHONY: eco-picture
eco-picture: $(ECO_FLOW)/final.done
	DEF=$(abspath $(ECO_DEF)) IMAGE=$(abspath $(ECO_DIR))/routed_full.png \
	  IMAGE_ZOOM=$(abspath $(ECO_DIR))/routed_zoom.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_GUI) -exit -no_init -gui eco/eco_picture.tcl > $(ECO_DIR)/picture.log 2>&1 \
	  || { tail -n 5 $(ECO_DIR)/picture.log; exit 1; }
	convert $(ECO_DIR)/routed_full.png -resize 800x -colors 64 runs/eco_routed.png
	convert $(ECO_DIR)/routed_zoom.png -resize 600x -colors 64 runs/eco_zoom.png
