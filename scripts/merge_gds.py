#!/usr/bin/env python3
# GDS merge

import argparse
import re
import sys

import klayout.db as db

PIN_DATATYPE = 251
COPY_DATATYPE = 20


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    names.add(words[1])
    return names


def gds_libraries(paths):
    libraries = {}
    for path in paths:
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            libraries.setdefault(cell.name, (library, cell.cell_index()))
    return libraries


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF with the layouts of its cells.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="regular expression of masters that may have no layout")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Read the DEF with the platform's layer map
    print(f"merge_gds: reading {args.def_file}")
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"merge_gds: top cell {top.name}, {top.child_instances()} instances")

    # Replace each master's LEF view by its own layout
    masters = lef_macros(args.lef[1:])
    libraries = gds_libraries(args.gds)
    allow_empty = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    emptied = []
    filled = 0
    for cell in list(layout.each_cell()):
        if cell.name not in masters:
            continue
        cell.clear()
        if cell.name in libraries:
            library, index = libraries[cell.name]
            cell.copy_tree(library.cell(index))
            filled += 1
        elif allow_empty and allow_empty.fullmatch(cell.name):
            emptied.append(cell.name)
        else:
            missing.append(cell.name)
    if missing:
        print(f"merge_gds: no layout for {', '.join(sorted(missing))}", file=sys.stderr)
        return 1
    print(f"merge_gds: {filled} masters take their layout from {len(args.gds)} GDS files")
    if emptied:
        print(f"merge_gds: left empty as allowed: {', '.join(sorted(emptied))}")

    # Copy the top-level pin shapes to datatype 20
    copied = 0
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        target = layout.layer(info.layer, COPY_DATATYPE)
        shapes = top.shapes(index)
        top.shapes(target).insert(shapes)
        copied += shapes.size()
    print(f"merge_gds: {copied} pin shapes copied to datatype {COPY_DATATYPE}")

    layout.write(args.output)
    print(f"merge_gds: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
