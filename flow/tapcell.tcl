# ==============================================================================
# tapcell.tcl
# Well taps and end caps, rows cut at the macro halos
# ==============================================================================

tapcell \
    -distance          25 \
    -tapcell_master    TAPCELL_ASAP7_75t_R \
    -endcap_master     TAPCELL_ASAP7_75t_R \
    -halo_width_x      $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y      $::env(MACRO_ROWS_HALO_Y)
