# Figures of the integration notes' clock, port and scan tables from a run's views, at one corner
source [file join [file dirname [info script]] check_common.tcl]
set corner $::env(VIEWS_REPORT_CORNER)
set results [file normalize $::env(VIEWS_REPORT_RESULTS)]
set views $results/views
if {$corner ni {slow fast}} {
    result 0 "corner" "VIEWS_REPORT_CORNER is '$corner', not slow or fast"
    exit 1
}
set label [dict get {slow SS fast FF} $corner]
set clocks {clk ring_clk}
puts "views of $results at $label ($corner corner)"

# view files
set lib_file $views/uplink_dfe_[string tolower $label].lib
set netlist $views/uplink_dfe.v
set spef $views/uplink_dfe.spef
set chains_file $views/uplink_dfe.chains
set arrival_files [dict create func $results/6_views_arrival_${corner}_func.tcl shift $results/6_views_arrival_${corner}_shift.tcl]
set ideal_file $results/6_views_ideal_$corner.tcl
foreach file [list $lib_file $netlist $spef $chains_file {*}[dict values $arrival_files] $ideal_file $func_sdc] {
    set found [file readable $file]
    result $found "view [file tail $file]" [expr {$found ? $file : "missing: $file"}]
}
if {$failures > 0} {
    puts "report_views: $failures views missing"
    exit 1
}

# arrival files in ps
set arrivals {}
dict for {mode file} $arrival_files {
    set handle [open $file]
    set text [read $handle]
    close $handle
    foreach clock $clocks {
        foreach key {mean late early} {
            if {[catch {dict get $text $clock $key} value] || ![string is double -strict $value]} {
                result 0 "arrival $mode" "no $key arrival of $clock in $file"
            } else {
                dict set arrivals $mode $clock $key $value
            }
        }
    }
}

# Ideal-edge means, measured in the Liberty sessions: no port loads, no driving cell, no derate. The
# SDC's driving cell cannot be taken off once read, so this session does not measure them itself.
set handle [open $ideal_file]
set text [read $handle]
close $handle
set ideal {}
foreach clock $clocks {
    if {[catch {dict get $text $clock} value] || ![string is double -strict $value]} {
        result 0 "ideal mean" "no mean arrival of $clock in $ideal_file"
    } else {
        dict set ideal $clock $value
    }
}

# Liberty model
set handle [open $lib_file]
set lib_text [read $handle]
close $handle
set lib_name [file tail $lib_file]

# units
set units_ok [expr {[regexp {time_unit\s*:\s*"1ps"} $lib_text] && [regexp {capacitive_load_unit\s*\(\s*1\s*,\s*fF\s*\)} $lib_text]}]
result $units_ok "$lib_name units" [expr {$units_ok ? "ps and fF" : "time unit other than 1ps or load unit other than 1fF"}]

# pins and arcs
set direction {}
set capacitance {}
set arcs {}
set pin ""
set arc ""
foreach line [split $lib_text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set arc ""
        set arc_number 0
    } elseif {[regexp {^\s*(bus|pg_pin)\s*\(} $line]} {
        set pin ""
    } elseif {$pin eq ""} {
        continue
    } elseif {$arc eq "" && [regexp {^\s*direction\s*:\s*(\w+)\s*;} $line -> value]} {
        dict set direction $pin $value
    } elseif {$arc eq "" && [regexp {^\s*capacitance\s*:\s*([^;\s]+)\s*;} $line -> value]} {
        dict set capacitance $pin $value
    } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
        set arc [list $pin [incr arc_number]]
        dict set arcs $arc {}
        set table ""
    } elseif {$arc eq ""} {
        continue
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> value]} {
        dict set arcs $arc clock $value
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> value]} {
        dict set arcs $arc type $value
    } elseif {[regexp {^\s*(\w+)\s*\(\s*\w+\s*\)\s*\{} $line -> table]} {
        dict set arcs $arc $table {}
    } elseif {[regexp {^\s*(index_1|values)\s*\(\s*"([^"]+)"\s*\)} $line -> key numbers]} {
        dict set arcs $arc $table $key [lmap number [split $numbers ,] {string trim $number}]
    }
}

# table value at one load
proc table_at {arc table load} {
    if {![dict exists $arc $table values]} {
        error "no $table table"
    }
    set values [dict get $arc $table values]
    if {![dict exists $arc $table index_1]} {
        if {[llength $values] != 1} {
            error "$table has [llength $values] values and no index"
        }
        return [lindex $values 0]
    }
    set index [dict get $arc $table index_1]
    if {[llength $index] != [llength $values] || $load < [lindex $index 0] || $load > [lindex $index end]} {
        error "$table: $load outside its index or values unlike the index"
    }
    for {set point 1} {[lindex $index $point] < $load} {incr point} {}
    set low [lindex $index $point-1]
    set high [lindex $index $point]
    set fraction [expr {($load - $low) / ($high - $low)}]
    return [expr {[lindex $values $point-1] + $fraction * ([lindex $values $point] - [lindex $values $point-1])}]
}

# clock pins
foreach clock $clocks {
    set sinks {}
    dict for {key arc} $arcs {
        if {[lindex $key 0] eq $clock && [dict exists $arc type]
                && [dict get $arc type] in {min_clock_tree_path max_clock_tree_path}
                && ![catch {table_at $arc cell_rise 0} value]} {
            dict set sinks [dict get $arc type] $value
        }
    }
    set ok [expr {[dict exists $capacitance $clock] && [dict size $sinks] == 2}]
    result $ok "$lib_name $clock" [expr {$ok ? "clock pin with capacitance and clock tree paths" \
        : "no capacitance or no rising min and max clock tree path"}]
    if {$ok} {
        set clock_pin($clock) [list [dict get $capacitance $clock] \
            [dict get $sinks min_clock_tree_path] [dict get $sinks max_clock_tree_path]]
    }
}

# interfaces of the port tables
# scan_en is constant in func.sdc, so its row has model figures only; the notes quote it in the text.
set groups {
    input  DDC               {^ddc_(valid|data\[[0-9]+\])$}
    input  {bin return}      {^fft_bin_}
    input  framer            {^frm_ready$}
    input  {symbol strobe}   {^sym_strobe$}
    input  {core reset}      {^rst_n$}
    input  {register ring}   {^ring_(rst_n|in_)}
    input  {scan, clk}       {^scan_in\[([0-9]|1[0-4])\]$}
    input  {scan, ring_clk}  {^scan_in\[15\]$}
    input  {scan enable}     {^scan_en$}
    output {FFT samples}     {^fft_out_}
    output {bin return}      {^fft_bin_ready$}
    output framer            {^frm_}
    output {register ring}   {^ring_out_}
    output {scan, clk}       {^scan_out\[([0-9]|1[0-4])\]$}
    output {scan, ring_clk}  {^scan_out\[15\]$}
}
set untimed {{scan enable}}

# ports of each interface
set group_ports {}
set grouped {}
foreach {way name pattern} $groups {
    set ports {}
    dict for {port port_direction} $direction {
        if {$port_direction eq $way && [regexp $pattern $port]} {
            lappend ports $port
            dict lappend grouped $port "$way $name"
        }
    }
    dict set group_ports "$way $name" $ports
    if {[llength $ports] == 0} {
        result 0 "port group $way $name" "matches no port of $lib_name ($pattern)"
    }
}

# ports in no group or in two
set strays {}
dict for {port port_direction} $direction {
    if {$port in $clocks} {
        continue
    }
    if {![dict exists $grouped $port] || [llength [dict get $grouped $port]] > 1} {
        lappend strays $port
    }
}
result [expr {[llength $strays] == 0}] "port groups" \
    "[dict size $direction] pins in $lib_name, in no group or in two: [expr {[llength $strays] ? [lrange $strays 0 9] : 0}]"

# Each port keeps, per clock, the larger of its rise and fall figure for setup, hold and clock to
# output, the last at the 10 fF that the notes count with.
set model {}
foreach {way name pattern} $groups {
    set kinds [expr {$way eq "input" ? {setup_rising hold_rising} : {rising_edge}}]
    set tables [expr {$way eq "input" ? {rise_constraint fall_constraint} : {cell_rise cell_fall}}]
    foreach port [dict get $group_ports "$way $name"] {
        set found {}
        dict for {key arc} $arcs {
            if {[lindex $key 0] ne $port || ![dict exists $arc type] || [dict get $arc type] ni $kinds} {
                continue
            }
            if {![dict exists $arc clock] || [dict get $arc clock] ni $clocks} {
                result 0 "$lib_name $port" "[dict get $arc type] arc without a clock of the block"
                continue
            }
            if {[catch {lmap table $tables {table_at $arc $table 10}} values]} {
                result 0 "$lib_name $port" "[dict get $arc type]: $values"
                continue
            }
            set type [dict get $arc type]
            set clock [dict get $arc clock]
            set value [tcl::mathfunc::max {*}$values]
            if {[dict exists $model $port $type $clock]} {
                set value [expr {max($value, [dict get $model $port $type $clock])}]
            }
            dict set model $port $type $clock $value
            lappend found $type
        }
        foreach type $kinds {
            if {$type ni $found} {
                result 0 "$lib_name $port" "no $type arc"
            }
        }
    }
}

# scan chains
set handle [open $chains_file]
set chains {}
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(#.*)?$} $line]} {
        continue
    }
    if {[regexp {^(\d+)\s+(\S+)\s+(\d+)\s+\S+\s+\S+$} $line -> chain clock length]} {
        lappend chains [list $chain $clock $length]
    } else {
        result 0 "chains" "line not understood: $line"
    }
}
close $handle
result [expr {[llength $chains] > 0}] "chains" "[llength $chains] chains in [file tail $chains_file]"

if {$failures > 0} {
    puts "report_views: $failures failures before timing"
    exit 1
}

# design with the sign-off constraints
# The LEFs are read because OpenROAD links a netlist against LEF masters only, and because
# mean_clock_arrival leaves the SRAMs out of the registers by their LEF class, as in the flow.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_verilog $netlist
link_design uplink_dfe

# The SDC comes after the parasitics, as sign-off reads it, so that it picks the same reference
# register.
read_spef $spef
set ::clock_tree_built 1
tee -variable sdc_messages [list read_sdc $func_sdc]
set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*not found} $sdc_messages]
result [expr {$unmatched == 0}] "func.sdc read" "names that match nothing: $unmatched"

# netlist ports
set netlist_ports {}
foreach port [all_inputs] {
    dict set netlist_ports [get_full_name $port] input
}
foreach port [all_outputs] {
    dict set netlist_ports [get_full_name $port] output
}
set missing [lmap {port way} $direction {
    expr {[dict exists $netlist_ports $port] && [dict get $netlist_ports $port] eq $way ? [continue] : $port}
}]
result [expr {[llength $missing] == 0 && [dict size $netlist_ports] == [dict size $direction]}] "netlist ports" \
    "[dict size $netlist_ports] in the netlist, [dict size $direction] in $lib_name, missing: [expr {[llength $missing] ? [lrange $missing 0 9] : 0}]"

# arrival files from these views
foreach clock $clocks {
    set mean [mean_clock_arrival $clock]
    set filed [dict get $arrivals func $clock mean]
    result [expr {abs($mean - $filed) < 0.05}] "func mean $clock" \
        [format "%.2f ps in this session, %.2f ps in [file tail [dict get $arrival_files func]]" $mean $filed]
}

# SDC slack per interface
set side [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set slack {}
foreach {way name pattern} $groups {
    if {$name in $untimed} {
        continue
    }
    set names [dict get $group_ports "$way $name"]
    set ports [get_ports $names]
    if {[llength $ports] != [llength $names]} {
        result 0 "$way $name slack" "[llength $ports] of [llength $names] ports found in the netlist"
        continue
    }
    set ends [find_timing_paths [expr {$way eq "input" ? "-from" : "-to"}] $ports -path_delay $side]
    if {[llength $ends] == 0} {
        result 0 "$way $name slack" "no timed path"
        continue
    }
    set worst ""
    foreach end $ends {
        set value [get_property $end slack]
        if {$worst eq "" || $value < $worst} {
            set worst $value
            set point [get_full_name [get_property $end [expr {$way eq "input" ? "startpoint" : "endpoint"}]]]
        }
    }
    dict set slack "$way $name" [list $worst $point]
}

# scan chain table
# Every scan flop inverts, so the polarity follows from the length alone, as the notes' Scan section
# gives it; buffers and inverters in the stitching are not counted.
puts "\nscan chains"
puts [format "%-9s  %-8s  %5s  %s" chains clock flops "scan_out against scan_in"]

# rows of chains alike in clock and length
set rows {}
foreach entry $chains {
    lassign $entry chain clock length
    if {[llength $rows] > 0 && [lrange [lindex $rows end] 2 3] eq [list $clock $length]} {
        lset rows end 1 $chain
    } else {
        lappend rows [list $chain $chain $clock $length]
    }
}
foreach row $rows {
    lassign $row first last clock length
    puts [format "%-9s  %-8s  %5d  %s" [expr {$first == $last ? $first : "$first to $last"}] $clock $length \
        [expr {$length % 2 ? "inverted" : "same polarity"}]]
}

# clock table
puts "\nclock pins at $label (ps, capacitance in fF)"
puts [format "%-46s  %-12s  %-12s" figure {*}$clocks]
set lines [list \
    "pin capacitance" {format %.2f [lindex $clock_pin($clock) 0]} \
    "mean arrival, func, SDC conditions" {format %.1f [dict get $arrivals func $clock mean]} \
    "mean arrival, shift, SDC conditions" {format %.1f [dict get $arrivals shift $clock mean]} \
    "mean arrival, ideal edge, no derate" {format %.1f [dict get $ideal $clock]} \
    "earliest and latest sink, ideal edge, rising" {format "%.0f to %.0f" {*}[lrange $clock_pin($clock) 1 2]} \
    "reference register late and early, func" {format "%.1f, %.1f" [dict get $arrivals func $clock late] [dict get $arrivals func $clock early]} \
    "reference register late and early, shift" {format "%.1f, %.1f" [dict get $arrivals shift $clock late] [dict get $arrivals shift $clock early]}]
foreach {figure script} $lines {
    puts [format "%-46s  %-12s  %-12s" $figure {*}[lmap clock $clocks $script]]
}

# port tables
set hold_uncertainty 8
foreach way {input output} {
    puts "\n${way}s at $label (ps)"
    if {$way eq "input"} {
        puts [format "%-15s  %5s  %7s  %-17s  %11s  %-17s  %12s  %s" interface ports "used $label" "worst port" \
            "hold margin" "worst port" "$check slack" "worst port"]
    } else {
        puts [format "%-15s  %5s  %7s  %-17s  %12s  %s" interface ports "used $label" "worst port" "$check slack" "worst port"]
    }
    foreach {group_way name pattern} $groups {
        if {$group_way ne $way} {
            continue
        }
        set ports [dict get $group_ports "$way $name"]

        # worst port from the ideal-edge mean of its clock
        set used ""
        set margin ""
        foreach port $ports {
            dict for {type by_clock} [dict get $model $port] {
                dict for {clock value} $by_clock {
                    set mean [dict get $ideal $clock]
                    if {$type eq "setup_rising" || $type eq "rising_edge"} {
                        set figure [expr {$type eq "setup_rising" ? $value + $mean : $value - $mean}]
                        if {$used eq "" || $figure > $used} {
                            set used $figure
                            set used_port $port
                        }
                    } else {
                        set figure [expr {$mean - $value - $hold_uncertainty}]
                        if {$margin eq "" || $figure < $margin} {
                            set margin $figure
                            set margin_port $port
                        }
                    }
                }
            }
        }

        if {[dict exists $slack "$way $name"]} {
            lassign [dict get $slack "$way $name"] worst point
            set timed [list [format %.0f $worst] $point]
        } elseif {$name in $untimed} {
            set timed {- "constant in func.sdc"}
        } else {
            set timed {FAIL "no slack"}
        }
        if {$way eq "input"} {
            puts [format "%-15s  %5d  %7.0f  %-17s  %11.0f  %-17s  %12s  %s" $name [llength $ports] $used $used_port \
                $margin $margin_port {*}$timed]
        } else {
            puts [format "%-15s  %5d  %7.0f  %-17s  %12s  %s" $name [llength $ports] $used $used_port {*}$timed]
        }
    }
}

# result
if {$failures > 0} {
    puts "report_views: $failures failures"
    exit 1
}
puts "report_views: all figures found"
