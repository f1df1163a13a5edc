# Picture of a database: flops coloured by unit, SRAMs, pins, no power grid, signal routing if
# IMAGE_ROUTING is 1.
# IMAGE_DB and IMAGE_FILE name the input and the PNG, IMAGE_RESOLUTION its um per pixel (0.2).
# The highlights need the GUI, so it runs as
#   QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit scripts/layout_image.tcl
read_db $::env(IMAGE_DB)

set units {
    g_stream 0
    u_coef_bank 1
    u_slot_ctrl 1
    u_ddc_in 1
    u_fft_out 2
    u_bfp_compress 3
    g_queue 4
    u_framer_out 5
    u_reg_ring 6
}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set top [lindex [split $name .] 0]
    regsub {\\?\[.*$} $top {} top
    if {[dict exists $units $top] && ![[$inst getMaster] isBlock]} {
        gui::highlight_inst $name [dict get $units $top]
    }
}

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Instances/Physical/*" visible false
if {[info exists ::env(IMAGE_ROUTING)] && $::env(IMAGE_ROUTING)} {
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
}
# The offscreen GUI has no window to fit, so the die is given as the area.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $micron}}]
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.2}]
save_image -resolution $resolution -area $area $::env(IMAGE_FILE)
exit
