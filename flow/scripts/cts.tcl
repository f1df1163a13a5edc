# Clock trees: clk from its pin at the south centre through a trunk of our own to one driver per
# region of the floorplan and to the stream gates, with TritonCTS building the subtree under each;
# ring_clk by TritonCTS alone; SRAM clocks moved ahead; then hold and setup repair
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

# Halves a list of {item x y} by count, along its longer side, until each part spans at most span
# (half perimeter, database units) or holds fewer than twice least.
proc split_points {points span least} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $span || [llength $points] < 2 * $least} {
        return [list $points]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_points [lrange $sorted 0 $half-1] $span $least] \
        [split_points [lrange $sorted $half end] $span $least]]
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

repair_clock_inverters

# Regions
# Each clk sink outside the stream gates belongs to one region of the floorplan: the west part,
# each gap east of an SRAM column, and the rows above the columns. A region wider than the span is
# halved by location. Each region gets one driver at the centre of its sinks, so that no subtree
# stretches across an SRAM column; TritonCTS cannot place buffers over the SRAMs and otherwise
# drives the framer strip from the west part.
set column_edges {}
set sram_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend column_edges [$box xMin]
        set sram_top [expr {max($sram_top, [$box yMax])}]
    }
}
set column_edges [lsort -unique -integer $column_edges]

proc slice {x y} {
    global column_edges sram_top
    if {$x >= [lindex $column_edges 0] && $y >= $sram_top} {
        return north
    }
    set index 0
    foreach edge $column_edges {
        if {$x < $edge} {
            return $index
        }
        incr index
    }
    return $index
}

# Port registers: the first or last register behind a port of the clk domain, through logic only.
# They get regions of their own per interface, so that the chip sees one clock arrival at every
# interface.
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

# A clock gate that synthesis made for port registers alone, such as the framer's output word,
# becomes a subtree root like a region driver. In a region its registers came 40 ps ahead of the
# other port registers in r07, since the region's balance counted them with everything else.
proc port_gate {inst} {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        return 0
    }
    set loads 0
    foreach iterm [[output_net $inst] getITerms] {
        if {[$iterm isInputSignal]} {
            if {![dict exists $::port_interface [[$iterm getInst] getName]]} {
                return 0
            }
            incr loads
        }
    }
    return [expr {$loads > 0}]
}

set clk_net [[$block findBTerm clk] getNet]
set slices [dict create]
set stream_gates {}
set sram_gates {}
set port_gates {}
foreach iterm [$clk_net getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    if {[string match {g_stream?*?.u_stream_gate.u_icg} [$inst getName]]} {
        lappend stream_gates $inst
        continue
    }
    if {[string match {g_queue?*?.u_reorder_queue.u_sram_gate.u_icg} [$inst getName]]} {
        lappend sram_gates $inst
        continue
    }
    if {[port_gate $inst]} {
        lappend port_gates $inst
        puts "[$inst getName]: port registers alone, a subtree root"
        continue
    }
    lassign [centre $inst] x y
    if {[dict exists $port_interface [$inst getName]] && ![string match ICG* [[$inst getMaster] getName]]} {
        dict lappend slices port_[dict get $port_interface [$inst getName]] [list $iterm $x $y]
    } else {
        dict lappend slices [slice $x $y] [list $iterm $x $y]
    }
}

set region_span [expr {round($::env(CTS_REGION_SPAN) * [$block getDbUnitsPerMicron])}]
set roots [concat $stream_gates $port_gates]
dict for {name points} $slices {
    set part 0
    # A port region is halved down to the span whatever its size, since its registers line an edge.
    set least [expr {[string match port_* $name] ? 12 : $::env(CTS_REGION_LEAST)}]
    foreach region [split_points $points $region_span $least] {
        lassign [mean_point $region] x y
        set driver [add_buffer clk_region_${name}_$part $::env(CTS_REGION_BUFFER) $clk_net $x $y]
        foreach point $region {
            set iterm [lindex $point 0]
            $iterm disconnect
            $iterm connect [output_net $driver]
        }
        puts [format "[$driver getName]: %d sinks at (%.1f, %.1f)" [llength $region] \
            [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        lappend roots $driver
        incr part
    }
}
detailed_placement

# Trunk
# A root buffer at the pin drives one buffer at the centre of the subtree roots. That buffer drives
# the stream gates, whose subtrees are the deepest, and one hub for each group of region drivers.
# Groups are halved by location down to the hub size.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_buffer [add_buffer clk_trunk_root $::env(CTS_TRUNK_BUFFER) $clk_net \
    [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$pin_box yMax] + 2000}]]
set region_points {}
set all_points {}
# clock input of a subtree root, a gate or a buffer
proc root_input {root} {
    return [$root findITerm [expr {[string match ICG* [[$root getMaster] getName]] ? "CLK" : "A"}]]
}

foreach root $roots {
    set input [root_input $root]
    $input disconnect
    set point [list $input {*}[centre $root]]
    lappend all_points $point
    if {$root ni $stream_gates} {
        lappend region_points $point
    }
}
set centre_buffer [add_buffer clk_trunk_centre $::env(CTS_TRUNK_BUFFER) [output_net $root_buffer] \
    {*}[mean_point $all_points]]
# The SRAM column gates wait on the centre buffer until they are moved ahead below.
foreach gate [concat $stream_gates $sram_gates] {
    set input [$gate findITerm CLK]
    $input disconnect
    $input connect [output_net $centre_buffer]
}
set hub 0
foreach group [split_points $region_points 0 [expr {$::env(CTS_HUB_ROOTS) / 2 + 1}]] {
    lassign [mean_point $group] x y
    set driver [add_buffer clk_trunk_hub_$hub $::env(CTS_TRUNK_BUFFER) [output_net $centre_buffer] $x $y]
    foreach point $group {
        [lindex $point 0] connect [output_net $driver]
    }
    puts [format "[$driver getName]: %d roots at (%.1f, %.1f)" [llength $group] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    incr hub
}
# Subtrees
# TritonCTS builds the tree under each region driver, stream gate and clock gate, and the ring_clk
# tree. The trunk nets are skipped: across the gate hierarchy its own latency balancing chained up
# to a dozen delay buffers in front of the ungated registers and still left them 150 ps apart.
set trunk_nets {}
foreach inst [$block getInsts] {
    if {[string match clk_trunk_* [$inst getName]]} {
        lappend trunk_nets [[output_net $inst] getName]
    }
}
set_cts_config -skip_nets $trunk_nets
clock_tree_synthesis \
    -buf_list $::env(CTS_BUF_LIST) \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -repair_clock_nets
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
        if {[regexp {^(clkbuf|delaybuf|clk_region|clk_delay)_} [$inst getName]] && [ungated $inst $root]} {
            if {[llength [[[$inst findITerm Y] getNet] getITerms]] <= $::env(CTS_CLUSTER_SIZE)} {
                lappend drivers $inst [clock_arrival [timer_pin $inst Y]] [centre $inst]
            }
        }
    }
    return $drivers
}

# TritonCTS may have put delay buffers in front of a gate that then moves; a buffer left driving
# nothing goes, and so does each one before it that then drives nothing.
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

proc sram_clock_arrival {gate} {
    set latest 0
    foreach word {word0 word1} {
        set sram [[ord::get_db_block] findInst [string map [list u_sram_gate.u_icg u_sram_$word.u_ram] [$gate getName]]]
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

# Balance
# Each subtree root is fed through delay buffers until the mean clock arrival of its registers
# comes within one buffer delay of the latest subtree's, measured by the timer.
set ::clock_tree_built 1
read_constraints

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
        } elseif {[$master isSequential]} {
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

set balanced {}
foreach root $roots {
    set root_registers($root) [subtree_registers [output_net $root]]
    if {[llength $root_registers($root)] > 0} {
        lappend balanced $root
    }
}
set delay_step $::env(CTS_DELAY_STEP)
for {set round 0} {true} {incr round} {
    estimate_parasitics -placement
    report_worst_slack -max
    set latest 0
    foreach root $balanced {
        set root_arrival($root) [mean_arrival $root_registers($root)]
        set latest [expr {max($latest, $root_arrival($root))}]
    }
    set added 0
    foreach root $balanced {
        set steps [expr {int(($latest - $root_arrival($root)) / $delay_step)}]
        puts [format "round %d: %s at %.1f ps, %d delay buffers" $round [$root getName] $root_arrival($root) $steps]
        if {$round == 3} {
            continue
        }
        set input [root_input $root]
        lassign [centre $root] x y
        for {set step 0} {$step < $steps} {incr step} {
            set from [$input getNet]
            $input disconnect
            set delay [add_buffer clk_delay_${round}_[incr ::delay_count] $::env(CTS_DELAY_BUFFER) $from $x $y]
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
# A clock buffer whose sinks see more than 55 ps at SS is swapped for the next larger one, up to
# three rounds; the leaf clusters of TritonCTS leave a few long leaf wires. The limit is 60 ps at
# every corner, and SS is the slowest.
set slew_target 55
set sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
for {set round 0} {$round < 3} {incr round} {
    set resized 0
    set drivers {}
    foreach pin [get_pins -hierarchical */CLK] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $slew_target} {
            continue
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        lappend drivers [[$net getFirstOutput] getInst]
    }
    foreach driver [lsort -unique $drivers] {
        set index [lsearch $sizes [[$driver getMaster] getName]]
        if {$index >= 0 && $index < [llength $sizes] - 1} {
            $driver swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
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

# SRAM clocks ahead of their registers
# Each SRAM needs 50 ps of hold on its inputs at every corner, and its inputs come from registers
# beside it. Its column gate moves to the free-running clk net within 40 um that puts the SRAM
# clock pins nearest 80 ps ahead of the earliest of those registers at SS, or stays where TritonCTS
# put it when no such net does better, so that hold is met without a chain of buffers on every
# input. At FF the tree is faster and the lead shrinks to about half;
# 60 ps left queue 1 16 ps behind its registers at FF in r07's first tree. The trunk buffers are
# not used, since a gate's wire on them would shift every region below. The read side gains the
# same time.
set sram_lead 80
set sram_trials 5
proc lead_cost {lead} {
    set short [expr {$::sram_lead - $lead}]
    return [expr {$short > 0 ? 3 * $short : -$short}]
}
set gate_reach [expr {40 * [$block getDbUnitsPerMicron]}]
set gate_drivers [tree_drivers clk]
set left_nets {}
foreach inst [$block getInsts] {
    if {![string match {g_queue?*?.u_reorder_queue.u_sram_gate.u_icg} [$inst getName]]} {
        continue
    }
    set gate_arrival [clock_arrival [timer_pin $inst CLK]]
    set sram_nets {}
    set sram_arrival 0
    foreach word {word0 word1} {
        set sram [$block findInst [string map [list u_sram_gate.u_icg u_sram_$word.u_ram] [$inst getName]]]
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
foreach pin [get_pins -hierarchical */CLK] {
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
