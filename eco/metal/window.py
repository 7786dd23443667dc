#!/usr/bin/env python3
"""DEF work of the metal-only route: the scratch DEF of a window around the routed nets, and the parser of
their wiring that the splice reads back."""
import argparse
import re
import sys

SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")
KNOWN = SECTIONS + ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                    "GCELLGRID", "END")


def fail(message):
    sys.exit(f"metal window: {message}")


# DEF SECTIONS
def sections(lines, extra=()):
    found = {}
    for index, line in enumerate(lines):
        match = re.match(r"^(\w+)", line)
        if not match:
            continue
        word = match.group(1)
        if word not in KNOWN + extra:
            fail(f"line {index + 1}: section {word} is not handled")
        match = re.match(r"^(%s) (\d+) ;" % "|".join(SECTIONS), line)
        if match:
            found[match.group(1)] = [index, None, int(match.group(2))]
        match = re.match(r"^END (%s)\s*$" % "|".join(SECTIONS), line)
        if match:
            found[match.group(1)][1] = index
    for name in ("COMPONENTS", "SPECIALNETS", "NETS"):
        if name not in found or found[name][1] is None:
            fail(f"the DEF has no complete {name} section")
    return found


def entries(lines, section):
    start, end, _ = section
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


# LEF FACTS
def layer_widths(tech_lef):
    widths = {}
    layer = None
    for line in open(tech_lef):
        match = re.match(r"^LAYER (\S+)", line)
        if match:
            layer = match.group(1)
        match = re.match(r"^\s*WIDTH ([0-9.]+) ;", line)
        if match and layer and layer not in widths:
            widths[layer] = round(float(match.group(1)) * 1000)
        if re.match(r"^END (\S+)", line):
            layer = None
    return widths


def lef_via_layers(lef_files):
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
    return vias


def def_vias(lines, found):
    """Each DEF via: its metal layers and, for a via of a via rule, its cut array."""
    vias = {}
    if "VIAS" not in found:
        return vias
    for name, body in entries(lines, found["VIAS"]):
        text = " ".join(body)
        layers = re.findall(r"\+ RECT (M\d+)", text)
        rule = re.search(r"\+ LAYERS (M\d+) \S+ (M\d+)", text)
        array = None
        if rule:
            layers += [rule.group(1), rule.group(2)]
            numbers = {}
            for key in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL"):
                match = re.search(rf"\+ {key} ((?:-?\d+\s*)+)", text)
                if not match:
                    fail(f"via {name} has no {key}")
                numbers[key] = [int(value) for value in match.group(1).split()]
            if re.search(r"\+ (ORIGIN|OFFSET|PATTERN)", text):
                fail(f"via {name}: ORIGIN, OFFSET and PATTERN are not handled")
            array = numbers
        vias[name] = {"layers": sorted(set(layers), key=lambda layer: int(layer[1:])), "array": array,
                      "text": text.strip()}
    return vias


def cell_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        for match in re.finditer(r"^MACRO (\S+)\s*$.*?^\s*SIZE ([0-9.]+) BY ([0-9.]+)", open(lef).read(), re.S | re.M):
            sizes[match.group(1)] = (round(float(match.group(2)) * 1000), round(float(match.group(3)) * 1000))
    return sizes


# WIRING
def tokens(text):
    return text.replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()


def parse_wiring(name, text):
    """Paths of a regular net's wiring: each a dict of layer, taper flag and steps, where a step is
    ('point', x, y, extension or None), ('via', name) or ('rect', dx1, dy1, dx2, dy2)."""
    words = tokens(text)
    paths = []
    index = 0
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words) and words[index + 1] in ("ROUTED", "FIXED", "COVER"):
            index += 2
        elif word == "NEW":
            index += 1
        elif word == "+":
            # A property after the wiring (+ USE, + SOURCE, ...) ends it.
            break
        else:
            fail(f"net {name}: unparsed wiring at {word}")
        path = {"layer": words[index], "taper": False, "steps": []}
        index += 1
        point = None
        while index < len(words) and words[index] not in ("NEW", "+"):
            word = words[index]
            if word == "TAPER":
                path["taper"] = True
                index += 1
            elif word in ("TAPERRULE", "STYLE", "MASK", "VIRTUAL"):
                fail(f"net {name}: {word} is not handled")
            elif word == "(":
                values = []
                index += 1
                while words[index] != ")":
                    values.append(words[index])
                    index += 1
                index += 1
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                point = (x, y)
                path["steps"].append(("point", x, y, extension))
            elif word == "RECT":
                if words[index + 1] != "(" or words[index + 6] != ")":
                    fail(f"net {name}: unparsed RECT")
                path["steps"].append(("rect",) + tuple(int(value) for value in words[index + 2:index + 6]))
                index += 7
            else:
                path["steps"].append(("via", word))
                index += 1
        paths.append(path)
    return paths


def wiring_text(body):
    """The wiring part of a NETS entry: from its first + ROUTED, FIXED or COVER to the end."""
    text = " ".join(line.strip() for line in body)
    match = re.search(r"\+ (ROUTED|FIXED|COVER) ", text)
    if not match:
        return text, ""
    return text[:match.start()], text[match.start():]


def path_shapes(name, paths, widths, vias):
    """Rectangles (layer, x1, y1, x2, y2) and vias (x, y, name) of parsed paths, default widths."""
    rects = []
    placed = []
    for path in paths:
        layer = path["layer"]
        previous = None
        for step in path["steps"]:
            if step[0] == "point":
                _, x, y, extension = step
                width = widths[layer]
                extension = width // 2 if extension is None else extension
                if previous is not None:
                    x0, y0, e0 = previous
                    half = width // 2
                    if x0 == x:
                        low, high = (y0, y) if y0 <= y else (y, y0)
                        e_low, e_high = (e0, extension) if y0 <= y else (extension, e0)
                        rects.append((layer, x - half, low - e_low, x + half, high + e_high))
                    elif y0 == y:
                        low, high = (x0, x) if x0 <= x else (x, x0)
                        e_low, e_high = (e0, extension) if x0 <= x else (extension, e0)
                        rects.append((layer, low - e_low, y - half, high + e_high, y + half))
                    else:
                        fail(f"net {name}: diagonal segment")
                previous = (x, y, extension)
            elif step[0] == "rect":
                x, y = previous[0], previous[1]
                rects.append((layer, x + step[1], y + step[2], x + step[3], y + step[4]))
            else:
                via = step[1]
                if via not in vias:
                    fail(f"net {name}: unknown via {via}")
                metals = vias[via]["layers"]
                if layer not in metals or len(metals) != 2:
                    fail(f"net {name}: via {via} does not join {layer}")
                placed.append((previous[0], previous[1], via))
                layer = metals[1] if metals[0] == layer else metals[0]
                previous = (previous[0], previous[1], widths[layer] // 2)
    return rects, placed


# GEOMETRY
def overlaps(box, window):
    return box[0] < window[2] and box[2] > window[0] and box[1] < window[3] and box[3] > window[1]


def clip(box, window):
    return (max(box[0], window[0]), max(box[1], window[1]), min(box[2], window[2]), min(box[3], window[3]))


def inside(x, y, window):
    return window[0] <= x <= window[2] and window[1] <= y <= window[3]


def component_box(entry, sizes):
    text = " ".join(entry)
    match = re.search(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
    if not match:
        return None
    name, master, x, y, orient = match.group(1), match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)
    if master not in sizes:
        fail(f"component {name}: no LEF size for {master}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return name, (x, y, x + width, y + height)


def connections(head):
    """(component, pin) pairs of a net entry's head; PIN for block pins."""
    return re.findall(r"\( (\S+) (\S+) \)", head)


def via_cut_range(count, size, space):
    """Centre offsets of a row or column of cuts, from the via's origin."""
    total = count * size + (count - 1) * space
    return [-total / 2 + size / 2 + index * (size + space) for index in range(count)]


def clip_via(name, definition, x, y, window, new_vias):
    """A via of a via rule cut down to the cuts that lie in the window: the name of the smaller via and its
    new origin, or None."""
    array = definition["array"]
    rows, columns = array["ROWCOL"]
    size_x, size_y = array["CUTSIZE"]
    space_x, space_y = array["CUTSPACING"]
    xs = [x + offset for offset in via_cut_range(columns, size_x, space_x)]
    ys = [y + offset for offset in via_cut_range(rows, size_y, space_y)]
    keep_x = [value for value in xs if window[0] <= value - size_x / 2 and value + size_x / 2 <= window[2]]
    keep_y = [value for value in ys if window[1] <= value - size_y / 2 and value + size_y / 2 <= window[3]]
    if not keep_x or not keep_y:
        return None
    if len(keep_x) == columns and len(keep_y) == rows:
        return name, x, y
    new_name = f"{name}_window_{len(keep_y)}_{len(keep_x)}"
    if new_name not in new_vias:
        text = re.sub(r"\+ ROWCOL \d+ \d+", f"+ ROWCOL {len(keep_y)} {len(keep_x)}", definition["text"])
        new_vias[new_name] = re.sub(r"^- \S+", f"- {new_name}", text)
    center_x = (keep_x[0] + keep_x[-1]) / 2
    center_y = (keep_y[0] + keep_y[-1]) / 2
    if center_x != int(center_x) or center_y != int(center_y):
        fail(f"via {name} at {x} {y}: the window's cuts have no whole centre")
    return new_name, int(center_x), int(center_y)


# SPECIAL WIRING OF THE SUPPLY NETS
def clip_special(name, body, window, vias, new_vias):
    """The supply net's wiring in the window: stripes and rails cut at its edge, vias inside it (a via
    array along a rail cut down to the cuts inside)."""
    head_text, wiring = wiring_text(body)
    words = tokens(wiring)
    kept = []
    index = 0
    while index < len(words):
        if words[index] == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER"):
            index += 2
        elif words[index] == "NEW":
            index += 1
        else:
            fail(f"special net {name}: unparsed wiring at {words[index]}")
        layer, width = words[index], int(words[index + 1])
        index += 2
        shape = ""
        if words[index:index + 2] == ["+", "SHAPE"]:
            shape = f" + SHAPE {words[index + 2]}"
            index += 3
        points = []
        via = None
        while index < len(words) and words[index] not in ("NEW", "+"):
            if words[index] == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                if len(values) != 2:
                    fail(f"special net {name}: point extensions are not handled")
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                points.append((x, y))
                index = end + 1
            elif words[index] == "DO":
                fail(f"special net {name}: via arrays (DO) are not handled")
            else:
                via = words[index]
                index += 1
        if via is not None:
            if len(points) != 1:
                fail(f"special net {name}: a via after {len(points)} points")
            x, y = points[0]
            definition = vias.get(via)
            if definition and definition["array"]:
                placed = clip_via(via, definition, x, y, window, new_vias)
                if placed:
                    kept.append(f"NEW {layer} 0{shape} ( {placed[1]} {placed[2]} ) {placed[0]}")
            elif inside(x, y, window):
                kept.append(f"NEW {layer} 0{shape} ( {x} {y} ) {via}")
            continue
        if len(points) != 2:
            fail(f"special net {name}: a path of {len(points)} points")
        (x0, y0), (x1, y1) = points
        half = width // 2
        if x0 == x1:
            box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
        elif y0 == y1:
            box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
        else:
            fail(f"special net {name}: diagonal path")
        if not overlaps(box, window):
            continue
        if x0 == x1:
            y0, y1 = max(min(y0, y1), window[1]), min(max(y0, y1), window[3])
        else:
            x0, x1 = max(min(x0, x1), window[0]), min(max(x0, x1), window[2])
        kept.append(f"NEW {layer} {width}{shape} ( {x0} {y0} ) ( {x1} {y1} )")
    if not kept:
        return None
    kept[0] = "+ ROUTED" + kept[0][3:]
    use = re.search(r"\+ USE (\S+)", head_text)
    return f"    - {name} ( * {name} ) + USE {use.group(1) if use else 'POWER'}\n      " + "\n      ".join(kept) + " ;"


# CROP
def crop(arguments):
    text = open(arguments.patched).read()
    lines = text.split("\n")
    found = sections(lines)
    if int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1)) != 1000:
        fail("the DEF's units are not 1000 a micron")
    widths = layer_widths(arguments.tech_lef)
    vias = {name: {"layers": layers, "array": None, "text": ""}
            for name, layers in lef_via_layers([arguments.tech_lef]).items()}
    vias.update(def_vias(lines, found))
    sizes = cell_sizes(arguments.cell_lef)
    routed = set()
    for listing in arguments.routed:
        routed |= set(open(listing).read().split())
    if not routed:
        fail("no net to route")

    components = {}
    component_lines = {}
    for name, body in entries(lines, found["COMPONENTS"]):
        placed = component_box(body, sizes)
        if placed:
            components[name] = placed[1]
            component_lines[name] = body
    pins = {}
    pin_lines = {}
    if "PINS" in found:
        for name, body in entries(lines, found["PINS"]):
            match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", " ".join(body))
            if match:
                pins[name] = (int(match.group(1)), int(match.group(2)))
                pin_lines[name] = body

    # WINDOW
    # The box of every cell and block pin on a routed net, widened by the margin
    nets = entries(lines, found["NETS"])
    xs, ys = [], []
    for name, body in nets:
        if name not in routed:
            continue
        head, wiring = wiring_text(body)
        for component, pin in connections(head):
            if component == "PIN":
                xs.append(pins[pin][0])
                ys.append(pins[pin][1])
            else:
                box = components[component]
                xs += [box[0], box[2]]
                ys += [box[1], box[3]]
    missing = routed - {name for name, _ in nets}
    if missing:
        fail(f"{len(missing)} routed nets are not in the DEF, first {sorted(missing)[0]}")
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    margin = round(arguments.margin * 1000)
    window = (max(die[0], min(xs) - margin), max(die[1], min(ys) - margin),
              min(die[2], max(xs) + margin), min(die[3], max(ys) + margin))

    # The router takes no pin outside the die, so the window grows to the cells across its edge. The band that
    # it gains is closed to routing on every layer, since the cells beyond it are left out.
    inner = window
    kept_components = {name for name, box in components.items() if overlaps(box, window)}
    touching = [components[name] for name in kept_components]
    window = (max(die[0], min([window[0]] + [box[0] for box in touching])),
              max(die[1], min([window[1]] + [box[1] for box in touching])),
              min(die[2], max([window[2]] + [box[2] for box in touching])),
              min(die[3], max([window[3]] + [box[3] for box in touching])))
    band = [(window[0], window[1], inner[0], window[3]), (inner[2], window[1], window[2], window[3]),
            (inner[0], window[1], inner[2], inner[1]), (inner[0], inner[3], inner[2], window[3])]
    band = [box for box in band if box[0] < box[2] and box[1] < box[3]]

    # HEADER, ROWS AND TRACKS
    output = []
    first = min(found[name][0] for name in found)
    for line in lines[:first]:
        if line.startswith("DIEAREA"):
            output.append(f"DIEAREA ( {window[0]} {window[1]} ) ( {window[2]} {window[3]} ) ;")
        elif line.startswith("ROW "):
            match = re.match(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;", line)
            if not match:
                fail(f"unparsed row: {line}")
            row, site, x, y, orient, count, step = match.groups()
            x, y, count, step = int(x), int(y), int(count), int(step)
            if not window[1] <= y < window[3]:
                continue
            low = max(0, -(-(window[0] - x) // step))
            high = min(count, (window[2] - x) // step)
            if high - low >= 1:
                output.append(f"ROW {row} {site} {x + low * step} {y} {orient} DO {high - low} BY 1 STEP {step} 0 ;")
        elif line.startswith("TRACKS "):
            match = re.match(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) (.*)$", line)
            if not match:
                fail(f"unparsed tracks: {line}")
            axis, start, count, step, rest = match.groups()
            start, count, step = int(start), int(count), int(step)
            low_edge, high_edge = (window[0], window[2]) if axis == "X" else (window[1], window[3])
            low = max(0, -(-(low_edge - start) // step))
            high = min(count - 1, (high_edge - start) // step)
            if high >= low:
                output.append(f"TRACKS {axis} {start + low * step} DO {high - low + 1} STEP {step} {rest}")
        elif line.startswith("GCELLGRID"):
            continue
        else:
            output.append(line)

    # CELLS AND BLOCK PINS
    kept_pins = {name for name, (x, y) in pins.items() if inside(x, y, window)}

    # NETS
    # Routed nets stay regular and lose any wiring; every other net with wiring or a pin in the window
    # becomes special, its wiring cut at the window's edge, so that the router neither moves nor rips it up.
    def head_of(name, head):
        kept = [f"( {component} {pin} )" for component, pin in connections(head)
                if (component == "PIN" and pin in kept_pins) or component in kept_components]
        use = re.search(r"\+ USE (\S+)", head)
        return kept, (f" + USE {use.group(1)}" if use else "")

    regular = []
    special = []
    for name, body in nets:
        head, wiring = wiring_text(body)
        kept, use = head_of(name, head)
        if name in routed:
            if len(kept) != len(connections(head)):
                fail(f"net {name}: pins outside the window")
            rule = re.search(r"\+ NONDEFAULTRULE \S+", head + " " + wiring)
            regular.append(f"    - {name} {' '.join(kept)}{use}{' ' + rule.group(0) if rule else ''} ;")
            continue
        shapes = []
        # Points of a wire span its segments; the micron covers extensions and patches.
        points = re.findall(r"\( (-?\d+) (-?\d+)", wiring)
        near = points and overlaps((min(int(x) for x, _ in points) - 1000, min(int(y) for _, y in points) - 1000,
                                    max(int(x) for x, _ in points) + 1000, max(int(y) for _, y in points) + 1000),
                                   window)
        if wiring and near:
            paths = parse_wiring(name, wiring)
            rects, placed = path_shapes(name, paths, widths, vias)
            for layer, x1, y1, x2, y2 in rects:
                if overlaps((x1, y1, x2, y2), window):
                    shapes.append("+ RECT {} ( {} {} ) ( {} {} )".format(layer, *clip((x1, y1, x2, y2), window)))
            for x, y, via in placed:
                if inside(x, y, window):
                    shapes.append(f"+ ROUTED {vias[via]['layers'][0]} 0 ( {x} {y} ) {via}")
        if not shapes and not kept:
            continue
        special.append(f"    - {name} {' '.join(kept)}{use}" + "".join(f"\n      {shape}" for shape in shapes) + " ;")

    new_vias = {}
    supplies = []
    for name, body in entries(lines, found["SPECIALNETS"]):
        clipped = clip_special(name, body, window, vias, new_vias)
        if clipped:
            supplies.append(clipped)

    # OUTPUT
    if "VIAS" in found:
        start, end, count = found["VIAS"]
        output.append(f"VIAS {count + len(new_vias)} ;")
        output += lines[start + 1:end]
    else:
        output.append(f"VIAS {len(new_vias)} ;")
    output += [f"    {via} ;" if not via.endswith(";") else f"    {via}" for via in new_vias.values()]
    output.append("END VIAS")
    if "NONDEFAULTRULES" in found:
        start, end, _ = found["NONDEFAULTRULES"]
        output += lines[start:end + 1]
    output.append(f"COMPONENTS {len(kept_components)} ;")
    for name in components:
        if name in kept_components:
            output += component_lines[name]
    output.append("END COMPONENTS")
    output.append(f"PINS {len(kept_pins)} ;")
    for name in pins:
        if name in kept_pins:
            output += pin_lines[name]
    output.append("END PINS")
    # Keepouts of earlier passes' markers, on their layers
    keepouts = ["    - LAYER {} RECT ( {} {} ) ( {} {} ) ;".format(layer, *box)
                for box in band for layer in (f"M{number}" for number in range(1, arguments.top_layer + 1))]
    closed = len(keepouts)
    for line in open(arguments.keepout).read().splitlines() if arguments.keepout else []:
        layer, *box = line.split()
        box = tuple(int(value) for value in box)
        if overlaps(box, window):
            keepouts.append("    - LAYER {} RECT ( {} {} ) ( {} {} ) ;".format(layer, *clip(box, window)))
    if keepouts:
        output += [f"BLOCKAGES {len(keepouts)} ;"] + keepouts + ["END BLOCKAGES"]
    output.append(f"SPECIALNETS {len(supplies) + len(special)} ;")
    output += supplies + special
    output.append("END SPECIALNETS")
    output.append(f"NETS {len(regular)} ;")
    output += regular
    output.append("END NETS")
    output.append("END DESIGN")
    open(arguments.output, "w").write("\n".join(output) + "\n")
    open(arguments.window, "w").write(" ".join(str(value) for value in window) + "\n")
    print(f"metal window: {len(regular)} nets to route, {len(special)} held as special wiring, "
          f"{len(kept_components)} cells, {len(keepouts) - closed} keepouts, window {' '.join(f'{value / 1000:.2f}' for value in window)} um "
          f"({(window[2] - window[0]) / 1000:.1f} x {(window[3] - window[1]) / 1000:.1f} um)")


# MARKERS
def read_markers(report):
    """Markers of a check_drc report as (type, layer, box, sources); a line that is not understood fails."""
    markers = []
    current = None
    for number, line in enumerate(open(report)):
        line = line.rstrip()
        match = re.match(r"^violation type: (.+)$", line)
        if match:
            current = [match.group(1), ()]
            continue
        match = re.match(r"^\s+srcs: (.*)$", line)
        if match and current:
            current[1] = tuple(sorted(match.group(1).split()))
            continue
        match = re.match(r"^\s+bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\) on Layer (\S+)$", line)
        if match and current:
            markers.append((current[0], match.group(5), match.groups()[:4], current[1]))
            current = None
            continue
        if line.strip():
            fail(f"{report} line {number + 1}: not understood: {line}")
    return markers


def tile_lines(text):
    """Tile lines of the bare router check: every 7 gcells of the DEF's grid, from its origin."""
    grid = {}
    for axis, start, step in re.findall(r"^GCELLGRID (X|Y) (-?\d+) DO \d+ STEP (\d+) ;", text, re.M):
        grid.setdefault(axis, (int(start), 7 * int(step)))
    if set(grid) != {"X", "Y"}:
        fail("the DEF has no GCELLGRID in X and Y")
    return grid


def near_line(low, high, origin, step, distance):
    line = origin + round((low - origin) / step) * step
    return any(value - distance <= line + shift * step <= value + distance or low <= line + shift * step <= high
               for shift in (-1, 0, 1) for value in (low, high))


def markers(arguments):
    start = set(read_markers(arguments.start))
    grid = tile_lines(open(arguments.grid).read())
    edge = round(arguments.edge * 1000)
    grow = round(arguments.grow * 1000)
    new = 0
    with open(arguments.keepout, "a") as keepout:
        for marker in read_markers(arguments.result):
            if marker in start:
                continue
            kind, layer, box, sources = marker
            x1, y1, x2, y2 = (round(float(value) * 1000) for value in box)
            text = f"{kind} on {layer} at {', '.join(box)} um: {' '.join(sources)}"
            if near_line(x1, x2, *grid["X"], edge) or near_line(y1, y2, *grid["Y"], edge):
                print(f"metal markers: at a tile edge, not counted: {text}")
                continue
            print(f"metal markers: new {text}")
            keepout.write(f"{layer} {x1 - grow} {y1 - grow} {x2 + grow} {y2 + grow}\n")
            new += 1
    print(f"metal markers: {len(start)} in the start over the window, {new} new")
    if new:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("markers")
    check.add_argument("--start", required=True, help="check_drc report of the start database")
    check.add_argument("--result", required=True, help="check_drc report of the spliced database")
    check.add_argument("--grid", required=True, help="a DEF with the database's GCELLGRID")
    check.add_argument("--edge", type=float, default=0.04, help="um from a tile line within which a marker is false")
    check.add_argument("--keepout", required=True, help="list to which a keepout round each new marker is added")
    check.add_argument("--grow", type=float, default=0.003, help="um from a marker to its keepout's edge")
    cut = commands.add_parser("crop")
    cut.add_argument("--patched", required=True)
    cut.add_argument("--routed", action="append", required=True, help="a list of nets to route")
    cut.add_argument("--margin", type=float, default=5.0, help="um around the routed nets' cells")
    cut.add_argument("--tech-lef", required=True)
    cut.add_argument("--cell-lef", action="append", required=True)
    cut.add_argument("--output", required=True)
    cut.add_argument("--window", required=True, help="file for the window, in database units")
    cut.add_argument("--keepout", help="keepouts, a layer and a box in database units a line")
    cut.add_argument("--top-layer", type=int, default=7, help="highest routing metal, closed in the window's band")
    arguments = parser.parse_args()
    crop(arguments) if arguments.command == "crop" else markers(arguments)


if __name__ == "__main__":
    main()
