# Route of the changed nets with every other net held

import os
import re
import sys

import odb
from openroad import Design, Tech

out_dir = os.environ["ECO_OUT"]
threads = int(os.environ["THREADS"])
top_layer = os.environ.get("ECO_TOP_LAYER", "M6")

tech = Tech()
design = Design(tech)


def tcl(command):
    """Run a Tcl command in the session and stop on its error"""
    status = design.evalTclString(f"catch {{{command}}} metal_eco_message")
    if status.strip() != "0":
        message = design.evalTclString("set metal_eco_message")
        print(f"metal_eco_route: FAIL {command.split()[0]}: {message}")
        sys.exit(1)


# Read the edited layout from its DEF
# A routed database keeps the router's access points, and a second route on it crashed while writing them back
# (odb::dbITerm::setAccessPoint), so the route runs in a scratch database read from the DEF.
tcl(f"set_thread_count {threads}")
tcl(f"source {os.environ['FLOW_VARS']}")
tcl("read_lef $::env(TECH_LEF)")
tcl("read_lef $::env(SC_LEF)")
tcl("foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }")
tcl(f"read_def {out_dir}/metal_eco_edit.def")
block = design.getBlock()
with open(os.path.join(out_dir, "metal_eco_nets.txt")) as handle:
    changed = set(handle.read().split())
missing = [name for name in changed if block.findNet(name) is None]
if missing:
    print(f"metal_eco_route: FAIL the DEF lacks the changed nets {' '.join(missing)}")
    sys.exit(1)
print(f"metal_eco_route: read {len(block.getInsts())} instances and {len(block.getNets())} nets, "
      f"{len(changed)} to route")


# Wire signature of a net, to see that a held net kept its wires
def signature(net):
    wire = net.getWire()
    if wire is None:
        return None
    shapes = []
    path_itr = odb.dbWirePathItr()
    path_itr.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while path_itr.getNextPath(path):
        while path_itr.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                shapes.append(("via", via.getName(), shape.point.getX(), shape.point.getY()))
            else:
                shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return tuple(sorted(shapes))


# Read the router's patches from the DEF
# The wire path iterator leaves out a wire's patches (RECT), so they are taken from the DEF's net statements.
with open(os.path.join(out_dir, "metal_eco_edit.def")) as handle:
    def_text = handle.read()
def_units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", def_text, re.M)
if def_units is None or int(def_units.group(1)) != block.getDbUnitsPerMicron():
    print("metal_eco_route: FAIL the DEF's distance units differ from the database's")
    sys.exit(1)
nets_section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", def_text, re.S | re.M)
patches = {}
for statement in re.findall(r"^\s*- .*?;\s*$", nets_section.group(1), re.S | re.M):
    found = re.findall(r"\b(M\d+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", statement)
    if found:
        patches[statement.split()[1]] = found
print(f"metal_eco_route: {sum(len(found) for found in patches.values())} patches on {len(patches)} nets")

# Hold every other net as a special net for the global route
# The global router then plans the changed nets alone, around the others' wires, and gives guides to them alone.
held = {}
for net in block.getNets():
    if net.isSpecial() or net.getName() in changed:
        continue
    shapes = signature(net)
    swire = odb.dbSWire_create(net, "ROUTED")
    if shapes:
        path_itr = odb.dbWirePathItr()
        path_itr.begin(net.getWire())
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while path_itr.getNextPath(path):
            while path_itr.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    via = box.getTechVia() or box.getVia()
                    odb.dbSBox_create(swire, via, shape.point.getX(), shape.point.getY(), "NONE")
                else:
                    odb.dbSBox_create(swire, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                                      "NONE")
    for layer_name, x, y, x1, y1, x2, y2 in patches.get(net.getName(), ()):
        x, y = int(x), int(y)
        odb.dbSBox_create(swire, design.getDb().getTech().findLayer(layer_name), x + int(x1), y + int(y1),
                          x + int(x2), y + int(y2), "NONE")
    held[net.getName()] = (shapes, len(shapes or ()) + len(patches.get(net.getName(), ())))
    net.setSpecial()
print(f"metal_eco_route: {len(held)} nets held, {sum(1 for shapes, _ in held.values() if shapes)} of them routed")

# Route the changed nets below the frozen layers
drc_report = os.path.join(out_dir, "metal_eco_drc.rpt")
tcl(f"set_routing_layers -signal M2-{top_layer} -clock M2-{top_layer}")
tcl("set_global_routing_layer_adjustment M2 0.50")
tcl("set_global_routing_layer_adjustment M3 0.35")
tcl(f"set_global_routing_layer_adjustment M4-{top_layer} 0.20")
tcl(f"global_route -verbose -congestion_report_file {out_dir}/metal_eco_congestion.rpt")

# Give the held nets back to the detailed router as routed nets without guides
# The detailed router keeps a net without guides as it is, and checks every rule against its wires. Against
# special wires it missed the corner-to-corner spacing on M3 (7 markers at sign-off on the second trial).
for net_name in held:
    net = block.findNet(net_name)
    for swire in list(net.getSWires()):
        odb.dbSWire_destroy(swire)
    net.clearSpecial()
tcl(f"detailed_route -output_drc {drc_report} -droute_end_iter 64 -verbose 1")
violations = 0
if os.path.exists(drc_report):
    with open(drc_report) as handle:
        violations = sum(1 for line in handle if line.strip().startswith("violation type"))
print(f"metal_eco_route: detailed route left {violations} violations")

# Check that the held nets kept their wires
moved = [net_name for net_name, (shapes, _) in held.items() if signature(block.findNet(net_name)) != shapes]
print(f"metal_eco_route: {len(held) - len(moved)} held nets kept their wires, {len(moved)} changed "
      f"{' '.join(sorted(moved)[:20])}")

# Refuse an unclean route
unrouted = [name for name in sorted(changed)
            if sum(1 for _ in block.findNet(name).getITerms()) + sum(1 for _ in block.findNet(name).getBTerms()) > 1
            and block.findNet(name).getWire() is None]
if violations or moved or unrouted:
    print(f"metal_eco_route: FAIL {violations} DRC violations, {len(moved)} held nets changed, "
          f"{len(unrouted)} changed nets unrouted {' '.join(unrouted)}")
    sys.exit(1)
# Write the changed nets' routes as DEF
tcl(f"write_def {out_dir}/metal_eco_route.def")
print(f"metal_eco_route: wrote {out_dir}/metal_eco_route.def")
