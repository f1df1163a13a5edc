#!/usr/bin/env bash
# Scan shift simulation of a netlist in Icarus Verilog: scripts/scan_shift_sim.sh NETLIST CHAINS OUTDIR
set -euo pipefail

if [ $# -ne 3 ]; then
    echo "usage: $0 NETLIST CHAINS OUTDIR" >&2
    exit 2
fi
netlist=$1
chains=$2
out=$3
root=$(cd "$(dirname "$0")/.." && pwd)
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$out"

# cell models
# The platform has models of the RVT cells only, and they serve the LVT and SLVT names as well.
# Every flop and latch output gets 50 ps: with the clock tree at zero delay, a flop on a deeper
# branch would otherwise take the value that the flop before it has just loaded.
for vt in R L SL; do
    for file in "$models"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v "$models/empty.v"; do
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
            -e 's/^\(\s*buf\) (\(QN\?\), \(int_fwire_IQN\?\));/\1 #0.05 (\2, \3);/' "$file"
    done
done > "$out/cells.v"

start=$(date +%s)
iverilog -g2012 -s scan_shift_tb -o "$out/scan_shift.vvp" \
    "$root/tests/scan_shift_tb.v" "$root/tests/fakeram_256x128_stub.v" "$out/cells.v" "$netlist" \
    > "$out/compile.log" 2>&1 || { grep -v '^.*: sorry: ifnone' "$out/compile.log" | head -20 >&2; exit 1; }
compiled=$(date +%s)
vvp -n "$out/scan_shift.vvp" +chains="$chains" | tee "$out/scan_shift.log"
finished=$(date +%s)
echo "compile $((compiled - start)) s, simulation $((finished - compiled)) s" | tee -a "$out/scan_shift.log"

grep -q '^scan shift PASS$' "$out/scan_shift.log"
