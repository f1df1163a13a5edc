# Holds the placed database and the flow settings to the floorplan and scan targets; exits 1 on any miss
set placed $::env(CHECK_DB)
set floorplan $::env(RESULTS_DIR)/2_6_scan.odb
set failures 0

proc result {ok name detail} {
    global failures
    puts [format "%-4s  %-22s  %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr failures
    }
}

proc area_um2 {box dbu} {
    return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / ($dbu * $dbu)}]
}

# utilization at floorplan: standard cells (with their scan flops, without taps) and SRAMs over the
# core
set tolerance $::env(UTILIZATION_TOLERANCE)
set setting $::env(CORE_UTILIZATION)
result [expr {abs($setting - 56) <= $tolerance}] "utilization setting" \
    "CORE_UTILIZATION = $setting (target 56 +-$tolerance)"

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan
set block [[$floorplan_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set used 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        continue
    }
    set used [expr {$used + [area_um2 [$inst getBBox] $dbu]}]
}
set utilization [expr {100.0 * $used / [area_um2 [$block getCoreArea] $dbu]}]
result [expr {abs($utilization - 56) <= $tolerance}] "utilization" \
    [format "%.2f%% at floorplan (target 56 +-%s)" $utilization $tolerance]

# the placed design from here on
read_db $placed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# outline: a rectangle, width over height 1.0 to 1.4
foreach {name box} [list core $core die $die] {
    set aspect [expr {double([$box dx]) / [$box dy]}]
    result [expr {$aspect >= 1.0 && $aspect <= 1.4}] "$name aspect ratio" \
        [format "%.3f (%.2f x %.2f um, target 1.0 to 1.4)" $aspect [expr {[$box dx] / double($dbu)}] [expr {[$box dy] / double($dbu)}]]
}
set setting $::env(CORE_ASPECT_RATIO)
result [expr {$setting >= 1.0 && $setting <= 1.4}] "aspect setting" "CORE_ASPECT_RATIO = $setting (target 1.0 to 1.4)"

# SRAMs: orientation R0 with every signal pin on the west edge, and no cell inside the keep-out
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
result [expr {[llength $macros] > 0}] "SRAMs found" "[llength $macros] macros"
foreach macro $macros {
    set west [[$macro getBBox] xMin]
    set off_west 0
    foreach iterm [$macro getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [[$iterm getBBox] xMin] != $west} {
            incr off_west
        }
    }
    set orient [$macro getOrient]
    result [expr {$orient eq "R0" && $off_west == 0}] "SRAM orientation" \
        "[$macro getName] $orient, signal pins off the west edge: $off_west"
}
# Rows are what legal cells stand on, so a keep-out holds when no row enters it. Cells are judged
# as well once they are legalized: after global placement they still lie anywhere.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set legal 1
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ([[$inst getBBox] yMin] - [$core yMin]) % $row_height != 0} {
        set legal 0
        break
    }
}
set intruders 0
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMax] > $x0 && [$area xMin] < $x1 && [$area yMax] > $y0 && [$area yMin] < $y1} {
            incr intruders
            puts "      row [$row getName] enters the keep-out of [$macro getName]"
        }
    }
    if {!$legal} {
        continue
    }
    foreach inst [$block getInsts] {
        set area [$inst getBBox]
        if {![[$inst getMaster] isBlock] && [$inst isPlaced] &&
            [$area xMax] > $x0 && [$area xMin] < $x1 && [$area yMax] > $y0 && [$area yMin] < $y1} {
            incr intruders
            puts "      [$inst getName] enters the keep-out of [$macro getName]"
        }
    }
}
set judged [expr {$legal ? "rows and cells" : "rows only, cells not legalized yet"}]
result [expr {$halo > 0 && $intruders == 0}] "SRAM keep-outs" "$::env(MACRO_HALO) um, $judged, inside: $intruders"

# pin sides by port group
proc side {bterm} {
    global die
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMin] == [$die xMin]} {return west}
    if {[$box xMax] == [$die xMax]} {return east}
    if {[$box yMin] == [$die yMin]} {return south}
    if {[$box yMax] == [$die yMax]} {return north}
    return inside
}
set groups {
    ddc_* west
    fft_* north
    frm_* east
    ring_* south
    sym_* south
    scan_* south
    clk south
    rst_n south
}
set misplaced 0
set supply_layers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend supply_layers [[$box getTechLayer] getName]
            }
        }
        continue
    }
    set wanted ""
    foreach {pattern edge} $groups {
        if {[string match $pattern $name]} {
            set wanted $edge
            break
        }
    }
    set found [expr {[llength [$bterm getBPins]] ? [side $bterm] : "nowhere"}]
    if {$found ne $wanted} {
        incr misplaced
        puts "      $name on the $found edge, wanted [expr {$wanted eq {} ? {a group} : $wanted}]"
    }
}
result [expr {$misplaced == 0}] "pin sides" "ports off their group's edge: $misplaced"
# The clock enters at the centre of the south edge, where the tree starts.
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_offset [expr {([$clock_box xCenter] - ([$core xMin] + [$core xMax]) / 2) / double($dbu)}]
result [expr {[side [$block findBTerm clk]] eq "south" && abs($clock_offset) <= 2.0}] "clock entry" \
    [format "clk %.2f um from the centre of the south edge (target within 2)" $clock_offset]
set supply_layers [lsort -unique $supply_layers]
result [expr {$supply_layers eq "M7"}] "supply pins" "on [join $supply_layers {, }] (target M7)"
set bands_ok 1
set streams [expr {[llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {ddc_data*}]] / 32}]
set band [expr {double([$core dy]) / $streams}]
foreach bterm [$block getBTerms] {
    if {[regexp {^ddc_data\[([0-9]+)\]$} [$bterm getName] -> bit]} {
        set stream [expr {$bit / 32}]
        set y [[[lindex [$bterm getBPins] 0] getBBox] yCenter]
        if {$y < [$core yMin] + $stream * $band || $y > [$core yMin] + ($stream + 1) * $band} {
            set bands_ok 0
            puts "      [$bterm getName] lies outside the band of stream $stream"
        }
    }
}
result $bands_ok "DDC stream bands" "$streams bands on the west edge, stream 0 in the south"

# routing layers: signals on M2 to M7, M8 and M9 left to the chip grid
result [expr {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq "M7"}] "routing layers" \
    "MIN_ROUTING_LAYER = $::env(MIN_ROUTING_LAYER), MAX_ROUTING_LAYER = $::env(MAX_ROUTING_LAYER) (target M2 to M7)"
set high_pins 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 7} {
                incr high_pins
            }
        }
    }
}
result [expr {$high_pins == 0}] "pin layers" "pins above M7: $high_pins"

# scan: every flop a scan flop with its enable connected
set flops 0
set plain {}
set open_enable 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
        continue
    }
    incr flops
    if {![string match SDF* [$master getName]]} {
        lappend plain [$inst getName]
        continue
    }
    if {[[$inst findITerm SE] getNet] eq "NULL"} {
        incr open_enable
    }
}
result [expr {[llength $plain] == 0 && $open_enable == 0}] "scan flops" \
    "$flops flops, without scan: [llength $plain], scan enable open: $open_enable"
# scan chains, once stitched: each scan_in reaches its scan_out through SI and QN (and any buffers
# that repair put in between), every scan flop is in exactly one chain, and no chain ends on a
# synchronizer's first stage

# The next SI pin or output port that a net reaches, through buffers.
proc chain_next {net} {
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                return [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return [list flop $inst]
            }
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return [list none ""]
}

set first_net [[$block findBTerm {scan_in[0]}] getNet]
if {$first_net eq "NULL" || [lindex [chain_next $first_net] 0] eq "none"} {
    puts "note  scan chains          not judged: the chains are not stitched yet"
} else {
    set chained [dict create]
    set broken 0
    set sync_ends 0
    for {set chain 0} {$chain < 16} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set last ""
        while {1} {
            lassign [chain_next $net] kind object
            if {$kind ne "flop" || [dict exists $chained [$object getName]]} {
                break
            }
            dict set chained [$object getName] $chain
            set last $object
            set net [[$object findITerm QN] getNet]
        }
        if {$kind ne "port" || [$object getName] ne "scan_out\[$chain\]"} {
            incr broken
        } elseif {[string match {*.sync_meta$*} [$last getName]]} {
            incr sync_ends
        }
    }
    result [expr {$broken == 0 && [dict size $chained] == $flops && $sync_ends == 0}] "scan chains" \
        "16 chains, [dict size $chained] of $flops flops chained, broken: $broken, ending on a synchronizer: $sync_ends"
}

if {$failures > 0} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: all targets met"
