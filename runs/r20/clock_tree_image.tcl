# Picture of the clk tree over the floorplan, for run record r20:
#   IMAGE_DB=<build>/flow/results/4_1_cts.odb IMAGE_FILE=<file.png> QT_QPA_PLATFORM=offscreen \
#       openroad -gui -no_init -exit runs/r20/clock_tree_image.tcl
read_db $::env(IMAGE_DB)
set block [ord::get_db_block]

# Port at the head of the clock path into a buffer or gate
proc clock_port {inst} {
    while {true} {
        set iterm [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            return ""
        }
        set net [$iterm getNet]
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
    }
}

proc drives_leaf_buffer {gate} {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[string match clk_tree_1_* [[$iterm getInst] getName]]} {
            return 1
        }
    }
    return 0
}

# Drivers by kind
# A clock gate of synthesis is at the branch level when it drives leaf buffers and at the leaf
# level otherwise. The gates of the ring_clk tree are left out.
set found [dict create]
set tap_level 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$name eq "clk_tree_root"} {
        set kind root
    } elseif {$name eq "clk_tree_top"} {
        set kind top
    } elseif {[regexp {^clk_tree_h(\d+)_} $name -> level]} {
        set kind h$level
        set tap_level [expr {max($tap_level, $level)}]
    } elseif {[string match clk_tree_2_* $name]} {
        set kind "branch buffers"
    } elseif {[string match clk_tree_1_* $name]} {
        set kind "leaf buffers"
    } elseif {[string match clk_delay_* $name]} {
        set kind "delay buffers"
    } elseif {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    } elseif {[string match *u_sram_gate.u_icg* $name]} {
        set kind "SRAM gates"
    } elseif {[regexp {^g_stream\\\[(\d+)\\\]\.u_stream_gate\.u_icg} $name -> stream]} {
        set kind "stream $stream gates"
    } elseif {[clock_port $inst] ne "clk"} {
        continue
    } elseif {[drives_leaf_buffer $inst]} {
        set kind "branch gates"
    } else {
        set kind "leaf gates"
    }
    dict lappend found $kind $inst
}
if {[dict exists $found h$tap_level]} {
    dict set found taps [dict get $found h$tap_level]
    dict unset found h$tap_level
}
foreach kind {root top taps "leaf buffers"} {
    if {![dict exists $found $kind]} {
        error "$::env(IMAGE_DB) has no $kind of the clk tree"
    }
}

# Highlights
# Groups of the GUI: 0 green, 1 yellow, 2 cyan, 3 magenta, 4 red, 5 dark green, 6 dark magenta,
# 7 blue, 8 orange, 9 purple, 10 lime, 11 teal, 12 pale pink, 13 brown, 14 indigo, 15 sea green.
# The trunk and the SRAM gates take their output nets along, which an unrouted database shows as
# flight lines from the driver to each load. The h3 group is for a trunk deeper than three levels.
set groups {
    root 12
    top 12
    h1 3
    h2 1
    h3 11
    taps 2
    "branch buffers" 0
    "stream 0 gates" 8
    "stream 1 gates" 4
    "stream 2 gates" 7
    "branch gates" 10
    "leaf buffers" 5
    "leaf gates" 6
    "SRAM gates" 15
    "delay buffers" 13
}
set counts {}
dict for {kind group} $groups {
    if {![dict exists $found $kind]} {
        if {![string match h* $kind]} {
            lappend counts "$kind 0"
        }
        continue
    }
    foreach inst [dict get $found $kind] {
        gui::highlight_inst [$inst getName] $group
        if {[regexp {^(root|top|h\d+|taps|SRAM gates)$} $kind]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    gui::highlight_net [[$iterm getNet] getName] $group
                }
            }
        }
    }
    lappend counts "$kind [llength [dict get $found $kind]]"
}
gui::highlight_net [[[$block findBTerm clk] getNet] getName] [dict get $groups root]
puts "clk tree: [join $counts {, }]"

# SRAMs and die outline only
# The offscreen GUI has no window to fit, so the die is given as the area.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $micron}}]
save_image -resolution 0.2 -area $area $::env(IMAGE_FILE)
exit
