#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from pathlib import Path

CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}

# What each hand-off file is, and how it was made, for either level or for each.
KINDS = [
    (r"LEVEL\.gds", "layout with the kit's cell layouts merged, as sign-off reads it; the SRAM macros are empty cells",
     {"rglru_part": "copy of the final GDS",
      "rglru_top": "copy of the final GDS, which holds the partition's own GDS"}),
    (r"LEVEL\.lef", "abstract: pins with layers, supply pins, full obstruction on every layer the block uses",
     {"rglru_part": "copy of the partition abstract that the top was laid out with",
      "rglru_top": "written from the final database"}),
    (r"LEVEL_(slow|typical|fast)\.lib", "timing model at {corner}, functional mode (test_mode and scan_en at 0), "
     "with leakage and the workload's dynamic power on clk",
     {"rglru_part": "copy of the partition's power view that the top was signed off with: its abstract for the corner "
                    "with power from its sign-off and the corner runs",
      "rglru_top": "written from the final database and SPEF, one session for the corner, "
                   "with power from the top's sign-off and the corner runs"}),
    (r"LEVEL\.v", "gate-level netlist without taps, fill and decaps, for simulation",
     "written from the final database"),
    (r"LEVEL_lvs\.v", "gate-level netlist with every physical cell and the supply pins, for LVS",
     "written from the final database"),
    (r"LEVEL\.spef", "parasitics for every corner (the kit has one RC rule set)",
     "copy of the flow's extraction of the final layout"),
    (r"LEVEL_(func|bist|shift|capture)\.sdc", "constraints of mode {mode}, flattened, sourcing nothing",
     "the mode's SDC read at SS and FF on the hand-off netlist and SPEF, port delays resolved to numbers"),
    (r"LEVEL_pins\.txt", "pin table: direction, use, layer, side and position",
     "read from the LEF"),
    (r"LEVEL_chains\.txt", "scan chains in shift order, with scan-in and scan-out pins, clock, edge and inversion",
     {"rglru_part": "traced through SI, QN, D and Q in the final database",
      "rglru_top": "traced through SI, QN, D and Q in the final database, partition segments from the partition's file"}),
    (r"LEVEL_spares\.txt", "spare cells by type and region, the largest change each region can carry, and every cluster's place",
     "read from the final DEF, regions from the level's settings and floorplan"),
]
TOP_FILES = {
    "sdc_check.txt": ("flattened SDC against the original: worst slacks in OpenSTA", "make handoff-check"),
    "views_check.txt": ("LEF, Liberty and LVS netlist read back in OpenROAD, pins compared", "make handoff-check"),
}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def describe(level, name):
    for pattern, what, how in KINDS:
        match = re.fullmatch(pattern.replace("LEVEL", level), name)
        if match:
            tag = match.group(1) if match.groups() else ""
            return what.format(corner=CORNER_NAMES.get(tag, tag), mode=tag), how[level] if isinstance(how, dict) else how
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    root = Path(args.handoff)
    work = Path(args.work)
    rows = []
    unknown = []
    for path in sorted(root.rglob("*")):
        if path.is_dir() or work in path.parents or path.name == Path(args.out).name:
            continue
        relative = path.relative_to(root)
        if len(relative.parts) == 2:
            found = describe(relative.parts[0], relative.parts[1])
        else:
            found = TOP_FILES.get(str(relative))
        if not found:
            unknown.append(str(relative))
            continue
        rows.append((str(relative), path.stat().st_size, sha256(path), *found))
    if unknown:
        sys.exit(f"manifest: no description for {', '.join(unknown)}")
    with open(args.out, "w") as file:
        file.write("# Hand-off of rglru_top and rglru_part, written from the final layouts.\n")
        file.write("# FILE  BYTES  SHA256\n#   what it is\n#   how it was made\n")
        for name, size, digest, what, how in rows:
            file.write(f"\n{name}  {size}  {digest}\n  {what}\n  {how}\n")
    print(f"{args.out}: {len(rows)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
