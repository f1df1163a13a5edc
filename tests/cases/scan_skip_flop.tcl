# Writes the placed netlist with the first flop of chain 5 bypassed, one flop short of its listing
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set chain 5

set listing [open $::env(SCAN_CHAINS)]
foreach line [split [read $listing] \n] {
    set fields [split $line " "]
    if {[lindex $fields 0] eq $chain} {
        set first [$block findInst [lindex $fields 3]]
    }
}
close $listing

# second flop: the SI pin behind the first flop's QN, through any buffers
set second ""
set nets [list [[$first findITerm QN] getNet]]
while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            set second $iterm
        } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
}
if {$second eq ""} {
    error "no flop follows [$first getName] in chain $chain"
}

$second disconnect
$second connect [[$first findITerm SI] getNet]
puts "chain $chain: [[$second getInst] getName] bypasses [$first getName]"
write_verilog $::env(BROKEN_NETLIST)
