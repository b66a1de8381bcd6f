#!/usr/bin/env python3
import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--part", required=True, help="the partition's sign-off report.json")
parser.add_argument("--top", required=True, help="the top's sign-off report.json")
parser.add_argument("--bist", required=True, help="logic power in BIST, one line a level")
parser.add_argument("--copies", type=int, default=4)
parser.add_argument("--factor", type=float, default=1.25)
parser.add_argument("--limit", type=float, default=3.0, help="percent per rail")
args = parser.parse_args()


def fail(text):
    print(f"FAIL ir_sum: {text}")
    sys.exit(1)


# SIGN-OFF FIGURES
def level_figures(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    figures = report.get("figures", {})
    ir = report.get("checks", {}).get("ir", {})
    drops = {}
    for item in ir.get("items", []):
        match = re.match(r"drop/(\w+)$", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if not value:
            fail(f"unparsed drop item in {path}: {item}")
        drops[match.group(1)] = float(value.group(1))
    for rail in ("VDD", "VSS"):
        if rail not in drops:
            fail(f"{path} has no drop for {rail}")
    for name in ("power_mw", "macro_power_mw"):
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{path} has no figure {name}")
    return drops, figures["power_mw"], figures["macro_power_mw"]


part_drops, part_power, part_macros = level_figures(args.part)
top_drops, top_power, top_macros = level_figures(args.top)

# BIST LOGIC POWER
# Sign-off prices the macros alike in every workload, so BIST differs from the
# prefill workload only in the logic's power, which the BIST simulation gives.
bist = {}
for line in open(args.bist):
    fields = line.split()
    if len(fields) == 2 and fields[0] in ("rglru_part", "rglru_top") and re.fullmatch(r"[0-9.]+", fields[1]):
        bist[fields[0]] = float(fields[1])
    elif fields:
        fail(f"unparsed line in {args.bist}: {line.strip()}")
for level in ("rglru_part", "rglru_top"):
    if level not in bist:
        fail(f"{args.bist} has no BIST power for {level}")

# PEAKS
# The top's macro power holds the ring and every partition's whole power, so a top run
# whose partitions drew nothing fails here.
if min(part_power, top_power, bist["rglru_part"], bist["rglru_top"]) <= 0:
    fail("a level or its BIST logic draws no power")
part_bist = part_macros + bist["rglru_part"]
ring = top_macros - args.copies * part_power
if ring <= 0:
    fail(f"the top's macro power {top_macros:.2f} mW does not hold {args.copies} partitions of {part_power:.2f} mW")
top_bist = ring + args.copies * part_bist + bist["rglru_top"]
part_scale = max(part_power, part_bist) / part_power
top_scale = max(top_power, top_bist) / top_power

print(f"{'level':<12}{'prefill mW':>12}{'BIST mW':>10}{'peak/prefill':>14}")
print(f"{'rglru_part':<12}{part_power:>12.2f}{part_bist:>10.2f}{part_scale:>14.3f}")
print(f"{'rglru_top':<12}{top_power:>12.2f}{top_bist:>10.2f}{top_scale:>14.3f}")
print()

# SUM PER RAIL
failed = False
print(f"{'rail':<6}{'partition %':>13}{'top %':>9}{'at peak x ' + str(args.factor) + ' %':>22}{'limit %':>9}")
for rail in ("VDD", "VSS"):
    total = args.factor * (part_scale * part_drops[rail] + top_scale * top_drops[rail])
    print(f"{rail:<6}{part_drops[rail]:>13.3f}{top_drops[rail]:>9.3f}{total:>22.3f}{args.limit:>9.1f}")
    failed = failed or total > args.limit
if failed:
    fail(f"the summed drop exceeds {args.limit}%")
print("PASS ir_sum")
