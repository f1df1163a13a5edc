# Writes a copy of the placed database with stream 0's gain multiply registers moved to the far
# corner of the core, so that the gain stage falls far behind the others
read_db $::env(OWN_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach inst [$block getInsts] {
    if {[string match {g_stream\\\[0\\\].u_agc.gain_*} [$inst getName]] &&
        ![string match {*.gain_out_*} [$inst getName]]} {
        $inst setLocation [expr {[$core xMax] - 2000}] [expr {[$core yMax] - 2000}]
        incr moved
    }
}
puts "moved $moved registers"
write_db $::env(BAD_DB)
