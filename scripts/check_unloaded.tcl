# Cells with an output that drives nothing, counted on a database of any stage
source [file join [file dirname [info script]] check_common.tcl]
read_db $::env(OWN_DB)
set block [ord::get_db_block]
note database $::env(OWN_DB)

# Taps, fill, decaps and antenna diodes have no output to serve. Tie cells are counted like any
# other cell.
proc physical_only {master} {
    if {[$master getType] ne "CORE"} {
        return 1
    }
    return [regexp {^(TAPCELL|FILLER|DECAP|ANTENNA)} [$master getName]]
}

proc has_load {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {OUTPUT INOUT}} {
            return 1
        }
    }
    return 0
}

set unloaded {}
set by_master [dict create]
set checked 0
set dummy_loads 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[physical_only $master]} {
        continue
    }

    # TritonCTS adds clkload cells to even out the leaf capacitance of the tree. They drive
    # nothing by design, so they are counted apart.
    if {[string match clkload* [$inst getName]]} {
        incr dummy_loads
        continue
    }
    incr checked
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || ![has_load $net]} {
            lappend unloaded [list [$inst getName] [[$iterm getMTerm] getName] [$master getName]]
            dict incr by_master [$master getName]
            break
        }
    }
}

# the first few, and the count by cell type
foreach entry [lrange $unloaded 0 19] {
    lassign $entry name pin master
    puts "      $name/$pin ($master)"
}
foreach {master count} [lsort -integer -decreasing -stride 2 -index 1 $by_master] {
    note $master "$count cells"
}
if {$dummy_loads > 0} {
    note "clock tree loads" "$dummy_loads clkload cells, not counted"
}

result [expr {[llength $unloaded] == 0}] "unloaded outputs" \
    "[llength $unloaded] of $checked cells have an output that drives nothing"

finish check_unloaded
