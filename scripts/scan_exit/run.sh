#!/usr/bin/env bash
# Scan test exit simulation of the RTL in Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/scan_exit}
here=$root/scripts/scan_exit
python=${PYTHON:-python3}
start=$(date +%s)

# Run from the project root, where the bench modules find tests/cases
cd "$root"
mkdir -p "$work"

# Collect the RTL of design.json, the macro models and the bench modules
rtl=$("$python" -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json)
sources=($rtl models/*.sv tb/tb_axi_fabric.sv tb/tb_pool_sink.sv tb/tb_stream_checks.sv "$here/scan_exit_tb.sv")
for file in "${sources[@]}" tests/cases/scan_exit/stream.hex tests/cases/scan_exit/expect.hex \
    tests/cases/scan_exit/bursts.hex; do
    if [ ! -f "$file" ]; then
        echo "scan_exit: $file is missing" >&2
        echo "SCAN_EXIT FAIL"
        exit 1
    fi
done

# Build
echo "scan_exit: building the RTL simulation"
rm -rf "$work/obj"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module scan_exit_tb --Mdir "$work/obj" -o scan_exit -j 4 \
    "${sources[@]}" > "$work/build.log" 2>&1; then
    grep -m 10 "%Error" "$work/build.log" || tail -20 "$work/build.log"
    echo "scan_exit: the simulation does not build, see $work/build.log" >&2
    echo "SCAN_EXIT FAIL"
    exit 1
fi
echo "scan_exit: built after $(( $(date +%s) - start )) s"

# Run each case in a process of its own
# A case passes only on its own PASS line, so a crash or a hang that the time limit stops fails it.
failed=0
for number in 1 2 3; do
    log=$work/case$number.log
    timeout 120 "$work/obj/scan_exit" +test=scan_exit +case="$number" 2>&1 | tee "$log" | grep -v "^- " || true
    if grep -q "^scan_exit: case $number PASS$" "$log" && ! grep -q -e "BENCH FAIL" -e "%Error" "$log"; then
        echo "scan_exit: case $number passed"
    else
        echo "scan_exit: case $number failed, see $log"
        failed=$((failed + 1))
    fi
done

echo "scan_exit: finished after $(( $(date +%s) - start )) s, $failed of 3 cases failed"
if [ "$failed" -eq 0 ]; then
    echo "SCAN_EXIT PASS"
else
    echo "SCAN_EXIT FAIL"
    exit 1
fi
