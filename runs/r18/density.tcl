# Cell area per 20 um square of the core over the row area in that square, for run record r18:
#   DB=<build>/flow/results/3_5_detail_place.odb openroad -no_init -exit runs/r18/density.tcl
# Standard cells count with taps, SRAMs and their keep-outs hold no rows and count nowhere.
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set bin [expr {20 * $dbu}]

# row area per square
array set free {}
array set used {}
foreach row [$block getRows] {
    set box [$row getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {set x $next} {
        set column [expr {($x - [$core xMin]) / $bin}]
        set next [expr {min([$box xMax], [$core xMin] + ($column + 1) * $bin)}]
        set key $column,[expr {([$box yMin] - [$core yMin]) / $bin}]
        set free($key) [expr {[info exists free($key)] ? $free($key) : 0.0}]
        set free($key) [expr {$free($key) + double($next - $x) * [$box dy]}]
    }
}

# cell area by the square that holds the cell's centre
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set key [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $bin}],[expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $bin}]
    set used($key) [expr {([info exists used($key)] ? $used($key) : 0.0) + double([$box getDX]) * [$box getDY]}]
}

set shares {}
foreach key [array names used] {
    # squares with less than a quarter of their area in rows sit on a keep-out's edge
    if {![info exists free($key)] || $free($key) < 0.25 * $bin * $bin} {
        continue
    }
    lappend shares [list $key [expr {$used($key) / $free($key)}]]
}
set shares [lsort -real -decreasing -index 1 $shares]
foreach threshold {0.70 0.65 0.60} {
    puts [format "squares over %.0f%%: %d" [expr {100 * $threshold}] [llength [lsearch -all -inline -glob [lmap item $shares {expr {[lindex $item 1] > $threshold ? "y" : "n"}}] y]]]
}
foreach item [lrange $shares 0 4] {
    lassign [split [lindex $item 0] ,] column row
    puts [format "square x %3d to %3d, y %3d to %3d um: %.1f%%" [expr {20 * $column}] [expr {20 * $column + 20}] \
        [expr {20 * $row}] [expr {20 * $row + 20}] [expr {100 * [lindex $item 1]}]]
}
