# Starting utilization and core aspect ratio, on the floorplan database after the scan swap
source [file join [file dirname [info script]] check_common.tcl]
read_db $::env(OWN_FLOORPLAN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Standard cells and SRAMs by their LEF outlines, on the floorplan after the scan swap, so that the
# 56% holds for the netlist that is placed. Taps and fillers are not counted.
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}

set core [$block getCoreArea]
set width [expr {double([$core dx]) / $dbu}]
set height [expr {double([$core dy]) / $dbu}]
note "core" [format "%.3f x %.3f um, %.0f um2" $width $height [expr {$width * $height}]]
note "area" [format "%d cells %.0f um2, %d SRAMs %.0f um2" $cells $cell_area $macros $macro_area]

set target 56.0
set tolerance $::env(UTILIZATION_TOLERANCE)
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
result [expr {abs($utilization - $target) <= $tolerance}] "utilization" \
    [format "%.2f%% (target %.0f%% +-%.1f)" $utilization $target $tolerance]

set aspect [expr {$width / $height}]
result [expr {$aspect >= 1.0 && $aspect <= 1.4}] "core aspect ratio" [format "%.3f (limits 1.0 to 1.4)" $aspect]

finish check_utilization
