#!/usr/bin/env python3
import argparse
import re
import sys

SECTIONS = ("*CONN", "*CAP", "*RES")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def fail(message):
    sys.exit("ilm spef: " + message)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--nets", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # KEPT NETS
    # One line per net: the database name, then the name that the model's netlist gives it.
    renames = {}
    for number, line in enumerate(open(arguments.nets), 1):
        words = line.split()
        if len(words) != 2:
            fail("%s:%d: unparsed line" % (arguments.nets, number))
        renames[words[0]] = words[1]
    if not renames:
        fail("no net in " + arguments.nets)

    lines = open(arguments.spef).read().split("\n")
    if not lines[0].startswith("*SPEF"):
        fail(arguments.spef + " is no SPEF file")

    # HEADER AND NAME MAP
    index = 0
    header = []
    while index < len(lines) and lines[index] != "*NAME_MAP":
        header.append(lines[index])
        index += 1
    if index == len(lines):
        fail("no name map in " + arguments.spef)
    index += 1
    name_map = {}
    while index < len(lines) and not lines[index].startswith("*PORTS"):
        line = lines[index]
        index += 1
        if not line:
            continue
        match = re.match(r"^(\*\d+) (\S+)$", line)
        if not match:
            fail("%s:%d: unparsed name map line" % (arguments.spef, index))
        name_map[match.group(1)] = match.group(2)
    ports = []
    while index < len(lines) and not lines[index].startswith("*D_NET"):
        ports.append(lines[index])
        index += 1

    # NET SECTIONS
    # Coupling to another net becomes a grounded capacitance on the kept node, as the timer counts it
    # by default, because the other net is mostly not in the model.
    kept = []
    used = set()
    found = set()
    coupled = 0
    while index < len(lines):
        line = lines[index]
        index += 1
        if not line:
            continue
        match = re.match(r"^\*D_NET (\S+) (\S+)$", line)
        if not match:
            fail("%s:%d: unparsed line outside a net" % (arguments.spef, index))
        reference, total = match.groups()
        name = unescape(name_map.get(reference, reference))
        body = []
        while index < len(lines) and lines[index] != "*END":
            body.append(lines[index])
            index += 1
        if index == len(lines):
            fail("net %s has no *END" % name)
        index += 1
        if name not in renames:
            continue
        found.add(name)
        section = None
        pins = set()
        text = []
        if renames[name] != name:
            text.append("*D_NET %s %s" % (renames[name], total))
        else:
            text.append(line)
            used.add(reference)
        for entry in body:
            words = entry.split()
            if not words:
                text.append(entry)
                continue
            if words[0] in SECTIONS:
                section = words[0]
                text.append(entry)
                continue
            if section == "*CONN" and words[0] in ("*I", "*P"):
                pins.add(words[1])
            elif section == "*CAP" and len(words) == 4:
                own = [node for node in words[1:3] if node in pins or node.startswith(reference + ":")]
                if not own:
                    fail("net %s: coupling capacitance without a node of the net: %s" % (name, entry))
                entry = "%s %s %s" % (words[0], own[0], words[3])
                words = entry.split()
                coupled += 1
            elif section in ("*CAP", "*RES") and len(words) in (3, 4):
                pass
            else:
                fail("net %s: unparsed line: %s" % (name, entry))
            for word in words[1:]:
                match = re.match(r"^(\*\d+)(?::|$)", word)
                if match:
                    used.add(match.group(1))
            text.append(entry)
        text.append("*END")
        kept.append("\n".join(text))

    # Nets the extraction did not write (no wire at all) stay without parasitics on both sides.
    missing = sorted(set(renames) - found)

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(header) + "\n*NAME_MAP\n")
        for reference in sorted(used, key=lambda text: int(text[1:])):
            handle.write("%s %s\n" % (reference, name_map[reference]))
        handle.write("\n" + "\n".join(ports) + "\n")
        handle.write("\n\n".join(kept) + "\n")
    print("ilm spef: %d of %d nets written, %d coupling capacitances grounded, %d kept nets without parasitics"
          % (len(kept), len(renames), coupled, len(missing)))
    if missing:
        print("ilm spef: without parasitics: " + " ".join(missing[:20]))
    if len(missing) > len(renames) // 100:
        fail("%d kept nets are not in %s, for example %s" % (len(missing), arguments.spef, " ".join(missing[:5])))


if __name__ == "__main__":
    main()
