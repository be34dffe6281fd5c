#!/usr/bin/env python3
# Power reports of the three runs and the load ratios

import argparse
import json
import os
import re
import sys
import tomllib

RUNS = ("workload", "idle", "quarter")
TITLES = {"workload": "full load", "idle": "idle", "quarter": "quarter load"}
GROUPS = (("Clock", "clock network"), ("Sequential", "registers"), ("Combinational", "combinational"),
          ("Macro", "macros"), ("Pad", "pads"))
KINDS = ("internal", "switching", "leakage", "total")
MIN_ACTIVITY_SHARE = 0.90
MIN_PARASITIC_SHARE = 0.99
ANNOTATED_ORIGINS = ("saif",)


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


# Read the sign-off configuration with its includes
def read_config(path, root):
    config = tomllib.loads(read(path))
    merged = {"power": {}, "mode": list(config.get("mode", []))}
    merged["power"].update(config.get("power", {}))
    for name in config.get("include", []):
        included = read_config(os.path.join(root, name), root)
        for key, value in included["power"].items():
            if isinstance(value, dict):
                merged["power"].setdefault(key, {}).update(value)
            else:
                merged["power"][key] = value
        merged["mode"].extend(included["mode"])
    return merged


# Check that the sign-off power check measures at the same mode and corner
def signoff_settings(path, sdc):
    root = os.path.dirname(os.path.dirname(os.path.abspath(path)))
    try:
        config = read_config(path, root)
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{path}: {error}")
    power = config["power"]
    if not config["mode"]:
        raise Failure(f"{path} names no mode")
    mode = power.get("mode", config["mode"][0]["name"])
    files = next((entry.get("sdc", []) for entry in config["mode"] if entry["name"] == mode), None)
    if files is None:
        raise Failure(f"{path}: power mode {mode} is not a mode")
    if not files or os.path.abspath(os.path.join(root, files[0])) != os.path.abspath(sdc):
        raise Failure(f"sign-off measures power in mode {mode} ({', '.join(files)}), these runs with {sdc}")
    corner = power.get("corner", "typical")
    if corner != "typical":
        raise Failure(f"sign-off measures power at corner {corner}, these runs at TT")
    allowance = {name: float(value) for name, value in power.get("macro_mw", {}).items()}
    return mode, allowance


def check_simulation(folder):
    path = os.path.join(folder, "sim.log")
    log = read(path)
    if not re.search(r"^BENCH PASS$", log, re.M) or re.search(r"BENCH FAIL|%Error", log):
        raise Failure(f"the bench did not pass, see {path}")
    period = re.search(r"^run \w+: clock ([0-9.]+) ns", log, re.M)
    opened = re.search(r"^power_main: window opens at (\d+) ps", log, re.M)
    closed = re.search(r"^power_main: window closes at (\d+) ps", log, re.M)
    first = re.search(r"^power window: opens at cycle (\d+)", log, re.M)
    if not period or not opened or not closed or not first:
        raise Failure(f"{path} has no activity window")
    period_ns = float(period.group(1))
    duration_ns = (int(closed.group(1)) - int(opened.group(1))) / 1000.0
    seconds = float(read(os.path.join(folder, "sim.seconds")).strip())
    return {"period_ns": period_ns, "duration_ns": duration_ns, "first_cycle": int(first.group(1)),
            "cycles": duration_ns / period_ns, "seconds": seconds}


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


def read_enables(folder, macro_count):
    path = os.path.join(folder, "sta.log")
    enables = []
    for line in section(read(path), "enables", path).splitlines():
        fields = line.split()
        if len(fields) != 7 or fields[0] != "enable":
            raise Failure(f"{path}: cannot parse enable line '{line}'")
        try:
            density, duty = float(fields[4]), float(fields[5])
        except ValueError:
            raise Failure(f"{path}: cannot parse enable line '{line}'")
        if fields[6] not in ANNOTATED_ORIGINS:
            raise Failure(f"{path}: enable {fields[1]}/{fields[3]} has activity from '{fields[6]}', not the window")
        enables.append((fields[1], fields[2], fields[3], density, duty))
    if len({instance for instance, *_ in enables}) != macro_count:
        raise Failure(f"{path} lists the enables of {len(enables)} pins, not of all {macro_count} macros")
    return enables


def read_power(folder, macro_count):
    block_path = os.path.join(folder, "power.json")
    macro_path = os.path.join(folder, "macros.json")
    try:
        block = json.loads(read(block_path))
        # Escape the backslashes of bus names, which the report leaves bare
        macros = json.loads(read(macro_path).replace("\\", "\\\\"))
        groups = {group: {kind: float(block[group][kind]) * 1e3 for kind in KINDS}
                  for group in [name for name, _ in GROUPS] + ["Total"]}
        macro_mw = {instance["name"].replace("\\", ""): float(instance["total"]) * 1e3 for instance in macros}
    except (ValueError, KeyError, TypeError) as error:
        raise Failure(f"power report of {folder} cannot be parsed: {error}")
    if len(macros) != macro_count:
        raise Failure(f"{macro_path} lists {len(macros)} macros, expected {macro_count}")

    # Check that the groups add up and that the macro group holds exactly the macros
    for kind in KINDS:
        summed = sum(groups[name][kind] for name, _ in GROUPS)
        if abs(summed - groups["Total"][kind]) > 1e-3 * max(groups["Total"][kind], 1e-3):
            raise Failure(f"{block_path}: {kind} groups add up to {summed:.4f} mW, total {groups['Total'][kind]:.4f} mW")
    if abs(sum(macro_mw.values()) - groups["Macro"]["total"]) > 1e-3 * max(groups["Macro"]["total"], 1e-3):
        raise Failure(f"{folder}: macro instances give {sum(macro_mw.values()):.4f} mW, "
                      f"the macro group {groups['Macro']['total']:.4f} mW")
    groups["cells"] = {kind: groups["Total"][kind] - groups["Macro"][kind] for kind in KINDS}
    if groups["cells"]["total"] <= 0.0:
        raise Failure(f"{folder} gives no standard-cell power")
    return groups


def report_run(run, folder, spef, allowance, failures):
    lines = []
    try:
        window = check_simulation(folder)
        parasitic_share, activity_share, macro_count = check_annotation(folder, spef)
        groups = read_power(folder, macro_count)
        enables = read_enables(folder, macro_count)
    except Failure as error:
        failures.append(f"{run}: {error}")
        return None, [f"run {run} ({TITLES[run]}): not measured, {error}", ""]

    # Window and annotation
    lines.append(f"run {run} ({TITLES[run]})")
    lines.append(f"  window {window['duration_ns']:.1f} ns, {window['cycles']:.0f} cycles of {window['period_ns']:.3f} ns "
                 f"from cycle {window['first_cycle']}, simulation {window['seconds']:.0f} s")
    lines.append(f"  pins with activity {activity_share:.1%}")
    if activity_share < MIN_ACTIVITY_SHARE:
        failures.append(f"{run}: {activity_share:.1%} of pins have activity, fewer than {MIN_ACTIVITY_SHARE:.0%}")
    if parasitic_share is not None:
        lines.append(f"  drivers with parasitics {parasitic_share:.2%}")
        if parasitic_share < MIN_PARASITIC_SHARE:
            failures.append(f"{run}: {parasitic_share:.2%} of drivers have parasitics, "
                            f"fewer than {MIN_PARASITIC_SHARE:.0%}")

    # Groups
    lines.append(f"  {'mW':<16}" + "".join(f"{kind:>11}" for kind in KINDS))
    for name, title in GROUPS + (("Total", "total"), ("cells", "standard cells")):
        lines.append(f"  {title:<16}" + "".join(f"{groups[name][kind]:>11.4f}" for kind in KINDS))
    cells = {instance: cell for instance, cell, *_ in enables}
    extra = sum(allowance.get(cell, 0.0) for cell in cells.values())
    lines.append(f"  macro allowance of sign-off (power.macro_mw) {extra:.4f} mW, "
                 f"total with it {groups['Total']['total'] + extra:.4f} mW")

    # Macro enables in the window
    lines.append(f"  {'macro enable':<44}{'toggles':>9}{'high':>8}")
    for instance, _, pin, density, duty in enables:
        toggles = density * window["duration_ns"] * 1e-9
        lines.append(f"  {instance + '/' + pin:<44}{toggles:>9.0f}{duty:>8.3f}")
    enabled = [f"{instance}/{pin}" for instance, _, pin, density, duty in enables if density != 0.0 or duty != 0.0]
    if run == "idle":
        if enabled:
            failures.append(f"idle: macro enables active in the window: {' '.join(enabled)}")
        else:
            lines.append(f"  no macro enabled: all {len(enables)} enable pins low and still through the window")
    lines.append("")
    return groups["cells"]["total"], lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build_dir")
    parser.add_argument("netlist")
    parser.add_argument("spef")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--signoff-config", required=True)
    parser.add_argument("--idle-limit", type=float, default=0.15)
    parser.add_argument("--quarter-limit", type=float, default=0.40)
    args = parser.parse_args()

    failures = []
    if args.spef == "-":
        failures.append("no parasitics given, so the figures are for development only")
    try:
        mode, allowance = signoff_settings(args.signoff_config, args.sdc)
    except Failure as error:
        failures.append(str(error))
        mode, allowance = "unknown", {}
    header = [f"netlist {args.netlist}",
              f"parasitics {args.spef if args.spef != '-' else 'none, development figures only'}",
              f"mode {mode} ({args.sdc}), corner TT: Liberty of RVT, LVT and SLVT with the macros' own",
              ""]

    # Report each run into its own folder
    cells = {}
    lines = list(header)
    for run in RUNS:
        folder = os.path.join(args.build_dir, run)
        power, run_lines = report_run(run, folder, args.spef, allowance, failures)
        if power is not None:
            cells[run] = power
        lines.extend(run_lines)
        if os.path.isdir(folder):
            with open(os.path.join(folder, "report.txt"), "w") as out:
                out.write("\n".join(header + run_lines))

    # Compare idle and quarter load with full load
    for run, limit in (("idle", args.idle_limit), ("quarter", args.quarter_limit)):
        if run not in cells or "workload" not in cells:
            lines.append(f"{run}/full: not measured")
            continue
        ratio = cells[run] / cells["workload"]
        verdict = "pass" if ratio <= limit else "FAIL"
        lines.append(f"{run}/full standard-cell power {ratio:.1%} ({cells[run]:.3f} of {cells['workload']:.3f} mW), "
                     f"limit {limit:.0%}, {verdict}")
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
