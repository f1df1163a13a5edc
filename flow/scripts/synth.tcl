# Synthesis for uplink_dfe: the ORFS sequence, with our own clock gates ahead of flop mapping
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# generic synthesis, flat
set synth_args [concat $::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args
json -o $::env(RESULTS_DIR)/mem.json
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
yosys rename -wire

# The stage registers are named now, and their cells keep these names through mapping. Their
# outputs lose the keep that synth_names.tcl set, so that ABC can use QN directly and leaves no
# inverter on an unread Q wire.
setattr -unset keep a:stage_name
opt -purge

# clock gates
# Every group of enabled flops on one clock and enable gets an ICG. Its test enable is
# tied low here and moved to scan_en by the scan swap, since scan_en is not visible yet.
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# flops and logic
if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets

# The RTL keeps the carry-select adders' block sums and prefix nodes so that they reach ABC
# apart. Past ABC the keep only holds on to the bits that nothing reads, so it is dropped here.
setattr -unset keep w:*
opt_clean -purge

# ties and port buffers
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
