# Scan chains restitched along the clock tree; cts.tcl sources this before hold repair
set block [ord::get_db_block]
set core_chains 15
set ring_chain 15

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc port_centre {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock tree above the scan flops
# Each net is linked to the net on the input of its driver, a clock buffer or gate, up to the port.
set parent [dict create]
set children [dict create]
set leaf_flops [dict create]
set roots [dict create]
set subtree_sums [dict create]
set flop_count 0

proc climb {net} {
    global parent children roots
    set name [$net getName]
    while {![dict exists $parent $name]} {
        if {[llength [$net getBTerms]] > 0} {
            dict set parent $name ""
            dict set roots $name [[lindex [$net getBTerms] 0] getName]
            return
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "clock net $name has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "clock net $name is driven by [$inst getName] ($master)"
        }
        dict set parent $name [$net getName]
        dict lappend children [$net getName] $name
        set name [$net getName]
    }
}

foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    climb $leaf
    set point [centre $inst]
    dict lappend leaf_flops [$leaf getName] [list $inst {*}$point]
    incr flop_count

    # flop count and coordinate sums of every subtree, for its centre
    set name [$leaf getName]
    while {$name ne ""} {
        if {![dict exists $subtree_sums $name]} {
            dict set subtree_sums $name {0 0 0}
        }
        lassign [dict get $subtree_sums $name] count x y
        dict set subtree_sums $name [list [incr count] [expr {$x + [lindex $point 0]}] [expr {$y + [lindex $point 1]}]]
        set name [dict get $parent $name]
    }
}

proc subtree_centre {name} {
    global subtree_sums
    lassign [dict get $subtree_sums $name] count x y
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# leaf order
# A link between two leaf nets is a hold check whose derates on both branches below their common
# net count against it, up to about 30 ps at FF when that net is near the root. So we walk the tree
# depth first, taking next the branch whose flops lie nearest the last leaf: the flops of a leaf
# follow each other, and the next leaf is a near relative. A net that clocks flops and also feeds
# further buffers or gates is visited before its branches.
proc visit {name} {
    global children leaf_flops leaf_order position
    if {[dict exists $leaf_flops $name]} {
        lappend leaf_order $name
        set position [subtree_centre $name]
    }
    set pending {}
    if {[dict exists $children $name]} {
        set pending [dict get $children $name]
    }
    while {[llength $pending] > 0} {
        set nearest 0
        set nearest_distance ""
        set index 0
        foreach branch $pending {
            set gap [distance $position [subtree_centre $branch]]
            if {$nearest_distance eq "" || $gap < $nearest_distance} {
                set nearest $index
                set nearest_distance $gap
            }
            incr index
        }
        set branch [lindex $pending $nearest]
        set pending [lreplace $pending $nearest $nearest]
        visit $branch
    }
}

# Path through the flops of one leaf from a start point towards a target point: nearest neighbour
# first, then 2-opt moves until none shortens it.
proc leaf_path {start flops target} {
    set path {}
    set point $start
    while {[llength $flops] > 0} {
        set nearest 0
        set nearest_distance ""
        set index 0
        foreach flop $flops {
            set gap [distance $point [lrange $flop 1 2]]
            if {$nearest_distance eq "" || $gap < $nearest_distance} {
                set nearest $index
                set nearest_distance $gap
            }
            incr index
        }
        lappend path [lindex $flops $nearest]
        set point [lrange [lindex $flops $nearest] 1 2]
        set flops [lreplace $flops $nearest $nearest]
    }

    set points [list $start {*}[lmap flop $path {lrange $flop 1 2}] $target]
    set last [expr {[llength $points] - 2}]
    set improved 1
    while {$improved} {
        set improved 0
        for {set i 1} {$i < $last} {incr i} {
            for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
                set before [lindex $points $i-1]
                set first [lindex $points $i]
                set second [lindex $points $j]
                set after [lindex $points $j+1]
                if {[distance $before $second] + [distance $first $after] < [distance $before $first] + [distance $second $after]} {
                    set points [lreplace $points $i $j {*}[lreverse [lrange $points $i $j]]]
                    set path [lreplace $path $i-1 $j-1 {*}[lreverse [lrange $path $i-1 $j-1]]]
                    set improved 1
                }
            }
        }
    }
    return [lmap flop $path {lindex $flop 0}]
}

# Flops of a clock, leaf after leaf in tree order, from a start point to an end point.
proc tree_walk {root start end} {
    global leaf_flops leaf_order position
    set leaf_order {}
    set position $start
    visit $root
    set walk {}
    set point $start
    foreach leaf $leaf_order next [lrange $leaf_order 1 end] {
        set target [expr {$next eq "" ? $end : [subtree_centre $next]}]
        set path [leaf_path $point [dict get $leaf_flops $leaf] $target]
        lappend walk {*}$path
        set point [centre [lindex $path end]]
    }
    return $walk
}

# A chain must not end on a synchronizer's first stage, because that stage would then drive a port
# beside its second stage, and the crossing check rejects it. The last other flop moves to the end.
proc first_stage {inst} {
    return [string match {*.sync_meta$*} [$inst getName]]
}

proc end_off_synchronizer {chain} {
    set index [expr {[llength $chain] - 1}]
    while {[first_stage [lindex $chain $index]]} {
        incr index -1
    }
    return [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
}

# chains
# Chains 0 to 14 are equal slices of one walk over the clk tree, so only the cuts split a leaf.
set core_root ""
set ring_root ""
dict for {name port} $roots {
    switch $port {
        clk {set core_root $name}
        ring_clk {set ring_root $name}
        default {error "scan flops are clocked from port $port"}
    }
}
set walk [tree_walk $core_root [port_centre {scan_in[0]}] [port_centre "scan_out\[[expr {$core_chains - 1}]\]"]]
set total [llength $walk]
set cuts {}
set start 0
for {set index 0} {$index < $core_chains} {incr index} {
    lappend cuts $start
    incr start [expr {$total / $core_chains + ($index < $total % $core_chains)}]
}

# chain ends near the port registers' clock
# The flops on either side of a cut are port registers of scan_out and scan_in, which sign-off
# holds within 50 ps of the mean clock arrival of all port registers; in r07 two chain ends in
# queue 2 were 62 ps late. Each cut moves to the nearest place where both flops lie within
# end_tolerance of that mean, or else to the best place, by at most cut_shift flops (4% of a
# chain). The clock stage gives the arrivals and the port registers, so a run of this script on
# its own keeps the even cuts.
set cut_shift 48
set end_tolerance 20
if {[info exists ::port_interface] && [llength [info procs clock_arrival]] > 0} {
    set total_arrival 0
    set count 0
    dict for {name interface} $::port_interface {
        set inst [$block findInst $name]
        if {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} {
            set total_arrival [expr {$total_arrival + [clock_arrival [timer_pin $inst CLK]]}]
            incr count
        }
    }
    set port_mean [expr {$total_arrival / $count}]
    proc end_gap {flop} {
        return [expr {abs([clock_arrival [timer_pin $flop CLK]] - $::port_mean)}]
    }
    set shifts 0
    for {set step 1} {$step <= $cut_shift} {incr step} {
        lappend shifts -$step $step
    }
    for {set index 1} {$index < $core_chains} {incr index} {
        set even [lindex $cuts $index]
        set best_gap ""
        foreach shift $shifts {
            set cut [expr {$even + $shift}]
            set gap [expr {max([end_gap [lindex $walk $cut-1]], [end_gap [lindex $walk $cut]])}]
            if {$best_gap eq "" || $gap < $best_gap} {
                set best $cut
                set best_gap $gap
            }
            if {$gap <= $end_tolerance} {
                break
            }
        }
        lset cuts $index $best
    }
    puts [format "port registers' mean clock arrival %.1f ps; chain ends from the mean: %s" $port_mean \
        [join [lmap cut [lrange $cuts 1 end] {format "%.0f/%.0f" [end_gap [lindex $walk $cut-1]] [end_gap [lindex $walk $cut]]}]]]
}
set chains {}
foreach start $cuts end [concat [lrange $cuts 1 end] $total] {
    lappend chains [lrange $walk $start [expr {$end - 1}]]
}
lappend chains [tree_walk $ring_root [port_centre "scan_in\[$ring_chain\]"] [port_centre "scan_out\[$ring_chain\]"]]
set chains [lmap chain $chains {end_off_synchronizer $chain}]

# present chain ends
# scan_in reaches the first SI through its port buffer, and the last QN reaches scan_out through
# the output port buffer. Buffers that repair put on a QN net for its other loads stay with those
# loads, so the pin that moves is the first one past them that serves the chain alone.
proc single_load {net} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    return [expr {[llength $loads] == 1 && [llength [$net getBTerms]] == 0 ? [lindex $loads 0] : ""}]
}

proc chain_head {index} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
    while {1} {
        set load [single_load $net]
        if {$load eq "" || [[$load getMTerm] getName] eq "SI"} {
            return $net
        }
        set net [[[$load getInst] findITerm Y] getNet]
    }
}

proc chain_tail {index} {
    set pin [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
    set net [$pin getNet]
    while {1} {
        set inst [[$net getFirstOutput] getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return $pin
        }
        set input [$inst findITerm A]
        if {[single_load [$input getNet]] eq ""} {
            return $input
        }
        set pin $input
        set net [$input getNet]
    }
}

# scan wire from scan_in to scan_out, centre to centre
proc chain_wire {index chain} {
    set points [list [port_centre "scan_in\[$index\]"]]
    foreach flop $chain {
        lappend points [centre $flop]
    }
    lappend points [port_centre "scan_out\[$index\]"]
    set length 0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        incr length [distance $from $to]
    }
    return $length
}

# The next SI pin on a net, or the scan_out port, through buffers.
proc next_in_chain {net} {
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {[llength [$net getBTerms]] > 0 && [[lindex [$net getBTerms] 0] getIoType] eq "OUTPUT"} {
            return ""
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
                return [$iterm getInst]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return ""
}

proc present_chain {index} {
    set chain {}
    set flop [next_in_chain [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]]
    while {$flop ne "" && [llength $chain] <= $::flop_count} {
        lappend chain $flop
        set flop [next_in_chain [[$flop findITerm QN] getNet]]
    }
    return $chain
}

set wire_before 0
set heads {}
set tails {}
for {set index 0} {$index <= $ring_chain} {incr index} {
    incr wire_before [chain_wire $index [present_chain $index]]
    lappend heads [chain_head $index]
    lappend tails [chain_tail $index]
}

# stitching
# Every SI moves to the QN net of the flop before it, the first to the head net, and the pin
# towards scan_out to the last QN. The output port buffer is placed on the last flop, so that the
# wire to the port hangs on the buffer and not on a functional net; legalization moves it aside.
set old_nets {}
foreach chain $chains {
    foreach flop $chain {
        set scan_input [$flop findITerm SI]
        lappend old_nets [$scan_input getNet]
        $scan_input disconnect
    }
}

set dbu [$block getDbUnitsPerMicron]
set listing [open $::env(RESULTS_DIR)/4_1_cts.chains w]
puts $listing "# chain clock length first last"
puts [format "%5s  %-8s  %6s  %9s  %5s  %s" chain clock flops "wire (um)" leaves "last flop"]
set wire_after 0
set index 0
foreach chain $chains head $heads tail $tails {
    set net $head
    set leaves {}
    foreach flop $chain {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
        lappend leaves [[[$flop findITerm CLK] getNet] getName]
    }
    $tail disconnect
    $tail connect $net
    if {$tail ne [$block findBTerm "scan_out\[$index\]"]} {
        [$tail getInst] setLocation {*}[[lindex $chain end] getLocation]
        [$tail getInst] setPlacementStatus PLACED
    }

    set clock [expr {$index == $ring_chain ? "ring_clk" : "clk"}]
    set wire [chain_wire $index $chain]
    incr wire_after $wire
    puts $listing "$index $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
    puts [format "%5d  %-8s  %6d  %9.0f  %5d  %s" $index $clock [llength $chain] \
        [expr {double($wire) / $dbu}] [llength [lsort -unique $leaves]] [[lindex $chain end] getName]]
    incr index
}
close $listing

# Repair put buffers on some scan links; those left without loads go.
set removed 0
set pending [lsort -unique $old_nets]
while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] > 0} {
        continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    lappend pending [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
}

# every flop once in its chain, every chain from its scan_in to its scan_out
set chained {}
for {set index 0} {$index <= $ring_chain} {incr index} {
    set found [present_chain $index]
    if {$found ne [lindex $chains $index]} {
        error "chain $index does not trace as stitched"
    }
    if {[[lindex $tails $index] getNet] ne [[[lindex $found end] findITerm QN] getNet]} {
        error "chain $index does not reach scan_out\[$index\]"
    }
    lappend chained {*}$found
}
if {[llength [lsort -unique $chained]] != $flop_count} {
    error "[llength [lsort -unique $chained]] of $flop_count scan flops are chained"
}
puts [format "scan wire %.0f um before, %.0f um after; %d link buffers removed" \
    [expr {double($wire_before) / $dbu}] [expr {double($wire_after) / $dbu}] $removed]

estimate_parasitics -placement
