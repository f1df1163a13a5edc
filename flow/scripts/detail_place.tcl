# Detailed placement, with the placement and the power grid checked
source [file join [file dirname [info script]] stage.tcl]
open_stage 3_3_repair

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/3_4_check_placement.rpt

foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::env(REPORTS_DIR)/3_4_grid_$net.rpt
}

save_stage 3_4_detail_place
