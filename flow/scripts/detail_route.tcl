# Detailed routing, antenna repair and the router's own rule check
source [file join [file dirname [info script]] stage.tcl]
open_stage 5_1_global_route

set route_args [list \
    -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -drc_report_iter_step 1 \
    -verbose 1]
detailed_route {*}$route_args

# Each antenna repair needs another routing pass over the nets it touched.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}

# Hold buffers, antenna fixes and fillers added here need their supply pins on the supply nets.
global_connect
save_stage 5_2_detail_route
