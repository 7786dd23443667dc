import collections
import os
import re
import struct
import sys
import zlib

import klayout.db as kdb
import numpy as np
import odb

database_path = os.environ["ODB"]
picture_path = os.environ["PNG"]
run_name = os.environ["RUN_NAME"]

# PICTURE GEOMETRY
WIDTH = 1200
MARGIN = 20
TITLE_HEIGHT = 58
LEGEND_HEIGHT = 165
BIN = 1.5  # um

WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
TEXT = (30, 30, 30)
MACRO_FILL = (214, 214, 220)
MACRO_EDGE = (70, 70, 80)
PIN_EDGE = (200, 20, 20)
SPARE_EDGE = (0, 0, 0)
SPARE_FILL = (255, 255, 255)

# UNITS
# Display classes in legend order: a pattern on the instance name (hierarchy separators unescaped) and a colour
UNITS = [
    ("u_lookup/g_bank*", r"u_lookup/g_bank\[", (31, 119, 180)),
    ("u_lookup/g_pipe*", r"u_lookup/g_pipe\[", (23, 190, 207)),
    ("u_lookup/u_update", r"u_lookup/u_update/", (44, 160, 44)),
    ("u_lookup (arbiter, sweep, own)", r"u_lookup/", (0, 100, 80)),
    ("u_program_store", r"u_program_store/", (255, 127, 14)),
    ("u_regs", r"u_regs/", (150, 150, 20)),
    ("u_fire*", r"u_fire_", (214, 39, 40)),
    ("u_intake*", r"u_intake\d", (148, 103, 189)),
    ("u_ring*", r"u_ring_|ring_", (227, 119, 194)),
    ("u_clocks, u_reset_ctrl, u_sync*", r"u_clocks/|u_reset_ctrl/|u_sync_", (140, 86, 75)),
    ("top level", None, (127, 127, 127)),
]
TOP_LEVEL = len(UNITS) - 1
HOLD = len(UNITS)
CLOCK = len(UNITS) + 1
CLASS_NAMES = [unit[0] for unit in UNITS] + ["hold, input delay and scan buffers", "clock buffers and gates"]
CLASS_COLOURS = [unit[2] for unit in UNITS] + [(245, 200, 0), (40, 40, 40)]

DOMAIN_COLOURS = [(0, 0, 0), (0, 70, 200), (190, 0, 140), (0, 140, 60), (110, 60, 20), (90, 90, 90)]

# READ THE DATABASE
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_left = die.xMin() / dbu
die_bottom = die.yMin() / dbu
die_width = die.dx() / dbu
die_height = die.dy() / dbu


def name_of(instance):
    return instance.getName().replace("\\", "")


def output_nets(instance):
    return [iterm.getNet() for iterm in instance.getITerms()
            if iterm.isOutputSignal() and iterm.getNet() is not None]


def input_nets(instance):
    return [iterm.getNet() for iterm in instance.getITerms()
            if iterm.isInputSignal() and iterm.getNet() is not None]


def is_clock_gate(master):
    return master.getName().startswith("ICG")


def is_register(master):
    return master.isSequential() and not is_clock_gate(master)


# CLASSIFY THE CELLS
# Spare cells carry no logic: they are kept out of the density map and marked by group instead.
macros = []
cells = []
spare_groups = collections.defaultdict(list)
unit_patterns = [re.compile(unit[1]) for unit in UNITS if unit[1]]
for instance in block.getInsts():
    master = instance.getMaster()
    spare = re.match(r"spare_([gc]\d+)_(\w+)$", instance.getName())
    if master.isBlock():
        macros.append(instance)
    elif spare and master.getType().startswith("CORE"):
        spare_groups[spare.group(1)].append((instance, spare.group(2)))
    elif master.getType() in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW"):
        cells.append(instance)

index_of = {instance.getId(): number for number, instance in enumerate(cells)}
unit = np.full(len(cells), -1)
shown = np.full(len(cells), -1)
for number, instance in enumerate(cells):
    name = name_of(instance)
    master = instance.getMaster()
    clock_output = any(net.getSigType() == "CLOCK" for net in output_nets(instance))
    if is_clock_gate(master) or name.startswith(("clkbuf", "clkload", "delaybuf")) \
            or (clock_output and not is_register(master)):
        shown[number] = CLOCK
        unit[number] = CLOCK
        continue
    if name.startswith(("hold", "input_delay", "scan")):
        shown[number] = HOLD
    for position, pattern in enumerate(unit_patterns):
        if pattern.match(name):
            unit[number] = position
            break
    else:
        if is_register(master) and "/" not in name:
            unit[number] = TOP_LEVEL

# Synthesis flattened the logic between registers, so those cells and the repair buffers carry no
# hierarchy. Each one takes the unit of most of the cells it drives, and failing that of its drivers.
loads = [[] for _ in cells]
drivers = [[] for _ in cells]
for number, instance in enumerate(cells):
    for net in output_nets(instance):
        for iterm in net.getITerms():
            other = index_of.get(iterm.getInst().getId())
            if iterm.isInputSignal() and other is not None:
                loads[number].append(other)
                drivers[other].append(number)


def propagate(neighbours):
    while True:
        changes = {}
        for number in np.flatnonzero(unit < 0):
            votes = collections.Counter(unit[other] for other in neighbours[number]
                                        if 0 <= unit[other] < len(UNITS))
            if votes:
                changes[number] = votes.most_common(1)[0][0]
        if not changes:
            return
        for number, label in changes.items():
            unit[number] = label


propagate(loads)
propagate(drivers)
unit[unit < 0] = TOP_LEVEL
shown[shown < 0] = unit[shown < 0]

# DENSITY PER BIN
columns = int(np.ceil(die_width / BIN))
rows = int(np.ceil(die_height / BIN))
area = np.zeros((len(CLASS_NAMES), rows, columns))
centre_x = np.empty(len(cells))
centre_y = np.empty(len(cells))
cell_area = np.empty(len(cells))
for number, instance in enumerate(cells):
    box = instance.getBBox()
    centre_x[number] = (box.xMin() + box.xMax()) / 2 / dbu
    centre_y[number] = (box.yMin() + box.yMax()) / 2 / dbu
    cell_area[number] = box.getDX() * box.getDY() / dbu / dbu
column_of = np.clip(((centre_x - die_left) / BIN).astype(int), 0, columns - 1)
row_of = np.clip(((centre_y - die_bottom) / BIN).astype(int), 0, rows - 1)
np.add.at(area, (shown, row_of, column_of), cell_area)
density = area.sum(axis=0) / (BIN * BIN)
dominant = area.argmax(axis=0)

# CLOCK TRUNKS
# A trunk is a clock net with a clock buffer or gate among its loads. Each is coloured by its root,
# found by walking up through the clock buffers and gates to a port, a register or a clock mux.
clock_cells = {cells[number].getId() for number in np.flatnonzero(shown == CLOCK)}


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


roots = {}


def root_of(net):
    chain = []
    while net.getName() not in roots:
        chain.append(net.getName())
        driver = driver_of(net)
        if driver is None or driver.getInst().getId() not in clock_cells or len(chain) > 200:
            break
        inputs = input_nets(driver.getInst())
        clock_inputs = [other for other in inputs if other.getSigType() == "CLOCK"]
        if clock_inputs:
            net = clock_inputs[0]
        elif len(inputs) == 1:
            net = inputs[0]
        else:
            break
    root = roots.get(net.getName(), net.getName().replace("\\", ""))
    for name in chain:
        roots[name] = root
    return root


trunks = []
for net in block.getNets():
    if net.getSigType() != "CLOCK":
        continue
    if any(iterm.isInputSignal() and iterm.getInst().getId() in clock_cells for iterm in net.getITerms()):
        trunks.append((net, root_of(net)))

trunk_count = collections.Counter(root for _, root in trunks)
domains = [root for root, _ in trunk_count.most_common(len(DOMAIN_COLOURS) - 1)]
domain_colour = {root: DOMAIN_COLOURS[position] for position, root in enumerate(domains)}
other_domains = len(trunk_count) > len(domains)

# SCALE
scale = (WIDTH - 2 * MARGIN) / die_width  # pixels per um
plot_height = int(round(die_height * scale))
height = TITLE_HEIGHT + plot_height + LEGEND_HEIGHT
left = MARGIN
bottom = TITLE_HEIGHT + plot_height  # picture row of y = 0
image = np.full((height, WIDTH, 3), 255, dtype=np.float64)


def to_pixels(x, y):
    return left + (x - die_left) * scale, bottom - (y - die_bottom) * scale


def fill_box(x0, y0, x1, y1, colour, alpha=1.0, snap=False):
    """Fills a box given in picture pixels, with partial coverage at its edges unless snapped."""
    x0, x1 = sorted((x0, x1))
    y0, y1 = sorted((y0, y1))
    if snap:
        x0, y0 = round(x0), round(y0)
        x1, y1 = max(round(x1), x0 + 1), max(round(y1), y0 + 1)
    column0, column1 = int(np.floor(x0)), int(np.ceil(x1))
    row0, row1 = int(np.floor(y0)), int(np.ceil(y1))
    column0, row0 = max(column0, 0), max(row0, 0)
    column1, row1 = min(column1, WIDTH), min(row1, height)
    if column1 <= column0 or row1 <= row0:
        return
    horizontal = np.clip(np.minimum(np.arange(column0, column1) + 1, x1)
                         - np.maximum(np.arange(column0, column1), x0), 0, 1)
    vertical = np.clip(np.minimum(np.arange(row0, row1) + 1, y1) - np.maximum(np.arange(row0, row1), y0), 0, 1)
    coverage = (vertical[:, None] * horizontal[None, :] * alpha)[:, :, None]
    region = image[row0:row1, column0:column1]
    region[:] = region * (1 - coverage) + np.array(colour) * coverage


def fill_layout_box(x0, y0, x1, y1, colour, alpha=1.0, minimum=0.0, snap=True):
    px0, py0 = to_pixels(x0, y0)
    px1, py1 = to_pixels(x1, y1)
    if abs(px1 - px0) < minimum:
        middle = (px0 + px1) / 2
        px0, px1 = middle - minimum / 2, middle + minimum / 2
    if abs(py1 - py0) < minimum:
        middle = (py0 + py1) / 2
        py0, py1 = middle - minimum / 2, middle + minimum / 2
    fill_box(px0, py0, px1, py1, colour, alpha, snap)


def outline_box(x0, y0, x1, y1, colour, width=1.0):
    fill_box(x0, y0, x1, y0 + width, colour)
    fill_box(x0, y1 - width, x1, y1, colour)
    fill_box(x0, y0, x0 + width, y1, colour)
    fill_box(x1 - width, y0, x1, y1, colour)


# TEXT
# Glyph outlines come from the DejaVu TrueType fonts that fontconfig installs, read with a small
# reader of the glyf table, and are rasterized with area coverage.
FONT_FOLDER = "/usr/share/fonts/truetype/dejavu"
SUBPIXEL = 64


class Font:
    def __init__(self, path):
        with open(path, "rb") as handle:
            self.data = handle.read()
        tables = {}
        for number in range(struct.unpack(">H", self.data[4:6])[0]):
            tag, _, offset, length = struct.unpack(">4sIII", self.data[12 + 16 * number:28 + 16 * number])
            tables[tag.decode()] = offset
        self.tables = tables
        self.units = struct.unpack(">H", self.data[tables["head"] + 18:tables["head"] + 20])[0]
        long_offsets = struct.unpack(">h", self.data[tables["head"] + 50:tables["head"] + 52])[0]
        glyph_count = struct.unpack(">H", self.data[tables["maxp"] + 4:tables["maxp"] + 6])[0]
        metric_count = struct.unpack(">H", self.data[tables["hhea"] + 34:tables["hhea"] + 36])[0]
        self.advances = [struct.unpack(">H", self.data[tables["hmtx"] + 4 * number:tables["hmtx"] + 4 * number + 2])[0]
                         for number in range(metric_count)]
        if long_offsets:
            self.offsets = struct.unpack(f">{glyph_count + 1}I", self.data[tables["loca"]:tables["loca"] + 4 * glyph_count + 4])
        else:
            self.offsets = [2 * value for value in struct.unpack(
                f">{glyph_count + 1}H", self.data[tables["loca"]:tables["loca"] + 2 * glyph_count + 2])]
        self.glyph_of = self.read_cmap()
        self.outlines = {}

    def read_cmap(self):
        base = self.tables["cmap"]
        for number in range(struct.unpack(">H", self.data[base + 2:base + 4])[0]):
            platform, encoding, offset = struct.unpack(">HHI", self.data[base + 4 + 8 * number:base + 12 + 8 * number])
            table = base + offset
            if (platform, encoding) in ((3, 1), (0, 3)) and struct.unpack(">H", self.data[table:table + 2])[0] == 4:
                break
        else:
            raise RuntimeError("font has no format 4 character map")
        segments = struct.unpack(">H", self.data[table + 6:table + 8])[0] // 2
        ends = struct.unpack(f">{segments}H", self.data[table + 14:table + 14 + 2 * segments])
        starts_at = table + 16 + 2 * segments
        starts = struct.unpack(f">{segments}H", self.data[starts_at:starts_at + 2 * segments])
        deltas = struct.unpack(f">{segments}h", self.data[starts_at + 2 * segments:starts_at + 4 * segments])
        range_at = starts_at + 4 * segments
        ranges = struct.unpack(f">{segments}H", self.data[range_at:range_at + 2 * segments])
        glyph_of = {}
        for code in range(32, 256):
            for segment in range(segments):
                if starts[segment] <= code <= ends[segment]:
                    if ranges[segment] == 0:
                        glyph_of[chr(code)] = (code + deltas[segment]) & 0xFFFF
                    else:
                        at = range_at + 2 * segment + ranges[segment] + 2 * (code - starts[segment])
                        glyph = struct.unpack(">H", self.data[at:at + 2])[0]
                        glyph_of[chr(code)] = (glyph + deltas[segment]) & 0xFFFF if glyph else 0
                    break
        return glyph_of

    def advance(self, glyph):
        return self.advances[min(glyph, len(self.advances) - 1)]

    def contours(self, glyph):
        """Returns the closed contours of a glyph as lists of (x, y) in font units, curves flattened."""
        if glyph in self.outlines:
            return self.outlines[glyph]
        start = self.tables["glyf"] + self.offsets[glyph]
        result = []
        if self.offsets[glyph + 1] > self.offsets[glyph]:
            contour_count = struct.unpack(">h", self.data[start:start + 2])[0]
            if contour_count >= 0:
                result = self.simple_contours(start, contour_count)
            else:
                result = self.composite_contours(start)
        self.outlines[glyph] = result
        return result

    def composite_contours(self, start):
        result = []
        at = start + 10
        while True:
            flags, component = struct.unpack(">HH", self.data[at:at + 4])
            at += 4
            if flags & 1:
                dx, dy = struct.unpack(">hh", self.data[at:at + 4])
                at += 4
            else:
                dx, dy = struct.unpack(">bb", self.data[at:at + 2])
                at += 2
            at += 2 if flags & 8 else 4 if flags & 0x40 else 8 if flags & 0x80 else 0
            for contour in self.contours(component):
                result.append([(x + dx, y + dy) for x, y in contour])
            if not flags & 0x20:
                return result

    def simple_contours(self, start, contour_count):
        ends = struct.unpack(f">{contour_count}H", self.data[start + 10:start + 10 + 2 * contour_count])
        at = start + 10 + 2 * contour_count
        at += 2 + struct.unpack(">H", self.data[at:at + 2])[0]
        point_count = ends[-1] + 1 if ends else 0
        flags = []
        while len(flags) < point_count:
            flag = self.data[at]
            at += 1
            flags.append(flag)
            if flag & 8:
                flags.extend([flag] * self.data[at])
                at += 1
        coordinates = []
        for short_bit, same_bit in ((2, 16), (4, 32)):
            value, values = 0, []
            for flag in flags:
                if flag & short_bit:
                    step = self.data[at]
                    at += 1
                    value += step if flag & same_bit else -step
                elif not flag & same_bit:
                    value += struct.unpack(">h", self.data[at:at + 2])[0]
                    at += 2
                values.append(value)
            coordinates.append(values)
        result = []
        first = 0
        for end in ends:
            points = [(coordinates[0][n], coordinates[1][n], flags[n] & 1) for n in range(first, end + 1)]
            first = end + 1
            result.append(self.flatten(points))
        return result

    @staticmethod
    def flatten(points):
        # Two off-curve points in a row imply an on-curve point between them
        expanded = []
        for number, (x, y, on) in enumerate(points):
            previous = points[number - 1]
            if not on and not previous[2]:
                expanded.append(((x + previous[0]) / 2, (y + previous[1]) / 2, 1))
            expanded.append((x, y, on))
        if not expanded[0][2]:
            expanded = expanded[1:] + expanded[:1]
        outline = []
        count = len(expanded)
        for number, (x, y, on) in enumerate(expanded):
            if not on:
                continue
            outline.append((x, y))
            following = expanded[(number + 1) % count]
            if not following[2]:
                end = expanded[(number + 2) % count]
                for step in (0.25, 0.5, 0.75):
                    rest = 1 - step
                    outline.append((rest * rest * x + 2 * rest * step * following[0] + step * step * end[0],
                                    rest * rest * y + 2 * rest * step * following[1] + step * step * end[1]))
        return outline


fonts = {"regular": Font(f"{FONT_FOLDER}/DejaVuSans.ttf"), "bold": Font(f"{FONT_FOLDER}/DejaVuSans-Bold.ttf")}


def text_width(string, size, weight="regular"):
    font = fonts[weight]
    return sum(font.advance(font.glyph_of.get(character, 0)) for character in string) * size / font.units


def draw_text(x, y, string, size, colour=TEXT, anchor="left", weight="regular"):
    """Draws a string with its baseline at picture row y; size is the em size in pixels."""
    font = fonts[weight]
    factor = size * SUBPIXEL / font.units
    region = kdb.Region()
    pen = 0.0
    for character in string:
        glyph = font.glyph_of.get(character, 0)
        for contour in font.contours(glyph):
            if len(contour) > 2:
                region ^= kdb.Region(kdb.Polygon([kdb.Point(round((pen + px) * factor), round(py * factor))
                                                  for px, py in contour]))
        pen += font.advance(glyph)
    box = region.bbox()
    if box.empty():
        return
    width = pen * factor / SUBPIXEL
    if anchor == "centre":
        x -= width / 2
    elif anchor == "right":
        x -= width
    x0 = int(np.floor(x))
    shift = int(round((x - x0) * SUBPIXEL))
    column_left = box.left // SUBPIXEL - 1
    row_bottom = box.bottom // SUBPIXEL - 1
    columns_needed = (box.right + shift) // SUBPIXEL + 2 - column_left
    rows_needed = box.top // SUBPIXEL + 2 - row_bottom
    origin = kdb.Point(column_left * SUBPIXEL - shift, row_bottom * SUBPIXEL)
    coverage = np.array(region.rasterize(origin, kdb.Vector(SUBPIXEL, SUBPIXEL), columns_needed, rows_needed),
                        dtype=np.float64) / (SUBPIXEL * SUBPIXEL)
    coverage = np.clip(coverage[::-1], 0, 1)
    column0 = x0 + column_left
    row0 = int(round(y)) - (row_bottom + rows_needed)
    row_slice = slice(max(row0, 0), min(row0 + rows_needed, height))
    column_slice = slice(max(column0, 0), min(column0 + columns_needed, WIDTH))
    coverage = coverage[row_slice.start - row0:row_slice.stop - row0,
                        column_slice.start - column0:column_slice.stop - column0, None]
    pixels = image[row_slice, column_slice]
    pixels[:] = pixels * (1 - coverage) + np.array(colour) * coverage


# DENSITY MAP
palette = np.array(CLASS_COLOURS, dtype=np.float64)
# Eight steps of strength keep the picture small once compressed
strength = np.where(density > 0.02, 0.2 + 0.8 * np.ceil(8 * np.clip(density / 0.85, 0, 1)) / 8, 0.0)
for row in range(rows):
    for column in range(columns):
        if strength[row, column] > 0:
            x0, y0 = die_left + column * BIN, die_bottom + row * BIN
            fill_layout_box(x0, y0, min(x0 + BIN, die_left + die_width), min(y0 + BIN, die_bottom + die_height),
                            palette[dominant[row, column]], strength[row, column])

# CLOCK TRUNK WIRES
# An unrouted trunk is drawn as straight lines from its driver to its loads
def pin_centre(iterm):
    box = iterm.getBBox()
    return to_pixels((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def draw_flylines(net, colour):
    driver = driver_of(net)
    if driver is None:
        return
    start_x, start_y = pin_centre(driver)
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        end_x, end_y = pin_centre(iterm)
        steps = int(np.ceil(max(abs(end_x - start_x), abs(end_y - start_y)))) + 1
        columns_on = np.round(np.linspace(start_x, end_x, steps)).astype(int)
        rows_on = np.round(np.linspace(start_y, end_y, steps)).astype(int)
        image[np.clip(rows_on, 0, height - 1), np.clip(columns_on, 0, WIDTH - 1)] = colour


wire_width = 1.0  # pixels
path_iterator = odb.dbWirePathItr()
path = odb.dbWirePath()
shape = odb.dbWirePathShape()
for net, root in trunks:
    colour = domain_colour.get(root, DOMAIN_COLOURS[-1])
    wire = net.getWire()
    if wire is None:
        draw_flylines(net, colour)
        continue
    path_iterator.begin(wire)
    while path_iterator.getNextPath(path):
        while path_iterator.getNextShape(shape):
            if shape.shape.isVia():
                continue
            box = shape.shape.getBox()
            fill_layout_box(box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu,
                            colour, 1.0, wire_width)

# MACROS
pin_edges = {}
for macro in macros:
    box = macro.getBBox()
    x0, y0 = to_pixels(box.xMin() / dbu, box.yMin() / dbu)
    x1, y1 = to_pixels(box.xMax() / dbu, box.yMax() / dbu)
    fill_box(x0, y1, x1, y0, MACRO_FILL)
    outline_box(x0, y1, x1, y0, MACRO_EDGE, 1.5)

    # Pin edge: each signal pin's own shape in the database, taken to the macro edge nearest to it. The
    # edge is marked by a bar across it over the span of its pins, with ticks reaching out of the macro
    # into the channel, so that a mark between two macros can only belong to one of them.
    sides = collections.defaultdict(list)
    for iterm in macro.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in [shape for mpin in iterm.getMTerm().getMPins() for shape in mpin.getGeometry()]:
            corners = [odb.Point(pin.xMin(), pin.yMin()), odb.Point(pin.xMax(), pin.yMax())]
            for corner in corners:
                macro.getTransform().apply(corner)
            centre_x = (corners[0].x() + corners[1].x()) / 2
            centre_y = (corners[0].y() + corners[1].y()) / 2
            distances = {"west": centre_x - box.xMin(), "east": box.xMax() - centre_x,
                         "south": centre_y - box.yMin(), "north": box.yMax() - centre_y}
            side = min(distances, key=distances.get)
            sides[side].append(centre_y if side in ("west", "east") else centre_x)
    if not sides:
        sys.exit(f"layout picture: macro {name_of(macro)} has no signal pin shape")
    pin_edges[name_of(macro)] = {side: len(positions) for side, positions in sides.items()}
    for side, positions in sides.items():
        low, high = min(positions) / dbu, max(positions) / dbu
        if side in ("west", "east"):
            edge = x0 if side == "west" else x1
            outward = -1 if side == "west" else 1
            start, stop = sorted(to_pixels(die_left, position)[1] for position in (low, high))
            fill_box(edge - 2, start - 1, edge + 2, stop + 1, PIN_EDGE)
            for tick in np.arange(start, stop + 1, 4):
                fill_box(edge, tick, edge + outward * 7, tick + 1.5, PIN_EDGE)
        else:
            edge = y1 if side == "north" else y0
            outward = -1 if side == "north" else 1
            start, stop = sorted(to_pixels(position, die_bottom)[0] for position in (low, high))
            fill_box(start - 1, edge - 2, stop + 1, edge + 2, PIN_EDGE)
            for tick in np.arange(start, stop + 1, 4):
                fill_box(tick, edge, tick + 1.5, edge + outward * 7, PIN_EDGE)

    # Label: the instance path without the RAM leaf, one level a line, then the macro size
    lines = re.sub(r"\.u_bank/u_ram$|/u_ram$", "", name_of(macro)).replace("/", "/\n").split("\n")
    lines.append(re.sub(r"^fake(ram|regfile)_", "", macro.getMaster().getName()))
    lines.append("pins " + " and ".join(sorted(sides)))
    label_width = max(text_width(text, 12) for text in lines)
    middle_x, top = (x0 + x1) / 2, (y0 + y1) / 2 - 8 * len(lines)
    if label_width > x1 - x0 - 22:
        top = y1 - 8 - 16 * len(lines)
        fill_box(middle_x - label_width / 2 - 4, top - 2, middle_x + label_width / 2 + 4, y1 - 6, WHITE, 0.85)
    for number, text in enumerate(lines):
        colour = TEXT if number < len(lines) - 2 else (80, 80, 90)
        draw_text(middle_x, top + 12 + 16 * number, text, 12, colour, "centre")

outline_box(*to_pixels(die_left, die_bottom + die_height), *to_pixels(die_left + die_width, die_bottom), BLACK, 1.0)

# SPARE GROUPS
# At the centre of each group's cells: a hollow square for an open-area group, a solid one when it holds
# SLVT gates, and a hollow diamond for a bank channel's group, each in a white halo.
SPARE_RADIUS = 4.5  # pixels


def draw_marker(x, y, shape):
    size = int(np.ceil(SPARE_RADIUS)) + 3
    column0, row0 = int(round(x)) - size, int(round(y)) - size
    pixels = 2 * size + 1
    if column0 < 0 or row0 < 0 or column0 + pixels > WIDTH or row0 + pixels > height:
        return
    # Four samples a pixel each way for the edge coverage
    samples = (np.arange(4 * pixels) + 0.5) / 4
    dx = samples[None, :] + column0 - x
    dy = samples[:, None] + row0 - y
    reach = (abs(dx) + abs(dy)) / 1.2 if shape == "channel" else np.maximum(abs(dx), abs(dy))
    halo = reach <= SPARE_RADIUS + 1.2
    edge = (reach <= SPARE_RADIUS) & (reach > SPARE_RADIUS - 1.6)
    inside = reach <= SPARE_RADIUS - 1.6
    if shape == "slvt":
        edge |= inside
    region = image[row0:row0 + pixels, column0:column0 + pixels]
    for mask, colour in ((halo, SPARE_FILL), (edge, SPARE_EDGE)):
        coverage = mask.reshape(pixels, 4, pixels, 4).mean(axis=(1, 3))[:, :, None]
        region[:] = region * (1 - coverage) + np.array(colour) * coverage


spare_kinds = collections.Counter()
for group, members in sorted(spare_groups.items()):
    if group.startswith("c"):
        shape = "channel"
    elif any(label.endswith("_slvt") for _, label in members):
        shape = "slvt"
    else:
        shape = "open"
    spare_kinds[shape] += 1
    boxes = [instance.getBBox() for instance, _ in members]
    group_x = np.mean([box.xMin() + box.xMax() for box in boxes]) / 2 / dbu
    group_y = np.mean([box.yMin() + box.yMax() for box in boxes]) / 2 / dbu
    draw_marker(*to_pixels(group_x, group_y), shape)
spare_count = sum(len(members) for members in spare_groups.values())

# TITLE
stage = os.path.splitext(os.path.basename(database_path))[0]
draw_text(MARGIN, 27, f"Esbjerg-TRG ({block.getName()}), run {run_name}, {stage} database", 20, TEXT, weight="bold")
draw_text(MARGIN, 49, f"Die {die_width:.3f} x {die_height:.3f} um, {len(cells):,} cells, {len(macros)} macros, "
          f"{len(trunks):,} clock trunk nets. Cell area per {BIN:g} um bin, coloured by the class with the most "
          f"area there.", 13, (70, 70, 70))

# LEGEND
legend_top = bottom + 26
line = 21
column_width = (WIDTH - 2 * MARGIN) / 4
entries = list(zip(CLASS_NAMES, CLASS_COLOURS)) + [("macro, pins on the marked edge", None)]
for position, (name, colour) in enumerate(entries):
    column, row = divmod(position, 4)
    x = MARGIN + column * column_width
    y = legend_top + row * line
    if colour is None:
        fill_box(x, y - 12, x + 24, y + 2, MACRO_FILL)
        outline_box(x, y - 12, x + 24, y + 2, MACRO_EDGE, 1.5)
        fill_box(x - 2, y - 12, x + 2, y + 2, PIN_EDGE)
        for tick in (y - 11, y - 7, y - 3, y + 1):
            fill_box(x - 7, tick, x, tick + 1.5, PIN_EDGE)
    else:
        fill_box(x, y - 12, x + 24, y + 2, colour)
    draw_text(x + 31, y, name, 13)

x = MARGIN
y = legend_top + 4 * line + 4
draw_text(x, y, "Clock trunks by root:", 13, weight="bold")
x += text_width("Clock trunks by root:", 13, "bold") + 16
roots_shown = [(f"{root} ({trunk_count[root]} nets)", domain_colour[root]) for root in domains]
if other_domains:
    rest = sum(trunk_count.values()) - sum(trunk_count[root] for root in domains)
    roots_shown.append((f"other roots ({rest} nets)", DOMAIN_COLOURS[-1]))
if not roots_shown:
    draw_text(x, y, "none in this database", 13)
for label, colour in roots_shown:
    fill_box(x, y - 7, x + 24, y - 4, colour)
    draw_text(x + 31, y, label, 13)
    x += 31 + text_width(label, 13) + 22

x = MARGIN
y = legend_top + 5 * line + 8
heading = f"Spare cells ({spare_count:,} in {len(spare_groups)} groups):" if spare_groups else "Spare cells:"
draw_text(x, y, heading, 13, weight="bold")
x += text_width(heading, 13, "bold") + 16
if not spare_groups:
    draw_text(x, y, "none in this database", 13)
for shape, label in (("open", "open-area group"), ("slvt", "open-area group with SLVT gates"),
                     ("channel", "bank channel group")):
    label = f"{label} ({spare_kinds[shape]})"
    if spare_groups:
        draw_marker(x + 12, y - 5, shape)
        draw_text(x + 24, y, label, 13)
        x += 24 + text_width(label, 13) + 22

# WRITE THE PNG
# Each whole-picture filter (none, sub, up) is tried, and the smallest stream is kept
pixels = np.clip(np.round(image), 0, 255).astype(np.uint8).reshape(height, WIDTH * 3)
left_neighbour = np.hstack([np.zeros((height, 3), dtype=np.uint8), pixels[:, :-3]])
upper_neighbour = np.vstack([np.zeros((1, WIDTH * 3), dtype=np.uint8), pixels[:-1]])
streams = []
for kind, reference in ((0, np.zeros_like(pixels)), (1, left_neighbour), (2, upper_neighbour)):
    filtered = (pixels.astype(np.int16) - reference).astype(np.uint8)
    raw = np.hstack([np.full((height, 1), kind, dtype=np.uint8), filtered]).tobytes()
    streams.append(zlib.compress(raw, 9))
stream = min(streams, key=len)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(picture_path, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", stream))
    picture.write(chunk(b"IEND", b""))

for name, counts in sorted(pin_edges.items()):
    print(f"pin edge {name}: " + ", ".join(f"{count} pin shapes {side}" for side, count in sorted(counts.items())))
print(f"{picture_path}: {WIDTH} x {height} px, {len(stream) // 1024} kB, {len(cells)} cells, {len(macros)} macros, "
      f"{len(trunks)} trunk nets, roots {dict(trunk_count)}, {spare_count} spare cells in groups {dict(spare_kinds)}")
