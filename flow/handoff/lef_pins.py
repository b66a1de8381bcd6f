#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


# One row a pin: the edge it sits on, its layer and its centre. Supply pins that run
# across the block are listed once, with their layer and shape count.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    text = Path(args.lef).read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    if not size:
        sys.exit(f"{args.lef}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    rows = []
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        name, body = match.groups()
        direction = re.search(r"DIRECTION (\w+)", body).group(1).lower()
        use = (re.search(r"USE (\w+)", body) or re.search("(SIGNAL)", "SIGNAL")).group(1).lower()
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER (\S+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if found:
                shapes.append((layer, *map(float, found.groups())))
        if not shapes:
            sys.exit(f"{args.lef}: pin {name} has no shape")
        layers = sorted({shape[0] for shape in shapes})
        if use in ("power", "ground"):
            rows.append((name, direction, use, ",".join(layers), "area", f"{len(shapes)} shapes"))
            continue
        layer, x1, y1, x2, y2 = shapes[0]
        gaps = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
        side = min(gaps, key=gaps.get)
        if gaps[side] > 0.001:
            sys.exit(f"{args.lef}: pin {name} does not touch an edge")
        rows.append((name, direction, use, ",".join(layers), side, f"{(x1 + x2) / 2:.3f} {(y1 + y2) / 2:.3f}"))
    with open(args.out, "w") as file:
        file.write(f"# {Path(args.lef).name}: {width} x {height} um, {len(rows)} pins\n")
        file.write("# PIN DIRECTION USE LAYER SIDE X Y (um, pin centre; supply pins: shape count)\n")
        for row in rows:
            file.write(" ".join(row) + "\n")
    sides = {}
    for row in rows:
        sides[row[4]] = sides.get(row[4], 0) + 1
    print(f"{args.out}: " + ", ".join(f"{count} {side}" for side, count in sorted(sides.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
