# Clock trees: one for clk from its south pin, with the stream and SRAM column gates inside it, and
# one for ring_clk; then the SDC again with propagated clocks, hold and setup repair, legalization
source [file join [file dirname [info script]] stage.tcl]
open_stage 3_5_detail_place

repair_clock_inverters
clock_tree_synthesis \
    -buf_list $::env(CTS_BUF_LIST) \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -balance_levels \
    -repair_clock_nets
detailed_placement

# Port budgets count from the built tree from here on.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_latency -include_internal_latency

# hold at both corners, then setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
detailed_placement
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/4_1_check_placement.rpt

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# Hold buffers, antenna fixes and fillers added here need their supply pins on the supply nets.
global_connect
save_stage 4_1_cts
