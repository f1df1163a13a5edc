# Clock trees: clk from its pin through a tree of our own, with every register two cells below the
# branch level; ring_clk by TritonCTS; SRAM clocks moved ahead; then hold and setup repair
source [file join [file dirname [info script]] stage.tcl]
open_stage 3_5_detail_place
set block [ord::get_db_block]

# Location of an instance's centre, in database units.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# New buffer at a point, between a driving net and a new net of its own; returns the buffer.
proc add_buffer {name master from x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $from
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc mean_point {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 1]
        incr y [lindex $point 2]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Halves a list of {item x y} by count, along its longer side, until no part holds more than size
# items or spans more than span (half perimeter, database units).
proc split_count {points size {span ""}} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] <= $size && ($span eq "" || $width + $height <= $span || [llength $points] == 1)} {
        return [list $points]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_count [lrange $sorted 0 $half-1] $size $span] \
        [split_count [lrange $sorted $half end] $size $span]]
}

proc clock_input {inst} {
    return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

# A copy of a clock gate at a point, on the same enable and scan enable, with a clock output net of
# its own; returns the copy.
proc copy_gate {gate name master x y} {
    set block [ord::get_db_block]
    set copy [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    foreach pin {ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    return $copy
}

# The enable or scan enable pins of a gate and its copies get a buffer of their own where the gate's
# pin was, driving one buffer per group of twelve nearby pins, so that the source net keeps its load
# count and no net exceeds the fanout limit of 24.
proc fan_out_pins {pins name} {
    set block [ord::get_db_block]
    set first [lindex $pins 0]
    set source [$first getNet]
    lassign [centre [$first getInst]] x y
    foreach pin $pins {
        $pin disconnect
    }
    set top [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ENABLE_BUFFER)] $name]
    set top_net [odb::dbNet_create $block ${name}_net]
    [$top findITerm A] connect $source
    [$top findITerm Y] connect $top_net
    $top setLocation $x $y
    $top setPlacementStatus PLACED
    set points [lmap pin $pins {list $pin {*}[centre [$pin getInst]]}]
    set groups [split_count $points 12]
    if {[llength $groups] == 1} {
        foreach pin $pins {
            $pin connect $top_net
        }
        return
    }
    set part 0
    foreach group $groups {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ENABLE_BUFFER)] ${name}_$part]
        set net [odb::dbNet_create $block ${name}_${part}_net]
        [$buffer findITerm A] connect $top_net
        [$buffer findITerm Y] connect $net
        lassign [mean_point $group] gx gy
        $buffer setLocation $gx $gy
        $buffer setPlacementStatus PLACED
        foreach point $group {
            [lindex $point 0] connect $net
        }
        incr part
    }
}

# A buffer left driving nothing goes, and so does each one before it that then drives nothing.
proc remove_unloaded_buffers {net} {
    while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set buffer [[lindex [$net getITerms] 0] getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} {
            return
        }
        set input_net [[$buffer findITerm A] getNet]
        puts "removed [$buffer getName], which drove nothing"
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        set net $input_net
    }
}

repair_clock_inverters

set clk_net [[$block findBTerm clk] getNet]
set leaf_size $::env(CTS_LEAF_SINKS)
set leaf_span [expr {round($::env(CTS_LEAF_SPAN) * [$block getDbUnitsPerMicron])}]
set branch_size $::env(CTS_BRANCH_LOADS)
set branch_span [expr {round($::env(CTS_BRANCH_SPAN) * [$block getDbUnitsPerMicron])}]
set gate_size $::env(CTS_BRANCH_GATE_LOADS)

# Port registers: the first or last register behind a port of the clk domain, through logic only.
# They get leaves and branch nodes of their own per interface, so that the ECO can move them
# without moving other registers.
proc port_registers {net forward} {
    set registers {}
    set visited {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {$forward != [$iterm isInputSignal]} {
                continue
            }
            if {[$master isSequential] || [$master isBlock]} {
                lappend registers $inst
                continue
            }
            foreach other [$inst getITerms] {
                if {[$other getSigType] eq "SIGNAL" && $forward == [$other isOutputSignal]} {
                    lappend pending [$other getNet]
                }
            }
        }
    }
    return $registers
}

set port_interface [dict create]
foreach port [$block getBTerms] {
    set interface [lindex [split [$port getName] _] 0]
    if {$interface ni {ddc fft frm sym rst}} {
        continue
    }
    foreach register [port_registers [$port getNet] [expr {[$port getIoType] eq "INPUT"}]] {
        dict set port_interface [$register getName] $interface
    }
}

# Clock domains of clk
# The sinks of clk fall into domains by the gate ahead of them: clk itself, each stream gate and
# each clock gate that synthesis made, inside a stream or not. The SRAM column gates are left out
# here and join the tree once it is built.
set stream_gates {}
set sram_gates {}
set synthesized_gates {}
foreach iterm [$clk_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    if {[string match {g_stream?*?.u_stream_gate.u_icg} [$inst getName]]} {
        lappend stream_gates $inst
    } elseif {[string match {g_queue?*?.u_reorder_queue.u_sram_gate.u_icg} [$inst getName]]} {
        lappend sram_gates $inst
    } else {
        lappend synthesized_gates $inst
    }
}
foreach gate $stream_gates {
    foreach iterm [[output_net $gate] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
            lappend synthesized_gates $inst
        }
    }
}

# Registers of a net, as {clock pin x y}, grouped by port interface or "core"
proc register_groups {net} {
    set groups [dict create]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$iterm isOutputSignal] || ![$master isSequential] || [string match ICG* [$master getName]]
                || [$master isBlock]} {
            continue
        }
        set group core
        if {[dict exists $::port_interface [$inst getName]]} {
            set group [dict get $::port_interface [$inst getName]]
        }
        dict lappend groups $group [list $iterm {*}[centre $inst]]
    }
    # A port group of a third of a leaf or less joins the other registers, since a leaf and a
    # branch node of its own would be lightly loaded and early (a single strobe register 36 ps
    # ahead of its tap at SS).
    dict for {group members} $groups {
        if {$group ne "core" && [llength $members] <= $::env(CTS_LEAF_SINKS) / 3} {
            dict lappend groups core {*}$members
            dict unset groups $group
        }
    }
    return $groups
}

# Leaf level
# Every register hangs on a leaf driver that drives at most CTS_LEAF_SINKS registers near it, a
# buffer or a gate that synthesis made. A gate inside a stream is copied to the leaves, each copy
# on the gate's enable, since its stream's gate takes the branch level. A gate on clk with more
# registers than a leaf holds goes up to the branch level instead and drives leaf buffers, so
# that the buffers below it stop with its enable and only a few copies of it run on every edge.
# Each leaf driver is recorded with its domain, clk or a stream gate, and its group.
set leaves {}
set branch_nodes {}
set leaf_buffers 0

# A leaf of up to a third of CTS_LEAF_SINKS registers takes the first master of the list, up to two
# thirds the second, and a full leaf the third, so that small leaves are about as slow as full ones.
proc leaf_master {masters cluster} {
    set tier [expr {(3 * [llength $cluster] - 1) / $::env(CTS_LEAF_SINKS)}]
    return [lindex $masters [expr {min($tier, [llength $masters] - 1)}]]
}

# Leaf buffers for the registers of a net, in clusters; returns {buffer group} of each.
proc add_leaf_buffers {net} {
    set made {}
    dict for {group registers} [register_groups $net] {
        foreach cluster [split_count $registers $::leaf_size $::leaf_span] {
            lassign [mean_point $cluster] x y
            set driver [add_buffer clk_tree_1_[incr ::leaf_buffers] [leaf_master $::env(CTS_LEAF_BUFFERS) $cluster] \
                $net $x $y]
            [clock_input $driver] disconnect
            foreach point $cluster {
                set iterm [lindex $point 0]
                $iterm disconnect
                $iterm connect [output_net $driver]
            }
            lappend made [list $driver $group]
        }
    }
    return $made
}

set leaf_count 0
set raised_count 0
foreach gate $synthesized_gates {
    set domain [[[$gate findITerm CLK] getNet] getFirstOutput]
    set domain [expr {$domain eq "NULL" ? "clk" : [[$domain getInst] getName]}]
    set net [output_net $gate]
    set registers 0
    dict for {group members} [register_groups $net] {
        incr registers [llength $members]
    }
    if {$registers == 0} {
        error "[$gate getName] gates no register"
    }
    [clock_input $gate] disconnect
    set copies [list $gate]

    if {$domain eq "clk" && $registers > $leaf_size} {
        set points [lmap made [add_leaf_buffers $net] {
            set buffer [lindex $made 0]
            list [clock_input $buffer] {*}[centre $buffer]
        }]
        set part 0
        foreach cluster [split_count $points $gate_size $branch_span] {
            lassign [mean_point $cluster] x y
            if {$part == 0} {
                set driver $gate
                $driver swapMaster [[ord::get_db] findMaster $::env(CTS_BRANCH_GATE)]
                $driver setLocation $x $y
            } else {
                set driver [copy_gate $gate "[$gate getName]_branch$part" $::env(CTS_BRANCH_GATE) $x $y]
                lappend copies $driver
            }
            foreach point $cluster {
                set iterm [lindex $point 0]
                $iterm disconnect
                $iterm connect [output_net $driver]
            }
            lappend branch_nodes $driver
            incr part
        }
        incr raised_count $part
    } else {
        set part 0
        dict for {group members} [register_groups $net] {
            foreach cluster [split_count $members $leaf_size $leaf_span] {
                lassign [mean_point $cluster] x y
                set master [leaf_master $::env(CTS_LEAF_GATES) $cluster]
                if {$part == 0} {
                    set driver $gate
                    $driver swapMaster [[ord::get_db] findMaster $master]
                    $driver setLocation $x $y
                } else {
                    set driver [copy_gate $gate "[$gate getName]_leaf$part" $master $x $y]
                    lappend copies $driver
                    foreach point $cluster {
                        set iterm [lindex $point 0]
                        $iterm disconnect
                        $iterm connect [output_net $driver]
                    }
                }
                lappend leaves [list $driver $domain $group]
                incr part
            }
        }
        incr leaf_count $part
    }
    if {[llength $copies] > 1} {
        fan_out_pins [lmap copy $copies {$copy findITerm ENA}] "[$gate getName]_enable"
        fan_out_pins [lmap copy $copies {$copy findITerm SE}] "[$gate getName]_scan_enable"
    }
}
puts "synthesized clock gates: [llength $synthesized_gates], as $leaf_count leaf gates and $raised_count branch gates"

foreach domain [concat clk $stream_gates] {
    set net [expr {$domain eq "clk" ? $clk_net : [output_net $domain]}]
    set domain_name [expr {$domain eq "clk" ? "clk" : [$domain getName]}]
    foreach made [add_leaf_buffers $net] {
        lappend leaves [list [lindex $made 0] $domain_name [lindex $made 1]]
    }
}
puts "leaf buffers: $leaf_buffers"

# Branch level
# The leaf drivers of each stream are driven by copies of the stream's gate, each over at most
# CTS_BRANCH_GATE_LOADS leaf drivers near it, and the ungated leaf drivers by buffers over at most
# CTS_BRANCH_LOADS, with port
# interfaces kept apart. Every register is therefore two cells below the branch level, whatever
# gates it has.
set branch_buffers 0
foreach gate $stream_gates {
    set gate_leaves($gate) {}
}
set ungated_leaves [dict create]
foreach leaf $leaves {
    lassign $leaf driver domain group
    set point [list [clock_input $driver] {*}[centre $driver]]
    if {$domain eq "clk"} {
        dict lappend ungated_leaves $group $point
    } else {
        lappend gate_leaves([[ord::get_db_block] findInst $domain]) $point
    }
}
foreach gate $stream_gates {
    set net [output_net $gate]
    [clock_input $gate] disconnect
    set part 0
    foreach cluster [split_count $gate_leaves($gate) $gate_size $branch_span] {
        lassign [mean_point $cluster] x y
        if {$part == 0} {
            set driver $gate
            $driver swapMaster [[ord::get_db] findMaster $::env(CTS_BRANCH_GATE)]
            $driver setLocation $x $y
            set copies [list $gate]
        } else {
            set driver [copy_gate $gate "[$gate getName]_branch$part" $::env(CTS_BRANCH_GATE) $x $y]
            lappend copies $driver
        }
        foreach point $cluster {
            set iterm [lindex $point 0]
            $iterm disconnect
            $iterm connect [output_net $driver]
        }
        lappend branch_nodes $driver
        incr part
    }
    # The gate's old output net keeps its name on the first copy, where the RTL's clock name lives.
    fan_out_pins [lmap copy $copies {$copy findITerm ENA}] "[$gate getName]_enable"
    fan_out_pins [lmap copy $copies {$copy findITerm SE}] "[$gate getName]_scan_enable"
    puts "[$gate getName]: [llength $gate_leaves($gate)] leaf drivers under $part gates"
}
dict for {group points} $ungated_leaves {
    foreach cluster [split_count $points $branch_size $branch_span] {
        lassign [mean_point $cluster] x y
        set driver [add_buffer clk_tree_2_[incr branch_buffers] $::env(CTS_BRANCH_BUFFER) $clk_net $x $y]
        [clock_input $driver] disconnect
        foreach point $cluster {
            set iterm [lindex $point 0]
            $iterm connect [output_net $driver]
        }
        lappend branch_nodes $driver
    }
}
puts "branch level: [llength $branch_nodes] drivers, $branch_buffers of them buffers"

# Trunk
# An H-tree over the core carries the clock from the pin to taps spread evenly over it. Each
# level splits every box of the level above in two along each side, or along its longer side
# where CTS_TRUNK_SPLITS says 2, and puts a buffer at the centre of each new box, so the children
# of a buffer lie at equal distances from it. Each branch node hangs on the tap of the box that
# holds it, and taps and buffers left without loads are removed.
set core [$block getCoreArea]
set boxes [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
set top [add_buffer clk_tree_top $::env(CTS_TRUNK_BUFFER) $clk_net \
    [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
[clock_input $top] disconnect
set drivers [list $top]
set level 0
foreach split $::env(CTS_TRUNK_SPLITS) {
    incr level
    set next_boxes {}
    set next_drivers {}
    foreach box $boxes driver $drivers {
        lassign $box x0 y0 x1 y1
        set xm [expr {($x0 + $x1) / 2}]
        set ym [expr {($y0 + $y1) / 2}]
        if {$split == 4} {
            set parts [list [list $x0 $y0 $xm $ym] [list $xm $y0 $x1 $ym] [list $x0 $ym $xm $y1] [list $xm $ym $x1 $y1]]
        } elseif {$x1 - $x0 >= $y1 - $y0} {
            set parts [list [list $x0 $y0 $xm $y1] [list $xm $y0 $x1 $y1]]
        } else {
            set parts [list [list $x0 $y0 $x1 $ym] [list $x0 $ym $x1 $y1]]
        }
        foreach part $parts {
            lassign $part px0 py0 px1 py1
            set buffer [add_buffer clk_tree_h${level}_[llength $next_drivers] $::env(CTS_TRUNK_BUFFER) \
                [output_net $driver] [expr {($px0 + $px1) / 2}] [expr {($py0 + $py1) / 2}]]
            lappend next_boxes $part
            lappend next_drivers $buffer
        }
    }
    set boxes $next_boxes
    set drivers $next_drivers
}
# A box with more than CTS_TAP_LOADS branch nodes gets one tap per group of them, each at its
# group's centre and driven by the same buffer, since 20 branch nodes over a box put 75 ps of
# slew on their clock pins at SS in r20's trial.
set trunk_nodes {}
foreach box $boxes tap $drivers {
    lassign $box x0 y0 x1 y1
    set members {}
    foreach node $branch_nodes {
        lassign [centre $node] x y
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            lappend members [list [clock_input $node] $x $y]
        }
    }
    if {[llength $members] == 0} {
        remove_unloaded_buffers [output_net $tap]
        continue
    }
    set groups [split_count $members $::env(CTS_TAP_LOADS)]
    set part 0
    foreach group $groups {
        if {$part == 0} {
            set driver $tap
        } else {
            set driver [add_buffer "[$tap getName]_$part" $::env(CTS_TRUNK_BUFFER) [[clock_input $tap] getNet] 0 0]
        }
        if {[llength $groups] > 1} {
            $driver setLocation {*}[mean_point $group]
        }
        foreach point $group {
            [lindex $point 0] connect [output_net $driver]
        }
        if {[llength $group] <= $::env(CTS_TAP_SMALL)} {
            $driver swapMaster [[ord::get_db] findMaster $::env(CTS_BRANCH_BUFFER)]
        }
        lappend trunk_nodes $driver
        incr part
    }
}
foreach node $branch_nodes {
    if {[[clock_input $node] getNet] eq "NULL"} {
        error "[$node getName] lies in no box of the trunk"
    }
}
puts "trunk: [llength $trunk_nodes] taps over [llength $branch_nodes] branch nodes"
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_buffer [add_buffer clk_tree_root $::env(CTS_TRUNK_BUFFER) $clk_net \
    [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$pin_box yMax] + 2000}]]
[clock_input $top] connect [output_net $root_buffer]
# SRAM column gates
# Each SRAM gets a gate of its own beside its clock pin, the column gate for word 0 and a copy of
# it for word 1, since one gate would drive 50 fF of pins 84 um apart. They hang on the nearest
# tap until they are moved ahead below.
set sram_gate_copies {}
foreach gate $sram_gates {
    $gate swapMaster [[ord::get_db] findMaster $::env(CTS_SRAM_GATE)]
    [$gate findITerm CLK] disconnect
    set copies {}
    foreach iterm [[output_net $gate] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set pin_box [$iterm getBBox]
        set x [expr {[$pin_box xMin] - 3000}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        if {[llength $copies] == 0} {
            $gate setLocation $x $y
            lappend copies $gate
        } else {
            set copy [copy_gate $gate "[$gate getName]_sram[llength $copies]" $::env(CTS_SRAM_GATE) $x $y]
            $iterm disconnect
            $iterm connect [output_net $copy]
            lappend copies $copy
        }
    }
    fan_out_pins [lmap copy $copies {$copy findITerm SE}] "[$gate getName]_scan_enable"
    foreach copy $copies {
        lassign [centre $copy] x y
        set nearest [lindex [lsort -real -index 1 [lmap node $trunk_nodes {
            lassign [centre $node] node_x node_y
            list $node [expr {abs($node_x - $x) + abs($node_y - $y)}]
        }]] 0 0]
        [$copy findITerm CLK] connect [output_net $nearest]
        lappend sram_gate_copies $copy
    }
}
detailed_placement

# ring_clk
# TritonCTS builds the small tree of the register ring alone.
clock_tree_synthesis \
    -clk_nets ring_clk \
    -buf_list $::env(CTS_BUF_LIST) \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
detailed_placement

# The timer's pin of an instance; database names escape the brackets of bus indices.
proc timer_pin {inst name} {
    return [get_pins [string map {\\ {}} [$inst getName]]/$name]
}

# Rise arrival of the clock at a pin in ps, the latest over the corners loaded.
proc clock_arrival {pin} {
    set latest ""
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set arrival [expr {[[$paths next] arrival] * 1e12}]
            if {$latest eq "" || $arrival > $latest} {
                set latest $arrival
            }
        }
        $paths finish
    }
    return $latest
}

# True when a clock buffer is fed from the clock port through buffers alone, with no clock gate
# on the way.
proc ungated {inst root} {
    while {true} {
        set net [[$inst findITerm A] getNet]
        if {[llength [$net getBTerms]] > 0} {
            return [expr {[[lindex [$net getBTerms] 0] getName] eq $root}]
        }
        set inst [[$net getFirstOutput] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return false
        }
    }
}

# Drivers of the free-running clk tree that can take one more load: instance, arrival and centre
# of each. TritonCTS names the delay buffers of every subtree after the clock, so a gated subtree's
# buffers end in _clk too, and only the walk back to the port tells them apart.
proc tree_drivers {root} {
    set drivers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(clk_tree_(h[23]|1_|2_)|clk_delay_)} [$inst getName]] && [ungated $inst $root]} {
            if {[llength [[[$inst findITerm Y] getNet] getITerms]] <= $::env(CTS_CLUSTER_SIZE)} {
                lappend drivers $inst [clock_arrival [timer_pin $inst Y]] [centre $inst]
            }
        }
    }
    return $drivers
}

# Free-running drivers within reach of a clock pin, nearest first by their arrival plus about 1 ps
# for every 2 um of wire from them against the target.
proc reach_candidates {iterm target drivers} {
    lassign [centre [$iterm getInst]] x y
    set ranked {}
    foreach {driver arrival point} $drivers {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$distance <= $::gate_reach} {
            lappend ranked [list $driver [expr {abs($arrival + $distance / 2000.0 - $target)}]]
        }
    }
    if {[llength $ranked] == 0} {
        error "no free-running clock driver within reach of [[$iterm getInst] getName]"
    }
    return [lmap item [lsort -real -index 1 $ranked] {lindex $item 0}]
}

# SRAMs on the clock net of a gate
proc gate_srams {gate} {
    set srams {}
    foreach iterm [[output_net $gate] getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            lappend srams [$iterm getInst]
        }
    }
    return $srams
}

proc sram_clock_arrival {gate} {
    set latest 0
    foreach sram [gate_srams $gate] {
        set latest [expr {max($latest, [clock_arrival [timer_pin $sram clk]])}]
    }
    return $latest
}

# Registers that drive the given nets through logic alone.
proc driving_registers {nets} {
    set registers {}
    set visited {}
    set pending $nets
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            lappend registers $inst
        } elseif {![[$inst getMaster] isBlock]} {
            foreach input [$inst getITerms] {
                if {[$input getIoType] eq "INPUT" && [$input getSigType] eq "SIGNAL"} {
                    lappend pending [$input getNet]
                }
            }
        }
    }
    return [lsort -unique $registers]
}

set ::clock_tree_built 1
read_constraints

# SRAM clocks ahead of their registers
# Each SRAM needs 50 ps of hold on its inputs at every corner, and its inputs come from registers
# beside it. Its gate moves to the free-running clk net within 40 um that puts the SRAM clock pin
# nearest 80 ps ahead of the earliest of those registers at SS, or stays on its tap when no such
# net does better, so that hold is met without a chain of buffers on every input. At FF the tree
# is faster and the lead shrinks to about half; 60 ps left queue 1 16 ps behind its registers at
# FF in r07's first tree. The read side gains the same time. This runs ahead of the balance, which
# makes up for the load that a gate adds to a trunk net.
set sram_lead 80
set sram_trials 5
proc lead_cost {lead} {
    set short [expr {$::sram_lead - $lead}]
    return [expr {$short > 0 ? 3 * $short : -$short}]
}
set gate_reach [expr {40 * [$block getDbUnitsPerMicron]}]
estimate_parasitics -placement
report_worst_slack -max
set gate_drivers [tree_drivers clk]
set left_nets {}
foreach inst $sram_gate_copies {
    set gate_arrival [clock_arrival [timer_pin $inst CLK]]
    set sram_nets {}
    set sram_arrival 0
    foreach sram [gate_srams $inst] {
        foreach input [$sram getITerms] {
            if {[$input getIoType] eq "INPUT" && [[$input getMTerm] getName] ne "clk"} {
                lappend sram_nets [$input getNet]
            }
        }
        set sram_arrival [expr {max($sram_arrival, [clock_arrival [timer_pin $sram clk]])}]
    }
    set earliest ""
    foreach register [driving_registers $sram_nets] {
        set arrival [clock_arrival [timer_pin $register CLK]]
        if {$earliest eq "" || $arrival < $earliest} {
            set earliest $arrival
        }
    }
    set target [expr {$earliest - $sram_lead - ($sram_arrival - $gate_arrival)}]
    set gate_pin [$inst findITerm CLK]
    lappend left_nets [[$gate_pin getNet] getName]

    # The estimate leaves out the slower edge at the gate and the load that it adds to the driver,
    # and r08's tree missed the lead by up to 95 ps on it. The nearest candidates are therefore
    # tried with the timer, beside the net the gate is on. A lead short of the aim costs hold
    # buffers on the SRAM inputs, while a longer one only takes write-path time that the registers
    # beside the pins do not need, so a short lead counts three times as much.
    set original [$gate_pin getNet]
    set best $original
    set best_lead [expr {$earliest - $sram_arrival}]
    set best_cost [lead_cost $best_lead]
    foreach driver [lrange [reach_candidates $gate_pin $target $gate_drivers] 0 $sram_trials-1] {
        $gate_pin disconnect
        $gate_pin connect [[$driver findITerm Y] getNet]
        estimate_parasitics -placement
        report_worst_slack -min
        set lead [expr {$earliest - [sram_clock_arrival $inst]}]
        puts [format "  on %s: lead %.1f ps" [$driver getName] $lead]
        if {[lead_cost $lead] < $best_cost} {
            set best [[$driver findITerm Y] getNet]
            set best_lead $lead
            set best_cost [lead_cost $lead]
        }
    }
    $gate_pin disconnect
    $gate_pin connect $best
    puts [format "%s: registers from %.1f ps, SRAM clock %.1f ps before, gate on %s for a lead of %.1f ps" \
        [$inst getName] $earliest $sram_arrival [$best getName] $best_lead]
}
foreach name $left_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        remove_unloaded_buffers $net
    }
}


# Balance
# Every register is the same number of cells from the pin and the H-tree's wires match, but the
# taps differ in load. Each tap is fed through delay buffers until the mean clock arrival of its
# registers comes within one buffer delay of the latest tap's, measured by the timer, in up to
# three rounds.
proc subtree_registers {net} {
    set registers {}
    if {$net eq "NULL"} {
        return $registers
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
            lappend registers $inst
        } else {
            lappend registers {*}[subtree_registers [output_net $inst]]
        }
    }
    return $registers
}

proc mean_arrival {registers} {
    set total 0
    set count 0
    foreach register $registers {
        set arrival [clock_arrival [timer_pin $register CLK]]
        if {$arrival eq ""} {
            error "no clock arrival at [$register getName]"
        }
        set total [expr {$total + $arrival}]
        incr count
    }
    return [expr {$total / $count}]
}

set delay_step $::env(CTS_DELAY_STEP)
foreach tap $trunk_nodes {
    set tap_registers($tap) [subtree_registers [output_net $tap]]
}
for {set round 0} {true} {incr round} {
    estimate_parasitics -placement
    report_worst_slack -max
    set latest 0
    set earliest ""
    foreach tap $trunk_nodes {
        set tap_arrival($tap) [mean_arrival $tap_registers($tap)]
        set latest [expr {max($latest, $tap_arrival($tap))}]
        if {$earliest eq "" || $tap_arrival($tap) < $earliest} {
            set earliest $tap_arrival($tap)
        }
    }
    puts [format "balance round %d: tap means from %.1f to %.1f ps" $round $earliest $latest]
    if {$round == 3} {
        break
    }
    set added 0
    foreach tap $trunk_nodes {
        set steps [expr {int(($latest - $tap_arrival($tap)) / $delay_step)}]
        set input [clock_input $tap]
        lassign [centre $tap] x y
        for {set step 0} {$step < $steps} {incr step} {
            set from [$input getNet]
            $input disconnect
            set delay [add_buffer clk_delay_[incr ::delay_count] $::env(CTS_DELAY_BUFFER) $from $x $y]
            $input connect [output_net $delay]
            incr added
        }
    }
    puts "balance round $round: $added delay buffers"
    if {$added == 0} {
        break
    }
    detailed_placement
    # The next round steps by the delay that the buffers have, as the timer sees it.
    estimate_parasitics -placement
    report_worst_slack -max
    set delays {}
    foreach inst [$block getInsts] {
        if {[string match clk_delay_* [$inst getName]]} {
            lappend delays [expr {[clock_arrival [timer_pin $inst Y]] - [clock_arrival [timer_pin $inst A]]}]
        }
    }
    set delay_step [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    puts [format "balance: delay buffers give %.1f ps each" $delay_step]
}

# Port registers
# The leaves and branch nodes of port registers are often lightly loaded and therefore early. Each
# branch node that drives port registers alone is fed through delay buffers until its registers'
# mean arrival comes within half a buffer delay of the mean of all registers, which sign-off holds
# port registers to, in up to two rounds.
set all_registers {}
foreach tap $trunk_nodes {
    lappend all_registers {*}$tap_registers($tap)
}
set port_nodes {}
foreach node $branch_nodes {
    set registers [subtree_registers [output_net $node]]
    set ports 0
    foreach register $registers {
        if {[dict exists $port_interface [$register getName]]} {
            incr ports
        }
    }
    if {$ports > 0 && $ports == [llength $registers]} {
        lappend port_nodes $node
        set node_registers($node) $registers
    }
}
for {set round 0} {$round < 2} {incr round} {
    estimate_parasitics -placement
    report_worst_slack -max
    set mean [mean_arrival $all_registers]
    set added 0
    foreach node $port_nodes {
        set arrival [mean_arrival $node_registers($node)]
        set steps [expr {int(($mean - $arrival) / $delay_step + 0.5)}]
        puts [format "port round %d: %s at %.1f ps against the mean %.1f ps, %d delay buffers" \
            $round [$node getName] $arrival $mean [expr {max($steps, 0)}]]
        set input [clock_input $node]
        lassign [centre $node] x y
        for {set step 0} {$step < $steps} {incr step} {
            set from [$input getNet]
            $input disconnect
            set delay [add_buffer clk_delay_[incr ::delay_count] $::env(CTS_DELAY_BUFFER) $from $x $y]
            $input connect [output_net $delay]
            incr added
        }
    }
    if {$added == 0} {
        break
    }
    detailed_placement
}
estimate_parasitics -placement

# Clock slew
# A clock buffer or gate whose sinks (register, gate or SRAM clock pins) see more than 55 ps at SS
# is swapped for the next larger one, up to three rounds. The limit is 60 ps at every corner, and
# SS is the slowest.
set slew_target 55
set sizes {BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set gate_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
for {set round 0} {$round < 3} {incr round} {
    set resized 0
    set drivers {}
    foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $slew_target} {
            continue
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        lappend drivers [[$net getFirstOutput] getInst]
    }
    foreach driver [lsort -unique $drivers] {
        set list [expr {[string match ICG* [[$driver getMaster] getName]] ? $gate_sizes : $sizes}]
        set index [lsearch $list [[$driver getMaster] getName]]
        if {$index >= 0 && $index < [llength $list] - 1} {
            $driver swapMaster [[ord::get_db] findMaster [lindex $list [expr {$index + 1}]]]
            incr resized
        }
    }
    puts "slew round $round: [llength [lsort -unique $drivers]] drivers over the target, $resized resized"
    if {$resized == 0} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
    report_worst_slack -max
}

report_worst_slack -min

estimate_parasitics -placement
report_worst_slack -min
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        puts [format "%s clock at %.1f ps" [$inst getName] [clock_arrival [timer_pin $inst clk]]]
    }
}
report_clock_latency -include_internal_latency

source [file join [file dirname [info script]] scan_restitch.tcl]

# hold at both corners, then setup
# The kit's delay cells (HB1xp67 to HB4xp67) give several buffers' delay in one cell; the
# platform's *xp* bar keeps them out of every other repair.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
# Where a delay cell would break setup, plain buffers finish the repair.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
# Removing buffers for setup would take hold buffers out again.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/4_1_check_placement.rpt

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# Worst clock slew at a register's clock pin, for the run record
set worst_slew 0
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst_slew} {
        set worst_slew $slew
        set worst_slew_pin [get_full_name $pin]
    }
}
puts [format "worst clock pin slew %.1f ps at %s" $worst_slew $worst_slew_pin]

# Hold buffers, antenna fixes and fillers added here need their supply pins on the supply nets.
global_connect
save_stage 4_1_cts
