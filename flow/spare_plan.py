#!/usr/bin/env python3
"""Spare cell groups from a global placement (plan, section Spare cells).

Input: a TSV of the standard cells (name, x and y in um, 1 for a register, the channel number or -1) and a TSV
of the bank channels (number, x_min, x_max, y_min, y_max in um). Output: a TSV of groups (name, kind, x, y),
where kind is 'open', 'open_slvt' or 'channel'.

Open-area groups: a weighted k-means over 1.5 um bins of the open-area cells puts the groups closer together
where the logic is denser; the bin farthest from every group then gets a group of its own until no cell is
farther than the insertion radius from a group. Each group stands at the cell bin nearest its centre, so that
it never lands on a macro. Groups whose registers are mostly counters and registers or pipeline loops take
the SLVT gates too. Channel groups: one at the middle of each channel, between its pin strips.
Everything is deterministic: no random seeds, fixed iteration counts, ties broken by index.
"""
import argparse
import collections
import sys

import numpy as np

SLVT_UNITS = ("u_regs/", "u_lookup/u_update/", "u_lookup/g_pipe[")
BIN = 1.5
# Bins are covered to this much inside the radius, since a cell can lie away from its bin's centre
BIN_MARGIN = 1.0
LOAD_FACTOR = 1.5


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True)
    parser.add_argument("--channels", required=True)
    parser.add_argument("--radius", type=float, required=True, help="insertion radius, um")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    names, xs, ys, registers, channels = [], [], [], [], []
    for number, line in enumerate(open(args.cells)):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5:
            sys.exit(f"spare plan: {args.cells} line {number + 1} has {len(fields)} fields, not 5")
        names.append(fields[0])
        xs.append(float(fields[1]))
        ys.append(float(fields[2]))
        registers.append(fields[3] == "1")
        channels.append(int(fields[4]))
    channel_boxes = []
    for number, line in enumerate(open(args.channels)):
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"spare plan: {args.channels} line {number + 1} has {len(fields)} fields, not 5")
        channel_boxes.append((int(fields[0]),) + tuple(float(value) for value in fields[1:]))
    if len(channel_boxes) != 4 or not names:
        sys.exit(f"spare plan: {len(channel_boxes)} channels and {len(names)} cells")

    xs, ys = np.array(xs), np.array(ys)
    channels = np.array(channels)
    registers = np.array(registers)
    open_area = channels < 0

    # BINS OF THE OPEN AREA
    keys = np.stack([np.floor(xs[open_area] / BIN), np.floor(ys[open_area] / BIN)], axis=1).astype(int)
    unique, inverse, weight = np.unique(keys, axis=0, return_inverse=True, return_counts=True)
    inverse = inverse.reshape(-1)
    bin_x = np.bincount(inverse, weights=xs[open_area]) / weight
    bin_y = np.bincount(inverse, weights=ys[open_area]) / weight
    points = np.stack([bin_x, bin_y], axis=1)

    # COVERAGE: a greedy set cover of the bins, each candidate site a bin, until every bin lies within the
    # radius of a group; each step takes the site that covers the most bins still uncovered.
    pair = np.sqrt(((points[:, None, :] - points[None, :, :]) ** 2).sum(axis=2)) <= args.radius - BIN_MARGIN
    uncovered = np.ones(len(points), dtype=bool)
    chosen = []
    while uncovered.any():
        gain = pair.astype(np.int64) @ uncovered.astype(np.int64)
        pick = int(np.argmax(gain))
        chosen.append(pick)
        uncovered &= ~pair[pick]
    # The bins are 1.5 um wide, so a cell can lie farther from a group than its bin's centre: the farthest
    # cell left out gets a group at the heaviest bin within the radius of it, until every cell is covered.
    cell_points = np.stack([xs[open_area], ys[open_area]], axis=1)
    while True:
        distance = np.sqrt(((cell_points[:, None, :] - points[chosen][None, :, :]) ** 2).sum(axis=2)).min(axis=1)
        far = int(np.argmax(distance))
        if distance[far] <= args.radius:
            break
        reach = np.sqrt(((points - cell_points[far]) ** 2).sum(axis=1)) <= args.radius
        chosen.append(int(np.argmax(np.where(reach, weight, -1))))
        if len(chosen) > len(points):
            sys.exit("spare plan: coverage does not converge")
    # Sites that the others make redundant go, the earliest chosen last
    reach = np.sqrt(((cell_points[:, None, :] - points[chosen][None, :, :]) ** 2).sum(axis=2)) <= args.radius
    count = reach.sum(axis=1)
    keep = np.ones(len(chosen), dtype=bool)
    for index in reversed(range(len(chosen))):
        if (count[reach[:, index]] > 1).all():
            keep[index] = False
            count -= reach[:, index]
    chosen = [site for site, kept in zip(chosen, keep) if kept]
    covering = len(chosen)

    # DENSITY: a group that serves more than LOAD_FACTOR times the mean load of the covering groups gets a
    # neighbour at the bin of its region with the most weight times squared distance from it, until none
    # does, so that groups stand closer together where the logic is denser. A group added never uncovers
    # a cell.
    mean_load = weight.sum() / covering
    while True:
        owner = np.argmin(((points[:, None, :] - points[chosen][None, :, :]) ** 2).sum(axis=2), axis=1)
        load = np.bincount(owner, weights=weight, minlength=len(chosen))
        busiest = int(np.argmax(load))
        if load[busiest] <= LOAD_FACTOR * mean_load:
            break
        spread = np.where(owner == busiest, weight * ((points - points[chosen[busiest]]) ** 2).sum(axis=1), -1)
        chosen.append(int(np.argmax(spread)))
    sites = points[chosen]
    planned = covering
    distance = np.sqrt(((cell_points[:, None, :] - sites[None, :, :]) ** 2).sum(axis=2)).min(axis=1)
    covered = distance.max()

    # SLVT GATES: groups whose open-area registers are mostly of the counters and registers or the
    # pipeline loops
    register_index = np.flatnonzero(open_area & registers)
    owner = np.argmin(((np.stack([xs[register_index], ys[register_index]], axis=1)[:, None, :]
                        - sites[None, :, :]) ** 2).sum(axis=2), axis=1)
    votes = [collections.Counter() for _ in sites]
    for index, group in zip(register_index, owner):
        name = names[index]
        unit = next((prefix for prefix in SLVT_UNITS if name.startswith(prefix)), "other")
        votes[group][unit] += 1
    slvt = [bool(vote) and vote.most_common(1)[0][0] != "other" for vote in votes]

    with open(args.output, "w") as handle:
        for number, (site, fast) in enumerate(zip(sites, slvt)):
            handle.write(f"g{number:02d}\t{'open_slvt' if fast else 'open'}\t{site[0]:.3f}\t{site[1]:.3f}\n")
        for number, x_min, x_max, y_min, y_max in sorted(channel_boxes):
            handle.write(f"c{number}\tchannel\t{(x_min + x_max) / 2:.3f}\t{(y_min + y_max) / 2:.3f}\n")
    print(f"spare plan: {planned} groups cover every open-area cell, {len(sites) - planned} added for density, "
          f"{sum(slvt)} with SLVT gates, {len(channel_boxes)} channel groups; "
          f"farthest open-area cell {covered:.1f} um from a group")


if __name__ == "__main__":
    main()
