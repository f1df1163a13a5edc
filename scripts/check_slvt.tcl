# SLVT share of the standard cells
source [file join [file dirname [info script]] check_common.tcl]
read_db $::env(OWN_DB)

# Logic cells only, so SRAMs, taps, fillers and decaps are left out. Tie cells count, since they
# carry a threshold like any other library cell.
set counts [dict create L 0 R 0 SL 0]
set cells 0
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
        continue
    }
    incr cells
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> threshold]} {
        dict incr counts $threshold
    } else {
        lappend unknown [$master getName]
    }
}

set limit 32.0
set share [expr {$cells > 0 ? 100.0 * [dict get $counts SL] / $cells : 100.0}]
note thresholds [format "%d cells: LVT %d, RVT %d, SLVT %d" $cells \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL]]
result [expr {[llength $unknown] == 0}] "threshold known" \
    "cells without a threshold suffix: [llength $unknown] [lrange [lsort -unique $unknown] 0 4]"
result [expr {$cells > 0 && $share <= $limit}] "SLVT share" [format "%.2f%% of %d cells (limit %.0f%%)" $share $cells $limit]

finish check_slvt
