#!/usr/bin/env python3
# Windows that sign-off's DRC draws judged

import argparse
import json
import re
import sys
from pathlib import Path

import klayout.db as db

NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


class Failure(Exception):
    pass


# Read the window counts and the layout of one draw from its report
def read_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        raise Failure(f"{path} is missing")
    try:
        report = json.loads(path.read_text())
        drc = report["checks"]["drc"]
        notes = drc["notes"]
        streams = [value for key, value in report["inputs"].items() if key.endswith(".gds")]
    except (ValueError, KeyError, TypeError, AttributeError) as error:
        raise Failure(f"{path} has no drc check, notes or inputs: {error}")
    if len(streams) != 1:
        raise Failure(f"{path} lists {len(streams)} GDS inputs, not one")
    gds = streams[0]
    counts = [NOTE.search(note) for note in notes]
    counts = [match for match in counts if match]
    if len(counts) != 1:
        raise Failure(f"{path}: no single note on the windows the deck ran on")
    return int(counts[0].group(1)), int(counts[0].group(2)), gds


# Name a window by what its clip holds: the box and shape count of every layer
def window_key(path):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Failure(f"{path} cannot be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure(f"{path} has {len(tops)} top cells")
    top = tops[0]
    key = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = top.shapes(index).size()
        if shapes:
            key.append((info.layer, info.datatype, shapes, str(top.bbox_per_layer(index))))
    if not key:
        raise Failure(f"{path} holds no shapes")
    return tuple(sorted(key))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("draws", nargs="+", help="--out folders of sign-off runs with drc")
    args = parser.parse_args()

    try:
        draws = {}
        totals = set()
        layouts = set()
        for name in args.draws:
            folder = Path(name)
            if not folder.is_dir():
                raise Failure(f"{folder} is missing")
            judged, total, gds = read_report(folder)
            files = sorted((folder / "drc").glob("window*.gds"))
            if len(files) != judged:
                raise Failure(f"{folder}: {len(files)} window GDS files, the report notes {judged}")

            # Check that no two windows of a draw look alike, so that the key tells windows apart
            print(f"drc_windows: reading {len(files)} windows of {folder}", flush=True)
            keys = {window_key(path) for path in files}
            if len(keys) != judged:
                raise Failure(f"{folder}: {judged} windows give only {len(keys)} distinct clips")
            draws[folder] = keys
            totals.add(total)
            layouts.add(gds)
        if len(totals) != 1:
            raise Failure(f"the draws give different window totals: {sorted(totals)}")
        if len(layouts) != 1:
            raise Failure("the draws ran on different GDS files")
    except Failure as error:
        sys.exit(f"drc_windows: {error}")

    # Count each draw and the windows covered together
    total = totals.pop()
    for folder, keys in draws.items():
        print(f"{folder}: {len(keys)} of {total} windows")
    folders = list(draws)
    for number, first in enumerate(folders):
        for second in folders[number + 1:]:
            print(f"{first.name} and {second.name}: {len(draws[first] & draws[second])} windows in both")
    covered = set().union(*draws.values())
    print(f"together: {len(covered)} distinct windows of {total} ({len(covered) / total:.1%}) "
          f"in {len(draws)} draws")


if __name__ == "__main__":
    main()
