#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

CELLS = ["SDFHx1", "DLLx1", "INVx1", "BUFx2", "NAND2x1", "NOR2x1", "AOI22x1", "OAI22x1", "AO32x1",
         "XOR2x1", "TIELOx1", "TIEHIx1"]
# Largest change a region can carry, as the cells that each kind of change draws on.
CAPACITY = [
    ("flops", ["SDFHx1"]),
    ("ao32_selects", ["AO32x1"]),
    ("nand_nor", ["NAND2x1", "NOR2x1"]),
    ("inverters", ["INVx1"]),
    ("lockup_latches", ["DLLx1"]),
]
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \)")
PAIR_MACRO = re.compile(r"g_pair\\?\[(\d+)\\?\].*g_macro\\?\[(\d+)\\?\]")


def setting(path, name):
    match = re.search(rf"^set {name} (\{{[^}}]*\}}|\S+)", open(path).read(), re.M)
    if not match:
        sys.exit(f"spares: no {name} in {path}")
    return match.group(1).strip("{}").split()


def read_def(path):
    units = 1000
    die = None
    components = []
    inside = False
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y = match.groups()
                    components.append((name, master, int(x) / units, int(y) / units))
    return die, components


def top_regions(components, rich_region, ring_macro):
    """West end, the band under the ring, and the channel of each ring pair."""
    west = float(rich_region[2])
    pairs = defaultdict(dict)
    for name, master, x, y in components:
        match = PAIR_MACRO.search(name)
        if master == ring_macro and match:
            pairs[int(match.group(1))][int(match.group(2))] = (x, y)
    if not pairs:
        sys.exit(f"spares: no {ring_macro} ring macros in the DEF")
    ring_bottom = min(y for pair in pairs.values() for x, y in pair.values())
    names = ["west_end", "band"] + [f"channel_{pair}" for pair in sorted(pairs)]
    notes = {
        "west_end": f"x < {west:g} um, the rich clusters (spare_rich_region)",
        "band": f"under the ring (y < {ring_bottom:g} um), east of the west end",
    }
    for pair in sorted(pairs):
        notes[f"channel_{pair}"] = f"between the facing macros of ring pair {pair}"

    def region(x, y):
        if x < west:
            return "west_end"
        if y < ring_bottom:
            return "band"
        for pair in sorted(pairs):
            if pairs[pair][0][0] <= x < pairs[pair][1][0]:
                return f"channel_{pair}"
        return "ring"
    return names, notes, region


def part_regions(die):
    middle = (die[1] + die[3]) / 2
    names = ["north", "south"]
    notes = {
        "north": f"y >= {middle:g} um, north of the state macros, around the decay macro",
        "south": f"y < {middle:g} um, between the state macros",
    }
    return names, notes, lambda x, y: "north" if y >= middle else "south"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, components = read_def(args.def_path)
    if args.level == "rglru_top":
        names, notes, region = top_regions(components, setting(args.settings, "spare_rich_region"),
                                           setting(args.settings, "ring_macro")[0])
    else:
        names, notes, region = part_regions(die)

    # CLUSTERS
    clusters = defaultdict(list)
    for name, master, x, y in components:
        match = re.fullmatch(r"spare_(\d+)_[a-z0-9]+_\d+", name)
        if match:
            clusters[int(match.group(1))].append((master.split("_ASAP7")[0], x, y))
    if not clusters:
        sys.exit(f"spares: no spare_* cells in {args.def_path}")
    counts = defaultdict(Counter)
    found = Counter()
    places = []
    for cluster in sorted(clusters):
        cells = clusters[cluster]
        x = min(cell[1] for cell in cells)
        y = min(cell[2] for cell in cells)
        where = region(x, y)
        found[where] += 1
        counts[where].update(cell[0] for cell in cells)
        places.append((cluster, where, x, y, len(cells)))
    names += [name for name in sorted(found) if name not in names]

    # TABLES
    lines = [f"# {args.level} spare cells by region, read from the final DEF"]
    lines += [f"# {name:<10} {notes.get(name, 'none of the regions above')}" for name in names]
    lines.append("")
    lines.append("# INVENTORY")
    lines.append(f"{'region':<12} {'clusters':>8} " + " ".join(f"{cell:>8}" for cell in CELLS))
    total = Counter()
    for name in names:
        total.update(counts[name])
        lines.append(f"{name:<12} {found[name]:>8} " + " ".join(f"{counts[name][cell]:>8}" for cell in CELLS))
    lines.append(f"{'total':<12} {len(clusters):>8} " + " ".join(f"{total[cell]:>8}" for cell in CELLS))
    lines.append("")
    lines.append("# LARGEST CHANGE")
    lines.append(f"{'region':<12} " + " ".join(f"{label:>14}" for label, _ in CAPACITY))
    for name in names:
        lines.append(f"{name:<12} " + " ".join(f"{sum(counts[name][cell] for cell in cells):>14}"
                                             for _, cells in CAPACITY))
    lines.append("")
    lines.append("# CLUSTERS")
    lines.append(f"{'cluster':<12} {'region':<12} {'x_um':>9} {'y_um':>9} {'cells':>6}")
    for cluster, where, x, y, size in places:
        lines.append(f"{'spare_' + str(cluster):<12} {where:<12} {x:>9.3f} {y:>9.3f} {size:>6}")
    other = [cell for name in names for cell in counts[name] if cell not in CELLS]
    if other:
        sys.exit(f"spares: cells outside the inventory's columns: {', '.join(sorted(set(other)))}")

    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"{args.out}: {len(clusters)} clusters, {sum(total.values())} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
