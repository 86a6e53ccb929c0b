# ==========================================================================
# taps.tcl : well taps and end caps
# ==========================================================================

source flow/common.tcl
load_stage 2_3_pins

# Rows under and beside the SRAMs are cut with a halo; the short rows in the
# channels get an end cap at each end, which also serves as their tap.
tapcell \
    -distance       $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo

save_stage 2_4_taps
