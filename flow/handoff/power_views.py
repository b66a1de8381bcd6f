#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys

CORNERS = ("slow", "typical", "fast")
CORNER_TAGS = {"slow": "SS", "typical": "TT", "fast": "FF"}

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--report", required=True, help="the level's sign-off report.json")
parser.add_argument("--def", dest="def_file", required=True, help="the final DEF that the report must be of")
parser.add_argument("--runs", required=True, help="folder of the corner runs, power_CORNER.txt")
parser.add_argument("--views-in", required=True, help="folder of the timing views, LEVEL_CORNER.lib")
parser.add_argument("--views-out", required=True)
parser.add_argument("--clock-pin", default="clk")
parser.add_argument("--clock-mhz", type=float, required=True)
parser.add_argument("--energy-scale", type=float, default=1.0, help="scratch copies only")
parser.add_argument("--summary", required=True)
args = parser.parse_args()


def fail(text):
    print(f"FAIL power_views {args.level}: {text}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# SIGN-OFF RUN
try:
    report = json.load(open(args.report))
except (OSError, ValueError) as error:
    fail(f"cannot read {args.report}: {error}")
def_key = os.path.relpath(args.def_file)
if report.get("inputs", {}).get(def_key) != sha256(args.def_file):
    fail(f"{args.report} was not made on the current {def_key}; sign the level off again")
power_check = report.get("checks", {}).get("power", {})
if power_check.get("status") != "pass":
    fail(f"the power check in {args.report} did not pass (status {power_check.get('status')})")
total_text = next((item.get("text", "") for item in power_check.get("items", []) if item.get("name") == "total"), "")
corner_match = re.search(r"corner (\w+)$", total_text)
if not corner_match:
    fail(f"unparsed power total in {args.report}: '{total_text}'")
if corner_match.group(1) != "TT":
    fail(f"sign-off priced the workload at {corner_match.group(1)}, and the typical view needs TT")
figures = report.get("figures", {})
for name in ("power_mw", "leakage_power_mw"):
    if not isinstance(figures.get(name), (int, float)) or figures[name] <= 0:
        fail(f"{args.report} has no figure {name}")
signoff_dynamic = figures["power_mw"] - figures["leakage_power_mw"]
signoff_leakage = figures["leakage_power_mw"]
signoff_run = f"sign-off of {args.level} on final DEF {sha256(args.def_file)[:12]}"


# CORNER RUNS
def corner_run(corner):
    path = os.path.join(args.runs, f"power_{corner}.txt")
    values = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        fields = line.split()
        if len(fields) != 2:
            fail(f"unparsed line in {path}: {line}")
        values[fields[0]] = fields[1]
    if values.get("level") != args.level or values.get("corner") != corner:
        fail(f"{path} is not a run of {args.level} at {corner}")
    for name in ("total_mw", "leakage_mw"):
        if not re.fullmatch(r"[0-9.]+", values.get(name, "")) or float(values[name]) <= 0:
            fail(f"{path} has no figure {name}")
    return {"path": path, "dynamic": float(values["total_mw"]) - float(values["leakage_mw"]),
            "leakage": float(values["leakage_mw"])}


runs = {corner: corner_run(corner) for corner in CORNERS}

# Our typical run must price leakage as sign-off did, or its corner steps mean nothing.
leakage_error = abs(runs["typical"]["leakage"] / signoff_leakage - 1)
if leakage_error > 0.01:
    fail(f"typical leakage {runs['typical']['leakage']:.4f} mW in {runs['typical']['path']} "
         f"differs from sign-off's {signoff_leakage:.4f} mW by {100 * leakage_error:.2f}%")

# FIGURES OF EACH CORNER
# Sign-off prices the workload at TT only. At SS and FF the dynamic power moves by the step
# that our runs show from TT, which leaves sign-off's macro estimates in every corner.
transitions_per_second = 2 * args.clock_mhz * 1e6
views = {}
for corner in CORNERS:
    if corner == "typical":
        dynamic = signoff_dynamic
        leakage = signoff_leakage
        dynamic_source = f"{signoff_run} at TT"
        leakage_source = dynamic_source
    else:
        dynamic = signoff_dynamic + runs[corner]["dynamic"] - runs["typical"]["dynamic"]
        leakage = runs[corner]["leakage"]
        dynamic_source = (f"{signoff_run} at TT, moved by the step from TT to {CORNER_TAGS[corner]} "
                          f"in {runs[corner]['path']} and {runs['typical']['path']}")
        leakage_source = f"{runs[corner]['path']}, the routed netlist at {CORNER_TAGS[corner]} with the workload's activity"
    views[corner] = {"dynamic_mw": dynamic, "leakage_mw": leakage,
                     "energy_j": args.energy_scale * dynamic * 1e-3 / transitions_per_second,
                     "dynamic_source": dynamic_source, "leakage_source": leakage_source}


# LIBERTY
def unit(text, pattern, name, path):
    match = re.search(pattern, text, re.MULTILINE | re.IGNORECASE)
    if not match:
        fail(f"no {name} in {path}")
    return match


def group_end(lines, start):
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    fail(f"unbalanced braces after line {start + 1}")


def annotate(path, corner, figures):
    text = open(path).read()
    if re.search(r"\b(cell_leakage_power|internal_power|leakage_power)\s*[:(]", text):
        fail(f"{path} already carries power")
    scales = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}
    leakage_unit = unit(text, r"^\s*leakage_power_unit\s*:\s*\"?1([fpnum]?)w\"?\s*;", "leakage_power_unit", path)
    cap_unit = unit(text, r"^\s*capacitive_load_unit\s*\(\s*1\s*,\s*([fpnu]?)f\s*\)\s*;", "capacitive_load_unit", path)
    unit(text, r"^\s*voltage_unit\s*:\s*\"1V\"\s*;", "voltage_unit of 1V", path)
    # Internal energy is in the capacitance unit times the voltage unit squared.
    leakage_value = figures["leakage_mw"] * 1e-3 / scales[leakage_unit.group(1).lower()]
    energy_value = figures["energy_j"] / scales[cap_unit.group(1).lower()]
    energy_name = cap_unit.group(1).lower() + "J"

    lines = text.split("\n")
    cells = [index for index, line in enumerate(lines) if re.match(rf'\s*cell\s*\(\s*"?{args.level}"?\s*\)\s*{{', line)]
    if len(cells) != 1:
        fail(f"{path} has {len(cells)} cells named {args.level}")
    cell_end = group_end(lines, cells[0])
    clocks = [index for index in range(cells[0], cell_end)
              if re.match(rf'\s*pin\s*\(\s*"?{args.clock_pin}"?\s*\)\s*{{', lines[index])]
    if len(clocks) != 1:
        fail(f"{path} has {len(clocks)} pins named {args.clock_pin} in {args.level}")
    if not any(re.match(r"\s*clock\s*:\s*true\s*;", line) for line in lines[clocks[0]:group_end(lines, clocks[0])]):
        fail(f"{args.clock_pin} is not a clock pin in {path}")
    attributes_end = cells[0] + 1
    while re.match(r"\s*\w+\s*:\s*[^{}]*;\s*$", lines[attributes_end]):
        attributes_end += 1

    leakage_lines = [
        f"    /* Leakage at {CORNER_TAGS[corner]}, {figures['leakage_mw']:.4f} mW, from {figures['leakage_source']}. */",
        f"    cell_leakage_power : {leakage_value:.1f};",
    ]
    energy = f"{energy_value:.4f}"
    internal_lines = [
        f"      /* Dynamic power of the workload, {figures['dynamic_mw']:.4f} mW with the macros and without leakage,",
        f"         over {transitions_per_second / 1e9:g}e9 transitions a second at {args.clock_mhz:g} MHz: {energy} {energy_name} a transition.",
        f"         From {figures['dynamic_source']}. */",
        "      internal_power() {",
        '        related_pg_pin : "VDD";',
        "        rise_power(scalar) {",
        f'          values("{energy}");',
        "        }",
        "        fall_power(scalar) {",
        f'          values("{energy}");',
        "        }",
        "      }",
    ]
    clock_end = group_end(lines, clocks[0])
    lines[clock_end:clock_end] = internal_lines
    lines[attributes_end:attributes_end] = leakage_lines
    return "\n".join(lines)


os.makedirs(args.views_out, exist_ok=True)
for corner in CORNERS:
    source = os.path.join(args.views_in, f"{args.level}_{corner}.lib")
    target = os.path.join(args.views_out, f"{args.level}_{corner}.lib")
    try:
        annotated = annotate(source, corner, views[corner])
    except OSError as error:
        fail(f"cannot read {source}: {error}")
    with open(target + ".new", "w") as file:
        file.write(annotated)
    os.replace(target + ".new", target)

# SUMMARY
with open(args.summary, "w") as file:
    file.write(f"{'corner':<9}{'dynamic mW':>12}{'leakage mW':>12}{'energy pJ':>11}  sources\n")
    for corner in CORNERS:
        figures = views[corner]
        file.write(f"{corner:<9}{figures['dynamic_mw']:>12.4f}{figures['leakage_mw']:>12.4f}"
                   f"{figures['energy_j'] * 1e12:>11.4f}  dynamic: {figures['dynamic_source']}\n")
        file.write(f"{'':<44}  leakage: {figures['leakage_source']}\n")
    if args.energy_scale != 1.0:
        file.write(f"energies scaled by {args.energy_scale:g}, a scratch copy for the round-trip check\n")
print(open(args.summary).read(), end="")
