# Power grid: M1 and M2 rails, M5 to M7 straps with the block's supply pins on M7, and M5 straps over each SRAM
source [file join [file dirname [info script]] stage.tcl]
open_stage 2_4_taps

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# M6 straps take about 12 of every 84 tracks, which leaves some 2,200 tracks over an SRAM column for
# the read data that crosses it to the framer (about 600 are needed).
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 1.0
# The M1 and M2 rails overlap along every row, and pdngen's default fills the overlap with V1 cuts at
# a 36 nm pitch: 3.2 million cuts against 0.29 million signal V1 vias, which the detailed router
# carries in every spacing-cost update (about 30% of its time in a profile, and most of its memory
# growth in the first pass). One cut every 0.54 um still carries a row's current to M2 with room to
# spare: 216,522 cuts, both nets connected.
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch {0.54 0.54}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own V6 arrays stand 34 nm apart where the rules want 45, so the cut pitch is given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAM grid: M5 straps across the M4 supply pins
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE \
    -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Every supply pin placed so far must reach the straps.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/2_5_pdn_$net.rpt
}

save_stage 2_5_pdn
