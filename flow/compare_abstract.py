#!/usr/bin/env python3
"""Compares a layout's abstract with a released one: die area, rows, macro places and every pin's shapes
and place.

    compare_abstract.py RELEASED.def LAYOUT.def

Both DEFs are read as text: the DIEAREA statement, the ROW statements, the statements of the macros
(fakeram and fakeregfile masters) in COMPONENTS and each pin's statement in PINS (its net, direction, use,
layers, shapes and placement), which must be equal. Exit 1 with the differences
listed; exit 0 with a one-line summary.
"""
import re
import sys


def read(path):
    die, rows, pins, macros = None, set(), {}, set()
    text = open(path).read()
    statement = re.compile(r"^\s*(DIEAREA|ROW)\b[^;]*;", re.M)
    for match in statement.finditer(text):
        words = " ".join(match.group(0).split())
        if match.group(1) == "DIEAREA":
            die = words
        else:
            rows.add(words)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if components is None:
        sys.exit(f"abstract: {path} lacks COMPONENTS")
    for statement in components.group(1).split(";"):
        words = statement.split()
        if len(words) > 2 and words[2].startswith("fake"):
            macros.add(" ".join(words))
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if die is None or not rows or section is None:
        sys.exit(f"abstract: {path} lacks DIEAREA, ROW or PINS")
    for pin in section.group(1).split(";"):
        words = " ".join(pin.split())
        if not words:
            continue
        if not words.startswith("- "):
            sys.exit(f"abstract: unparsed pin statement in {path}: {words[:80]}")
        pins[words.split()[1]] = words
    if len(macros) != 9:
        sys.exit(f"abstract: {path} holds {len(macros)} macros, not 9")
    return die, rows, pins, macros


released, layout = read(sys.argv[1]), read(sys.argv[2])
problems = []
if released[0] != layout[0]:
    problems.append(f"die: {layout[0]} against {released[0]}")
if released[1] != layout[1]:
    problems.append(f"rows: {len(layout[1] - released[1])} new or changed, {len(released[1] - layout[1])} missing")
for macro in sorted(layout[3] ^ released[3]):
    problems.append(f"macro {macro} {'new' if macro in layout[3] else 'missing'}")
for name in sorted(set(released[2]) | set(layout[2])):
    if released[2].get(name) != layout[2].get(name):
        problems.append(f"pin {name}: {layout[2].get(name, 'missing')} against {released[2].get(name, 'missing')}")
if problems:
    print("\n".join(problems[:20]))
    print(f"abstract: {len(problems)} differences from {sys.argv[1]}")
    sys.exit(1)
print(f"abstract: die, {len(layout[1])} rows, {len(layout[3])} macros and {len(layout[2])} pins equal to {sys.argv[1]}")
