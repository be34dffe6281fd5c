#!/usr/bin/env python3
# Idle and quarter-load power ratios

import argparse
import json
import os
import re
import sys

RUNS = ("workload", "idle", "quarter")
MIN_ACTIVITY_SHARE = 0.90
MIN_PARASITIC_SHARE = 0.99


class Failure(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


def section(log, name, path):
    match = re.search(rf"^section {name}\n(.*?)^end {name}$", log, re.M | re.S)
    if not match:
        raise Failure(f"{path} has no {name} section")
    return match.group(1)


def check_simulation(folder):
    path = os.path.join(folder, "sim.log")
    log = read(path)
    if not re.search(r"^BENCH PASS$", log, re.M) or re.search(r"BENCH FAIL|%Error", log):
        raise Failure(f"the bench did not pass, see {path}")
    period = re.search(r"^run \w+: clock ([0-9.]+) ns", log, re.M)
    opened = re.search(r"^power_main: window opens at (\d+) ps", log, re.M)
    closed = re.search(r"^power_main: window closes at (\d+) ps", log, re.M)
    if not period or not opened or not closed:
        raise Failure(f"{path} has no activity window")
    seconds = float(read(os.path.join(folder, "sim.seconds")).strip())
    cycles = (int(closed.group(1)) - int(opened.group(1))) / (float(period.group(1)) * 1000.0)
    return cycles, seconds


def check_annotation(folder, spef):
    path = os.path.join(folder, "sta.log")
    log = read(path)
    if not re.search(r"^power report done$", log, re.M):
        raise Failure(f"{path} stops before the power report")

    # Parasitics of every driver but a few unused or constant ports
    parasitics = section(log, "parasitics", path)
    if spef == "-":
        parasitic_share = None
    else:
        drivers = re.search(r"^drivers (\d+)$", parasitics, re.M)
        missing = re.search(r"^Found (\d+) unannotated drivers\.$", parasitics, re.M)
        if not drivers or not missing or int(drivers.group(1)) == 0:
            raise Failure(f"{path} has no parasitic annotation counts")
        parasitic_share = 1.0 - int(missing.group(1)) / int(drivers.group(1))

    # Activity from the window's SAIF
    activity = section(log, "activity", path)
    counts = {name: int(value) for name, value in re.findall(r"^(\w+)\s+(\d+)$", activity, re.M)}
    if "saif" not in counts or sum(counts.values()) == 0:
        raise Failure(f"{path} has no activity annotation counts")
    activity_share = counts["saif"] / sum(counts.values())

    macros = re.search(r"^macro_instances (\d+)$", section(log, "macros", path), re.M)
    if not macros or int(macros.group(1)) == 0:
        raise Failure(f"{path} finds no macro instances")
    return parasitic_share, activity_share, int(macros.group(1))


def read_power(folder, macro_count):
    block_path = os.path.join(folder, "power.json")
    macro_path = os.path.join(folder, "macros.json")
    try:
        block = json.loads(read(block_path))["Total"]
        # Escape the backslashes of bus names, which the report leaves bare
        macros = json.loads(read(macro_path).replace("\\", "\\\\"))
    except (ValueError, KeyError) as error:
        raise Failure(f"power report of {folder} cannot be parsed: {error}")
    if len(macros) != macro_count:
        raise Failure(f"{macro_path} lists {len(macros)} macros, expected {macro_count}")

    # Split the block, the macros and the standard cells in mW
    power = {}
    for kind in ("internal", "switching", "leakage", "total"):
        block_mw = float(block[kind]) * 1e3
        macro_mw = sum(float(instance[kind]) for instance in macros) * 1e3
        power[kind] = (block_mw, macro_mw, block_mw - macro_mw)
    if power["total"][2] <= 0.0:
        raise Failure(f"{folder} gives no standard-cell power")
    return power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build_dir")
    parser.add_argument("netlist")
    parser.add_argument("spef")
    parser.add_argument("--idle-limit", type=float, default=0.15)
    parser.add_argument("--quarter-limit", type=float, default=0.40)
    args = parser.parse_args()

    lines = [f"netlist {args.netlist}",
             f"parasitics {args.spef if args.spef != '-' else 'none, development figures only'}",
             "corner TT, Liberty of RVT, LVT and SLVT with the macros' own",
             ""]
    failures = []
    if args.spef == "-":
        failures.append("no parasitics given, so the figures are for development only")
    cells = {}

    # Check and report each run
    for run in RUNS:
        folder = os.path.join(args.build_dir, run)
        try:
            cycles, seconds = check_simulation(folder)
            parasitic_share, activity_share, macro_count = check_annotation(folder, args.spef)
            power = read_power(folder, macro_count)
        except Failure as error:
            failures.append(f"{run}: {error}")
            lines.append(f"run {run}: not measured")
            lines.append("")
            continue
        lines.append(f"run {run}: window {cycles:.0f} cycles, simulation {seconds:.0f} s")
        lines.append(f"  pins with activity {activity_share:.1%}")
        if parasitic_share is not None:
            lines.append(f"  drivers with parasitics {parasitic_share:.2%}")
            if parasitic_share < MIN_PARASITIC_SHARE:
                failures.append(f"{run}: {parasitic_share:.2%} of drivers have parasitics, "
                                f"fewer than {MIN_PARASITIC_SHARE:.0%}")
        if activity_share < MIN_ACTIVITY_SHARE:
            failures.append(f"{run}: {activity_share:.1%} of pins have activity, fewer than {MIN_ACTIVITY_SHARE:.0%}")
        lines.append(f"  {'mW':<10}{'block':>10}{'macros':>10}{'cells':>10}")
        for kind in ("internal", "switching", "leakage", "total"):
            block_mw, macro_mw, cell_mw = power[kind]
            lines.append(f"  {kind:<10}{block_mw:>10.4f}{macro_mw:>10.4f}{cell_mw:>10.4f}")
        lines.append("")
        cells[run] = power["total"][2]

    # Compare idle and quarter load with full load
    for run, limit in (("idle", args.idle_limit), ("quarter", args.quarter_limit)):
        if run not in cells or "workload" not in cells:
            lines.append(f"{run}/full: not measured")
            continue
        ratio = cells[run] / cells["workload"]
        verdict = "pass" if ratio <= limit else "FAIL"
        lines.append(f"{run}/full standard-cell power {ratio:.3f}, limit {limit:.2f}, {verdict}")
        if ratio > limit:
            failures.append(f"{run}/full ratio {ratio:.3f} above {limit:.2f}")

    lines.append("")
    lines.extend(f"failed: {failure}" for failure in failures)
    lines.append("POWER FAIL" if failures else "POWER PASS")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.build_dir, "summary.txt"), "w") as out:
        out.write(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
