# ==============================================================================
# xcheck.mk
# Four-state output check in Poppy, RTL and netlist
# ==============================================================================

POPPY            ?= poppy
XCHECK_DIR       ?= build/checks/xcheck
XCHECK_SEED      ?= 1
XCHECK_RUN_NS    ?= 3000
XCHECK_RTL_FILES ?= $(RTL_FILES)
XCHECK_NETLIST   ?= build/synth/orizaba_vmf.v
XCHECK_MACROS    ?= tb/macros/fakeram7_64x256.sv tb/macros/fakeram_256x128.sv
XCHECK_TB        := tb/xcheck_tb.sv

# Kit cell models, read in place. The kit ships RVT models only, so the LVT
# and SLVT names are made by renaming copies in the build folder.
XCHECK_CELL_DIR    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
XCHECK_GATE_MODEL  := $(XCHECK_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
XCHECK_CELL_MODELS := $(addprefix $(XCHECK_CELL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v \
                      asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
                      asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)

.PHONY: xcheck-rtl xcheck-netlist

# $(call xcheck_run,NAME,FILE_LIST,OPTIONS): runs the bench and wants its PASS line
define xcheck_run
	@status=0; $(POPPY) sim -f $(2) --top xcheck_tb --seed $(XCHECK_SEED) --timescale 1ns/1ps $(3) \
	    +name=$(1) +run_ns=$(XCHECK_RUN_NS) > $(XCHECK_DIR)/$(1).log 2>&1 || status=$$?; \
	  grep -E '^(Error|%Error|ERROR)' $(XCHECK_DIR)/$(1).log | grep -v '$(1): ' | head -n 20 || true; \
	  grep -E '^$(1): |: $(1): ' $(XCHECK_DIR)/$(1).log || true; \
	  if ! grep -qE '^$(1): .* (PASS|FAIL)$$' $(XCHECK_DIR)/$(1).log; then \
	    echo "$(1): no result from the simulator (exit $$status), see $(XCHECK_DIR)/$(1).log FAIL"; exit 1; \
	  fi; \
	  if [ $$status -ne 0 ]; then echo "simulator exit $$status, see $(XCHECK_DIR)/$(1).log"; exit 1; fi; \
	  grep -qE '^$(1): .* PASS$$' $(XCHECK_DIR)/$(1).log

endef

xcheck-rtl:
	@mkdir -p $(XCHECK_DIR)
	@for file in $(XCHECK_GATE_MODEL) $(XCHECK_MACROS) $(XCHECK_RTL_FILES) $(XCHECK_TB); do \
	  test -f $$file || { echo "xcheck_rtl: $$file is missing FAIL"; exit 1; }; done
	@{ echo "-v $(XCHECK_GATE_MODEL)"; \
	   for file in $(XCHECK_MACROS) $(XCHECK_RTL_FILES) $(XCHECK_TB); do echo $$file; done; } > $(XCHECK_DIR)/rtl.f
	$(call xcheck_run,xcheck_rtl,$(XCHECK_DIR)/rtl.f,)

xcheck-netlist:
	@mkdir -p $(XCHECK_DIR)/cells
	@for file in $(XCHECK_CELL_MODELS) $(XCHECK_MACROS) $(XCHECK_NETLIST) $(XCHECK_TB); do \
	  test -f $$file || { echo "xcheck_netlist: $$file is missing FAIL"; exit 1; }; done
	@for model in $(XCHECK_CELL_MODELS); do \
	  for flavour in L SL; do \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$flavour'/g' $$model > $(XCHECK_DIR)/cells/$$flavour.$$(basename $$model); \
	  done; done
	@{ for file in $(XCHECK_CELL_MODELS) $(XCHECK_DIR)/cells/*.v; do echo "-v $$file"; done; \
	   for file in $(XCHECK_MACROS) $(XCHECK_NETLIST) $(XCHECK_TB); do echo $$file; done; } > $(XCHECK_DIR)/netlist.f
	$(call xcheck_run,xcheck_netlist,$(XCHECK_DIR)/netlist.f,-nospecify)
