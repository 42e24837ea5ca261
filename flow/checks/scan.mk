# ==============================================================================
# scan.mk
# Scan shift simulation through every chain
# ==============================================================================

SCAN_MAKEFILE  := $(firstword $(MAKEFILE_LIST))
SCAN_DIR       ?= build/scan
SCAN_THREADS   ?= 4
SCAN_SEED      ?= 1
SCAN_CONFIG    ?= flow/config.mk
SCAN_PYTHON    ?= python3
SCAN_OPENROAD  ?= openroad
SCAN_BENCH     := tb/scan_shift_tb.sv
SCAN_MACROS    := tb/macros/fakeram7_64x256.sv tb/macros/fakeram_256x128.sv

# The placed netlist is written from the placed DEF. SCAN_NETLIST takes the
# routed netlist instead.
SCAN_PLACED_DEF ?= $(PLACED_DEF)
SCAN_PLACED     := build/scan/orizaba_vmf_placed.v
SCAN_NETLIST    ?= $(SCAN_PLACED)

# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------

SCAN_PLATFORM  := $(FLOW_HOME)/platforms/asap7
SCAN_CELL_DIR  := $(SCAN_PLATFORM)/verilog/stdcell
SCAN_CELL_LEFS := $(foreach vt,R L SL,$(SCAN_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(SCAN_PLATFORM)/lef/fakeram7_64x256.lef $(SCAN_PLATFORM)/lef/fakeram_256x128.lef
SCAN_LEFS      := $(SCAN_PLATFORM)/lef/asap7_tech_1x_201209.lef $(SCAN_CELL_LEFS)

SCAN_CELL_MODELS := $(addprefix $(SCAN_CELL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v \
                    asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
                    asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)

# The kit ships RVT models only, so each flavour gets a renamed copy. Every
# flop and latch output also gets a 50 ps delay. With the specify blocks off
# the clock tree has no delay, and whether a flop takes its neighbour's old or
# new value then depends on the simulator's order of events. One order was seen
# to halve every chain. The delay gives the old value in any order.
SCAN_CELL_EDIT := -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf \#0.05 (\2, \3);/'

# ------------------------------------------------------------------------------
# Placed netlist
# ------------------------------------------------------------------------------

$(SCAN_PLACED): $(FLOW_WORK)/place.done flow/checks/read_layout.tcl
	@mkdir -p $(@D)
	@printf '%s\n' 'source flow/checks/read_layout.tcl' 'write_verilog $$::env(SCAN_NETLIST_OUT)' > $(@D)/write_netlist.tcl
	@CHECK_LEFS="$(SCAN_LEFS)" CHECK_DEF=$(SCAN_PLACED_DEF) SCAN_NETLIST_OUT=$@.$$$$ \
	  $(SCAN_OPENROAD) -exit -no_init -threads 4 $(@D)/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
	  || { tail -n 5 $(@D)/write_netlist.log; echo "scan_shift: no netlist from $(SCAN_PLACED_DEF) FAIL"; exit 1; }; \
	  mv $@.$$$$ $@
	@echo "scan_shift: $@ written from $(SCAN_PLACED_DEF)"

# ------------------------------------------------------------------------------
# Trace and shift
# ------------------------------------------------------------------------------

.PHONY: scan-shift scan-shift-selftest

scan-shift: $(if $(filter $(SCAN_PLACED),$(SCAN_NETLIST)),$(SCAN_PLACED))
	@mkdir -p $(SCAN_DIR)
	@for file in $(SCAN_NETLIST) $(SCAN_BENCH) $(SCAN_MACROS) $(SCAN_CONFIG) $(SCAN_LEFS) $(SCAN_CELL_MODELS); do \
	  test -f $$file || { echo "scan_shift: $$file is missing FAIL"; exit 1; }; done
	@test -n "$(SCAN_SIMULATOR)" && command -v $(SCAN_SIMULATOR) > /dev/null \
	  || { echo "scan_shift: no simulator '$(SCAN_SIMULATOR)' on the path FAIL"; exit 1; }
	@rm -rf $(SCAN_DIR)/chains.mem $(SCAN_DIR)/shift.log $(SCAN_DIR)/cells

	@trace=0; $(SCAN_PYTHON) flow/checks/scan_chains.py --netlist $(SCAN_NETLIST) --lef $(SCAN_CELL_LEFS) \
	    --config $(SCAN_CONFIG) --expect $(SCAN_DIR)/chains.mem --order $(SCAN_DIR)/chains.txt \
	    > $(SCAN_DIR)/trace.log 2>&1 || trace=$$?; \
	  cat $(SCAN_DIR)/trace.log; \
	  if ! grep -qE '^scan_chains: .* (PASS|FAIL)$$' $(SCAN_DIR)/trace.log || [ ! -s $(SCAN_DIR)/chains.mem ]; then \
	    echo "scan_shift: the trace gave no chains (exit $$trace) FAIL"; exit 1; \
	  fi; \
	  \
	  mkdir -p $(SCAN_DIR)/cells; \
	  for model in $(SCAN_CELL_MODELS); do for flavour in R L SL; do \
	    sed -E -e 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$flavour'/g' $(SCAN_CELL_EDIT) $$model \
	      > $(SCAN_DIR)/cells/$$flavour.$$(basename $$model); \
	  done; done; \
	  if ! grep -q 'buf #0.05 (QN, int_fwire_IQN)' $(SCAN_DIR)/cells/R.asap7sc7p5t_SEQ_RVT_TT_220101.v; then \
	    echo "scan_shift: the kit's flop models no longer take the output delay FAIL"; exit 1; \
	  fi; \
	  \
	  simulation=0; $(call scan_simulate,$(SCAN_DIR),$(SCAN_DIR)/cells/*.v,$(SCAN_MACROS) $(SCAN_NETLIST) $(SCAN_BENCH),\
	    +chains=$(SCAN_DIR)/chains.mem +trace_status=$$trace) || simulation=$$?; \
	  grep '^scan_shift: ' $(SCAN_DIR)/shift.log || true; \
	  if ! grep -qE '^scan_shift: .* (PASS|FAIL)$$' $(SCAN_DIR)/shift.log; then \
	    tail -n 5 $(SCAN_DIR)/shift.log; echo "scan_shift: no result from the simulation (exit $$simulation) FAIL"; exit 1; \
	  fi; \
	  [ $$simulation -eq 0 ] && [ $$trace -eq 0 ] && grep -qE '^scan_shift: .* PASS$$' $(SCAN_DIR)/shift.log

# ------------------------------------------------------------------------------
# Bad input
# ------------------------------------------------------------------------------

# A copy of the placed netlist with one chain tied, one crossing into another
# domain and one flop on the falling edge must fail.
SCAN_CASE     := tests/cases/checks/scan
SCAN_SELFTEST ?= build/scan/selftest

scan-shift-selftest: $(SCAN_PLACED)
	@mkdir -p $(SCAN_SELFTEST)
	$(SCAN_PYTHON) $(SCAN_CASE)/break_chains.py $(SCAN_PLACED) $(SCAN_CELL_LEFS) --output $(SCAN_SELFTEST)/broken.v
	@flow/checks/expect_failure.sh $(SCAN_CASE)/scan_shift.txt $(SCAN_SELFTEST)/scan_shift.log -- \
	  $(MAKE) -f $(SCAN_MAKEFILE) --no-print-directory scan-shift \
	    SCAN_DIR=$(SCAN_SELFTEST) SCAN_NETLIST=$(SCAN_SELFTEST)/broken.v
