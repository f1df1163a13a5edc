# Clock trees: one for clk from its pin at the south centre, with the stream and SRAM column gates
# inside it, and one for ring_clk; SRAM clocks moved ahead; then the SDC again with propagated
# clocks, hold and setup repair
source [file join [file dirname [info script]] stage.tcl]
open_stage 3_5_detail_place
set block [ord::get_db_block]

# Location of an instance's centre, in database units.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# TritonCTS places the clock gates itself: each stream gate at the root of its band's subtree and
# each SRAM column gate in its channel, so they are not placed here.
repair_clock_inverters
clock_tree_synthesis \
    -buf_list $::env(CTS_BUF_LIST) \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -repair_clock_nets
detailed_placement

# Port budgets count from the built tree from here on.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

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
proc ungated {inst} {
    while {true} {
        set net [[$inst findITerm A] getNet]
        if {[llength [$net getBTerms]] > 0} {
            return true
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
        if {[regexp "^(clkbuf|delaybuf)_\[0-9_a-z\]*\[0-9\]_${root}\$" [$inst getName]] && [ungated $inst]} {
            if {[llength [[[$inst findITerm Y] getNet] getITerms]] <= $::env(CTS_CLUSTER_SIZE)} {
                lappend drivers $inst [clock_arrival [timer_pin $inst Y]] [centre $inst]
            }
        }
    }
    return $drivers
}

# Moves a clock pin to the driver whose arrival, plus about 1 ps for every 2 um of wire from it,
# comes nearest the target, and returns that driver.
proc rehang {iterm target drivers} {
    lassign [centre [$iterm getInst]] x y
    set best ""
    foreach {driver arrival point} $drivers {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        set cost [expr {abs($arrival + $distance / 2000.0 - $target)}]
        if {$best eq "" || $cost < $best_cost} {
            set best $driver
            set best_cost $cost
        }
    }
    $iterm disconnect
    $iterm connect [[$best findITerm Y] getNet]
    return $best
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

report_worst_slack -min

# SRAM clocks ahead of their registers
# Each SRAM needs 50 ps of hold on its inputs at every corner, and its inputs come from registers
# beside it. Its column gate moves to the clk tree net whose arrival puts the SRAM clock pins 60 ps
# ahead of the earliest of those registers at SS (about 35 ps at FF, where the tree is faster), so
# that hold is met without a chain of buffers on every input. The read side gains the same time.
set sram_lead 60
set gate_drivers [tree_drivers clk]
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
    set driver [rehang [$inst findITerm CLK] $target $gate_drivers]
    puts [format "%s: registers from %.1f ps, SRAM clock %.1f ps, gate to %s for %.1f ps" \
        [$inst getName] $earliest $sram_arrival [$driver getName] $target]
}

estimate_parasitics -placement
report_worst_slack -min
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        puts [format "%s clock at %.1f ps" [$inst getName] [clock_arrival [timer_pin $inst clk]]]
    }
}
report_clock_latency -include_internal_latency

# hold at both corners, then setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
detailed_placement
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/4_1_check_placement.rpt

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# Hold buffers, antenna fixes and fillers added here need their supply pins on the supply nets.
global_connect
save_stage 4_1_cts
