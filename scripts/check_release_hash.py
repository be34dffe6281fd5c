#!/usr/bin/env python3
# Release database hashes

import argparse
import hashlib
import re
import sys

DIGEST = re.compile(r"`([0-9a-f]{64})`")
COLUMNS = {"final.def": "SHA-256 of `final.def`", "final.gds": "SHA-256 of `final.gds`"}


class NotesError(Exception):
    pass


def section(lines, release):
    """Lines of the top-level section 'Release N' of the notes."""
    start = None
    for number in range(len(lines) - 1):
        title, rule = lines[number], lines[number + 1]
        if rule and set(rule) == {"="} and len(rule) >= len(title) > 0:
            if start is not None:
                return lines[start:number]
            if title.strip() == "Release %s" % release:
                start = number + 2
    if start is None:
        raise NotesError("no section 'Release %s'" % release)
    return lines[start:]


def tables(lines):
    """Every list-table of the lines, as rows of cells."""
    found = []
    rows = None
    for line in lines:
        if line.startswith(".. list-table::"):
            rows = []
            found.append(rows)
        elif rows is None:
            continue
        elif re.match(r"^   \* - ", line):
            rows.append([line[7:].strip()])
        elif re.match(r"^     - ", line) and rows:
            rows[-1].append(line[7:].strip())
        elif re.match(r"^       \S", line) and rows:
            rows[-1][-1] += " " + line.strip()
        elif line.strip() and not line.startswith("   :"):
            rows = None
    return found


def recorded(path, release):
    """The SHA-256 of final.def and final.gds that the notes record for the release."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    rows = []
    for table in tables(section(lines, release)):
        if not table or not all(title in table[0] for title in COLUMNS.values()):
            continue
        header = table[0]
        for row in table[1:]:
            if len(row) != len(header):
                raise NotesError("a row of the hash table has %d cells, the header %d: %s"
                                 % (len(row), len(header), " | ".join(row)))
            if row[header.index("release")] == release:
                rows.append(dict(zip(header, row)))
    if len(rows) != 1:
        raise NotesError("%d rows of release %s in hash tables of its section, expected 1" % (len(rows), release))
    digests = {}
    for name, title in COLUMNS.items():
        found = DIGEST.findall(rows[0][title])
        if len(found) != 1:
            raise NotesError("the %s cell of release %s holds %d SHA-256 digests: %s"
                             % (name, release, len(found), rows[0][title]))
        digests[name] = found[0]
    return digests


def digest_of(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="compare a database's final.def and final.gds with the release notes")
    parser.add_argument("--release", default="1.2")
    parser.add_argument("--notes", default="doc/release.rst")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("gds_file", metavar="GDS")
    args = parser.parse_args()

    # Read the recorded hashes
    try:
        digests = recorded(args.notes, args.release)
    except (OSError, NotesError) as error:
        print("release_hash: %s: %s" % (args.notes, error))
        print("release_hash: FAIL")
        return 1
    print("release_hash: release %s in %s" % (args.release, args.notes))

    # Compare the built files
    misses = 0
    for name, path in (("final.def", args.def_file), ("final.gds", args.gds_file)):
        try:
            built = digest_of(path)
        except OSError as error:
            print("MISS %s: %s" % (name, error))
            misses += 1
            continue
        if built == digests[name]:
            print("ok   %s %s %s" % (name, built, path))
        else:
            print("MISS %s %s %s, release %s records %s" % (name, built, path, args.release, digests[name]))
            misses += 1
    print("release_hash: %s" % ("FAIL, %d of 2 differ or are missing" % misses if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
