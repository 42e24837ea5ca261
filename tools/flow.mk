# ==============================================================================
# flow.mk
# Layout stages on laypnr through the stock make flow
# ==============================================================================

LAYPNR        ?= /usr/local/bin/laypnr
OPENROAD_GUI  ?= openroad
FLOW_WORK     ?= build/flow
FLOW_THREADS  ?= 8
FLOW_NETLIST  ?= build/synth/orizaba_vmf.v
FLOW_SDC      ?= constraints/func.sdc
FLOW_SCAN_SDC ?= constraints/scan.sdc
FLOW_CONFIG   ?= flow/config.mk

# Estimates from the extraction rules, from the clock tree on
FLOW_ESTIMATES := tools/layer_parasitics.tcl

# A speed grade names its own settings file, the files that it includes, and
# the RTL that its scan stitch reads.
FLOW_CONFIG_INCLUDES ?=
FLOW_RTL_FILES       ?= $(sort $(wildcard rtl/*.sv))

FLOW_RESULTS  := $(FLOW_WORK)/results/asap7/orizaba_vmf/base
FLOW_KEYS     := $(FLOW_WORK)/keys
PLACED_DEF    := $(FLOW_WORK)/orizaba_vmf_placed.def

ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
    WORK_HOME=$(abspath $(FLOW_WORK)) \
    OPENROAD_EXE=$(LAYPNR) \
    NUM_CORES=$(FLOW_THREADS) \
    SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) \
    SDC_FILE=$(abspath $(FLOW_SDC))

LAYPNR_RUN = $(LAYPNR) -exit -no_init -threads $(FLOW_THREADS)

# ------------------------------------------------------------------------------
# Stage keys
# ------------------------------------------------------------------------------

# A key holds the checksum of a stage's inputs and is rewritten only when that
# changes, so make redoes a stage on new content and never on a new date.
FLOORPLAN_INPUTS := $(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_CONFIG) $(FLOW_CONFIG_INCLUDES) flow/pin_order.cfg \
    flow/floorplan_setup.tcl flow/scan_swap.tcl flow/macro_place.tcl flow/pin_place.tcl flow/tapcell.tcl flow/pdn.tcl \
    tools/flow.mk
PLACE_INPUTS     := $(FLOW_KEYS)/floorplan flow/scan_stitch.tcl flow/scan_enable_tree.tcl \
    flow/write_def.tcl $(FLOW_RTL_FILES)
REPORT_INPUTS    := $(FLOW_KEYS)/place flow/place_report.tcl
CTS_TRIAL_INPUTS := $(FLOW_KEYS)/place flow/cts_trial.tcl
CTS_INPUTS       := $(FLOW_KEYS)/place flow/backend.mk $(FLOW_ESTIMATES) flow/skew_schedule.tcl flow/clock_arrival.tcl \
    flow/cts_prepare.tcl flow/cts_post.tcl flow/cts_schedule.tcl flow/cts_repair.tcl flow/cts_scan_hold.tcl \
    $(FLOW_SCAN_SDC)
ROUTE_INPUTS     := $(FLOW_KEYS)/cts flow/global_route_setup.tcl
ECO_INPUTS       := $(FLOW_KEYS)/route flow/eco.tcl flow/backend.mk $(FLOW_ESTIMATES) $(FLOW_SDC) $(FLOW_SCAN_SDC) \
    flow/global_route_setup.tcl
FINAL_INPUTS     := $(FLOW_KEYS)/eco flow/final_setup.tcl flow/final_timing.tcl
GDS_INPUTS       := $(FLOW_KEYS)/final

define stage_key
	@mkdir -p $(FLOW_KEYS)
	@for file in $(1); do test -f $$file || { echo "flow: $$file is missing"; exit 1; }; done
	@{ echo "threads=$(FLOW_THREADS) laypnr=$$($(LAYPNR) -version)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: flow-keys-always
flow-keys-always:

# Naming the netlist lets the synthesis rule build it first.
$(FLOW_KEYS)/floorplan: flow-keys-always $(FLOW_NETLIST) $(FLOW_SDC)
	$(call stage_key,$(FLOORPLAN_INPUTS))

$(FLOW_KEYS)/place: flow-keys-always $(FLOW_KEYS)/floorplan
	$(call stage_key,$(PLACE_INPUTS))

$(FLOW_KEYS)/place_report: flow-keys-always $(FLOW_KEYS)/place
	$(call stage_key,$(REPORT_INPUTS))

$(FLOW_KEYS)/cts_trial: flow-keys-always $(FLOW_KEYS)/place
	$(call stage_key,$(CTS_TRIAL_INPUTS))

$(FLOW_KEYS)/cts: flow-keys-always $(FLOW_KEYS)/place
	$(call stage_key,$(CTS_INPUTS))

$(FLOW_KEYS)/route: flow-keys-always $(FLOW_KEYS)/cts
	$(call stage_key,$(ROUTE_INPUTS))

$(FLOW_KEYS)/eco: flow-keys-always $(FLOW_KEYS)/route
	$(call stage_key,$(ECO_INPUTS))

$(FLOW_KEYS)/final: flow-keys-always $(FLOW_KEYS)/eco
	$(call stage_key,$(FINAL_INPUTS))

$(FLOW_KEYS)/gds: flow-keys-always $(FLOW_KEYS)/final
	$(call stage_key,$(GDS_INPUTS))

# ------------------------------------------------------------------------------
# Floorplan, placement and clock-tree trial
# ------------------------------------------------------------------------------

.PHONY: floorplan place cts_trial pin_order placed_picture

pin_order: rtl/orizaba_vmf.sv flow/pin_order.tcl
	tclsh flow/pin_order.tcl rtl/orizaba_vmf.sv flow/pin_order.cfg

floorplan: $(FLOW_WORK)/floorplan.done
place: $(FLOW_WORK)/place.done $(FLOW_WORK)/place_report.done
cts_trial: $(FLOW_WORK)/cts_trial.done

# The netlist enters as the synthesis result, so the stock flow's own
# synthesis never runs.
$(FLOW_WORK)/floorplan.done: $(FLOW_KEYS)/floorplan
	@mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS_MAKE) do-1_synth do-floorplan
	touch $@

$(FLOW_WORK)/place.done: $(FLOW_KEYS)/place $(FLOW_WORK)/floorplan.done
	$(ORFS_MAKE) do-place
	DB=$(abspath $(FLOW_RESULTS)/3_place.odb) DEF=$(abspath $(PLACED_DEF)) \
	  $(LAYPNR_RUN) flow/write_def.tcl
	touch $@

$(FLOW_WORK)/place_report.done: $(FLOW_KEYS)/place_report $(FLOW_WORK)/place.done
	rm -f $(FLOW_WORK)/place_timing.rpt
	FLOW_RESULTS=$(abspath $(FLOW_RESULTS)) REPORT=$(abspath $(FLOW_WORK))/place_timing.rpt \
	  REPORT_SDC=$(abspath $(FLOW_SDC)) $(ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/place_report.tcl)
	@test -s $(FLOW_WORK)/place_timing.rpt || { echo "place: no timing report"; exit 1; }
	@head -5 $(FLOW_WORK)/place_timing.rpt
	touch $@

$(FLOW_WORK)/cts_trial.done: $(FLOW_KEYS)/cts_trial $(FLOW_WORK)/place.done
	rm -f $(FLOW_WORK)/cts_trial.rpt
	FLOW_RESULTS=$(abspath $(FLOW_RESULTS)) REPORT=$(abspath $(FLOW_WORK))/cts_trial.rpt \
	  REPORT_SDC=$(abspath $(FLOW_SDC)) $(ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/cts_trial.tcl)
	@test -s $(FLOW_WORK)/cts_trial.rpt || { echo "cts_trial: no report"; exit 1; }
	@cat $(FLOW_WORK)/cts_trial.rpt
	touch $@

# Early sign-off reads the placed DEF, after scan stitching.
EARLY_DEF = $(PLACED_DEF)
early: $(FLOW_WORK)/place.done

# openroad draws the picture, since the router draws none.
placed_picture: $(FLOW_WORK)/place.done
	DEF=$(abspath $(PLACED_DEF)) IMAGE=$(abspath $(FLOW_WORK))/placed_full.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_GUI) -exit -no_init -gui flow/placed_picture.tcl
	convert $(FLOW_WORK)/placed_full.png -resize 800x -colors 64 runs/placed.png

# ------------------------------------------------------------------------------
# Clock tree, routing, final report and GDS
# ------------------------------------------------------------------------------

.PHONY: cts route eco final gds routed_picture

FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/orizaba_vmf/base

cts: $(FLOW_WORK)/cts.done
route: $(FLOW_WORK)/route.done
eco: $(FLOW_WORK)/eco.done
final: $(FLOW_WORK)/final.done
gds: $(FLOW_WORK)/gds.done

# The constraints are read again once the tree stands, under a name that the
# stock flow does not clear. Hold in scan shift is repaired in a session of
# its own, which keeps the stage's functional constraints.
$(FLOW_WORK)/cts.done: $(FLOW_KEYS)/cts $(FLOW_WORK)/place.done
	$(ORFS_MAKE) LAYER_PARASITICS_FILE=$(abspath $(FLOW_ESTIMATES)) FUNC_SDC_FILE=$(abspath $(FLOW_SDC)) do-cts
	SCAN_SDC_FILE=$(abspath $(FLOW_SCAN_SDC)) $(ORFS_MAKE) LAYER_PARASITICS_FILE=$(abspath $(FLOW_ESTIMATES)) \
	  run RUN_SCRIPT=$(abspath flow/cts_scan_hold.tcl) \
	  > $(FLOW_WORK)/cts_scan_hold.log 2>&1 || { tail -n 20 $(FLOW_WORK)/cts_scan_hold.log; exit 1; }
	@grep "^worst slack" $(FLOW_WORK)/cts_scan_hold.log
	@cat $(FLOW_REPORTS)/4_skew_schedule.rpt
	touch $@

# The router writes no congestion list when nothing is congested.
$(FLOW_WORK)/route.done: $(FLOW_KEYS)/route $(FLOW_WORK)/cts.done
	$(ORFS_MAKE) LAYER_PARASITICS_FILE=$(abspath $(FLOW_ESTIMATES)) do-route
	@overflow=$$(cat $(FLOW_REPORTS)/congestion_post_recover_power.rpt 2>/dev/null | grep -c '^violation type' || true); \
	  violations=$$(grep -c '^violation type' $(FLOW_REPORTS)/5_route_drc.rpt || true); \
	  echo "route: $$overflow gcell edges over capacity after global routing, $$violations router violations"
	touch $@

# The ECO reads the router's database (5_3_fillcell.odb) and writes the one
# that the final report reads (5_route.odb), so it can run again on its own.
$(FLOW_WORK)/eco.done: $(FLOW_KEYS)/eco $(FLOW_WORK)/route.done
	FUNC_SDC_FILE=$(abspath $(FLOW_SDC)) SCAN_SDC_FILE=$(abspath $(FLOW_SCAN_SDC)) \
	  $(ORFS_MAKE) LAYER_PARASITICS_FILE=$(abspath $(FLOW_ESTIMATES)) run RUN_SCRIPT=$(abspath flow/eco.tcl) \
	  > $(FLOW_WORK)/eco.log 2>&1 || { tail -n 20 $(FLOW_WORK)/eco.log; exit 1; }
	@grep -e '^eco:' -e 'RSZ-0032' -e 'RSZ-0132' -e 'Completing 100%' $(FLOW_WORK)/eco.log | tail -n 6
	@cat $(FLOW_REPORTS)/5_4_eco.rpt
	@violations=$$(grep -c '^violation type' $(FLOW_REPORTS)/5_4_eco_drc.rpt || true); \
	  echo "eco: $$violations router violations after the ECO"
	touch $@

$(FLOW_WORK)/final.done: $(FLOW_KEYS)/final $(FLOW_WORK)/eco.done
	$(ORFS_MAKE) LAYER_PARASITICS_FILE=$(abspath $(FLOW_ESTIMATES)) do-finish
	@test -s $(FLOW_REPORTS)/6_timing.rpt || { echo "final: no timing report"; exit 1; }
	@head -7 $(FLOW_REPORTS)/6_timing.rpt
	touch $@

$(FLOW_WORK)/gds.done: $(FLOW_KEYS)/gds $(FLOW_WORK)/final.done
	$(ORFS_MAKE) do-gds
	touch $@

routed_picture: $(FLOW_WORK)/final.done
	DEF=$(abspath $(FLOW_RESULTS))/6_final.def IMAGE=$(abspath $(FLOW_WORK))/routed_full.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_GUI) -exit -no_init -gui flow/routed_picture.tcl
	convert $(FLOW_WORK)/routed_full.png -resize 800x -colors 64 runs/routed.png

# ------------------------------------------------------------------------------
# Static drop estimate
# ------------------------------------------------------------------------------

# Judges a grid in seconds on the routed database, with the cell power of a
# sign-off run. PDN_VARIANT builds another grid script in place of the flow's.
.PHONY: ir_estimate

IR_POWER_TABLE ?= build/signoff_full/power/instances.tsv
IR_REPORT      ?= $(FLOW_WORK)/ir_estimate.rpt
PDN_VARIANT    ?=

ir_estimate: $(FLOW_WORK)/final.done
	@test -s $(IR_POWER_TABLE) || { echo "ir_estimate: $(IR_POWER_TABLE) is missing"; exit 1; }
	rm -f $(IR_REPORT)
	ESTIMATE_DB=$(abspath $(FLOW_RESULTS))/6_final.odb POWER_TABLE=$(abspath $(IR_POWER_TABLE)) \
	  LIMITS_FILE=$(abspath signoff/orizaba_vmf.limits.toml) ESTIMATE_REPORT=$(abspath $(IR_REPORT)) \
	  PDN_VARIANT=$(if $(PDN_VARIANT),$(abspath $(PDN_VARIANT))) \
	  $(ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/ir_estimate.tcl) > $(FLOW_WORK)/ir_estimate.log 2>&1 \
	  || { tail -n 5 $(FLOW_WORK)/ir_estimate.log; exit 1; }
	@cat $(IR_REPORT)

# ------------------------------------------------------------------------------
# Floorplan check
# ------------------------------------------------------------------------------

.PHONY: check_floorplan check_floorplan_bad

CHECK_FLOORPLAN = python3 flow/check_floorplan.py --pin-order flow/pin_order.cfg \
    --lef-dir $(FLOW_HOME)/platforms/asap7/lef

check_floorplan: $(FLOW_WORK)/place.done
	$(CHECK_FLOORPLAN) --def $(PLACED_DEF) --netlist $(FLOW_NETLIST) --config $(FLOW_CONFIG)

# The bad case must fail, with each fault it was made with.
BAD_CASE := tests/cases/check_floorplan_bad

check_floorplan_bad:
	@mkdir -p $(FLOW_WORK)
	@status=0; $(CHECK_FLOORPLAN) --def $(BAD_CASE)/placed.def --netlist $(BAD_CASE)/netlist.v \
	    --config $(BAD_CASE)/config.mk > $(FLOW_WORK)/check_floorplan_bad.log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ]; then \
	    cat $(FLOW_WORK)/check_floorplan_bad.log; echo "check_floorplan_bad: exit $$status, 1 expected"; exit 1; \
	  fi; \
	  grep -v '^#' $(BAD_CASE)/expected.txt | while IFS= read -r line; do \
	    grep -qF -- "$$line" $(FLOW_WORK)/check_floorplan_bad.log \
	      || { cat $(FLOW_WORK)/check_floorplan_bad.log; echo "check_floorplan_bad: no '$$line'"; exit 1; }; \
	  done || exit 1; \
	  echo "check_floorplan_bad: the bad case fails as expected ($$(grep -c '^FAIL' $(FLOW_WORK)/check_floorplan_bad.log) checks)"
