# Scan: every flop becomes the scan flop of the same drive, and every clock gate takes scan_en as its test enable
source [file join [file dirname [info script]] stage.tcl]
open_stage 2_5_pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# flops
# D, CLK and QN keep their nets. SI is tied to the flop's own QN until the chains are stitched,
# which needs no tie cells and leaves every shift path short.
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> edge drive vt]} {
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
        dict set nets QN [odb::dbNet_create $block "${name}_scan_qn"]
    }

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    foreach pin {D CLK QN} {
        [$scan findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect [dict get $nets QN]
    incr swapped
}
puts "scan flops: $swapped swapped"

# clock gates
# Synthesis tied the test enable of its own gates low; the RTL's gates have scan_en already.
set moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} {
        continue
    }
    set tied 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
            set tied 1
        }
    }
    if {!$tied} {
        error "clock gate [$inst getName] has its test enable on [$net getName], neither scan_en nor a tie"
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr moved
}
puts "clock gates: $moved test enables moved to scan_en"

# Tie cells left without loads go, and the others get one tie cell for each load.
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
    }
    if {$loads == 0} {
        odb::dbInst_destroy $inst
    }
}
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 1 $library/$cell/$port
}

# nothing left without scan
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDF|ICG)} [$master getName]]} {
        error "[$inst getName] ([$master getName]) has no scan twin"
    }
}

global_connect
save_stage 2_6_scan
