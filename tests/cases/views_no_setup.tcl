# Writes a copy of the SS model without the setup arc of ddc_valid
set handle [open $::env(GOOD_LIB)]
set lines [split [read $handle] \n]
close $handle
set pin [lsearch $lines {*pin("ddc_valid")*}]
set type [lsearch -start $pin $lines {*timing_type : setup_rising;}]
if {$pin < 0 || $type < 0} {
    error "no setup arc of ddc_valid in $::env(GOOD_LIB)"
}
set first [lsearch -start [expr {$type - 3}] $lines {*timing()*}]
set last [lsearch -start $type -exact $lines "      \}"]
set handle [open $::env(BAD_LIB) w]
puts -nonewline $handle [join [lreplace $lines $first $last] \n]
close $handle
puts "removed lines [expr {$first + 1}] to [expr {$last + 1}]"
