# Global routing on M2 to M7 (clocks M4 to M7), with timing from the routes and a last repair
source [file join [file dirname [info script]] stage.tcl]
open_stage 4_1_cts

# Less of M2 and M3 for the router's estimate moves wires up to the nearly empty M4 to M7, where
# detailed routing finds room; with the platform's 0.25 on every layer r07 used 30% of M2 and M3
# and 1% of M7, and its detailed routing spent 2.5 hours on spacing misses on M2 and M3.
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}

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
# The kit's delay cells (HB1xp67 to HB4xp67) give several buffers' delay in one cell; the
# platform's *xp* bar keeps them out of every other repair.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
# Hold buffers load the nets they hang on, so slew is repaired again after them; in r07 a weak
# gate from the SRAM read data to queue 0's entry registers ended 6 ps over the limit.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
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
