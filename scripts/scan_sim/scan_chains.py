#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

CHAINS = 24
SNAPSHOTS = 8
BALANCE_LIMIT = 0.02


# CHAIN FILES
# One header line a chain (chain N SCAN_IN SCAN_OUT length FLOPS latches LATCHES inverts
# yes|no) and one line an element in shift order from scan_in (chain, position, kind,
# instance, cell, clock, edge, inverts). Hierarchy in an instance path is written with '/'.
def read_chains(path):
    chains = {}
    headers = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or line.startswith("#"):
            continue
        if fields[0] == "chain":
            if len(fields) != 10 or fields[4::2] != ["length", "latches", "inverts"]:
                sys.exit(f"{path}:{number}: unreadable chain line")
            headers[int(fields[1])] = {"length": int(fields[5]), "latches": int(fields[7]), "inverts": fields[9] == "yes"}
            continue
        if len(fields) != 8 or fields[2] not in ("flop", "latch") or fields[7] not in ("yes", "no"):
            sys.exit(f"{path}:{number}: unreadable element line")
        chain, position, kind, instance, cell, clock, edge, inverts = fields
        chains.setdefault(int(chain), []).append((int(position), kind, instance.split("/"), clock, inverts == "yes"))
    if sorted(chains) != sorted(headers):
        sys.exit(f"{path}: chain lines and element lines name different chains")
    for chain, elements in chains.items():
        elements.sort(key=lambda element: element[0])
        positions = [element[0] for element in elements]
        if positions != list(range(len(elements))):
            sys.exit(f"{path}: chain {chain} has gaps or repeats in its positions")
        header = headers[chain]
        flops = sum(1 for element in elements if element[1] == "flop")
        latches = len(elements) - flops
        parity = sum(1 for element in elements if element[4]) % 2 == 1
        if (flops, latches, parity) != (header["length"], header["latches"], header["inverts"]):
            sys.exit(f"{path}: chain {chain} header does not match its elements")
    return {chain: [element[1:] for element in elements] for chain, elements in chains.items()}


def flatten(top_path, part_path, level):
    """Elements of every chain in shift order, as (kind, path, clock, inverts)."""
    part = read_chains(part_path)
    levels = part
    if level == "top":
        levels = read_chains(top_path)
        # Each partition's run inside a top chain must be that partition's own chain.
        for chain, elements in levels.items():
            runs = {}
            for kind, names, clock, inverts in elements:
                if len(names) > 1:
                    runs.setdefault(names[0], []).append((kind, names[1:], inverts))
            for block, run in runs.items():
                own = [(kind, names, inverts) for kind, names, clock, inverts in part.get(chain, [])]
                if run != own:
                    sys.exit(f"{top_path}: chain {chain} in {block} differs from chain {chain} of {part_path}")
    if sorted(levels) != list(range(CHAINS)):
        sys.exit(f"expected chains 0 to {CHAINS - 1}, found {sorted(levels)}")
    return [levels[chain] for chain in range(CHAINS)]


def sv_path(names, pin):
    # Every netlist name is written escaped, since most hold brackets or dots.
    return "dut." + "".join(f"\\{name} ." if index < len(names) - 1 else f"\\{name} " for index, name in enumerate(names)) + "." + pin


def flop_counts(chains):
    return [sum(1 for kind, *_ in chain if kind == "flop") for chain in chains]


def chain_inverts(chain):
    return sum(1 for *_, inverts in chain if inverts) % 2


# BALANCE
def balance(args):
    chains = flatten(args.top, args.part, args.level)
    counts = flop_counts(chains)
    latches = [sum(1 for kind, *_ in chain if kind == "latch") for chain in chains]
    for chain in range(CHAINS):
        print(f"chain {chain:2d}  flops {counts[chain]:5d}  latches {latches[chain]:2d}")
    longest = max(counts)
    shortest = min(counts)
    spread = (longest - shortest) / shortest
    verdict = "PASS" if spread <= BALANCE_LIMIT else "FAIL"
    print(f"longest {longest}, shortest {shortest}, spread {100 * spread:.2f} % (limit {100 * BALANCE_LIMIT:.0f} %)")
    print(f"CHAIN BALANCE {verdict}")
    return 0 if verdict == "PASS" else 1


# SHIFT PATTERNS
# After t shift edges, flop n of a chain (n flops before it) shows b[t-1-n] at its output
# and a transparent lockup latch with n flops before it shows b[t-n], where b[t] is the bit
# applied before edge t. Either is inverted once for every element up to and including
# itself that the chain file marks as inverting. scan_out after t edges is b[t-L],
# inverted as the chain line says.
def shift(args):
    chains = flatten(args.top, args.part, args.level)
    counts = flop_counts(chains)
    longest = max(counts)
    cycles = 2 * longest + 16
    generator = random.Random(args.seed)
    bits = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(CHAINS)]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    with open(out / "shift_in.mem", "w") as file:
        for cycle in range(cycles):
            file.write("".join(str(bits[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")

    with open(out / "shift_out.mem", "w") as file:
        for cycle in range(cycles):
            word = []
            for chain in reversed(range(CHAINS)):
                length = counts[chain]
                word.append("x" if cycle < length else str(bits[chain][cycle - length] ^ chain_inverts(chains[chain])))
            file.write("".join(word) + "\n")

    snapshots = sorted(generator.sample(range(longest, cycles), SNAPSHOTS))
    probes = []
    for chain, elements in enumerate(chains):
        before = 0
        parity = 0
        for position, (kind, names, clock, inverts) in enumerate(elements):
            parity ^= inverts
            if kind == "flop":
                expect = [bits[chain][t - 1 - before] ^ parity for t in snapshots]
                probes.append((chain, position, kind, names, sv_path(names, "QN"), expect))
                before += 1
            else:
                expect = [bits[chain][t - before] ^ parity for t in snapshots]
                probes.append((chain, position, kind, names, sv_path(names, "Q"), expect))

    write_probes(out, probes, snapshots, cycles, counts)
    print(f"{len(probes)} chain elements, {cycles} shift cycles, longest chain {longest} flops")
    return 0


def write_probes(out, probes, snapshots, cycles, counts):
    with open(out / "probe_list.txt", "w") as file:
        for chain, position, kind, names, _, _ in probes:
            file.write(f"{chain} {position} {kind} {'/'.join(names)}\n")
    with open(out / "probe_expect.mem", "w") as file:
        for *_, expect in probes:
            file.write("".join(str(bit) for bit in reversed(expect)) + "\n")
    with open(out / "probe_sample.svh", "w") as file:
        for index, (*_, path, _) in enumerate(probes):
            file.write(f"probe_value[{index}] = {path};\n")
    with open(out / "chains.svh", "w") as file:
        file.write(f"localparam int CHAINS = {CHAINS};\n")
        file.write(f"localparam int CYCLES = {cycles};\n")
        file.write(f"localparam int PROBES = {len(probes)};\n")
        file.write(f"localparam int SNAPSHOTS = {len(snapshots)};\n")
        file.write(f"localparam int SNAPSHOT_CYCLE [SNAPSHOTS] = '{{{', '.join(map(str, snapshots))}}};\n")
        file.write(f"localparam int CHAIN_FLOPS [CHAINS] = '{{{', '.join(map(str, counts))}}};\n")
        file.write(f"localparam int LONGEST = {max(counts)};\n")


# CAPTURE
# The bench samples D of every flop in chain order just before the capture edge and
# predicts the unload from it. The chain order and the inversion on the way from each
# flop to scan_out come from here.
def capture(args):
    chains = flatten(args.top, args.part, args.level)
    counts = flop_counts(chains)
    longest = max(counts)
    generator = random.Random(args.seed)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    with open(out / "load.mem", "w") as file:
        for _ in range(longest):
            file.write("".join(str(generator.randint(0, 1)) for _ in range(CHAINS)) + "\n")

    starts = []
    index = 0
    with open(out / "capture_list.txt", "w") as names_file, open(out / "capture_sample.svh", "w") as sample_file:
        for chain, elements in enumerate(chains):
            starts.append(index)
            rest = [0] * (len(elements) + 1)
            for position in reversed(range(len(elements))):
                rest[position] = rest[position + 1] ^ elements[position][3]
            for position, (kind, names, clock, inverts) in enumerate(elements):
                if kind != "flop":
                    continue
                names_file.write(f"{chain} {position} {'/'.join(names)}\n")
                sample_file.write(f"captured[{index}] = {sv_path(names, 'D')};\n")
                sample_file.write(f"shifted[{index}] = {sv_path(names, 'SI')};\n")
                sample_file.write(f"in_partition[{index}] = {int(len(names) > 1 or args.level == 'part')};\n")
                sample_file.write(f"unload_inverts[{index}] = {rest[position]};\n")
                index += 1

    with open(out / "chains.svh", "w") as file:
        file.write(f"localparam int CHAINS = {CHAINS};\n")
        file.write(f"localparam int FLOPS = {index};\n")
        file.write(f"localparam int LONGEST = {longest};\n")
        file.write(f"localparam int CHAIN_FLOPS [CHAINS] = '{{{', '.join(map(str, counts))}}};\n")
        file.write(f"localparam int CHAIN_START [CHAINS] = '{{{', '.join(map(str, starts))}}};\n")
    print(f"{index} flops on {CHAINS} chains, longest {longest}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["balance", "shift", "capture"])
    parser.add_argument("--level", choices=["part", "top"], required=True)
    parser.add_argument("--top", help="chain file of rglru_top, flat through the partitions")
    parser.add_argument("--part", required=True, help="chain file of rglru_part")
    parser.add_argument("--out", default="build/testsim")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if args.level == "top" and not args.top:
        parser.error("--top is needed at the top level")
    return {"balance": balance, "shift": shift, "capture": capture}[args.mode](args)


if __name__ == "__main__":
    sys.exit(main())
