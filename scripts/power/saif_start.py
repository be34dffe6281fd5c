#!/usr/bin/env python3
# Remove the opening toggles from a window SAIF

import argparse
import itertools
import re
import sys

NET = re.compile(r"^(\s*\((\S+) \(T0 \d+\) \(T1 \d+\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC )(\d+)(\)\)\s*)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("window", help="SAIF of the window")
    parser.add_argument("start", help="SAIF of the first instant of the window")
    parser.add_argument("output")
    args = parser.parse_args()

    nets = 0
    removed = 0
    with open(args.window) as window, open(args.start) as start, open(args.output, "w") as out:
        for number, (line, first) in enumerate(itertools.zip_longest(window, start), start=1):
            if line is None or first is None:
                sys.exit("saif_start: the two files have different lengths")
            match = NET.match(line)
            if not match:
                # Keep the header and scopes, which both files share apart from the duration
                if not line.lstrip().startswith("(DURATION") and line != first:
                    sys.exit(f"saif_start: line {number} differs between the two files")
                out.write(line)
                continue
            opening = NET.match(first)
            if not opening or opening.group(2) != match.group(2):
                sys.exit(f"saif_start: net {match.group(2)} on line {number} has no opening value")

            # Take off the toggle that a bit high at the opening instant was given
            count = int(match.group(3)) - int(opening.group(3))
            if count < 0:
                sys.exit(f"saif_start: net {match.group(2)} on line {number} has fewer toggles than its opening")
            nets += 1
            removed += int(opening.group(3))
            out.write(f"{match.group(1)}{count}{match.group(4)}")
    if nets == 0:
        sys.exit(f"saif_start: no nets in {args.window}")
    print(f"saif_start: {nets} nets, {removed} opening toggles removed")


if __name__ == "__main__":
    main()
