#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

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
SPARE = re.compile(r"spare_(\d+)_[a-z0-9]+_\d+")
PAIR_MACRO = re.compile(r"g_pair\\?\[(\d+)\\?\].*g_macro\\?\[(\d+)\\?\]")


def setting(path, name):
    text = open(path).read()
    match = re.search(rf"^set {name} (\{{[^}}]*\}}|\S+)", text, re.M)
    # A grade's settings source the released settings beside them and override a few.
    sourced = re.search(r"^source \[file dirname \[info script\]\]/(\S+)", text, re.M)
    if not match and sourced:
        return setting(Path(path).parent / sourced.group(1), name)
    if not match:
        sys.exit(f"spares: no {name} in {path}")
    return match.group(1).strip("{}").split()


def read_def(path):
    """Outline, placed components, and for each spare cell the nets on its pins, each as
    (pin, net, pins on the net)."""
    units = 1000
    die = None
    components = []
    spare_nets = defaultdict(list)
    section = None
    net = None
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers]
            elif line.startswith(("COMPONENTS ", "NETS ")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y = match.groups()
                    components.append((name, master, int(x) / units, int(y) / units))
            elif section == "NETS":
                # A net's pins come before its first + or ;, and its wires after.
                if line.startswith("    - "):
                    net = {"name": line.split()[1], "pins": [], "open": True}
                if net and net["open"]:
                    text = re.split(r"[+;]", line, maxsplit=1)[0]
                    net["pins"] += re.findall(r"\( (\S+) (\S+) \)", text)
                    if text != line:
                        net["open"] = False
                        for instance, pin in net["pins"]:
                            if instance.startswith("spare_"):
                                spare_nets[instance].append((pin, net["name"], len(net["pins"])))
    return die, components, spare_nets


def read_used(path):
    """Names at the start of the list's lines, without comments and blank lines."""
    names = set()
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.strip().startswith("#"):
            names.add(line.split()[0])
    return names


def wired(name, nets):
    """Whether a spare cell reads a net other than its cluster's tie net, or drives one."""
    low = f"spare_{SPARE.fullmatch(name).group(1)}_low"
    return any(net != low and count > 1 for _, net, count in nets)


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
    parser.add_argument("--spares-used", help="file of the spare cells that a metal-only change wired in")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, components, spare_nets = read_def(args.def_path)
    if args.level == "rglru_top":
        names, notes, region = top_regions(components, setting(args.settings, "spare_rich_region"),
                                           setting(args.settings, "ring_macro")[0])
    else:
        names, notes, region = part_regions(die)

    # SPARE CELLS IN USE
    # A cell in use is a design cell and is listed apart. Any other spare that is wired in
    # means the list is short, and a name that is no spare cell means it is stale.
    used = read_used(args.spares_used) if args.spares_used else set()
    names_found = {name for name, _, _, _ in components if SPARE.fullmatch(name)}
    unknown = sorted(used - names_found)
    if unknown:
        sys.exit(f"spares: {args.spares_used} names {', '.join(unknown[:5])}, which is no spare cell of {args.def_path}")
    unlisted = sorted(name for name in names_found - used if wired(name, spare_nets[name]))
    if unlisted:
        sys.exit(f"spares: {len(unlisted)} spare cells are wired in but not listed as in use, "
                 f"such as {', '.join(unlisted[:5])}")

    # CLUSTERS
    # A cluster's place and size are those of all its cells, and the counts are of free cells.
    clusters = defaultdict(list)
    for name, master, x, y in components:
        match = SPARE.fullmatch(name)
        if match:
            clusters[int(match.group(1))].append((master.split("_ASAP7")[0], x, y, name))
    if not clusters:
        sys.exit(f"spares: no spare_* cells in {args.def_path}")
    counts = defaultdict(Counter)
    found = Counter()
    places = []
    in_use = []
    for cluster in sorted(clusters):
        cells = clusters[cluster]
        x = min(cell[1] for cell in cells)
        y = min(cell[2] for cell in cells)
        where = region(x, y)
        found[where] += 1
        counts[where].update(cell[0] for cell in cells if cell[3] not in used)
        in_use += [(cell[3], cell[0], where) for cell in cells if cell[3] in used]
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
    if in_use:
        lines.append("")
        lines.append("# IN USE (design cells, left out of the tables above)")
        lines.append(f"{'cell':<20} {'type':<8} region")
        for name, cell, where in sorted(in_use):
            lines.append(f"{name:<20} {cell:<8} {where}")
    other = [cell for name in names for cell in counts[name] if cell not in CELLS]
    if other:
        sys.exit(f"spares: cells outside the inventory's columns: {', '.join(sorted(set(other)))}")

    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    note = f", {len(in_use)} more in use" if in_use else ""
    print(f"{args.out}: {len(clusters)} clusters, {sum(total.values())} cells{note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
