# Writes a copy of the hand-off LEF with frm_valid on M5 instead of the east edge's M4
set handle [open $::env(GOOD_LEF)]
set text [read $handle]
close $handle
set start [string first "  PIN frm_valid\n" $text]
set end [string first "  END frm_valid\n" $text]
if {$start < 0 || $end < 0} {
    error "no pin frm_valid in $::env(GOOD_LEF)"
}
set pin [string map {"LAYER M4 ;" "LAYER M5 ;"} [string range $text $start $end]]
set handle [open $::env(BAD_LEF) w]
puts -nonewline $handle [string replace $text $start $end $pin]
close $handle
puts "moved frm_valid to M5"
