#!/usr/bin/env python3
"""DEF edits of the ECO route.

hold:   the scratch DEF, in which every net outside the changed list becomes a special net whose wiring is
        kept as fixed rectangles and vias, so that the router routes the changed nets alone.
splice: the patched DEF with the changed nets' wiring taken from the routed scratch DEF.
"""
import argparse
import re
import sys


def fail(message):
    sys.exit(f"cr1_def: {message}")


def sections(text):
    """Start and end line of each DEF section (VIAS, NETS, ...)."""
    lines = text.split("\n")
    found = {}
    for index, line in enumerate(lines):
        match = re.match(r"^(VIAS|NONDEFAULTRULES|COMPONENTS|PINS|SPECIALNETS|NETS) (\d+) ;", line)
        if match:
            found[match.group(1)] = [index, None, int(match.group(2))]
        match = re.match(r"^END (VIAS|NONDEFAULTRULES|COMPONENTS|PINS|SPECIALNETS|NETS)\s*$", line)
        if match:
            found[match.group(1)][1] = index
    return lines, found


def entries(lines, start, end):
    """Entries of a section as (name, list of lines)."""
    result = []
    current = None
    for line in lines[start + 1:end]:
        if current is None:
            if not line.strip():
                continue
            match = re.match(r"^\s*- (\S+)", line)
            if not match:
                fail(f"unparsed line at entry start: {line[:80]}")
            current = (match.group(1), [])
        current[1].append(line)
        if line.rstrip().endswith(";"):
            result.append(current)
            current = None
    if current is not None:
        fail(f"entry {current[0]} has no end")
    return result


def layer_widths(tech_lef):
    widths = {}
    layer = None
    for line in open(tech_lef):
        match = re.match(r"^LAYER (\S+)", line)
        if match:
            layer = match.group(1)
        match = re.match(r"^\s*WIDTH ([0-9.]+) ;", line)
        if match and layer and layer not in widths:
            widths[layer] = float(match.group(1))
        if re.match(r"^END (\S+)", line):
            layer = None
    return widths


def via_layers(lef_files, def_lines, def_sections):
    """Metal layers (bottom, top) of every LEF and DEF via."""
    vias = {}
    for lef in lef_files:
        via = None
        for line in open(lef):
            match = re.match(r"^VIA (\S+)", line)
            if match:
                via = match.group(1)
                vias[via] = []
            match = re.match(r"^\s*LAYER (M\d+) ;", line)
            if via and match:
                vias[via].append(match.group(1))
            if via and re.match(rf"^END {re.escape(via)}\b", line):
                via = None
    if "VIAS" in def_sections:
        start, end, _ = def_sections["VIAS"]
        for name, body in entries(def_lines, start, end):
            text = " ".join(body)
            layers = re.findall(r"\+ RECT (M\d+)", text)
            match = re.search(r"\+ LAYERS (M\d+) \S+ (M\d+)", text)
            if match:
                layers += [match.group(1), match.group(2)]
            vias[name] = layers
    return {name: sorted(set(layers), key=lambda layer: int(layer[1:])) for name, layers in vias.items()}


def net_shapes(name, body, widths, vias, units):
    """Rectangles (layer, x1, y1, x2, y2) and vias (layer, x, y, via) of a net's regular wiring."""
    text = " ".join(line.strip() for line in body)
    match = re.search(r"\+ (ROUTED|FIXED|COVER) ", text)
    if not match:
        return None, None, text
    head = text[:match.start()].rstrip()
    wiring = text[match.start():].rstrip().rstrip(";")
    extra = ""
    # Properties after the wiring (+ USE, + SOURCE, ...) stay with the net.
    tail = re.search(r"\s\+ (?!ROUTED|FIXED|COVER|NOSHIELD)[A-Z]+ .*$", wiring)
    if tail:
        extra = tail.group(0)
        wiring = wiring[:tail.start()]
    tokens = wiring.replace("(", " ( ").replace(")", " ) ").split()
    rects = []
    segments = []
    patches = []
    placed_vias = []
    index = 0
    layer = None
    point = None
    width = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("+", "NEW"):
            if token == "+":
                index += 1
                if tokens[index] not in ("ROUTED", "FIXED", "COVER"):
                    fail(f"net {name}: unsupported wiring {tokens[index]}")
            index += 1
            layer = tokens[index]
            width = round(widths[layer] * units)
            point = None
            index += 1
            continue
        if token in ("TAPER",):
            index += 1
            continue
        if token in ("TAPERRULE", "STYLE", "MASK"):
            fail(f"net {name}: {token} is not handled")
        if token == "(":
            values = []
            index += 1
            while tokens[index] != ")":
                values.append(tokens[index])
                index += 1
            index += 1
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else width // 2
            if point is not None:
                (x0, y0, e0) = point
                half = width // 2
                segments.append((layer, width, x0, y0, e0, x, y, extension))
                if x0 == x:
                    rects.append((layer, x - half, min(y0, y) - (e0 if y0 < y else extension),
                                  x + half, max(y0, y) + (extension if y0 < y else e0)))
                elif y0 == y:
                    rects.append((layer, min(x0, x) - (e0 if x0 < x else extension), y - half,
                                  max(x0, x) + (extension if x0 < x else e0), y + half))
                else:
                    fail(f"net {name}: diagonal segment")
            point = (x, y, extension)
            continue
        if token == "RECT":
            values = [int(value) for value in tokens[index + 2:index + 6]]
            if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                fail(f"net {name}: unparsed RECT")
            rects.append((layer, point[0] + values[0], point[1] + values[1], point[0] + values[2], point[1] + values[3]))
            patches.append(rects[-1])
            index += 7
            continue
        if token == "VIRTUAL":
            fail(f"net {name}: VIRTUAL is not handled")
        if token in vias:
            placed_vias.append((layer, point[0], point[1], token))
            metals = vias[token]
            if layer not in metals or len(metals) != 2:
                fail(f"net {name}: via {token} does not join {layer}")
            layer = metals[1] if metals[0] == layer else metals[0]
            width = round(widths[layer] * units)
            point = (point[0], point[1], width // 2)
            index += 1
            continue
        fail(f"net {name}: unparsed token {token}")
    net_shapes.segments = segments
    net_shapes.patches = patches
    return rects, placed_vias, head + extra


def new_cell_boxes(lines, found, start_cells, cell_lefs):
    """Boxes of the cells that are not in the start, filler aside."""
    sizes = {}
    for lef in cell_lefs:
        for match in re.finditer(r"MACRO (\S+).*?SIZE ([0-9.]+) BY ([0-9.]+)", open(lef).read(), re.S):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    start = set(open(start_cells).read().split("\n"))
    boxes = []
    for name, body in entries(lines, *found["COMPONENTS"][:2]):
        if name in start or name.startswith("CR1_FILL_"):
            continue
        match = re.search(r"^\s*- \S+ (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (\d+) (\d+) \)", " ".join(body))
        width, height = sizes[match.group(1)]
        x, y = int(match.group(2)), int(match.group(3))
        boxes.append((x, y, x + round(width * 1000), y + round(height * 1000)))
    return boxes


def marker_nets(report):
    nets = set()
    for line in open(report):
        if line.strip().startswith("srcs:"):
            nets.update(re.findall(r"net:(\S+)", line))
    return nets


def hold(arguments):
    text = open(arguments.patched).read()
    lines, found = sections(text)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    if units != 1000:
        fail(f"DEF units {units}, the cell sizes are read for 1000")
    widths = layer_widths(arguments.tech_lef)
    vias = via_layers([arguments.tech_lef], lines, found)
    changed = set(open(arguments.changed).read().split())

    # Start wires over new cells were legal over the filler there, but M2 over a new cell blocks access to
    # its pins, so those nets are routed again too. So are the start nets in a previous pass's markers.
    boxes = new_cell_boxes(lines, found, arguments.start_cells, arguments.cell_lef)
    released = set()
    start, end, _ = found["NETS"]
    for name, body in entries(lines, start, end):
        if name in changed:
            continue
        rects, _, _ = net_shapes(name, body, widths, vias, units)
        for layer, x1, y1, x2, y2 in rects or []:
            if layer == "M2" and any(x1 < b[2] and x2 > b[0] and y1 < b[3] and y2 > b[1] for b in boxes):
                released.add(name)
                break
    over_cells = len(released)
    for report in arguments.markers or []:
        released |= {name for name in marker_nets(report) if name not in changed}
    routed = changed | released
    open(arguments.routed_list, "w").write("\n".join(sorted(routed)) + "\n")
    print(f"cr1_def hold: {len(changed)} changed nets, {over_cells} start nets with M2 over new cells, "
          f"{len(released) - over_cells} more start nets from markers")

    kept = []
    special = []
    held = 0
    for name, body in entries(lines, start, end):
        if name in routed:
            # A changed net is routed afresh, so any wiring that it still has goes.
            _, _, head = net_shapes(name, body, widths, vias, units)
            kept.append(head.rstrip(";").rstrip() + " ;")
            continue
        rects, placed_vias, head = net_shapes(name, body, widths, vias, units)
        if rects is None:
            # Unrouted nets outside the change (single pins, constants) become special without wires.
            special.append(re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", head).rstrip(";").rstrip() + " ;")
            continue
        held += 1
        # A special net carries its widths in its wiring, so its non-default rule goes.
        head = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", head)
        parts = [head]
        # Segments stay paths of their width and end extensions, so that the router sees the same line
        # ends as in the signed-off wiring; the router's patches stay rectangles.
        for layer, width, x0, y0, e0, x1, y1, e1 in net_shapes.segments:
            parts.append(f"  + ROUTED {layer} {width} ( {x0} {y0} {e0} ) ( {x1} {y1} {e1} )")
        for layer, x1, y1, x2, y2 in net_shapes.patches:
            parts.append(f"  + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
        for layer, x, y, via in placed_vias:
            parts.append(f"  + ROUTED {layer} 0 ( {x} {y} ) {via}")
        special.append("\n".join(parts) + " ;")
    missing = routed - {name for name, _ in entries(lines, start, end)}
    if missing:
        fail(f"{len(missing)} changed nets are not in the patched DEF, first {sorted(missing)[0]}")
    s_start, s_end, s_count = found["SPECIALNETS"]
    output = lines[:s_start]
    output.append(f"SPECIALNETS {s_count + len(special)} ;")
    output += lines[s_start + 1:s_end]
    output += special
    output += lines[s_end:start]
    output.append(f"NETS {len(kept)} ;")
    output += kept
    output += lines[end:]
    open(arguments.output, "w").write("\n".join(output))
    print(f"cr1_def hold: {held} nets held as special wiring, {len(kept)} nets left to route")


def splice(arguments):
    patched_lines, patched = sections(open(arguments.patched).read())
    routed_lines, routed = sections(open(arguments.routed).read())
    changed = set(open(arguments.changed).read().split())
    routed_nets = {name: body for name, body in entries(routed_lines, *routed["NETS"][:2]) if name in changed}
    if set(routed_nets) != changed:
        fail(f"{len(changed - set(routed_nets))} changed nets are missing from the routed DEF")
    unrouted = [name for name, body in routed_nets.items()
                if "ROUTED" not in " ".join(body) and len(re.findall(r"\( \S+ \S+ \)", " ".join(body).split("+")[0])) > 1]
    # Vias that the router defined in the scratch session
    patched_vias = {name for name, _ in entries(patched_lines, *patched["VIAS"][:2])}
    new_vias = [body for name, body in entries(routed_lines, *routed["VIAS"][:2]) if name not in patched_vias]
    start, end, count = patched["NETS"]
    output = []
    for name, body in entries(patched_lines, start, end):
        output.append("\n".join(routed_nets[name] if name in changed else body))
    v_start, v_end, v_count = patched["VIAS"]
    result = patched_lines[:v_start] + [f"VIAS {v_count + len(new_vias)} ;"] + patched_lines[v_start + 1:v_end]
    for body in new_vias:
        result += body
    result += patched_lines[v_end:start] + [f"NETS {count} ;"] + output + patched_lines[end:]
    open(arguments.output, "w").write("\n".join(result))
    print(f"cr1_def splice: {len(routed_nets)} nets spliced, {len(new_vias)} new vias, {len(unrouted)} without wiring")
    if unrouted:
        fail(f"changed nets without wiring, first {unrouted[0]}")


def gcell_grid(text):
    """Gcell lines in x and y from the DEF's GCELLGRID statements."""
    grid = {"X": [], "Y": []}
    for axis, start, count, step in re.findall(r"^GCELLGRID (X|Y) (-?\d+) DO (\d+) STEP (\d+) ;", text, re.M):
        grid[axis] += [int(start) + index * int(step) for index in range(int(count))]
    if not grid["X"] or not grid["Y"]:
        fail("the DEF has no GCELLGRID")
    return sorted(set(grid["X"])), sorted(set(grid["Y"]))


def snap(lines, low, high):
    """The gcell span (from line to line) that covers low..high."""
    import bisect
    first = lines[max(0, bisect.bisect_right(lines, low) - 1)]
    index = bisect.bisect_left(lines, high)
    last = lines[min(index, len(lines) - 1)]
    if last <= high:
        last = high + 1
    return first, last


def guides(arguments):
    """Route guides of every routed net, drawn from its own wiring: each segment, patch and via (on both of
    its layers) widened to the gcells that it crosses, M1 taken to M2. The router then reroutes a net that
    it rips up inside the footprint of the net's signed-off wiring."""
    text = open(arguments.patched).read()
    lines, found = sections(text)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    widths = layer_widths(arguments.tech_lef)
    vias = via_layers([arguments.tech_lef], lines, found)
    xs, ys = gcell_grid(text)
    written = 0
    without = 0
    with open(arguments.output, "w") as output:
        for name, body in entries(lines, *found["NETS"][:2]):
            rects, placed_vias, _ = net_shapes(name, body, widths, vias, units)
            if not rects and not placed_vias:
                without += 1
                continue
            boxes = set()
            for layer, x1, y1, x2, y2 in rects:
                boxes.add(("M2" if layer == "M1" else layer, *snap(xs, x1, x2), *snap(ys, y1, y2)))
            for layer, x, y, via in placed_vias:
                for metal in vias[via]:
                    boxes.add(("M2" if metal == "M1" else metal, *snap(xs, x, x), *snap(ys, y, y)))
            output.write(name + "\n(\n")
            for layer, x1, x2, y1, y2 in sorted(boxes):
                output.write(f"{x1} {y1} {x2} {y2} {layer}\n")
            output.write(")\n")
            written += 1
    print(f"cr1_def guides: {written} nets with guides from their wiring, {without} nets without wiring")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["hold", "splice", "guides"])
    parser.add_argument("--patched", required=True)
    parser.add_argument("--changed")
    parser.add_argument("--output", required=True)
    parser.add_argument("--tech-lef")
    parser.add_argument("--routed")
    parser.add_argument("--start-cells")
    parser.add_argument("--cell-lef", action="append")
    parser.add_argument("--markers", action="append")
    parser.add_argument("--routed-list")
    arguments = parser.parse_args()
    {"hold": hold, "splice": splice, "guides": guides}[arguments.step](arguments)


if __name__ == "__main__":
    main()
