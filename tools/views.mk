# ==============================================================================
# views.mk
# Hand-off views of the routed block on laypnr
# ==============================================================================

VIEWS_DIR     ?= build/views
VIEWS_WORK    ?= build/views_work
VIEWS_THREADS ?= 4
VIEWS_RESULTS ?= $(FLOW_RESULTS)
VIEWS_LAYOUT  ?= $(FLOW_WORK)
VIEWS_SOURCE  ?= $(VIEWS_RESULTS)/6_final.odb
VIEWS_SPEF    ?= $(VIEWS_RESULTS)/6_final.spef

VIEWS_SCRIPTS := flow/views/views_corner.tcl flow/views/views_arrival.tcl flow/views/views_layout.tcl
VIEWS_TOP_FUNC_SDC ?= constraints/top_func.sdc
VIEWS_TOP_SCAN_SDC ?= constraints/top_scan.sdc
VIEWS_TOP_SDC      := $(VIEWS_TOP_FUNC_SDC) $(VIEWS_TOP_SCAN_SDC)
VIEWS_LYT     := $(VIEWS_LAYOUT)/objects/asap7/orizaba_vmf/base/klayout.lyt
VIEWS_GDS_VT  ?= R L
VIEWS_GDS     := $(foreach vt,$(VIEWS_GDS_VT),$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Views committed under views/ and compared by sign-off's rebuilt check
VIEWS_COMMITTED     := orizaba_vmf.lef orizaba_vmf_func_ss.lib orizaba_vmf_func_ff.lib
VIEWS_COMMITTED_DIR ?= views

# One laypnr session through the stock flow's environment, which names each
# corner's libraries and the extraction rules.
VIEWS_RUN = $(ORFS_MAKE) NUM_CORES=$(VIEWS_THREADS) LOG_DIR=$(abspath $(VIEWS_WORK))/logs run

.PHONY: views views-check views-check-selftest views-repeat views-update

# ------------------------------------------------------------------------------
# Content key
# ------------------------------------------------------------------------------

# Redone when the final database, the constraints or a script changes in
# content, never on a date alone. The layout is built first, so that make
# views works from a fresh checkout.
$(VIEWS_WORK)/key: FORCE $(VIEWS_LAYOUT)/gds.done
	@mkdir -p $(@D)
	@for file in $(VIEWS_SOURCE) $(FLOW_SDC) $(VIEWS_TOP_SDC) $(VIEWS_SCRIPTS) $(VIEWS_LYT) tools/views.mk; do \
	  test -f $$file || { echo "views: $$file is missing"; exit 1; }; done
	@{ echo "threads=$(VIEWS_THREADS) laypnr=$$($(LAYPNR) -version)"; \
	   sha256sum $(VIEWS_SOURCE) $(FLOW_SDC) $(VIEWS_TOP_SDC) $(VIEWS_SCRIPTS) $(VIEWS_LYT) tools/views.mk; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

views: $(VIEWS_DIR)/views.done

# $(call views_header,FILE,PATTERN,LINE) replaces the tool's stamp on the first
# line of FILE by LINE, and fails when the first line is not the stamp.
define views_header
	@head -1 $(1) | grep -q '$(2)' || { echo "views: $(1) does not start with the stamp"; exit 1; }
	@sed -i '1c\$(3)' $(1)
endef

VIEWS_ORIGIN := from the final routed database by make views
comma        := ,

$(VIEWS_DIR)/views.done: $(VIEWS_WORK)/key
	rm -rf $(VIEWS_DIR) $(VIEWS_WORK)/logs
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)/logs
	cp $(VIEWS_SOURCE) $(VIEWS_DIR)/orizaba_vmf.odb

	@# Functional constraints without the input driver, for the timing models
	sed '/^set_driving_cell/d' $(FLOW_SDC) > $(VIEWS_WORK)/model_func.sdc
	@if grep -q set_driving_cell $(VIEWS_WORK)/model_func.sdc \
	    || [ $$(diff $(FLOW_SDC) $(VIEWS_WORK)/model_func.sdc | grep -c '^<') -ne 1 ]; then \
	  echo "views: $(FLOW_SDC) must hold exactly one set_driving_cell line"; exit 1; fi

	@# Timing models and parasitics, one corner a session
	for corner in slow:ss fast:ff; do \
	  VIEW_CORNER=$${corner%:*} VIEW_TAG=$${corner#*:} VIEW_OUT=$(abspath $(VIEWS_DIR)) \
	  VIEW_DB=$(abspath $(VIEWS_DIR))/orizaba_vmf.odb VIEW_MODEL_SDC=$(abspath $(VIEWS_WORK))/model_func.sdc \
	    $(VIEWS_RUN) RUN_LOG_NAME_STEM=corner_$${corner#*:} RUN_SCRIPT=$(abspath flow/views/views_corner.tcl) \
	    > $(VIEWS_WORK)/corner_$${corner#*:}.log 2>&1 || { tail -n 20 $(VIEWS_WORK)/corner_$${corner#*:}.log; exit 1; }; \
	done
	$(call views_header,$(VIEWS_DIR)/orizaba_vmf_func_ss.lib,^/\* generated-by: .*\*/$$,/* orizaba_vmf_func_ss.lib: mode func at SS$(comma) written $(VIEWS_ORIGIN) (flow/views/views_corner.tcl) */)
	$(call views_header,$(VIEWS_DIR)/orizaba_vmf_func_ff.lib,^/\* generated-by: .*\*/$$,/* orizaba_vmf_func_ff.lib: mode func at FF$(comma) written $(VIEWS_ORIGIN) (flow/views/views_corner.tcl) */)
	for tag in ss ff; do \
	  sed -i "1i // orizaba_vmf_$$tag.spef: written $(VIEWS_ORIGIN). The platform has one extraction rule set$(comma) so the SS and FF files hold the same parasitics." \
	    $(VIEWS_DIR)/orizaba_vmf_$$tag.spef; \
	done

	@# Reference register arrivals, read with the SPEF just written
	for corner in slow:ss fast:ff; do \
	  VIEW_CORNER=$${corner%:*} VIEW_TAG=$${corner#*:} VIEW_DB=$(abspath $(VIEWS_DIR))/orizaba_vmf.odb \
	  VIEW_BLOCK_SDC=$(abspath $(FLOW_SDC)) VIEW_SPEF=$(abspath $(VIEWS_DIR))/orizaba_vmf_$${corner#*:}.spef \
	  VIEW_ARRIVAL=$(abspath $(VIEWS_WORK))/arrival_$${corner#*:}.sdc \
	    $(VIEWS_RUN) RUN_LOG_NAME_STEM=arrival_$${corner#*:} RUN_SCRIPT=$(abspath flow/views/views_arrival.tcl) \
	    > $(VIEWS_WORK)/arrival_$${corner#*:}.log 2>&1 || { tail -n 20 $(VIEWS_WORK)/arrival_$${corner#*:}.log; exit 1; }; \
	done

	@# Chip top constraints, each mode behind the arrivals it counts from
	for mode in func:$(VIEWS_TOP_FUNC_SDC) scan:$(VIEWS_TOP_SCAN_SDC); do \
	  { echo "# orizaba_vmf_$${mode%%:*}.sdc: written $(VIEWS_ORIGIN) from $${mode#*:}"; \
	    echo "# Reference register arrivals in ps, with the block's own port driver on the clocks"; \
	    cat $(VIEWS_WORK)/arrival_ss.sdc $(VIEWS_WORK)/arrival_ff.sdc; echo; \
	    cat $${mode#*:}; } > $(VIEWS_DIR)/orizaba_vmf_$${mode%%:*}.sdc; \
	done

	@# Abstract, netlists and DEF
	VIEW_OUT=$(abspath $(VIEWS_DIR)) VIEW_DB=$(abspath $(VIEWS_DIR))/orizaba_vmf.odb \
	VIEW_DEF=$(abspath $(VIEWS_WORK))/orizaba_vmf.def \
	  $(VIEWS_RUN) RUN_LOG_NAME_STEM=layout RUN_SCRIPT=$(abspath flow/views/views_layout.tcl) \
	  > $(VIEWS_WORK)/layout.log 2>&1 || { tail -n 20 $(VIEWS_WORK)/layout.log; exit 1; }
	$(call views_header,$(VIEWS_DIR)/orizaba_vmf.lef,^# generated-by: ,# orizaba_vmf.lef: abstract written $(VIEWS_ORIGIN) (flow/views/views_layout.tcl))

	@# GDS merge in KLayout. The technology's LEF paths count from the DEF's
	@# folder, so a copy names them from the flow's results.
	sed 's#<lef-files>#<lef-files>$(realpath $(VIEWS_RESULTS))/#g' $(VIEWS_LYT) > $(VIEWS_WORK)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=orizaba_vmf \
	  -rd in_def=$(abspath $(VIEWS_WORK))/orizaba_vmf.def -rd in_files="$(VIEWS_GDS)" -rd seal_file= \
	  -rd out_file=$(abspath $(VIEWS_WORK))/merged.gds -rd tech_file=$(abspath $(VIEWS_WORK))/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(VIEWS_WORK)/gds.log 2>&1 \
	  || { tail -n 20 $(VIEWS_WORK)/gds.log; exit 1; }
	@! grep -q 'ERROR' $(VIEWS_WORK)/gds.log || { grep ERROR $(VIEWS_WORK)/gds.log; exit 1; }
	@# Written again without the date stamps, so that two builds are equal
	$(PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  options = db.SaveLayoutOptions(); options.gds2_write_timestamps = False; layout.write(sys.argv[2], options)' \
	  $(VIEWS_WORK)/merged.gds $(VIEWS_DIR)/orizaba_vmf.gds
	@cd $(VIEWS_DIR) && ls -l orizaba_vmf* | awk '{ printf "views: %-28s %11d bytes\n", $$NF, $$5 }'
	touch $@

# Copies the built LEF and Liberty into views/ after a new layout.
views-update: views
	mkdir -p $(VIEWS_COMMITTED_DIR)
	cd $(VIEWS_DIR) && cp $(VIEWS_COMMITTED) $(CURDIR)/$(VIEWS_COMMITTED_DIR)/

# ------------------------------------------------------------------------------
# Read-back and port slack
# ------------------------------------------------------------------------------

VIEWS_CHECK := $(VIEWS_WORK)/check
VIEWS_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef

# Die of the final database in nm, as "width height"
VIEWS_DIE = $$(sed -n 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) \([0-9]*\) ) ;/\1 \2/p' $(VIEWS_WORK)/orizaba_vmf.def)

# $(call views_lef_check,LEF,MODEL,DIR) reads the abstract and the model into
# a small top with the block placed as a macro.
views_lef_check = CHECK_LEF=$(abspath $(1)) CHECK_MODEL=$(abspath $(2)) CHECK_DIR=$(abspath $(3)) \
    CHECK_NETLIST=$(abspath $(VIEWS_DIR))/orizaba_vmf.v CHECK_TECH_LEF="$(VIEWS_TECH_LEF)" CHECK_DIE="$(VIEWS_DIE)" \
    $(LAYPNR) -exit -no_init -threads $(VIEWS_THREADS) flow/views/check_lef.tcl > $(3)/check_lef.log 2>&1

# $(call views_slack,SIDE,CORNER,TAG,MODEL,DIR) writes DIR/SIDE_TAG.tsv.
define views_slack
	SLACK_SIDE=$(1) VIEW_CORNER=$(2) SLACK_REPORT=$(abspath $(5))/$(1)_$(3).tsv \
	  VIEW_DB=$(abspath $(VIEWS_SOURCE)) SLACK_BLOCK_SDC=$(abspath $(FLOW_SDC)) SLACK_BLOCK_SPEF=$(abspath $(VIEWS_SPEF)) \
	  SLACK_NETLIST=$(abspath $(VIEWS_DIR))/orizaba_vmf.v SLACK_WRAPPER=$(abspath $(5))/wrapper_$(3).v \
	  SLACK_MODEL=$(abspath $(4)) SLACK_TOP_SDC=$(abspath $(VIEWS_DIR))/orizaba_vmf_func.sdc \
	  $(VIEWS_RUN) RUN_LOG_NAME_STEM=slack_$(1)_$(3) RUN_SCRIPT=$(abspath flow/views/port_slack.tcl) \
	  > $(5)/slack_$(1)_$(3).log 2>&1 || { tail -n 20 $(5)/slack_$(1)_$(3).log; exit 1; }
endef

views-check: $(VIEWS_DIR)/views.done
	@cmp -s $(VIEWS_SOURCE) $(VIEWS_DIR)/orizaba_vmf.odb \
	  || { echo "views-check: the final database changed after the views were built"; exit 1; }
	rm -rf $(VIEWS_CHECK)
	mkdir -p $(VIEWS_CHECK)

	@# Abstract in a small top, with the model's pins
	$(call views_lef_check,$(VIEWS_DIR)/orizaba_vmf.lef,$(VIEWS_DIR)/orizaba_vmf_func_ss.lib,$(VIEWS_CHECK)) \
	  || { tail -n 20 $(VIEWS_CHECK)/check_lef.log; exit 1; }
	@grep '^check_lef:' $(VIEWS_CHECK)/check_lef.log

	@# GDS in KLayout: top cell, size against the DEF's die, layers
	$(PYTHON) -c 'import sys, klayout.db as db; \
	  layout = db.Layout(); layout.read(sys.argv[1]); tops = [cell.name for cell in layout.top_cells()]; \
	  assert tops == ["orizaba_vmf"], "top cells %s" % tops; \
	  box = layout.top_cell().dbbox(); width, height = [int(value) / 1000 for value in sys.argv[2].split()]; \
	  assert abs(box.width() - width) < 1e-3 and abs(box.height() - height) < 1e-3, "size %s" % box; \
	  layers = {(info.layer, info.datatype) for info in layout.layer_infos()}; \
	  missing = [layer for layer in [(19, 0), (20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0), (80, 0), (90, 0)] if layer not in layers]; \
	  assert not missing, "no shapes on %s" % missing; \
	  print("check_gds: top cell orizaba_vmf, %.3f x %.3f um, %d layers" % (box.width(), box.height(), len(layers)))' \
	  $(VIEWS_DIR)/orizaba_vmf.gds "$(VIEWS_DIE)"

	@# Port slack of the block and of the model, setup at SS and hold at FF
	$(call views_slack,block,slow,ss,,$(VIEWS_CHECK))
	$(call views_slack,block,fast,ff,,$(VIEWS_CHECK))
	$(call views_slack,model,slow,ss,$(VIEWS_DIR)/orizaba_vmf_func_ss.lib,$(VIEWS_CHECK))
	$(call views_slack,model,fast,ff,$(VIEWS_DIR)/orizaba_vmf_func_ff.lib,$(VIEWS_CHECK))
	tclsh flow/views/compare_slack.tcl $(VIEWS_CHECK) | tee $(VIEWS_CHECK)/port_slack.txt

# Each bad view must fail the check that reads it.
VIEWS_BAD := $(VIEWS_WORK)/bad

views-check-selftest: $(VIEWS_DIR)/views.done
	@test -s $(VIEWS_CHECK)/model_ss.tsv || { echo "views-check-selftest: run make views-check first"; exit 1; }
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)
	head -n 400 $(VIEWS_DIR)/orizaba_vmf.lef > $(VIEWS_BAD)/truncated.lef
	sed '/^    pin("m_axi_rvalid") {/,/^    }/d' $(VIEWS_DIR)/orizaba_vmf_func_ss.lib > $(VIEWS_BAD)/port_missing.lib
	@! cmp -s $(VIEWS_DIR)/orizaba_vmf_func_ss.lib $(VIEWS_BAD)/port_missing.lib \
	  || { echo "views-check-selftest: no pin m_axi_rvalid to remove"; exit 1; }
	mkdir -p $(VIEWS_BAD)/truncated $(VIEWS_BAD)/port_missing
	@$(call views_lef_check,$(VIEWS_BAD)/truncated.lef,$(VIEWS_DIR)/orizaba_vmf_func_ss.lib,$(VIEWS_BAD)/truncated) \
	  && { echo "views-check-selftest: the truncated LEF passed the read-back"; exit 1; } \
	  || { grep -q 'ODB-0292' $(VIEWS_BAD)/truncated/check_lef.log || { tail -n 5 $(VIEWS_BAD)/truncated/check_lef.log; exit 1; }; \
	       echo "views-check-selftest: truncated LEF fails: $$(grep -m1 'ERROR' $(VIEWS_BAD)/truncated/check_lef.log)"; }
	@$(call views_lef_check,$(VIEWS_DIR)/orizaba_vmf.lef,$(VIEWS_BAD)/port_missing.lib,$(VIEWS_BAD)/port_missing) \
	  && { echo "views-check-selftest: the model without m_axi_rvalid passed the read-back"; exit 1; } \
	  || { grep -q 'lacking m_axi_rvalid' $(VIEWS_BAD)/port_missing/check_lef.log || { tail -n 5 $(VIEWS_BAD)/port_missing/check_lef.log; exit 1; }; \
	       echo "views-check-selftest: model without a pin fails: $$(grep -m1 '^Error' $(VIEWS_BAD)/port_missing/check_lef.log)"; }
	@# A model slack table with a group missing must fail the comparison.
	cp $(VIEWS_CHECK)/block_*.tsv $(VIEWS_CHECK)/model_ff.tsv $(VIEWS_BAD)/
	grep -v '^ring_inputs' $(VIEWS_CHECK)/model_ss.tsv > $(VIEWS_BAD)/model_ss.tsv
	@tclsh flow/views/compare_slack.tcl $(VIEWS_BAD) > $(VIEWS_BAD)/compare.log 2>&1 \
	  && { echo "views-check-selftest: a missing group passed the comparison"; exit 1; } \
	  || { grep -q 'ring_inputs setup slow is missing' $(VIEWS_BAD)/compare.log || { cat $(VIEWS_BAD)/compare.log; exit 1; }; \
	       echo "views-check-selftest: missing group fails: $$(grep -m1 missing $(VIEWS_BAD)/compare.log)"; }

# ------------------------------------------------------------------------------
# Repeatability
# ------------------------------------------------------------------------------

# Builds the views a second time into another folder and compares every file.
views-repeat: $(VIEWS_DIR)/views.done
	rm -rf $(VIEWS_WORK)/repeat $(VIEWS_WORK)/repeat_work
	$(MAKE) --no-print-directory views VIEWS_DIR=$(VIEWS_WORK)/repeat VIEWS_WORK=$(VIEWS_WORK)/repeat_work
	@cd $(VIEWS_DIR) && for file in orizaba_vmf*; do \
	  cmp -s $$file $(CURDIR)/$(VIEWS_WORK)/repeat/$$file && echo "views-repeat: $$file equal" \
	    || { echo "views-repeat: $$file differs"; exit 1; }; done
