#!/usr/bin/env python3
# Logic difference of two synthesized netlists

import argparse
import collections
import hashlib
import re
import sys

OUTPUT_PINS = {"Y", "QN", "GCLK", "H", "L", "rd_out", "rdata_out"}
AUTO_NAME = re.compile(r"^_\d+_$")
CELL_START = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($")
PIN = re.compile(r"^\s*\.([A-Za-z_][A-Za-z0-9_]*)\((.*)\),?$")


class NetlistError(Exception):
    pass


def net_names(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        parts = text[1:-1].split(",")
    else:
        parts = [text]
    names = []
    for part in parts:
        part = part.strip()
        if part.startswith("\\"):
            part = part[1:]
        if not part:
            raise NetlistError("empty connection in %s" % text)
        names.append(part)
    return names


def parse(path):
    """Cells of one flat module: name -> (master, {pin: [nets]})."""
    cells = {}
    cell = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if cell is None:
                match = CELL_START.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire"):
                    name = match.group(2).lstrip("\\")
                    cell = cells[name] = (match.group(1), {})
                continue
            if re.match(r"^\s*\);\s*$", line):
                cell = None
                continue
            match = PIN.match(line)
            if not match:
                raise NetlistError("%s line %d: unparsed line in a cell: %s" % (path, number, line.strip()))
            cell[1][match.group(1)] = net_names(match.group(2))
    if cell is not None:
        raise NetlistError("%s ends inside a cell" % path)
    if not cells:
        raise NetlistError("%s has no cells" % path)
    return cells


class Cones:
    """Structural signatures: a named net or register stands for itself, an unnamed net for its driver's cone."""

    def __init__(self, cells):
        self.cells = cells
        self.driver = {}
        for name, (master, pins) in cells.items():
            for pin, nets in pins.items():
                if pin in OUTPUT_PINS:
                    for index, net in enumerate(nets):
                        if net in self.driver:
                            raise NetlistError("net %s has two drivers" % net)
                        self.driver[net] = (name, pin, index)
        self.memo = {}

    def net(self, net):
        if not AUTO_NAME.match(net):
            return "net " + net
        if net in self.memo:
            if self.memo[net] is None:
                raise NetlistError("combinational loop through %s" % net)
            return self.memo[net]
        self.memo[net] = None
        if net not in self.driver:
            signature = "undriven"
        else:
            name, pin, index = self.driver[net]
            signature = "%s/%s[%d] of %s" % (self.cell(name), pin, index, self.cells[name][0])
        self.memo[net] = signature
        return signature

    def cell(self, name):
        master, pins = self.cells[name]
        if not AUTO_NAME.match(name):
            return "cell " + name
        inputs = sorted((pin, tuple(self.net(net) for net in nets)) for pin, nets in pins.items()
                        if pin not in OUTPUT_PINS)
        outputs = sorted((pin, tuple(net for net in nets if not AUTO_NAME.match(net)))
                         for pin, nets in pins.items() if pin in OUTPUT_PINS)
        return hashlib.sha1(repr((master, inputs, outputs)).encode()).hexdigest()

    def full(self, name):
        """A cell with its inputs, so that a named register differs when its input cone does."""
        master, pins = self.cells[name]
        inputs = sorted((pin, tuple(self.net(net) for net in nets)) for pin, nets in pins.items()
                        if pin not in OUTPUT_PINS)
        return hashlib.sha1(repr((self.cell(name), master, inputs)).encode()).hexdigest()


def reached(cells, names):
    """The named nets that each cell drives, or feeds through unnamed nets."""
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, nets in pins.items():
            if pin not in OUTPUT_PINS:
                for net in nets:
                    loads[net].append(name)
    found = {}
    for start in names:
        seen = {start}
        stack = [start]
        ends = set()
        while stack:
            name = stack.pop()
            for pin, nets in cells[name][1].items():
                if pin not in OUTPUT_PINS:
                    continue
                for net in nets:
                    if not AUTO_NAME.match(net):
                        ends.add(net)
                        continue
                    for load in loads[net]:
                        if not AUTO_NAME.match(load):
                            ends.add(load)
                        elif load not in seen:
                            seen.add(load)
                            stack.append(load)
        found[start] = ends
    return found


def unit_of(name):
    return name.split(".")[0] if "." in name else "top"


def main():
    parser = argparse.ArgumentParser(description="cells and named nets whose logic differs between two netlists")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--unit", default="u_frontend", help="instance whose differences are listed in full")
    args = parser.parse_args()

    # Read and sign both netlists
    sides = []
    for path in (args.before, args.after):
        try:
            cells = parse(path)
            cones = Cones(cells)
            signatures = {name: cones.full(name) for name in cells}
        except (OSError, NetlistError, RecursionError) as error:
            print("synth_diff: %s" % error)
            return 1
        print("synth_diff: %s, %d cells" % (path, len(cells)))
        sides.append((path, cells, signatures))

    # Cells whose signature is on one side only
    counts = [collections.Counter(signatures.values()) for path, cells, signatures in sides]
    only = []
    for (path, cells, signatures), mine, other in zip(sides, counts, reversed(counts)):
        extra = mine - other
        names = sorted(name for name, signature in signatures.items() if extra[signature] > 0)
        only.append(names)
    print("synth_diff: %d cells only in %s, %d only in %s" % (len(only[0]), args.before, len(only[1]), args.after))

    # Where the differing cells lead
    outside = 0
    for (path, cells, signatures), names in zip(sides, only):
        ends = reached(cells, names)
        by_unit = collections.defaultdict(list)
        for name in names:
            units = {unit_of(end) for end in ends[name]} or {"nothing"}
            if not AUTO_NAME.match(name):
                units = {unit_of(name)}
            for unit in units:
                by_unit[unit].append(name)
        print("-- only in %s" % path)
        for unit in sorted(by_unit):
            masters = collections.Counter(cells[name][0] for name in by_unit[unit])
            print("%-12s %4d cells: %s" % (unit, len(by_unit[unit]),
                                          ", ".join("%s %d" % item for item in sorted(masters.items()))))
            if unit != args.unit:
                outside += len(by_unit[unit])
        registers = [name for name in names if not AUTO_NAME.match(name)]
        for name in registers:
            print("register or macro %s (%s)" % (name, cells[name][0]))
        nets = sorted({end for name in names for end in ends[name] if AUTO_NAME.match(name)})
        for net in nets:
            print("named net %s" % net)
    print("synth_diff: %d differing cells lead outside %s" % (outside, args.unit))
    return 0


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    sys.exit(main())
