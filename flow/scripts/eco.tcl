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
#     mean clock arrival of all clk registers at SS, TT or FF, each register's arrival taken midway
#     between its early and late arrival as sign-off takes it, is made slower (early register) or
#     faster (late one), round after round while the worst deviation falls;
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
# 30 ps keeps sign-off's figure 10 ps under a release's 40 (r19's route: 29.1 ps; with 35, 32.3)
set port_skew_ps [setting ECO_PORT_SKEW_PS 30]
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
source_procs [file join [file dirname [info script]] cts.tcl] {port_registers timer_pin}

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
array set swaps {slew 0 port_skew 0 port_skew_undone 0 hold 0 hold_undone 0}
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
# Sign-off holds each port register to the mean clock arrival of all the clock's registers, not of
# the port registers alone (r19's ECO result at SS: 693.3 ps against the port registers' 680.7 ps),
# so the mean is taken over the clock pins of every register but the SRAMs and the clock gates.
set clock_pins {}
foreach pin [all_registers -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {![$master isBlock] && ![string match ICG* [$master getName]]} {
        lappend clock_pins $pin
    }
}
# Rise arrival of clk at a clock pin by corner, in ps, as sign-off takes it: midway between the
# earliest early (min) and the latest late (max) arrival, each with the SDC's derates. A path's tag
# names its corner and clock ("4 slow ^max clk ^ (clock prop) ..."); ring_clk's pins give none.
proc clock_midpoints {pin} {
    set times {}
    foreach side {min max} {
        foreach vertex [$pin vertices] {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ (\S+) \S+ clk \^ \(clock prop\)} [$path tag] -> corner]} {
                    continue
                }
                set arrival [expr {[$path arrival] * 1e12}]
                if {![dict exists $times $corner $side]} {
                    dict set times $corner $side $arrival
                } else {
                    dict set times $corner $side \
                        [tcl::mathfunc::$side $arrival [dict get $times $corner $side]]
                }
            }
            $paths finish
        }
    }
    set midpoints {}
    dict for {corner sides} $times {
        dict set midpoints $corner [expr {([dict get $sides min] + [dict get $sides max]) / 2}]
    }
    return $midpoints
}
# Each port register's deviation from the mean at each corner: {register {corner deviation ...} ...}
proc port_deviations {registers} {
    # The arrivals are read from the timer's paths, which a search of each side brings up to date
    # after swaps.
    corner_slack slow max
    corner_slack slow min
    set all {}
    foreach pin $::clock_pins {
        dict for {corner time} [clock_midpoints $pin] {
            dict lappend all $corner $time
        }
    }
    set means {}
    dict for {corner times} $all {
        dict set means $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    set deviations {}
    foreach {name register} $registers {
        set midpoints [clock_midpoints [timer_pin $register CLK]]
        foreach corner $::corners {
            dict set deviations $name $corner \
                [expr {[dict get $midpoints $corner] - [dict get $means $corner]}]
        }
    }
    return $deviations
}
# The lowest and highest deviation of a port register over the corners
proc deviation_range {deviations name} {
    set values [dict values [dict get $deviations $name]]
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
# Each corner's lowest and highest deviation, and the worst |deviation| over all corners
proc deviation_figures {deviations} {
    set figures {}
    set worst 0.0
    foreach corner $::corners {
        set values [lmap {name by_corner} $deviations {dict get $by_corner $corner}]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        lappend figures [format "%s %.1f to %.1f" $corner $low $high]
        set worst [expr {max($worst, -$low, $high)}]
    }
    return [list [join $figures ", "] $worst]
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
# Each port register further than the tolerance from the mean at some corner moves by the nearest
# clock cell ahead of it that has a slower (early register) or faster (late register) flavour left
# and whose other port registers all lie on the same side of the mean at every corner,
# ECO_PORT_STEP_PS from the far edge of the tolerance. SS is not enough: late registers lie
# furthest out at FF (r19's ECO result: g_queue[2]'s mem_addr_q[6] 26.9 ps at SS, 30.2 ps at FF),
# and on r19's route the last round of swaps at 30 ps was for a register outside at FF alone.
# A register that is out early at one corner and late at another stays as it is.
# The rounds go on while the worst deviation over the corners falls (r19 stopped at a fixed eight
# rounds, still falling by 4 to 6 ps a round); a round that leaves it worse than the round before
# is taken back. ECO_PORT_ROUNDS only caps a loop that keeps gaining.
set port_step_ps [setting ECO_PORT_STEP_PS 10]
set port_rounds [setting ECO_PORT_ROUNDS 30]
set best ""
for {set round 0} {true} {incr round} {
    set deviations [port_deviations $port_regs]
    lassign [deviation_figures $deviations] figures worst
    puts [format "port skew round %d: deviations %s ps, worst %.1f ps" $round $figures $worst]
    if {$best ne "" && $worst >= $best} {
        if {$worst > $best} {
            dict for {name change} $changed {
                swap {*}$change port_skew_undone
            }
            puts [format "port skew: round %d left the worst deviation at %.1f ps against %.1f ps,\
                and its %d swaps are taken back" [expr {$round - 1}] $worst $best [dict size $changed]]
        } else {
            puts "port skew: round [expr {$round - 1}] left the worst deviation where it was"
        }
        break
    }
    set best $worst
    if {$round == $port_rounds} {
        puts "port skew: stopped after ECO_PORT_ROUNDS ($port_rounds) rounds, still falling"
        break
    }
    # Each swapped cell with the step that undoes it
    set changed {}
    foreach name [dict keys $deviations] {
        lassign [deviation_range $deviations $name] low high
        set early [expr {$low < -$port_skew_ps}]
        set late [expr {$high > $port_skew_ps}]
        if {$early == $late} {
            continue
        }
        set step [expr {$early ? -1 : 1}]
        foreach inst [clock_drivers [dict get $port_regs $name]] {
            if {[dict exists $changed [$inst getName]]} {
                break
            }
            set lows {}
            set highs {}
            foreach member [clock_subtree_ports $inst] {
                lassign [deviation_range $deviations $member] member_low member_high
                lappend lows $member_low
                lappend highs $member_high
            }
            if {($step < 0 && [tcl::mathfunc::max {*}$highs] + $port_step_ps > $port_skew_ps)
                    || ($step > 0 && [tcl::mathfunc::min {*}$lows] - $port_step_ps < -$port_skew_ps)} {
                break
            }
            if {[swap $inst $step port_skew]} {
                dict set changed [$inst getName] [list $inst [expr {-$step}]]
                break
            }
        }
    }
    if {[dict size $changed] == 0} {
        puts "port skew: no register outside [format %.1f $port_skew_ps] ps has a clock cell left to swap"
        break
    }
}

# The port budgets count from the register nearest the mean clock arrival of clk's registers, which
# the SDC picks when it is read; after the moves above that register may no longer be the nearest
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
puts "swaps: slew $swaps(slew), port skew $swaps(port_skew) ($swaps(port_skew_undone) of them taken\
    back), hold $swaps(hold) ($swaps(hold_undone) of them taken back for slew)"
lassign [deviation_figures [port_deviations $port_regs]] figures worst
puts [format "port registers: deviations %s ps from the mean, worst %.1f ps" $figures $worst]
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
