# Filler cells in every empty site, then the final database and its checks
source [file join [file dirname [info script]] stage.tcl]
open_stage 5_3_eco

filler_placement $::env(FILL_CELLS)

# Hold buffers, antenna fixes and fillers added after placement need their supply pins on the supply
# nets.
global_connect
require_supplies
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/5_4_check_placement.rpt
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::env(REPORTS_DIR)/5_4_grid_$net.rpt
}

# Names of nets that equal an instance's name
# The clock stage names each buffer it adds and the buffer's output net alike, and a Verilog
# netlist cannot declare both in one scope, so such a net takes a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        set new_name ${name}_net
        if {[$block findNet $new_name] ne "NULL"} {
            error "net $new_name exists already"
        }
        $net rename $new_name
        incr renamed
    }
}
puts "$renamed nets renamed apart from instances"

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v
save_stage 5_4_fill
