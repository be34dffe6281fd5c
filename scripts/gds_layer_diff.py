#!/usr/bin/env python3
# GDS layer comparison

import argparse
import collections
import os
import sys
import time
import xml.etree.ElementTree as ElementTree


def fail(message):
    print(f"gds_layer_diff: {message}", flush=True)
    sys.exit(1)


def progress(message):
    print(f"gds_layer_diff: {message}", flush=True)


try:
    import klayout.db as db
except ImportError as error:
    fail(f"the klayout Python module is missing ({error}), run with the interpreter in PYTHON_EXE")


def layer_names(paths):
    """Layer names of the kit's KLayout files, keyed by (layer, datatype)."""
    names = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"layer map {path} is missing")
        try:
            root = ElementTree.parse(path).getroot()
        except ElementTree.ParseError as error:
            fail(f"layer map {path} is unreadable: {error}")
        found = 0

        # Layer properties: "L / D name" and a source of L/D@1
        for entry in root.iter("properties"):
            source = (entry.findtext("source") or "").split("@")[0]
            words = (entry.findtext("name") or "").split()
            layer, _, datatype = source.partition("/")
            if not (layer.isdigit() and datatype.isdigit()):
                continue
            while words and (words[0].isdigit() or words[0] == "/"):
                words.pop(0)
            if words:
                names.setdefault((int(layer), int(datatype)), " ".join(words))
                found += 1

        # Technology layer maps: layer_map('NAME : L/D';...)
        for entry in root.iter("layer-map"):
            for item in (entry.text or "").replace("layer_map(", "").rstrip(")").split(";"):
                name, _, source = item.strip().strip("'").partition(":")
                layer, _, datatype = source.strip().partition("/")
                if layer.isdigit() and datatype.isdigit():
                    names.setdefault((int(layer), int(datatype)), name.strip())
                    found += 1
        if not found:
            fail(f"layer map {path} names no layer")
    return names


def read_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} is unreadable: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            fail(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{path} has {len(tops)} top cells, name one with --top")
        top = tops[0]
    return layout, top


class Side:
    """One layout with the placements of its cells under the top cell."""

    def __init__(self, path, top_name):
        self.path = path
        self.layout, self.top = read_layout(path, top_name)
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index

        # Count each cell's placements under the top cell, arrays included
        self.placements = collections.Counter({self.top.cell_index(): 1})
        for cell in self.layout.each_cell_top_down():
            count = self.placements.get(cell, 0)
            if not count:
                continue
            for instance in self.layout.cell(cell).each_inst():
                self.placements[instance.cell_index] += count * instance.size()

    def flat_count(self, key):
        index = self.layers.get(key)
        if index is None:
            return 0
        return sum(self.layout.cell(cell).shapes(index).size() * count for cell, count in self.placements.items())

    def region(self, key):
        """Flattened shapes of the layer as polygons, each kept as it is drawn."""
        region = db.Region()
        index = self.layers.get(key)
        if index is not None:
            region = db.Region(self.top.begin_shapes_rec(index))
        region.merged_semantics = False
        return region

    def flat_texts(self, key):
        index = self.layers.get(key)
        texts = collections.Counter()
        if index is None:
            return texts
        iterator = self.top.begin_shapes_rec(index)
        iterator.shape_flags = db.Shapes.STexts
        while not iterator.at_end():
            texts[str(iterator.shape().text.transformed(iterator.trans()))] += 1
            iterator.next()
        return texts


def compare_layer(first, second, key):
    """Shapes of A, of B, only in A and only in B."""
    count_a = first.flat_count(key)
    count_b = second.flat_count(key)

    # Polygons without an identical twin on the other side, then texts
    region_a = first.region(key)
    region_b = second.region(key)
    only_a = region_a.not_in(region_b).count()
    only_b = region_b.not_in(region_a).count()
    texts_a = first.flat_texts(key)
    texts_b = second.flat_texts(key)
    only_a += sum((texts_a - texts_b).values())
    only_b += sum((texts_b - texts_a).values())
    return count_a, count_b, only_a, only_b


def main():
    default_maps = []
    if os.environ.get("FLOW_HOME"):
        folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout")
        default_maps = [os.path.join(folder, "asap7.lyp"), os.path.join(folder, "asap7.lyt")]
    parser = argparse.ArgumentParser(
        description="Compare two GDS files layer by layer on the flattened top cell. A shape counts as only in A "
        "when B has no identical shape on the layer (boxes and paths compared as polygons, texts by string and "
        "place); shape properties are left out.")
    parser.add_argument("first", metavar="A", help="first GDS file")
    parser.add_argument("second", metavar="B", help="second GDS file")
    parser.add_argument("--layer-map", action="append",
                        help="KLayout layer properties or technology file with layer names, repeatable "
                        "(default: the ASAP7 platform's asap7.lyp and asap7.lyt)")
    parser.add_argument("--top", help="top cell, when a file has more than one")
    args = parser.parse_args()
    maps = args.layer_map or default_maps
    if not maps:
        fail("set FLOW_HOME or give --layer-map")
    started = time.time()

    # Read the layer names and both files
    for path in (args.first, args.second):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    names = layer_names(maps)
    progress(f"reading {args.first}")
    first = Side(args.first, args.top)
    progress(f"reading {args.second}")
    second = Side(args.second, args.top)
    if abs(first.layout.dbu - second.layout.dbu) > 1e-12:
        fail(f"database units differ: {first.layout.dbu} um in A, {second.layout.dbu} um in B")
    progress(f"top cells {first.top.name} and {second.top.name}, {first.layout.cells()} and "
             f"{second.layout.cells()} cells, database unit {first.layout.dbu} um")

    # Compare every layer that either file holds
    keys = sorted(set(first.layers) | set(second.layers))
    print(f"{'layer':>9}  {'name':<16} {'shapes A':>10} {'shapes B':>10} {'only A':>9} {'only B':>9}  result", flush=True)
    differing = []
    broken = []
    for key in keys:
        label = f"{key[0]}/{key[1]}"
        name = names.get(key, "-")
        try:
            count_a, count_b, only_a, only_b = compare_layer(first, second, key)
        except RuntimeError as error:
            print(f"{label:>9}  {name:<16} unreadable: {error}", flush=True)
            broken.append(label)
            continue
        differs = bool(only_a or only_b or count_a != count_b)
        if differs:
            differing.append(f"{label} ({name})")
        print(f"{label:>9}  {name:<16} {count_a:>10} {count_b:>10} {only_a:>9} {only_b:>9}  "
              f"{'differs' if differs else 'same'}", flush=True)
    if broken:
        fail(f"{len(broken)} layers could not be compared: {', '.join(broken)}")

    progress(f"{len(keys)} layers compared in {time.time() - started:.0f} s")
    print(f"differing layers: {', '.join(differing) if differing else 'none'}")


if __name__ == "__main__":
    main()
