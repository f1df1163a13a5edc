# Settings of our own stages after synthesis, read by flow/scripts/*.tcl

# floorplan: standard cells and SRAMs over the core
export CORE_UTILIZATION = 56
# Both utilization checks hold the design to 56% within half a point, the rounding of the core to
# whole row pairs and sites (at most about 0.2 points at this size) with room to spare.
export UTILIZATION_TOLERANCE = 0.5
export CORE_ASPECT_RATIO = 1.2
export CORE_MARGIN = 2.16
# Outline of the frozen RTL (commit 6b158c6), sized as floorplan.tcl sizes it: 14,205 um2 of cells
# with scan flops and 8,427 um2 of SRAM at 56% need 40,414 um2, a height of 183.52 um at aspect 1.2
# rounds up to 340 row pairs (183.600 um) and the width up to 4,077 sites (220.158 um), 55.99%.
# It replaces the freeze's outline (221.454 x 185.220 um), which was sized on a netlist that still
# held 3,650 cells with unloaded outputs and gave 55.19% once synthesis stopped making them.
export CORE_WIDTH = 220.158
export CORE_HEIGHT = 183.600
export PLACE_SITE = asap7sc7p5t

# SRAM columns: keep-out around each column, logic channel west of it, framer strip along the east edge
export MACRO_HALO = 1.08
export MACRO_CHANNEL = 10.8
export EAST_STRIP = 10.8
export NORTH_ROWS_MIN = 10.8

# clock wires are estimated on M5, where the tree's trunks run
export CLOCK_WIRE_LAYER = M5

# taps
export TAP_DISTANCE = 25

# placement
# At 0.68 the middle of the west part reached 66% cell area per 20 um square at placement and 73%
# after routing in r07, and the detailed router's spacing misses followed that density. At 0.62
# the densest square at placement holds 62 to 64% (r08, r17, r18), and setup meets after the
# tree's repair (r18: -5.9 ps at placement, +4.1 ps after the tree).
export PLACE_DENSITY = 0.62
# Routability mode cut the estimated congestion from 1.13 to 1.02 but tripled the placement time, so
# it is left to the routing step to ask for it.
export GPL_ROUTABILITY_DRIVEN = 0
export CLONE_MAX_LOADS = 24
export FANOUT_BUFFER = BUFx4_ASAP7_75t_L

# routing layers: M8 and M9 carry the chip grid
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# clock tree: leaf drivers over at most 24 registers (the fanout limit) within 40 um, branch nodes
# over at most 8 leaf drivers (5 for a gate) within 60 um, an H-tree of 32 taps, enable and scan
# enable buffers of the gate copies; TritonCTS builds the ring_clk tree alone
export CTS_LEAF_SINKS = 24
export CTS_LEAF_SPAN = 40
# leaf drivers for up to 8, 16 and 24 registers, about 40 ps each at SS
export CTS_LEAF_BUFFERS = BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L
export CTS_LEAF_GATES = ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
export CTS_BRANCH_LOADS = 8
export CTS_BRANCH_GATE_LOADS = 5
export CTS_BRANCH_SPAN = 60
export CTS_BRANCH_BUFFER = BUFx8_ASAP7_75t_L
export CTS_BRANCH_GATE = ICGx5_ASAP7_75t_L
export CTS_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
# one gate per SRAM, beside its 25 fF clock pin
export CTS_SRAM_GATE = ICGx8DC_ASAP7_75t_L
export CTS_TRUNK_SPLITS = 4 4 2
# A box with more branch nodes than CTS_TAP_LOADS is split between taps, and a tap with at most 4
# branch nodes takes the branch buffer
export CTS_TAP_LOADS = 12
export CTS_TAP_SMALL = 4
export CTS_ENABLE_BUFFER = BUFx8_ASAP7_75t_L
export CTS_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export CTS_DELAY_STEP = 35
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 40
# Hold repair keeps 15 ps at the tree and at global routing: r07 repaired to 10 ps on estimated
# wires, and extraction then took up to 15 ps of it at FF (hold -5.4 ps on the filters' tap paths).
export HOLD_MARGIN = 15
export SETUP_MARGIN = 0

# global routing: capacity kept back on each layer, as a share
export ROUTE_LAYER_ADJUSTMENT = M2 0.6 M3 0.5 M4 0.3 M5 0.2 M6 0.2 M7 0.2
export DETAILED_ROUTE_END_ITERATION = 64
