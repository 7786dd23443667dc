#!/usr/bin/env python3
import argparse
import os
import re
import sys

DELAY_TEMPLATE = "port_delay"
CHECK_TEMPLATE = "port_check"
FORWARDED = re.compile(r"(par|cap)")
RING_INPUTS = re.compile(r"ring_in_")
OTHER_OUTPUTS = re.compile(r"(ring_out_|scan_out)")


def fail(message):
    sys.exit("liberty ports: " + message)


# MEASUREMENTS
def read_measurements(path):
    if not os.path.isfile(path) or not os.path.getsize(path):
        fail("%s is missing or empty" % path)
    corner = None
    indexes = {}
    arcs = {}
    unconnected = set()
    count = 0
    end = None
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        where = "%s:%d" % (path, number)
        if end is not None:
            fail("%s: line after the end" % where)
        try:
            if len(fields) == 2 and fields[0] == "corner":
                corner = fields[1]
            elif len(fields) == 2 and fields[0] == "unconnected":
                unconnected.add(fields[1])
            elif len(fields) >= 3 and fields[0] == "index" and fields[1] in ("clock", "data", "load"):
                indexes[fields[1]] = [float(field) for field in fields[2:]]
            elif len(fields) in (9, 10) and fields[0] == "arc":
                library, pin, related, timing_type, transition, row, column, value = fields[1:9]
                if library not in ("main", "early") or transition not in ("rise", "fall"):
                    raise ValueError
                if (timing_type == "rising_edge") != (len(fields) == 10):
                    raise ValueError
                if timing_type not in ("rising_edge", "setup_rising", "hold_rising"):
                    raise ValueError
                slew = float(fields[9]) if len(fields) == 10 else None
                table = arcs.setdefault((library, pin, timing_type), {"related": related, "rise": {}, "fall": {}})
                if table["related"] != related:
                    fail("%s: %s has arcs from %s and %s" % (where, pin, table["related"], related))
                point = (int(row), int(column))
                if point in table[transition]:
                    fail("%s: %s %s %s measured twice at %s" % (where, pin, timing_type, transition, point))
                table[transition][point] = (float(value), slew)
                count += 1
            elif len(fields) == 2 and fields[0] == "end":
                end = int(fields[1])
            else:
                raise ValueError
        except ValueError:
            fail("%s: unparsed line: %s" % (where, line.rstrip()))
    if corner is None or end is None or sorted(indexes) != ["clock", "data", "load"]:
        fail("%s is incomplete (corner, indexes or end missing)" % path)
    if end != count:
        fail("%s ends after %d arcs but holds %d" % (path, end, count))

    # Every table must cover the whole grid.
    for (library, pin, timing_type), table in arcs.items():
        columns = indexes["load" if timing_type == "rising_edge" else "data"]
        grid = {(row, column) for row in range(len(indexes["clock"])) for column in range(len(columns))}
        for transition in ("rise", "fall"):
            if set(table[transition]) != grid:
                fail("%s: %s %s %s %s does not cover the sweep" % (path, library, pin, timing_type, transition))
    for library, pin, _ in arcs:
        if pin in unconnected:
            fail("%s: unconnected pin %s has arcs" % (path, pin))
    return corner, indexes, arcs, unconnected


# LIBERTY TEXT
def block_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    fail("unbalanced braces after offset %d" % start)


def pin_blocks(text):
    blocks = {}
    for match in re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.M):
        if match.group(1) in blocks:
            fail("pin %s appears twice" % match.group(1))
        blocks[match.group(1)] = (match.start(), block_end(text, match.start()))
    return blocks


def timing_groups(body):
    groups = []
    for match in re.finditer(r"^\s*timing\(\)\s*\{", body, re.M):
        groups.append((match.start(), block_end(body, match.start())))
    return groups


def numbers(values):
    return ",  ".join("%.5f" % value for value in values)


def table_text(kind, template, rows, columns, values):
    lines = ["        %s(%s) {" % (kind, template),
             '          index_1("%s");' % numbers(rows),
             '          index_2("%s");' % numbers(columns)]
    body = ", \\\n                 ".join('"%s"' % ",".join("%.5f" % value for value in row) for row in values)
    lines += ["          values(%s);" % body, "        }"]
    return lines


def group_text(pin, timing_type, table, indexes):
    rows = indexes["clock"]
    columns = indexes["load" if timing_type == "rising_edge" else "data"]
    template = DELAY_TEMPLATE if timing_type == "rising_edge" else CHECK_TEMPLATE
    lines = ["      timing() {", '        related_pin : "%s";' % table["related"], "        timing_type : %s;" % timing_type]

    def grid(transition, field):
        return [[table[transition][(row, column)][field] for column in range(len(columns))] for row in range(len(rows))]

    for transition in ("rise", "fall"):
        if timing_type == "rising_edge":
            lines += table_text("cell_" + transition, template, rows, columns, grid(transition, 0))
            lines += table_text(transition + "_transition", template, rows, columns, grid(transition, 1))
        else:
            lines += table_text(transition + "_constraint", template, rows, columns, grid(transition, 0))
    lines.append("      }")
    return "\n".join(lines) + "\n"


def templates_text(indexes):
    return ("  lu_table_template(%s) {\n"
            "    variable_1 : input_net_transition;\n"
            "    variable_2 : total_output_net_capacitance;\n"
            '    index_1("%s");\n'
            '    index_2("%s");\n'
            "  }\n"
            "  lu_table_template(%s) {\n"
            "    variable_1 : related_pin_transition;\n"
            "    variable_2 : constrained_pin_transition;\n"
            '    index_1("%s");\n'
            '    index_2("%s");\n'
            "  }\n") % (DELAY_TEMPLATE, numbers(indexes["clock"]), numbers(indexes["load"]),
                       CHECK_TEMPLATE, numbers(indexes["clock"]), numbers(indexes["data"]))


# LIBRARY ASSEMBLY
# New arcs replace a pin's groups. The parser and capture pins may carry only the forwarded clocks'
# arcs to themselves, which OpenSTA drops; anything else there means the file was augmented already.
# The ring inputs get new checks in both libraries, and the ring and scan outputs early delays.
def build(text, library, arcs, unconnected, indexes, liberty):
    blocks = pin_blocks(text)
    measured = {pin for (_, pin, _) in arcs} | unconnected
    missing = measured - set(blocks)
    if missing:
        fail("%s has no pin %s" % (liberty, ", ".join(sorted(missing))))

    edits = []
    for pin, (start, end) in blocks.items():
        body = text[start:end]
        groups = timing_groups(body)
        direction = re.search(r"direction : (\w+);", body)
        if not direction:
            fail("%s: pin %s has no direction" % (liberty, pin))
        direction = direction.group(1)
        if FORWARDED.match(pin):
            for group_start, group_end in groups:
                if '"%s"' % pin not in re.findall(r'related_pin : ("[^"]+")', body[group_start:group_end]):
                    fail("%s: pin %s has arcs already" % (liberty, pin))
            kinds = ["rising_edge"] if direction == "output" else ["setup_rising", "hold_rising"]
            if pin in unconnected:
                if direction != "input" or groups:
                    fail("%s: pin %s is measured as an unconnected input" % (liberty, pin))
                continue
        elif RING_INPUTS.match(pin):
            # The timing model counted these from the reference register of the port delays.
            kinds = ["setup_rising", "hold_rising"]
        elif OTHER_OUTPUTS.match(pin):
            # The main library keeps the timing model's arcs and only fills pins that it left without.
            if library == "main" and groups:
                continue
            kinds = ["rising_edge"]
        else:
            continue
        new_groups = []
        for kind in kinds:
            if (library, pin, kind) not in arcs:
                fail("no %s %s arc measured for pin %s" % (library, kind, pin))
            new_groups.append(group_text(pin, kind, arcs[(library, pin, kind)], indexes))
        kept = body
        for group_start, group_end in reversed(groups):
            line_start = kept.rindex("\n", 0, group_start) + 1
            line_end = kept.index("\n", group_end) + 1 if "\n" in kept[group_end:] else group_end
            kept = kept[:line_start] + kept[line_end:]
        closing = kept.rindex("}")
        line_start = kept.rindex("\n", 0, closing) + 1
        edits.append((start, end, kept[:line_start] + "".join(new_groups) + kept[line_start:]))

    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]

    last_template = list(re.finditer(r"^\s*lu_table_template\(", text, re.M))
    if not last_template:
        fail("%s has no lu_table_template" % liberty)
    position = block_end(text, last_template[-1].start())
    position = text.index("\n", position) + 1
    return text[:position] + templates_text(indexes) + text[position:], len(edits)


def write(path, text):
    temporary = path + ".tmp"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--measured", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--early", required=True)
    arguments = parser.parse_args()

    corner, indexes, arcs, unconnected = read_measurements(arguments.measured)
    if not os.path.isfile(arguments.liberty) or not os.path.getsize(arguments.liberty):
        fail("%s is missing or empty" % arguments.liberty)
    text = open(arguments.liberty).read()
    name = "trg_" + corner
    if not re.search(r"^library \(%s\) \{" % name, text, re.M) or 'cell ("trg")' not in text:
        fail("%s is not the %s model of trg" % (arguments.liberty, corner))

    main_text, main_pins = build(text, "main", arcs, unconnected, indexes, arguments.liberty)
    early_text, early_pins = build(text, "early", arcs, unconnected, indexes, arguments.liberty)
    early_text = early_text.replace("library (%s) {" % name, "library (%s_early) {" % name, 1)
    write(arguments.output, main_text)
    write(arguments.early, early_text)
    print("liberty ports: %s with arcs on %d pins, %s with %d" % (arguments.output, main_pins, arguments.early, early_pins))


if __name__ == "__main__":
    main()
