#!/usr/bin/env python3
"""Places spare-cell groups by logic density: python3 scripts/spare_sites.py CELLS OUT."""

import argparse
import math
import random


def read_cells(path):
    points = []
    with open(path) as cells:
        for line in cells:
            fields = line.split()
            if len(fields) in (2, 3):
                weight = float(fields[2]) if len(fields) == 3 else 1.0
                points.append((float(fields[0]), float(fields[1]), weight))
    if not points:
        raise SystemExit("spare_sites: no cells in " + path)
    return points


# Cells gathered into bins of two microns, each bin a weighted point. Free
# places have no weight: they count for reach, not for density.
def bin_points(points, size):
    bins = {}
    for x, y, weight in points:
        key = (int(x // size), int(y // size))
        count, total, sum_x, sum_y = bins.get(key, (0, 0.0, 0.0, 0.0))
        bins[key] = (count + 1, total + weight, sum_x + x, sum_y + y)
    return [(sum_x / count, sum_y / count, total) for count, total, sum_x, sum_y in
            (bins[key] for key in sorted(bins))]


def nearest(centers, x, y):
    best = 0
    best_distance = math.inf
    for index, (center_x, center_y) in enumerate(centers):
        distance = (center_x - x) ** 2 + (center_y - y) ** 2
        if distance < best_distance:
            best = index
            best_distance = distance
    return best, math.sqrt(best_distance)


def lloyd(points, centers, rounds, fixed=()):
    for _ in range(rounds):
        sums = [[0.0, 0.0, 0.0] for _ in centers]
        for x, y, weight in points:
            index, _ = nearest(centers, x, y)
            sums[index][0] += weight * x
            sums[index][1] += weight * y
            sums[index][2] += weight
        moved = []
        for index, ((center_x, center_y), (sum_x, sum_y, weight)) in enumerate(zip(centers, sums)):
            if weight and index not in fixed:
                moved.append((sum_x / weight, sum_y / weight))
            else:
                moved.append((center_x, center_y))
        if moved == centers:
            break
        centers = moved
    return centers


# k-means++ seeding with a fixed seed, so that a run repeats exactly
def seed_centers(points, count, generator):
    total = sum(weight for _, _, weight in points)
    pick = generator.uniform(0, total)
    for x, y, weight in points:
        pick -= weight
        if pick <= 0:
            break
    centers = [(x, y)]
    distances = [((x - px) ** 2 + (y - py) ** 2) * weight for px, py, weight in points]
    while len(centers) < count:
        pick = generator.uniform(0, sum(distances))
        for index, value in enumerate(distances):
            pick -= value
            if pick <= 0:
                break
        x, y, _ = points[index]
        centers.append((x, y))
        for position, (px, py, weight) in enumerate(points):
            distances[position] = min(distances[position], ((x - px) ** 2 + (y - py) ** 2) * weight)
    return centers


def farthest(points, centers):
    worst = (0.0, 0.0, 0.0)
    for x, y, _ in points:
        _, distance = nearest(centers, x, y)
        if distance > worst[0]:
            worst = (distance, x, y)
    return worst


# A centre may fall between clusters, over a macro: the group goes to the
# nearest cell's place instead.
def snap(points, center):
    return min(((x - center[0]) ** 2 + (y - center[1]) ** 2, x, y) for x, y, _ in points)[1:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells", help="placed cell centres in microns, one 'x y' line each, or 'x y weight'")
    parser.add_argument("out")
    parser.add_argument("--groups", type=int, default=32, help="groups placed by density alone")
    parser.add_argument("--most-groups", type=int, default=100)
    parser.add_argument("--reach", type=float, default=18.0, help="aim for the largest cell-to-group distance")
    parser.add_argument("--gates", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    generator = random.Random(args.seed)
    cells = read_cells(args.cells)
    points = bin_points(cells, 2.0)

    # Groups by density, then groups for the cells still out of reach, such as
    # port buffers along the edges. Each added group sits on the far cell that
    # reaches the most others, and stays there while the rest follow the density.
    centers = lloyd(points, seed_centers(points, args.groups, generator), 40)
    fixed = set()
    while len(centers) < args.most_groups:
        far = [point for point in points if nearest(centers, point[0], point[1])[1] > args.reach]
        if not far:
            break
        covered = []
        for x, y, _ in far:
            weight = sum(other[2] + 0.1 for other in far if math.dist((x, y), other[:2]) <= args.reach)
            covered.append((weight, x, y))
        _, added_x, added_y = max(covered)
        fixed.add(len(centers))
        centers = lloyd(points, centers + [(added_x, added_y)], 40, fixed)
    sites = [snap(points, center) for center in centers]
    sites.sort(key=lambda site: (round(site[1], 3), round(site[0], 3)))
    reach, _, _ = farthest(points, sites)

    # Clock gates, each at the middle of the groups it clocks
    group_points = [(x, y, 1) for x, y in sites]
    gates = lloyd(group_points, seed_centers(group_points, args.gates, generator), 40)
    gates.sort(key=lambda gate: (round(gate[1], 3), round(gate[0], 3)))
    gate_of = [nearest(gates, x, y)[0] for x, y in sites]

    with open(args.out, "w") as out:
        for index, (x, y) in enumerate(sites):
            out.write(f"group {index} {x:.3f} {y:.3f} {gate_of[index]}\n")
        for index, (x, y) in enumerate(gates):
            out.write(f"gate {index} {x:.3f} {y:.3f}\n")
    print(f"spare_sites: {len(sites)} groups, {len(gates)} gates, largest cell distance {reach:.1f} um")


if __name__ == "__main__":
    main()
