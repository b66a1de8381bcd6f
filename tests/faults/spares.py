#!/usr/bin/env python3
# Deliberate test bug: writes a copy of a DEF or chain file with the spare cells damaged or
# wired in by hand, or a sign-off report that judged such a copy, for the checks' spare-cell
# items.
import hashlib
import json
import re
import sys
from pathlib import Path


def sections(lines, name):
    start = next(index for index, line in enumerate(lines) if line.startswith(f"{name} "))
    end = lines.index(f"END {name}", start)
    return start, end


def statements(lines, start, end):
    """Each statement of a section as [first, last] line indices."""
    found = []
    index = start + 1
    while index < end:
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        found.append([first, index])
        index += 1
    return found


def statement_name(lines, statement):
    return lines[statement[0]].split()[1]


def rewrite(lines, name, keep):
    """Keeps the section's statements that keep() accepts, with the count in its header."""
    start, end = sections(lines, name)
    kept = [lines[first:last + 1] for first, last in statements(lines, start, end) if keep(lines[first:last + 1])]
    header = re.sub(r"\d+", str(len(kept)), lines[start], count=1)
    return lines[:start] + [header] + [line for block in kept for line in block] + lines[end:]


def pin_pattern(instance, pin=r"\S+"):
    return re.compile(rf" \( {re.escape(instance)} {pin} \)")


def strip_pins(lines, instances):
    start, end = sections(lines, "NETS")
    for first, last in statements(lines, start, end):
        for index in range(first, last + 1):
            for instance in instances:
                lines[index] = pin_pattern(instance).sub("", lines[index])
    return lines


def components(lines):
    start, end = sections(lines, "COMPONENTS")
    return {lines[first].split()[1]: lines[first].split()[2] for first, last in statements(lines, start, end)}


def net_of(lines, instance, pin):
    """The statement of the net that holds the pin, as [first, last], or None."""
    start, end = sections(lines, "NETS")
    pattern = pin_pattern(instance, re.escape(pin))
    for first, last in statements(lines, start, end):
        if any(pattern.search(lines[index]) for index in range(first, last + 1)):
            return [first, last]
    return None


def unhook(lines, instance, pin):
    statement = net_of(lines, instance, pin)
    if statement:
        for index in range(statement[0], statement[1] + 1):
            lines[index] = pin_pattern(instance, re.escape(pin)).sub("", lines[index])


def hook(lines, instance, pin, statement):
    name = statement_name(lines, statement)
    lines[statement[0]] = lines[statement[0]].replace(f"- {name} ", f"- {name} ( {instance} {pin} ) ", 1)


def chain_input(lines, masters, statement):
    """The next chain input on a net, through the buffers that hold repair put there."""
    text = " ".join(lines[statement[0]:statement[1] + 1])
    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", text):
        master = masters.get(instance, "")
        if (master.startswith("SDFH") and pin == "SI") or (master.startswith("DLL") and pin == "D"):
            return instance, pin, statement
        if re.match(r"(BUF|HB)", master) and pin == "A":
            return chain_input(lines, masters, net_of(lines, instance, "Y"))
    sys.exit(f"net {statement_name(lines, statement)} reaches no chain input")


def add_net(lines, name, pins):
    for instance, pin in pins:
        unhook(lines, instance, pin)
    start, end = sections(lines, "NETS")
    text = " ".join(f"( {instance} {pin} )" for instance, pin in pins)
    lines.insert(end, f"    - {name} {text} + USE SIGNAL ;")
    lines[start] = re.sub(r"\d+", lambda number: str(int(number.group()) + 1), lines[start], count=1)


def cluster_members(lines, cluster):
    start, end = sections(lines, "COMPONENTS")
    return [statement_name(lines, statement) for statement in statements(lines, start, end)
            if statement_name(lines, statement).startswith(f"spare_{cluster}_")]


action, source, out = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
arguments = sys.argv[4:]
lines = source.read_text().splitlines()

if action == "drop":
    # Whole clusters and their tie nets leave.
    members = {name for cluster in arguments for name in cluster_members(lines, cluster)}
    nets = {f"spare_{cluster}_low" for cluster in arguments}
    lines = rewrite(lines, "COMPONENTS", lambda block: block[0].split()[1] not in members)
    lines = rewrite(lines, "NETS", lambda block: block[0].split()[1] not in nets)
elif action == "remove":
    # One cell of a cluster leaves, with its pins on the tie net.
    instance = arguments[0]
    lines = rewrite(lines, "COMPONENTS", lambda block: block[0].split()[1] != instance)
    lines = strip_pins(lines, [instance])
elif action == "unfix":
    instance = arguments[0]
    start, end = sections(lines, "COMPONENTS")
    for first, last in statements(lines, start, end):
        if statement_name(lines, [first, last]) == instance:
            for index in range(first, last + 1):
                lines[index] = lines[index].replace("+ FIXED", "+ PLACED")
elif action == "cut":
    # One input pin leaves its tie net and stays open.
    instance, pin = arguments
    start, end = sections(lines, "NETS")
    for index in range(start, end):
        lines[index] = pin_pattern(instance, re.escape(pin)).sub("", lines[index])
elif action == "hook":
    # A spare output joins a working net.
    instance, pin, net = arguments
    start, end = sections(lines, "NETS")
    for first, last in statements(lines, start, end):
        if statement_name(lines, [first, last]) == net:
            lines[first] = lines[first].replace(f"- {net} ", f"- {net} ( {instance} {pin} ) ", 1)
elif action == "clone":
    # Copies of a cluster on top of it, each with its own tie net, to raise the spare area.
    cluster, count = arguments[0], int(arguments[1])
    members = cluster_members(lines, cluster)
    start, end = sections(lines, "COMPONENTS")
    blocks = [lines[first:last + 1] for first, last in statements(lines, start, end)
              if statement_name(lines, [first, last]) in members]
    net_start, net_end = sections(lines, "NETS")
    net = next(lines[first:last + 1] for first, last in statements(lines, net_start, net_end)
               if statement_name(lines, [first, last]) == f"spare_{cluster}_low")
    numbers = [int(match.group(1)) for line in lines[start:end] for match in [re.match(r"\s+- spare_(\d+)_", line)] if match]
    added_cells, added_nets = [], []
    for copy in range(count):
        name = f"spare_{max(numbers) + 1 + copy}"
        added_cells += [line.replace(f"spare_{cluster}_", f"{name}_") for block in blocks for line in block]
        added_nets += [line.replace(f"spare_{cluster}_", f"{name}_") for line in net]
    lines = lines[:end] + added_cells + lines[end:]
    lines[start] = re.sub(r"\d+", lambda number: str(int(number.group()) + len(members) * count), lines[start], count=1)
    net_start, net_end = sections(lines, "NETS")
    lines = lines[:net_end] + added_nets + lines[net_end:]
    lines[net_start] = re.sub(r"\d+", lambda number: str(int(number.group()) + count), lines[net_start], count=1)
elif action == "chain":
    # A spare flop joins a chain of a chain file after the chain's first element.
    chain, instance = arguments
    elements = [index for index, line in enumerate(lines) if line.split()[:1] == [chain]]
    first = lines[elements[0]].split()
    lines.insert(elements[0] + 1, " ".join([chain, "0", "flop", instance, first[4]]))
    for position, index in enumerate(elements[:1] + [index + 1 for index in elements]):
        fields = lines[index].split()
        fields[1] = str(position)
        lines[index] = " ".join(fields)
elif action == "wire":
    # A spare flop takes the clock and scan enable of a design flop and follows it on its
    # chain, and a spare AO32 reads the net on that flop's D and drives the spare's D.
    flop, ao32, neighbour = arguments
    masters = components(lines)
    for pin in ("CLK", "SE"):
        unhook(lines, flop, pin)
        hook(lines, flop, pin, net_of(lines, neighbour, pin))
    following, following_pin, link = chain_input(lines, masters, net_of(lines, neighbour, "QN"))
    unhook(lines, flop, "SI")
    hook(lines, flop, "SI", link)
    add_net(lines, f"eco_{flop}_qn", [(flop, "QN"), (following, following_pin)])
    unhook(lines, ao32, "A1")
    hook(lines, ao32, "A1", net_of(lines, neighbour, "D"))
    add_net(lines, f"eco_{flop}_d", [(ao32, "Y"), (flop, "D")])
    print(f"{flop} between {neighbour} and {following}, D from {ao32}")
elif action == "judged":
    # A copy of a sign-off report that counts the damaged files among those it judged, for
    # the checks that compare their checksums with it.
    report = json.loads(source.read_text())
    for path in arguments:
        report["inputs"][str(Path(path).resolve())] = hashlib.sha256(Path(path).read_bytes()).hexdigest()
    lines = json.dumps(report, indent=1).splitlines()
else:
    sys.exit(f"no action {action}")

out.write_text("\n".join(lines) + "\n")
print(f"{action} {' '.join(arguments)}: {out}")
