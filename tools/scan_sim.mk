# ==============================================================================
# scan_sim.mk
# Simulator command of the scan shift in Poppy
# ==============================================================================

POPPY ?= poppy

SCAN_SIMULATOR := $(POPPY)

# $(call scan_simulate,DIR,CELLS,SOURCES,PLUSARGS): writes DIR/shift.f, then
# compiles and runs the bench in one step into DIR/shift.log
define scan_simulate
{ for file in $(2); do echo "-v $$file"; done; \
  for file in $(3); do echo "$$file"; done; } > $(1)/shift.f \
  && $(POPPY) sim -f $(1)/shift.f --top scan_shift_tb --seed $(SCAN_SEED) --timescale 1ns/1ps -nospecify \
       --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) $(4) > $(1)/shift.log 2>&1
endef
