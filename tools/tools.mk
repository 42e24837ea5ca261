# ==============================================================================
# tools.mk
# Command lines of synthesis, simulation and equivalence tools
# ==============================================================================

GATESYN ?= gatesyn
POPPY   ?= poppy
EQCHECK ?= eqcheck
SIGNOFF ?= signoff

TOP         := orizaba_vmf
DESIGN_JSON := design.json

empty :=
space := $(empty) $(empty)
comma := ,

# ------------------------------------------------------------------------------
# RTL
# ------------------------------------------------------------------------------

ifeq ($(origin RTL_FILES),undefined)
ifneq ($(wildcard $(DESIGN_JSON)),)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
else
RTL_FILES := $(sort $(wildcard rtl/*.sv))
endif
endif

ifneq ($(wildcard $(DESIGN_JSON)),)
RTL_INCLUDE_DIRS := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("inc") or []))')
endif

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_GROUPS  := AO INVBUF OA SEQ SIMPLE

# SLVT is left to repair after placement, which counts it against its 35% limit.
SYNTH_VT ?= LVT RVT

SYNTH_CELL_LIBS  := $(foreach vt,$(SYNTH_VT),$(foreach group,$(ASAP7_GROUPS),\
                      $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
SYNTH_MACRO_LIBS := $(ASAP7_LIB_DIR)/fakeram7_64x256.lib $(ASAP7_LIB_DIR)/fakeram_256x128.lib

# The platform's bars, and the flops that have no scan twin.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

LANES         ?= 3
SYNTH_DIR     ?= build/synth
SYNTH_THREADS ?= 8
SYNTH_EFFORT  ?= medium
SYNTH_SDC     ?= constraints/func.sdc
SYNTH_SDC_DIR ?= /opt/signoff
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_STAGES  := $(SYNTH_DIR)/equiv/stages

# Settings that live outside any file; the stamp changes only when they do.
SYNTH_SETTINGS := lanes=$(LANES) vt=$(SYNTH_VT) effort=$(SYNTH_EFFORT) dont_use=$(SYNTH_DONT_USE) threads=$(SYNTH_THREADS) \
                  libs=$(notdir $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS))

.PHONY: synth synth-settings synth-lanes

synth: $(SYNTH_NETLIST)

synth-settings:
	@mkdir -p $(SYNTH_DIR)
	@echo '$(SYNTH_SETTINGS)' | cmp -s - $(SYNTH_DIR)/settings.txt || echo '$(SYNTH_SETTINGS)' > $(SYNTH_DIR)/settings.txt

$(SYNTH_DIR)/settings.txt: synth-settings

# Under the top Makefile the inputs count by content, else by date.
ifdef content_stamp
$(eval $(call content_stamp,synth,$(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl))
SYNTH_INPUTS := $(call stamp,synth)
else
SYNTH_INPUTS := $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl
endif

$(SYNTH_NETLIST): $(SYNTH_INPUTS) $(SYNTH_DIR)/settings.txt
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files"; exit 1; }
	@test -n "$(SYNTH_CELL_LIBS)" || { echo "synth: no Liberty under $(ASAP7_LIB_DIR)"; exit 1; }
	SYNTH_DIR=$(SYNTH_DIR) \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_CELL_LIBS="$(SYNTH_CELL_LIBS)" \
	SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_RTL_FILES="$(RTL_FILES)" \
	SYNTH_INCLUDE_DIRS="$(RTL_INCLUDE_DIRS)" \
	SYNTH_SDC=$(SYNTH_SDC) \
	SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
	SYNTH_STAGES_DIR=$(SYNTH_STAGES) \
	LANES=$(LANES) \
	$(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { grep -h "ERROR\|SDC-002" $(SYNTH_DIR)/synth.log | tail -n 30; rm -f $@; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/summary.txt

# Cell counts for each pixel lane count in its own folder.
synth-lanes:
	for lanes in 2 3 4; do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) synth LANES=$$lanes SYNTH_DIR=build/synth_lanes$$lanes || exit 1; \
	done

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

ifneq ($(wildcard $(DESIGN_JSON)),)
BENCH_TOP   := $(shell python3 -c 'import json; print((json.load(open("$(DESIGN_JSON)")).get("bench") or {}).get("top") or "")')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join((json.load(open("$(DESIGN_JSON)")).get("bench") or {}).get("files") or []))')
endif

# Models of the kit cells that the RTL instantiates (clock gates) and of the macros.
SIM_CELL_MODELS  ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_MACRO_MODELS ?= tb/macros/fakeram7_64x256.sv tb/macros/fakeram_256x128.sv
SIM_SEED         ?= 1
SIM_PLUSARGS     ?=
SIM_DIR          ?= build/sim

.PHONY: sim

sim:
	@test -n "$(BENCH_TOP)" || { echo "sim: design.json names no bench"; exit 1; }
	@mkdir -p $(SIM_DIR)
	status=0; \
	$(POPPY) sim $(addprefix -I,$(RTL_INCLUDE_DIRS)) $(addprefix -v ,$(SIM_CELL_MODELS) $(SIM_MACRO_MODELS)) \
	  $(RTL_FILES) $(BENCH_FILES) --top $(BENCH_TOP) --seed $(SIM_SEED) $(SIM_PLUSARGS) \
	  > $(SIM_DIR)/sim.log 2>&1 || status=$$?; \
	tail -n 5 $(SIM_DIR)/sim.log; exit $$status

# ------------------------------------------------------------------------------
# Equivalence, synthesized netlist against RTL
# ------------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the resolved folder with every input one level below.
EQUIV_DIR    = $(realpath $(SYNTH_DIR))/equiv
EQUIV_WALL_S ?= 3600

.PHONY: equiv

equiv: $(SYNTH_NETLIST)
	@mkdir -p $(EQUIV_DIR)/reference $(EQUIV_DIR)/netlist
	$(GATESYN) ref --top $(TOP) -G LANES=$(LANES) $(addprefix -I ,$(RTL_INCLUDE_DIRS)) \
	  $(addprefix --lib ,$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)) \
	  --findings $(EQUIV_DIR)/reference/findings.txt -o $(EQUIV_DIR)/reference/$(TOP).v $(RTL_FILES) \
	  > $(EQUIV_DIR)/reference.log 2>&1 || { tail -n 20 $(EQUIV_DIR)/reference.log; exit 1; }
	cp $(SYNTH_NETLIST) $(EQUIV_DIR)/netlist/$(TOP).v
	{ echo "input_paths:"; \
	  echo "  - ['reference/$(TOP).v', 'reference/$(TOP).v.boxes']"; \
	  echo "  - ['netlist/$(TOP).v', 'reference/$(TOP).v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk_core, clk_pix, clk_ring]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['stages']"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR); status=0; $(EQCHECK) --config job.yaml > summary.txt 2>&1 || status=$$?; \
	  tail -n 2 summary.txt; exit $$status

# ------------------------------------------------------------------------------
# Equivalence, routed netlist against RTL
# ------------------------------------------------------------------------------

# The routed netlist has the scan chains, so scan_en is held at 0 and the scan
# outputs are taken off the reference and off a copy of the netlist.
FINAL_NETLIST   ?= build/flow/results/asap7/orizaba_vmf/base/6_final.v
EQUIV_FINAL_DIR  = $(realpath build)/equiv_final
EQUIV_FINAL_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,$(ASAP7_GROUPS),\
                     $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) $(SYNTH_MACRO_LIBS)

.PHONY: equiv-final

equiv-final:
	@test -f $(FINAL_NETLIST) || { echo "equiv-final: $(FINAL_NETLIST) is missing"; exit 1; }
	@rm -rf build/equiv_final; mkdir -p build/equiv_final/reference build/equiv_final/netlist
	$(GATESYN) ref --top $(TOP) -G LANES=$(LANES) --remove-port scan_out $(addprefix -I ,$(RTL_INCLUDE_DIRS)) \
	  $(addprefix --lib ,$(EQUIV_FINAL_LIBS)) \
	  --findings $(EQUIV_FINAL_DIR)/reference/findings.txt -o $(EQUIV_FINAL_DIR)/reference/$(TOP).v $(RTL_FILES) \
	  > $(EQUIV_FINAL_DIR)/reference.log 2>&1 || { tail -n 20 $(EQUIV_FINAL_DIR)/reference.log; exit 1; }
	python3 tools/equiv_final.py $(FINAL_NETLIST) $(EQUIV_FINAL_DIR)/netlist/$(TOP).v
	{ echo "input_paths:"; \
	  echo "  - ['reference/$(TOP).v', 'reference/$(TOP).v.boxes']"; \
	  echo "  - ['netlist/$(TOP).v', 'reference/$(TOP).v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(EQUIV_FINAL_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk_core, clk_pix, clk_ring]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > $(EQUIV_FINAL_DIR)/job.yaml
	cd $(EQUIV_FINAL_DIR); status=0; $(EQCHECK) --config job.yaml > summary.txt 2>&1 || status=$$?; \
	  tail -n 2 summary.txt; exit $$status

# ------------------------------------------------------------------------------
# Early sign-off on a placed layout
# ------------------------------------------------------------------------------

# The layout flow sets EARLY_DEF to its placed DEF, written after scan stitching.
EARLY_DEF ?=

.PHONY: early

early:
	@test -n "$(EARLY_DEF)" || { echo "early: set EARLY_DEF to the placed DEF"; exit 1; }
	$(SIGNOFF) run signoff/$(TOP).toml --early $(EARLY_DEF)
