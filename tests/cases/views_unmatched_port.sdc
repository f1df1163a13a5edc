# The framer's valid named as it is not: frm_vld matches no port
create_clock -name clk -period 1000 [get_ports clk]
set_output_delay -clock clk -max 30 [get_ports frm_vld]
