#!/usr/bin/env python3
"""The flow's DRC deck over the change's window: a clip of the start's and of the result's GDS, and the
markers of the result that the start does not have. The released layout breaks some of the deck's rules
everywhere, as every block of the flow does; a new marker counts only in a rule that the start's clip keeps."""
import argparse
import sys
import xml.etree.ElementTree as tree

import klayout.db as db


def fail(message):
    sys.exit(f"metal deck: {message}")


def clip(arguments):
    layout = db.Layout()
    layout.read(arguments.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{arguments.gds} has {len(tops)} top cells")
    x1, y1, x2, y2 = (float(value) / 1000 for value in open(arguments.window).read().split())
    grow = arguments.grow
    box = db.DBox(x1 - grow, y1 - grow, x2 + grow, y2 + grow).to_itype(layout.dbu)
    cut = layout.clip(tops[0].cell_index(), box)
    options = db.SaveLayoutOptions()
    options.select_cell(cut)
    layout.write(arguments.output, options)
    print(f"metal deck: {arguments.gds} clipped to {box.to_dtype(layout.dbu)} um")


def markers(report):
    root = tree.parse(report).getroot()
    items = root.find("items")
    if items is None:
        fail(f"{report} has no items section")
    found = []
    for item in items.findall("item"):
        category = item.findtext("category", "").strip("'")
        values = tuple(sorted(value.text or "" for value in item.iter("value")))
        if not category or not values:
            fail(f"{report}: an item without category or place")
        found.append((category, values))
    return found


def compare(arguments):
    start = markers(arguments.start)
    result = markers(arguments.result)
    broken = {category for category, _ in start}
    known = set(start)
    new = [marker for marker in set(result) if marker not in known]
    counted = 0
    for category, values in sorted(new):
        name = category.strip() or "(unnamed)"
        if category in broken:
            print(f"metal deck: new in {name}, which the start's clip breaks too, not counted: {' '.join(values)}")
            continue
        print(f"metal deck: new {name}: {' '.join(values)}")
        counted += 1
    print(f"metal deck: {len(set(start))} markers in the start's clip in {len(broken)} rules, "
          f"{len(set(result))} in the result's; {len(new)} new, {counted} in rules that the start keeps")
    if counted:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    cut = commands.add_parser("clip")
    cut.add_argument("--gds", required=True)
    cut.add_argument("--window", required=True, help="the window in database units")
    cut.add_argument("--grow", type=float, default=2.0, help="um around the window")
    cut.add_argument("--output", required=True)
    check = commands.add_parser("compare")
    check.add_argument("--start", required=True)
    check.add_argument("--result", required=True)
    arguments = parser.parse_args()
    clip(arguments) if arguments.command == "clip" else compare(arguments)


if __name__ == "__main__":
    main()
