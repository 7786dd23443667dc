import collections
import glob
import gzip
import os
import re
import sys

import numpy as np
import odb

OPEN_BOUND = 15.0  # um
CHANNEL_BOUND = 45.0  # um

# GROUP CONTENTS
# Label after spare_gNN_ or spare_cN_, and its master
OPEN_CELLS = {
    "inv": "INVx1_ASAP7_75t_L", "buf": "BUFx2_ASAP7_75t_L", "nand2": "NAND2x1_ASAP7_75t_L",
    "nor2": "NOR2x1_ASAP7_75t_L", "and2": "AND2x2_ASAP7_75t_L", "or2": "OR2x2_ASAP7_75t_L",
    "aoi21": "AOI21x1_ASAP7_75t_L", "oai21": "OAI21x1_ASAP7_75t_L", "xor2": "XOR2x1_ASAP7_75t_L",
    "flop0": "SDFHx1_ASAP7_75t_L", "flop1": "SDFHx1_ASAP7_75t_L",
    "tie_gates": "TIELOx1_ASAP7_75t_L", "tie_flops": "TIELOx1_ASAP7_75t_L",
}
SLVT_CELLS = {
    "nand2_slvt": "NAND2x1_ASAP7_75t_SL", "nor2_slvt": "NOR2x1_ASAP7_75t_SL",
    "aoi21_slvt": "AOI21x1_ASAP7_75t_SL", "oai21_slvt": "OAI21x1_ASAP7_75t_SL",
}
CHANNEL_CELLS = {label: OPEN_CELLS[label] for label in ("inv", "buf", "nand2", "nor2", "aoi21", "oai21", "tie_gates")}
KINDS = {"open": OPEN_CELLS, "open_slvt": {**OPEN_CELLS, **SLVT_CELLS}, "channel": CHANNEL_CELLS}

# Types that a cell is measured against; a bound of None is reported only
OPEN_TYPES = ["inv", "buf", "nand2", "nor2", "and2", "or2", "aoi21", "oai21", "xor2", "flop"]
SLVT_TYPES = list(SLVT_CELLS)
CHANNEL_TYPES = ["inv", "buf", "nand2", "nor2", "aoi21", "oai21"]
MEASURES = {
    "open-area": [(name, OPEN_BOUND) for name in OPEN_TYPES] + [(name, None) for name in SLVT_TYPES],
    "channel": [(name, CHANNEL_BOUND) for name in CHANNEL_TYPES]
    + [(name, None) for name in OPEN_TYPES + SLVT_TYPES if name not in CHANNEL_TYPES],
}

LIBERTY_VT = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
POWER_UNITS = {"W": 1.0, "mW": 1e-3, "uW": 1e-6, "nW": 1e-9, "pW": 1e-12, "fW": 1e-15}

lines = []
failures = []


def say(text=""):
    print(text)
    lines.append(text)


def fail(text):
    say(f"{text}, FAIL")
    failures.append(text)


def finish():
    if failures:
        say(f"spare report: {len(failures)} failures, FAIL")
    else:
        say("spare report: pass")
    if report_path:
        os.makedirs(os.path.dirname(os.path.abspath(report_path)), exist_ok=True)
        with open(report_path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


# INPUTS
database_path = os.environ.get("CHECK_DB", "")
report_path = os.environ.get("REPORT", "")
platform = os.environ.get("PLATFORM_DIR", "")
for variable, value in (("CHECK_DB", database_path), ("REPORT", report_path), ("PLATFORM_DIR", platform)):
    if not value:
        fail(f"spare report: {variable} is not set")
if failures:
    finish()
say(f"spare report: {database_path}")
if not os.path.isfile(database_path):
    fail(f"spare report: {database_path} is missing")
    finish()

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
chip = database.getChip()
if chip is None or chip.getBlock() is None:
    fail(f"spare report: {database_path} holds no block")
    finish()
block = chip.getBlock()
dbu = block.getDbUnitsPerMicron()


def centre(instance):
    box = instance.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


def area_of(master):
    return master.getWidth() * master.getHeight() / dbu / dbu


# BANK CHANNELS
# Between the two banks of each pair, from the banks' bottom edge to their top
banks = sorted((instance for instance in block.getInsts() if instance.getMaster().getName() == "fakeram_256x128"),
               key=lambda instance: instance.getBBox().xMin())
if len(banks) != 8:
    fail(f"spare report: {len(banks)} banks, not 8")
    finish()
channels = []
for pair in range(4):
    left, right = banks[2 * pair].getBBox(), banks[2 * pair + 1].getBBox()
    channels.append((left.xMax() / dbu, right.xMin() / dbu, left.yMin() / dbu, left.yMax() / dbu))

# CELLS
spare_pattern = re.compile(r"^spare_([gc]\d+)_(\w+)$")
groups = collections.defaultdict(dict)
spare_positions = collections.defaultdict(list)
spare_masters = collections.Counter()
spare_area = 0.0
cell_area = 0.0
logic_names, logic_x, logic_y = [], [], []
unplaced = []
unpowered = []
for instance in block.getInsts():
    master = instance.getMaster()
    if not master.getType().startswith("CORE"):
        continue
    master_name = master.getName()
    if master_name.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    name = instance.getName()
    cell_area += area_of(master)
    if not instance.isPlaced():
        unplaced.append(name)
        continue
    x, y = centre(instance)
    if name.startswith("spare_"):
        match = spare_pattern.match(name)
        if not match:
            fail(f"spare {name}: name not of the form spare_gNN_label or spare_cN_label")
            continue
        group, label = match.groups()
        groups[group][label] = master_name
        spare_masters[master_name] += 1
        for iterm in instance.getITerms():
            kind = iterm.getMTerm().getSigType()
            if kind in ("POWER", "GROUND"):
                net = iterm.getNet()
                expected = "VDD" if kind == "POWER" else "VSS"
                if net is None or net.getName() != expected:
                    unpowered.append(f"{name}/{iterm.getMTerm().getName()}")
        spare_area += area_of(master)
        if not label.startswith("tie_"):
            spare_positions[re.sub(r"^flop\d+$", "flop", label)].append((x, y))
        continue
    logic_names.append(name.replace("\\", ""))
    logic_x.append(x)
    logic_y.append(y)
if unplaced:
    fail(f"{len(unplaced)} cells not placed, {unplaced[0]} the first")
if unpowered:
    fail(f"{len(unpowered)} spare supply pins not on their supply net, {unpowered[0]} the first")
if not spare_masters:
    fail(f"spare report: no spare cells in {database_path}")
    finish()
if not logic_names:
    fail(f"spare report: no logic cells in {database_path}")
    finish()

# SPARES BY MASTER
say()
say("spares by master")
for master_name, count in sorted(spare_masters.items()):
    say(f"  {master_name:24s} {count:6d}")
say(f"  {'all':24s} {sum(spare_masters.values()):6d}")

# GROUPS BY KIND
# A group's kind follows from its name and labels; each must hold exactly its kind's cells and masters.
kind_groups = collections.Counter()
kind_spares = collections.Counter()
for group, cells in sorted(groups.items()):
    if group.startswith("c"):
        kind = "channel"
    elif any(label in SLVT_CELLS for label in cells):
        kind = "open_slvt"
    else:
        kind = "open"
    kind_groups[kind] += 1
    kind_spares[kind] += len(cells)
    expected = KINDS[kind]
    missing = sorted(set(expected) - set(cells))
    extra = sorted(set(cells) - set(expected))
    if missing or extra:
        fail(f"group {group} ({kind}): lacks {' '.join(missing) or 'nothing'}, "
             f"has unknown {' '.join(extra) or 'nothing'}")
    for label in sorted(set(cells) & set(expected)):
        if cells[label] != expected[label]:
            fail(f"spare_{group}_{label} is {cells[label]}, not {expected[label]}")
say()
say("groups by kind")
for kind in KINDS:
    if kind_groups[kind]:
        say(f"  {kind:10s} {kind_groups[kind]:4d} groups {kind_spares[kind]:6d} spares")
    else:
        fail(f"  {kind:10s} no group")
say(f"  {'all':10s} {len(groups):4d} groups {sum(kind_spares.values()):6d} spares")

# DISTANCES
# Cell centre to the nearest spare centre of each type, in blocks of cells to keep the matrix small
points = np.stack([np.array(logic_x), np.array(logic_y)], axis=1)
in_channel = np.zeros(len(points), dtype=bool)
for x0, x1, y0, y1 in channels:
    in_channel |= (points[:, 0] > x0) & (points[:, 0] < x1) & (points[:, 1] > y0) & (points[:, 1] < y1)


def nearest(cells, spares):
    result = np.empty(len(cells))
    for start in range(0, len(cells), 4096):
        chunk = cells[start:start + 4096]
        result[start:start + 4096] = np.sqrt(((chunk[:, None, :] - spares[None, :, :]) ** 2).sum(axis=2)).min(axis=1)
    return result


for region, selection in (("open-area", ~in_channel), ("channel", in_channel)):
    indices = np.flatnonzero(selection)
    say()
    say(f"{region} logic cells: {len(indices)}, largest distance to the nearest spare of each type")
    if not len(indices):
        fail(f"  no {region} logic cells")
        continue
    for spare_type, bound in MEASURES[region]:
        if not spare_positions[spare_type]:
            if bound is None:
                say(f"  {spare_type:11s} no spare of this type")
            else:
                fail(f"  {spare_type:11s} no spare of this type, bound {bound:g} um")
            continue
        distance = nearest(points[indices], np.array(spare_positions[spare_type]))
        worst = int(np.argmax(distance))
        cell = indices[worst]
        where = f"{logic_names[cell]} at ({points[cell, 0]:.1f}, {points[cell, 1]:.1f})"
        if bound is None:
            say(f"  {spare_type:11s} {distance[worst]:6.2f} um  no bound  {where}")
        elif distance[worst] <= bound:
            say(f"  {spare_type:11s} {distance[worst]:6.2f} um  bound {bound:g} um  {where}  PASS")
        else:
            over = int((distance > bound).sum())
            fail(f"  {spare_type:11s} {distance[worst]:6.2f} um  bound {bound:g} um  {where}, {over} cells over")


# LIBERTY
# The kit's cells carry no cell_leakage_power: each has state leakage_power groups and one group without a
# condition, for each supply pin, which the timer takes as the cell's leakage when cell_leakage_power is
# absent. The same is taken here, summed over the supply pins.
def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


CELL_START = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", re.M)
BRACE = re.compile(r"[{}]")


def cell_bodies(text, names):
    bodies = {}
    for start in CELL_START.finditer(text):
        if start.group(1) not in names:
            continue
        depth = 1
        for brace in BRACE.finditer(text, start.end()):
            depth += 1 if brace.group(0) == "{" else -1
            if depth == 0:
                bodies[start.group(1)] = text[start.end():brace.start()]
                break
    return bodies


def cell_leakage(body):
    direct = re.search(r"^\s*cell_leakage_power\s*:\s*([-+0-9.eE]+)\s*;", body, re.M)
    if direct:
        return float(direct.group(1)), "cell_leakage_power"
    values = []
    for group in re.finditer(r"\bleakage_power\s*\(\s*\)\s*\{([^{}]*)\}", body):
        if re.search(r"\bwhen\s*:", group.group(1)):
            continue
        value = re.search(r"\bvalue\s*:\s*([-+0-9.eE]+)\s*;", group.group(1))
        if value:
            values.append(float(value.group(1)))
    if values:
        return sum(values), "unconditional leakage_power"
    return None, None


leakage = {}
sources = set()
units = set()
for corner in ("TT", "SS"):
    wanted = collections.defaultdict(list)
    for master_name in spare_masters:
        match = re.match(r"^(.*)_ASAP7_75t_(L|R|SL)$", master_name)
        if not match:
            fail(f"{master_name}: no threshold voltage in the name")
            continue
        wanted[LIBERTY_VT[match.group(2)]].append(master_name)
    for vt, names in sorted(wanted.items()):
        paths = sorted(path for path in glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_*_{vt}_{corner}_nldm_*.lib*")
                       if "FAKE" not in path)
        if not paths:
            fail(f"Liberty: no {vt} {corner} library in {platform}/lib/NLDM")
            continue
        found = collections.defaultdict(list)
        for path in paths:
            text = read_text(path)
            unit = re.search(r"\bleakage_power_unit\s*:\s*\"?\s*([0-9.]+)\s*([munpf]?W)\s*\"?\s*;", text)
            bodies = cell_bodies(text, names)
            if not bodies:
                continue
            if not unit:
                fail(f"Liberty: {os.path.basename(path)} has no leakage_power_unit")
                continue
            scale = float(unit.group(1)) * POWER_UNITS[unit.group(2)]
            units.add(f"{unit.group(1)}{unit.group(2)}")
            for name, body in sorted(bodies.items()):
                value, source = cell_leakage(body)
                if value is None:
                    fail(f"Liberty: {name} has no leakage in {os.path.basename(path)}")
                    continue
                found[name].append((value * scale, source, os.path.basename(path)))
        for name in names:
            if not found[name]:
                fail(f"Liberty: {name} is in no {vt} {corner} library")
            elif len(found[name]) > 1:
                fail(f"Liberty: {name} is in {len(found[name])} {corner} libraries: "
                     f"{', '.join(entry[2] for entry in found[name])}")
            else:
                leakage[name, corner] = found[name][0][0]
                sources.add(found[name][0][1])

# AREA AND LEAKAGE
say()
say("area and leakage")
say(f"  {'master':24s} {'count':>6s} {'area um2':>9s} {'TT pW':>9s} {'SS pW':>9s}  (leakage each)")
totals = {"TT": 0.0, "SS": 0.0}
for master_name, count in sorted(spare_masters.items()):
    master = database.findMaster(master_name)
    values = [leakage.get((master_name, corner)) for corner in ("TT", "SS")]
    shown = ["%9.1f" % (value * 1e12) if value is not None else "%9s" % "missing" for value in values]
    say(f"  {master_name:24s} {count:6d} {area_of(master):9.4f} {shown[0]} {shown[1]}")
    for corner, value in zip(("TT", "SS"), values):
        if value is not None:
            totals[corner] += count * value
say(f"  spare area {spare_area:.2f} um2, {100 * spare_area / cell_area:.2f}% of the {cell_area:.2f} um2 of "
    f"standard cells (taps, fillers and decaps left out)")
if any((name, corner) not in leakage for name in spare_masters for corner in ("TT", "SS")):
    fail("  spare leakage: Liberty values missing")
else:
    say(f"  spare leakage {totals['TT'] * 1e9:.1f} nW at TT, {totals['SS'] * 1e9:.1f} nW at SS "
        f"(Liberty leakage_power_unit {', '.join(sorted(units))}; {' and '.join(sorted(sources))})")

say()
finish()
