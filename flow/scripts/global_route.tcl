# Global routing on M2 to M7 (clocks M4 to M7), with timing from the routes and a last repair
source [file join [file dirname [info script]] stage.tcl]
open_stage 4_1_cts

# Without -allow_congestion the router stops with an error on any overflow, so detailed routing
# starts only from routes without overflow.
global_route \
    -congestion_iterations 100 \
    -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion.rpt \
    -verbose

# Slew and load repair from the routed wires, with a margin for extraction; the limits are
# Liberty's (0.32 ns at SS).
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 10
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_antennas
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion_incremental.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Hold buffers, antenna fixes and fillers added here need their supply pins on the supply nets.
global_connect
save_stage 5_1_global_route
