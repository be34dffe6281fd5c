#!/usr/bin/env bash
# The ECO route and its slew repair rounds, each in an OpenROAD process of its own
#
# usage: eco_route.sh OPENROAD_COMMAND...
# flow/scripts/eco_route.tcl routes the ECO and writes round 0; flow/scripts/eco_round.tcl then runs once a
# round, until a round is left without slew, capacitance or hold violators or the last round is reached, and
# writes 8_eco.odb. A second detailed route in one process left clock nets without wires
# (runs/r20_slew_repair.rst).
set -euo pipefail

rm -f "$FLOW_DIR"/8_eco_round*.status "$FLOW_DIR/8_eco.odb" "$FLOW_DIR/8_eco.spef"
"$@" flow/scripts/eco_route.tcl
round=0
full_route=0
while :; do
    ECO_ROUND=$round ECO_FULL_ROUTE=$full_route "$@" flow/scripts/eco_round.tcl
    status_file=$FLOW_DIR/8_eco_round$round.status
    if [ ! -f "$status_file" ]; then
        echo "eco route: round $round wrote no status" >&2
        exit 1
    fi
    status=$(cat "$status_file")
    case $status in
        repaired) round=$((round + 1)); full_route=0 ;;
        full_route)
            # The round's incremental detailed route stopped with DRT-1231: run it again, with the same
            # repairs, routing every signal net in detail (flow/scripts/eco_round.tcl)
            if [ $full_route = 1 ]; then
                echo "eco route: round $round asked for a full route twice" >&2
                exit 1
            fi
            full_route=1 ;;
        final\ *) break ;;
        *) echo "eco route: round $round wrote the status '$status'" >&2; exit 1 ;;
    esac
    if [ $round -gt 6 ]; then
        echo "eco route: round $round is past the last round" >&2
        exit 1
    fi
done
if [ ! -f "$FLOW_DIR/8_eco.odb" ]; then
    echo "eco route: no 8_eco.odb was written" >&2
    exit 1
fi
echo "eco route: round $round is the last, with ${status#final } slew and capacitance violators"
