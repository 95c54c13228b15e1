#!/usr/bin/env python3
import argparse
import math
import sys

BIN_UM = 3.0


def read_placement(path):
    cells, flops, macros, core = [], [], [], None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "cell":
                cells.append((float(fields[1]), float(fields[2])))
            elif fields[0] == "flop":
                flops.append((float(fields[1]), float(fields[2]), int(fields[3])))
            elif fields[0] == "macro":
                macros.append(tuple(float(value) for value in fields[1:5]))
            elif fields[0] == "core":
                core = tuple(float(value) for value in fields[1:5])
            else:
                sys.exit(f"spare_plan: unparsed line: {line.strip()}")
    if core is None or not cells or not flops:
        sys.exit("spare_plan: placement file lacks the core, cells or flops")
    return cells, flops, macros, core


def bins_of(points, core):
    counts = {}
    for x, y in points:
        key = (int((x - core[0]) // BIN_UM), int((y - core[1]) // BIN_UM))
        counts[key] = counts.get(key, 0) + 1
    return counts


def centre(key, core):
    return (core[0] + (key[0] + 0.5) * BIN_UM, core[1] + (key[1] + 0.5) * BIN_UM)


def inside_macro(point, macros, halo):
    x, y = point
    return any(x0 - halo < x < x1 + halo and y0 - halo < y < y1 + halo for x0, y0, x1, y1 in macros)


# GREEDY COVER
# Each step takes the candidate that covers the most cells not yet within the
# radius of a chosen centre, counted on a grid of bins
def cover(cells, core, macros, radius):
    counts = bins_of(cells, core)
    candidates = [key for key in counts if not inside_macro(centre(key, core), macros, 1.0)]
    reach = int(radius // BIN_UM)
    offsets = [(dx, dy) for dx in range(-reach, reach + 1) for dy in range(-reach, reach + 1)
               if (abs(dx) + abs(dy)) * BIN_UM <= radius]
    uncovered = dict(counts)
    chosen = []
    while uncovered:
        best, best_count = None, 0
        for key in candidates:
            total = 0
            for dx, dy in offsets:
                total += uncovered.get((key[0] + dx, key[1] + dy), 0)
            if total > best_count:
                best, best_count = key, total
        if best is None:
            sys.exit("spare_plan: cells left that no candidate covers")
        chosen.append(centre(best, core))
        for dx, dy in offsets:
            uncovered.pop((best[0] + dx, best[1] + dy), None)
    return chosen, candidates


def farthest_distance(cells, centres):
    worst = 0.0
    for x, y in cells:
        worst = max(worst, min(abs(x - cx) + abs(y - cy) for cx, cy in centres))
    return worst


# FLOP GROUPS
# Spare flops go to the groups that are smallest at the time, so that the
# groups stay within a quarter of all flops; each cluster then takes the group
# with the most flops within the radius whose quota is left
def assign_groups(centres, flops, radius):
    sizes = {}
    for _, _, group in flops:
        sizes[group] = sizes.get(group, 0) + 1
    quota = {group: 0 for group in sizes}
    grown = dict(sizes)
    for _ in centres:
        group = min(grown, key=lambda key: (grown[key], key))
        grown[group] += 1
        quota[group] += 1
    pairs = []
    for index, (cx, cy) in enumerate(centres):
        near = {group: 0 for group in sizes}
        for x, y, group in flops:
            if abs(x - cx) + abs(y - cy) <= radius:
                near[group] += 1
        for group, count in near.items():
            pairs.append((count, index, group))
    assigned = {}
    for count, index, group in sorted(pairs, key=lambda pair: (-pair[0], pair[1], pair[2])):
        if index in assigned or quota[group] == 0:
            continue
        assigned[index] = group
        quota[group] -= 1
    return assigned, sizes, grown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placement")
    parser.add_argument("plan")
    parser.add_argument("--distance", type=float, required=True)
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--groups", type=int, default=4)
    args = parser.parse_args()

    cells, flops, macros, core = read_placement(args.placement)
    radius = args.distance - args.margin
    centres, candidates = cover(cells, core, macros, radius)
    covered = len(centres)

    # CLUSTER COUNT
    # One spare flop a cluster, and the flop-count rule of the groups wants
    # the spares to leave them equal, so the count is one short of a multiple
    # of the group count. Extra clusters go where the nearest centre is
    # farthest.
    wanted = args.groups * math.ceil((covered + 1) / args.groups) - 1
    points = [centre(key, core) for key in candidates]
    while len(centres) < wanted:
        best = max(points, key=lambda point: min(abs(point[0] - cx) + abs(point[1] - cy) for cx, cy in centres))
        centres.append(best)

    assigned, sizes, grown = assign_groups(centres, flops, radius)
    worst = farthest_distance(cells, centres)
    with open(args.plan, "w") as handle:
        for index, (x, y) in enumerate(centres):
            handle.write(f"{index} {x:.3f} {y:.3f} {assigned[index]}\n")
    print(f"spare_plan: {covered} clusters cover {len(cells)} cells within {radius:.1f} um, "
          f"{len(centres)} placed, farthest cell {worst:.1f} um from a centre")
    print("spare_plan: flops by group before " + ", ".join(f"{group} {sizes[group]}" for group in sorted(sizes))
          + ", after " + ", ".join(f"{group} {grown[group]}" for group in sorted(grown)))


if __name__ == "__main__":
    main()
