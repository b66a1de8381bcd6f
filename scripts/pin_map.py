#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file", help="the top's final DEF")
parser.add_argument("--bumps", required=True, help="folder of the floorplan's bumps_VDD.loc and bumps_VSS.loc")
parser.add_argument("--update", help="document whose generated tables are replaced")
args = parser.parse_args()


def fail(text):
    print(f"FAIL pin_map: {text}")
    sys.exit(1)


def micron(value):
    return f"{value:.3f}"


def table(header, rows):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


try:
    text = open(args.def_file).read()
except OSError as error:
    fail(f"cannot read {args.def_file}: {error}")

# DIE AND UNITS
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
if not units or not die:
    fail("no UNITS or rectangular DIEAREA")
scale = float(units.group(1))
die_box = [int(value) for value in die.groups()]
if die_box[0] != 0 or die_box[1] != 0:
    fail(f"die does not start at the origin: {die_box}")
die_width, die_height = die_box[2], die_box[3]

# PINS
section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
if not section:
    fail("no PINS section")
pins = []
current = None
for line in section.group(2).splitlines():
    words = line.split()
    if not words:
        continue
    if words[0] == "-":
        match = re.match(r"\s*- (\S+) \+ NET \S+ (\+ SPECIAL )?\+ DIRECTION (\w+) \+ USE (\w+)", line)
        if not match:
            fail(f"unparsed pin line: {line.strip()}")
        current = {"name": match.group(1), "direction": match.group(3), "use": match.group(4), "shapes": [], "at": None}
        pins.append(current)
    elif current is None:
        fail(f"unparsed line before the first pin: {line.strip()}")
    elif words[:2] == ["+", "PORT"]:
        continue
    elif words[:2] == ["+", "LAYER"]:
        match = re.match(r"\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$", line)
        if not match:
            fail(f"unparsed shape of {current['name']}: {line.strip()}")
        current["shapes"].append((match.group(1), *[int(value) for value in match.groups()[1:]]))
    elif words[:2] in (["+", "FIXED"], ["+", "PLACED"]):
        match = re.match(r"\s*\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;$", line)
        if not match:
            fail(f"unparsed placement of {current['name']}: {line.strip()}")
        if match.group(4) != "N":
            fail(f"{current['name']} is placed {match.group(4)}, which this script does not turn")
        current["at"] = (int(match.group(2)), int(match.group(3)))
    else:
        fail(f"unparsed line of {current['name']}: {line.strip()}")
if len(pins) != int(section.group(1)):
    fail(f"PINS says {section.group(1)} pins, {len(pins)} found")

# SIGNAL PINS BY EDGE
edges = {"west": {}, "east": {}, "north": {}, "south": {}}
supply = {}
for pin in pins:
    if not pin["shapes"] or pin["at"] is None:
        fail(f"{pin['name']} has no shape or no placement")
    x, y = pin["at"]
    boxes = [(layer, x + x1, y + y1, x + x2, y + y2) for layer, x1, y1, x2, y2 in pin["shapes"]]
    if pin["use"] in ("POWER", "GROUND"):
        supply[pin["name"]] = boxes
        continue
    if len(boxes) != 1:
        fail(f"signal pin {pin['name']} has {len(boxes)} shapes")
    layer, x1, y1, x2, y2 = boxes[0]
    touched = [edge for edge, hit in (("west", x1 == 0), ("east", x2 == die_width),
                                      ("north", y2 == die_height), ("south", y1 == 0)) if hit]
    if len(touched) != 1:
        fail(f"{pin['name']} touches {len(touched)} edges of the die")
    edge = touched[0]
    along = (y1 + y2) / 2 if edge in ("west", "east") else (x1 + x2) / 2
    group = re.sub(r"\[\d+\]$", "", pin["name"])
    entry = edges[edge].setdefault(group, {"direction": pin["direction"], "layers": set(), "positions": []})
    if entry["direction"] != pin["direction"]:
        fail(f"{group} has pins of both directions")
    entry["layers"].add(layer)
    entry["positions"].append(along / scale)

lines = {"pins": []}
for edge, axis in (("west", "y"), ("east", "y"), ("north", "x"), ("south", "x")):
    groups = edges[edge]
    if not groups:
        continue
    rows = []
    for group, entry in sorted(groups.items(), key=lambda item: min(item[1]["positions"])):
        positions = sorted(entry["positions"])
        pitch = (positions[-1] - positions[0]) / (len(positions) - 1) if len(positions) > 1 else 0.0
        direction = {"INPUT": "in", "OUTPUT": "out"}.get(entry["direction"], entry["direction"].lower())
        rows.append([f"``{group}``", direction, str(len(positions)), ",".join(sorted(entry["layers"])), micron(positions[0]),
                     micron(positions[-1]), micron(pitch) if len(positions) > 1 else ""])
    count = sum(len(entry["positions"]) for entry in groups.values())
    if lines["pins"]:
        lines["pins"].append("")
    lines["pins"].append(f"{edge.capitalize()} edge, {count} pins, positions in {axis} (um):")
    lines["pins"].append("")
    lines["pins"] += table(["Port", "Dir", "Pins", "Layer", "First", "Last", "Pitch"], rows)

# SUPPLY STRAPS
# The supply pins are the M9 straps. The M8 straps under them come from the special nets.
special = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
if not special:
    fail("no SPECIALNETS section")
net_text = {}
for block in re.split(r"^    - ", special.group(1), flags=re.M)[1:]:
    net_text[block.split()[0]] = block
rows = []
for net in ("VDD", "VSS"):
    if net not in supply or net not in net_text:
        fail(f"no supply pin or special net {net}")
    layers = {}
    for layer, x1, y1, x2, y2 in supply[net]:
        if x2 - x1 >= y2 - y1:
            fail(f"{net} pin shape on {layer} is not a vertical strap")
        layers.setdefault(layer, []).append(((x1 + x2) / 2 / scale, (x2 - x1) / scale, y1 / scale, y2 / scale))
    for match in re.finditer(r"(?:\+ ROUTED|NEW) M8 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", net_text[net]):
        width, x1, y1, x2, y2 = (int(value) for value in match.groups())
        if y1 != y2:
            fail(f"{net} M8 stripe is not horizontal: {match.group(0)}")
        layers.setdefault("M8", []).append((y1 / scale, width / scale, x1 / scale, x2 / scale))
    for layer in ("M8", "M9"):
        straps = sorted(layers.get(layer, []))
        if len(straps) < 2:
            fail(f"{net} has fewer than two straps on {layer}")
        steps = {round(second[0] - first[0], 3) for first, second in zip(straps, straps[1:])}
        widths = {round(strap[1], 3) for strap in straps}
        if len(steps) != 1 or len(widths) != 1:
            fail(f"{net} straps on {layer} are not evenly spaced or of one width: {sorted(steps)}, {sorted(widths)}")
        axis, span = ("x", "y") if layer == "M9" else ("y", "x")
        rows.append([net, layer, "vertical" if layer == "M9" else "horizontal", str(len(straps)),
                     micron(widths.pop()), f"{axis} {micron(straps[0][0])} to {micron(straps[-1][0])}",
                     micron(steps.pop()),
                     f"{span} {micron(min(strap[2] for strap in straps))} to {micron(max(strap[3] for strap in straps))}"])
lines["supply"] = table(["Net", "Layer", "Direction", "Straps", "Width", "Centres (um)", "Pitch", "Extent (um)"], rows)

# BUMP SITES
# Each bump feeds its own M9 strap at points 2 um apart over its pad, so the site is the
# middle of a run of points on one strap.
sites = []
for net in ("VDD", "VSS"):
    path = f"{args.bumps}/bumps_{net}.loc"
    try:
        points = []
        for line in open(path):
            fields = [field.strip() for field in line.split(",")]
            if len(fields) != 4:
                fail(f"unparsed line in {path}: {line.strip()}")
            points.append((float(fields[0]), float(fields[1])))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not points:
        fail(f"{path} has no feed points")
    runs = []
    for x, y in sorted(points):
        if runs and runs[-1][0] == x and abs(y - runs[-1][-1][1]) <= 2.0 + 1e-6:
            runs[-1][-1] = (runs[-1][-1][0], y)
        else:
            runs.append([x, (y, y)])
    for x, (low, high) in runs:
        sites.append((round((low + high) / 2, 3), x, net, high - low))
rows_by_y = {}
for y, x, net, length in sites:
    rows_by_y.setdefault(y, {"VDD": [], "VSS": []})[net].append(x)
rows = []
for y in sorted(rows_by_y):
    rows.append([micron(y), ", ".join(micron(x) for x in sorted(rows_by_y[y]["VDD"])),
                 ", ".join(micron(x) for x in sorted(rows_by_y[y]["VSS"]))])
lengths = {round(site[3], 3) for site in sites}
if len(lengths) != 1:
    fail(f"bump feed runs of different lengths: {sorted(lengths)}")
lines["bumps"] = table(["Bump row y (um)", "VDD straps at x (um)", "VSS straps at x (um)"], rows)
lines["bumps"] += ["", f"{len(sites)} bumps, each fed over {micron(lengths.pop())} um of its strap."]

# OUTPUT
if not args.update:
    for region, region_lines in lines.items():
        print(f"[{region}]")
        print("\n".join(region_lines))
        print()
    sys.exit(0)
document = open(args.update).read()
for region, region_lines in lines.items():
    begin = f".. generated by scripts/pin_map.py: {region}\n"
    end = f".. end of generated {region}\n"
    if document.count(begin) != 1 or document.count(end) != 1:
        fail(f"{args.update} must hold exactly one pair of {region} markers")
    head, rest = document.split(begin)
    _, tail = rest.split(end)
    document = head + begin + "\n" + "\n".join(region_lines) + "\n\n" + end + tail
open(args.update, "w").write(document)
print(f"pin_map: {args.update} updated from {args.def_file}")
