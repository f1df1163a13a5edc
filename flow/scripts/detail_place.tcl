# Detailed placement, with the placement and the power grid checked
source [file join [file dirname [info script]] stage.tcl]
open_stage 3_4_repair

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/3_5_check_placement.rpt

foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::env(REPORTS_DIR)/3_5_grid_$net.rpt
}

save_stage 3_5_detail_place
