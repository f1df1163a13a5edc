# Opening and saving of our own stages, run through ORFS's "make run" for its library variables
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# From the clock tree on, the stages time the slow corner for setup and hold and the fast corner
# for hold, so open_stage takes the corner list of STAGE_CORNERS when it is set.
proc open_stage {input} {
    set_thread_count $::env(NUM_CORES)
    if {[info exists ::env(STAGE_CORNERS)] && $::env(STAGE_CORNERS) ne ""} {
        define_corners {*}$::env(STAGE_CORNERS)
        foreach corner $::env(STAGE_CORNERS) {
            foreach lib $::env([string toupper $corner]_LIB_FILES) {
                read_liberty -corner $corner $lib
            }
        }
    } else {
        foreach lib $::env(LIB_FILES) {
            read_liberty $lib
        }
    }
    read_db $::env(RESULTS_DIR)/$input.odb
    # Stages after the clock tree read the SDC with propagated clocks.
    if {[string match {[4-6]_*} $input]} {
        set ::clock_tree_built 1
    }
    read_constraints
    source $::env(SET_RC_TCL)
    # The platform estimates clock wires at the M1 to M3 average; the trunks run on M5 and above.
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
    if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
        source $::env(FASTROUTE_TCL)
    }
    set_dont_use $::env(DONT_USE_CELLS)
}

# An SDC name that matches nothing is only a warning in OpenSTA, so the flow counts those warnings
# and stops on the first one.
proc read_constraints {} {
    tee -variable ::sdc_messages [list read_sdc $::env(FLOW_SDC)]
    set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*not found} $::sdc_messages]
    if {$unmatched > 0} {
        error "$::env(FLOW_SDC): $unmatched constraint names match nothing"
    }
}

proc save_stage {output} {
    write_db $::env(RESULTS_DIR)/$output.odb
    puts "saved $::env(RESULTS_DIR)/$output.odb"
}

# Fails the stage when the timer finds endpoints without a constraint, or registers without a clock.
proc require_constrained {} {
    tee -variable ::setup_messages {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops}
    if {[string trim $::setup_messages] ne ""} {
        error "check_setup found unconstrained or unclocked logic"
    }
}

proc find_site {name} {
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $name]
        if {$site ne "NULL"} {
            return $site
        }
    }
    error "site $name is in no library"
}

# Fails the stage when an instance has a supply pin on no net or on a signal net.
proc require_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr open
            }
        }
    }
    if {$open > 0} {
        error "$open supply pins are unconnected"
    }
}
