# Hold at FF of a routed run's views with the clock port driven by the SDC's BUFx4 and by a BUFx16f,
# in bare OpenSTA: worst hold, the three worst register-to-register paths, and the framer's input
# register behind frm_ready. Used for run record r15 on the views of r13 and r15:
#   VIEWS=<build>/flow/results/views sta -no_init -no_splash -exit runs/r15/clock_driver_hold.tcl
# The last two cases (set_input_transition after the driving cell) gave the BUFx16f figures again,
# so OpenSTA kept the driving cell; the record does not use them.
set L $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set V $::env(VIEWS)
foreach vt {LVT RVT SLVT} {
  foreach f [list AO_${vt}_FF_nldm_211120.lib.gz INVBUF_${vt}_FF_nldm_220122.lib.gz OA_${vt}_FF_nldm_211120.lib.gz SIMPLE_${vt}_FF_nldm_211120.lib.gz SEQ_${vt}_FF_nldm_220123.lib] {
    read_liberty $L/asap7sc7p5t_$f
  }
}
read_liberty $L/fakeram_256x128.lib
read_verilog $V/uplink_dfe.v
link_design uplink_dfe
read_spef $V/uplink_dfe.spef
read_sdc $V/uplink_dfe_func.sdc
proc show {label} {
  puts "== $label"
  report_worst_slack -min -digits 2
  report_checks -path_delay min -from [all_registers] -to [all_registers] -format end -digits 2 -group_path_count 3
  report_checks -path_delay min -to [get_pins {u_framer_out.skid_hold_q[0]$_DFF_P_/D}] -format end -digits 2
}
show "BUFx4 driver (SDC)"
set_driving_cell -lib_cell BUFx16f_ASAP7_75t_L -pin Y [get_ports clk]
show "BUFx16f driver"
set_input_transition 0 [get_ports clk]
show "ideal edge, 0 ps"
set_input_transition 30 [get_ports clk]
show "ideal edge, 30 ps"
