# Writes a copy of the placed database with every LVT and RVT cell swapped for its SLVT twin
read_db $::env(OWN_DB)
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_[LR]$} $name {_ASAP7_75t_SL} twin_name]} {
        set twin [[ord::get_db] findMaster $twin_name]
        if {$twin ne "NULL" && [$inst swapMaster $twin]} {
            incr swapped
        }
    }
}
puts "swapped $swapped cells to SLVT"
write_db $::env(BAD_DB)
