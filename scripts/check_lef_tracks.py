#!/usr/bin/env python3
# reserved M7 tracks in the hand-off LEF
# usage: check_lef_tracks.py LEF [PINS]
# The top level owns every third M7 track, at 0.016 + 0.192 k um from the block's west edge, and needs
# 0.048 um either side of each centre line free. The rest of M7 over the block must stay obstructed, and
# no pin may lie under an obstruction of its own layer. PINS lists the pin shapes of the database, as
# views.tcl writes them, and the LEF's pins must be exactly those.

import re
import sys
from collections import Counter
from fractions import Fraction

FIRST = Fraction("0.016")
PITCH = Fraction("0.192")
CLEARANCE = Fraction("0.048")


def compare_pins(path, pins, placed_path):
    lines = open(placed_path).read().splitlines()
    if not lines or not re.fullmatch(r"dbu \d+", lines[0]):
        sys.exit(f"{placed_path}: no dbu line")
    dbu = int(lines[0].split()[1])
    placed = Counter()
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if len(words) != 6:
            sys.exit(f"{placed_path}:{number}: unreadable pin shape")
        placed[(words[0].strip("{}"), words[1], *(int(word) for word in words[2:]))] += 1
    if not placed:
        sys.exit(f"{placed_path}: no pin shape")
    written = Counter()
    for number, layer, box, name in pins:
        scaled = [value * dbu for value in box]
        if any(value.denominator != 1 for value in scaled):
            return [f"line {number}: pin {name} is off the database grid"]
        written[(name, layer, *(int(value) for value in scaled))] += 1
    errors = []
    for shape in sorted((placed - written).keys()):
        errors.append(f"pin {shape[0]} on {shape[1]} at {[value / dbu for value in shape[2:]]} is missing")
    for shape in sorted((written - placed).keys()):
        errors.append(f"pin {shape[0]} on {shape[1]} at {[value / dbu for value in shape[2:]]} is not in the database")
    return errors


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: check_lef_tracks.py LEF [PINS]")
    path = sys.argv[1]
    width = None
    section = None
    layer = None
    pin = None
    obstructions = {}
    pins = []
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            width = Fraction(words[1])
        elif words[0] == "ORIGIN" and any(Fraction(word) for word in words[1:3]):
            sys.exit(f"{path}:{number}: origin other than 0 0")
        elif words[0] in ("PIN", "OBS"):
            section, layer = words[0], None
            pin = words[1] if words[0] == "PIN" and len(words) > 1 else None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if len(words) != 5 or layer is None:
                sys.exit(f"{path}:{number}: unreadable RECT")
            box = tuple(Fraction(word) for word in words[1:5])
            if section == "OBS":
                obstructions.setdefault(layer, []).append((number, box))
            elif section == "PIN":
                pins.append((number, layer, box, pin))
            else:
                sys.exit(f"{path}:{number}: RECT outside PIN and OBS")
        elif words[0] == "POLYGON":
            sys.exit(f"{path}:{number}: POLYGON is not read")
    if width is None:
        sys.exit(f"{path}: no SIZE")
    m7 = obstructions.get("M7", [])
    if not m7:
        sys.exit(f"{path}: no M7 obstruction")

    errors = []

    # nothing on a reserved track
    centres = []
    k = 0
    while FIRST + k * PITCH - CLEARANCE < width:
        centres.append(FIRST + k * PITCH)
        k += 1
    for number, (x0, y0, x1, y1) in m7:
        if y1 <= y0 or x1 <= x0:
            continue
        first = max(0, int((x0 - FIRST - CLEARANCE) / PITCH))
        for centre in centres[first:]:
            if centre - CLEARANCE >= x1:
                break
            if x0 < centre + CLEARANCE and x1 > centre - CLEARANCE:
                errors.append(f"line {number}: M7 obstruction {float(x0)} to {float(x1)} covers the reserved track at {float(centre)}")

    # the rest of M7 obstructed: the rectangles don't overlap and their area is the free stripes' area
    bottom = min(box[1] for _, box in m7)
    top = max(box[3] for _, box in m7)
    covered = sum((x1 - x0) * (y1 - y0) for _, (x0, y0, x1, y1) in m7)
    free = sum(min(width, c + CLEARANCE) - max(0, c - CLEARANCE) for c in centres)
    expected = (width - free) * (top - bottom)
    if covered != expected:
        errors.append(f"M7 obstruction covers {float(covered):.4f} um2, the block less its reserved tracks {float(expected):.4f} um2")
    by_x = sorted(box for _, box in m7)
    for index, box in enumerate(by_x):
        for other in by_x[index + 1:]:
            if other[0] >= box[2]:
                break
            if other[1] < box[3] and box[1] < other[3]:
                errors.append(f"M7 obstructions overlap at x {float(other[0])}, y {float(other[1])}")

    # pins reachable
    for number, layer, (x0, y0, x1, y1), _ in pins:
        for _, (a0, b0, a1, b1) in obstructions.get(layer, []):
            if a0 < x1 and x0 < a1 and b0 < y1 and y0 < b1:
                errors.append(f"line {number}: pin shape on {layer} lies under an obstruction")
                break

    # pins as placed
    if len(sys.argv) == 3:
        errors += compare_pins(path, pins, sys.argv[2])

    for error in errors[:20]:
        print(f"{path}: {error}")
    if errors:
        sys.exit(f"check_lef_tracks: FAIL, {len(errors)} errors in {path}")
    matched = ", as placed" if len(sys.argv) == 3 else ""
    print(f"check_lef_tracks: PASS, {len(centres)} reserved M7 tracks free, {len(m7)} M7 obstructions, {len(pins)} pin shapes clear{matched}")


if __name__ == "__main__":
    main()
