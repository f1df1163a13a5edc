# Hand-off views of the final database for one corner: extracted parasitics, Liberty timing model,
# and once (at the slow corner) the netlist and the abstract LEF. Each corner runs in a session of
# its own, because with several corners loaded the fast model takes the slow clock-to-output times.
source [file join [file dirname [info script]] stage.tcl]
set corner $::env(VIEW_CORNER)
set ::env(LIB_FILES) $::env([string toupper $corner]_LIB_FILES)
open_stage 6_final

set views $::env(RESULTS_DIR)/views
file mkdir $views

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/uplink_dfe.spef
read_spef $views/uplink_dfe.spef

# The model counts from the port with no source latency and an ideal driver in place of the SDC's
# driving cell, so that the chip's own drivers and clock latency are not counted twice.
set_clock_latency -source 0 [all_clocks]
set_drive 0 [all_inputs]
write_timing_model $views/uplink_dfe_$corner.lib

if {$corner eq "slow"} {
    write_verilog $views/uplink_dfe.v
    write_abstract_lef -bloat_occupied_layers $views/uplink_dfe.lef
}
