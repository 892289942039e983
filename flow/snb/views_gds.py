#!/usr/bin/env python3
# ============================================================================
# views_gds.py
# GDS of snb read back into KLayout
# ============================================================================

import argparse
import sys
from collections import Counter

import klayout.db as db


# Database orientation as rotation in quarter turns and mirroring at the
# x axis ahead of it, KLayout's form
ORIENTATIONS = {
    "R0": (0, False), "R90": (1, False), "R180": (2, False), "R270": (3, False),
    "MX": (0, True), "MXR90": (1, True), "MY": (2, True), "MYR90": (3, True),
}


def main():
    parser = argparse.ArgumentParser(description="Read back the hand-off GDS of snb")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--placements", required=True)
    parser.add_argument("--top", default="snb")
    parser.add_argument("--black-box", default="fakeregfile_")
    args = parser.parse_args()

    faults = []

    def fault(text):
        faults.append(text)
        print(f"READBACK FAIL {text}")

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"READBACK FAIL {args.gds}: {error}")
        print("views: readback snb.gds FAIL 1 faults")
        sys.exit(1)

    # One top cell, the block, on the die's outline
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        fault(f"top cells are {tops}, not {args.top} alone")
    top = layout.cell(args.top)
    if top is None:
        print("views: readback snb.gds FAIL no top cell")
        sys.exit(1)

    with open(args.outline) as stream:
        outline = [tuple(float(word) for word in line.split()) for line in stream if line.strip()]
    width = max(x for x, _ in outline)
    height = max(y for _, y in outline)
    box = top.dbbox()
    if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.right - width) > 1e-3 or abs(box.top - height) > 1e-3:
        fault(f"top cell spans {box}, the die 0,0 to {width},{height}")

    # Every instance of the database, fill and taps included, at its origin
    # and orientation. Via cells come from the routing and are only counted.
    # Positions are compared on a grid of 0.25 nm.
    def grid(value):
        return round(value * 4000)

    wanted = Counter()
    with open(args.placements) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if len(words) != 4 or words[3] not in ORIENTATIONS:
                print(f"READBACK FAIL {args.placements}:{number}: unparsed line {line.strip()!r}")
                print("views: readback snb.gds FAIL 1 faults")
                sys.exit(1)
            name, x, y, orientation = words
            wanted[(name, grid(float(x)), grid(float(y)), *ORIENTATIONS[orientation])] += 1
    if not wanted:
        fault(f"{args.placements} lists no instance")

    found = Counter()
    vias = 0
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA_"):
            vias += instance.size() if instance.is_regular_array() else 1
            continue
        for trans in instance.cell_inst.each_cplx_trans():
            if not trans.is_ortho() or abs(trans.mag - 1.0) > 1e-9:
                fault(f"{name} is placed with {trans}, not at an orthogonal unit transformation")
                continue
            x = trans.disp.x * layout.dbu
            y = trans.disp.y * layout.dbu
            found[(name, grid(x), grid(y), int(round(trans.angle)) // 90, trans.is_mirror())] += 1

    expected = Counter()
    placed = Counter()
    for key, number in wanted.items():
        expected[key[0]] += number
    for key, number in found.items():
        placed[key[0]] += number
    for name in sorted(set(expected) | set(placed)):
        if expected[name] != placed[name]:
            fault(f"{name}: {placed[name]} instances in the GDS, {expected[name]} in the database")

    def where(key):
        name, x, y, rotation, mirror = key
        return f"{name} at ({x / 4000:.4f}, {y / 4000:.4f}) R{90 * rotation}{' mirrored' if mirror else ''}"

    missing = wanted - found
    extra = found - wanted
    if missing:
        examples = ", ".join(where(key) for key in sorted(missing)[:3])
        fault(f"{sum(missing.values())} instances of the database have no GDS instance at their place "
              f"and orientation, for example {examples}")
    if extra:
        examples = ", ".join(where(key) for key in sorted(extra)[:3])
        fault(f"{sum(extra.values())} GDS instances are at no place of the database, for example {examples}")

    black_boxes = 0
    for name in placed:
        cell = layout.cell(name)
        if cell.is_empty() or cell.bbox().empty():
            if name.startswith(args.black_box):
                black_boxes += placed[name]
            else:
                fault(f"{name} has no layout")

    fill = sum(number for name, number in placed.items() if name.startswith("FILLER"))
    print(f"FIGURE readback_gds_instances {sum(placed.values())}")
    print(f"FIGURE readback_gds_misplaced {sum(missing.values())}")
    print(f"FIGURE readback_gds_fill {fill}")
    print(f"FIGURE readback_gds_black_boxes {black_boxes}")
    print(f"FIGURE readback_gds_vias {vias}")
    if fill == 0:
        fault("no filler cell in the GDS")
    if vias == 0:
        fault("no via in the GDS")
    if faults:
        print(f"views: readback snb.gds FAIL {len(faults)} faults")
        sys.exit(1)
    print(f"views: readback snb.gds PASS {sum(placed.values())} instances at their places, {fill} fill, "
          f"{black_boxes} register files without layout")


if __name__ == "__main__":
    main()
