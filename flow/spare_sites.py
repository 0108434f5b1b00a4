#!/usr/bin/env python3
# ============================================================================
# spare_sites.py : sites of the spare groups
# ============================================================================
# Run as: python3 flow/spare_sites.py PLAN SITES

import sys

BIN = 10.0


def read_plan(path):
    plan = {"row": [], "block": [], "cell": []}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if not fields:
                continue
            key, values = fields[0], [float(value) for value in fields[1:]]
            if key in plan:
                plan[key].append(values)
            else:
                plan[key] = values
    for key in ("core", "radius", "footprint", "step", "row_height"):
        if key not in plan:
            sys.exit(f"spare_sites: {path} has no '{key}' line")
    if not plan["cell"]:
        sys.exit(f"spare_sites: {path} lists no logic cells")
    return plan


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


# ----------------------------------------------------------------------------
# Candidate sites
# ----------------------------------------------------------------------------
# A site is the lower left corner of a group two rows high. It must lie on
# rows for its whole width and clear every blockage and macro.
def candidates(plan):
    width, height = plan["footprint"]
    step_x, step_rows = plan["step"]
    row_height = plan["row_height"][0]
    rows = {}
    for x0, y0, x1, y1 in plan["row"]:
        rows.setdefault(round(y0, 3), []).append((x0, x1))
    row_ys = sorted(rows)
    sites = []
    for index in range(0, len(row_ys) - 1, int(step_rows)):
        y = row_ys[index]
        upper = round(y + row_height, 3)
        if upper not in rows:
            continue
        for x0, x1 in rows[y]:
            x = x0
            while x + width <= x1:
                box = (x, y, x + width, y + height)
                inside = any(a <= box[0] and box[2] <= b for a, b in rows[upper])
                if inside and not any(overlaps(box, block) for block in plan["block"]):
                    sites.append((x, y))
                x += step_x
    return sites


# ----------------------------------------------------------------------------
# Cover
# ----------------------------------------------------------------------------
# Logic cells are binned, and a site covers a bin when its group's centre
# lies within the radius of every corner of the bin's cells. Bins are taken
# in one sweep: each uncovered one gets the site that reaches it and covers
# the most uncovered bins. Sites that no longer cover a bin of their own
# are then dropped, and two groups whose own bins one site reaches are
# replaced by that site. Each of the four sweeps is tried and the one with
# the fewest groups is kept, since the greedy cover of the top of release
# 1.3 took 51 to 58 groups by the sweep's direction.
SWEEPS = (
    ("west to east", lambda box: (box[0], box[1])),
    ("east to west", lambda box: (-box[2], box[1])),
    ("south to north", lambda box: (box[1], box[0])),
    ("north to south", lambda box: (-box[3], box[0])),
)


# Two groups on overlapping sites would stop legalisation
def overlapping(plan, sites):
    width, height = plan["footprint"]

    def test(site, other):
        (x0, y0), (x1, y1) = sites[site], sites[other]
        return abs(x0 - x1) < width and abs(y0 - y1) < height
    return test


def cover(plan, sites):
    apart = overlapping(plan, sites)
    radius = plan["radius"][0]
    width, height = plan["footprint"]
    bins = {}
    for x, y in plan["cell"]:
        key = (int(x // BIN), int(y // BIN))
        box = bins.get(key)
        bins[key] = (x, y, x, y) if box is None else (min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y))
    boxes = [bins[key] for key in sorted(bins)]

    centres = [(x + width / 2, y + height / 2) for x, y in sites]
    reach = int(radius // BIN) + 2
    by_bin = {}
    for index, key in enumerate(sorted(bins)):
        by_bin[key] = index
    covers = []
    covered_by = [[] for _ in boxes]
    for site, (cx, cy) in enumerate(centres):
        found = []
        bx, by = int(cx // BIN), int(cy // BIN)
        for i in range(bx - reach, bx + reach + 1):
            for j in range(by - reach, by + reach + 1):
                index = by_bin.get((i, j))
                if index is None:
                    continue
                x0, y0, x1, y1 = boxes[index]
                if max(abs(cx - x0), abs(cx - x1)) + max(abs(cy - y0), abs(cy - y1)) <= radius:
                    found.append(index)
                    covered_by[index].append(site)
        covers.append(found)

    best = None
    for name, key in SWEEPS:
        chosen = sweep(boxes, covers, covered_by, sorted(range(len(boxes)), key=lambda k: key(boxes[k])), apart)
        chosen = merge(chosen, centres, covers, covered_by, len(boxes), radius, apart)
        print(f"spare_sites: {len(chosen)} groups sweeping {name}")
        if best is None or len(chosen) < len(best):
            best = chosen
    return sorted(best, key=lambda site: (sites[site][0], sites[site][1])), len(boxes)


def sweep(boxes, covers, covered_by, order, apart):
    uncovered = [True] * len(boxes)
    chosen = []
    for index in order:
        if not uncovered[index]:
            continue
        if not covered_by[index]:
            x0, y0, x1, y1 = boxes[index]
            sys.exit(f"spare_sites: no site reaches the cells at ({x0:.1f}, {y0:.1f})")
        clear = [site for site in covered_by[index] if not any(apart(site, other) for other in chosen)]
        if not clear:
            sys.exit(f"spare_sites: every site that reaches bin {index} overlaps a group")
        best = max(clear, key=lambda site: (sum(uncovered[k] for k in covers[site]), -site))
        chosen.append(best)
        for k in covers[best]:
            uncovered[k] = False

    count = [0] * len(boxes)
    for site in chosen:
        for k in covers[site]:
            count[k] += 1
    for site in reversed(list(chosen)):
        if all(count[k] > 1 for k in covers[site]):
            chosen.remove(site)
            for k in covers[site]:
                count[k] -= 1
    return chosen


def merge(chosen, centres, covers, covered_by, bin_count, radius, apart):
    reaching = [set(sites) for sites in covered_by]
    merged = True
    while merged:
        merged = False
        count = [0] * bin_count
        for site in chosen:
            for k in covers[site]:
                count[k] += 1
        own = {site: {k for k in covers[site] if count[k] == 1} for site in chosen}
        for a in sorted(chosen):
            for b in sorted(chosen):
                ax, ay = centres[a]
                bx, by = centres[b]
                if b <= a or abs(ax - bx) + abs(ay - by) > 2 * radius:
                    continue
                common = None
                for k in own[a] | own[b]:
                    common = set(reaching[k]) if common is None else common & reaching[k]
                    if not common:
                        break
                rest = [site for site in chosen if site not in (a, b)]
                common = sorted(site for site in (common or ()) if not any(apart(site, other) for other in rest))
                if common:
                    chosen = rest + [common[0]]
                    merged = True
                    break
            if merged:
                break
    return chosen


def main():
    plan_path, sites_path = sys.argv[1:3]
    plan = read_plan(plan_path)
    sites = candidates(plan)
    if not sites:
        sys.exit("spare_sites: no legal site for a group")
    chosen, bin_count = cover(plan, sites)
    with open(sites_path, "w") as file:
        for site in chosen:
            file.write("site %.3f %.3f\n" % sites[site])
    print(f"spare_sites: {len(chosen)} groups cover {bin_count} bins of logic cells "
          f"within {plan['radius'][0]:.1f} um, from {len(sites)} legal sites")


if __name__ == "__main__":
    main()
