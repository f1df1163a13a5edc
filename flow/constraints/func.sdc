# uplink_dfe sign-off constraints, functional mode: clk at 1000 ps, ring_clk at 10000 ps, scan_en held low
set sdc_mode func
source [file join [file dirname [info script]] uplink_dfe.sdc]
