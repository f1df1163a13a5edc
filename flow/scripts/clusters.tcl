# Load clusters by location, shared by register cloning and the fanout trees; max_loads is the caller's

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc loads {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# Splits pins into clusters of nearly equal size by cutting across the longer side of their bounding
# box, recursively. A cluster holds one pin less than the fanout limit, which leaves room on every
# driver for the SI pin that the scan chain will add.
proc clusters {pins} {
    global max_loads
    set size [expr {$max_loads - 1}]
    set count [expr {([llength $pins] + $size - 1) / $size}]
    if {$count <= 1} {
        return [list $pins]
    }
    set points [lmap pin $pins {list $pin {*}[centre [$pin getInst]]}]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$span_x >= $span_y ? 1 : 2}]
    set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
    set first [expr {round(double([llength $pins]) * ($count / 2) / $count)}]
    return [concat [clusters [lrange $sorted 0 $first-1]] [clusters [lrange $sorted $first end]]]
}

proc cluster_centre {pins} {
    set xs [lmap pin $pins {lindex [centre [$pin getInst]] 0}]
    set ys [lmap pin $pins {lindex [centre [$pin getInst]] 1}]
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
