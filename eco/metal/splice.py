# The window route's wiring of the routed nets, written into the patched database; every other wire, cell
# and net stays as it is.
import os
import re
import sys

import odb

sys.path.insert(0, "eco/metal")
import window  # noqa: E402

build = os.environ["BUILD_DIR"]
routed = set()
for listing in os.environ["ROUTED"].split():
    routed |= set(open(listing).read().split())

db = odb.dbDatabase.create()
odb.read_db(db, os.path.join(build, "metal_patched.odb"))
block = db.getChip().getBlock()
tech = db.getTech()

lines = open(os.environ["ROUTED_DEF"]).read().split("\n")
# The window's keepouts come back as blockages, which stay out of the database.
found = window.sections(lines, extra=("BLOCKAGES",))
definitions = window.def_vias(lines, found)


def via_of(name):
    """A via of the block or the technology by name; a via that the router defined in the window is
    created in the block from its rectangles."""
    via = block.findVia(name)
    if via:
        return via, False
    via = tech.findVia(name)
    if via:
        return via, True
    if name not in definitions:
        window.fail(f"via {name} is neither in the database nor in the routed DEF")
    text = definitions[name]["text"]
    rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not rects or "VIARULE" in text:
        window.fail(f"via {name}: only vias of rectangles are created")
    via = odb.dbVia_create(block, name)
    for layer, x1, y1, x2, y2 in rects:
        odb.dbBox_create(via, tech.findLayer(layer), int(x1), int(y1), int(x2), int(y2))
    print(f"metal splice: via {name} created from the routed DEF")
    return via, False


spliced = set()
length = 0
for name, body in window.entries(lines, found["NETS"]):
    if name not in routed:
        window.fail(f"net {name} is regular in the window but not on the routed lists")
    head, wiring = window.wiring_text(body)
    paths = window.parse_wiring(name, wiring)
    net = block.findNet(name)
    if not net:
        window.fail(f"net {name} of the routed DEF is not in the database")
    if net.getWire():
        odb.dbWire_destroy(net.getWire())
    if len(window.connections(head)) < 2:
        print(f"metal splice: net {name} has one pin and no wire")
        spliced.add(name)
        continue
    if not paths:
        window.fail(f"net {name} has no wiring in the routed DEF")
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    rule = net.getNonDefaultRule()
    for path in paths:
        layer = tech.findLayer(path["layer"])
        layer_rule = rule.getLayerRule(layer) if rule and not path["taper"] else None
        if layer_rule:
            encoder.newPath(layer, "ROUTED", layer_rule)
        else:
            encoder.newPath(layer, "ROUTED")
        for step in path["steps"]:
            if step[0] == "point":
                if step[3] is None:
                    encoder.addPoint(step[1], step[2])
                else:
                    encoder.addPoint(step[1], step[2], step[3])
            elif step[0] == "rect":
                encoder.addRect(*step[1:])
            else:
                via, technology = via_of(step[1])
                if technology:
                    encoder.addTechVia(via)
                else:
                    encoder.addVia(via)
    encoder.end()
    spliced.add(name)
    length += wire.getLength()

if spliced != routed:
    window.fail(f"{len(routed - spliced)} routed nets are missing from the routed DEF, first {sorted(routed - spliced)[0]}")
odb.write_db(db, os.path.join(build, "metal_spliced.odb"))
print(f"metal splice: {len(spliced)} nets spliced, {length / block.getDbUnitsPerMicron():.1f} um of wire")
