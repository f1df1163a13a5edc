# Writes a copy of the placed database in which every clone of one register gives its loads back
# to the original, as if the cloning step had skipped that register
read_db $::env(OWN_DB)
set block [ord::get_db_block]
set original ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [regexp {^(.*)_clone[0-9]+$} [$inst getName] -> original]} {
        break
    }
}
set keeper [$block findInst $original]
set net [[$keeper findITerm QN] getNet]
foreach inst [$block getInsts] {
    if {![string match "${original}_clone*" [$inst getName]]} {
        continue
    }
    set clone_net [[$inst findITerm QN] getNet]
    foreach iterm [$clone_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $clone_net
}
puts "merged the clones of $original onto [$net getName]"
write_db $::env(BAD_DB)
