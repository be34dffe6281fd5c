# Metal-only change from a patch list of spare cells

import math
import os
import sys

import odb
from openroad import Design, Tech

base_dir = os.environ["ECO_BASE"]
patch_path = os.environ["ECO_PATCH"]
out_dir = os.environ["ECO_OUT"]
threads = int(os.environ["THREADS"])
reach_um = 25.0
top_layer = os.environ.get("ECO_TOP_LAYER", "M6")
new_prefix = os.environ.get("ECO_NET_PREFIX",
                            os.path.basename(os.path.dirname(os.path.abspath(patch_path))) + "_")


def refuse(message):
    print(f"metal_eco: refused: {message}")
    sys.exit(1)


tech = Tech()
design = Design(tech)
design.readDb(os.path.join(base_dir, "final.odb"))
block = design.getBlock()
units = block.getDbUnitsPerMicron()
print(f"metal_eco: read {base_dir}/final.odb, {len(block.getInsts())} instances, {len(block.getNets())} nets")


def tcl(command):
    """Run a Tcl command in the session and stop on its error"""
    status = design.evalTclString(f"catch {{{command}}} metal_eco_message")
    if status.strip() != "0":
        message = design.evalTclString("set metal_eco_message")
        print(f"metal_eco: FAIL {command.split()[0]}: {message}")
        sys.exit(1)


tcl(f"set_thread_count {threads}")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / units, (box.yMin() + box.yMax()) / 2 / units)


# Read the patch list
rows = []
with open(patch_path) as handle:
    for number, line in enumerate(handle, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "instance":
            continue
        if len(fields) != 5:
            refuse(f"{patch_path}:{number} has {len(fields)} fields, not 5")
        connections = []
        for item in fields[2].split():
            if "=" not in item:
                refuse(f"{patch_path}:{number}: connection {item!r} is not pin=net")
            connections.append(tuple(item.split("=", 1)))
        rows.append({"line": number, "instance": fields[0], "cell": fields[1], "pins": connections,
                     "function": fields[3], "signal": fields[4]})
print(f"metal_eco: {len(rows)} spare cells in {patch_path}")

# Check each row against the database
spares = {inst.getName() for inst in block.getInsts() if inst.getName().startswith("spare_")}
used = {}
outputs = {}
for row in rows:
    name = row["instance"]
    where = f"{patch_path}:{row['line']}"
    inst = block.findInst(name)
    if inst is None:
        refuse(f"{where}: the database holds no instance {name}")
    if name not in spares or not inst.isFixed():
        refuse(f"{where}: {name} is not a spare cell")
    if name in used:
        refuse(f"{where}: spare {name} is already used on line {used[name]}")
    used[name] = row["line"]
    master = inst.getMaster()
    if master.getName() != row["cell"]:
        refuse(f"{where}: {name} is a {master.getName()}, not a {row['cell']}")
    listed = set()
    for pin, net_name in row["pins"]:
        mterm = master.findMTerm(pin)
        if mterm is None or mterm.getSigType() in ("POWER", "GROUND"):
            refuse(f"{where}: {row['cell']} has no signal pin {pin}")
        listed.add(pin)
        if mterm.getIoType() == "OUTPUT":
            if net_name in outputs:
                refuse(f"{where}: net {net_name} already has a spare driver on line {outputs[net_name]}")
            outputs[net_name] = row["line"]
    for mterm in master.getMTerms():
        if mterm.getSigType() == "SIGNAL" and mterm.getName() not in listed:
            refuse(f"{where}: pin {mterm.getName()} of {name} has no connection")

# New nets are driven by a spare and named with the patch's prefix
for row in rows:
    where = f"{patch_path}:{row['line']}"
    for pin, net_name in row["pins"]:
        if block.findNet(net_name) is not None:
            continue
        if net_name not in outputs:
            refuse(f"{where}: the database holds no net {net_name}, and no spare drives it")
        if not net_name.startswith(new_prefix):
            refuse(f"{where}: new net {net_name} does not start with {new_prefix}")

# Keep each spare within reach of the cells on its nets
for row in rows:
    inst = block.findInst(row["instance"])
    x, y = centre(inst)
    for pin, net_name in row["pins"]:
        net = block.findNet(net_name)
        others = []
        if net is not None:
            others = [centre(iterm.getInst()) for iterm in net.getITerms()
                      if not iterm.getInst().getName().startswith("spare_")]
        others += [centre(block.findInst(other["instance"])) for other in rows
                   if other is not row and any(n == net_name for _, n in other["pins"])]
        if not others:
            refuse(f"{patch_path}:{row['line']}: net {net_name} joins {row['instance']} to no other cell")
        distance = min(math.hypot(ox - x, oy - y) for ox, oy in others)
        if distance > reach_um:
            refuse(f"{patch_path}:{row['line']}: {row['instance']} is {distance:.1f} um from the nearest cell on "
                   f"{net_name}, beyond {reach_um:.0f} um")
print("metal_eco: every row names a free spare, its own pins, known nets and cells within "
      f"{reach_um:.0f} um")

# Connect the spares
changed = set()
old_drivers = []
for row in rows:
    inst = block.findInst(row["instance"])
    inst.setDoNotTouch(False)
    for pin, net_name in row["pins"]:
        iterm = inst.findITerm(pin)
        old = iterm.getNet()
        if old is not None:
            old.setDoNotTouch(False)
            changed.add(old.getName())
            iterm.disconnect()
        net = block.findNet(net_name)
        if net is None:
            net = odb.dbNet_create(block, net_name)
            net.setSigType("SIGNAL")
        if iterm.getMTerm().getIoType() == "OUTPUT":
            for other in list(net.getITerms()):
                if other.isOutputSignal():
                    old_drivers.append(f"{other.getInst().getName()}/{other.getMTerm().getName()}")
                    other.disconnect()
        iterm.connect(net)
        changed.add(net_name)
for name in used:
    block.findInst(name).setDoNotTouch(True)
for net_name in changed:
    net = block.findNet(net_name)
    if net.getName().startswith("spare_"):
        net.setDoNotTouch(True)
print(f"metal_eco: {len(rows)} spares connected, {len(changed)} nets changed, old drivers taken off: "
      f"{' '.join(old_drivers) if old_drivers else 'none'}")

# Drop the changed nets' old wires and every guide
# The old guides reach M7 and would stop a route below it (DRT-0155).
for net in block.getNets():
    net.clearGuides()
for net_name in sorted(changed):
    net = block.findNet(net_name)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())

# Write the edited database for the route and the merge
with open(os.path.join(out_dir, "metal_eco_nets.txt"), "w") as handle:
    handle.write("\n".join(sorted(changed)) + "\n")
with open(os.path.join(out_dir, "metal_eco_pins.txt"), "w") as handle:
    handle.write("\n".join(bterm.getName() for bterm in block.getBTerms()) + "\n")
with open(os.path.join(out_dir, "metal_eco_dont_touch.txt"), "w") as handle:
    for inst in block.getInsts():
        if inst.isDoNotTouch():
            handle.write(f"instance {inst.getName()}\n")
    for net in block.getNets():
        if net.isDoNotTouch():
            handle.write(f"net {net.getName()}\n")
tcl(f"write_db {out_dir}/metal_eco_edit.odb")
tcl(f"write_def {out_dir}/metal_eco_edit.def")
print(f"metal_eco: wrote {out_dir}/metal_eco_edit.odb, metal_eco_edit.def, metal_eco_nets.txt, "
      "metal_eco_pins.txt and metal_eco_dont_touch.txt")


