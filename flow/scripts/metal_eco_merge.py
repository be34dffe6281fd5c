# Changed nets' routes into the edited layout

import os
import re
import sys

import odb
from openroad import Design, Tech

out_dir = os.environ["ECO_OUT"]

tech = Tech()
design = Design(tech)


def tcl(command):
    """Run a Tcl command in the session and stop on its error"""
    status = design.evalTclString(f"catch {{{command}}} metal_eco_message")
    if status.strip() != "0":
        message = design.evalTclString("set metal_eco_message")
        print(f"metal_eco_merge: FAIL {command.split()[0]}: {message}")
        sys.exit(1)


def fail(message):
    print(f"metal_eco_merge: FAIL {message}")
    sys.exit(1)


# Split a DEF into its text around the NETS section and the section's statements by net
def read_nets(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS\n", text, re.S | re.M)
    if match is None:
        fail(f"{path} has no NETS section")
    statements = {}
    order = []
    for statement in re.findall(r"^\s*- .*?;\s*$", match.group(1), re.S | re.M):
        name = statement.split()[1]
        statements[name] = statement
        order.append(name)
    return text[:match.start()], text[match.end():], statements, order


def connections(statement):
    head = statement.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


with open(os.path.join(out_dir, "metal_eco_nets.txt")) as handle:
    changed = handle.read().split()
before, after, edited, order = read_nets(os.path.join(out_dir, "metal_eco_edit.def"))
_, _, routed, _ = read_nets(os.path.join(out_dir, "metal_eco_route.def"))

# Check that the route left every other net as it was
changed_set = set(changed)
moved = [name for name in order if name not in changed_set
         and " ".join(edited[name].split()) != " ".join(routed.get(name, "").split())]
if moved:
    fail(f"the route changed {len(moved)} other nets: {' '.join(moved[:20])}")
print(f"metal_eco_merge: the route left the other {len(order) - len(changed)} nets as they were")

# Take each changed net's statement from the route
for name in changed:
    if name not in edited or name not in routed:
        fail(f"net {name} is missing from the edited or the routed DEF")
    if connections(edited[name]) != connections(routed[name]):
        fail(f"net {name} joins other pins in the route than in the edited layout")
    if "+ ROUTED" not in routed[name] and len(connections(routed[name])) > 1:
        fail(f"net {name} has no route")
    edited[name] = routed[name]
# Put the pins in the database's order
# The DEF lists the supply pins first, and the database made from it would then hold its ports in
# another order than the release's, which reorders the abstract's pins and the netlist's ports.
with open(os.path.join(out_dir, "metal_eco_pins.txt")) as handle:
    pin_order = handle.read().split()
pins = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS\n", before, re.S | re.M)
if pins is None:
    fail("the edited DEF has no PINS section")
pin_statements = {statement.split()[1]: statement
                  for statement in re.findall(r"^\s*- .*?;\s*$", pins.group(2), re.S | re.M)}
if sorted(pin_statements) != sorted(pin_order) or int(pins.group(1)) != len(pin_order):
    fail("the edited DEF's pins are not the database's")
before = (before[:pins.start()] + f"PINS {len(pin_order)} ;\n" +
          "".join(pin_statements[name].strip("\n") + "\n" for name in pin_order) + "END PINS\n" +
          before[pins.end():])
merged = os.path.join(out_dir, "metal_eco_merged.def")
with open(merged, "w") as handle:
    handle.write(before)
    handle.write(f"NETS {len(order)} ;\n")
    for name in order:
        handle.write(edited[name].strip("\n") + "\n")
    handle.write("END NETS\n")
    handle.write(after)
print(f"metal_eco_merge: {len(changed)} changed nets taken from the route into {merged}")

# Read the merged layout, and give its technology the release database's wire and via parasitics
# The release database carries the layer and via resistances that the flow set, which the LEF lacks, so a
# database read from the LEF alone extracts other wire resistances (401 against 867 ohm on a clock leaf net).
# Reading the DEF into the release database's own libraries instead left their access points to a block
# that no longer exists, and a later detailed route of the layout crashed (sign-off's router check in r36).
tcl(f"source {os.environ['FLOW_VARS']}")
tcl("read_lef $::env(TECH_LEF)")
tcl("read_lef $::env(SC_LEF)")
tcl("foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }")
tcl(f"read_def {merged}")
block = design.getBlock()
release_db = odb.dbDatabase.create()
odb.read_db(release_db, os.path.join(out_dir, "metal_eco_edit.odb"))
release_tech = release_db.getTech()
tech_now = design.getDb().getTech()
copied = 0
for layer in release_tech.getLayers():
    target = tech_now.findLayer(layer.getName())
    if target is None:
        fail(f"layer {layer.getName()} is missing from the LEF")
    target.setResistance(layer.getResistance())
    target.setCapacitance(layer.getCapacitance())
    target.setEdgeCapacitance(layer.getEdgeCapacitance())
    copied += 1
for via in release_tech.getVias():
    target = tech_now.findVia(via.getName())
    if target is None:
        fail(f"via {via.getName()} is missing from the LEF")
    target.setResistance(via.getResistance())
    copied += 1
print(f"metal_eco_merge: parasitics of {copied} layers and vias taken from the release database")

# Mark what the edited layout had as dont_touch
marked = 0
with open(os.path.join(out_dir, "metal_eco_dont_touch.txt")) as handle:
    for line in handle:
        kind, name = line.split()
        item = block.findInst(name) if kind == "instance" else block.findNet(name)
        if item is None:
            fail(f"{kind} {name} is missing from the merged layout")
        item.setDoNotTouch(True)
        marked += 1
print(f"metal_eco_merge: {marked} instances and nets marked dont_touch as before")
read_order = [bterm.getName() for bterm in block.getBTerms()]
if read_order != pin_order:
    fail("the merged layout holds its pins in another order than the edited one")
print(f"metal_eco_merge: {len(pin_order)} pins in the database's order")

# Report the changed nets' wires
units = block.getDbUnitsPerMicron()
total_length = 0.0
for name in changed:
    net = block.findNet(name)
    wire = net.getWire()
    pins = sum(1 for _ in net.getITerms()) + sum(1 for _ in net.getBTerms())
    length = wire.getLength() / units if wire is not None else 0.0
    total_length += length
    layers = sorted(set(re.findall(r"(?:ROUTED|NEW) (M\d)", edited[name])))
    print(f"metal_eco_merge: net {name}: {pins} pins, {length:.1f} um on {' '.join(layers)}")
print(f"metal_eco_merge: {len(changed)} changed nets, {total_length:.1f} um of wire")

# Write the database, the DEF and the netlist
# The database is written before extraction, because extraction drops the router's patches.
tcl(f"write_db {out_dir}/final.odb")
tcl(f"write_def {out_dir}/final.def")
physical = [master.getName() for lib in design.getDb().getLibs() for master in lib.getMasters()
            if master.getType() in ("CORE_SPACER", "CORE_WELLTAP")]
tcl(f"write_verilog -remove_cells {{{' '.join(physical)}}} {out_dir}/final.v")
print(f"metal_eco_merge: wrote {out_dir}/final.odb, final.def and final.v")
