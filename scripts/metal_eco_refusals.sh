#!/usr/bin/env bash
# Refusals of the metal-only stage on bad patch lists
#
# usage: metal_eco_refusals.sh BASE_DIR [CASE_DIR]
# Each list in CASE_DIR (tests/cases/metal_eco) names its expected refusal on a first line '# expect: TEXT'.
# The stage's edit step must stop on it with 'refused:' and that text, before it writes anything.
set -uo pipefail

base=${1:?usage: metal_eco_refusals.sh BASE_DIR [CASE_DIR]}
cases=${2:-tests/cases/metal_eco}
if [ ! -f "$base/final.odb" ]; then
    echo "metal_eco_refusals: $base/final.odb is missing"
    exit 1
fi
lists=("$cases"/*.tsv)
if [ ! -f "${lists[0]}" ]; then
    echo "metal_eco_refusals: no patch list in $cases"
    exit 1
fi

failures=0
work=$(mktemp -d)
for list in "${lists[@]}"; do
    name=$(basename "$list" .tsv)
    expect=$(sed -n '1s/^# expect: //p' "$list")
    if [ -z "$expect" ]; then
        echo "FAIL $name: no '# expect:' line"
        failures=$((failures + 1))
        continue
    fi
    mkdir -p "$work/$name"
    ECO_BASE=$base ECO_PATCH=$list ECO_OUT=$work/$name ECO_NET_PREFIX=stat_clear_ THREADS=${THREADS:-1} \
        openroad -no_init -no_splash -exit -threads "${THREADS:-1}" -python flow/scripts/metal_eco.py \
        > "$work/$name/log" 2>&1
    status=$?
    refusal=$(grep -m1 "metal_eco: refused:" "$work/$name/log")
    if [ $status -ne 0 ] && [[ $refusal == *"$expect"* ]] && [ ! -e "$work/$name/metal_eco_edit.odb" ]; then
        echo "ok   $name: ${refusal#metal_eco: }"
    else
        echo "FAIL $name: exit $status, wanted a refusal with '$expect', got '${refusal:-none}'"
        tail -3 "$work/$name/log"
        failures=$((failures + 1))
    fi
done
rm -rf "$work"
if [ $failures -ne 0 ]; then
    echo "metal_eco_refusals: $failures of ${#lists[@]} lists not refused as expected"
    exit 1
fi
echo "metal_eco_refusals: all ${#lists[@]} bad lists refused"
