# Repair at placement: port buffers, balanced fanout trees, slew, capacitance and fanout, then setup
source [file join [file dirname [info script]] stage.tcl]
open_stage 3_3_stitch

source [file join [file dirname [info script]] clusters.tcl]
set block [ord::get_db_block]
set max_loads $::env(CLONE_MAX_LOADS)

buffer_ports

# fanout trees
# repair_design meets the fanout limit with a chain of buffers, each driving the next and 23 loads,
# which costs a buffer delay for every 23 loads. Nets above the limit get a tree by location instead:
# a buffer at the centre of each cluster of loads, level by level until the driver is within the limit.
set buffer_master [[ord::get_db] findMaster $::env(FANOUT_BUFFER)]
set tree_buffers 0

proc build_tree {net} {
    global block buffer_master max_loads tree_buffers
    foreach group [clusters [loads $net]] {
        set buffer [odb::dbInst_create $block $buffer_master "fanout_tree_$tree_buffers"]
        set output [odb::dbNet_create $block "fanout_tree_net_$tree_buffers"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        foreach pin $group {
            $pin disconnect
            $pin connect $output
        }
        $buffer setLocation {*}[cluster_centre $group]
        $buffer setPlacementStatus PLACED
        incr tree_buffers
    }
    if {[llength [loads $net]] > $max_loads} {
        build_tree $net
    }
}

set wide_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [loads $net]] <= $max_loads} {
        continue
    }
    set clock 0
    foreach iterm [$net getITerms] {
        if {[$iterm getSigType] eq "CLOCK"} {
            set clock 1
        }
    }
    if {!$clock} {
        lappend wide_nets $net
    }
}
foreach net $wide_nets {
    build_tree $net
}
puts "fanout trees: $tree_buffers buffers on [llength $wide_nets] nets above $max_loads loads"

estimate_parasitics -placement
repair_design

# Setup repair from placed timing, so that the placement is judged on what the cells can do. It
# mostly swaps threshold voltages, so the report after detailed placement counts the SLVT share.
repair_timing -setup -repair_tns 100

global_connect
save_stage 3_4_repair
