# ECO on the routed database against extracted parasitics, by threshold-voltage swaps only
#
# Each cell of the library comes in three threshold flavours of one footprint and one pin layout
# (_R, _L, _SL, slowest first). Swapping a cell between them moves no cell and no wire, so the
# detailed route stands as it is and no router pass runs: a detailed_route on this routed database
# starts over on every net and took as long as the first route's first pass (about 50 minutes and
# 36 GB for 571 hold buffers in an earlier trial of this stage).
#
# Three repairs, in this order, each against SS, TT and FF timing on the extracted wires:
#  1. slew: a driver whose load sees more than ECO_SLEW_SHARE of the slew limit is made faster;
#  2. port skew: the clock driver of a clk port register further than ECO_PORT_SKEW_PS from the
#     port registers' mean arrival at SS is made slower (early register) or faster (late one);
#  3. hold: on every path with less than ECO_HOLD_MARGIN_PS of hold slack, one data cell is made
#     slower, the one with the most setup slack, and only where that slack is at least
#     ECO_SETUP_GUARD_PS.
# What cannot be repaired this way stays in the report at the end, and sign-off judges it.
#
# The session's design-wide slew limit also covers the output ports, which have no limit of their
# own in the library, with the SDC's 10 fF load: the ECO makes the port buffers faster where their
# ports are slow, and its last report lists the ports that stay over 320 ps (r09: scan_out[11] at
# 386 ps behind 22 fF of wire), which sign-off does not bound.
source [file join [file dirname [info script]] stage.tcl]

# Settings of this stage, read from the environment with these defaults
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set slew_share [setting ECO_SLEW_SHARE 0.9]
set port_skew_ps [setting ECO_PORT_SKEW_PS 35]
# The ECO's FF hold has come out up to 2.1 ps above sign-off's (r09: +3.0 against +0.9 ps), and
# hold inside a block has read 4 to 6 ps worse in a chip's flat timing than in the block alone, so
# the margin covers both: 2.1 plus 6 ps, rounded up. On r13's route a margin of 10 ps took sign-off's
# FF hold from +3.7 to +5.5 ps (r15); the paths left under it have no cell with setup slack to spare.
set hold_margin_ps [setting ECO_HOLD_MARGIN_PS 10]
set setup_guard_ps [setting ECO_SETUP_GUARD_PS 20]
set hold_rounds [setting ECO_HOLD_ROUNDS 12]

# Sign-off times SS, TT and FF; the stages before this one time SS and FF only.
set_thread_count $::env(NUM_CORES)
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners libs [list $::env(SLOW_LIB_FILES) \
        [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] $::env(FAST_LIB_FILES)] {
    foreach lib $libs {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(RESULTS_DIR)/5_2_detail_route.odb
set ::clock_tree_built 1

# The flow's SDC repairs the scan_in paths against an input 30 ps early, a margin for wires that
# were still estimates. On extracted wires the ECO takes sign-off's 0 again.
proc read_eco_constraints {} {
    read_constraints
    set core_inputs {}
    for {set chain 0} {$chain < 15} {incr chain} {
        lappend core_inputs "scan_in\[$chain\]"
    }
    set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports $core_inputs]
    set_input_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports {scan_in[15]}]
}
set block [ord::get_db_block]

# Extracted parasitics from a session of its own (eco_extract.tcl), read by each corner on its own
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    [file join [file dirname [info script]] eco_extract.tcl] >@ stdout 2>@ stderr
set spef $::env(RESULTS_DIR)/5_3_eco.spef
foreach corner $corners {
    read_spef -corner $corner $spef
}
# The SDC picks the register nearest the mean clock arrival as the port budgets' reference when it
# is read, so it is read once the extracted wires are in.
read_eco_constraints

# The port registers and clock arrivals as the clock stage finds them: its procedures are taken
# from cts.tcl by name, so that both stages count the same registers.
proc source_procs {file names} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    foreach name $names {
        set start [lsearch -glob $lines "proc $name *"]
        if {$start < 0} {
            error "$file has no procedure $name"
        }
        set body [lindex $lines $start]
        for {set line [expr {$start + 1}]} {![info complete $body]} {incr line} {
            if {$line >= [llength $lines]} {
                error "$file: procedure $name does not end"
            }
            append body \n [lindex $lines $line]
        }
        uplevel #0 $body
    }
}
source_procs [file join [file dirname [info script]] cts.tcl] {port_registers timer_pin clock_arrival}

# Worst slack at one corner, in ps
proc corner_slack {corner min_max} {
    set worst ""
    foreach path_end [find_timing_paths -path_delay $min_max -corner $corner -group_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "no timed path at $corner"
    }
    return [format %.2f $worst]
}

# Pins over the slew limit, parsed from the timer's report; a line that the parser does not know
# stops the stage.
proc slew_violators {} {
    tee -quiet -variable text {report_check_types -max_slew -violators -max_count 1000000 -no_line_splits}
    set pins {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq "" || $line eq "max slew" || [regexp {^-+$} $line]
                || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line -> pin]} {
            error "slew report line not understood: $line"
        }
        lappend pins $pin
    }
    return [lsort -unique $pins]
}

proc report_state {title} {
    puts "== $title"
    foreach corner $::corners {
        puts [format "%-8s setup %8s ps  hold %8s ps" $corner [corner_slack $corner max] \
            [corner_slack $corner min]]
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_state "routed database, extracted"

# Flavours of a master, slowest first: the same name with another suffix
set flavours {R L SL}
proc flavour {master} {
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> suffix]} {
        return ""
    }
    return $suffix
}
# Swaps an instance one flavour slower (step -1) or faster (step 1); false where there is none.
array set swaps {slew 0 port_skew 0 hold 0 hold_undone 0}
proc swap {inst step kind} {
    set master [$inst getMaster]
    set suffix [flavour $master]
    if {$suffix eq ""} {
        return 0
    }
    set index [expr {[lsearch $::flavours $suffix] + $step}]
    if {$index < 0 || $index >= [llength $::flavours]} {
        return 0
    }
    regsub {_(R|L|SL)$} [$master getName] _[lindex $::flavours $index] name
    if {[[ord::get_db] findMaster $name] eq "NULL"} {
        return 0
    }
    replace_cell [get_cells [string map {\\ {}} [$inst getName]]] [lindex [get_lib_cells */$name] 0]
    incr ::swaps($kind)
    puts "$kind: [$inst getName] [$master getName] -> $name"
    return 1
}

# The instance that drives the net of a database pin or port
proc driver {term} {
    set net [$term getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# --- 1. slew ---------------------------------------------------------------------------------
# A limit of ECO_SLEW_SHARE of the library's for this session, so that pins near the limit are
# repaired too.
set slew_limit_ps [setting ECO_SLEW_LIMIT_PS 320]
set_max_transition [expr {$slew_share * $slew_limit_ps}] [current_design]
for {set round 0} {$round < 3} {incr round} {
    set changed 0
    set seen {}
    foreach name [slew_violators] {
        if {[string first / $name] < 0} {
            set inst [driver [sta::sta_to_db_port [get_ports $name]]]
        } else {
            set inst [driver [sta::sta_to_db_pin [get_pins $name]]]
        }
        if {$inst eq "NULL" || [dict exists $seen [$inst getName]]} {
            continue
        }
        dict set seen [$inst getName] 1
        incr changed [swap $inst 1 slew]
    }
    if {$changed == 0} {
        break
    }
}
set slew_left [slew_violators]
puts "slew: [llength $slew_left] pins over [expr {$slew_share * $slew_limit_ps}] ps left"

# --- 2. port skew ----------------------------------------------------------------------------
# Port registers of clk: behind every port but the clocks, scan_en (which reaches every scan
# flop), the register ring's ports and scan chain 15, which run on ring_clk.
set port_regs {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] ne "SIGNAL" || $name in {clk ring_clk scan_en scan_in[15] scan_out[15]}
            || [string match ring_* $name]} {
        continue
    }
    foreach register [port_registers [$port getNet] [expr {[$port getIoType] eq "INPUT"}]] {
        # SRAMs and clock gates are no port registers: a gate's clock pin lies ahead of its
        # registers' in the tree.
        if {![[$register getMaster] isBlock] && ![string match ICG* [[$register getMaster] getName]]} {
            dict set port_regs [$register getName] $register
        }
    }
}
puts "port registers of clk: [dict size $port_regs]"
# Arrivals at SS, the latest corner, and each register's deviation from their mean
proc port_deviations {registers} {
    # The arrivals are read from the timer's paths, which a search brings up to date after swaps.
    corner_slack slow max
    set arrivals {}
    foreach {name register} $registers {
        dict set arrivals $name [clock_arrival [timer_pin $register CLK]]
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set deviations {}
    dict for {name arrival} $arrivals {
        dict set deviations $name [expr {$arrival - $mean}]
    }
    return $deviations
}
# The clock cells ahead of a register, nearest first, up to the clock port
proc clock_drivers {register} {
    set drivers {}
    set iterm [$register findITerm CLK]
    while {true} {
        set net [$iterm getNet]
        if {[llength [$net getBTerms]] > 0} {
            return $drivers
        }
        set inst [driver $iterm]
        if {$inst eq "NULL" || $inst in $drivers} {
            error "no clock path from [$register getName] to a clock port"
        }
        lappend drivers $inst
        set iterm [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        if {$iterm eq "NULL"} {
            error "clock cell [$inst getName] has no clock input"
        }
    }
}
# The port registers that a clock cell drives, through further clock cells
proc clock_subtree_ports {inst} {
    set found {}
    set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
    set pending [list [[$inst findITerm $output] getNet]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set master [$load getMaster]
            if {[$master isSequential] && ![string match ICG* [$master getName]]} {
                if {[dict exists $::port_regs [$load getName]]} {
                    lappend found [$load getName]
                }
            } elseif {![$master isBlock]} {
                foreach out [$load getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pending [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}
# Each port register outside the tolerance moves by the nearest clock cell ahead of it that has a
# slower (early register) or faster (late register) flavour left and whose other port registers
# all lie on the same side of the mean, ECO_PORT_STEP_PS from the far edge of the tolerance.
set port_step_ps [setting ECO_PORT_STEP_PS 10]
for {set round 0} {$round < 8} {incr round} {
    set deviations [port_deviations $port_regs]
    set values [dict values $deviations]
    puts [format "port skew round %d: deviations %.1f to %.1f ps" $round \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    set changed {}
    dict for {name deviation} $deviations {
        if {abs($deviation) <= $port_skew_ps} {
            continue
        }
        set step [expr {$deviation < 0 ? -1 : 1}]
        foreach inst [clock_drivers [dict get $port_regs $name]] {
            if {[dict exists $changed [$inst getName]]} {
                break
            }
            set group [lmap member [clock_subtree_ports $inst] {dict get $deviations $member}]
            if {($step < 0 && [tcl::mathfunc::max {*}$group] + $port_step_ps > $port_skew_ps)
                    || ($step > 0 && [tcl::mathfunc::min {*}$group] - $port_step_ps < -$port_skew_ps)} {
                break
            }
            if {[swap $inst $step port_skew]} {
                dict set changed [$inst getName] 1
                break
            }
        }
    }
    if {[dict size $changed] == 0} {
        break
    }
}

# The port budgets count from the register nearest the port registers' mean arrival, which the
# SDC picks when it is read; after the moves above that register may no longer be the nearest
# (r09's first ECO kept it and saw frm_ready's hold paths 6.5 ps better than sign-off), so the SDC
# is read again.
read_eco_constraints

# --- 3. hold ---------------------------------------------------------------------------------
# The timer keeps the path ends of one search only until its next search or slack query, so each
# corner's hold paths are first read as lists of their data cells, before any slack is asked for
# and before the next corner is searched.
proc hold_path_cells {corner} {
    set paths {}
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max $::hold_margin_ps] {
        set cells {}
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {![$pin is_top_level_port] && [sta::pin_direction $pin] eq "output"} {
                lappend cells [sta::sta_to_db_inst [$pin instance]] [get_full_name $pin]
            }
        }
        lappend paths $cells
    }
    return $paths
}
# On each path, the data cell with the most setup slack that can still be made slower and has at
# least ECO_SETUP_GUARD_PS of it, unless a cell of the path was made slower in this round already.
# Cells whose slower flavour took their net over the slew guard are not tried again.
set slew_barred {}
proc hold_candidate {cells touched} {
    set best NULL
    set best_slack ""
    foreach {inst pin} $cells {
        if {[dict exists $touched [$inst getName]]} {
            return NULL
        }
        if {[flavour [$inst getMaster]] eq "R" || [dict exists $::slew_barred [$inst getName]]} {
            continue
        }
        set slack [get_property [get_pins $pin] slack_max]
        if {$slack < $::setup_guard_ps} {
            continue
        }
        if {$best_slack eq "" || $slack > $best_slack} {
            set best $inst
            set best_slack $slack
        }
    }
    return $best
}
# Worst slew at any pin of the nets that an instance drives, in ps
proc net_slew {inst} {
    set worst 0.0
    set cell [get_cells [string map {\\ {}} [$inst getName]]]
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $output]
        if {$net eq ""} {
            continue
        }
        foreach object [concat [get_pins -of_objects $net] [get_ports -quiet -of_objects $net]] {
            set worst [expr {max($worst, [get_property $object slew_max])}]
        }
    }
    return $worst
}
for {set round 0} {$round < $hold_rounds} {incr round} {
    set touched {}
    set paths 0
    set stuck 0
    foreach corner $corners {
        foreach cells [hold_path_cells $corner] {
            incr paths
            set inst [hold_candidate $cells $touched]
            if {$inst eq "NULL"} {
                incr stuck
                continue
            }
            dict set touched [$inst getName] $inst
        }
    }
    dict for {name inst} $touched {
        swap $inst -1 hold
    }

    # slew guard, read after the swaps
    # A slower cell drives a slower edge, and the worst pin is often a load at the far end of the
    # wire rather than the driver (r17: a flop made slower for hold passed the guard at its QN pin
    # and took a load to 302.9 ps at SS). So each swapped cell's nets are read once the timer has
    # the new flavour, and a cell that takes any pin over the guard goes back and is barred.
    set undone 0
    dict for {name inst} $touched {
        if {[net_slew $inst] > $slew_share * $slew_limit_ps} {
            swap $inst 1 hold_undone
            dict set slew_barred $name 1
            incr undone
        }
    }
    puts "hold round $round: $paths paths under $hold_margin_ps ps, [dict size $touched] cells\
        made slower, $undone of them taken back for slew, $stuck paths without a candidate or\
        with one made slower in this round"
    if {[dict size $touched] == 0} {
        break
    }
}

# --- result ----------------------------------------------------------------------------------
set_max_transition $slew_limit_ps [current_design]
puts "swaps: slew $swaps(slew), port skew $swaps(port_skew), hold $swaps(hold)\
    ($swaps(hold_undone) of them taken back for slew)"
set deviations [port_deviations $port_regs]
puts [format "port registers at SS: deviations %.1f to %.1f ps from the mean" \
    [tcl::mathfunc::min {*}[dict values $deviations]] [tcl::mathfunc::max {*}[dict values $deviations]]]
report_state "after the ECO"
foreach corner $corners {
    set left [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $::hold_margin_ps]
    puts "$corner: [llength $left] hold paths under $hold_margin_ps ps left"
    foreach path_end [lrange $left 0 9] {
        puts [format "  %8.2f ps  %s" [get_property $path_end slack] \
            [get_full_name [get_property $path_end endpoint]]]
    }
}
save_stage 5_3_eco
