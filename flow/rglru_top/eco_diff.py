#!/usr/bin/env python3
"""Logical difference of two top netlists, register by register, by bit-parallel simulation."""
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



def layout_only(key):
    """Scan links, lockup latches and unused spares, which only the layout has."""
    owner = key.rsplit("/", 1)[0]
    return (key.startswith("port:scan_out") or key.endswith(("/SE", "/SI"))
            or re.match(r"u_part\d/scan_in", key) is not None
            or owner.startswith(("scan_lockup_", "spare_")))


# ROLES OF USED SPARES
# A used spare flop keeps its name, so the after-check is told which register it holds.
def read_renames(path):
    renames = {}
    if path:
        for line in open(path):
            words = line.split("#")[0].split()
            if len(words) >= 4 and words[2] == "register":
                renames[words[0]] = words[3]
    return renames


def rename_keys(sim, renames):
    sources = {}
    for net, key in sim.sources.items():
        owner, _, pin = key.rpartition("/")
        sources[net] = "%s/%s" % (renames.get(owner, owner), pin) if owner in renames else key
    sim.sources = sources
    endpoints = {}
    for key, net in sim.endpoints.items():
        owner, _, pin = key.rpartition("/")
        endpoints["%s/%s" % (renames.get(owner, owner), pin) if owner in renames else key] = net
    sim.endpoints = endpoints


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist taken as the reference")
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--renames", help="used-spare list of the new netlist, with the register each holds")
    parser.add_argument("--directed", nargs="*", default=[], help="PORT=VALUE,VALUE patterns")
    parser.add_argument("--width", type=int, default=8192)
    parser.add_argument("--expect", help="file of the registers that may differ or be new")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    library = read_liberty([path for pattern in args.liberty for path in glob.glob(pattern)])
    old = Netlist(args.old)
    new = Netlist(args.new)
    old_sim = Simulation(old, library, args.width)
    new_sim = Simulation(new, library, args.width)
    rename_keys(new_sim, read_renames(args.renames))

    # Scan shifting is off, as in the equivalence check.
    constants = {"port:scan_en": 0}
    directed = {}
    for item in args.directed:
        port, choices = item.split("=")
        directed[port] = [int(choice, 0) for choice in choices.split(",")]
    keys = set(old_sim.sources.values()) | set(new_sim.sources.values())
    values = source_values(keys, args.width, 1, constants, directed)
    old_nets = old_sim.run(values)
    new_nets = new_sim.run(values)

    # CHANGED, NEW AND LOST ENDPOINTS
    changed = []
    added = []
    for key, net in sorted(new_sim.endpoints.items()):
        if layout_only(key):
            continue
        if key not in old_sim.endpoints:
            added.append(key)
        elif old_nets[old_sim.endpoints[key]] != new_nets[net]:
            changed.append(key)
    lost = sorted(key for key in old_sim.endpoints if not layout_only(key) and key not in new_sim.endpoints)
    result = {"old": args.old, "new": args.new, "patterns": args.width,
              "changed": changed, "added": added, "lost": lost}
    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=1)
    for kind in ("changed", "added", "lost"):
        for key in result[kind]:
            print("%s %s" % (kind, key))
    print("endpoints compared %d: %d changed, %d new, %d gone" % (
        len(new_sim.endpoints), len(changed), len(added), len(lost)))

    if args.expect is not None:
        expected = set()
        if args.expect:
            for line in open(args.expect):
                words = line.split("#")[0].split()
                if words:
                    expected.add(words[0])
        found = {key.rsplit("/", 1)[0] for key in changed + added + lost}
        if found != expected:
            print("unexpected: %s" % " ".join(sorted(found - expected)))
            print("expected but equal: %s" % " ".join(sorted(expected - found)))
            print("LOGICAL DIFFERENCE FAIL")
            sys.exit(1)
        print("LOGICAL DIFFERENCE PASS")


if __name__ == "__main__":
    main()
