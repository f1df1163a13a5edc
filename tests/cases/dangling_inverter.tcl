# Writes a copy of the database with one inverter added on a register's output, its own output
# left on a net that nothing reads
read_db $::env(OWN_DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster INVx1_ASAP7_75t_R]

foreach inst [$block getInsts] {
    if {[string match DFFHQN* [[$inst getMaster] getName]]} {
        set source [[$inst findITerm QN] getNet]
        break
    }
}

set inverter [odb::dbInst_create $block $master dangling_inverter]
set output [odb::dbNet_create $block dangling_inverter_out]
[$inverter findITerm A] connect $source
[$inverter findITerm Y] connect $output
puts "added [$inverter getName] on [$source getName]"
write_db $::env(BAD_DB)
