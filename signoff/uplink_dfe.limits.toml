# uplink_dfe: the specification's limits
kind = "block"
kit = "asap7"
cells = 100000                     # ceiling on the synthesized count; three streams give 88,695

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"                   # M8 and M9 carry the chip grid

[power]
macro_mw.fakeram_256x128 = 2.0

[timing]
max_fanout = 24

# core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# register ring clock, asynchronous to the core
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = ["ring_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = ["*"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# DDC, west
[[timing.port]]
name = ["ddc_*"]
modes = ["func"]
input_ns = [0.0, 0.400]

# FFT samples and bin return, north
[[timing.port]]
name = ["fft_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# framer, east
[[timing.port]]
name = ["frm_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# symbol strobe from the timing block, south
[[timing.port]]
name = ["sym_*"]
modes = ["func"]
input_ns = [0.0, 0.550]

# register ring, south
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan, in shift mode: 40% of the 5 ns shift period
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# every other port (resets, scan in functional mode) at the tightest south-edge budget
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# latency from the DDC port to the FFT port: at most 20 cycles, and constant
[[goal]]
figure = "bench_max_latency_cycles"
max = 20

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# throughput: one sample per stream every 4.07 cycles; 273 PRBs in a 35,677-cycle symbol,
# one PRB every 130.7 cycles per stream at any stream count (32.7 across four streams)
[[goal]]
figure = "bench_sample_interval_cycles"
max = 4.07

[[goal]]
figure = "bench_stream_prb_interval_cycles"
max = 130.7

# outline: a rectangle between 1:1 and 1.4:1
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 0.714
max = 1.4

# outline of the frozen RTL at 56% starting utilization, sized on the netlist without unloaded cells:
# die 224.478 x 187.920 um (core 220.158 x 183.600 um, aspect 1.2, 55.99% with scan flops)
[[goal]]
figure = "die_area_um2"
min = 42180
max = 42188

[[goal]]
figure = "die_width_um"
min = 224.47
max = 224.49
