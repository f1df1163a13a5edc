# ECO on the routed database: slew, hold and setup repaired against extracted wires, and only the
# changed nets routed again
source [file join [file dirname [info script]] stage.tcl]
open_stage 5_2_detail_route
set block [ord::get_db_block]

# extracted parasitics
# The extraction has one set of rules, and each corner reads it on its own, since one read_spef
# for all corners left the fast corner's hold off by several ps in an earlier flow.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_3_eco_extracted.spef
write_spef $spef
foreach corner $::env(STAGE_CORNERS) {
    read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Pins of every net, with the place of each instance, so that the nets that the repairs touch can
# be found afterwards.
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms [$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}
set before [net_pins]

set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100

# Only new and resized cells may move: the rest stay locked through legalization.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# The detailed router keeps the old wires of a net whose pins changed, so they are removed.
set changed 0
dict for {name terms} [net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr changed
    }
}
puts "nets changed by the ECO: $changed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_3_eco_congestion.rpt

set route_args [list \
    -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}

# timing from the new routes, extracted again
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(STAGE_CORNERS) {
    read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Buffers added here need their supply pins on the supply nets.
global_connect
save_stage 5_3_eco
