# uplink_dfe constraints in ps and fF, as the flow reads them; func.sdc and shift.sdc set sdc_mode first
if {![info exists sdc_mode]} {
    set sdc_mode flow
}

# clocks
if {$sdc_mode eq "shift"} {
    set core_period 5000
    set ring_period 5000
} else {
    set core_period 1000
    set ring_period 10000
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan enable
if {$sdc_mode eq "func"} {
    # Functional mode: the chains are idle, so every scan flop takes D and every clock gate follows its enable.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
    # Shift mode: every scan flop takes SI and every clock gate is open while the chains shift.
    set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]
set_max_fanout 24 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays get 10% either way at every corner, and its
# setup and hold times grow by 10%.
set sram_cells [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# port budgets, counted from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

if {$sdc_mode eq "shift"} {
    set ddc_budget 550
    set fft_budget 550
    set frm_budget 550
    set ring_budget 550
    set scan_budget 2000
} else {
    set ddc_budget 400
    set fft_budget 450
    set frm_budget 500
    set ring_budget 4000
    set scan_budget 550
}

# DDC, west
set ddc_inputs [get_ports {ddc_valid ddc_data[*]}]
set_input_delay {*}$core_clock -max $ddc_budget $ddc_inputs
set_input_delay {*}$core_clock -min 0 $ddc_inputs

# FFT samples and bin return, north
set fft_inputs [get_ports {fft_bin_valid fft_bin_data[*] fft_bin_stream[*] fft_bin_symbol[*] fft_bin_index[*]}]
set_input_delay {*}$core_clock -max $fft_budget $fft_inputs
set_input_delay {*}$core_clock -min 0 $fft_inputs
set fft_outputs [get_ports {fft_out_valid fft_out_data[*] fft_out_sym_start fft_bin_ready}]
set_output_delay {*}$core_clock -max $fft_budget $fft_outputs
set_output_delay {*}$core_clock -min 0 $fft_outputs

# framer, east
set frm_inputs [get_ports frm_ready]
set_input_delay {*}$core_clock -max $frm_budget $frm_inputs
set_input_delay {*}$core_clock -min 0 $frm_inputs
set frm_outputs [get_ports {frm_valid frm_data[*] frm_carrier[*] frm_symbol[*] frm_prb[*] frm_last}]
set_output_delay {*}$core_clock -max $frm_budget $frm_outputs
set_output_delay {*}$core_clock -min 0 $frm_outputs

# core reset and symbol strobe, south
set south_inputs [get_ports {rst_n sym_strobe}]
set_input_delay {*}$core_clock -max 550 $south_inputs
set_input_delay {*}$core_clock -min 0 $south_inputs

# register ring, south
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_clock -max $ring_budget $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_clock -max $ring_budget $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# scan, south: chains 0 to 14 shift on clk, chain 15 on ring_clk
set core_scan_inputs scan_en
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock -max $scan_budget [get_ports $core_scan_inputs]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_clock -max $scan_budget [get_ports $core_scan_outputs]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$ring_clock -max $scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_clock -max $scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[15]}]
if {$sdc_mode eq "flow"} {
    # The chain heads lie anywhere in the core, far from their scan_in pins, and extraction gave
    # those paths up to 24 ps less hold than the flow's wire estimates in r07. The flow therefore
    # repairs them against an input 30 ps early; sign-off keeps 0.
    set_input_delay {*}$core_clock -min -30 [get_ports [lrange $core_scan_inputs 1 end]]
    set_input_delay {*}$ring_clock -min -30 [get_ports {scan_in[15]}]

    # The flow leaves scan_en free, yet it changes only between shift and capture at the 200 MHz
    # shift rate, so its paths get five core cycles for setup. The scan shift testbench
    # (tests/scan_shift_tb.v) fails if a clock edge comes within five core cycles of a change.
    set_multicycle_path 5 -setup -from [get_ports scan_en]
    # The hold check of those paths moves back to the launching edge.
    set_multicycle_path 4 -hold -from [get_ports scan_en]
    # Into the ring domain the crossing bound below would take over; scan_en is as static there.
    set_max_delay 5000 -from [get_ports scan_en] -to [get_clocks ring_clk]
}

# clock domain crossings
# ring_clk and clk are asynchronous. Every crossing ends on a two-flop synchronizer or carries data that
# the request and acknowledge handshake holds stable, so each direction is bounded to one core period
# with the clock latencies left out.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold check from ring_clk to clk: the launch and capture edges have no fixed relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Bounded like the other direction: synchronizer or handshake-held data, one core period.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold check from clk to ring_clk: the launch and capture edges have no fixed relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
