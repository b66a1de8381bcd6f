#!/usr/bin/env python3
import hashlib
import sys

# DIGEST OF A TRACE
# One line for each signal of the bench's own scope: its name, its number of value changes
# and a hash of its (time, value) sequence. The simulator writes the whole hierarchy, so
# signals below the bench are left out: they change with any change of the RTL.
vcd_path, out_path = sys.argv[1], sys.argv[2]
codes = {}
scope = []
hashes = {}
counts = {}
time = "0"
with open(vcd_path) as vcd:
    in_header = True
    for line in vcd:
        words = line.split()
        if not words:
            continue
        if in_header:
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and len(scope) == 2:
                codes.setdefault(words[3], []).append(words[4])
            elif words[0] == "$enddefinitions":
                in_header = False
            continue
        kind = words[0][0]
        if kind == "#":
            time = words[0][1:]
            continue
        if kind in "bBrR":
            value, code = words[0][1:], words[1]
        elif kind in "01xzXZ":
            value, code = kind, words[0][1:]
        else:
            continue
        for name in codes.get(code, []):
            if name not in hashes:
                hashes[name] = hashlib.sha256()
                counts[name] = 0
            hashes[name].update(f"{time} {value}\n".encode())
            counts[name] += 1

if not hashes:
    sys.exit(f"{vcd_path}: no signal of the bench's scope")
with open(out_path, "w") as out:
    for name in sorted(hashes):
        out.write(f"{name} {counts[name]} {hashes[name].hexdigest()[:16]}\n")
