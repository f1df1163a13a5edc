# Writes a copy of the SS model with VDD as a signal input, as write_timing_model leaves it
set handle [open $::env(GOOD_LIB)]
set text [read $handle]
close $handle
set group "    pg_pin (\"VDD\") {\n      pg_type : primary_power;\n      voltage_name : \"VDD\";\n    }"
set start [string first $group $text]
if {$start < 0} {
    error "no supply pin VDD in $::env(GOOD_LIB)"
}
set pin "    pin(\"VDD\") {\n      direction : input;\n      capacitance : 0.0000;\n    }"
set handle [open $::env(BAD_LIB) w]
puts -nonewline $handle [string replace $text $start [expr {$start + [string length $group] - 1}] $pin]
close $handle
puts "turned VDD into a signal input"
