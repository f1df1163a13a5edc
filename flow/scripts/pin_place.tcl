# Pin placement by interface: DDC west in stream bands, FFT north, framer east, clock, ring, strobe, resets and scan south
source [file join [file dirname [info script]] stage.tcl]
open_stage 2_2_macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set tech [[ord::get_db] getTech]

# Spreads the ports evenly between two points of one die edge, in the given order, each on a track
# of the edge's layer (M4 on the west and east, M5 on the north and south).
proc spread_pins {names side from to} {
    global block dbu die tech
    if {$side in {west east}} {
        set layer M4
    } else {
        set layer M5
    }
    set pitch [[$tech findLayer $layer] getPitch]
    set width [[$tech findLayer $layer] getWidth]
    set length 0.192
    set step [expr {double($to - $from) / [llength $names]}]
    set index 0
    foreach name $names {
        set along [expr {round(($from + ($index + 0.5) * $step) / $pitch) * $pitch + $pitch / 4}]
        switch $side {
            west {set location [list [$die xMin] $along]; set size [list $length [expr {$width / double($dbu)}]]}
            east {set location [list [$die xMax] $along]; set size [list $length [expr {$width / double($dbu)}]]}
            south {set location [list $along [$die yMin]]; set size [list [expr {$width / double($dbu)}] $length]}
            north {set location [list $along [$die yMax]]; set size [list [expr {$width / double($dbu)}] $length]}
        }
        place_pin -pin_name $name -layer $layer -pin_size $size -force_to_die_boundary \
            -location [lmap value $location {expr {double($value) / $dbu}}]
        incr index
    }
}

# Port names of a bus, least significant bit first.
proc bus_bits {pattern} {
    set names [lmap port [get_ports $pattern] {get_full_name $port}]
    return [lsort -dictionary $names]
}

# DDC, west: each stream's 32 bits at its own band, stream 0 in the south
set streams [expr {[llength [bus_bits ddc_data*]] / 32}]
set band [expr {double([$core dy]) / $streams}]
for {set stream 0} {$stream < $streams} {incr stream} {
    set bits [lrange [bus_bits ddc_data*] [expr {32 * $stream}] [expr {32 * $stream + 31}]]
    set from [expr {[$core yMin] + $stream * $band + $band / 4}]
    spread_pins $bits west $from [expr {$from + $band / 2}]
}
set middle [expr {[$core yMin] + [$core dy] / 2}]
spread_pins ddc_valid west [expr {$middle - 1000}] [expr {$middle + 1000}]

# FFT, north: samples over the bands, bin return over the compressor at the boundary to the SRAM columns
set boundary [$core xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set boundary [expr {min($boundary, [[$inst getBBox] xMin])}]
    }
}
set boundary [expr {$boundary - round($::env(MACRO_CHANNEL) * $dbu)}]
spread_pins [concat fft_out_valid fft_out_sym_start [bus_bits fft_out_data*]] north \
    [expr {[$core xMin] + 5000}] [expr {$boundary - 25000}]
spread_pins [concat fft_bin_valid fft_bin_ready [bus_bits fft_bin_stream*] [bus_bits fft_bin_symbol*] \
    [bus_bits fft_bin_index*] [bus_bits fft_bin_data*]] north [expr {$boundary - 20000}] [expr {$boundary + 20000}]

# framer, east, along the east strip
spread_pins [concat frm_valid frm_ready frm_last [bus_bits frm_carrier*] [bus_bits frm_symbol*] \
    [bus_bits frm_prb*] [bus_bits frm_data*]] east [expr {[$core yMin] + 2000}] [expr {[$core yMax] - 2000}]

# south: the clock at the core's centre, with scan, resets and strobe west of it and the ring east,
# short of the first SRAM column and its channel
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
spread_pins [concat [bus_bits scan_in*] [bus_bits scan_out*] scan_en rst_n sym_strobe] south \
    [expr {$centre - 30000}] [expr {$centre - 1000}]
spread_pins clk south [expr {$centre - 500}] [expr {$centre + 500}]
spread_pins [concat ring_clk ring_rst_n ring_in_valid [bus_bits ring_in_data*] ring_out_valid \
    [bus_bits ring_out_data*]] south [expr {$centre + 1000}] [expr {min($centre + 15000, $boundary)}]

# every port placed
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        error "port [$bterm getName] has no place"
    }
}

save_stage 2_3_pins
