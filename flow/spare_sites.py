import random
import sys
from collections import Counter, defaultdict


# SETTINGS
SPARES_PER_CLUSTER = int(sys.argv[3])
REACH = float(sys.argv[4])  # planning radius, Manhattan um
SPARE_SHARE = 0.01  # of the placed cells, before coverage
ITERATIONS = 25


def read_dump(path):
    cells = []
    nets = []
    macros = []
    with open(path) as dump:
        for line in dump:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "I":
                _, name, unit, register, x, y = fields
                cells.append({"name": name, "unit": None if unit == "-" else unit,
                              "register": register == "1", "x": float(x), "y": float(y)})
            elif fields[0] == "N":
                nets.append([int(index) for index in fields[1:]])
            elif fields[0] == "M":
                macros.append(tuple(float(value) for value in fields[1:]))
            else:
                raise ValueError(f"spare_sites: unparsed line in {path}: {line.strip()}")
    return cells, nets, macros


def clear(point, macros):
    return not any(x0 <= point[0] <= x1 and y0 <= point[1] <= y1 for x0, y0, x1, y1 in macros)


# UNITS
# Registers carry their unit in their names. A logic cell takes the unit that most of its
# labelled neighbours on signal nets have, pass by pass, and what no net reaches takes the
# unit of the nearest register.
def label_cells(cells, nets):
    neighbours = defaultdict(set)
    for net in nets:
        for index in net:
            neighbours[index].update(net)
    labels = [cell["unit"] if cell["register"] else None for cell in cells]
    changed = True
    while changed:
        changed = False
        update = {}
        for index, cell in enumerate(cells):
            if labels[index] is not None:
                continue
            votes = Counter(labels[other] for other in neighbours[index]
                            if labels[other] is not None)
            if votes:
                update[index] = min(votes.items(), key=lambda item: (-item[1], item[0]))[0]
        for index, unit in update.items():
            labels[index] = unit
            changed = True
    registers = [cell for cell in cells if cell["register"] and cell["unit"]]
    grid = bucket(registers, 20.0)
    for index, cell in enumerate(cells):
        if labels[index] is None:
            nearest = nearest_in(grid, 20.0, cell["x"], cell["y"])
            labels[index] = nearest["unit"] if nearest else cell["unit"] or "top"
    return labels


def bucket(points, size):
    grid = defaultdict(list)
    for point in points:
        grid[(int(point["x"] // size), int(point["y"] // size))].append(point)
    return grid


def nearest_in(grid, size, x, y):
    column, row = int(x // size), int(y // size)
    for ring in range(0, 20):
        found = []
        for i in range(column - ring, column + ring + 1):
            for j in range(row - ring, row + ring + 1):
                if max(abs(i - column), abs(j - row)) == ring:
                    found.extend(grid.get((i, j), []))
        if found:
            return min(found, key=lambda point: (abs(point["x"] - x) + abs(point["y"] - y),
                                                 point["name"]))
    return None


# SHARES
# Largest remainder, at least one cluster for a unit of 1% of the cells.
def shares(counts, total_clusters):
    total_cells = sum(counts.values())
    exact = {unit: total_clusters * count / total_cells for unit, count in counts.items()}
    result = {unit: int(value) for unit, value in exact.items()}
    left = total_clusters - sum(result.values())
    for unit in sorted(exact, key=lambda unit: (result[unit] - exact[unit], unit))[:left]:
        result[unit] += 1
    for unit, count in counts.items():
        if result[unit] == 0 and count >= 0.01 * total_cells:
            result[unit] = 1
    return result


# CENTRES
# k-means on the unit's cells from a seeded start, each centre then moved onto the nearest
# of the unit's own cells clear of the SRAMs, so that no centre lands on an SRAM between two
# parts of a unit.
def centres(points, count, seed, macros):
    rng = random.Random(seed)
    chosen = [rng.choice(points)]
    while len(chosen) < count:
        weights = [min((p[0] - c[0]) ** 2 + (p[1] - c[1]) ** 2 for c in chosen) for p in points]
        chosen.append(rng.choices(points, weights=weights)[0])
    result = [tuple(point) for point in chosen]
    for _ in range(ITERATIONS):
        groups = defaultdict(list)
        for point in points:
            nearest = min(range(count), key=lambda k: (point[0] - result[k][0]) ** 2
                          + (point[1] - result[k][1]) ** 2)
            groups[nearest].append(point)
        result = [(sum(p[0] for p in groups[k]) / len(groups[k]),
                   sum(p[1] for p in groups[k]) / len(groups[k])) if groups[k] else result[k]
                  for k in range(count)]
    allowed = [point for point in points if clear(point, macros)] or points
    return [min(allowed, key=lambda p: (p[0] - c[0]) ** 2 + (p[1] - c[1]) ** 2) for c in result]


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    cells, nets, macros = read_dump(sys.argv[1])
    labels = label_cells(cells, nets)
    counts = Counter(labels)
    base = max(1, round(SPARE_SHARE * len(cells) / SPARES_PER_CLUSTER))
    allotted = shares(counts, base)

    clusters = []
    for unit in sorted(allotted):
        points = sorted((cell["x"], cell["y"]) for cell, label in zip(cells, labels)
                        if label == unit)
        if allotted[unit] == 0 or not points:
            continue
        for site in centres(points, min(allotted[unit], len(points)), len(clusters) + 1, macros):
            clusters.append((unit, site))

    # COVERAGE
    # Each added cluster goes to the densest group of registers still out of reach, at the
    # register nearest its median.
    registers = [(cell["x"], cell["y"], label) for cell, label in zip(cells, labels)
                 if cell["register"]]
    added = 0
    excused = set()
    while True:
        uncovered = [r for r in registers if r not in excused
                     and all(distance(r, site) > REACH for _, site in clusters)]
        if not uncovered:
            break
        grid = defaultdict(list)
        for r in uncovered:
            grid[(int(r[0] // REACH), int(r[1] // REACH))].append(r)

        def near(r):
            column, row = int(r[0] // REACH), int(r[1] // REACH)
            return [o for i in (-1, 0, 1) for j in (-1, 0, 1)
                    for o in grid.get((column + i, row + j), []) if distance(r, o) <= REACH]

        best = max(uncovered, key=lambda r: (len(near(r)), -r[1], -r[0]))
        group = sorted(near(best), key=lambda o: (o[0], o[1]))
        median = (sorted(o[0] for o in group)[len(group) // 2],
                  sorted(o[1] for o in group)[len(group) // 2])
        allowed = [o for o in group if clear(o, macros)]
        if allowed:
            site = min(allowed, key=lambda o: (distance(o, median), o[0], o[1]))
        else:
            site = min((r for r in registers if clear(r, macros)),
                       key=lambda o: (distance(o, best), o[0], o[1]))
        unit = Counter(o[2] for o in group).most_common(1)[0][0]
        clusters.append((unit, (site[0], site[1])))
        added += 1
        if distance(best, site) > REACH:
            excused.add(best)

    farthest = max(min(distance(r, site) for _, site in clusters) for r in registers)
    with open(sys.argv[2], "w") as out:
        for index, (unit, site) in enumerate(clusters):
            out.write(f"{index} {unit} {site[0]:.3f} {site[1]:.3f}\n")
    by_unit = Counter(unit for unit, _ in clusters)
    print(f"spare_sites: {len(cells)} cells, {len(registers)} registers, {base} clusters by share, "
          f"{added} for coverage, {len(clusters)} in all")
    for unit in sorted(by_unit):
        print(f"spare_sites: {unit:14s} {counts[unit]:6d} cells {allotted.get(unit, 0):3d} by share "
              f"{by_unit[unit]:3d} in all")
    print(f"spare_sites: farthest register {farthest:.1f} um from a cluster site (reach {REACH} um), "
          f"{len(excused)} over an SRAM out of reach")


if __name__ == "__main__":
    main()
