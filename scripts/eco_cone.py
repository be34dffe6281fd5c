#!/usr/bin/env python3
"""Next-state cones of two gate netlists, compared register by register"""

import argparse
import fnmatch
import glob
import gzip
import os
import re
import subprocess
import sys
import tempfile

SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG", "fakeram", "fakeregfile")
DATA_PINS = ("D",)


def fail(message):
    print(f"eco_cone: FAIL {message}")
    sys.exit(1)


# Liberty: output pins and their functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            pins = {}
            for pin in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                pin_depth = 1
                pin_index = pin_start
                while pin_depth and pin_index < len(body):
                    if body[pin_index] == "{":
                        pin_depth += 1
                    elif body[pin_index] == "}":
                        pin_depth -= 1
                    pin_index += 1
                pin_body = body[pin_start:pin_index]
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            cells[name] = pins
    return cells


# Structural Verilog: instances with named connections
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    tokens = re.findall(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S", text)
    instances = {}
    ports = {}
    assigns = []
    index = 0
    count = len(tokens)

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def read_expression(position):
        # A net, a bit of a bus, or a constant
        token = tokens[position]
        net = name_of(token)
        position += 1
        if position < count and tokens[position] == "[":
            net = f"{net}[{tokens[position + 1]}]"
            position += 3
        return net, position

    while index < count:
        token = tokens[index]
        if token in ("module", "endmodule"):
            while index < count and tokens[index] != ";" and token == "module":
                index += 1
            index += 1
            continue
        if token in ("input", "output", "inout", "wire"):
            direction = token
            index += 1
            width = None
            if tokens[index] == "[":
                width = (int(tokens[index + 1]), int(tokens[index + 3]))
                index += 5
            while tokens[index] != ";":
                if tokens[index] != ",":
                    name = name_of(tokens[index])
                    if direction != "wire":
                        if width:
                            high, low = width
                            for bit in range(min(high, low), max(high, low) + 1):
                                ports[f"{name}[{bit}]"] = direction
                        else:
                            ports[name] = direction
                index += 1
            index += 1
            continue
        if token == "assign":
            left, index = read_expression(index + 1)
            if tokens[index] != "=":
                fail(f"{path}: unparsed assign near {left}")
            right, index = read_expression(index + 1)
            assigns.append((left, right))
            index += 1
            continue
        if index + 2 < count and tokens[index + 2] == "(" and re.match(r"[A-Za-z_\\]", tokens[index + 1]):
            cell = token
            instance = name_of(tokens[index + 1])
            index += 3
            pins = {}
            while tokens[index] != ")":
                if tokens[index] == ",":
                    index += 1
                    continue
                if tokens[index] != ".":
                    fail(f"{path}: positional connection in {instance}")
                pin = tokens[index + 1]
                index += 3
                if tokens[index] == ")":
                    index += 1
                    continue
                if tokens[index] == "{":
                    # Bus pin: bits from the most significant down
                    bits = []
                    index += 1
                    while tokens[index] != "}":
                        if tokens[index] == ",":
                            index += 1
                            continue
                        net, index = read_expression(index)
                        bits.append(net)
                    index += 1
                    for position, net in enumerate(reversed(bits)):
                        pins[f"{pin}[{position}]"] = net
                else:
                    net, index = read_expression(index)
                    pins[pin] = net
                if tokens[index] != ")":
                    fail(f"{path}: unparsed connection {instance}/{pin}")
                index += 1
            index += 2
            instances[instance] = (cell, pins)
            continue
        fail(f"{path}: unparsed token {token!r}")
    return instances, ports, assigns


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.instances, self.ports, assigns = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.alias = {}
        for left, right in assigns:
            self.alias[left] = right
        for instance, (cell, pins) in self.instances.items():
            if cell not in cells:
                fail(f"{path}: cell {cell} of {instance} is not in the Liberty files")
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if base not in cells[cell]:
                    fail(f"{path}: {instance} has pin {pin}, which {cell} lacks")
                if cells[cell][base][0] == "output":
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (instance, pin)

    def sequential(self, instance):
        cell = self.instances[instance][0]
        return cell.startswith(SEQUENTIAL)

    def registers(self):
        return sorted(name for name in self.instances if self.sequential(name)
                      and self.instances[name][0].startswith(("DFF", "SDF")))

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def source(self, net):
        """Name of a cone input: a register or macro output, a port or a constant"""
        net = self.resolve(net)
        if re.fullmatch(r"1'b[01]", net):
            return ("constant", net[-1])
        if net in self.driver:
            instance, pin = self.driver[net]
            cell = self.instances[instance][0]
            if self.sequential(instance):
                return ("register", f"{instance}/{pin}")
            if cell.startswith("TIEHI"):
                return ("constant", "1")
            if cell.startswith("TIELO"):
                return ("constant", "0")
            return None
        if self.ports.get(net) == "input":
            return ("port", net)
        return ("undriven", net)

    def cone(self, net):
        """Assignments of the combinational cone of a net, and its inputs"""
        lines = []
        inputs = {}
        done = {}
        counter = [0]

        def signal(name):
            name = self.resolve(name)
            if name in done:
                return done[name]
            origin = self.source(name)
            if origin is not None:
                kind, value = origin
                if kind == "constant":
                    done[name] = f"1'b{value}"
                    return done[name]
                if kind == "undriven":
                    fail(f"{self.path}: net {value} in a cone has no driver")
                if kind == "register":
                    instance, pin = value.rsplit("/", 1)
                    # A register's QN is the inverse of its state, so cones meet on the state
                    key = "reg_" + re.sub(r"\W", "_", instance)
                    inputs[key] = instance
                    if pin == "QN":
                        done[name] = f"(~{key})"
                    elif pin == "Q":
                        done[name] = key
                    else:
                        key = re.sub(r"\W", "_", f"{key}_{pin}")
                        inputs[key] = value
                        done[name] = key
                    return done[name]
                key = "in_" + re.sub(r"\W", "_", value)
                inputs[key] = value
                done[name] = key
                return key
            instance, pin = self.driver[name]
            cell, pins = self.instances[instance]
            function = self.cells[cell][pin][1]
            if function is None:
                fail(f"{self.path}: {cell}/{pin} has no function")
            counter[0] += 1
            wire = f"w{counter[0]}"
            done[name] = wire

            def operand(match):
                pin_name = match.group(0)
                if pin_name not in pins:
                    fail(f"{self.path}: {instance}/{pin_name} is unconnected in a cone")
                return signal(pins[pin_name])

            expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"\b[A-Za-z_]\w*\b", operand, expression)
            lines.append(f"  assign {wire} = {expression};")
            return wire

        top = signal(net)
        return top, lines, inputs


def read_patch(path):
    """Rows of a patch list: instance, cell, {pin: net}"""
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "instance":
                continue
            if len(fields) != 5:
                fail(f"{path}:{number}: {len(fields)} fields, not 5")
            pins = {}
            for item in fields[2].split():
                if "=" not in item:
                    fail(f"{path}:{number}: connection {item!r} is not pin=net")
                pin, net = item.split("=", 1)
                pins[pin] = net
            rows.append((fields[0], fields[1], pins))
    return rows


def apply_patch(netlist, rows):
    """Connect the spares of a patch list, and take each old driver off the net that a spare drives"""
    for instance, cell, pins in rows:
        if instance not in netlist.instances:
            fail(f"{netlist.path}: patch instance {instance} is not in the netlist")
        old_cell, old_pins = netlist.instances[instance]
        if old_cell != cell:
            fail(f"{netlist.path}: {instance} is a {old_cell}, not a {cell}")
        for pin, net in pins.items():
            if netlist.cells[cell][pin][0] == "output":
                if net in netlist.driver:
                    driver, driver_pin = netlist.driver[net]
                    netlist.instances[driver][1].pop(driver_pin)
                for old_net, (old_driver, old_pin) in list(netlist.driver.items()):
                    if old_driver == instance and old_pin == pin:
                        del netlist.driver[old_net]
                netlist.driver[net] = (instance, pin)
            old_pins[pin] = net
    print(f"eco_cone: {len(rows)} patch rows applied to {netlist.path}")


def data_net(netlist, register):
    cell, pins = netlist.instances[register]
    if "D" not in pins:
        fail(f"{netlist.path}: register {register} has no D connection")
    return pins["D"]


def write_cone_module(name, netlist, net, inputs_all):
    top, lines, inputs = netlist.cone(net)
    inputs_all.update(inputs)
    return name, top, lines, inputs


def prove(cone_a, cone_b, work, timeout):
    """ABC's combinational check that two cones compute one function of the same inputs"""
    names = sorted(set(cone_a[3]) | set(cone_b[3]))
    ports = ", ".join(names + ["y"])
    blifs = []
    for label, (_, top, lines, _) in (("cone_a", cone_a), ("cone_b", cone_b)):
        text = [f"module {label}({ports});"]
        text.extend(f"  input {name};" for name in names)
        text.append("  output y;")
        text.extend(f"  wire {line.split()[1]};" for line in lines)
        text.extend(lines)
        text.append(f"  assign y = {top};")
        text.append("endmodule")
        source = os.path.join(work, f"{label}.v")
        with open(source, "w") as handle:
            handle.write("\n".join(text) + "\n")
        blif = os.path.join(work, f"{label}.blif")
        result = subprocess.run(["yosys", "-q", "-p", f"read_verilog {source}; hierarchy -top {label}; proc; "
                                 f"techmap; opt -fast; write_blif {blif}"], capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"yosys could not write the cone {label}:\n{result.stderr[-2000:]}")
        blifs.append(blif)
    try:
        result = subprocess.run(["yosys-abc", "-c", f"cec -n {blifs[0]} {blifs[1]}"], capture_output=True,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"ABC did not decide the proof within {timeout} s")
    log = result.stdout + result.stderr
    if "Networks are equivalent" in log:
        return True, log
    if "NOT EQUIVALENT" in log or "Value in Network1" in log:
        return False, log
    fail(f"ABC did not decide the proof (exit {result.returncode}):\n{log[-3000:]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--before", required=True, help="netlist before the change (or the patched layout)")
    parser.add_argument("--after", required=True, help="netlist of the changed RTL")
    parser.add_argument("--registers", nargs="+", default=["*"], help="register names to compare (globs)")
    parser.add_argument("--patch", help="patch list to apply to the netlist before the change")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each proof")
    parser.add_argument("--expect-changed", nargs="*", default=None,
                        help="registers whose cone must differ; any other difference fails")
    args = parser.parse_args()

    libraries = []
    for pattern in args.liberty:
        found = glob.glob(pattern)
        if not found:
            fail(f"no Liberty file matches {pattern}")
        libraries.extend(found)
    cells = read_liberty(libraries)
    print(f"eco_cone: {len(cells)} cells from {len(libraries)} Liberty files")
    before = Netlist(args.before, cells)
    if args.patch:
        apply_patch(before, read_patch(args.patch))
    after = Netlist(args.after, cells)
    print(f"eco_cone: {args.before}: {len(before.instances)} instances, {args.after}: {len(after.instances)}")

    wanted = [name for name in after.registers()
              if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.registers)]
    if not wanted:
        fail("no register of the changed netlist matches --registers")
    missing = [name for name in wanted if name not in before.instances]
    if missing:
        fail(f"{len(missing)} registers of the changed netlist are not in {args.before}: {missing[:5]}")

    changed = []
    with tempfile.TemporaryDirectory() as work:
        for index, register in enumerate(wanted):
            cone_a = write_cone_module("cone_a", before, data_net(before, register), {})
            cone_b = write_cone_module("cone_b", after, data_net(after, register), {})
            same, log = prove(cone_a, cone_b, work, args.timeout)
            if not same:
                changed.append(register)
                print(f"differs {register}: {len(cone_a[2])} gates before, {len(cone_b[2])} after")
            if (index + 1) % 100 == 0:
                print(f"eco_cone: {index + 1} of {len(wanted)} registers compared")
    print(f"eco_cone: {len(wanted)} registers compared, {len(changed)} differ")

    if args.expect_changed is not None:
        unexpected = [name for name in changed if name not in args.expect_changed]
        unchanged = [name for name in args.expect_changed if name not in changed]
        if unexpected or unchanged:
            fail(f"unexpected difference in {unexpected}, expected one missing in {unchanged}")
        print("eco_cone: PASS only the expected registers differ")


if __name__ == "__main__":
    main()
