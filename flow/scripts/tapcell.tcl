# Tap cells: well ties within the kit's distance, end caps at every row end, none inside the SRAM keep-outs
source [file join [file dirname [info script]] stage.tcl]
open_stage 2_3_pins

tapcell \
    -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_HALO) \
    -halo_width_y $::env(MACRO_HALO)

save_stage 2_4_taps
