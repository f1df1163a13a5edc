# Clock tree figures of a database at one corner, for the run records
source [file join [file dirname [info script]] check_common.tcl]
set corner $::env(REPORT_CORNER)
if {$corner eq "typical"} {
    set ::env(LIB_FILES) [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
} else {
    set ::env(LIB_FILES) $::env([string toupper $corner]_LIB_FILES)
}
open_timed $::env(OWN_DB)
if {$::env(OWN_SPEF) ne ""} {
    read_spef $::env(OWN_SPEF)
} else {
    estimate_parasitics -placement
}
report_worst_slack -max
set block [ord::get_db_block]
puts "corner $corner, database $::env(OWN_DB)"

proc clock_arrival {inst pin} {
    set latest ""
    foreach vertex [[get_pins [string map {\\ {}} [$inst getName]]/$pin] vertices] {
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set arrival [expr {[[$paths next] arrival] * 1e12}]
            if {$latest eq "" || $arrival > $latest} {
                set latest $arrival
            }
        }
        $paths finish
    }
    if {$latest eq ""} {
        error "no clock arrival at [$inst getName]/$pin"
    }
    return $latest
}

# Cells between a clock pin and the clock port, and the port's name.
proc clock_path {iterm} {
    set levels 0
    set delays 0
    while {true} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is on no net"
        }
        if {[llength [$net getBTerms]] > 0} {
            return [list [[lindex [$net getBTerms] 0] getName] $levels $delays]
        }
        if {[$net getFirstOutput] eq "NULL"} {
            error "clock net [$net getName] has no driver"
        }
        set driver [[$net getFirstOutput] getInst]
        incr levels
        if {[regexp {^(clk_delay|delaybuf)_} [$driver getName]]} {
            incr delays
        }
        set iterm [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    }
}

proc statistics {values} {
    set count [llength $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    set square 0
    foreach value $values {
        set square [expr {$square + ($value - $mean) ** 2}]
    }
    return [format "min %.1f max %.1f mean %.1f sd %.1f ps over %d" [tcl::mathfunc::min {*}$values] \
        [tcl::mathfunc::max {*}$values] $mean [expr {sqrt($square / $count)}] $count]
}

# registers of each clock
set worst_slew 0
set slow_pins 0
foreach clock {clk ring_clk} {
    set arrivals($clock) {}
    set levels($clock) {}
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
        continue
    }
    if {[$inst findITerm CLK] eq "NULL"} {
        error "register [$inst getName] ([$master getName]) has no CLK pin"
    }
    lassign [clock_path [$inst findITerm CLK]] clock level delay
    set arrival [clock_arrival $inst CLK]
    set slew [get_property [get_pins [string map {\\ {}} [$inst getName]]/CLK] slew_max]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_slew_pin [$inst getName]
    }
    if {$slew > 60} {
        incr slow_pins
    }
    set register_arrival([$inst getName]) $arrival
    lappend arrivals($clock) $arrival
    lappend levels($clock) $level
    lappend delay_levels($clock) $delay
}
foreach clock {clk ring_clk} {
    puts "$clock registers: [statistics $arrivals($clock)]"
    puts [format "%s levels from the port: %d to %d, delay buffers on a path: up to %d" $clock \
        [tcl::mathfunc::min {*}$levels($clock)] [tcl::mathfunc::max {*}$levels($clock)] \
        [tcl::mathfunc::max {*}$delay_levels($clock)]]
}

puts [format "register clock pins: worst slew %.1f ps at %s, %d over 60 ps" $worst_slew $worst_slew_pin $slow_pins]

# clock buffers
set buffers 0
set delay_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set inst [$driver getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
        incr buffers
        if {[regexp {^(clk_delay|delaybuf)_} [$inst getName]]} {
            incr delay_buffers
        }
    }
}
puts "clock buffers $buffers, of them delay buffers $delay_buffers"

# port registers per interface, against the mean of all port registers of clk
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
set port_arrivals {}
foreach port [$block getBTerms] {
    set interface [lindex [split [$port getName] _] 0]
    if {$interface ni {ddc fft frm sym rst}} {
        continue
    }
    foreach register [port_registers [$port getNet] [expr {[$port getIoType] eq "INPUT"}]] {
        if {[info exists register_arrival([$register getName])]} {
            dict set port_arrivals [$register getName] [list $interface $register_arrival([$register getName])]
        }
    }
}
set values [lmap {name entry} $port_arrivals {lindex $entry 1}]
set port_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
puts [format "clk port registers: %d, mean arrival %.1f ps" [llength $values] $port_mean]
foreach interface {ddc fft frm sym rst} {
    set worst 0
    set outside 0
    dict for {name entry} $port_arrivals {
        lassign $entry register_interface arrival
        if {$register_interface ne $interface} {
            continue
        }
        set deviation [expr {$arrival - $port_mean}]
        if {abs($deviation) > abs($worst)} {
            set worst $deviation
        }
        if {abs($deviation) > 50} {
            incr outside
        }
    }
    puts [format "  %-4s worst deviation %+.1f ps, %d beyond 50 ps" $interface $worst $outside]
}

# SRAM clocks against the registers that write them
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
            lappend inputs [$iterm getNet]
        }
    }
    set writers {}
    foreach net $inputs {
        lappend writers {*}[port_registers $net 0]
    }
    set earliest ""
    foreach register [lsort -unique $writers] {
        if {[info exists register_arrival([$register getName])]} {
            set arrival $register_arrival([$register getName])
            if {$earliest eq "" || $arrival < $earliest} {
                set earliest $arrival
            }
        }
    }
    set sram [clock_arrival $inst clk]
    puts [format "%s clock %.1f ps, earliest writing register %.1f ps, lead %.1f ps" [$inst getName] \
        $sram $earliest [expr {$earliest - $sram}]]
}

report_power
