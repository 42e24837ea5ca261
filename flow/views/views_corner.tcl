# ==============================================================================
# views_corner.tcl
# Timing model and parasitics at one corner
# ==============================================================================

set corner $::env(VIEW_CORNER)
set tag    $::env(VIEW_TAG)
set work   $::env(VIEW_OUT)

# ------------------------------------------------------------------------------
# Design at this corner only
# ------------------------------------------------------------------------------

# A session with both corners loaded gives the fast model the slow
# clock-to-output, which hides hold at the top.
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)

set ::clock_tree_built 1
read_sdc $::env(VIEW_MODEL_SDC)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $work/orizaba_vmf_$tag.spef
read_spef $work/orizaba_vmf_$tag.spef

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

write_timing_model -library_name orizaba_vmf_func_$tag -cell_name orizaba_vmf \
    $work/orizaba_vmf_func_$tag.lib
