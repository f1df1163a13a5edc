# Hand-off views of the final database and their checks, one step per session (VIEW_STEP)
source [file join [file dirname [info script]] stage.tcl]
set step $::env(VIEW_STEP)
set results $::env(RESULTS_DIR)
set views $results/views
file mkdir $views

# frozen die
set die_width [expr {$::env(CORE_WIDTH) + 2 * $::env(CORE_MARGIN)}]
set die_height [expr {$::env(CORE_HEIGHT) + 2 * $::env(CORE_MARGIN)}]

# pin edges and layers of the plan
set pin_groups {
    ddc_*   west  M4
    fft_*   north M5
    frm_*   east  M4
    ring_*  south M5
    sym_*   south M5
    scan_*  south M5
    clk     south M5
    rst_n   south M5
}
set block_layers {M1 M2 M3 M4 M5 M6 M7}

proc rect_text {rect} {
    join [lmap value $rect {format %.3f [expr {$value / 1000.0}]}]
}

# Cover obstructions: every routing layer of the block minus its pin shapes, each widened by the
# layer's spacing so that a wire of the chip can reach the pin without touching the cover. Slabs
# between the x edges of the cuts are split along y and merged again where neighbours agree.
proc cover {box cuts} {
    lassign $box x0 y0 x1 y1
    set xs [list $x0 $x1]
    foreach cut $cuts {
        lassign $cut cx0 cy0 cx1 cy1
        foreach x [list $cx0 $cx1] {
            if {$x > $x0 && $x < $x1} {
                lappend xs $x
            }
        }
    }
    set xs [lsort -integer -unique $xs]
    set rects {}
    set open {}
    for {set index 0} {$index < [llength $xs] - 1} {incr index} {
        set left [lindex $xs $index]
        set right [lindex $xs $index+1]
        set blocked {}
        foreach cut $cuts {
            lassign $cut cx0 cy0 cx1 cy1
            if {$cx0 <= $left && $cx1 >= $right} {
                lappend blocked [list [expr {max($cy0, $y0)}] [expr {min($cy1, $y1)}]]
            }
        }
        set free {}
        set bottom $y0
        foreach span [lsort -integer -index 0 $blocked] {
            lassign $span low high
            if {$low > $bottom} {
                lappend free [list $bottom $low]
            }
            set bottom [expr {max($bottom, $high)}]
        }
        if {$bottom < $y1} {
            lappend free [list $bottom $y1]
        }

        # spans that continue from the last slab
        set next {}
        foreach span $free {
            if {[dict exists $open $span]} {
                dict set next $span [dict get $open $span]
            } else {
                dict set next $span $left
            }
        }
        dict for {span start} $open {
            if {![dict exists $next $span]} {
                lappend rects [list $start {*}[lindex $span 0] $left [lindex $span 1]]
            }
        }
        set open $next
    }
    dict for {span start} $open {
        lappend rects [list $start [lindex $span 0] $x1 [lindex $span 1]]
    }
    return $rects
}

# pin shapes of a LEF by pin and layer: {pin {layer {rect ...}}}, in nm
proc lef_pins {text} {
    set pins {}
    set pin ""
    set layer ""
    foreach line [split $text \n] {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s*OBS\s*$} $line]} {
            set pin ""
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
            set pin ""
        } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
            set layer $name
        } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> xa ya xb yb]} {
            set rects [expr {[dict exists $pins $pin $layer] ? [dict get $pins $pin $layer] : {}}]
            dict set pins $pin $layer [linsert $rects end [lmap value [list $xa $ya $xb $yb] {expr {round($value * 1000)}}]]
        }
    }
    return $pins
}

set failures 0
proc result {ok name detail} {
    global failures
    puts [format "%-4s  %-26s  %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr failures
    }
}

# checks of the written views
if {$step eq "check"} {
    read_db $results/6_final.odb
    set block [ord::get_db_block]
    set ports {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
        }
    }
    set checks [expr {[info exists ::env(VIEW_CHECKS)] ? $::env(VIEW_CHECKS) : "gds lef liberty netlist sdc"}]
    proc view {name default} {
        expr {[info exists ::env($name)] ? $::env($name) : $default}
    }

    # GDS: top cell, outline, empty cells, fill
    # The SRAM is the one cell allowed to be empty, because the kit has no layout for it.
    if {"gds" in $checks} {
        set gds [view VIEW_GDS $views/uplink_dfe.gds]
        set python {
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
tops = layout.top_cells()
print("top", " ".join(cell.name for cell in tops))
if len(tops) == 1:
    box = tops[0].dbbox()
    print("box", box.left, box.bottom, box.right, box.top)
    print("fill", sum(1 for inst in tops[0].each_inst() if inst.cell.name.startswith(("FILLER", "DECAP"))))
print("empty", " ".join(cell.name for cell in layout.each_cell() if cell.is_empty()))
        }
        if {[catch {exec $::env(PYTHON_EXE) -c $python $gds 2>@1} output]} {
            result 0 "GDS read" $output
        } else {
            array set gds_facts {box {} fill 0}
            foreach line [split $output \n] {
                set gds_facts([lindex $line 0]) [lrange $line 1 end]
            }
            result [expr {$gds_facts(top) eq "uplink_dfe"}] "GDS top cell" "top cells: $gds_facts(top)"
            lassign $gds_facts(box) left bottom right top
            set outline_ok [expr {[llength $gds_facts(box)] == 4 && abs($left) < 1e-3 && abs($bottom) < 1e-3
                && abs($right - $die_width) < 1e-3 && abs($top - $die_height) < 1e-3}]
            result $outline_ok "GDS outline" \
                [format "%s, die %.3f x %.3f um" [join $gds_facts(box)] $die_width $die_height]
            result [expr {$gds_facts(empty) in {"" fakeram_256x128}}] "GDS cells" \
                "empty cells: [expr {$gds_facts(empty) eq {} ? {none} : $gds_facts(empty)}] (the SRAM has no layout in the kit)"
            set fill 0
            foreach inst [$block getInsts] {
                if {[string match FILLER* [[$inst getMaster] getName]] || [string match DECAP* [[$inst getMaster] getName]]} {
                    incr fill
                }
            }
            result [expr {$fill > 0 && $gds_facts(fill) == $fill}] "GDS fill" "$gds_facts(fill) filler cells, $fill in the database"
        }
    }

    # LEF: size, pins by edge and layer, supply straps, cover, M8 and M9
    if {"lef" in $checks} {
        set handle [open [view VIEW_LEF $views/uplink_dfe.lef]]
        set text [read $handle]
        close $handle
        set dbu [$block getDbUnitsPerMicron]
        set width [expr {round($die_width * 1000)}]
        set height [expr {round($die_height * 1000)}]
        set size_ok [regexp {SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> lef_width lef_height]
        result [expr {$size_ok && round($lef_width * 1000) == $width && round($lef_height * 1000) == $height}] \
            "LEF size" [format "%s x %s um, die %.3f x %.3f um" $lef_width $lef_height $die_width $die_height]

        set pins [lef_pins $text]
        set misplaced {}
        dict for {name direction} $ports {
            set wanted {}
            foreach {pattern edge layer} $pin_groups {
                if {[string match $pattern $name]} {
                    set wanted [list $edge $layer]
                    break
                }
            }
            if {![dict exists $pins $name]} {
                lappend misplaced "$name missing"
                continue
            }
            dict for {layer rects} [dict get $pins $name] {
                foreach rect $rects {
                    lassign $rect xa ya xb yb
                    set edge [expr {$xa == 0 ? "west" : $xb == $width ? "east" : $ya == 0 ? "south" : $yb == $height ? "north" : "inside"}]
                    if {[list $edge $layer] ne $wanted} {
                        lappend misplaced "$name on $layer at the $edge edge, plan: [join $wanted { on }]"
                    }
                }
            }
        }
        set extra [lmap name [dict keys $pins] {expr {[dict exists $ports $name] || $name in {VDD VSS} ? [continue] : $name}}]
        result [expr {[llength $misplaced] == 0 && [llength $extra] == 0}] "LEF signal pins" \
            "[dict size $ports] ports, off the plan: [llength $misplaced], unknown pins: [llength $extra]"
        foreach line [concat [lrange $misplaced 0 9] $extra] {
            puts "      $line"
        }

        foreach net {VDD VSS} {
            set straps {}
            foreach swire [[$block findNet $net] getSWires] {
                foreach wire [$swire getWires] {
                    if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M7"} {
                        lappend straps [lmap value [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] {
                            expr {round($value * 1000.0 / $dbu)}
                        }]
                    }
                }
            }
            set shapes [expr {[dict exists $pins $net] ? [dict get $pins $net] : {}}]
            set on_m7 [expr {[dict exists $shapes M7] ? [lsort [dict get $shapes M7]] : {}}]
            result [expr {[dict keys $shapes] eq "M7" && $on_m7 eq [lsort $straps] && [llength $straps] > 0}] \
                "LEF $net pin" "[llength $on_m7] M7 shapes on layers [dict keys $shapes], [llength $straps] M7 straps in the grid"
        }

        set obstructions {}
        set in_obs 0
        foreach line [split $text \n] {
            if {[regexp {^\s*OBS\s*$} $line]} {
                set in_obs 1
            } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
                set in_obs 0
            } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
                dict set obstructions $layer {}
            } elseif {$in_obs && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> xa ya xb yb]} {
                dict lappend obstructions $layer [lmap value [list $xa $ya $xb $yb] {expr {round($value * 1000)}}]
            }
        }
        set overlaps 0
        dict for {name shapes} $pins {
            dict for {layer rects} $shapes {
                if {![dict exists $obstructions $layer]} {
                    continue
                }
                foreach rect $rects {
                    lassign $rect xa ya xb yb
                    foreach cover [dict get $obstructions $layer] {
                        lassign $cover ca cb cc cd
                        if {$xa < $cc && $xb > $ca && $ya < $cd && $yb > $cb} {
                            incr overlaps
                        }
                    }
                }
            }
        }
        result [expr {[lsort [dict keys $obstructions]] eq [lsort $block_layers] && $overlaps == 0}] "LEF obstructions" \
            "on [join [dict keys $obstructions] {, }], over pins: $overlaps"
        set upper [regexp -all -line {^\s*LAYER\s+(M8|M9|V7|V8)\s*;} $text]
        result [expr {$upper == 0}] "LEF M8 and M9 free" "shapes on M8, M9 or their vias: $upper"
    }

    # Liberty: ports, arcs, clock pins, leakage, supply pins
    if {"liberty" in $checks} {
        foreach lib [view VIEW_LIBS [list $views/uplink_dfe_ss.lib $views/uplink_dfe_ff.lib]] {
            set handle [open $lib]
            set text [read $handle]
            close $handle
            set label [file tail $lib]
            if {[catch {read_liberty $lib} message]} {
                result 0 "$label read" $message
                continue
            }
            set pin ""
            set arcs {}
            foreach line [split $text \n] {
                if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
                    dict set arcs $pin {}
                } elseif {$pin ne "" && [regexp {^\s*(direction|timing_type|related_pin|capacitance|clock)\s*:\s*"?([^";]+)"?} $line -> key value]} {
                    dict lappend arcs $pin $key [string trim $value]
                }
            }
            set missing {}
            dict for {port direction} $ports {
                if {![dict exists $arcs $port]} {
                    lappend missing "$port missing"
                    continue
                }
                set facts [dict get $arcs $port]
                set types [lsort -unique [lmap {key value} $facts {expr {$key eq "timing_type" ? $value : [continue]}}]]
                set capacitance [lmap {key value} $facts {expr {$key eq "capacitance" ? $value : [continue]}}]
                if {$port in {clk ring_clk}} {
                    set wanted {max_clock_tree_path min_clock_tree_path}
                    if {[lsearch $facts clock] < 0 || $capacitance eq "" || $capacitance <= 0} {
                        lappend missing "$port not a clock pin with a capacitance"
                    }
                } elseif {$direction eq "input"} {
                    set wanted {hold_rising setup_rising}
                } else {
                    set wanted rising_edge
                }
                foreach type $wanted {
                    if {$type ni $types} {
                        lappend missing "$port without $type"
                    }
                }
            }
            set leakage_ok [regexp {cell_leakage_power\s*:\s*([0-9.eE+-]+)} $text -> leakage]
            result [expr {[llength $missing] == 0}] "$label ports" "[dict size $ports] ports, faults: [llength $missing]"
            foreach line [lrange $missing 0 9] {
                puts "      $line"
            }
            result [expr {$leakage_ok && $leakage > 0}] "$label leakage" \
                [expr {$leakage_ok ? [format "%.3f mW" [expr {$leakage * 1e-9}]] : "no cell_leakage_power"}]

            set faults {}
            foreach bterm [$block getBTerms] {
                set supply [$bterm getName]
                if {[$bterm getSigType] in {POWER GROUND} && ([dict exists $arcs $supply]
                        || ![regexp "pg_pin\\s*\\(\\s*\"?$supply\"?\\s*\\)" $text]
                        || ![regexp "voltage_map\\s*\\(\\s*$supply\\s*," $text])} {
                    lappend faults $supply
                }
            }
            set detail [expr {[llength $faults] ? "not supply pins on the voltage map: $faults" : "pg_pin on the voltage map"}]
            result [expr {[llength $faults] == 0}] "$label supply pins" $detail
        }
    }

    # netlists: port lists
    if {"netlist" in $checks} {
        foreach {file supplies} [list [view VIEW_NETLIST $views/uplink_dfe.v] {} [view VIEW_PG_NETLIST $views/uplink_dfe_pg.v] {VDD VSS}] {
            set handle [open $file]
            set head [read $handle 20000]
            close $handle
            regexp {module\s+uplink_dfe\s*\(([^)]*)\)} $head -> names
            set names [lmap name [split [expr {[info exists names] ? $names : ""}] ,] {string trim $name}]
            set wanted [lsort [concat [lsort -unique [lmap port [dict keys $ports] {regsub {\[.*} $port {}}]] $supplies]]
            result [expr {[lsort $names] eq $wanted}] "netlist [file tail $file]" "[llength $names] ports, [llength $wanted] wanted"
            unset -nocomplain names
        }
    }

    # SDCs: no helper file, clean read in bare OpenSTA
    if {"sdc" in $checks} {
        set netlist [view VIEW_NETLIST $views/uplink_dfe.v]
        foreach sdc [view VIEW_SDCS [list $views/uplink_dfe_func.sdc $views/uplink_dfe_shift.sdc]] {
            set handle [open $sdc]
            set commands [regsub -all -line {(^\s*#|;\s*#).*$} [read $handle] {}]
            close $handle
            set helpers [regexp -all {\m(source|at_mean_arrival|mean_clock_arrival)\M} $commands]
            result [expr {$helpers == 0}] "SDC [file tail $sdc] alone" "calls to source or the arrival helpers: $helpers"

            set script [file join $results views_sdc_check.tcl]
            set handle [open $script w]
            foreach lib $::env(SLOW_LIB_FILES) {
                puts $handle [list read_liberty $lib]
            }
            puts $handle [list read_verilog $netlist]
            puts $handle "link_design uplink_dfe"
            puts $handle "puts {reading the SDC}"
            puts $handle [list read_sdc $sdc]
            puts $handle "puts {SDC read}"
            puts $handle "report_tns"
            close $handle
            catch {exec sta -no_init -no_splash -exit $script 2>@1} output
            set after [lindex [regexp -inline {reading the SDC\n(.*)} $output] 1]
            set messages [regexp -all -inline -line {^.*(Warning|Error|error).*$} $after]
            set read_ok [string match "*SDC read*" $after]
            result [expr {$read_ok && [llength $messages] == 0}] "SDC [file tail $sdc] read" \
                "[expr {$read_ok ? {read} : {not read}}], messages: [expr {[llength $messages] / 2}]"
            foreach {line kind} [lrange $messages 0 19] {
                puts "      $line"
            }
        }
    }

    if {$failures > 0} {
        error "$failures view checks failed"
    }
    exit
}

# Corner sessions. Each corner has a session of its own, because with several corners loaded the
# fast model takes the slow clock-to-output times.
set corner [expr {$step eq "arrival" ? $::env(VIEW_CORNER) : $step}]
set ::env(LIB_FILES) $::env([string toupper $corner]_LIB_FILES)

# Clock arrivals from which one mode counts its port budgets: the mean over the registers, and the
# late and early arrival at the reference register that the SDC picks, which is what the timing
# applies. The SDC is read after the parasitics, as sign-off reads it, so that it picks the same
# register.
if {$step eq "arrival"} {
    set mode $::env(VIEW_MODE)
    set ::env(FLOW_SDC) [file normalize [file join [file dirname [info script]] .. constraints $mode.sdc]]
    set_thread_count $::env(NUM_CORES)
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
    read_db $results/6_final.odb
    read_spef $views/uplink_dfe.spef
    set ::clock_tree_built 1
    read_constraints

    set arrivals {}
    foreach clock [all_clocks] {
        set name [get_property $clock name]
        set reference [lindex [at_mean_arrival $name] end]
        dict set arrivals $name [list mean [mean_clock_arrival $name] \
            late [get_property $reference arrival_max_rise] early [get_property $reference arrival_min_rise]]
        puts "$name at $corner in $mode mode: [dict get $arrivals $name], reference [get_full_name $reference]"
    }
    set handle [open $results/6_views_arrival_${corner}_$mode.tcl w]
    puts $handle $arrivals
    close $handle
    exit
}

# write_timing_model counts a port's driving cell into every arc, and set_drive 0 leaves the cell
# in place, so the model sessions read the SDC with set_driving_cell as a no-op. With BUFx4 on the
# clock port, r11's SS model came out up to 23 ps late on clock to output, and its setup and hold
# arcs up to 18 ps off.
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}

open_stage 6_final
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# parasitics, extracted once: ASAP7 has one RC set for every corner
if {$step eq "slow"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $views/uplink_dfe.spef
}
read_spef $views/uplink_dfe.spef

# Liberty model with ideal edges at the pins. write_timing_model leaves out the derates and the
# uncertainty itself. It counts the SDC's 10 fF port loads into the pin capacitances, though, and into
# the clock-to-output tables once the timing has been updated, so the loads are removed first.
set_load 0 [all_inputs]
set_load 0 [all_outputs]
set label [dict get {slow ss fast ff} $corner]
set lib $views/uplink_dfe_$label.lib
write_timing_model -library_name uplink_dfe_$label -cell_name uplink_dfe $lib

# leakage and die area
# The model has no leakage and gives the cells' area, so we add the leakage at this corner (the
# SRAMs' from their typical view) and put the die in as the area.
set leakage [lindex [sta::design_power [sta::cmd_scene]] 2]
set handle [open $lib]
set text [read $handle]
close $handle
if {![regexp {leakage_power_unit\s*:\s*1pW;} $text]} {
    error "$lib: leakage unit other than 1pW"
}
set die_area [format %.3f [expr {$die_width * $die_height}]]
set leakage_pw [format %.0f [expr {$leakage * 1e12}]]
if {![regsub {\n(\s*)area : [0-9.]+ *\n} $text "\n\\1area : $die_area;\n\\1cell_leakage_power : $leakage_pw;\n" text]} {
    error "$lib: no cell area to replace"
}

# supply pins
# The model writes VDD and VSS as signal inputs. They become supply pins on a voltage map instead.
regexp -indices {\n\s*nom_voltage\s*:\s*([0-9.]+);} $text nominal voltage_span
set voltage [string range $text {*}$voltage_span]
set maps {}
foreach bterm [$block getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {![regexp -indices "\n *pin\\(\"$name\"\\) \\{\[^\}\]*\\}" $text span]} {
        error "$lib: no pin $name to turn into a supply pin"
    }
    set pg_type [dict get {POWER primary_power GROUND primary_ground} $type]
    set text [string replace $text {*}$span "\n    pg_pin (\"$name\") {\n      pg_type : $pg_type;\n      voltage_name : \"$name\";\n    }"]
    lappend maps [format "  voltage_map (%s, %s);" $name [expr {$type eq "POWER" ? $voltage : 0}]]
}
set end [lindex $nominal 1]
set text "[string range $text 0 $end]\n[join $maps \n][string range $text $end+1 end]"
set handle [open $lib w]
puts -nonewline $handle $text
close $handle
puts [format "%s: leakage %.3f mW, area %s um2" $lib [expr {$leakage * 1e3}] $die_area]

# mean arrival under the model's conditions, for the integration notes
unset_timing_derate
set ideal {}
foreach clock [all_clocks] {
    set name [get_property $clock name]
    dict set ideal $name [mean_clock_arrival $name]
    puts [format "mean arrival of %s at %s with ideal port edges and no derate: %.1f ps" $name $corner [dict get $ideal $name]]
}
set handle [open $results/6_views_ideal_$corner.tcl w]
puts $handle $ideal
close $handle

if {$step ne "slow"} {
    exit
}

# netlists: as sign-off reads it, and with the supply connections for the chip's LVS
write_verilog $views/uplink_dfe.v
write_verilog -include_pwr_gnd $views/uplink_dfe_pg.v

# abstract LEF, its cover rebuilt on M1 to M7 with the pins left free
write_abstract_lef -bloat_occupied_layers $views/uplink_dfe.lef
set handle [open $views/uplink_dfe.lef]
set text [read $handle]
close $handle
set pins [lef_pins $text]
set die [$block getDieArea]
set outline [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {round($value * 1000.0 / $dbu)}}]
set obstructions "  OBS\n"
foreach layer $block_layers {
    set spacing [expr {round([[[ord::get_db_tech] findLayer $layer] getSpacing] * 1000.0 / $dbu)}]
    set cuts {}
    dict for {pin shapes} $pins {
        if {[dict exists $shapes $layer]} {
            foreach rect [dict get $shapes $layer] {
                lassign $rect xa ya xb yb
                lappend cuts [list [expr {$xa - $spacing}] [expr {$ya - $spacing}] [expr {$xb + $spacing}] [expr {$yb + $spacing}]]
            }
        }
    }
    append obstructions "    LAYER $layer ;\n"
    foreach rect [cover $outline $cuts] {
        append obstructions "      RECT  [rect_text $rect] ;\n"
    }
}
append obstructions "  END\n"
set start [string first "\n  OBS\n" $text]
set end [string first "\nEND uplink_dfe" $text]
if {$start < 0 || $end < 0} {
    error "$views/uplink_dfe.lef: no OBS section to replace"
}
set handle [open $views/uplink_dfe.lef w]
puts -nonewline $handle "[string range $text 0 $start]$obstructions[string range $text $end+1 end]"
close $handle
