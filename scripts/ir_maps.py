#!/usr/bin/env python3
# Static IR drop maps of the supply rails

import argparse
import os
import re
import struct
import sys
import tomllib
import zlib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
VOLTAGE_HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
MAP_WIDTH = 640
BIN_PIXELS = 2
MARGIN = 12
TITLE_HEIGHT = 30
LEGEND_HEIGHT = 40
EMPTY = (224, 224, 224)
BUMP = (255, 255, 255)
WORST = (230, 0, 0)
BLACK = (0, 0, 0)

# Viridis, sampled at five points
COLOURS = ((68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37))

# Glyphs of a 5 x 7 font, top row first
FONT = {
    "0": (".###.", "#...#", "#..##", "#.#.#", "##..#", "#...#", ".###."),
    "1": ("..#..", ".##..", "..#..", "..#..", "..#..", "..#..", ".###."),
    "2": (".###.", "#...#", "....#", "...#.", "..#..", ".#...", "#####"),
    "3": ("#####", "...#.", "..#..", "...#.", "....#", "#...#", ".###."),
    "4": ("...#.", "..##.", ".#.#.", "#..#.", "#####", "...#.", "...#."),
    "5": ("#####", "#....", "####.", "....#", "....#", "#...#", ".###."),
    "6": ("..##.", ".#...", "#....", "####.", "#...#", "#...#", ".###."),
    "7": ("#####", "....#", "...#.", "..#..", ".#...", ".#...", ".#..."),
    "8": (".###.", "#...#", "#...#", ".###.", "#...#", "#...#", ".###."),
    "9": (".###.", "#...#", "#...#", ".####", "....#", "...#.", ".##.."),
    " ": (".....",) * 7,
    ".": (".....", ".....", ".....", ".....", ".....", ".##..", ".##.."),
    ",": (".....", ".....", ".....", ".....", ".##..", "..#..", ".#..."),
    "%": ("##...", "##..#", "...#.", "..#..", ".#...", "#..##", "...##"),
    "(": ("...#.", "..#..", ".#...", ".#...", ".#...", "..#..", "...#."),
    ")": (".#...", "..#..", "...#.", "...#.", "...#.", "..#..", ".#..."),
    "V": ("#...#", "#...#", "#...#", "#...#", "#...#", ".#.#.", "..#.."),
    "D": ("####.", "#...#", "#...#", "#...#", "#...#", "#...#", "####."),
    "S": (".####", "#....", "#....", ".###.", "....#", "....#", "####."),
    "b": ("#....", "#....", "#.##.", "##..#", "#...#", "#...#", "####."),
    "d": ("....#", "....#", ".##.#", "#..##", "#...#", "#...#", ".####"),
    "f": ("..##.", ".#..#", ".#...", "###..", ".#...", ".#...", ".#..."),
    "i": ("..#..", ".....", ".##..", "..#..", "..#..", "..#..", ".###."),
    "m": (".....", ".....", "##.#.", "#.#.#", "#.#.#", "#...#", "#...#"),
    "n": (".....", ".....", "#.##.", "##..#", "#...#", "#...#", "#...#"),
    "o": (".....", ".....", ".###.", "#...#", "#...#", "#...#", ".###."),
    "p": (".....", ".....", "####.", "#...#", "####.", "#....", "#...."),
    "r": (".....", ".....", "#.##.", "##..#", "#....", "#....", "#...."),
    "s": (".....", ".....", ".####", "#....", ".###.", "....#", "####."),
    "t": (".#...", ".#...", "###..", ".#...", ".#...", ".#..#", "..##."),
    "u": (".....", ".....", "#...#", "#...#", "#...#", "#..##", ".##.#"),
    "w": (".....", ".....", "#...#", "#...#", "#.#.#", "#.#.#", ".#.#."),
}


class Failure(Exception):
    pass


def open_text(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    return open(path)


def read_die(path):
    units = None
    with open_text(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)\s*;", line)
            if match:
                units = int(match.group(1))
            if line.lstrip().startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if units is None or len(points) < 2:
                    raise Failure(f"{path}: cannot read the die area from '{line.strip()}'")
                xs = [x / units for x, _ in points]
                ys = [y / units for _, y in points]
                return units, (min(xs), min(ys), max(xs), max(ys))
            if line.lstrip().startswith("COMPONENTS"):
                break
    raise Failure(f"{path} has no DIEAREA ahead of its components")


def read_script(path):
    found = {}
    with open_text(path) as handle:
        for line in handle:
            match = re.match(r'set ::so::(net|volts) "([^"]+)"$', line.strip())
            if match:
                found[match.group(1)] = match.group(2)
            elif line.startswith("set ::so::sources "):
                boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', line)
                if not boxes:
                    raise Failure(f"{path}: cannot read the sources")
                found["sources"] = [(layer, *map(int, box)) for layer, *box in boxes]
    for key in ("net", "volts", "sources"):
        if key not in found:
            raise Failure(f"{path} does not set ::so::{key}")
    try:
        volts = float(found["volts"])
    except ValueError:
        raise Failure(f"{path}: supply '{found['volts']}' is not a number")
    return found["net"], volts, found["sources"]


# Return a printed figure and half a unit of its last digit
def figure(text):
    mantissa = text.lower().split("e")[0]
    decimals = len(mantissa.split(".")[1]) if "." in mantissa else 0
    exponent = int(text.lower().split("e")[1]) if "e" in text.lower() else 0
    return float(text), 0.5 * 10.0 ** (exponent - decimals)


def read_log(path):
    patterns = {
        "net": r"^Net\s*:\s*(\S+)$",
        "supply": r"^Supply voltage\s*:\s*(\S+) V$",
        "worst": r"^Worstcase IR drop\s*:\s*(\S+) V$",
        "percent": r"^Percentage drop\s*:\s*(\S+) %$",
    }
    with open_text(path) as handle:
        text = handle.read()
    found = {}
    for key, pattern in patterns.items():
        match = re.search(pattern, text, re.M)
        if not match:
            raise Failure(f"{path} has no '{key}' line in its IR report")
        found[key] = match.group(1) if key == "net" else figure(match.group(1))
    if not re.search(r"^SCRIPT FINISHED$", text, re.M):
        raise Failure(f"{path} stops before the end of the analysis")
    return found


def read_voltages(path):
    nodes = []
    with open_text(path) as handle:
        header = handle.readline().rstrip("\n")
        if header != VOLTAGE_HEADER:
            raise Failure(f"{path}:1: header '{header}' is not '{VOLTAGE_HEADER}'")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split(",")
            if len(fields) != 6:
                raise Failure(f"{path}:{number}: cannot parse '{line.rstrip()}'")
            try:
                x, y = float(fields[3]), float(fields[4])
                volts, resolution = figure(fields[5])
            except (ValueError, IndexError):
                raise Failure(f"{path}:{number}: cannot parse '{line.rstrip()}'")
            if not fields[0] or not fields[1] or volts != volts:
                raise Failure(f"{path}:{number}: cannot parse '{line.rstrip()}'")
            nodes.append((fields[0].replace("\\", ""), fields[1], fields[2], x, y, volts, resolution))
    if not nodes:
        raise Failure(f"{path} holds no nodes")
    return nodes


def read_sources(path, net):
    with open_text(path) as handle:
        try:
            config = tomllib.loads(handle.read())
        except tomllib.TOMLDecodeError as error:
            raise Failure(f"{path}: {error}")
    points = config.get("power", {}).get("sources", {}).get(net)
    if not points:
        raise Failure(f"{path} has no power.sources.{net}")
    for point in points:
        if len(point) != 3 or not isinstance(point[0], str):
            raise Failure(f"{path}: source {point} of {net} is not [layer, x, y]")
    return [(layer, float(x), float(y)) for layer, x, y in points]


# Check that the bump points are the centres of the boxes that the check fed
def match_sources(points, boxes, units, net):
    centres = sorted((layer, (x0 + x1) / 2, (y0 + y1) / 2) for layer, x0, y0, x1, y1 in boxes)
    wanted = sorted((layer, x * units, y * units) for layer, x, y in points)
    if len(centres) != len(wanted):
        raise Failure(f"{net}: {len(wanted)} bump points, but the check used {len(centres)} sources")
    for (layer, x, y), (used_layer, used_x, used_y) in zip(wanted, centres):
        if layer != used_layer or abs(x - used_x) > 1 or abs(y - used_y) > 1:
            raise Failure(f"{net}: bump {layer} ({x / units:.3f}, {y / units:.3f}) is not a source of the check, "
                          f"which used {used_layer} ({used_x / units:.3f}, {used_y / units:.3f})")


def analyse(ir_dir, net, sources_path, units, die):
    print(f"ir_maps: reading {net} from {ir_dir}")
    script_net, volts, boxes = read_script(os.path.join(ir_dir, f"{net}.tcl"))
    log = read_log(os.path.join(ir_dir, f"{net}.log"))
    nodes = read_voltages(os.path.join(ir_dir, f"{net}.voltage.csv"))
    if script_net != net or log["net"] != net:
        raise Failure(f"the files of {net} are for {script_net} and {log['net']}")

    # Take the rail's own level from the report: the supply on a power net, 0 V on a ground net
    supply, tolerance = log["supply"]
    if abs(supply - volts) <= tolerance:
        level = volts
    elif abs(supply) <= tolerance:
        level = 0.0
    else:
        raise Failure(f"{net}: the report's supply {supply} V is neither {volts} V nor 0 V")

    # Find the worst node
    drops = [abs(node[5] - level) for node in nodes]
    worst = max(range(len(nodes)), key=drops.__getitem__)
    worst_drop = drops[worst]
    percent = 100.0 * worst_drop / volts

    # Compare with the figures that the report prints
    # Each side is rounded: the report to its printed digits, the node's voltage to the digits of the file
    # (1 uV). A worst drop of 13.545 mV in the file is 1.935% of 0.7 V, and the report printed 1.93%.
    node_resolution = nodes[worst][6]
    printed, tolerance = log["worst"]
    if abs(worst_drop - printed) > tolerance + node_resolution:
        raise Failure(f"{net}: worst drop {worst_drop * 1e3:.3f} mV from the nodes, {printed * 1e3:.3f} mV in the report")
    printed, tolerance = log["percent"]
    if abs(percent - printed) > tolerance + 100.0 * node_resolution / volts:
        raise Failure(f"{net}: worst drop {percent:.3f}% from the nodes, {printed}% in the report")

    # Check the nodes and bumps against the die
    x0, y0, x1, y1 = die
    outside = [node for node in nodes if not (x0 <= node[3] <= x1 and y0 <= node[4] <= y1)]
    if outside:
        raise Failure(f"{net}: {len(outside)} nodes lie outside the die, first {outside[0][0]} at "
                      f"({outside[0][3]}, {outside[0][4]})")
    points = read_sources(sources_path, net)
    match_sources(points, boxes, units, net)
    return {"net": net, "volts": volts, "level": level, "nodes": nodes, "drops": drops, "worst": worst,
            "worst_drop": worst_drop, "percent": percent, "sources": points}


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0) * (len(COLOURS) - 1)
    index = min(int(fraction), len(COLOURS) - 2)
    part = fraction - index
    low, high = COLOURS[index], COLOURS[index + 1]
    return tuple(round(a + (b - a) * part) for a, b in zip(low, high))


class Image:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(b"\xff" * (width * height * 3))

    def set(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            offset = 3 * (y * self.width + x)
            self.pixels[offset:offset + 3] = bytes(rgb)

    def box(self, x0, y0, x1, y1, rgb):
        for y in range(y0, y1):
            for x in range(x0, x1):
                self.set(x, y, rgb)

    def frame(self, x0, y0, x1, y1, rgb):
        self.box(x0, y0, x1, y0 + 1, rgb)
        self.box(x0, y1 - 1, x1, y1, rgb)
        self.box(x0, y0, x0 + 1, y1, rgb)
        self.box(x1 - 1, y0, x1, y1, rgb)

    def ring(self, cx, cy, radius, width, rgb):
        for y in range(cy - radius - 1, cy + radius + 2):
            for x in range(cx - radius - 1, cx + radius + 2):
                distance = ((x - cx) ** 2 + (y - cy) ** 2) ** 0.5
                if radius - width < distance <= radius:
                    self.set(x, y, rgb)

    def text(self, x, y, string, rgb, scale=1):
        for char in string:
            if char not in FONT:
                raise Failure(f"no glyph for '{char}'")
            for row, bits in enumerate(FONT[char]):
                for column, bit in enumerate(bits):
                    if bit == "#":
                        self.box(x + column * scale, y + row * scale, x + (column + 1) * scale,
                                 y + (row + 1) * scale, rgb)
            x += 6 * scale
        return x

    def write(self, path):
        stride = 3 * self.width
        raw = b"".join(b"\x00" + bytes(self.pixels[y * stride:(y + 1) * stride]) for y in range(self.height))

        def chunk(tag, data):
            return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n")
            out.write(chunk(b"IHDR", header))
            out.write(chunk(b"tEXt", b"Software\x00scripts/ir_maps.py"))
            out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            out.write(chunk(b"IEND", b""))


def draw(rail, die, scale_volts, path):
    x0, y0, x1, y1 = die
    pixels_per_um = MAP_WIDTH / (x1 - x0)
    map_height = round((y1 - y0) * pixels_per_um)
    image = Image(MAP_WIDTH + 2 * MARGIN, TITLE_HEIGHT + map_height + LEGEND_HEIGHT)
    left, top = MARGIN, TITLE_HEIGHT

    def to_pixel(x, y):
        return (left + min(int((x - x0) * pixels_per_um), MAP_WIDTH - 1),
                top + min(int((y1 - y) * pixels_per_um), map_height - 1))

    # Bin the nodes, keeping the worst drop of each bin
    columns = -(-MAP_WIDTH // BIN_PIXELS)
    rows = -(-map_height // BIN_PIXELS)
    bins = [[None] * columns for _ in range(rows)]
    for node, drop in zip(rail["nodes"], rail["drops"]):
        px, py = to_pixel(node[3], node[4])
        row, column = (py - top) // BIN_PIXELS, (px - left) // BIN_PIXELS
        if bins[row][column] is None or drop > bins[row][column]:
            bins[row][column] = drop

    # Paint the bins, grey where no cell pin lies (macros)
    for row in range(rows):
        for column in range(columns):
            value = bins[row][column]
            rgb = EMPTY if value is None else colour(value / scale_volts)
            image.box(left + column * BIN_PIXELS, top + row * BIN_PIXELS,
                      min(left + (column + 1) * BIN_PIXELS, left + MAP_WIDTH),
                      min(top + (row + 1) * BIN_PIXELS, top + map_height), rgb)
    image.frame(left - 1, top - 1, left + MAP_WIDTH + 1, top + map_height + 1, BLACK)

    # Mark the bumps and the worst node
    for _, x, y in rail["sources"]:
        px, py = to_pixel(x, y)
        image.box(px - 2, py - 2, px + 3, py + 3, BLACK)
        image.box(px - 1, py - 1, px + 2, py + 2, BUMP)
    node = rail["nodes"][rail["worst"]]
    px, py = to_pixel(node[3], node[4])
    image.ring(px, py, 9, 1, BLACK)
    image.ring(px, py, 8, 2, WORST)
    image.ring(px, py, 6, 1, BLACK)

    # Title, colour bar and legend
    image.text(left, 8, f"{rail['net']} drop, worst {rail['worst_drop'] * 1e3:.1f} mV "
                        f"({rail['percent']:.2f}% of {rail['volts']:g} V)", BLACK, scale=2)
    bar_top = top + map_height + 10
    for step in range(256):
        image.box(left + step, bar_top, left + step + 1, bar_top + 10, colour(step / 255))
    image.frame(left - 1, bar_top - 1, left + 257, bar_top + 11, BLACK)
    image.text(left, bar_top + 15, "0", BLACK)
    label = f"{scale_volts * 1e3:.1f} mV"
    image.text(left + 256 - 6 * len(label) + 1, bar_top + 15, label, BLACK)
    legend = left + 300
    image.box(legend, bar_top + 2, legend + 5, bar_top + 7, BLACK)
    image.box(legend + 1, bar_top + 3, legend + 4, bar_top + 6, BUMP)
    image.text(legend + 10, bar_top + 1, "bumps", BLACK)
    legend += 60
    image.ring(legend + 3, bar_top + 4, 5, 2, WORST)
    image.text(legend + 12, bar_top + 1, "worst", BLACK)
    image.box(left + 440, bar_top + 2, left + 446, bar_top + 8, EMPTY)
    image.frame(left + 439, bar_top + 1, left + 447, bar_top + 9, BLACK)
    image.text(left + 452, bar_top + 1, "no pin", BLACK)
    image.write(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_dir", help="folder of the ir check's NET.voltage.csv, NET.log and NET.tcl")
    parser.add_argument("out_dir")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--sources", default=os.path.join(ROOT, "signoff", "power_sources.toml"))
    parser.add_argument("--def", dest="def_file", help="DEF of the checked layout; default ../layout/final.def")
    args = parser.parse_args()
    def_file = args.def_file or os.path.join(os.path.dirname(os.path.abspath(args.ir_dir)), "layout", "final.def")

    try:
        units, die = read_die(def_file)
        print(f"ir_maps: die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um from {def_file}")
        rails = [analyse(args.ir_dir, net, args.sources, units, die) for net in args.nets]

        # Draw every rail on one scale, so that the maps compare
        scale_volts = max(rail["worst_drop"] for rail in rails)
        if scale_volts <= 0.0:
            raise Failure("no rail has any drop")
        os.makedirs(args.out_dir, exist_ok=True)
        for rail in rails:
            path = os.path.join(args.out_dir, f"{rail['net']}_drop.png")
            draw(rail, die, scale_volts, path)
            node = rail["nodes"][rail["worst"]]
            print(f"ir_maps: {rail['net']} worst drop {rail['worst_drop'] * 1e3:.3f} mV, {rail['percent']:.3f}% "
                  f"of {rail['volts']:g} V, at {node[0]} {node[1]} ({node[3]:.3f}, {node[4]:.3f}), "
                  f"{len(rail['nodes'])} nodes, {len(rail['sources'])} bumps")
            print(f"ir_maps: wrote {path}")
    except (Failure, OSError) as error:
        print(f"ir_maps: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
