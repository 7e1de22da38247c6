#!/usr/bin/env python3
# routing obstructions of the hand-off LEF
# usage: lef_obstructions.py TECH_LEF RAW_LEF OUT_LEF
# write_abstract_lef covers each occupied layer with one rectangle, pins and reserved tracks included.
# Each pin is cut out one pitch wide all round, so that the top level's router can reach it, and the
# reserved M7 tracks are cut out 0.048 um either side of their centre lines, leaving M7 as stripes.

import re
import sys

RESERVED_LAYER = "M7"
RESERVED_FIRST = 16
RESERVED_PITCH = 192
RESERVED_CLEARANCE = 48


def fail(message):
    sys.exit(f"lef_obstructions: {message}")


def routing_pitches(tech_lef):
    pitches = {}
    layer = None
    routing = False
    for line in open(tech_lef):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer, routing = words[1], False
        elif layer and words[0] == "TYPE":
            routing = words[1] == "ROUTING"
        elif layer and routing and words[0] == "PITCH" and layer not in pitches:
            pitches[layer] = max(float(word) for word in words[1:] if word != ";")
        elif layer and words[:2] == ["END", layer]:
            layer = None
    return pitches


def to_dbu(text, dbu):
    return round(float(text) * dbu)


def microns(value, dbu):
    digits = len(str(dbu)) - 1
    return f"{value / dbu:.{digits}f}".rstrip("0").rstrip(".")


def subtract(bases, holes):
    """Rectangles covering the union of bases less the union of holes, as (x0, y0, x1, y1) in dbu."""
    ys = sorted({y for box in bases + holes for y in (box[1], box[3])})
    slabs = []
    for y0, y1 in zip(ys, ys[1:]):
        inside = lambda box: box[1] <= y0 and box[3] >= y1
        spans = merge([(box[0], box[2]) for box in bases if inside(box)])
        for hole in (box for box in holes if inside(box)):
            spans = [piece for span in spans for piece in cut(span, hole[0], hole[2])]
        if slabs and slabs[-1][1] == y0 and slabs[-1][2] == spans:
            slabs[-1][1] = y1
        else:
            slabs.append([y0, y1, spans])
    return [(x0, y0, x1, y1) for y0, y1, spans in slabs for x0, x1 in spans]


def merge(spans):
    merged = []
    for x0, x1 in sorted(spans):
        if merged and x0 <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], x1))
        else:
            merged.append((x0, x1))
    return merged


def cut(span, x0, x1):
    pieces = []
    if x0 > span[0]:
        pieces.append((span[0], min(span[1], x0)))
    if x1 < span[1]:
        pieces.append((max(span[0], x1), span[1]))
    return [piece for piece in pieces if piece[1] > piece[0]]


def main():
    if len(sys.argv) != 4:
        fail("usage: lef_obstructions.py TECH_LEF RAW_LEF OUT_LEF")
    tech_lef, raw_lef, out_lef = sys.argv[1:]
    pitches = routing_pitches(tech_lef)
    if RESERVED_LAYER not in pitches:
        fail(f"{tech_lef} has no pitch for {RESERVED_LAYER}")
    text = open(raw_lef).read()

    units = re.search(r"DATABASE MICRONS (\d+)", text)
    if not units:
        fail(f"{raw_lef} has no DATABASE MICRONS")
    dbu = int(units.group(1))
    scale = dbu / 1000
    if re.search(r"^\s*ORIGIN\s+(?!0 0 ;)", text, re.M):
        fail(f"{raw_lef} has an origin other than 0 0")
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text)
    if not size:
        fail(f"{raw_lef} has no SIZE")
    width = to_dbu(size.group(1), dbu)

    # pins by layer
    pins = {}
    for block in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        layer = None
        for line in block.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                pins.setdefault(layer, []).append(tuple(to_dbu(word, dbu) for word in words[1:5]))

    # obstructions as written
    obs = re.search(r"^(\s*)OBS\n(.*?)^\s*END\n", text, re.M | re.S)
    if not obs:
        fail(f"{raw_lef} has no OBS section")
    indent = obs.group(1)
    layers = []
    shapes = {}
    layer = None
    for line in obs.group(2).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            layers.append(layer)
            shapes[layer] = []
        elif words[:1] == ["RECT"]:
            shapes[layer].append(tuple(to_dbu(word, dbu) for word in words[1:5]))
        elif words:
            fail(f"unexpected line in OBS: {line.strip()}")
    if RESERVED_LAYER not in shapes:
        fail(f"{raw_lef} has no {RESERVED_LAYER} obstruction")

    # reserved tracks, every one whose keep-out reaches into the block
    first = round(RESERVED_FIRST * scale)
    pitch = round(RESERVED_PITCH * scale)
    clearance = round(RESERVED_CLEARANCE * scale)
    gaps = []
    centre = first
    while centre - clearance < width:
        gaps.append((centre - clearance, centre + clearance))
        centre += pitch

    lines = [f"{indent}OBS"]
    counts = {}
    for layer in layers:
        rects = shapes[layer]
        if layer in pitches:
            bloat = round(pitches[layer] * dbu)
            holes = [(x0 - bloat, y0 - bloat, x1 + bloat, y1 + bloat) for x0, y0, x1, y1 in pins.get(layer, [])]
            if layer == RESERVED_LAYER:
                bottom = min(box[1] for box in rects)
                top = max(box[3] for box in rects)
                holes += [(x0, bottom, x1, top) for x0, x1 in gaps]
            rects = subtract(rects, holes)
        counts[layer] = len(rects)
        lines.append(f"{indent}  LAYER {layer} ;")
        for box in rects:
            lines.append(f"{indent}   RECT " + " ".join(microns(value, dbu) for value in box) + " ;")
    lines.append(f"{indent}END\n")

    with open(out_lef, "w") as out:
        out.write(text[:obs.start()] + "\n".join(lines) + text[obs.end():])
    print(f"lef_obstructions: {len(gaps)} reserved {RESERVED_LAYER} tracks cut out, "
          f"{sum(len(rects) for rects in pins.values())} pins cut out; rectangles by layer: "
          + ", ".join(f"{layer} {count}" for layer, count in counts.items()))


if __name__ == "__main__":
    main()
