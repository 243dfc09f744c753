# ------------------------------------------------------------------------------
# taps.tcl : row cutting, end caps and well taps
# ------------------------------------------------------------------------------

# Taps 25 um apart in a checkerboard leave every cell within 25 um of a tap
# in its own row, inside the 30 um that the kit allows. Every row piece that
# macros leave gets a tap cell at each end, so short rows beside the banks
# are covered too.
tapcell \
    -distance       25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x   $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y   $::env(MACRO_ROWS_HALO_Y)
