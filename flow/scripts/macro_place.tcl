# Macro placement: one SRAM column per stream in the east part, pins facing west into the column's channel
source [file join [file dirname [info script]] stage.tcl]
open_stage 2_1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# SRAMs by stream
set columns [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {![regexp {g_queue\\?\[([0-9]+)\\?\]} [$inst getName] -> stream]} {
        error "SRAM [$inst getName] is in no reorder queue"
    }
    dict lappend columns $stream [$inst getName]
}
set streams [lsort -integer [dict keys $columns]]
puts "SRAM columns: [llength $streams], [llength [join [dict values $columns]]] SRAMs"

# placement grid
# Origins on the site grid across and on the M4 track pitch upward, so that every SRAM pin on its
# west edge lies on an M4 track.
set grid_x [[find_site $::env(PLACE_SITE)] getWidth]
set grid_y [[[[ord::get_db] getTech] findLayer M4] getPitch]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set channel [expr {round($::env(MACRO_CHANNEL) * $dbu)}]
set east_strip [expr {round($::env(EAST_STRIP) * $dbu)}]

# columns, from the east edge westward
# The east strip holds the framer's output registers. Stream 0 takes the westmost column, next
# to the bands, and each column's two SRAMs are stacked from the core's south edge in name order.
set x [expr {[$core xMax] - $east_strip}]
foreach stream [lreverse $streams] {
    set names [lsort [dict get $columns $stream]]
    set width [[[$block findInst [lindex $names 0]] getMaster] getWidth]
    set x [expr {($x - $width) / $grid_x * $grid_x}]
    set y [expr {([$core yMin] + $grid_y - 1) / $grid_y * $grid_y}]
    foreach name $names {
        place_macro -macro_name $name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -orientation R0 -exact
        set y [expr {$y + [[[$block findInst $name] getMaster] getHeight]}]
    }

    # keep-out on the west, east and north sides of the column
    odb::dbBlockage_create $block [expr {$x - $halo}] [$core yMin] [expr {$x + $width + $halo}] [expr {$y + $halo}]
    set x [expr {$x - $channel}]
}

# rows leave the SRAMs and their keep-outs
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# legality
# The standard cells are not placed yet, so check_placement has to wait for detailed placement.
# Macros are held to the core, their grid and each other here.
set macros [lmap name [join [dict values $columns]] {$block findInst $name}]
foreach sram $macros {
    set box [$sram getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "[$sram getName] lies outside the core"
    }
    if {[$box xMin] % $grid_x != 0 || [$box yMin] % $grid_y != 0} {
        error "[$sram getName] is off its placement grid"
    }
    foreach other $macros {
        if {$other eq $sram} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "[$sram getName] overlaps [$other getName]"
        }
    }
}
save_stage 2_2_macros
