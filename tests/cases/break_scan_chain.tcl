# Writes a copy of the stitched database with the SI pin of one flop of chain 5 left open
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set net [[$block findBTerm {scan_in[5]}] getNet]
foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        set first [$iterm getInst]
    }
}
foreach iterm [[[$first findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        puts "opened SI of [[$iterm getInst] getName]"
        $iterm disconnect
        break
    }
}
write_db $::env(BROKEN_DB)
