# Global placement, timing and routability driven, around the fixed SRAM columns
source [file join [file dirname [info script]] stage.tcl]
open_stage 2_6_scan

# Stop before placing anything that the constraints leave untimed.
require_constrained

# Synthesis buffered the high-fanout nets for its own timing estimate. Those buffers go, and the
# placer's trial buffering is not kept, so that the cloning step sees each register's whole fanout.
remove_buffers

set routability [expr {$::env(GPL_ROUTABILITY_DRIVEN) ? "-routability_driven" : ""}]
global_placement -timing_driven {*}$routability -density $::env(PLACE_DENSITY) \
    -keep_resize_below_overflow 0

# Cells are not on their rows yet, so the grid itself is checked at detailed placement.
require_supplies

save_stage 3_1_global_place
