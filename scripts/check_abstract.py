#!/usr/bin/env python3
# Abstract pin and obstruction check

import fnmatch
import sys

# Edges of the signal pins
SIDES = [
    ("south", ["m_axi_*"]),
    ("west", ["rgn_*", "clk", "rst_n", "scan_*", "test_mode", "mbist_*", "stat_*"]),
    ("east", ["pool_*"]),
]
SIGNAL_LAYERS = ["M%d" % n for n in range(2, 8)]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYERS = ["M9"]
BLOCKED_LAYERS = ["M%d" % n for n in range(1, 8)]


class LefError(Exception):
    pass


def parse(path):
    """Read the one MACRO of an abstract, refusing any statement that is not understood."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    units = None
    macro = None
    size = None
    pins = {}
    obstructions = {}
    stack = []
    pin = None
    layer = None
    for number, raw in enumerate(lines, 1):
        words = raw.replace(";", " ; ").split()
        if not words:
            continue

        def fail(reason="unparsed line"):
            raise LefError("%s line %d: %s: %s" % (path, number, reason, raw.strip()))

        def number_list(items):
            try:
                return [round(float(item) * units) for item in items]
            except (TypeError, ValueError):
                fail("bad number")

        where = stack[-1] if stack else "top"
        head = words[0]
        if where == "top":
            if head in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and words[-1] == ";":
                continue
            if words == ["UNITS"]:
                stack.append("units")
            elif head == "MACRO" and len(words) == 2 and macro is None:
                macro = words[1]
                stack.append("macro")
            elif words == ["END", "LIBRARY"]:
                continue
            else:
                fail()
        elif where == "units":
            if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 4 and words[3] == ";":
                try:
                    units = int(words[2])
                except ValueError:
                    fail("bad number")
            elif words == ["END", "UNITS"]:
                stack.pop()
            else:
                fail()
        elif where == "macro":
            if units is None:
                fail("no UNITS before the MACRO")
            if head in ("FOREIGN", "CLASS", "SYMMETRY") and words[-1] == ";":
                continue
            if head == "ORIGIN" and words[1:] in (["0", "0", ";"],):
                continue
            if head == "SIZE" and len(words) == 5 and words[2] == "BY" and words[4] == ";":
                size = number_list([words[1], words[3]])
            elif head == "PIN" and len(words) == 2:
                if words[1] in pins:
                    fail("second PIN of that name")
                pin = pins[words[1]] = {"use": None, "shapes": []}
                stack.append("pin")
            elif words == ["OBS"]:
                layer = None
                stack.append("obs")
            elif words == ["END", macro]:
                stack.pop()
            else:
                fail()
        elif where == "pin":
            if head == "DIRECTION" and len(words) == 3 and words[2] == ";":
                continue
            if head == "USE" and len(words) == 3 and words[2] == ";":
                pin["use"] = words[1]
            elif words == ["PORT"]:
                layer = None
                stack.append("port")
            elif head == "END" and len(words) == 2 and pins.get(words[1]) is pin:
                stack.pop()
            else:
                fail()
        elif where in ("port", "obs"):
            if head == "LAYER" and len(words) == 3 and words[2] == ";":
                layer = words[1]
            elif head == "RECT" and len(words) == 6 and words[5] == ";":
                if layer is None:
                    fail("RECT before any LAYER")
                box = number_list(words[1:5])
                if where == "port":
                    pin["shapes"].append((layer, box))
                else:
                    obstructions.setdefault(layer, []).append(box)
            elif words == ["END"]:
                stack.pop()
            else:
                fail()
    if stack:
        raise LefError("%s ends inside %s" % (path, stack[-1]))
    if macro is None or size is None:
        raise LefError("%s has no MACRO with a SIZE" % path)
    return macro, size, pins, obstructions


def side_of(box, width, height):
    x1, y1, x2, y2 = box
    touched = [name for name, hit in (("west", x1 <= 0), ("east", x2 >= width),
                                      ("south", y1 <= 0), ("north", y2 >= height)) if hit]
    if len(touched) == 1:
        return touched[0]
    return "inside" if not touched else "corner"


def covered(boxes, width, height):
    """True when the union of the boxes covers the whole macro."""
    edges = sorted({0, width} | {min(max(x, 0), width) for box in boxes for x in (box[0], box[2])})
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        reach = 0
        for low, high in spans:
            if low > reach:
                break
            reach = max(reach, high)
        if reach < height:
            return False
    return True


def main():
    if len(sys.argv) != 2:
        print("usage: check_abstract.py LEF")
        return 2
    path = sys.argv[1]
    try:
        macro, (width, height), pins, obstructions = parse(path)
    except (OSError, LefError) as error:
        print("abstract: %s" % error)
        return 1
    errors = []
    counts = {}

    # Signal pins on their edges and layers
    for name in sorted(pins):
        shapes = pins[name]["shapes"]
        if not shapes:
            errors.append("%s has no shapes" % name)
            continue
        layers = sorted({layer for layer, box in shapes})
        if name in SUPPLIES:
            use = pins[name]["use"]
            print("pin %s: %s on %s, %d shapes" % (name, use, ", ".join(layers), len(shapes)))
            if use != SUPPLIES[name]:
                errors.append("%s is USE %s, not %s" % (name, use, SUPPLIES[name]))
            if any(layer not in SUPPLY_LAYERS for layer in layers):
                errors.append("%s is on %s, not only on %s" % (name, ", ".join(layers), ", ".join(SUPPLY_LAYERS)))
            continue
        sides = sorted({side_of(box, width, height) for layer, box in shapes})
        print("pin %s: %s on %s" % (name, ", ".join(sides), ", ".join(layers)))
        wanted = [side for side, patterns in SIDES if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        if not wanted:
            errors.append("%s has no specified edge" % name)
        elif sides != wanted[:1]:
            errors.append("%s is on %s, specified %s" % (name, ", ".join(sides), wanted[0]))
        if any(layer not in SIGNAL_LAYERS for layer in layers):
            errors.append("%s is on %s, outside %s-%s" % (name, ", ".join(layers), SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]))
        for side in sides:
            counts[side] = counts.get(side, 0) + 1

    # Supply pins
    for name in SUPPLIES:
        if name not in pins:
            errors.append("no %s pin" % name)

    # Obstructions over the whole block
    for layer in BLOCKED_LAYERS:
        boxes = obstructions.get(layer)
        if not boxes:
            errors.append("no obstruction on %s" % layer)
        elif not covered(boxes, width, height):
            errors.append("the obstruction on %s leaves part of the block open" % layer)

    summary = ", ".join("%d %s" % (counts[side], side) for side in sorted(counts))
    print("abstract %s: %d pins (%s), obstructions on %s" % (macro, len(pins), summary, ", ".join(sorted(obstructions))))
    for error in errors:
        print("abstract: %s" % error)
    if errors:
        print("abstract: FAIL, %d errors" % len(errors))
        return 1
    print("abstract: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
