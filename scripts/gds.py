#!/usr/bin/env python3
# ============================================================================
# gds.py
# Stream the routed DEF of snb to GDS
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
VT_FLAVOURS = ["L", "R", "SL"]
SRAMS = ["fakeregfile_128x64", "fakeregfile_64x64", "fakeregfile_32x46"]
METALS = {f"M{n}": (19 if n == 1 else 20 if n == 2 else 10 * n) for n in range(1, 10)}
DRAWN, PIN = 0, 251


def lef_files():
    lef_dir = os.path.join(PLATFORM, "lef")
    files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    files += [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in VT_FLAVOURS]
    files += [os.path.join(lef_dir, f"{sram}.lef") for sram in SRAMS]
    return files


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="snb")
    parser.add_argument("--allow-empty", default=r"fakeregfile_.*")
    args = parser.parse_args()

    # Technology
    # The layer map's LEF paths are taken from the DEF's folder, so each LEF
    # is named relative to it. Named from elsewhere, KLayout drops every via
    # of the DEF with a warning only.
    tech = db.Technology()
    tech.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
    options = tech.load_layout_options
    # Absolute paths: KLayout 0.30.12 no longer resolves them from the DEF's
    # folder, and a macro without its LEF is placed without its height, so
    # every flipped row lands one row low.
    missing = [path for path in lef_files() if not os.path.isfile(path)]
    if missing:
        sys.exit(f"gds: missing LEF {', '.join(missing)}")
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files()]
    options.lefdef_config.read_lef_with_def = False

    # DEF, then the cells' own layout
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: {args.def_file} has no cell {args.top}")
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for vt in VT_FLAVOURS:
        layout.read(os.path.join(PLATFORM, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

    # Top cell and what it uses
    out = db.Layout()
    out.dbu = layout.dbu
    out_top = out.create_cell(args.top)
    out_top.copy_tree(top)

    errors = 0
    allowed = re.compile(args.allow_empty)

    # A cell flipped by FS must sit in its own row, which needs its LEF size
    with open(args.def_file) as def_text:
        units = 1000
        flipped = None
        for line in def_text:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) FS", line)
            if match:
                flipped = match.groups()
                break
    if flipped is None:
        sys.exit(f"gds: no FS cell found in {args.def_file}")
    name, master, x, y = flipped[0], flipped[1], int(flipped[2]) / units, int(flipped[3]) / units
    bottoms = [inst.dbbox().bottom for inst in out_top.each_inst()
               if inst.cell.name == master and abs(inst.dbbox().left - x) < 0.06]
    if not any(abs(bottom - y) < 0.06 for bottom in bottoms):
        print(f"gds: ERROR {name} ({master}, FS) is not in its row at {x} {y} um; were the LEF files read?")
        errors += 1
    for cell in out.each_cell():
        if cell.cell_index() != out_top.cell_index() and cell.is_empty():
            if allowed.fullmatch(cell.name):
                print(f"gds: {cell.name} has no layout and stays a black box")
            else:
                print(f"gds: ERROR {cell.name} has no layout")
                errors += 1
        if cell.cell_index() != out_top.cell_index() and cell.parent_cells() == 0:
            print(f"gds: ERROR orphan cell {cell.name}")
            errors += 1

    # Pins
    # The DRC deck reads metal on datatype 0 only, so each pin shape of the
    # top cell is copied there from the pin datatype.
    for name, number in METALS.items():
        pin_layer = out.find_layer(number, PIN)
        if pin_layer is None:
            continue
        drawn_layer = out.layer(number, DRAWN)
        out_top.shapes(drawn_layer).insert(out_top.shapes(pin_layer))

    # Vias
    # A DEF with routing always yields via cells. None at all means the LEF
    # paths were wrong.
    vias = [cell.name for cell in out.each_cell() if cell.name.startswith("VIA_")]
    wires = sum(out_top.shapes(out.layer(number, DRAWN)).size() for number in METALS.values())
    print(f"gds: {len(vias)} via cells, {wires} top-level metal shapes")
    if not vias:
        print("gds: ERROR no via reached the GDS")
        errors += 1

    if errors:
        sys.exit(f"gds: {errors} errors, {args.out} not written")
    out.write(args.out)
    print(f"gds: wrote {args.out}")


if __name__ == "__main__":
    main()
