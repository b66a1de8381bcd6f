#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path


class SizeError(Exception):
    pass


# UNITS OF EACH LEVEL
# Registers and macros take the unit of the first pattern that matches their name. At the
# top, a partition's input pin is named "u_partN/pin", and an output port by its own name.
LANE = r"^g_lane\[\d+\]\.u_lane\."
FRONT = LANE + r"u_front\."

UNITS = {
    "rglru_part": [
        ("input", "pin and beat registers", [
            r"^(valid|seq|chan|first|last|clear|x|gr|gi)_(q|d1|d2)\b",
            r"^decay_q\b"]),
        ("lane front end", "input and operand delays", [
            FRONT + r"(x|gr|gi|l|clear)_0\b", FRONT + r"(x|gr|gi|l|clear|nan)_delay\b"]),
        ("lane front end", "gates (two sigmoids)", [FRONT + r"u_sigmoid_[ri]\."]),
        ("lane front end", "decay (log a, exp, expm1, square root)", [FRONT + r"u_decay\."]),
        ("lane front end", "scale (i x, s i x)", [FRONT + r"u_scale\."]),
        ("lane front end", "a and its NaN and clear select", [FRONT + r"(a|a_wait|a_wait_n)\["]),
        ("state loop", "entry pad and stage 1 (partial products, compression)", [
            LANE + r"g_pad\.", LANE + r"u_loop\.s1_"]),
        ("state loop", "stage 2 (product carry-propagate, exponent compare)", [LANE + r"u_loop\.s2_"]),
        ("state loop", "stage 3 (alignment, addition)", [LANE + r"u_loop\.s3_"]),
        ("state loop", "stage 4 and state words (rounding, load, write-back)", [
            LANE + r"u_loop\.state\[", LANE + r"(read_word|write_word|write_word_n|read_ring)\[",
            LANE + r"result_\d(_n)?\["]),
        ("output", "BF16 rounding and result registers", [
            LANE + r"result_word(_n)?\[", r"^res_(valid|seq|chan|y)(_n)?\b"]),
        ("control", "reset, phase and beat control", [
            r"^rst_q\b", r"^phase\b", r"^u_beat_ctrl\.", LANE + r"(ctrl_\w+|open_load|open_clear)\b",
            r"^scan_out\["]),
        ("decay store and collars", "decay writes, BIST bus, collars and macro inputs", [
            r"^cfg_(valid|addr|data)_q\b", r"^bist_\w+_q\b", LANE + r"u_collar\.",
            r"^u_decay_collar\.", r"^bist_fail\[", LANE + r"u_sram\.u_mem/", r"^u_decay\.u_mem/"]),
    ],
    "rglru_top": [
        ("op_sched", "pin register and ready", [r"^u_op_sched\.(pin_\w+|ready_q|ready_pin)\b", r"^op_ready$"]),
        ("op_sched", "skid buffer", [r"^u_op_sched\.(head|tail)_\w+"]),
        ("op_sched", "run tracking, phase and hazards", [
            r"^u_op_sched\.(run_\w+|after_last|op_proto_err|fp_special|phase|pending_\w+)\b"]),
        ("op_sched", "dispatch and distribution", [
            r"^u_op_sched\.(dispatch_\w+|part_\w+|reset_stage)\b",
            r"^u_part\d/(op_\w+|cfg_\w+|rst_n)$"]),
        ("op_sched", "decay writes and quiesce", [
            r"^u_op_sched\.(decay_(pending|taken|refused|addr_q|data_q)|quiet|idle_count)\b"]),
        ("res_merge", "result registers", [r"^u_res_merge\.", r"^res_(valid|seq|chan|y)\b"]),
        ("kv_ring", "pin register and skid buffer", [
            r"^u_kv_ring\.(pin_\w+|head_\w+|tail_\w+|ready_q|ready_pin)\b", r"^kv_ready$"]),
        ("kv_ring", "pairs (command and gather registers)", [
            r"^u_kv_ring\.g_pair\[\d+\]\.u_pair\.(gather_out|rd_\w+|wr_\w+|read_done)\b"]),
        ("kv_ring", "pointers, sweep and stream flags", [
            r"^u_kv_ring\.(chunk|head|fill|sweep_\w+|flag_\w+|idle_count|quiet_q|kv_proto_err)\b",
            r"^win_(valid|first|last|data)\b"]),
        ("kv_ring", "BIST bus, collars and macro inputs", [
            r"^u_kv_ring\.(bist_\w+)\b", r"^u_kv_ring\.g_pair\[\d+\]\.u_pair\.g_macro\[\d+\]\.u_collar\.",
            r"^u_kv_ring\.g_pair\[\d+\]\.u_pair\.g_macro\[\d+\]\.u_ram\.u_mem/"]),
        ("ahb_regs", "register port and decay handshake", [
            r"^u_ahb_regs\.(?!u_\w+_sync\.)", r"^(hrdata|hreadyout|hresp)\b"]),
        ("mbist_ctrl", "March C- controller", [r"^u_mbist_ctrl\.(?!u_start_sync\.)"]),
        ("mbist_ctrl", "partition BIST bus registers", [r"^part_bist_\w+", r"^u_part\d/bist_\w+$"]),
        ("tap_ctrl", "TAP controller and registers", [r"^u_tap_ctrl\.(?!u_status_sync\.)", r"^tdo$"]),
        ("synchronizers", "reset and status synchronizers", [
            r"^u_(core|fabric)_reset\.", r"\.u_\w+_sync\.",
            r"^u_part\d/(scan_en|test_mode|scan_in)$", r"^scan_out\["]),
    ],
}

# CELLS ADDED BY LAYOUT
# An instance of the final DEF that synthesis did not make is sorted by its name.
# Taps, end caps, macros and spare cells are FIXED, fill and decap are named FILLER_*.
PLACED_KINDS = [
    ("hold buffers", [r"^hold\d+$"]),
    ("repair buffers", [r"^(rebuffer|split|load_slew|max_cap|max_length|wire)\d+$"]),
    ("logic rebuilt by timing repair", [r"^remap\d+$"]),
    ("tie cells", [r"\$_\w+_\d+$"]),
    ("clock tree", [r"^clkbuf_", r"_clock_buffer$", r"^\w+_delay_\d+$"]),
    ("port buffers", [r"^(input|output)\d+$"]),
    ("scan lockups", [r"^scan_lockup_\d+_\d+$"]),
    ("spare cells in use", []),
    ("spare cells", [r"^spare_\d+_[a-z0-9]+_\d+$"]),
]
FIXED_KINDS = ("spare cells in use", "spare cells")
UNPLACED_KINDS = [
    ("taps and end caps", [r"^TAP_TAPCELL_ROW_", r"^PHY_EDGE_ROW_"]),
    ("fill and decap", [r"^FILLER_"]),
]


def first_match(table, name):
    for key, patterns in table:
        if any(re.search(pattern, name) for pattern in patterns):
            return key
    return None


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# LIBERTY
CELL_RE = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)')
PIN_RE = re.compile(r'^\s*(pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)')
AREA_RE = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)")
DIRECTION_RE = re.compile(r"^\s*direction\s*:\s*\"?(\w+)")
STATE_RE = re.compile(r"^\s*(ff|latch|ff_bank|latch_bank)\s*\(")
CLOCK_RE = re.compile(r"^\s*clock\s*:\s*true")


def read_liberty(paths, macro_paths, block_paths):
    cells = {}
    for path in list(paths) + list(macro_paths) + list(block_paths):
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = pin = None
        depth = cell_depth = pin_depth = 0
        with opener(path, "rt") as stream:
            for line in stream:
                if cell is None:
                    match = CELL_RE.match(line)
                    if match:
                        cell = cells.setdefault(match.group(1), {
                            "area": None, "pins": {}, "clocks": set(), "sequential": False,
                            "macro": path not in paths, "block": path in block_paths})
                        cell_depth = depth
                elif pin is None:
                    match = PIN_RE.match(line)
                    if match:
                        pin = match.group(2)
                        pin_depth = depth
                    elif depth == cell_depth + 1:
                        match = AREA_RE.match(line)
                        if match:
                            cell["area"] = float(match.group(1))
                        elif STATE_RE.match(line):
                            cell["sequential"] = True
                else:
                    match = DIRECTION_RE.match(line)
                    if match and depth == pin_depth + 1:
                        cell["pins"][pin] = match.group(1)
                    elif depth == pin_depth + 1 and CLOCK_RE.match(line):
                        cell["clocks"].add(pin)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    if not cells:
        raise SizeError("no cells in the Liberty files")
    return cells


# STRUCTURAL VERILOG
TOKEN_RE = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


def tokens_of(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN_RE.findall(text)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}          # port bit -> direction
        self.widths = {}         # bus -> (msb, lsb)
        self.instances = []      # (cell, name, {pin: [net bits]})
        self.parse(tokens_of(path))

    def parse(self, tokens):
        position = 0

        def take(expected=None):
            nonlocal position
            token = tokens[position]
            if expected is not None and token != expected:
                raise SizeError(f"{self.path}: '{expected}' expected, '{token}' found at token {position}")
            position += 1
            return token

        def name_of(token):
            return token[1:] if token.startswith("\\") else token

        def bits(name, msb, lsb):
            step = 1 if msb >= lsb else -1
            return [f"{name}[{index}]" for index in range(msb, lsb - step, -step)]

        def expression():
            token = take()
            if token == "{":
                result = []
                while True:
                    result += expression()
                    if take() == "}":
                        return result
            if re.match(r"^\d*'", token) or token.isdigit():
                return []
            net = name_of(token)
            if tokens[position] == "[":
                take("[")
                msb = int(take())
                if tokens[position] == ":":
                    take(":")
                    lsb = int(take())
                    take("]")
                    return bits(net, msb, lsb)
                take("]")
                return [f"{net}[{msb}]"]
            if net in self.widths:
                return bits(net, *self.widths[net])
            return [net]

        while take() != "module":
            pass
        self.module = name_of(take())
        while take() != ";":
            pass
        while True:
            keyword = take()
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire"):
                width = None
                if tokens[position] == "[":
                    take("[")
                    msb = int(take())
                    take(":")
                    lsb = int(take())
                    take("]")
                    width = (msb, lsb)
                while True:
                    name = name_of(take())
                    if width:
                        self.widths[name] = width
                    if keyword != "wire":
                        for bit in (bits(name, *width) if width else [name]):
                            self.ports[bit] = keyword
                    if take() == ";":
                        break
                continue
            if keyword == "assign":
                raise SizeError(f"{self.path}: assign statements are not read")
            cell = keyword
            name = name_of(take())
            take("(")
            pins = {}
            while tokens[position] != ")":
                take(".")
                pin = take()
                take("(")
                pins[pin] = expression() if tokens[position] != ")" else []
                take(")")
                if tokens[position] == ",":
                    take(",")
            take(")")
            take(";")
            self.instances.append((cell, name, pins))


# ATTRIBUTION
SCAN_PATH = ("scan path", "scan-in and scan-enable pins, lockup latches")
CLOCK_PINS = ("clock pins", "register and macro clock pins")
NO_LOAD = ("no load", "cells whose output reaches no pin")


def attribute(netlist, cells, level, layout=False, spares_used=frozenset()):
    rules = [((group, part), patterns) for group, part, patterns in UNITS[level]]
    units = [unit for unit, _ in rules]
    if layout:
        # Cells of the final netlist also end at scan and clock pins. Fill, decap and taps
        # have no pins and no Liberty, and are left out.
        rules.insert(0, (SCAN_PATH, [r"^scan_lockup_"]))
        units = [SCAN_PATH, CLOCK_PINS, NO_LOAD] + units
        netlist.instances = [instance for instance in netlist.instances
                             if instance[0] in cells or instance[2]]
    unknown = sorted({cell for cell, _, _ in netlist.instances if cell not in cells})
    if unknown:
        raise SizeError(f"{level}: cells with no Liberty: {', '.join(unknown[:10])}")

    # Endpoints: a register, a macro input pin bit or an output port bit.
    endpoint_unit = []
    loads = defaultdict(list)
    drivers = {}
    register_unit = {}
    unmatched = []

    def endpoint(name, unit=None):
        unit = unit or first_match(rules, name)
        if unit is None:
            unmatched.append(name)
            return None
        endpoint_unit.append(units.index(unit))
        return len(endpoint_unit) - 1

    for index, (cell, name, pins) in enumerate(netlist.instances):
        for pin, nets in pins.items():
            direction = cells[cell]["pins"].get(pin)
            if direction is None:
                raise SizeError(f"{level}: {name} ({cell}) has no pin {pin} in Liberty")
            if direction == "output":
                drivers.update((net, index) for net in nets)

    # Only a pin that a cell drives can end a cone, so clock and port nets are passed over.
    # A spare register in use has no unit of its own name. Its unit is settled once the
    # cones are known (SPARE REGISTERS below).
    pending = []
    for index, (cell, name, pins) in enumerate(netlist.instances):
        library = cells[cell]
        if library["sequential"] and name in spares_used:
            endpoint_unit.append(None)
            register_unit[index] = len(endpoint_unit) - 1
            pending.append(index)
        elif library["sequential"]:
            register_unit[index] = endpoint(name)
        for pin, nets in pins.items():
            direction = library["pins"][pin]
            for net in nets:
                if direction == "output" or net not in drivers:
                    continue
                if layout and pin in library["clocks"]:
                    loads[net].append(("end", endpoint(name, CLOCK_PINS)))
                elif layout and library["sequential"] and pin in ("SI", "SE"):
                    loads[net].append(("end", endpoint(name, SCAN_PATH)))
                elif library["macro"]:
                    loads[net].append(("end", endpoint(f"{name}/{pin}")))
                elif library["sequential"]:
                    loads[net].append(("end", register_unit[index]))
                else:
                    loads[net].append(("cell", index))
    for bit, direction in netlist.ports.items():
        if direction == "output" and bit in drivers:
            loads[bit].append(("end", endpoint(bit)))
    if unmatched:
        raise SizeError(f"{level}: {len(unmatched)} registers, macro pins or ports match no unit, "
                        f"such as {', '.join(unmatched[:5])}")

    # Each cell's reach is the set of endpoints its output gets to through logic.
    outputs = defaultdict(list)
    for net, index in drivers.items():
        outputs[index].append(net)
    reach = {}
    for start, (cell, name, _) in enumerate(netlist.instances):
        library = cells[cell]
        if library["sequential"] or library["macro"] or start in reach:
            continue
        stack = [(start, False)]
        active = set()
        while stack:
            index, done = stack.pop()
            if done:
                active.discard(index)
                mask = 0
                for net in outputs[index]:
                    for kind, target in loads[net]:
                        mask |= (1 << target) if kind == "end" else reach[target]
                reach[index] = mask
                continue
            if index in reach:
                continue
            active.add(index)
            stack.append((index, True))
            for net in outputs[index]:
                for kind, target in loads[net]:
                    if kind == "cell" and target not in reach:
                        if target in active:
                            raise SizeError(f"{level}: combinational loop through {netlist.instances[target][1]}")
                        stack.append((target, False))

    # SPARE REGISTERS
    # A spare register in use joins the unit of most registers in its input cone, as a
    # register sits in the unit that computes its next state, or else the unit that most of
    # the endpoints it drives belong to. Scan, clock and no-load endpoints do not count.
    design_units = [number for number, unit in enumerate(units) if unit not in (SCAN_PATH, CLOCK_PINS, NO_LOAD)]
    for index in pending:
        votes = Counter()
        cell, _, pins = netlist.instances[index]
        stack = [net for pin, nets in pins.items() if cells[cell]["pins"][pin] == "input"
                 and pin not in cells[cell]["clocks"] and pin not in ("SI", "SE") for net in nets]
        seen = set()
        while stack:
            net = stack.pop()
            source = drivers.get(net)
            if net in seen or source is None:
                continue
            seen.add(net)
            source_cell, _, source_pins = netlist.instances[source]
            if cells[source_cell]["sequential"]:
                unit = endpoint_unit[register_unit[source]]
                if unit in design_units:
                    votes[unit] += 1
            elif not cells[source_cell]["macro"]:
                stack += [bit for pin, bits in source_pins.items()
                          if cells[source_cell]["pins"][pin] == "input" for bit in bits]
        if not votes:
            for net in outputs[index]:
                for kind, target in loads[net]:
                    mask = (1 << target) if kind == "end" else reach[target]
                    for number, unit in enumerate(endpoint_unit):
                        if unit in design_units and mask >> number & 1:
                            votes[unit] += 1
        best = min(votes, key=lambda number: (-votes[number], number)) if votes else units.index(NO_LOAD)
        endpoint_unit[register_unit[index]] = best

    unit_masks = [0] * len(units)
    for number, unit in enumerate(endpoint_unit):
        unit_masks[unit] |= 1 << number

    # A cell whose reach spans units goes to the unit holding most of those endpoints,
    # and a tie to the unit listed first.
    rows = {unit: Counter() for unit in units}
    assignment = {}
    unattributed = []
    for index, (cell, name, _) in enumerate(netlist.instances):
        library = cells[cell]
        if library["macro"]:
            if library["block"]:
                continue
            unit = first_match(rules, f"{name}/")
            if unit is None:
                raise SizeError(f"{level}: macro {name} matches no unit")
            rows[unit]["macros"] += 1
            rows[unit]["macro_area"] += library["area"]
            continue
        if library["sequential"]:
            unit = units[endpoint_unit[register_unit[index]]]
            rows[unit]["registers"] += 1
        else:
            mask = reach[index]
            counts = [(mask & unit_mask).bit_count() for unit_mask in unit_masks]
            if not any(counts) and not layout:
                unattributed.append(name)
                continue
            if not any(counts):
                counts[units.index(NO_LOAD)] = 1
            best = max(range(len(units)), key=lambda number: (counts[number], -number))
            unit = units[best]
            rows[unit]["logic"] += 1
            if sum(1 for count in counts if count) > 1:
                rows[unit]["shared"] += 1
        assignment[name] = unit
        rows[unit]["cells"] += 1
        rows[unit]["area"] += library["area"]
    if unattributed:
        raise SizeError(f"{level}: {len(unattributed)} cells reach no register, macro or port, "
                        f"such as {', '.join(unattributed[:5])}")
    return rows, assignment


def check_synthesized(level, netlist, cells, rows, figures):
    # Totals are counted again straight from the instance list, apart from the unit rows.
    standard = [cell for cell, _, _ in netlist.instances if not cells[cell]["macro"]]
    registers = sum(1 for cell in standard if cells[cell]["sequential"])
    area = sum(cells[cell]["area"] for cell in standard)
    totals = {key: sum(row[key] for row in rows.values()) for key in ("cells", "registers", "area")}
    problems = []
    if totals["cells"] != len(standard):
        problems.append(f"units hold {totals['cells']} cells, the netlist {len(standard)}")
    if totals["registers"] != registers:
        problems.append(f"units hold {totals['registers']} registers, the netlist {registers}")
    if abs(totals["area"] - area) > 1e-6:
        problems.append(f"units hold {totals['area']:.3f} um2, the netlist {area:.3f} um2")
    if len(standard) != figures["synth_cells"]:
        problems.append(f"{len(standard)} cells against sign-off's synth_cells of {figures['synth_cells']}")
    if registers != figures["registers"]:
        problems.append(f"{registers} registers against sign-off's {figures['registers']}")
    if problems:
        raise SizeError(f"{level}: synthesized totals do not sum: " + "; ".join(problems))
    return {"cells": len(standard), "registers": registers, "area": area}


# PLACED INSTANCES
def read_components(path):
    components = []
    inside = False
    statement = ""
    with open(path) as stream:
        for line in stream:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                return components
            statement += line
            if ";" not in line:
                continue
            fields = statement.split()
            statement = ""
            status = next((field for field in fields if field in ("PLACED", "FIXED", "COVER", "UNPLACED")), None)
            components.append((fields[1].replace("\\", ""), fields[2], status))
    raise SizeError(f"{path}: no COMPONENTS section")


def placed_breakdown(level, components, netlist, cells, figures, spares_used):
    synthesized = {name for _, name, _ in netlist.instances}
    spare_names = {name for name, _, _ in components if first_match(PLACED_KINDS, name) == "spare cells"}
    stale = sorted(spares_used - spare_names)
    if stale:
        raise SizeError(f"{level}: the list of spare cells in use names {', '.join(stale[:5])}, "
                        f"which is no spare cell of the DEF")
    macro_masters = {cell for cell, _, _ in netlist.instances if cells[cell]["macro"]}
    rows = Counter()
    area = Counter()
    unknown = []
    kept = 0
    for name, master, status in components:
        if master in macro_masters:
            rows["partitions" if cells[master]["block"] else "macros"] += 1
            continue
        kind = first_match(UNPLACED_KINDS, name)
        if kind:
            rows[kind] += 1
            if status == "PLACED" and kind != "fill and decap":
                unknown.append(f"{name} (PLACED {kind})")
            continue
        if name in synthesized:
            kind = "synthesized cells"
            kept += 1
        elif name in spares_used:
            kind = "spare cells in use"
        else:
            kind = first_match(PLACED_KINDS, name)
        if kind is None or status != ("FIXED" if kind in FIXED_KINDS else "PLACED"):
            unknown.append(f"{name} ({master}, {status})")
            continue
        if master not in cells or cells[master]["area"] is None:
            raise SizeError(f"{level}: {master} has no Liberty area")
        rows[kind] += 1
        area[kind] += cells[master]["area"]
    if unknown:
        raise SizeError(f"{level}: {len(unknown)} DEF instances of no known kind, such as {', '.join(unknown[:5])}")
    synthesized_cells = sum(1 for cell, _, _ in netlist.instances if not cells[cell]["macro"])
    rows["removed by layout"] = kept - synthesized_cells
    placed = sum(count for kind, count in rows.items()
                 if kind in ("synthesized cells",) or kind in dict(PLACED_KINDS))
    if placed != figures["placed_cells"]:
        raise SizeError(f"{level}: placed instances sum to {placed}, sign-off's placement gives "
                        f"{figures['placed_cells']}")
    return rows, area, placed


def layout_buffers(level, path, components, netlist, cells, spares_used):
    final = Netlist(path)
    placed = {name: master for name, master, _ in components}
    differ = [name for cell, name, pins in final.instances
              if (cell in cells or pins) and placed.get(name) != cell]
    if differ:
        raise SizeError(f"{level}: {path} and the DEF differ in {len(differ)} instances, such as {differ[0]}")
    # Free spare cells drive nothing and read only their own tie nets, so they end no cone
    # and sit in none. The placed table counts them. A spare that is wired in but not listed
    # as in use would drop out of the cones with them, so it stops the breakdown.
    connections = Counter(net for _, _, pins in final.instances for nets in pins.values() for net in nets)
    connections.update(list(final.ports))
    unlisted = []
    for cell, name, pins in final.instances:
        if first_match(PLACED_KINDS, name) != "spare cells" or name in spares_used:
            continue
        low = "spare_{}_low".format(re.match(r"spare_(\d+)_", name).group(1))
        for pin, nets in pins.items():
            output = cells[cell]["pins"].get(pin) == "output"
            if any(net != low and (connections[net] > 1 or not output) for net in nets):
                unlisted.append(f"{name}/{pin}")
    if unlisted:
        raise SizeError(f"{level}: {len(unlisted)} pins of spare cells not listed as in use are wired in, "
                        f"such as {', '.join(unlisted[:5])}")
    final.instances = [item for item in final.instances
                       if first_match(PLACED_KINDS, item[1]) != "spare cells" or item[1] in spares_used]
    _, assignment = attribute(final, cells, level, layout=True, spares_used=spares_used)
    synthesized = {name for _, name, _ in netlist.instances}
    counts = Counter()
    for name, (group, _) in assignment.items():
        if name not in synthesized:
            kind = first_match(PLACED_KINDS, name)
            if kind in BUFFER_KINDS:
                counts[group, kind] += 1
    return counts


BUFFER_KINDS = ("hold buffers", "repair buffers")


# TABLES
def rst_table(header, body, text_columns=2):
    widths = [max(len(str(row[column])) for row in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = []
        for column, value in enumerate(row):
            text = str(value)
            cells.append(text.ljust(widths[column]) if column < text_columns else text.rjust(widths[column]))
        return "  ".join(cells).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in body] + [rule])


def unit_table(rows, totals):
    body = []
    groups = Counter(group for group, _ in rows)
    for (group, part), row in rows.items():
        if row["cells"] == 0:
            continue
        body.append([group, part, f"{row['cells']:,}", f"{row['registers']:,}", f"{row['logic']:,}",
                     f"{row['shared']:,}", f"{row['area']:,.1f}", f"{100 * row['cells'] / totals['cells']:.1f}%"])
        last_part = [key for key in rows if key[0] == group and rows[key]["cells"]][-1]
        if groups[group] > 1 and (group, part) == last_part:
            cells = sum(rows[key]["cells"] for key in rows if key[0] == group)
            group_area = sum(rows[key]["area"] for key in rows if key[0] == group)
            registers = sum(rows[key]["registers"] for key in rows if key[0] == group)
            logic = sum(rows[key]["logic"] for key in rows if key[0] == group)
            shared = sum(rows[key]["shared"] for key in rows if key[0] == group)
            body.append([group, "all", f"{cells:,}", f"{registers:,}", f"{logic:,}", f"{shared:,}",
                         f"{group_area:,.1f}", f"{100 * cells / totals['cells']:.1f}%"])
    logic = sum(row["logic"] for row in rows.values())
    shared = sum(row["shared"] for row in rows.values())
    body.append(["total", "", f"{totals['cells']:,}", f"{totals['registers']:,}", f"{logic:,}",
                 f"{shared:,}", f"{totals['area']:,.1f}", "100.0%"])
    header = ["Unit", "Part", "Cells", "Registers", "Logic", "Shared", "Area um2", "Share"]
    return rst_table(header, body)


def placed_table(rows, area, placed, figures):
    body = [["synthesized cells", f"{rows['synthesized cells'] - rows['removed by layout']:,}", ""],
            ["removed or merged by layout", f"{rows['removed by layout']:,}", ""]]
    for kind, _ in PLACED_KINDS:
        if rows[kind]:
            body.append([kind, f"{rows[kind]:,}", f"{area[kind]:,.1f}"])
    body.append(["placed instances", f"{placed:,}", ""])
    body.append(["sign-off placement figure", f"{figures['placed_cells']:,}", ""])
    for kind in ("taps and end caps", "macros", "partitions", "fill and decap"):
        if rows[kind]:
            body.append([f"not counted: {kind}", f"{rows[kind]:,}", ""])
    return rst_table(["Kind", "Instances", "Area um2"], body, text_columns=1)


def buffer_table(level, counts, placed_rows):
    groups = []
    for group in [group for group, _, _ in UNITS[level]] + [SCAN_PATH[0], CLOCK_PINS[0], NO_LOAD[0]]:
        if group not in groups and any(counts[group, kind] for kind in BUFFER_KINDS):
            groups.append(group)
    body = []
    for group in groups:
        body.append([group] + [f"{counts[group, kind]:,}" for kind in BUFFER_KINDS])
    totals = [sum(counts[group, kind] for group in groups) for kind in BUFFER_KINDS]
    for kind, total in zip(BUFFER_KINDS, totals):
        if total != placed_rows[kind]:
            raise SizeError(f"{total} {kind} attributed in the final netlist, {placed_rows[kind]} in the DEF")
    body.append(["total"] + [f"{total:,}" for total in totals])
    return rst_table(["Unit", "Hold buffers", "Repair buffers"], body, text_columns=1)


def read_spares_used(path):
    """Names at the start of the lines of a list of spare cells in use, less comments."""
    if not path:
        return frozenset()
    lines = [line.split() for line in Path(path).read_text().splitlines()]
    return frozenset(words[0] for words in lines if words and not words[0].startswith("#"))


# Figures of the synthesized netlist, which a layout's own report does not override.
SYNTH_FIGURES = {"synth_cells", "logic_cells", "registers"}


def run_level(level, args, cells):
    # A metal-only change is judged by a run of its own, whose layout keeps the cell names of
    # the base's netlist, so the synthesized netlist and the layout may come from two reports.
    report = json.loads(Path(args.report[level]).read_text())
    layout_report = json.loads(Path(args.layout_report[level] or args.report[level]).read_text())
    for path, judging in ((args.netlist[level], report), (args.def_file[level], layout_report)):
        judged = {Path(name).resolve(): digest for name, digest in judging["inputs"].items()}
        recorded = judged.get(Path(path).resolve())
        if recorded is None:
            raise SizeError(f"{level}: sign-off's report has no input {path}")
        if sha256(path) != recorded:
            raise SizeError(f"{level}: {path} is not the file that sign-off judged")
    figures = dict(report["figures"])
    figures.update({name: value for name, value in layout_report["figures"].items() if name not in SYNTH_FIGURES})
    netlist = Netlist(args.netlist[level])
    if netlist.module != level:
        raise SizeError(f"{args.netlist[level]}: module {netlist.module}, {level} expected")
    rows, _ = attribute(netlist, cells, level)
    totals = check_synthesized(level, netlist, cells, rows, figures)
    components = read_components(args.def_file[level])
    spares_used = read_spares_used(args.spares_used[level])
    placed_rows, placed_area, placed = placed_breakdown(level, components, netlist, cells, figures, spares_used)
    buffers = layout_buffers(level, args.final[level], components, netlist, cells, spares_used)
    macros = [(key, row) for key, row in rows.items() if row["macros"]]
    note = "; ".join(f"{row['macros']} macros of {row['macro_area']:,.1f} um2 in {group}"
                     for (group, _), row in macros)
    return {
        "level": level,
        "units": unit_table(rows, totals),
        "placed": placed_table(placed_rows, placed_area, placed, figures),
        "buffers": buffer_table(level, buffers, placed_rows),
        "macros": note,
        "totals": totals,
        "placed_count": placed,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-liberty", nargs="+", required=True)
    parser.add_argument("--block-liberty", nargs="+", required=True)
    for option in ("netlist", "def", "final", "report"):
        parser.add_argument(f"--part-{option}", required=True)
        parser.add_argument(f"--top-{option}", required=True)
    parser.add_argument("--top-spares-used", help="file of the top's spare cells that a metal-only change wired in")
    parser.add_argument("--top-layout-report", help="sign-off report of the top's layout, if not --top-report's")
    parser.add_argument("--out", required=True)
    parser.add_argument("--doc", help="fail unless this document holds every table as generated")
    args = parser.parse_args()
    args.spares_used = {"rglru_part": None, "rglru_top": args.top_spares_used}
    args.netlist = {"rglru_part": args.part_netlist, "rglru_top": args.top_netlist}
    args.def_file = {"rglru_part": args.part_def, "rglru_top": args.top_def}
    args.report = {"rglru_part": args.part_report, "rglru_top": args.top_report}
    args.layout_report = {"rglru_part": None, "rglru_top": args.top_layout_report}
    args.final = {"rglru_part": args.part_final, "rglru_top": args.top_final}

    try:
        cells = read_liberty(args.liberty, args.macro_liberty, args.block_liberty)
        results = [run_level(level, args, cells) for level in ("rglru_part", "rglru_top")]
    except (SizeError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"size breakdown: FAIL: {error}", file=sys.stderr)
        return 1

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    text = []
    for result in results:
        text += [f"{result['level']}: synthesized cells by unit", "", result["units"], "",
                 f"Not counted as cells: {result['macros']}.", "",
                 f"{result['level']}: placed instances by kind", "", result["placed"], "",
                 f"{result['level']}: hold and repair buffers by unit (final netlist)", "", result["buffers"], ""]
    part, top = results
    whole = 4 * part["placed_count"] + top["placed_count"]
    text.append(f"whole unit: 4 x {part['placed_count']:,} + {top['placed_count']:,} = {whole:,} placed instances")
    (out / "size_breakdown.txt").write_text("\n".join(text) + "\n")
    print("\n".join(text))

    if args.doc:
        document = Path(args.doc).read_text()
        missing = [f"{result['level']} {name}" for result in results for name in ("units", "placed", "buffers")
                   if result[name] not in document]
        if missing:
            print(f"size breakdown: FAIL: {args.doc} does not hold the tables as generated: {', '.join(missing)}",
                  file=sys.stderr)
            return 1
        print(f"{args.doc} holds every table as generated")
    print("size breakdown: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
