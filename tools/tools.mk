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

# Under the top Makefile the inputs count by content, else by date. A
# synthesis of other RTL (the ECO's) names a stamp of its own.
SYNTH_STAMP ?= synth
ifdef content_stamp
$(eval $(call content_stamp,$(SYNTH_STAMP),$(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl))
SYNTH_INPUTS := $(call stamp,$(SYNTH_STAMP))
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
# SIM_NETLIST=1 runs a netlist in RTL_FILES with the cells' timing blocks off.
SIM_CELL_MODELS  ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_MACRO_MODELS ?= tb/macros/fakeram7_64x256.sv tb/macros/fakeram_256x128.sv
SIM_SEED         ?= 1
SIM_PLUSARGS     ?=
SIM_NETLIST      ?=
SIM_DIR          ?= build/sim
# Parameters of the bench top as NAME=VALUE, for example LANES=2
SIM_PARAMS       ?=

.PHONY: sim

sim:
	@test -n "$(BENCH_TOP)" || { echo "sim: design.json names no bench"; exit 1; }
	@mkdir -p $(SIM_DIR)
	status=0; \
	$(POPPY) sim $(addprefix -I,$(RTL_INCLUDE_DIRS)) $(addprefix -v ,$(SIM_CELL_MODELS) $(SIM_MACRO_MODELS)) \
	  $(RTL_FILES) $(BENCH_FILES) --top $(BENCH_TOP) --seed $(SIM_SEED) $(addprefix -G ,$(SIM_PARAMS)) \
	  $(if $(SIM_NETLIST),-nospecify --timescale 1ns/1ps) $(SIM_PLUSARGS) \
	  > $(SIM_DIR)/sim.log 2>&1 || status=$$?; \
	tail -n 5 $(SIM_DIR)/sim.log; exit $$status

# ------------------------------------------------------------------------------
# Equivalence, synthesized netlist against RTL
# ------------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the resolved folder with every input one level below. The
# reference's findings name x values that synthesis settled, so an x of the
# reference is a don't care; with x free the proof found no register relation.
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
	  echo "golden_x: dont_care"; \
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

# The proof goes through the synthesized netlist that the layout started from.
# The RTL step keeps registers free and takes an x of the reference as don't
# care, because the reference findings name x values that synthesis settled.
# The routed step pairs registers one to one, since only that mode accepts the
# clock gates that the skew schedule copies for the line buffers. No reset is
# named, so both steps hold from any power-up state. A job on the routed
# netlist alone, with rst_core_n, rst_pix_n and rst_ring_n named as the reset,
# found no register relation, with those copies among the suspects.
FINAL_NETLIST             ?= build/flow/results/asap7/orizaba_vmf/base/6_final.v
EQUIV_FINAL_SYNTH_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_FINAL_DIR           ?= $(realpath build)/equiv_final
EQUIV_FINAL_THREADS       ?= 4
EQUIV_FINAL_WALL_S        ?= 300
EQUIV_FINAL_FAULT_PORT    ?=
EQUIV_FINAL_SELFTEST_PORT ?= ring_out_data[0]
EQUIV_FINAL_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,$(ASAP7_GROUPS),\
                     $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) $(SYNTH_MACRO_LIBS)

# $(call equiv_final_job,GOLDEN,CANDIDATE,NAME) writes the lines that both steps share.
define equiv_final_job
	{ echo "input_paths:"; \
	  echo "  - ['$(1)/$(TOP).v', 'reference/$(TOP).v.boxes']"; \
	  echo "  - ['$(2)/$(TOP).v', 'reference/$(TOP).v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(EQUIV_FINAL_LIBS)))]"; \
	  echo "clock: [clk_core, clk_pix, clk_ring]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: $(EQUIV_FINAL_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_FINAL_WALL_S)"; \
	  echo "report_json: $(3).json"; \
	  echo "log_file: $(3).log"; \
	} > $(EQUIV_FINAL_DIR)/$(3).yaml
endef

.PHONY: equiv-final equiv-final-selftest

equiv-final:
	@test -f $(FINAL_NETLIST) || { echo "equiv-final: $(FINAL_NETLIST) is missing"; exit 1; }
	@test -f $(EQUIV_FINAL_SYNTH_NETLIST) || { echo "equiv-final: $(EQUIV_FINAL_SYNTH_NETLIST) is missing"; exit 1; }
	@mkdir -p $(EQUIV_FINAL_DIR)
	cd -P $(EQUIV_FINAL_DIR) && rm -rf reference synthesized routed rtl.* routed.* verdict.txt fault.txt && mkdir reference synthesized routed
	$(GATESYN) ref --top $(TOP) -G LANES=$(LANES) --remove-port scan_out $(addprefix -I ,$(RTL_INCLUDE_DIRS)) \
	  $(addprefix --lib ,$(EQUIV_FINAL_LIBS)) \
	  --findings $(EQUIV_FINAL_DIR)/reference/findings.txt -o $(EQUIV_FINAL_DIR)/reference/$(TOP).v $(RTL_FILES) \
	  > $(EQUIV_FINAL_DIR)/reference/reference.log 2>&1 || { tail -n 20 $(EQUIV_FINAL_DIR)/reference/reference.log; exit 1; }
	python3 tools/equiv_final.py $(EQUIV_FINAL_SYNTH_NETLIST) $(EQUIV_FINAL_DIR)/synthesized/$(TOP).v
	python3 tools/equiv_final.py $(FINAL_NETLIST) $(EQUIV_FINAL_DIR)/routed/$(TOP).v
	$(if $(EQUIV_FINAL_FAULT_PORT),python3 tools/equiv_final_mutate.py $(EQUIV_FINAL_DIR)/routed/$(TOP).v $(EQUIV_FINAL_DIR)/routed/$(TOP).v '$(EQUIV_FINAL_FAULT_PORT)' $(EQUIV_FINAL_DIR)/fault.txt)
	@$(call equiv_final_job,reference,synthesized,rtl)
	@{ echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	} >> $(EQUIV_FINAL_DIR)/rtl.yaml
	@$(call equiv_final_job,synthesized,routed,routed)
	@{ echo "registers: paired"; \
	  echo "cloned_gates: allow"; \
	  echo "ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']"; \
	} >> $(EQUIV_FINAL_DIR)/routed.yaml
	@cd -P $(EQUIV_FINAL_DIR); verdict=PASS; \
	for step in rtl routed; do \
	  start=$$(date +%s); status=0; \
	  $(EQCHECK) --config $$step.yaml > $$step.txt 2>&1 || status=$$?; \
	  echo $$status > $$step.status; \
	  line=$$(sed -n 's/^.*\(Verdict: .*\)$$/\1/p' $$step.txt | tail -n 1); \
	  echo "equiv-final: $$step step, $$(( $$(date +%s) - start )) s, $${line:-no verdict line, exit $$status}"; \
	  case "$$status:$$line" in "0:Verdict: EQUIVALENT (exit 0)"*) ;; *) verdict=FAIL ;; esac; \
	done; \
	echo "equiv-final: $$verdict" | tee verdict.txt; test $$verdict = PASS

# The routed copy gets one gate changed before the port below. The routed step
# must then end in a difference (exit 1), or in no answer (exit 2) whose reason
# is a data difference at the register behind that gate. The second is what the
# copied clock gates give, because the checker calls nothing unequal while
# registers are paired by anything but their names. A refusal, a crash or a
# time-out fails the self-test.
equiv-final-selftest:
	@start=$$(date +%s); status=0; folder=$(EQUIV_FINAL_DIR)/selftest; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equiv-final \
	  EQUIV_FINAL_DIR=$$folder EQUIV_FINAL_FAULT_PORT='$(EQUIV_FINAL_SELFTEST_PORT)' || status=$$?; \
	steps="$$(cat $$folder/rtl.status 2>/dev/null || true):$$(cat $$folder/routed.status 2>/dev/null || true)"; \
	register=$$(cat $$folder/fault.txt 2>/dev/null || true); \
	line=$$(sed -n 's/^.*\(Verdict: .*\)$$/\1/p' $$folder/routed.txt 2>/dev/null | tail -n 1 || true); \
	found=no; \
	case "$$steps" in \
	  0:1) found=yes ;; \
	  0:2) case "$$line" in *"unmatched-registers $$register:data differs"*) found=yes ;; esac ;; \
	esac; \
	if [ $$status -ne 0 ] && [ -n "$$register" ] && [ $$found = yes ]; then \
	  echo "equiv-final-selftest: PASS, the change before $$register was found in $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "equiv-final-selftest: FAIL, make exit $$status, step exits $$steps, no difference found at '$$register'"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Early sign-off on a placed layout
# ------------------------------------------------------------------------------

# The layout flow sets EARLY_DEF to its placed DEF, written after scan stitching.
EARLY_DEF ?=

.PHONY: early

early:
	@test -n "$(EARLY_DEF)" || { echo "early: set EARLY_DEF to the placed DEF"; exit 1; }
	$(SIGNOFF) run signoff/$(TOP).toml --early $(EARLY_DEF)
