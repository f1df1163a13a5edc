# Floorplan: core sized from the synthesized area, rows and tracks
source [file join [file dirname [info script]] stage.tcl]
open_stage 1_synth

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesized area
# Every flop is counted at the size of its scan twin, which the scan stage puts in its place, so
# that the starting utilization holds for the netlist that is placed.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> edge drive vt]} {
        set master [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "synthesized area with scan flops: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# core outline
# The height must hold a column of two SRAMs with a few rows above it for the read side, so a
# small design gets a squarer core rather than a lower one.
set site [find_site $::env(PLACE_SITE)]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set sram [[ord::get_db] findMaster fakeram_256x128]
set column_height [expr {2.0 * [$sram getHeight] / $dbu + $::env(MACRO_HALO) + $::env(NORTH_ROWS_MIN)}]

set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
set core_height [expr {max(sqrt($core_area / $::env(CORE_ASPECT_RATIO)), $column_height)}]
set core_height [expr {2 * ceil($core_height / (2 * $row_height)) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]

# From the RTL freeze on, the outline is fixed and no longer follows the synthesized area.
if {[info exists ::env(CORE_WIDTH)] && $::env(CORE_WIDTH) ne ""} {
    set core_width $::env(CORE_WIDTH)
    set core_height $::env(CORE_HEIGHT)
}

set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
    -site $::env(PLACE_SITE)
puts [format "core %.3f x %.3f um, aspect %.3f, utilization %.2f%%" \
    $core_width $core_height [expr {$core_width / $core_height}] \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# tracks
source $::env(MAKE_TRACKS)

save_stage 2_1_floorplan
