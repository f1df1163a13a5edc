# uplink_dfe sign-off constraints, scan shift mode: both clocks at 5000 ps, scan_en held high
set sdc_mode shift
source [file join [file dirname [info script]] uplink_dfe.sdc]
