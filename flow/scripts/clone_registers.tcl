# Register cloning: the loads of every register net above the fanout limit are split into clusters by
# location, and each cluster but the nearest gets its own copy of the register at its centre
source [file join [file dirname [info script]] stage.tcl]
open_stage 3_1_global_place

source [file join [file dirname [info script]] clusters.tcl]
set block [ord::get_db_block]
set max_loads $::env(CLONE_MAX_LOADS)

# Copy of an instance at a point, with the same nets on the given pins.
proc copy_inst {inst suffix point pins} {
    global block
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$suffix"]
    foreach pin $pins {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$copy findITerm $pin] connect $net
        }
    }
    $copy setLocation {*}$point
    $copy setPlacementStatus PLACED
    return $copy
}

# Clones the register (and the inverter behind it, if any) for every cluster of the net's loads
# except the one nearest the present driver.
proc clone_for_clusters {flop inverter net} {
    global block clone_count
    set driver [expr {$inverter eq "" ? $flop : $inverter}]
    set pins [lmap pin [loads $net] {expr {[$pin getInst] eq $flop ? [continue] : $pin}}]
    set groups [clusters $pins]
    lassign [centre $driver] driver_x driver_y
    set distances [lmap group $groups {
        lassign [cluster_centre $group] x y
        expr {abs($x - $driver_x) + abs($y - $driver_y)}
    }]
    set kept [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]

    set index 0
    foreach group $groups {
        incr index
        if {$index - 1 == $kept} {
            continue
        }
        set point [cluster_centre $group]
        set flop_copy [copy_inst $flop clone$index $point {D CLK SE}]
        set flop_output [odb::dbNet_create $block "[[[$flop findITerm QN] getNet] getName]_clone$index"]
        [$flop_copy findITerm QN] connect $flop_output
        [$flop_copy findITerm SI] connect $flop_output
        set output $flop_output
        if {$inverter ne ""} {
            set inverter_copy [copy_inst $inverter clone$index $point {}]
            set output [odb::dbNet_create $block "[$net getName]_clone$index"]
            [$inverter_copy findITerm A] connect $flop_output
            [$inverter_copy findITerm Y] connect $output
        }
        foreach pin $group {
            $pin disconnect
            $pin connect $output
        }
        incr clone_count
    }
}

# registers above the limit, directly or behind one inverter
set clone_count 0
set cloned_nets 0
set flops [lmap inst [$block getInsts] {
    expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
foreach flop $flops {
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL" || [$output getSigType] eq "CLOCK"} {
        continue
    }
    set direct [lmap pin [loads $output] {expr {[$pin getInst] eq $flop ? [continue] : $pin}}]
    if {[llength $direct] >= $max_loads} {
        clone_for_clusters $flop "" $output
        incr cloned_nets
        continue
    }
    foreach pin $direct {
        set inverter [$pin getInst]
        if {![string match INV* [[$inverter getMaster] getName]]} {
            continue
        }
        set inverted [[$inverter findITerm Y] getNet]
        if {$inverted ne "NULL" && [llength [loads $inverted]] > $max_loads} {
            clone_for_clusters $flop $inverter $inverted
            incr cloned_nets
        }
    }
}
puts "register cloning: $clone_count clones for $cloned_nets nets above $max_loads loads"

global_connect
detailed_placement
save_stage 3_2_clone
