#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

# Setup is compared at slow and hold at fast, the corners whose clock arrival the flattened
# files hold. The other pairs are listed for information.
COMPARED = {"slow": ("setup", "setup_inputs", "setup_outputs"), "fast": ("hold", "hold_inputs", "hold_outputs")}
TOLERANCE = 0.01  # ps
METRICS = ("setup", "setup_inputs", "setup_outputs", "hold", "hold_inputs", "hold_outputs")


def read_messages(log):
    """Warnings and errors that OpenSTA printed while it read the SDC."""
    text = Path(log).read_text()
    if "SDC READ BEGIN" not in text or "SDC READ END" not in text:
        return ["the session did not finish reading the SDC"]
    inside = text.split("SDC READ BEGIN", 1)[1].split("SDC READ END", 1)[0]
    return [line for line in inside.splitlines() if re.search(r"warning|error", line, re.I)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    work = Path(args.work)
    lines = [f"{'level':<11} {'mode':<8} {'corner':<6} {'figure':<14} {'original':>10} {'flattened':>10}  verdict"]
    failures = 0
    for level in args.levels:
        for mode in args.modes:
            for corner, compared in COMPARED.items():
                original = json.loads((work / level / f"sdc_{mode}_{corner}.json").read_text())["slacks"]
                flat = json.loads((work / level / f"check_{mode}_{corner}.json").read_text())["slacks"]
                for message in read_messages(work / level / f"check_{mode}_{corner}.log"):
                    lines.append(f"{level:<11} {mode:<8} {corner:<6} read: {message}")
                    failures += 1
                for metric in METRICS:
                    one, other = original[metric], flat[metric]
                    if metric not in compared:
                        verdict = "listed"
                    elif one is None or other is None:
                        verdict = "FAIL (no path)"
                    elif abs(one - other) <= TOLERANCE:
                        verdict = "same"
                    else:
                        verdict = f"FAIL ({other - one:+.3f} ps)"
                    failures += verdict.startswith("FAIL")
                    show = lambda value: "-" if value is None else f"{value:.3f}"
                    lines.append(f"{level:<11} {mode:<8} {corner:<6} {metric:<14} {show(one):>10} {show(other):>10}  {verdict}")
    lines.append(f"HANDOFF SDC CHECK {'PASS' if failures == 0 else 'FAIL'}")
    # A failed report is kept beside the target, so that make runs the comparison again.
    out = Path(args.out) if failures == 0 else Path(args.out + ".failed")
    out.write_text("\n".join(lines) + "\n")
    if failures == 0:
        Path(args.out + ".failed").unlink(missing_ok=True)
    print("\n".join(line for line in lines if "FAIL" in line or line.startswith("HANDOFF")))
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
