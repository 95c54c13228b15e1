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
# groups stay within a quarter of all flops. Each cluster then takes the group
# whose nearest flop is closest while the group's quota lasts, the clusters
# farthest from any flop choosing first. Swaps between clusters follow while
# they lower the sum of squared distances, so that each spare flop joins a
# leaf of a group close by.
def assign_groups(centres, flops):
    sizes = {}
    for _, _, group in flops:
        sizes[group] = sizes.get(group, 0) + 1
    quota = {group: 0 for group in sizes}
    grown = dict(sizes)
    for _ in centres:
        group = min(grown, key=lambda key: (grown[key], key))
        grown[group] += 1
        quota[group] += 1
    nearest = []
    for cx, cy in centres:
        distance = {}
        for x, y, group in flops:
            gap = abs(x - cx) + abs(y - cy)
            if group not in distance or gap < distance[group]:
                distance[group] = gap
        nearest.append(distance)
    assigned = {}
    distances = {}
    for index in sorted(range(len(centres)), key=lambda index: (-min(nearest[index].values()), index)):
        open_groups = [group for group in nearest[index] if quota[group] > 0]
        group = min(open_groups, key=lambda group: (nearest[index][group], group))
        assigned[index] = group
        distances[index] = nearest[index][group]
        quota[group] -= 1
    improved = True
    while improved:
        improved = False
        for first in range(len(centres)):
            for second in range(first + 1, len(centres)):
                a, b = assigned[first], assigned[second]
                if a == b:
                    continue
                before = nearest[first][a] ** 2 + nearest[second][b] ** 2
                after = nearest[first][b] ** 2 + nearest[second][a] ** 2
                if after < before - 1e-9:
                    assigned[first], assigned[second] = b, a
                    improved = True
    distances = {index: nearest[index][assigned[index]] for index in assigned}
    return assigned, distances, sizes, grown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placement")
    parser.add_argument("plan")
    parser.add_argument("--distance", type=float, required=True)
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--groups", type=int, default=4)
    parser.add_argument("--exact", action="store_true",
                        help="place only the clusters that the cover needs (a top-up on a built tree)")
    args = parser.parse_args()

    cells, flops, macros, core = read_placement(args.placement)
    radius = args.distance - args.margin
    centres, candidates = cover(cells, core, macros, radius)
    covered = len(centres)

    # CLUSTER COUNT
    # One spare flop a cluster, and the flop-count rule of the groups wants
    # the spares to leave them equal, so the count is one short of a multiple
    # of the group count. Extra clusters go where the nearest centre is
    # farthest. A top-up (--exact) places only what the cover needs: its
    # flops go to the smallest groups, which keeps every group within a
    # quarter rounded up.
    wanted = covered if args.exact else args.groups * math.ceil((covered + 1) / args.groups) - 1
    points = [centre(key, core) for key in candidates]
    while len(centres) < wanted:
        best = max(points, key=lambda point: min(abs(point[0] - cx) + abs(point[1] - cy) for cx, cy in centres))
        centres.append(best)

    assigned, distances, sizes, grown = assign_groups(centres, flops)
    worst = farthest_distance(cells, centres)
    with open(args.plan, "w") as handle:
        for index, (x, y) in enumerate(centres):
            handle.write(f"{index} {x:.3f} {y:.3f} {assigned[index]}\n")
    print(f"spare_plan: {covered} clusters cover {len(cells)} cells within {radius:.1f} um, "
          f"{len(centres)} placed, farthest cell {worst:.1f} um from a centre")
    far = max(distances, key=distances.get)
    print(f"spare_plan: farthest spare flop from a flop of its group {distances[far]:.1f} um (cluster {far})")
    print("spare_plan: flops by group before " + ", ".join(f"{group} {sizes[group]}" for group in sorted(sizes))
          + ", after " + ", ".join(f"{group} {grown[group]}" for group in sorted(grown)))


if __name__ == "__main__":
    main()
