# Timing at placement: slow corner, flow constraints, parasitics estimated from placement
source [file join [file dirname [info script]] stage.tcl]
open_stage 3_5_detail_place

estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_place_timing.rpt
set channel [open $report w]

# Register or port name with bit and stream indices folded, so that a bus and its copies form one group.
proc path_group {pin} {
    set name [get_full_name $pin]
    regsub {/[^/]+$} $name {} name
    regsub {\$.*$} $name {} name
    regsub -all {\\?\[[0-9]+\\?\]} $name {[*]} name
    regsub -all {_clone[0-9]+} $name {} name
    return $name
}

# Path objects die at the next timing search, so names and slacks are taken out first.
set worst [dict create]
set failing 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$slack < 0} {
        incr failing
    }
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set key [list [path_group $start] [path_group $end]]
    if {![dict exists $worst $key]} {
        dict set worst $key [list $slack [get_full_name $start] [get_full_name $end]]
    }
}

# summary
puts $channel "uplink_dfe timing at placement, slow corner (WC libraries), flow constraints"
puts $channel [format "worst setup slack  %8.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $channel [format "setup TNS          %8.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $channel [format "worst hold slack   %8.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $channel "failing setup endpoints: $failing"

# cells by threshold voltage, SRAMs and physical cells left out
set counts [dict create L 0 R 0 SL 0]
set cells 0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
        dict incr counts $vt
    }
}
puts $channel [format "standard cells %d: LVT %d, RVT %d, SLVT %d (%.1f%%)" $cells \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] \
    [expr {100.0 * [dict get $counts SL] / $cells}]]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
puts $channel [format "standard cell area %.0f um2" [expr {$cell_area / ($dbu * $dbu)}]]

# worst paths by start and end group
puts $channel "\nworst setup path of each start and end group (the 40 worst groups)"
puts $channel [format "%9s  %-60s  %s" slack start end]
set shown [lrange [dict keys $worst] 0 39]
foreach key $shown {
    puts $channel [format "%9.1f  %-60s  %s" [lindex [dict get $worst $key] 0] {*}$key]
}

# worst slack by unit of the endpoint
set unit_worst [dict create]
dict for {key value} $worst {
    set parts [split [lindex $key 1] .]
    set unit [lindex $parts 0]
    if {[string match g_* $unit]} {
        set unit [join [lrange $parts 0 1] .]
    }
    if {![dict exists $unit_worst $unit]} {
        dict set unit_worst $unit [lindex $value 0]
    }
}
puts $channel "\nworst setup slack by unit of the endpoint"
dict for {unit slack} $unit_worst {
    puts $channel [format "%9.1f  %s" $slack $unit]
}
close $channel

# full reports of those paths
foreach key $shown {
    lassign [dict get $worst $key] slack start end
    report_checks -path_delay max -through $start -through $end \
        -fields {fanout cap slew} -digits 1 >> $report
}

# Cycle 0 from the DDC valid and the symbol strobe into the per-stream registers
report_checks -path_delay max -from [get_ports {ddc_valid sym_strobe}] -group_path_count 4 -digits 1 >> $report

# pipeline stages on the DDC to FFT path, worst setup slack at each
set channel [open $report a]
puts $channel "\nworst setup slack by pipeline stage (register prefix)"
foreach prefix {ddc_q pre_ coef_ mul_ acc_ sum_ rnd_ gain_ gain_out_ fft_q} {
    set registers [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*" "*.${prefix}*"]
    set pins [get_pins -quiet -of_objects $registers -filter "direction == input"]
    if {[llength $pins] == 0} {
        puts $channel [format "%-10s  no registers" $prefix]
        continue
    }
    set slack [get_property [lindex [find_timing_paths -to $pins -path_delay max] 0] slack]
    puts $channel [format "%-10s  %8.1f ps" $prefix $slack]
}
close $channel

puts [exec head -30 $report]
