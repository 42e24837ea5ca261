# ==============================================================================
# layer_parasitics.tcl
# Wire estimates from the extraction rules
# ==============================================================================

# laypnr's estimates follow the extraction rules once they are read. The
# platform's per-layer values alone put the clock latency about 20 ps late and
# the skew schedule's offsets up to 10 ps off the extracted ones.
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(RCX_RULES)
