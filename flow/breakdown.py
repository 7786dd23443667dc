#!/usr/bin/env python3
"""Hold padding by path class.

Joins the tables of flow/breakdown_paths.tcl (every endpoint under a hold slack bound, before hold
repair, one table a mode) with the tables of flow/breakdown_cells.tcl (the instances of each stage's
database, and the endpoints that each buffer reaches). A hold buffer is an instance that a hold-repair
session added; it is counted once, in the class of the endpoint with the worst slack before repair
among those that it reaches. Prints reStructuredText tables.

With --moves, also the change of each endpoint's hold slack between two tables of the same mode and
corner (an earlier stage's and a later one's), by class, which the repair margins are set from.
"""
import argparse
import os
import collections
import csv
import statistics

# Hold-repair sessions: the database before and after each, in flow order
SESSIONS = [
    ("tree, func FF", "cts_setup", "cts_hold"),
    ("tree, shift FF", "cts_hold", "cts_hold_shift"),
    ("tree, func SS", "cts_hold_shift", "cts"),
    ("global route, func FF", "grt_setup", "grt_hold"),
    ("global route, shift FF", "grt_hold", "grt_hold_shift"),
    ("global route, func SS", "grt_hold_shift", "grt"),
    ("ECO, func FF", "final", "eco_func_fast_edit"),
    ("ECO, func SS", "eco_func_fast_edit", "eco_func_slow_edit"),
    ("ECO, shift FF", "eco_func_slow_edit", "eco_shift_edit"),
]


def load_cells(path):
    cells = {}
    with open(path) as handle:
        for line in handle:
            parts = line.rstrip("\n").split("\t")
            if len(parts) < 2:
                raise SystemExit(f"{path}: unparsed line {line!r}")
            # The database escapes the brackets and slashes of flattened names; the timer does not.
            reached = parts[2].replace("\\", "").split(",") if len(parts) > 2 and parts[2] else []
            cells[parts[0]] = (parts[1], reached)
    if not cells:
        raise SystemExit(f"{path}: no instances")
    return cells


def load_paths(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise SystemExit(f"{path}: no endpoints")
    return {row["endpoint"]: row for row in rows}


def port_group(name):
    for prefix, group in (("par", "parser ports"), ("cap", "capture ports"), ("ring", "ring ports"),
                          ("scan", "scan ports"), ("rst", "reset ports")):
        if name.startswith(prefix):
            return group
    return "other ports"


def path_class(row):
    start, end = row["startpoint"], row["endpoint"]
    launch, capture = row["launch_clock"], row["capture_clock"]
    if row["start_kind"] == "port":
        return port_group(start) + " in"
    if row["end_kind"] == "port":
        return port_group(end) + " out"
    if end.endswith("/SI"):
        return "scan chain hop"
    if row["end_kind"] == "macro":
        return "into SRAM"
    if row["start_kind"] == "macro":
        return "out of SRAM"
    if "clk_ring" in (launch, capture):
        return "ring domain"
    if start.startswith("u_clocks/"):
        return "clock generation to tree"
    if launch == "clk_core" and capture in ("clk_half", "clk_qtr"):
        return "core to divided"
    if capture == "clk_core" and launch in ("clk_half", "clk_qtr"):
        return "divided to core"
    if launch != capture and "scan_clk" not in (launch, capture):
        return "between divided"
    if row["launch_gate"] != row["capture_gate"] or row["launch_root"] != row["capture_root"]:
        return "within domain, different gates"
    return "within domain, one branch"


def offset(row):
    if row["launch_arrival_ps"] == "NA" or row["capture_arrival_ps"] == "NA":
        return None
    return float(row["capture_arrival_ps"]) - float(row["launch_arrival_ps"])


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("cells_dir")
    parser.add_argument("paths_func")
    parser.add_argument("paths_shift")
    parser.add_argument("final", nargs="?", default="eco_swap")
    parser.add_argument("--moves", nargs="*", default=[], metavar="BEFORE:AFTER")
    args = parser.parse_args()
    cells_dir, func_path, shift_path, final = args.cells_dir, args.paths_func, args.paths_shift, args.final
    tables = {"func": load_paths(func_path), "shift": load_paths(shift_path)}
    # A layout judged before its ECO has no ECO sessions: those are named as left out, never passed by
    present = [session for session in SESSIONS
               if os.path.exists(f"{cells_dir}/{session[1]}.tsv") and os.path.exists(f"{cells_dir}/{session[2]}.tsv")]
    for label, before, after in SESSIONS:
        if (label, before, after) not in present:
            print(f"note: session '{label}' left out, {cells_dir} has no table of {before} or {after}")
    stages = {name: load_cells(f"{cells_dir}/{name}.tsv")
              for name in {s for _, a, b in present for s in (a, b)} | {final}}
    final_cells = stages[final]

    # Which session added each hold buffer that the final database still holds
    added = {}
    for label, before, after in present:
        for name in set(stages[after]) - set(stages[before]):
            if name in final_cells and name not in added and name.startswith("hold"):
                added[name] = label
    # Delay cells that the clock plan places at the tree stage, ahead of any repair
    for name in final_cells:
        if name.startswith("input_delay"):
            added[name] = "planned, tree"
    by_class = collections.defaultdict(lambda: collections.Counter())
    endpoints_of = collections.defaultdict(set)
    unreached = 0
    for name, label in added.items():
        master, reached = final_cells[name]
        if label == "planned, tree":
            by_class["parser inputs, planned"][label] += 1
            continue
        mode = "shift" if "shift" in label else "func"
        found = [tables[mode][e] for e in reached if e in tables[mode]]
        if not found:
            other = "func" if mode == "shift" else "shift"
            found = [tables[other][e] for e in reached if e in tables[other]]
        if not found:
            klass = "no endpoint under 60 ps before repair"
            unreached += 1
        else:
            worst = min(found, key=lambda r: float(r["slack_ps"]))
            klass = path_class(worst)
            endpoints_of[klass].update(r["endpoint"] for r in found)
        by_class[klass][label] += 1

    print("Hold cells by path class and repair session")
    print()
    # Sessions that added no hold cell are left out of the table
    labels = [label for label in ["planned, tree"] + [label for label, _, _ in present]
              if any(c.get(label, 0) for c in by_class.values())]
    header = ["class", "cells"] + labels
    rows = []
    for klass, counts in sorted(by_class.items(), key=lambda kv: -sum(kv[1].values())):
        rows.append([klass, str(sum(counts.values()))] + [str(counts.get(label, 0)) for label in labels])
    rows.append(["all", str(len(added))] + [str(sum(c.get(label, 0) for c in by_class.values())) for label in labels])
    print_table(header, rows)

    print("Endpoints under 5 ps of hold slack at FF before repair (tree stage database), by class")
    print()
    header = ["mode", "class", "endpoints", "worst ps", "median ps", "median offset ps", "launch to capture"]
    rows = []
    for mode, table in tables.items():
        groups = collections.defaultdict(list)
        for row in table.values():
            if float(row["slack_ps"]) < 5.0:
                groups[path_class(row)].append(row)
        for klass, members in sorted(groups.items(), key=lambda kv: -len(kv[1])):
            slacks = sorted(float(r["slack_ps"]) for r in members)
            offsets = [o for o in (offset(r) for r in members) if o is not None]
            pairs = collections.Counter(f'{r["launch_clock"]}>{r["capture_clock"]}' for r in members)
            rows.append([mode, klass, str(len(members)), f"{slacks[0]:.1f}", f"{statistics.median(slacks):.1f}",
                         f"{statistics.median(offsets):.1f}" if offsets else "n/a",
                         " ".join(f"{p} {n}" for p, n in pairs.most_common(3))])
    print_table(header, rows)
    print(f"hold cells in {final}: {len(added)}; with no endpoint under 60 ps before repair: {unreached}")
    print()
    for pair in args.moves:
        print_moves(*pair.split(":"))


def quantile(values, fraction):
    values = sorted(values)
    return values[min(len(values) - 1, int(fraction * len(values)))]


def print_moves(before_path, after_path, bound=30.0):
    """Change of FF hold slack, for the endpoints under the bound at the earlier stage"""
    before, after = load_paths(before_path), load_paths(after_path)
    groups = collections.defaultdict(list)
    for endpoint, row in before.items():
        if endpoint in after and float(row["slack_ps"]) < bound:
            change = float(after[endpoint]["slack_ps"]) - float(row["slack_ps"])
            groups[path_class(row)].append(change)
            groups["all"].append(change)
    if not groups:
        raise SystemExit(f"{before_path}, {after_path}: no endpoint in common under {bound} ps")
    print(f"Hold slack change at FF from {before_path} to {after_path} (endpoints under {bound:.0f} ps before)")
    print()
    header = ["class", "endpoints", "1st pct", "5th pct", "median", "worst"]
    rows = [[klass, str(len(v)), f"{quantile(v, 0.01):.1f}", f"{quantile(v, 0.05):.1f}",
             f"{statistics.median(v):.1f}", f"{min(v):.1f}"]
            for klass, v in sorted(groups.items(), key=lambda kv: -len(kv[1])) if len(v) >= 10]
    print_table(header, rows)


def print_table(header, rows):
    widths = [max(len(r[i]) for r in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * w for w in widths)
    print(rule)
    print(" ".join(h.ljust(w) for h, w in zip(header, widths)))
    print(rule)
    for row in rows:
        print(" ".join(c.ljust(w) for c, w in zip(row, widths)))
    print(rule)
    print()


if __name__ == "__main__":
    main()
