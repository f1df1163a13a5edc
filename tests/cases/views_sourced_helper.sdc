# Takes its clock arrival from a helper file, which a stand-alone SDC must not read
source [file join [file dirname [info script]] clock_arrival.tcl]
create_clock -name clk -period 1000 [get_ports clk]
