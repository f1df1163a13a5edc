# Result lines and database opening for our own sign-off checks
set failures 0

proc result {ok name detail} {
    global failures
    puts [format "%-4s  %-22s  %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr failures
    }
}

proc note {name detail} {
    puts [format "note  %-22s  %s" $name $detail]
}

proc finish {script} {
    global failures
    if {$failures > 0} {
        puts "$script: $failures failures"
        exit 1
    }
    puts "$script: all targets met"
}

set func_sdc [file normalize [file join [file dirname [info script]] .. flow constraints func.sdc]]

# Opens a database with the slow-corner libraries and the functional constraints. A database of a
# stage after the clock tree gets propagated clocks, like the flow's own stages.
proc open_timed {db} {
    source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
    read_db $db
    if {[string match {[4-6]_*} [file tail $db]]} {
        set ::clock_tree_built 1
    }
    read_sdc $::func_sdc
    source $::env(SET_RC_TCL)
}
