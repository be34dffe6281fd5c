#!/usr/bin/env bash
# Scan shift simulation of a netlist in Icarus
set -euo pipefail

usage="usage: run.sh NETLIST CHAIN_FILE [BUILD_DIR]"
netlist=${1:?$usage}
chain_file=${2:?$usage}
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${3:-$root/build/scan_shift}
here=$root/scripts/scan_shift
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
start=$(date +%s)

for file in "$netlist" "$chain_file"; do
    if [ ! -f "$file" ]; then
        echo "scan_shift: $file is missing" >&2
        exit 1
    fi
done
mkdir -p "$work"

# Generate the per-flop checks from the chain file
echo "scan_shift: reading $chain_file"
python3 "$here/make_checks.py" "$chain_file" "$work/scan_chains.vh"

# Make cell models for every threshold flavour from the kit's RVT models
# Every flop output gets 50 ps of delay. The clock tree cells have none, so without it a flop's new output
# could reach the next flop of its chain before a deeper clock branch gives that flop its edge.
echo "scan_shift: preparing cell models"
: > "$work/cells.v"
for flavour in R L SL; do
    for file in "$cells"/asap7sc7p5t_*_RVT_TT_*.v "$cells"/empty.v; do
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" -e "/^primitive/,/^endprimitive/d" \
            -e "s/^\(\s*\)buf (QN, int_fwire_IQN);/\1buf #0.05 (QN, int_fwire_IQN);/" "$file" >> "$work/cells.v"
    done
done
sed -n "/^primitive/,/^endprimitive/p" "$cells"/asap7sc7p5t_SEQ_RVT_TT_*.v > "$work/primitives.v"
if ! grep -q "buf #0.05 (QN" "$work/cells.v"; then
    echo "scan_shift: the kit's flop models no longer match the output delay edit" >&2
    exit 1
fi

# Compile
echo "scan_shift: compiling $netlist"
if ! iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb -I "$work" \
    "$here/scan_shift_tb.v" "$netlist" \
    "$root"/models/fakeram_256x64.sv "$root"/models/fakeram_32x46.sv "$root"/models/fakeregfile_64x64.sv \
    "$work/primitives.v" "$work/cells.v" > "$work/compile.log" 2>&1; then
    tail -20 "$work/compile.log"
    echo "scan_shift: the netlist does not compile, see $work/compile.log" >&2
    exit 1
fi
echo "scan_shift: compiled after $(( $(date +%s) - start )) s"

# Simulate
# Any macro enable in shift is an error, since test_mode must hold every macro off.
echo "scan_shift: simulating"
vvp -n "$work/scan_shift.vvp" +no_macro_enable | tee "$work/sim.log"
echo "scan_shift: finished after $(( $(date +%s) - start )) s"
if grep -q "^ERROR" "$work/sim.log"; then
    echo "scan_shift: a macro was enabled in shift" >&2
    exit 1
fi
grep -q "^SCAN_SHIFT PASS$" "$work/sim.log"
