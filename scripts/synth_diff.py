#!/usr/bin/env python3
# Logic difference of two synthesized netlists

import argparse
import collections
import glob
import gzip
import hashlib
import re
import sys

AUTO_NAME = re.compile(r"^_\d+_$")
CELL_START = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($")
PIN = re.compile(r"^\s*\.([A-Za-z_][A-Za-z0-9_]*)\((.*)\),?$")
PORT = re.compile(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?\\?(\S+?)\s*;")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
MACRO_OUTPUTS = {"rd_out", "rdata_out"}


class DiffError(Exception):
    pass


# Liberty functions
def liberty_functions(patterns):
    """Output pin functions of every combinational cell, by the cell's name without its flavour."""
    functions = {}
    paths = sorted({path for pattern in patterns for path in glob.glob(pattern)})
    if not paths:
        raise DiffError("no Liberty file matches %s" % " ".join(patterns))
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell = FLAVOUR.sub("", match.group(1))
                    pin = None
                    continue
                match = re.match(r"^\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'^\s*function\s*:\s*"(.*)"\s*;', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    print("synth_diff: cell functions from %d Liberty files" % len(paths))
    return functions


def compile_function(text, mask):
    """A Liberty function as a Python lambda over a dict of bit-parallel pin values."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()']", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise DiffError("unread function: %s" % text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return "(~%s & M)" % primary()
        if token == "(":
            inner = expression()
            if take() != ")":
                raise DiffError("unbalanced function: %s" % text)
            result = "(%s)" % inner
        elif token in ("0", "1"):
            result = "M" if token == "1" else "0"
        elif re.match(r"[A-Za-z_]", token):
            result = "p[%r]" % token
        else:
            raise DiffError("unread function: %s" % text)
        while peek() == "'":
            take()
            result = "(~%s & M)" % result
        return result

    def product():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(", "0", "1")
                                                               or re.match(r"[A-Za-z_]", peek()))):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms)

    def xor():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return " ^ ".join("(%s)" % term for term in terms)

    def expression():
        terms = [xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(xor())
        return " | ".join("(%s)" % term for term in terms)

    code = expression()
    if position != len(tokens):
        raise DiffError("unread function: %s" % text)
    return eval("lambda p, M=M: %s" % code, {"M": mask})


# Netlist
def net_names(text):
    text = text.strip()
    parts = text[1:-1].split(",") if text.startswith("{") and text.endswith("}") else [text]
    names = []
    for part in parts:
        part = part.strip().lstrip("\\").strip()
        if not part:
            raise DiffError("empty connection in %s" % text)
        names.append(part)
    return names


def parse(path):
    """Ports and cells of one flat module: cells are name -> (master, {pin: [nets]})."""
    cells = {}
    ports = {"input": [], "output": []}
    cell = None
    modules = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if cell is None:
                if re.match(r"^\s*module\s", line):
                    modules += 1
                    continue
                match = PORT.match(line)
                if match:
                    width = match.group(2)
                    name = match.group(3)
                    if width:
                        high, low = [int(x) for x in re.findall(r"\d+", width)]
                        ports[match.group(1)] += ["%s[%d]" % (name, bit) for bit in range(low, high + 1)]
                    else:
                        ports[match.group(1)].append(name)
                    continue
                match = CELL_START.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                    cell = cells[match.group(2).lstrip("\\")] = (match.group(1), {})
                elif re.match(r"^\s*assign\s", line):
                    raise DiffError("%s line %d: assign statements are not read" % (path, number))
                continue
            if re.match(r"^\s*\);\s*$", line):
                cell = None
                continue
            match = PIN.match(line)
            if not match:
                raise DiffError("%s line %d: unparsed line in a cell: %s" % (path, number, line.strip()))
            cell[1][match.group(1)] = net_names(match.group(2))
    if cell is not None:
        raise DiffError("%s ends inside a cell" % path)
    if modules != 1 or not cells:
        raise DiffError("%s: expected one module with cells, found %d modules, %d cells" % (path, modules, len(cells)))
    return ports, cells


class Netlist:
    """A netlist cut at its registers, macros and clock gates, simulated on bit-parallel random values."""

    def __init__(self, path, functions, width):
        self.path = path
        self.width = width
        self.mask = (1 << width) - 1
        self.ports, self.cells = parse(path)
        self.kind = {}
        self.driver = {}
        self.compiled = {}
        for name, (master, pins) in self.cells.items():
            base = FLAVOUR.sub("", master)
            if base.startswith("DFF"):
                kind, outputs = "register", {"QN"}
            elif base.startswith("ICG"):
                kind, outputs = "gate", {"GCLK"}
            elif base.startswith("fake"):
                kind, outputs = "macro", MACRO_OUTPUTS
            elif base in functions:
                kind, outputs = "logic", set(functions[base])
                if base not in self.compiled:
                    self.compiled[base] = {pin: compile_function(text, self.mask)
                                           for pin, text in functions[base].items()}
            else:
                raise DiffError("%s: no function for cell %s (%s)" % (path, name, master))
            self.kind[name] = kind
            for pin, nets in pins.items():
                if pin in outputs:
                    for index, net in enumerate(nets):
                        if net in self.driver:
                            raise DiffError("%s: net %s has two drivers" % (path, net))
                        self.driver[net] = (name, pin, index)
        self.registers = sorted(name for name, kind in self.kind.items() if kind == "register")
        self.alias = {}

    def source(self, key):
        return int.from_bytes(hashlib.shake_256(key.encode()).digest(self.width // 8), "little")

    def simulate(self):
        """Values of every net, from the ports, registers, macros and clock gates."""
        values = {}
        for net in self.ports["input"]:
            values[net] = self.source("port " + net)
        for name, kind in self.kind.items():
            if kind == "logic":
                continue
            master, pins = self.cells[name]
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    if self.driver.get(net, (None,))[0] == name:
                        key = "%s %s/%s[%d]" % (kind, self.alias.get(name, name), pin, index)
                        values[net] = self.source(key)
        for net in list(self.driver):
            self.value(net, values)
        return values

    def value(self, net, values):
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            if top not in self.driver:
                raise DiffError("%s: net %s has no driver" % (self.path, top))
            name, pin, index = self.driver[top]
            master, pins = self.cells[name]
            missing = [nets[0] for input_pin, nets in pins.items()
                       if input_pin not in self.compiled[FLAVOUR.sub("", master)] and nets[0] not in values]
            if missing:
                if len(stack) > len(self.driver):
                    raise DiffError("%s: combinational loop through %s" % (self.path, top))
                stack.extend(missing)
                continue
            inputs = {input_pin: values[nets[0]] for input_pin, nets in pins.items()
                      if input_pin not in self.compiled[FLAVOUR.sub("", master)]}
            for output_pin, function in self.compiled[FLAVOUR.sub("", master)].items():
                for output in pins.get(output_pin, []):
                    values[output] = function(inputs)
            stack.pop()
        return values[net]

    def endpoints(self, values):
        """Every register, macro and clock gate input and every output port, by a name that both netlists share."""
        loads = collections.defaultdict(list)
        for name, (master, pins) in self.cells.items():
            if self.kind[name] == "register":
                loads[pins["CLK"][0]].append(self.alias.get(name, name))
        found = {}
        for name, kind in self.kind.items():
            if kind == "logic":
                continue
            master, pins = self.cells[name]
            if kind == "gate":
                clocked = sorted(loads[pins["GCLK"][0]])
                if not clocked:
                    raise DiffError("%s: clock gate %s clocks no register" % (self.path, name))
                label = "clock gate of %s" % clocked[0]
            else:
                label = self.alias.get(name, name)
            for pin, nets in pins.items():
                if self.driver.get(nets[0], (None,))[0] == name:
                    continue
                for index, net in enumerate(nets):
                    if pin == "CLK" and kind == "register":
                        clock = net if not AUTO_NAME.match(net) else self.clock_name(net, loads)
                        found["%s/CLK" % label] = clock
                    elif pin != "CLK":
                        found["%s/%s[%d]" % (label, pin, index)] = values[net]
        for net in self.ports["output"]:
            found["output %s" % net] = values[net]
        return found

    def clock_name(self, net, loads):
        name, pin, index = self.driver[net]
        if self.kind[name] == "gate":
            return "gated by the gate of %s" % sorted(loads[net])[0]
        return "net from %s" % self.cells[name][0]

    def cone(self, net):
        """Logic cells in the fan-in of a net, back to the ports, registers, macros and clock gates."""
        seen = set()
        stack = [net]
        while stack:
            top = stack.pop()
            driver = self.driver.get(top)
            if not driver or self.kind[driver[0]] != "logic" or driver[0] in seen:
                continue
            seen.add(driver[0])
            stack.extend(nets[0] for pin, nets in self.cells[driver[0]][1].items())
        return seen

    def endpoint_net(self, label):
        for name, (master, pins) in self.cells.items():
            if self.alias.get(name, name) == label.split("/")[0]:
                pin, index = re.match(r"^[^/]*/(\w+)\[(\d+)\]$", label).groups()
                return pins[pin][int(index)]
        return None


def unit_of(label):
    label = label.replace("output ", "").replace("clock gate of ", "")
    return label.split(".")[0] if "." in label else "top"


def main():
    parser = argparse.ArgumentParser(description="registers, macro pins, outputs and named nets whose logic differs")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files or patterns with cell functions")
    parser.add_argument("--unit", default="u_frontend", help="instance that may differ")
    parser.add_argument("--vectors", type=int, default=4096)
    args = parser.parse_args()
    if args.vectors % 8:
        parser.error("--vectors must be a multiple of 8")

    try:
        functions = liberty_functions(args.liberty)
        before = Netlist(args.before, functions, args.vectors)
        after = Netlist(args.after, functions, args.vectors)
        for netlist in (before, after):
            print("synth_diff: %s, %d cells, %d registers" % (netlist.path, len(netlist.cells), len(netlist.registers)))

        # Match registers that synthesis merged under another name by their next state
        values = [before.simulate(), after.simulate()]
        only_before = sorted(set(before.registers) - set(after.registers))
        only_after = sorted(set(after.registers) - set(before.registers))
        if only_before or only_after:
            next_state = {}
            for name in only_before:
                next_state.setdefault(values[0][before.cells[name][1]["D"][0]], []).append(name)
            for name in only_after:
                twins = next_state.get(values[1][after.cells[name][1]["D"][0]], [])
                if len(twins) == 1:
                    after.alias[name] = twins[0]
                    print("synth_diff: register %s matched to %s by its next state" % (name, twins[0]))
            values[1] = after.simulate()
        unmatched = sorted(set(before.registers) - {after.alias.get(name, name) for name in after.registers})
        extra = sorted({after.alias.get(name, name) for name in after.registers} - set(before.registers))

        # Compare the endpoints and the named nets
        ends = [before.endpoints(values[0]), after.endpoints(values[1])]
        differing = sorted(label for label in set(ends[0]) | set(ends[1])
                           if ends[0].get(label) != ends[1].get(label))
        named = sorted(net for net in set(values[0]) & set(values[1])
                       if not AUTO_NAME.match(net) and values[0][net] != values[1][net])
    except (OSError, DiffError) as error:
        print("synth_diff: %s" % error)
        return 1

    # Report
    print("synth_diff: ABC maps the whole netlist anew, so cells are compared by the logic between registers")
    print("synth_diff: %d random vectors on the inputs, register outputs, macro outputs and clock gates; "
          "equal values are not a proof" % args.vectors)
    for name in unmatched:
        print("register only in %s: %s" % (args.before, name))
    for name in extra:
        print("register only in %s: %s" % (args.after, name))
    print("-- endpoints whose logic differs (logic cells in the cone, before and after)")
    for label in differing:
        cones = []
        for netlist in (before, after):
            net = netlist.endpoint_net(label) if not label.startswith("output ") else label[len("output "):]
            cones.append("%d" % len(netlist.cone(net)) if net else "-")
        print("%-60s %6s %6s" % (label, cones[0], cones[1]))
    print("-- named nets whose logic differs")
    for net in named:
        print(net)
    outside = [label for label in differing if unit_of(label) != args.unit]
    outside_nets = [net for net in named if unit_of(net) != args.unit and net not in before.ports["output"]]
    print("synth_diff: %d endpoints and %d named nets differ; %d endpoints and %d nets outside %s, %d unmatched "
          "registers" % (len(differing), len(named), len(outside), len(outside_nets), args.unit,
                         len(unmatched) + len(extra)))
    if outside or outside_nets or unmatched or extra:
        print("synth_diff: FAIL, the difference reaches beyond %s" % args.unit)
        return 1
    print("synth_diff: PASS, every difference lies in %s" % args.unit)
    return 0


if __name__ == "__main__":
    sys.exit(main())
