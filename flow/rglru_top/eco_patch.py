#!/usr/bin/env python3
"""Functional patch from release 1.1's routed top netlist to the ECO's synthesized netlist."""
import argparse
import glob
import gzip
import json
import random
import re
import sys

# LIBERTY
# Only the pin directions and output functions are read. Sequential cells, macros and the
# partition are cut points: their outputs are sources and their inputs are endpoints.
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG)")


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text):
            name = match.group(1)
            start = match.end()
            end = text.find("\n  cell (", start)
            body = text[start:end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"\n\s*(?:pin|bus)\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", chunk.split("\n    pin")[0])
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            cells[name] = pins
    return cells


def compile_function(text, inputs):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    return eval("lambda MASK, %s: (%s) & MASK" % (", ".join(inputs) or "_unused=0", expression))


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*|\d+'[bh][0-9a-fA-F]+|[(){},.;]")


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        self.ports = {}
        self.insts = {}
        tokens = TOKEN.findall(text)
        position = 0
        while position < len(tokens):
            word = tokens[position]
            if word in ("input", "output"):
                position += 1
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        self.ports[unescape(tokens[position])] = word
                    position += 1
            elif word in ("module", "wire", "endmodule"):
                while word != "endmodule" and tokens[position] != ";":
                    position += 1
            elif position + 2 < len(tokens) and tokens[position + 2] == "(":
                master, name = word, unescape(tokens[position + 1])
                position += 3
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ".":
                        pin = tokens[position + 1]
                        position += 3
                        nets = []
                        while tokens[position] != ")":
                            if tokens[position] not in ("{", "}", ","):
                                nets.append(unescape(tokens[position]))
                            position += 1
                        pins[pin] = nets
                    position += 1
                self.insts[name] = (master, pins)
            position += 1
        self.buses()

    def buses(self):
        # Bus ports are declared by name alone, their bits used as name[i].
        used = set()
        for master, pins in self.insts.values():
            for nets in pins.values():
                used.update(nets)
        for port in list(self.ports):
            if port not in used:
                bits = [net for net in used if net.startswith(port + "[")]
                for bit in bits:
                    self.ports[bit] = self.ports[port]
                if bits:
                    del self.ports[port]


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def base_name(inst):
    return inst.split("$")[0]


# SIMULATION
class Simulation:
    """Bit-parallel simulation of the combinational logic between cut points."""

    def __init__(self, netlist, library, width):
        self.netlist = netlist
        self.library = library
        self.mask = (1 << width) - 1
        self.driver = {}
        self.loads = {}
        self.sources = {}
        self.endpoints = {}
        self.gates = []
        functions = {}
        for name, (master, pins) in netlist.insts.items():
            if not pins:
                continue
            cell = library.get(master)
            boundary = (cell is None or SEQUENTIAL.match(master) is not None
                        or any(d == "output" and f is None for d, f in cell.values()))
            if cell is None:
                raise SystemExit("no Liberty view of %s" % master)
            for pin, nets in pins.items():
                direction = cell[pin][0]
                for index, net in enumerate(nets):
                    key = self.pin_key(name, master, pin, index, len(nets))
                    if direction == "output":
                        self.driver[net] = (name, pin)
                        if boundary:
                            self.sources[net] = key
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
                        if boundary and pin != "CLK" and pin != "clk" and pin != "GCLK":
                            self.endpoints[key] = net
            if not boundary:
                outputs = [pin for pin, (direction, _) in cell.items() if direction == "output" and pin in pins]
                if outputs:
                    self.gates.append(name)
                    for pin in outputs:
                        signature = (master, pin)
                        if signature not in functions:
                            inputs = sorted(p for p, (d, _) in cell.items() if d == "input")
                            functions[signature] = (inputs, compile_function(cell[pin][1], inputs))
        self.functions = functions
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.sources[port] = "port:" + port
                self.driver.setdefault(port, ("port", port))
            else:
                self.endpoints["port:" + port] = port
        self.order = self.sort()

    @staticmethod
    def pin_key(name, master, pin, index, width):
        owner = base_name(name) if SEQUENTIAL.match(master) else name
        bit = "[%d]" % (width - 1 - index) if width > 1 else ""
        return "%s/%s%s" % (owner, pin, bit)

    def sort(self):
        netlist = self.netlist
        ready = set(self.sources)
        pending = {}
        waiting = {}
        for name in self.gates:
            master, pins = netlist.insts[name]
            inputs = [nets[0] for pin, nets in pins.items() if self.library[master][pin][0] == "input"]
            missing = [net for net in inputs if net not in ready]
            pending[name] = len(set(missing))
            for net in set(missing):
                waiting.setdefault(net, []).append(name)
        order = [name for name, count in pending.items() if count == 0]
        position = 0
        while position < len(order):
            name = order[position]
            position += 1
            master, pins = netlist.insts[name]
            for pin, nets in pins.items():
                if self.library[master][pin][0] == "output":
                    for other in waiting.get(nets[0], []):
                        pending[other] -= 1
                        if pending[other] == 0:
                            order.append(other)
        if len(order) != len(self.gates):
            stuck = [name for name, count in pending.items() if count > 0][:5]
            raise SystemExit("combinational loop or undriven input near %s" % stuck)
        return order

    def run(self, values):
        """values: source key -> integer; returns net -> integer."""
        mask = self.mask
        nets = {}
        for net, key in self.sources.items():
            nets[net] = values[key]
        netlist = self.netlist
        for name in self.order:
            master, pins = netlist.insts[name]
            for pin, nets_out in pins.items():
                signature = (master, pin)
                if signature not in self.functions:
                    continue
                inputs, function = self.functions[signature]
                nets[nets_out[0]] = function(mask, *[nets[pins[p][0]] for p in inputs])
        return nets


def source_values(keys, width, seed, constants, directed):
    """Random values with a bias drawn for each block of 64 patterns and each source. A
    directed port takes one of its listed values in most patterns, so that address
    compares are hit too."""
    generator = random.Random(seed)
    biases = [0.5, 0.5, 0.15, 0.85, 0.03, 0.97]
    values = {}
    for key in sorted(keys):
        if key in constants:
            values[key] = ((1 << width) - 1) if constants[key] else 0
            continue
        word = 0
        for block in range(width // 64):
            bias = generator.choice(biases)
            bits = 0
            for bit in range(64):
                if generator.random() < bias:
                    bits |= 1 << bit
            word |= bits << (64 * block)
        values[key] = word
    for port, choices in directed.items():
        bits = sorted(key for key in keys if re.fullmatch(r"port:%s(\[\d+\])?" % re.escape(port), key))
        for pattern in range(width):
            if generator.random() < 0.75:
                choice = generator.choice(choices)
                for key in bits:
                    index = int(key.rsplit("[", 1)[1][:-1]) if key.endswith("]") else 0
                    if (choice >> index) & 1:
                        values[key] |= 1 << pattern
                    else:
                        values[key] &= ~(1 << pattern)
    return values


# PATCH
class Patch:
    def __init__(self, old, new, old_sim, new_sim, old_nets, new_nets, width, sticky):
        self.old, self.new = old, new
        self.old_sim, self.new_sim = old_sim, new_sim
        self.old_nets, self.new_nets = old_nets, new_nets
        self.mask = (1 << width) - 1
        self.threshold = width // 128
        self.sticky = sticky
        self.cells = []          # (name, master, {pin: net})
        self.rewires = []        # (inst, pin, old net, new net)
        self.resolved = {}
        self.count = 0
        # Old nets by value. Ports, clocks and nets that drive nothing are no cut points.
        self.by_value = {}
        for net, value in old_nets.items():
            if net in old.ports or net not in old_sim.loads or self.weak(value):
                continue
            if old_sim.driver.get(net, ("", ""))[1] in ("CLK", "GCLK"):
                continue
            self.by_value.setdefault(value, []).append(net)
        self.cone = set()
        self.rank = {}
        for position, inst in enumerate(old_sim.order):
            for pin, nets in old.insts[inst][1].items():
                if old_sim.library[old.insts[inst][0]][pin][0] == "output":
                    self.rank[nets[0]] = position
        self.old_flops = {}
        for name, (master, pins) in old.insts.items():
            if SEQUENTIAL.match(master):
                self.old_flops[base_name(name)] = name
        self.new_flops = {}

    def weak(self, value):
        ones = bin(value).count("1")
        return ones < self.threshold or ones > self.mask.bit_length() - self.threshold

    def new_net(self):
        self.count += 1
        return "eco_net_%d" % self.count

    def source_net(self, net):
        """The old net of a source of the new netlist."""
        key = self.new_sim.sources[net]
        if key.startswith("port:"):
            port = key[5:]
            # Take the input buffer's output where the port has one.
            loads = self.old_sim.loads.get(port, [])
            if len(loads) == 1:
                inst, pin = loads[0]
                master, pins = self.old.insts[inst]
                outputs = [p for p, (d, f) in self.old_sim.library[master].items() if d == "output"]
                if len(outputs) == 1 and self.old_sim.library[master][outputs[0]][1] == pin:
                    return pins[outputs[0]][0]
            return port
        owner, pin = key.rsplit("/", 1)
        if owner in self.old_flops:
            return self.old.insts[self.old_flops[owner]][1][re.sub(r"\[\d+\]$", "", pin)][0]
        if owner in self.new_flops:
            return self.new_flops[owner][2][pin]
        if owner in self.old.insts:
            pin_name = re.sub(r"\[\d+\]$", "", pin)
            nets = self.old.insts[owner][1][pin_name]
            index = int(re.search(r"\[(\d+)\]$", pin).group(1)) if pin.endswith("]") else 0
            return nets[len(nets) - 1 - index]
        raise SystemExit("source %s has no counterpart" % key)

    def resolve(self, net):
        """An old net, or a new one, that carries the new netlist's net."""
        if net in self.resolved:
            return self.resolved[net]
        # An equal net of the register's old input logic is taken first, since it is
        # placed and already carries its hold buffers.
        value = self.new_nets[net]
        equal = [] if self.weak(value) else self.by_value.get(value, [])
        near = [other for other in equal if other in self.cone]
        if near:
            result = max(near, key=lambda other: self.rank.get(other, -1))
        elif net in self.new_sim.sources:
            result = self.source_net(net)
        elif equal:
            result = equal[0]
        elif not self.weak(value) and (~value & self.mask) in self.by_value:
            result = self.new_net()
            self.cells.append(("eco_inv_%d" % self.count, "INVx1_ASAP7_75t_L",
                               {"A": self.by_value[~value & self.mask][0], "Y": result}))
        else:
            inst, pin = self.new_sim.driver[net]
            master, pins = self.new.insts[inst]
            result = self.new_net()
            connections = {}
            for other, nets in pins.items():
                if other == pin:
                    connections[other] = result
                elif self.new_sim.library[master][other][0] == "input":
                    connections[other] = self.resolve(nets[0])
            self.cells.append(("eco_%s" % inst.strip("_"), master, connections))
        self.resolved[net] = result
        return result

    def add_flop(self, inst):
        master, pins = self.new.insts[inst]
        outputs = {pin: self.new_net() for pin in pins if self.new_sim.library[master][pin][0] == "output"}
        self.new_flops[base_name(inst)] = (inst, master, outputs)


def input_cone(netlist, sim, net):
    cone = set()
    todo = [net]
    while todo:
        net = todo.pop()
        if net in sim.sources or net in cone:
            continue
        cone.add(net)
        inst, _ = sim.driver[net]
        master, pins = netlist.insts[inst]
        for pin, nets in pins.items():
            if sim.library[master][pin][0] == "input":
                todo.append(nets[0])
    return cone


def scan_only(key):
    return (key.startswith("port:scan_out") or key.endswith(("/SE", "/SI"))
            or re.match(r"u_part\d/scan_in", key) is not None)


def literal_net(patch, literal):
    """A net that carries a register or port literal, '!' for the complement."""
    inverted = literal.startswith("!")
    name = literal.lstrip("!")
    if name in patch.old_flops:
        master, pins = patch.old.insts[patch.old_flops[name]]
        complement = pins["QN"][0]
    elif name in patch.new_flops:
        complement = patch.new_flops[name][2]["QN"]
    else:
        true = patch.source_net(name)
        if not inverted:
            return true
        complement = None
    if complement is not None and inverted:
        return complement
    net = patch.new_net()
    patch.cells.append(("eco_inv_%d" % patch.count, "INVx1_ASAP7_75t_L",
                        {"A": complement if complement is not None else true, "Y": net}))
    return net


def and_tree(patch, nets):
    masters = {2: "AND2x2_ASAP7_75t_L", 3: "AND3x1_ASAP7_75t_L", 4: "AND4x1_ASAP7_75t_L", 5: "AND5x1_ASAP7_75t_L"}
    pins = ["A", "B", "C", "D", "E"]
    if len(nets) == 1:
        return nets[0]
    net = patch.new_net()
    patch.cells.append(("eco_and_%d" % patch.count, masters[len(nets)],
                        dict(list(zip(pins, nets)) + [("Y", net)])))
    return net


def private(patch, cone, endpoint_net, flop, net, memo):
    """Whether every reader of a net lies in the register's input logic alone."""
    if net in memo:
        return memo[net]
    memo[net] = False
    result = True
    for inst, pin in patch.old_sim.loads.get(net, []):
        if inst == flop and pin == "D" and net == endpoint_net:
            continue
        master, pins = patch.old.insts[inst]
        outputs = [pins[p][0] for p, (d, _) in patch.old_sim.library[master].items() if d == "output" and p in pins]
        if not outputs or not all(out in cone and private(patch, cone, endpoint_net, flop, out, memo) for out in outputs):
            result = False
    memo[net] = result
    return result


def substitute(patch, cone, endpoint_net, flop, net, replacement):
    """Gives the register's input logic the replacement in place of net. A gate that also
    serves other logic is copied for the input logic."""
    memo = {}
    for inst, pin in list(patch.old_sim.loads.get(net, [])):
        master, pins = patch.old.insts[inst]
        outputs = [p for p, (d, _) in patch.old_sim.library[master].items() if d == "output" and p in pins]
        if not any(pins[p][0] in cone for p in outputs):
            continue
        if all(private(patch, cone, endpoint_net, flop, pins[p][0], memo) for p in outputs):
            patch.rewires.append((inst, pin, net, replacement))
            continue
        copies = {}
        connections = {}
        for other, nets in pins.items():
            if other in outputs:
                copies[nets[0]] = patch.new_net()
                connections[other] = copies[nets[0]]
            else:
                connections[other] = replacement if other == pin else nets[0]
        patch.cells.append(("eco_copy_%s" % inst.strip("_"), master, connections))
        for out, copy in copies.items():
            if out in cone:
                substitute(patch, cone, endpoint_net, flop, out, copy)


def tcl_value(item):
    if isinstance(item, dict):
        return "{%s}" % " ".join("%s %s" % (tcl_value(key), tcl_value(value)) for key, value in item.items())
    if isinstance(item, list):
        return "{%s}" % " ".join(tcl_value(value) for value in item)
    return "{%s}" % item


class Patched:
    """The old netlist with the patch applied, in the form that Simulation reads."""

    def __init__(self, old, patch, dead):
        self.ports = old.ports
        self.insts = {}
        rewired = {(inst, pin): net for inst, pin, _, net in patch.rewires}
        for name, (master, pins) in old.insts.items():
            if name in dead:
                continue
            self.insts[name] = (master, {pin: [rewired.get((name, pin), nets[0])] if len(nets) == 1 else nets
                                         for pin, nets in pins.items()})
        for name, master, connections in patch.cells:
            self.insts[name] = (master, {pin: [net] for pin, net in connections.items()})
        for inst, master, outputs in patch.new_flops.values():
            pins = {pin: [net] for pin, net in outputs.items()}
            pins["D"] = [patch.flop_inputs[inst]]
            self.insts[inst] = (master, pins)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clears", help="file of sticky registers and their clear conditions")
    parser.add_argument("--directed", nargs="*", default=[], help="PORT=VALUE,VALUE patterns")
    parser.add_argument("--width", type=int, default=8192)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    library = read_liberty([path for pattern in args.liberty for path in glob.glob(pattern)])
    old = Netlist(args.old)
    new = Netlist(args.new)
    old_sim = Simulation(old, library, args.width)
    new_sim = Simulation(new, library, args.width)
    # Scan shifting is off, as in the equivalence check. test_mode stays free, since it
    # selects the reset synchronizers' bypass in the functional logic too.
    constants = {"port:scan_en": 0}
    directed = {}
    for item in args.directed:
        port, choices = item.split("=")
        directed[port] = [int(choice, 0) for choice in choices.split(",")]
    keys = set(old_sim.sources.values()) | set(new_sim.sources.values())
    values = source_values(keys, args.width, 1, constants, directed)
    old_nets = old_sim.run(values)
    new_nets = new_sim.run(values)

    # CHANGED AND NEW REGISTERS
    changed = []
    added = []
    for key, net in sorted(new_sim.endpoints.items()):
        if scan_only(key):
            continue
        if key not in old_sim.endpoints:
            added.append(key)
        elif old_nets[old_sim.endpoints[key]] != new_nets[net]:
            changed.append(key)
    for key in changed:
        if not key.endswith("/D"):
            raise SystemExit("changed endpoint %s is not a register input" % key)

    patch = Patch(old, new, old_sim, new_sim, old_nets, new_nets, args.width, {})
    patch.flop_inputs = {}
    added_flops = sorted({key.rsplit("/", 1)[0] for key in added})
    new_by_base = {base_name(name): name for name, (master, _) in new.insts.items() if SEQUENTIAL.match(master)}
    for owner in added_flops:
        patch.add_flop(new_by_base[owner])

    clears = {}
    if args.clears:
        for line in open(args.clears):
            words = line.split("#")[0].split()
            if words:
                clears[words[0]] = words[1:]

    # STICKY BITS
    # The set logic stays as it is. The clear gates the bit's own feedback into that logic:
    # the complement output is ORed with the clear, which the old logic then reads as the
    # bit itself.
    report = {"sticky": [], "copied": []}
    for key in changed:
        owner = key.rsplit("/", 1)[0]
        if owner not in clears:
            continue
        flop = patch.old_flops[owner]
        master, pins = old.insts[flop]
        feedback = pins["QN"][0]
        endpoint_net = pins["D"][0]
        cone = input_cone(old, old_sim, endpoint_net)
        # Check the substitution on the simulated values before it is drawn.
        state = len(patch.cells), patch.count
        clear_net = and_tree(patch, [literal_net(patch, literal) for literal in clears[owner]])
        clear_value = None
        trial = dict(old_nets)
        probe = Patched.__new__(Patched)
        probe.ports, probe.insts = {}, {}
        for name, cell_master, connections in patch.cells[state[0]:]:
            probe.insts[name] = (cell_master, {pin: [net] for pin, net in connections.items()})
        # Value of the clear from its literals.
        clear_value = args.width and (1 << args.width) - 1
        for literal in clears[owner]:
            name = literal.lstrip("!")
            if name in patch.old_flops or name in patch.new_flops:
                bit = values[[k for k in keys if k.startswith(name + "/Q")][0]] ^ ((1 << args.width) - 1)
            else:
                bit = values["port:" + name]
            clear_value &= (bit ^ ((1 << args.width) - 1)) if literal.startswith("!") else bit
        trial[feedback] = old_nets[feedback] | clear_value
        for inst in old_sim.order:
            cell_master, cell_pins = old.insts[inst]
            outputs = [pin for pin in cell_pins if library[cell_master][pin][0] == "output"]
            if not any(cell_pins[pin][0] in cone for pin in outputs):
                continue
            for pin in outputs:
                inputs, function = old_sim.functions[(cell_master, pin)]
                trial[cell_pins[pin][0]] = function(old_sim.mask, *[trial[cell_pins[p][0]] for p in inputs])
        if trial[endpoint_net] == new_nets[new_sim.endpoints[key]]:
            gated = patch.new_net()
            patch.cells.append(("eco_clear_%s" % owner.split(".")[-1], "OR2x2_ASAP7_75t_L",
                                {"A": feedback, "B": clear_net, "Y": gated}))
            substitute(patch, cone, endpoint_net, flop, feedback, gated)
            report["sticky"].append(owner)
        else:
            del patch.cells[state[0]:]
            print("sticky substitution does not hold for %s, its input logic is copied" % owner)
            clears.pop(owner)

    # COPIED LOGIC
    for key in changed:
        owner = key.rsplit("/", 1)[0]
        if owner in clears:
            continue
        flop = patch.old_flops[owner]
        old_net = old.insts[flop][1]["D"][0]
        patch.cone = input_cone(old, old_sim, old_net)
        # Hold buffers in front of the register stay: the new logic enters ahead of them.
        inst, pin = flop, "D"
        while old_net not in old_sim.sources and len(old_sim.loads[old_net]) == 1:
            driver, out = old_sim.driver[old_net]
            master, pins = old.insts[driver]
            if not driver.startswith("hold") or library[master][out][1] != "A":
                break
            inst, pin, old_net = driver, "A", pins["A"][0]
        patch.rewires.append((inst, pin, old_net, patch.resolve(new_sim.endpoints[key])))
        report["copied"].append(owner)
    for owner in added_flops:
        inst = new_by_base[owner]
        patch.cone = set()
        patch.flop_inputs[inst] = patch.resolve(new_sim.endpoints[owner + "/D"])

    # DEAD LOGIC
    # A gate is removed when the patch leaves its outputs with no reader.
    loads = {net: len(readers) for net, readers in old_sim.loads.items()}
    for inst, pin, old_net, net in patch.rewires:
        loads[old_net] -= 1
    for name, master, connections in patch.cells:
        for pin, net in connections.items():
            if library[master][pin][0] == "input":
                loads[net] = loads.get(net, 0) + 1
    for inst, net in patch.flop_inputs.items():
        loads[net] = loads.get(net, 0) + 1
    dead = set()
    todo = [old_net for _, _, old_net, _ in patch.rewires]
    while todo:
        net = todo.pop()
        if loads.get(net, 0) > 0 or net in old_sim.sources or net in old.ports:
            continue
        inst, _ = old_sim.driver[net]
        master, pins = old.insts[inst]
        outputs = [pins[p][0] for p in pins if library[master][p][0] == "output"]
        if inst in dead or any(loads.get(other, 0) > 0 for other in outputs):
            continue
        dead.add(inst)
        for pin, nets in pins.items():
            if library[master][pin][0] == "input":
                loads[nets[0]] -= 1
                todo.append(nets[0])

    # CHECK
    # The patched netlist must match the new one at every endpoint, on other patterns.
    patched = Patched(old, patch, dead)
    patched_sim = Simulation(patched, library, args.width)
    check_keys = set(patched_sim.sources.values()) | set(new_sim.sources.values())
    check_values = source_values(check_keys, args.width, 2, constants, directed)
    patched_nets = patched_sim.run(check_values)
    check_nets = new_sim.run(check_values)
    mismatches = [key for key, net in new_sim.endpoints.items()
                  if not scan_only(key) and key in patched_sim.endpoints
                  and patched_nets[patched_sim.endpoints[key]] != check_nets[net]]
    missing = [key for key in new_sim.endpoints if not scan_only(key) and key not in patched_sim.endpoints]

    removed = sorted(dead)
    result = {
        "changed_registers": [key.rsplit("/", 1)[0] for key in changed],
        "new_registers": added_flops,
        "sticky_clears": report["sticky"],
        "copied_inputs": report["copied"],
        "cells": [{"name": name, "master": master, "pins": pins} for name, master, pins in patch.cells],
        "flops": [{"name": inst, "master": master, "pins": dict(outputs, D=patch.flop_inputs[inst]),
                   "clock": new.insts[inst][1]["CLK"][0]}
                  for inst, master, outputs in patch.new_flops.values()],
        "rewires": [{"inst": inst, "pin": pin, "from": old_net, "to": net} for inst, pin, old_net, net in patch.rewires],
        "removed": removed,
        "removed_hold_buffers": [name for name in removed if name.startswith("hold")],
        "mismatches": sorted(mismatches),
        "missing": sorted(missing),
    }
    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=1)
    # The same patch as a Tcl dictionary for the layout scripts.
    with open(re.sub(r"\.json$", "", args.out) + ".tcl", "w") as handle:
        handle.write("# Written by eco_patch.py from %s\n" % args.out)
        handle.write("set patch [dict create \\\n")
        for key in ("cells", "flops", "rewires", "removed"):
            handle.write("  %s {\n" % key)
            for item in result[key]:
                handle.write("    %s\n" % tcl_value(item))
            handle.write("  } \\\n")
        handle.write("]\n")
    print("changed registers %d, new registers %d, sticky clears %d" % (len(changed), len(added_flops), len(report["sticky"])))
    print("cells added %d (flops %d), removed %d (hold buffers %d), pins rewired %d" % (
        len(patch.cells) + len(patch.new_flops), len(patch.new_flops), len(removed),
        len(result["removed_hold_buffers"]), len(patch.rewires)))
    print("check on other patterns: %d endpoints differ, %d missing" % (len(mismatches), len(missing)))
    if mismatches or missing:
        print("ECO PATCH FAIL")
        sys.exit(1)
    print("ECO PATCH PASS")


if __name__ == "__main__":
    main()
