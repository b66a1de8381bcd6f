#!/usr/bin/env python3
# Deliberate test bug: damages a scan chain file in place, for the sign-off fault runs.
import sys
from pathlib import Path

action, path, chain, count = sys.argv[1], Path(sys.argv[2]), sys.argv[3], int(sys.argv[4])
lines = path.read_text().splitlines()
elements = [index for index, line in enumerate(lines) if line.split()[:1] == [chain]]

if action == "swap":
    # Two neighbouring top flops of the chain change places.
    first = next(index for index in elements
                 if int(lines[index].split()[1]) >= count and "/" not in lines[index].split()[3]
                 and lines[index].split()[2] == "flop" and lines[index + 1].split()[2] == "flop")
    one, two = lines[first].split(), lines[first + 1].split()
    one[3], two[3] = two[3], one[3]
    lines[first], lines[first + 1] = " ".join(one), " ".join(two)
elif action == "drop":
    # The first top flops of the chain are taken out, an even number so that the
    # chain's inversion stays.
    if count % 2:
        sys.exit("drop an even number of flops")
    dropped = [index for index in elements
               if lines[index].split()[2] == "flop" and "/" not in lines[index].split()[3]][:count]
    kept = [index for index in elements if index not in dropped]
    for position, index in enumerate(kept):
        fields = lines[index].split()
        fields[1] = str(position)
        lines[index] = " ".join(fields)
    for index, line in enumerate(lines):
        fields = line.split()
        if fields[:2] == ["chain", chain]:
            fields[5] = str(int(fields[5]) - count)
            lines[index] = " ".join(fields)
    lines = [line for index, line in enumerate(lines) if index not in set(dropped)]
else:
    sys.exit(f"no action {action}")

path.write_text("\n".join(lines) + "\n")
print(f"{action} on chain {chain} of {path}")
