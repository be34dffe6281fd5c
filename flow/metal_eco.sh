#!/usr/bin/env bash
# Metal-only change: edit, route and merge, each in an OpenROAD process of its own
#
# usage: metal_eco.sh BASE_DIR PATCH_LIST OUT_DIR
# BASE_DIR holds the released final.odb, flow_vars.tcl and scan_chains.txt. OUT_DIR gets final.odb, final.def,
# final.v and final.spef of the changed layout.
set -euo pipefail

if [ $# -ne 3 ]; then
    echo "usage: metal_eco.sh BASE_DIR PATCH_LIST OUT_DIR" >&2
    exit 1
fi
for file in "$1/final.odb" "$1/flow_vars.tcl" "$1/scan_chains.txt" "$2"; do
    if [ ! -f "$file" ]; then
        echo "metal_eco: $file is missing" >&2
        exit 1
    fi
done
mkdir -p "$3"
rm -f "$3"/final.odb "$3"/final.def "$3"/final.v "$3"/final.spef "$3"/metal_eco_*

export ECO_BASE=$1 ECO_PATCH=$2 ECO_OUT=$3 FLOW_VARS=$1/flow_vars.tcl
openroad=(openroad -no_init -no_splash -exit -threads "$THREADS")

echo "metal_eco: editing $1/final.odb with $2"
"${openroad[@]}" -python flow/scripts/metal_eco.py
echo "metal_eco: routing the changed nets"
"${openroad[@]}" -python flow/scripts/metal_eco_route.py
echo "metal_eco: merging the routes"
"${openroad[@]}" -python flow/scripts/metal_eco_merge.py
echo "metal_eco: extracting"
FLOW_DIR=$1 "${openroad[@]}" flow/scripts/metal_eco_extract.tcl
cp "$1/scan_chains.txt" "$3/scan_chains.txt"
echo "metal_eco: done"
