# Stand-alone SDC of each mode for the hand-off, from the flow's constraints and the measured clock arrivals
set constraints [file normalize [file join [file dirname [info script]] .. constraints]]
set results $::env(RESULTS_DIR)
set run $::env(VIEWS_RUN)

# clock arrivals, {mode {clock {mean late early}}} at each corner in ps, measured by views.tcl
foreach corner {slow fast} {
    set arrival($corner) {}
    foreach mode {func shift} {
        set handle [open $results/6_views_arrival_${corner}_$mode.tcl]
        dict set arrival($corner) $mode [read -nonewline $handle]
        close $handle
    }
}

# The mode's SDC runs in an interpreter of its own in which every SDC command only records its
# words and the file line that called it, so that the lines above it can be copied as comments.
# The sign-off tool's helper is not read there: at_mean_arrival stands in for it with a marker
# that the port delays below replace by numbers. A command that the list does not name stops the
# script, because a constraint must not be left out unseen.
proc record_sdc {path} {
    set child [interp create]
    interp eval $child {
        set ::clock_tree_built 1
        set ::records {}

        proc record {command words} {
            set frame [info frame -2]
            lappend ::records [list [dict get $frame file] [dict get $frame line] $command $words]
        }
        foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
            set_clock_transition set_propagated_clock set_clock_groups set_case_analysis set_driving_cell
            set_drive set_input_transition set_load set_max_fanout set_max_transition set_max_capacitance
            set_timing_derate set_input_delay set_output_delay set_multicycle_path set_max_delay
            set_min_delay set_false_path set_disable_timing group_path} {
            proc $command {args} "record $command \$args"
        }

        proc object {command words} {
            set text $command
            foreach word $words {
                if {[string match {\[*\]} $word]} {
                    append text " $word"
                } elseif {[llength $word] > 1 || [regexp {[][{}$;\\ ]} $word]} {
                    append text " {[join $word]}"
                } else {
                    append text " $word"
                }
            }
            return "\[$text\]"
        }
        foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
            all_inputs all_outputs all_clocks all_registers current_design} {
            proc $command {args} "object $command \$args"
        }

        proc at_mean_arrival {clock} {
            return [list -clock $clock -reference_pin @mean_arrival]
        }
        proc mean_clock_arrival {args} {
            error "mean_clock_arrival: the hand-off SDC takes budgets from at_mean_arrival only"
        }

        rename source tcl_source
        proc source {path} {
            if {[file tail $path] eq "sdc.tcl" && [file tail [file dirname $path]] eq "signoff"} {
                return
            }
            uplevel 1 [list tcl_source $path]
        }
        proc unknown {args} {
            error "no hand-off rule for the SDC command [lindex $args 0]"
        }
    }
    interp eval $child [list source $path]
    set records [interp eval $child {set ::records}]
    interp delete $child
    return $records
}

# The comment lines above a command, passing over the set, if and for lines that build its
# arguments, and whether a blank line comes before them.
proc comment_above {path line} {
    global source_lines
    if {![info exists source_lines($path)]} {
        set handle [open $path]
        set source_lines($path) [split [read $handle] \n]
        close $handle
    }
    set comments {}
    set blank 0
    for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
        set text [string trim [lindex $source_lines($path) $index]]
        if {[string match #* $text]} {
            set comments [linsert $comments 0 [list $path $index $text]]
        } elseif {[regexp {^(\}|(set|lappend|incr|if|for|foreach)\M)} $text]} {
            continue
        } else {
            set blank [expr {$text eq ""}]
            break
        }
    }
    return [list $blank $comments]
}

proc word_text {word} {
    if {[string match {\[*\]} $word] || ![regexp {[][{}$;\\ ]} $word]} {
        return $word
    }
    return "{$word}"
}

# A port delay counted from the mean arrival becomes a number from the clock port. The reference
# register's late arrival at SS is added to the -max delay of an input and its early arrival at FF to
# the -min delay, and both are subtracted for an output.
proc port_delay {command words mode} {
    global arrival
    set options {}
    set objects {}
    set delay {}
    set side {}
    set clock {}
    set counted 0
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        switch -- $word {
            -clock {
                set clock [lindex $words [incr index]]
                lappend options -clock $clock
            }
            -reference_pin {
                if {[lindex $words [incr index]] ne "@mean_arrival"} {
                    error "$command: a reference pin other than the mean arrival"
                }
                set counted 1
            }
            -max - -min {
                set side $word
                lappend options $word
            }
            default {
                if {[string match -* $word]} {
                    lappend options $word
                } elseif {$delay eq "" && [string is double -strict $word]} {
                    set delay $word
                } else {
                    lappend objects $word
                }
            }
        }
    }
    if {!$counted} {
        return [list [concat $command $options $delay $objects] {}]
    }
    if {$side eq ""} {
        error "$command $words: a delay from the mean arrival needs -max or -min"
    }
    if {$side eq "-max"} {
        set latency [dict get $arrival(slow) $mode $clock late]
        set label "late at SS"
    } else {
        set latency [dict get $arrival(fast) $mode $clock early]
        set label "early at FF"
    }
    set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
    set number [format %.1f [expr "$delay $sign $latency"]]
    set note [format "%s %s %.1f (%s %s)" $delay $sign $latency $clock $label]
    return [list [concat $command $options $number $objects] $note]
}

proc arrival_text {mode clock} {
    global arrival
    set text {}
    foreach corner {slow fast} label {SS FF} {
        lappend text [format "%s %.1f (%.1f, %.1f)" $label {*}[lmap key {mean late early} {
            dict get $arrival($corner) $mode $clock $key
        }]]
    }
    join $text ", "
}

foreach mode {func shift} {
    set path $constraints/$mode.sdc
    set lines [list "# uplink_dfe hand-off constraints in ps and fF, $mode mode, from flow/constraints/$mode.sdc and run $run"]
    set written {}
    set explained 0

    foreach record [record_sdc $path] {
        lassign $record file line command words
        lassign [comment_above $file $line] blank comments
        set new {}
        foreach comment $comments {
            if {[lrange $comment 0 1] ni $written} {
                lappend written [lrange $comment 0 1]
                lappend new [lindex $comment 2]
            }
        }

        set note {}
        if {$command in {set_input_delay set_output_delay}} {
            lassign [port_delay $command $words $mode] words note
            set command {}
            if {$note ne "" && !$explained} {
                set explained 1
                lappend lines "" \
                    "# Port delays count from the clock edge at the port. The flow counts each budget from the" \
                    "# clock's arrival at the register nearest the mean arrival, late for -max delays and early" \
                    "# for -min delays once the derates apply. Each number adds that arrival to an input's budget" \
                    "# or subtracts it from an output's, the late one at SS and the early one at FF. It holds for" \
                    "# setup at SS and hold at FF. Arrivals in ps in run $run, mean (late, early):"
                foreach clock [dict keys [dict get $arrival(slow) $mode]] {
                    lappend lines [format "#   %-9s %s" $clock [arrival_text $mode $clock]]
                }
            }
        }

        if {[llength $new] > 0 || $blank} {
            lappend lines ""
        }
        lappend lines {*}$new
        set text [join [lmap word [concat $command $words] {word_text $word}]]
        if {$note ne ""} {
            append text " ;# $note"
        }
        lappend lines $text
    }

    set handle [open $results/views/uplink_dfe_$mode.sdc w]
    puts $handle [join $lines \n]
    close $handle
    puts "wrote $results/views/uplink_dfe_$mode.sdc"
}
