#!/usr/bin/env python3
"""Macro origins and orientations of a layout against those of a reference layout, read from DEF."""

import argparse
import fnmatch
import pathlib
import re
import sys

UNITS = re.compile(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", re.M)
SECTION = re.compile(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\b", re.M | re.S)
STATUSES = ("FIXED", "PLACED", "COVER")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class CannotRead(Exception):
    pass


def components(path):
    """{name: (master, status, x_um, y_um, orientation)} of every component of a DEF file."""
    try:
        text = pathlib.Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise CannotRead(f"{path}: {error}") from None
    text = re.sub(r"^\s*#.*$", "", text, flags=re.M)
    units = UNITS.findall(text)
    if len(units) != 1 or int(units[0]) == 0:
        raise CannotRead(f"{path}: no single UNITS DISTANCE MICRONS statement")
    scale = int(units[0])
    sections = SECTION.findall(text)
    if len(sections) != 1:
        raise CannotRead(f"{path}: no single COMPONENTS section")
    declared, body = sections[0]

    found = {}
    statements = [statement.split() for statement in body.split(";") if statement.strip()]
    for words in statements:
        if len(words) < 3 or words[0] != "-":
            raise CannotRead(f"{path}: component statement {' '.join(words[:6])!r}")
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word == "UNPLACED":
                place = ("UNPLACED", None, None, None)
            elif word in STATUSES:
                fields = words[index + 1:index + 5]
                if len(fields) < 4 or fields[0] != "(" or fields[3] != ")" or index + 5 >= len(words) \
                        or not all(re.fullmatch(r"-?\d+", value) for value in fields[1:3]) \
                        or words[index + 5] not in ORIENTATIONS:
                    raise CannotRead(f"{path}: placement of {name} reads {' '.join(words[index:index + 6])!r}")
                place = (word, int(fields[1]) / scale, int(fields[2]) / scale, words[index + 5])
        if place is None:
            raise CannotRead(f"{path}: {name} has no placement status")
        if name in found:
            raise CannotRead(f"{path}: {name} appears twice")
        found[name] = (master, *place)
    if len(found) != int(declared):
        raise CannotRead(f"{path}: COMPONENTS declares {declared}, the section holds {len(found)}")
    return found


def macros(placed, patterns):
    return {name: entry for name, entry in placed.items()
            if any(fnmatch.fnmatchcase(entry[0], pattern) for pattern in patterns)}


def describe(entry):
    master, status, x, y, orientation = entry
    if status == "UNPLACED":
        return f"{master} UNPLACED"
    return f"{master} {status} ({x:.3f} {y:.3f}) {orientation}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="DEF whose macro placements must be kept")
    parser.add_argument("layout", help="DEF to compare with it")
    parser.add_argument("--macro", action="append", required=True, metavar="PATTERN",
                        help="master name of a macro, * allowed; may be repeated")
    arguments = parser.parse_args()

    try:
        reference = macros(components(arguments.reference), arguments.macro)
        layout = macros(components(arguments.layout), arguments.macro)
    except CannotRead as error:
        print(f"COMPARE MACROS FAIL: {error}")
        return 1
    if not reference:
        print(f"COMPARE MACROS FAIL: no macro of {' '.join(arguments.macro)} in {arguments.reference}")
        return 1

    differ = 0
    for name in sorted(reference.keys() | layout.keys()):
        was = reference.get(name)
        now = layout.get(name)
        if was == now:
            print(f"{name:32} {describe(now)}  same")
            continue
        differ += 1
        print(f"{name:32} {describe(was) if was else 'absent'} -> {describe(now) if now else 'absent'}  DIFFERS")
    if differ:
        print(f"COMPARE MACROS FAIL: {differ} of {len(reference.keys() | layout.keys())} macros differ")
        return 1
    print(f"COMPARE MACROS PASS: {len(reference)} macros where {arguments.reference} has them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
