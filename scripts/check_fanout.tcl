# Largest load count of any signal net, clock nets apart, and the register clones that hold it down
source [file join [file dirname [info script]] check_common.tcl]
open_timed $::env(OWN_DB)
set block [ord::get_db_block]

# The clock network as the timer traces it from the SDC clocks, through the clock gates.
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getName] 1
}

# loads: input pins of instances and output ports
proc load_count {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr loads
        }
    }
    return $loads
}

set worst_signal {"" 0}
set worst_clock {"" 0}
set over 0
set limit 24
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set loads [load_count $net]
    if {[dict exists $clock_nets [$net getName]]} {
        if {$loads > [lindex $worst_clock 1]} {
            set worst_clock [list [$net getName] $loads]
        }
        continue
    }
    if {$loads > $limit} {
        incr over
        if {$over <= 10} {
            puts "      [$net getName] drives $loads loads"
        }
    }
    if {$loads > [lindex $worst_signal 1]} {
        set worst_signal [list [$net getName] $loads]
    }
}

# clones, named by flow/scripts/clone_registers.tcl
set register_clones 0
set inverter_clones 0
foreach inst [$block getInsts] {
    if {![string match *_clone* [$inst getName]]} {
        continue
    }
    if {[[$inst getMaster] isSequential]} {
        incr register_clones
    } else {
        incr inverter_clones
    }
}

lassign $worst_signal net loads
result [expr {$loads <= $limit}] "largest fanout" "$loads loads on $net, nets above $limit: $over (limit $limit)"
lassign $worst_clock net loads
note "clock nets" "[dict size $clock_nets] nets, largest $loads loads on $net"
note "register clones" "$register_clones registers and $inverter_clones inverters named _clone"

finish check_fanout
