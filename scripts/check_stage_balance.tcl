# Stage balance of the filter and gain pipeline: worst setup slack at SS of each stage's registers
source [file join [file dirname [info script]] check_common.tcl]
open_timed $::env(OWN_DB)
note clocks [expr {[info exists ::clock_tree_built] ? "propagated" : "ideal"}]

if {[info exists ::env(OWN_SPEF)] && $::env(OWN_SPEF) ne ""} {
    read_spef $::env(OWN_SPEF)
    note parasitics "read from $::env(OWN_SPEF)"
} else {
    estimate_parasitics -placement
    note parasitics "estimated from placement"
}

# stage registers by the leaf name of the flop
# The gain stage is the complex multiply in agc. Its output stage (gain_out_) and the applied
# gain that agc_gain holds for the ring (gain_i, gain_q, gain_shift) are other stages.
proc stage_of {name} {
    set path [split $name .]
    set leaf [lindex $path end]
    foreach prefix {mul_ acc_ rnd_} {
        if {[string match ${prefix}* $leaf]} {
            return $prefix
        }
    }
    if {[string match gain_* $leaf] && ![string match gain_out_* $leaf] && "u_agc_gain" ni $path} {
        return gain_
    }
    return ""
}

set stages {mul_ acc_ rnd_ gain_}
set data_pins [dict create]
foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] ne "D"} {
        continue
    }
    regsub {/[^/]+$} [get_full_name $pin] {} register
    set stage [stage_of $register]
    if {$stage ne ""} {
        dict lappend data_pins $stage $pin
    }
}

# worst slack of each stage
set worst [dict create]
foreach stage $stages {
    if {![dict exists $data_pins $stage]} {
        result 0 "$stage registers" "no flop named ${stage}* in the database"
        continue
    }
    set pins [dict get $data_pins $stage]
    set path [lindex [find_timing_paths -to $pins -path_delay max] 0]
    if {$path eq ""} {
        result 0 "$stage timing" "no constrained path ends at its registers"
        continue
    }
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    dict set worst $stage $slack
    note $stage [format "%7.1f ps  %d registers, worst at %s" $slack [llength $pins] $endpoint]
}

# spread, limit from the specification
set limit 150.0
if {[dict size $worst] < 2} {
    result 0 "stage spread" "fewer than two stages found"
} else {
    set order [lsort -real -stride 2 -index 1 $worst]
    lassign [lrange $order 0 1] low low_slack
    lassign [lrange $order end-1 end] high high_slack
    set spread [expr {$high_slack - $low_slack}]
    result [expr {$spread <= $limit}] "stage spread" \
        [format "%.1f ps from %s to %s over %s (limit %.0f ps)" $spread $low $high [join [dict keys $worst] {, }] $limit]
}

finish check_stage_balance
