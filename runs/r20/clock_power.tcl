# Clock network power and total power at TT, from the activity of a sign-off run, for run record r20:
#   make -f /opt/orfs/flow/Makefile DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=<scratch> NUM_CORES=4 run \
#       RUN_SCRIPT=$PWD/runs/r20/clock_power.tcl POWER_DB=<build>/flow/results/5_1_global_route.odb \
#       POWER_ACTIVITY=<signoff>/activity/activity.tcl
# Set POWER_SPEF to time a routed database on extracted wires instead of estimated ones.

# typical libraries and the SRAM's
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}

# The sign-off's activity file is a Tcl script that fills ::so::activity and then applies it
# through get_pins and get_ports. It is read in an interpreter of its own where those commands
# find nothing, so a line it cannot run stops this script.
set reader [interp create]
$reader eval {
    namespace eval ::so {}
    proc get_pins {args} {}
    proc get_ports {args} {}
}
if {[catch {$reader eval [list source $::env(POWER_ACTIVITY)]} message]} {
    set line ?
    regexp {\(file "[^"]*" line (\d+)\)} $::errorInfo -> line
    error "$::env(POWER_ACTIVITY):$line: $message"
}
array set activity [$reader eval {array get ::so::activity}]
interp delete $reader
foreach {name value} [array get activity] {
    if {[llength $value] != 2 || ![string is double -strict [lindex $value 0]] || ![string is double -strict [lindex $value 1]]} {
        error "$::env(POWER_ACTIVITY): activity of $name is not a rate and a duty: $value"
    }
}
puts "activity file: [array size activity] pins and ports"

# database and constraints
read_db $::env(POWER_DB)
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. .. flow constraints func.sdc]

# wires
source $::env(SET_RC_TCL)
# Clock wires are estimated on the trunks' layer, as in the flow's own stages.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    puts "wires: $::env(POWER_SPEF)"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    puts "wires: estimated from the global routes"
} else {
    estimate_parasitics -placement
    puts "wires: estimated from the placement"
}

# Pins are named as the sign-off names them, without escapes and with dots for slashes.
proc plain {object} {
    string map {\\ {} / .} [get_full_name $object]
}

# file activity, by name
set from_file 0
set unknown 0
foreach pin [get_pins -hierarchical *] {
    if {[info exists activity([plain $pin])]} {
        sta::set_power_pin_activity $pin {*}$activity([plain $pin])
        incr from_file
    } else {
        incr unknown
    }
}
foreach port [get_ports *] {
    if {[info exists activity([plain $port])]} {
        sta::set_power_input_port_activity $port {*}$activity([plain $port])
    }
}
if {$from_file == 0} {
    error "no pin of $::env(POWER_DB) is in $::env(POWER_ACTIVITY)"
}

# Gives a pin that the file does not know the activity of the pin that drives its net.
set walked 0
proc inherit {pin value} {
    global activity walked
    if {![info exists activity([plain $pin])]} {
        set activity([plain $pin]) $value
        sta::set_power_pin_activity $pin {*}$value
        incr walked
    }
    return $activity([plain $pin])
}

proc pin_of {inst port} {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin lib_pin_name] eq $port} {
            return $pin
        }
    }
    error "[get_full_name $inst] has no pin $port"
}

# clock tree, from each clock port through buffers, inverters and clock gates
set network {}
set buffers 0
set sinks 0
set pending {}
foreach port {clk ring_clk} {
    if {![info exists activity($port)]} {
        error "$::env(POWER_ACTIVITY) gives no activity for the clock port $port"
    }
    lappend pending [get_nets $port] $activity($port)
}
while {[llength $pending] > 0} {
    set pending [lassign $pending net value]
    # dummy loads of the tree (clkload*) drive no net
    if {$net in {{} NULL}} {
        continue
    }
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set value_in [inherit $pin $value]
        set inst [$pin instance]
        set cell [$inst liberty_cell]
        if {[string match ICG* [get_name $cell]] && [get_property $pin lib_pin_name] eq "CLK"} {
            set gated [pin_of $inst GCLK]
            # A gate that the file does not know takes the gated activity of the gate it was copied
            # from (the copies of the clock tree are named after it, with _leaf, _branch or _sram
            # and a number), or else of a gate on its enable net.
            if {![info exists activity([plain $gated])]} {
                set enable [pin_of $inst ENA]
                set twin ""
                set original [regsub {_(leaf|branch|sram)[0-9]+\.GCLK$} [plain $gated] {.GCLK}]
                if {[info exists activity($original)]} {
                    set twin $activity($original)
                }
                foreach other [get_pins -of_objects [get_nets -of_objects $enable] -filter "direction == input"] {
                    if {$twin ne "" || $other eq $enable || [get_property $other lib_pin_name] ne "ENA"} {
                        continue
                    }
                    set sibling [pin_of [$other instance] GCLK]
                    if {[info exists activity([plain $sibling])]} {
                        set twin $activity([plain $sibling])
                        break
                    }
                }
                if {$twin eq ""} {
                    puts "clock gate [get_full_name $inst]: no gate on its enable net is in the activity file, GCLK takes the activity of CLK"
                    set twin $value_in
                }
                inherit $gated $twin
            }
            lappend network $inst
            lappend pending [get_nets -of_objects $gated] $activity([plain $gated])
        } elseif {[$cell is_buffer] || [$cell is_inverter]} {
            set out [get_pins -of_objects $inst -filter "direction == output"]
            lappend network $inst
            incr buffers
            lappend pending [get_nets -of_objects $out] [inherit $out $value_in]
        } elseif {[get_property $pin is_register_clock]} {
            incr sinks
        } else {
            puts "clock reaches [get_full_name $pin] ([get_name $cell]), where the clock network ends"
        }
    }
}
if {$buffers == 0} {
    error "$::env(POWER_DB) has no clock tree: no buffer or inverter on clk or ring_clk"
}

# The sign-off adds the power that the limits state for each SRAM (power.macro_mw) to Liberty's.
set limits [open [file join [file dirname [info script]] .. .. signoff uplink_dfe.limits.toml]]
set stated 0.0
foreach {entry master milliwatts} [regexp -all -inline -line {^macro_mw\.(\S+)\s*=\s*(\S+)} [read $limits]] {
    set stated [expr {$stated + $milliwatts * [llength [get_cells -filter "ref_name == $master" *]]}]
}
close $limits

# power
set scene [sta::cmd_scene]
set clock_power {0 0 0 0}
set kind_count [dict create]
set kind_power [dict create]
foreach inst $network {
    set power [sta::instance_power $inst $scene]
    set clock_power [lmap sum $clock_power part $power {expr {$sum + $part}}]
    set kind [expr {[string match ICG* [get_name [$inst liberty_cell]]] ? "gates" : "buffers"}]
    dict incr kind_count $kind
    if {![dict exists $kind_power $kind]} {
        dict set kind_power $kind 0.0
    }
    dict set kind_power $kind [expr {[dict get $kind_power $kind] + [lindex $power 3]}]
}
set total [expr {1e3 * [lindex [sta::design_power $scene] 3]}]
puts "clock network: [llength $network] instances ($buffers buffers and inverters), $sinks register and SRAM clock pins"
puts [format "clock power: internal %.3f switching %.3f leakage %.4f total %.3f mW" {*}[lmap part $clock_power {expr {1e3 * $part}}]]
puts [format "total power: %.3f mW, %.3f mW with the SRAMs' stated %.3f mW" $total [expr {$total + $stated}] $stated]
dict for {kind count} $kind_count {
    puts [format "  %s: %d, %.3f mW" $kind $count [expr {1e3 * [dict get $kind_power $kind]}]]
}
puts "pins annotated from the file: $from_file, by the clock tree walk: $walked, left to propagation: [expr {$unknown - $walked}]"
