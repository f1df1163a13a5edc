# Hangs the clock pin of one scan flop on the output of a logic cell, then restitches; the restitch must refuse
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set flop $inst
        break
    }
}
foreach inst [$block getInsts] {
    if {[regexp {^(AND|NAND|OR|NOR)[0-9]} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
        set gate $inst
        break
    }
}
set clock_pin [$flop findITerm CLK]
$clock_pin disconnect
$clock_pin connect [[$gate findITerm Y] getNet]
puts "clock of [$flop getName] from [$gate getName]"

source [file join [file dirname [info script]] .. .. flow scripts scan_restitch.tcl]
