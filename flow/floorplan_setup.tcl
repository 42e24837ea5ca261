# ==============================================================================
# floorplan_setup.tcl
# Cell restrictions before the floorplan's first repair
# ==============================================================================

# The floorplan stage resizes gates before any other stage has set the
# restricted cells, so they are set here first.
set_dont_use $::env(DONT_USE_CELLS)
