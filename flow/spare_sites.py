import argparse
import heapq
import math
import sys

BIN = 2.0
# a cluster spans about 2 um by three rows before legalization, which may move its flop a little further from
# the site
SITE_HALF_WIDTH = 1.5
SITE_HALF_HEIGHT = 0.6
LEGALIZATION_ALLOWANCE = 4.0


def read_points(path):
    core = None
    obstacles = []
    points = []
    ring = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields:
                continue
            kind, values = fields[0], [float(value) for value in fields[1:]]
            if kind == "core" and len(values) == 4:
                core = values
            elif kind == "obstacle" and len(values) == 4:
                obstacles.append(values)
            elif kind in ("cell", "port") and len(values) == 2:
                points.append(values)
            elif kind == "ring" and len(values) == 2:
                ring = values
            else:
                sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
    if core is None or ring is None or not points:
        sys.exit(f"{path}: no core, ring point or logic cells")
    return core, obstacles, points, ring


def inside(x, y, core, obstacles):
    if x < core[0] or y < core[1] or x > core[2] or y > core[3]:
        return True
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in obstacles)


def site_is_free(x, y, core, obstacles):
    left, bottom, right, top = x - SITE_HALF_WIDTH, y - SITE_HALF_HEIGHT, x + SITE_HALF_WIDTH, y + SITE_HALF_HEIGHT
    if left < core[0] + 1 or bottom < core[1] + 1 or right > core[2] - 1 or top > core[3] - 1:
        return False
    for x0, y0, x1, y1 in obstacles:
        if left < x1 and right > x0 and bottom < y1 and top > y0:
            return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("points")
    parser.add_argument("clusters")
    parser.add_argument("--radius", type=float, required=True)
    parser.add_argument("--minimum", type=int, required=True)
    parser.add_argument("--ring", type=int, required=True)
    args = parser.parse_args()

    core, obstacles, points, ring = read_points(args.points)

    # every square of the core where a cell can go, since repair and the clock tree add buffers wherever the wires
    # run; the logic cells weigh the choice between sites that cover equally many squares
    bins = {}
    for column in range(int(core[0] // BIN), int(core[2] // BIN) + 1):
        for row in range(int(core[1] // BIN), int(core[3] // BIN) + 1):
            x, y = (column + 0.5) * BIN, (row + 0.5) * BIN
            if not inside(x, y, core, obstacles):
                bins[(column, row)] = 0
    for x, y in points:
        key = (int(x // BIN), int(y // BIN))
        bins[key] = bins.get(key, 0) + 1
    reach = args.radius - LEGALIZATION_ALLOWANCE - BIN
    steps = int(reach // BIN)

    # candidate sites on every bin centre where a cluster fits
    candidates = {}
    columns = range(int(core[0] // BIN), int(core[2] // BIN) + 1)
    rows = range(int(core[1] // BIN), int(core[3] // BIN) + 1)
    for key in ((column, row) for row in rows for column in columns):
        x, y = (key[0] + 0.5) * BIN, (key[1] + 0.5) * BIN
        if not site_is_free(x, y, core, obstacles):
            continue
        covered = []
        for dx in range(-steps, steps + 1):
            for dy in range(-(steps - abs(dx)), steps - abs(dx) + 1):
                other = (key[0] + dx, key[1] + dy)
                if other in bins:
                    covered.append(other)
        if covered:
            candidates[key] = covered
    reachable = set()
    for covered in candidates.values():
        reachable.update(covered)
    missed = set(bins) - reachable
    if missed:
        x, y = sorted(missed)[0]
        sys.exit(f"{len(missed)} bins of logic have no free cluster site within {args.radius} um, such as "
                 f"({x * BIN:.0f}, {y * BIN:.0f}) um")

    # greedy cover, lazily re-scored, ties broken by the number of cells covered
    uncovered = set(bins)
    heap = [(-len(covered), -sum(bins[b] for b in covered), key) for key, covered in candidates.items()]
    heapq.heapify(heap)
    sites = []
    while uncovered:
        gain, weight, key = heapq.heappop(heap)
        fresh = [b for b in candidates[key] if b in uncovered]
        score = (-len(fresh), -sum(bins[b] for b in fresh), key)
        if heap and score > heap[0]:
            heapq.heappush(heap, score)
            continue
        sites.append(key)
        uncovered.difference_update(fresh)
    covering = len(sites)

    # more sites where the share asks for them: the candidate farthest from every site so far
    while len(sites) < args.minimum:
        best = max((key for key in candidates if key not in sites),
                   key=lambda key: (min(abs(key[0] - s[0]) + abs(key[1] - s[1]) for s in sites), key))
        sites.append(best)

    # clusters numbered from south to north, then west to east; the ones nearest the ring node take its flops
    sites.sort(key=lambda key: (key[1], key[0]))
    centres = [((key[0] + 0.5) * BIN, (key[1] + 0.5) * BIN) for key in sites]
    nearest = sorted(range(len(centres)),
                     key=lambda index: (abs(centres[index][0] - ring[0]) + abs(centres[index][1] - ring[1]), index))
    ring_clusters = set(nearest[:args.ring])
    with open(args.clusters, "w") as file:
        for index, (x, y) in enumerate(centres):
            file.write(f"{index} {x:.3f} {y:.3f} {int(index in ring_clusters)}\n")

    print(f"spare sites: {len(sites)} clusters, {covering} to cover {len(bins)} squares of the core within "
          f"{reach:.1f} um of a site, {len(sites) - covering} more for the share")


if __name__ == "__main__":
    main()
