# Scan chains stitched by placement
source [file join [file dirname [info script]] stage.tcl]
open_stage 3_2_clone

source [file join [file dirname [info script]] clusters.tcl]
set block [ord::get_db_block]
set core_chains 15
set ring_chain 15
set band_height [expr {6 * [[find_site $::env(PLACE_SITE)] getHeight]}]

# Clock port behind a clock net, through clock gates and buffers.
proc clock_port {net} {
    global clock_ports
    set name [$net getName]
    if {[info exists clock_ports($name)]} {
        return $clock_ports($name)
    }
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
        set clock_ports($name) [[lindex $ports 0] getName]
        return $clock_ports($name)
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set clock_ports($name) [clock_port [[$driver findITerm CLK] getNet]]
        } elseif {[string match BUF* $master]} {
            set clock_ports($name) [clock_port [[$driver findITerm A] getNet]]
        } else {
            error "clock net $name is driven by [$driver getName] ($master)"
        }
        return $clock_ports($name)
    }
    error "clock net $name has no driver"
}

# Flops in the order of a walk over their locations. The walk goes north over the west half and
# comes back south over the east half, so that both ends of a chain lie near the scan pins on the
# south edge. Each half is swept in bands of six rows, east and west in turn.
proc walk {points} {
    set sorted [lsort -integer -index 1 $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [sweep [lrange $sorted 0 $half-1] -increasing] [sweep [lrange $sorted $half end] -decreasing]]
}

proc sweep {points order} {
    global band_height
    set keyed [lmap point $points {
        lassign $point inst x y
        set band [expr {$y / $band_height}]
        list $inst $band [expr {$band % 2 ? -$x : $x}]
    }]
    set keyed [lsort -integer -index 2 $keyed]
    return [lmap entry [lsort -integer $order -index 1 $keyed] {lindex $entry 0}]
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

# scan flops by clock
set flops [dict create clk {} ring_clk {}]
set first_stages 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $clock]} {
        error "[$inst getName] is clocked from $clock"
    }
    dict lappend flops $clock [list $inst {*}[centre $inst]]
    if {[first_stage $inst]} {
        incr first_stages
    }
}
if {$first_stages == 0} {
    error "no synchronizer first stage found by name"
}
puts "synchronizer first stages: $first_stages"

# Chains 0 to 14 take slices of the clk domain from west to east, of equal length to one flop.
set points [lsort -integer -index 1 [dict get $flops clk]]
set total [llength $points]
set chains {}
set start 0
for {set index 0} {$index < $core_chains} {incr index} {
    set length [expr {$total / $core_chains + ($index < $total % $core_chains)}]
    lappend chains [walk [lrange $points $start [expr {$start + $length - 1}]]]
    incr start $length
}
lappend chains [walk [dict get $flops ring_clk]]
set chains [lmap chain $chains {end_off_synchronizer $chain}]

# stitching
# SI of each flop moves from its own QN to the QN of the flop before it. The RTL ties scan_out low,
# and that tie cell goes before the port takes the last QN.
proc stitch {index chain} {
    global block
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach flop $chain {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set net [[$flop findITerm QN] getNet]
    }

    set port [$block findBTerm "scan_out\[$index\]"]
    set tie_net [$port getNet]
    foreach iterm [$tie_net getITerms] {
        set tie [$iterm getInst]
        if {![string match TIE* [[$tie getMaster] getName]]} {
            error "scan_out\[$index\] is driven by [$tie getName], not a tie cell"
        }
        odb::dbInst_destroy $tie
    }
    $port disconnect
    odb::dbNet_destroy $tie_net
    $port connect $net
}

# wire estimate of a chain, from its scan_in pin to its scan_out pin
proc box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc chain_wire {index chain} {
    global block
    set points [list [box_centre [[$block findBTerm "scan_in\[$index\]"] getBBox]]]
    foreach flop $chain {
        lappend points [centre $flop]
    }
    lappend points [box_centre [[$block findBTerm "scan_out\[$index\]"] getBBox]]
    set length 0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        incr length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    return $length
}

set dbu [$block getDbUnitsPerMicron]
set listing [open $::env(RESULTS_DIR)/3_3_stitch.chains w]
puts $listing "# chain clock length first last"
puts [format "%5s  %-8s  %6s  %9s  %s" chain clock flops "wire (um)" "last flop"]
set index 0
foreach chain $chains {
    stitch $index $chain
    set clock [expr {$index == $ring_chain ? "ring_clk" : "clk"}]
    set first [[lindex $chain 0] getName]
    set last [[lindex $chain end] getName]
    puts $listing "$index $clock [llength $chain] $first $last"
    puts [format "%5d  %-8s  %6d  %9.0f  %s" $index $clock [llength $chain] \
        [expr {double([chain_wire $index $chain]) / $dbu}] $last]
    incr index
}
close $listing

save_stage 3_3_stitch
